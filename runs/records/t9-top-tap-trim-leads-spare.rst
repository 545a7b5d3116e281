=====================================================================
T9: tap trim on the global route, bank and row C leads, budget spare
=====================================================================

T9 builds the top again from synthesis on R6's bank with four changes to
the planned clock and the budgets, each aimed at one of T8's misses. Its
flow commit, b212c8e, is the one that the first release run 1.1 built, and the
release run's top came out identical to T9 (same global-route lines, same
figures), so the figures below are the release's.

Why
===

T8 met the spread, the hold-buffer count, the area, the power and the
margins after the Vt swap, and missed four targets::

    port registers from their mean, SS / FF     57.8 / 43.7 ps (at most 35)
    banks against the top's mean, FF            +9.5 to +22.6 ps (bank 7 over 20)
    bank port budgets                           bank 6 wr_data[357] 609.1 ps at SS, 9.1 over 600;
                                                input minimum 28.2 ps at FF (3.2 to spare, 10 asked)
    setup at SS before the Vt swap              -17.9 ps (at least -15)

The first two have one cause each. Routed, T8's row C taps stood 50.1 and
30.4 ps after the top's mean register arrival, the rest within 13 ps, and
the bank reset registers of banks 6 and 7 in those taps are port-path
registers. T8's global route had read the same taps +40.7 and +20.0 ps
against its own mean. The banks stood +5.6 ps from the top's mean at SS and
+14.4 ps at FF on average: the bank's own tree scales less from SS to FF
than the top's padding does. The budget misses came from repairs that
closed to the budgets themselves, with nothing to spare, and from a Vt swap
that read the true views and so never saw the budgets.

Changes
=======

- On the global route, each register tap is brought back to the global
  route's mean of the top's registers (a port tap to the mean less its
  15 ps lead) by taking trim buffers out or adding more, in the same
  incremental route as the banks' pin balance (``top_post_grt.tcl``).
- The banks aim 20 ps before the goal at SS, up from 8. From T8's offsets,
  a lead of x ps more moves the banks by x against the top at SS and by
  about 0.59 x at FF, so both corners centre at x = (5.6 + 14.4) / 1.59,
  about 12.6 ps.
- The row C taps aim two padding steps (36 ps) before the goal after the
  tree, so that the global route has trims to take out or add on either
  side.
- The bank's budget views keep 10 ps to spare in each check and each raised
  delay (``write_views.tcl``), and the Vt swap now reads them as the
  repairs do. Every check of a budget view is at least as tight as the true
  view's for setup and for hold at FF.

Two builds failed and were fixed before the one recorded here. On a scratch
copy of T8's tree, the tap trim took buffers out through odb and the next
``insert_buffer`` stopped::

    [ERROR EST-0104] inconsistent parasitics state

Buffers are now taken out by ``remove_buffers``, one checked name at a
time. The first build of T9 (commit aae365a, without the row C lead) then
read on its global route::

    top_post_grt: taps before, registers' mean 652.0 ps at SS: east +5.7 band_1 +3.1 row_c_0 +49.2 ports_west -11.2 band_0 +11.3 row_c_1 +11.9 band_2 -8.2 ports_east -6.3
    top_post_grt: tap row_c_0 is 2 trim buffers later than it can take back

Row C 0 had been its column's least-padded tap after the tree, with no trim
to give back. It was stopped there, and the row C lead added.

The run
=======

After the tree (commit b212c8e)::

    top_clock_balance: goal 624.5 ps at SS
    top_clock_balance: trim pass 2, 2 buffers: registers' mean 619.2 ps at SS, 400.4 at FF; taps east 625.8/409.9 band_1 619.7/397.1 row_c_0 586.2/383.0 ports_west 606.5/389.9 band_0 626.6/400.8 row_c_1 589.2/391.1 band_2 616.6/396.6 ports_east 616.1/395.2; banks 0 608.2/404.3 1 607.8/403.9 2 606.0/402.9 3 609.6/405.6 4 609.1/405.2 5 606.0/402.9 6 602.1/407.7 7 601.5/407.3
    top_clock_balance: registers at slow from 584.9 to 647.1 ps (62.2 ps), mean 619.2
    top_clock_balance: registers at fast from 382.2 to 429.1 ps (46.9 ps), mean 400.4

On the global route::

    top_post_grt: banks' clk pins before, median 383.1 ps at SS: 0 -0.8 1 -0.4 2 -8.4 3 +0.4 4 +1.8 5 -8.2 6 +18.6 7 +17.1
    top_post_grt: taps before, registers' mean 651.0 ps at SS: east +5.7 band_1 +2.8 row_c_0 -3.8 ports_west -11.3 band_0 +11.5 row_c_1 -13.4 band_2 -5.2 ports_east -6.2
    top_post_grt: a bank was 1 padding buffers later than its branch could take back; the other banks and the four register hubs got as many
    top_post_grt: banks' clk pins after taking out 0 and adding 10 padding buffers, median 383.1 ps at SS: 0 +15.9 1 +16.0 2 +8.6 3 +16.8 4 +18.5 5 +8.8 6 +18.6 7 +17.2
    top_post_grt: taps after taking out 1 and adding 1 trim buffers, registers' mean 668.0 ps at SS: east +7.1 band_1 +2.5 row_c_0 -3.7 ports_west -11.2 band_0 -4.6 row_c_1 +2.7 band_2 -4.6 ports_east -4.8
    route_gate: overflow 0, setup_wns_ps 2.5, setup_tns_ps 0.0, hold_wns_ps 15.0, hold_tns_ps 0.0

The worst setup endpoint on the global route is ``u_bank6/scan_in[0]``
against the budget view with its spare; every register path had 20 ps or
more. The detailed route ended with no violations. On the extracted route,
the Vt swap read (budget views)::

    top_vt_eco: setup, slow in func: setup -6.5 ps, hold 14.1 ps
    top_vt_eco: setup_check, slow in func: setup 15.4 ps, hold 14.1 ps
    top_vt_eco: hold_func, fast in func: setup 197.1 ps, hold 5.0 ps
    top_vt_eco: hold_shift, fast in shift: setup 278.6 ps, hold 5.0 ps

with 37 cells swapped (T8: 4 swaps and 3 for hold). Before the swap, the
same database against the true views (a probe outside the flow) read
-6.5 ps too, on ``core_rst_n`` into ``g_port[7].u_port.duplicate_error``,
launched 669.4 ps and captured 550.5 ps after the clock edge with OCV.

Hold buffers by cause (``checks/hold_buffers.py``)::

    database                        hold  chains  input port    scan hop   bank edge output port   registers       other
    4_cts.odb                       1618    1618         980         104         526           0           0           8
    5_1_grt.odb                     1750    1641        1089         115         535           0           0          11
      new since 4_cts.odb            207                 109          13          82           0           0           3

The bank-edge buffers rose from 438 to 535 with the 10 ps spare at the
banks' inputs. The final cell area is 4,406.4 um2 in 31,582 cells (T8:
4,435.0 um2, 31,657 cells), SLVT 7.3% of the cells.

The tree stage took 1.5 minutes, the global route 14 minutes and the
detailed route 65 minutes at eight threads, beside the release run's bank
flow (T8: 43 minutes alone).

Sign-off and own checks
=======================

T9's sign-off in the working tree (``signoff run signoff/cre_top.toml -j 6
--record``, 2 hours 3 minutes beside the release run) passed every check,
and its figures went into ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 2203 s
    PASS  clocks       16 of 16 items passed, 3304 s
    figures: ... cell_area_um2=4406.4 wire_length_um=9.419e+05 power_mw=340.51 period_ns=1 setup_slack_ns=0.01692 hold_slack_ns=0.005013 timed_endpoints=27520 ...
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clock report on sign-off's parasitics, and a probe of each tap's mean
on the same parasitics (outside the repository's checks), read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tap, ps from the top's mean
     - global route, after the trim (SS)
     - routed, SS
     - routed, FF
   * - west ports
     - -11.2
     - +3.5
     - +1.5
   * - band 0
     - -4.6
     - +3.4
     - +0.6
   * - row C 0
     - -3.7
     - +14.9
     - +21.0
   * - band 1
     - +2.5
     - +20.0
     - +11.5
   * - row C 1
     - +2.7
     - +45.7
     - +49.4
   * - band 2
     - -4.6
     - -2.4
     - -4.2
   * - east
     - +7.1
     - -10.2
     - -3.2
   * - east ports
     - -4.8
     - -10.0
     - -11.4

The row C 1 tap again came out far later routed than its global route read
it (43 ps, T8: 10), and it alone sets the spread at FF. Its feed, like row
C 0's, is a 32 fF net of about 3 kohm in sign-off's extraction, where the
placement estimate has about 18 fF on M5; the two feeds are alike, so the
feed's wire does not tell the two row C taps apart, and what does was not
found in this run. The banks of row C come 21 and 20 ps later at FF than at
SS against the top's mean, the others 12 to 14 ps (review R-30): their
branch crosses row B as the row C feeds do.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T8
     - T9
   * - setup at SS, worst (sign-off, after the Vt swap)
     - +18.6 ps
     - +16.9 ps
   * - setup at SS before the Vt swap (extracted, true views)
     - -17.9 ps
     - -6.5 ps
   * - hold at FF, worst (sign-off)
     - +4.7 ps
     - +5.0 ps
   * - flat timing, setup at SS and hold at FF
     - +18.6 ps, +4.2 ps
     - +16.9 ps, +4.2 ps (inside bank 0, unchanged); shift +5.0 ps
   * - the top's own registers at SS / FF
     - 557.4 to 637.3 ps (79.9) / 55.0 ps
     - 580.2 to 656.4 ps (76.2) / 72.3 ps
   * - port registers from their mean, SS / FF (clock report)
     - 57.8 / 43.7 ps
     - 31.8 / 32.7 ps
   * - port skew (sign-off's figure)
     - 51.0 ps
     - 28.0 ps
   * - banks' mean register arrival against the top's, SS / FF
     - -4.2 to +13.9 / +9.5 to +22.6 ps
     - -16.3 to +15.8 / -2.6 to +35.8 ps
   * - register clock pin slew at TT, worst (sign-off)
     - 40.2 ps
     - 42.1 ps
   * - port budgets, worst input against 600 ps at SS
     - 609.1 ps (bank 6), over
     - 581.2 ps (bank 6, ``wr_addr[36]``)
   * - port budgets, input minimum at FF against 25 ps (+10 to spare)
     - 28.2 ps
     - 34.8 ps (bank 7, ``scan_in[1]``), 0.2 ps short of the spare
   * - hold buffers
     - 1,593
     - 1,750
   * - cell area, cells
     - 4,435.0 um2, 31,657
     - 4,406.4 um2, 31,582
   * - power on the workload
     - 340.4 mW
     - 340.5 mW
   * - SLVT share
     - 7.1%
     - 7.3%

The own checks on T9 in the working tree (flat timing, latency report,
port budgets, clock report, hold buffers, SLVT share, scan shift, four-state
simulation, the summed drop and the drop at the top's own cells) gave the
figures above and pass; none of them judges the release's clock targets.
The peak case of the IR drop was stopped on T9 to leave the memory to the
release run, and ran there on the identical top
(``runs/records/rel1.1-first-release-run.rst``). The result files of the flat
group are byte for byte those of the release run.

Open after T9
=============

- The row C taps' routed delay: the global route read row C 1 43 ps early.
  Next: measure the tap's routed wiring against its global route, and feed
  row C from its bank's branch (the far buffer beside row C), so that the
  row C registers and banks share the crossing, or give the feed its own
  route through the channel between the row B banks.
- Banks 6 and 7 at FF: a lead by row, taken at both corners, on the global
  route as well as after the tree (review R-30).
- Input minimum at FF: 34.8 ps against 35 on ``scan_in[1]`` of bank 7,
  whose clock is the latest of the eight.

Not checked
===========

- The cause of row C 1's routed lateness was not traced beyond its feed net.
- No review was made of the route-stage trim's interaction with the hold
  repair that follows it on the global route.
