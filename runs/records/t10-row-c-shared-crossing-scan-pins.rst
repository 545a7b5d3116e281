=====================================================================
T10: row C taps on their bank's crossing, row C lead, scan by pin
=====================================================================

T10 builds the top again from synthesis on R6's bank, with the row C
register taps fed from their bank's branch, a lead for row C's banks, the
scan chains joined at the banks' pins, and a Vt swap after routing that
may also swap a register's clock buffers for hold. Its flow commit is
df9a91c. The release run 1.1 built commit 6514cb7, whose flow, RTL and
constraints are df9a91c's (the two commits between change two of the
project's own checks), so the figures below are the release's
(``runs/records/rel1.1-release-run.rst``). The flow also carries the
``SKEW`` read's repair, a 16-bit compare and multiplexer in the register
block, which changes the top's netlist slightly.

Why
===

The first release run 1.1 (T9's flow) missed three of the release's
targets::

    spread of the top's own registers at FF     72.3 ps (at most 60)
    banks against the top's mean at FF          banks 6 and 7 +29.6 and +35.8 ps (within 20)
    bank input minimum at FF, 10 ps to spare    bank 7 scan_in[1] 34.8 ps (35)

T9's row C 1 tap came 45.7 ps (SS) after the top's mean once routed, where
its global route read +2.7 ps after the trim. A probe of T9's routed
database and sign-off's parasitics (outside the repository's checks) found
the cause in the tap's own feed: the detailed router took it through an M5
channel between banks 3 and 4, 33.6 fF against 26.0 fF on the global route,
about 25 ps more at SS, and the subtree below it added the rest. The row C
banks' branches cross row B in the same way and came 20 ps later at FF
than at SS against the top's mean (review R-30).

Changes
=======

- Each row C register tap hangs below the far buffer of its row C bank's
  branch (bank 6 for row C 0, bank 7 for row C 1), so the tap and its bank
  share one crossing of row B (``top_clock_plan.tcl``,
  ``top_clock_balance_procs.tcl``).
- Row C's banks aim 21 ps further ahead of the goal after the tree and
  12 ps on the global route, and their taps 8 ps before the top's mean,
  since the crossing is wire that does not get faster at FF.
- The banks are padded before the taps are trimmed, and a row C tap's
  trims count its bank's padding and the hubs' padding, on the global route
  as after the tree (``top_clock_balance.tcl``, ``top_post_grt.tcl``).
- The top's flops join the scan chain of the bank whose ``scan_in[0]`` pin
  is nearest, not the bank whose centre is nearest (``scan_stitch.tcl``).
- The Vt swap after routing (``top_vt_eco.tcl``) skips a path's top-level
  ports, and takes a capturing register's clock buffers, leaf first, to a
  faster flavour where the data path of a hold miss has nothing slower left.

The scan change came from a trial global route with the first three, made
from commit cd8f372 in the working tree::

    worst setup -19.1 ps at u_bank6/scan_in[0]

Chain 6 entered bank 6 from ``u_egress.entry[759]`` at (495, 139) um, 13
buffers and about 500 um away, since bank 6's centre was the nearest
centre to part of the east region while its ``scan_in[0]`` pin on the
bank's north edge was not. A second trial global route with the scan change
(commit df07efd) read +1.2 ps of setup and +15.0 ps of hold, with 1,538 hold
buffers after the tree and 1,614 on the global route.

The first full build of this flow, a release run of df07efd, ended on a
machine that was lost before its last steps were read. Its bank passed
sign-off with R6's figures, the top routed with no violations, and the Vt
swap took setup from -13.0 to +15.1 ps with 30 swaps. A ``--record`` run
on its layout wrote setup +19.7 ps, hold +4.2 ps, 4,403.1 um2 and
340.58 mW, and a probe of its parasitics read the top's own registers over
47.8 ps at SS and 44.0 ps at FF, and the banks from -31 to -3 ps against
the top's mean at SS and from -8 to +11 ps at FF. None of its files
survived.

The ECO changes came from the next release run, of 4d70feb (the ``SKEW``
repair on top of df07efd). Its bank passed sign-off, and its top routed with
no violations; the Vt swap's hold step then stopped::

    top_vt_eco: hold_func, fast in func: setup 209.8 ps, hold -2.5 ps
    [ERROR STA-2204] get_property _38ea1a37e9550000_p_Instance _90e70a37e9550000_p_Instance is not an object.

The hold miss started at the port ``scan_in[1]``, whose cells the script
asked for as if it were a cell's pin. With ports skipped, on that run's
database the step swapped the capturing register to RVT and left::

    top_vt_eco: u_egress.entry[195]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_egress.entry[195]$_DFFE_PP_/SI -2.5 to -0.8 ps

The path runs from the port through two BUFx2 hold buffers and a BUFx16f
repeater, all RVT already, so no Vt swap on it could add delay. A stage
that buffered such endpoints and routed them again (commit 8e4182d,
``top_hold_eco.tcl``) was tried on the same database: the detailed router
passed over the whole top, 21 minutes a pass, and left 325 violations
after its first pass and 312 after its second, so it was stopped and the
stage taken out of the flow. Swapping the capturing register's clock leaf
buffer, and the buffer above it, from LVT to SLVT clocks the 20 registers
of the leaf and the 17 leaves below the upper buffer earlier; on that
database it read::

    top_vt_eco: clock buffer clkbuf_leaf_32_clk_tap_band_2_n BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, u_egress.entry[195]$_DFFE_PP_/SI -0.8 to 2.3 ps
    top_vt_eco: clock buffer clkbuf_2_2__f_clk_tap_band_2_n BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, u_egress.entry[195]$_DFFE_PP_/SI 2.3 to 5.3 ps
    top_vt_eco: setup_check, slow in func: setup 15.1 ps, hold 26.1 ps
    top_vt_eco: clock buffer clkbuf_leaf_32_clk_tap_band_2_n stays, setup below it 59.9 ps
    top_vt_eco: clock buffer clkbuf_2_2__f_clk_tap_band_2_n stays, setup below it 51.3 ps
    top_vt_eco: hold_shift, fast in shift: setup 264.0 ps, hold 5.4 ps

That is commit df9a91c, whose release run is this record's.

The run
=======

After the tree::

    top_clock_balance: goal 649.6 ps at SS
    top_clock_balance: trim pass 2, 3 buffers: registers' mean 645.9 ps at SS, 417.1 at FF; taps ports_east 633.2/404.9 east 648.1/426.4 band_2 652.8/417.4 row_c_1 647.0/422.4 band_1 640.7/410.1 row_c_0 635.1/412.8 band_0 654.9/417.6 ports_west 634.8/406.8; banks 0 625.3/414.2 1 625.0/413.7 2 623.1/412.7 3 626.5/415.4 4 625.6/414.8 5 623.0/412.6 6 605.8/409.7 7 605.4/409.3
    top_clock_balance: registers at slow from 629.1 to 670.8 ps (41.7 ps), mean 645.9
    top_clock_balance: registers at fast from 400.4 to 446.2 ps (45.7 ps), mean 417.1

On the global route::

    top_post_grt: banks' clk pins before, median 400.7 ps at SS: 0 -0.6 1 +2.4 2 -3.9 3 +0.6 4 +2.7 5 -4.0 6 +2.5 7 -9.7
    top_post_grt: taps before, registers' mean 681.9 ps at SS: ports_east -14.3 east +3.9 band_2 +4.8 row_c_1 +8.1 band_1 -4.4 row_c_0 +10.3 band_0 +8.8 ports_west -13.1
    top_post_grt: banks' clk pins after taking out 0 and adding 7 padding buffers, median 400.7 ps at SS: 0 +16.2 1 +18.3 2 +12.7 3 +17.3 4 +19.1 5 +12.6 6 +2.4 7 +8.3
    top_post_grt: taps after taking out 1 and adding 0 trim buffers, registers' mean 699.5 ps at SS: ports_east -12.9 east +5.2 band_2 +4.8 row_c_1 -8.3 band_1 -5.3 row_c_0 -7.4 band_0 +8.4 ports_west -13.4
    route_gate: overflow 0, setup_wns_ps 0.2, setup_tns_ps 0.0, hold_wns_ps 15.0, hold_tns_ps 0.0

The detailed route took 52 minutes and ended with no violations. The Vt
swap on the routed layout::

    top_vt_eco: hold_func, fast in func: setup 209.8 ps, hold -2.5 ps
    top_vt_eco: 0 swaps taken back, 4 for hold, 44 stand: setup 209.8 ps, hold 5.3 ps
    top_vt_eco: hold_shift, fast in shift: setup 264.0 ps, hold 5.4 ps
    top_vt_eco: setup, slow in func: setup -66.9 ps, hold 22.9 ps
    top_vt_eco: 40 swaps: setup 15.1 ps, hold 22.9 ps
    top_vt_eco: setup_check, slow in func: setup 15.1 ps, hold 26.1 ps
    top_vt_eco: clock buffer clkbuf_leaf_32_clk_tap_band_2_n stays, setup below it 59.9 ps
    top_vt_eco: clock buffer clkbuf_2_2__f_clk_tap_band_2_n stays, setup below it 51.3 ps

The hold step took the two band 2 clock buffers to SLVT as on 4d70feb's
layout, the same lines to the last digit. The setup step began at -66.9 ps,
``core_rst_n`` into ``u_xbar.g_bank_ctl[6].source_mask[7]``, a register
of bank 6's control that a row C tap clocks; nine swaps along that path
took it to +17.0 ps.

Hold buffers by cause (``checks/hold_buffers.py``)::

    database        hold  chains  input port  scan hop  bank edge  output port  registers  other
    4_cts.odb       1541    1541         988       108        435            0          2      8
    5_1_grt.odb     1739    1569        1171       129        409            0          3     27

Sign-off and own checks
=======================

In the release run both levels ended in ``SIGNOFF PASS`` at the release
bars: the bank 28 checks with R6's figures, the top 29 checks, with setup
+17.7 ps at SS (``core_rst_n`` to ``u_xbar.g_bank_ctl[6].source_mask[7]``),
hold +5.4 ps at FF in both modes (``scan_in[1]`` to
``u_egress.entry[195]`` SI), port skew 17.0 ps (at most 50), clock slew
39.8 ps at TT, IR drop 1.63% and 1.56%, 340.6 mW, 4,453.6 um2. The record
run (``--record``, placement, routing, power, slack, size and exceptions)
wrote these figures to ``runs/signoff.csv``.

The clock report on sign-off's parasitics (ps)::

    group                     corner  count    min    max   mean   skew
    top's own registers       SS       4354  626.0  668.3  643.2   42.4
    top's own registers       FF       4354  399.0  438.7  416.6   39.7
    top port registers        SS        766  626.3  666.2  634.2   39.9
    top port registers        FF        766  399.0  436.2  407.8   37.2
    bank registers, mean      SS       banks 0 to 5 623.3 to 626.1, bank 6 601.3, bank 7 621.7
    bank registers, mean      FF       banks 0 to 5 411.3 to 413.7, bank 6 407.8, bank 7 419.5

Against the top's own mean, the banks stand -17.1 to -19.9 ps at SS but
bank 6 at -41.9 and bank 7 at -21.5, and -8.8 to +2.9 ps at FF. The row C
lead overshot at SS: the global route read bank 6 at +2.4 and bank 7 at
+8.3 ps from the median of the pins, the other banks +12.6 to +19.1 ps, so
that row C's banks left the global route about 12 ps ahead of the rest, as
the lead asked; routed, bank 6 came a further 22 ps earlier at SS than
bank 7, which the same lead, tree and padding serve. The cause of bank 6's
extra lead was not probed. At FF the row C banks sit within 9 ps of the
top, which is what the lead was for (review R-42).

Other own checks, in the release run:

- flat timing: setup +16.4 ps at SS, hold +2.9 ps at FF in ``func``
  (``scan_in[1]`` to ``u_egress.entry[195]`` SI, +5.1 ps with the top
  alone), +6.5 ps in ``shift``;
- bank port budgets: input maximum 583.7 ps at SS (bank 6 ``wr_data[8]``,
  16.3 ps to spare), outputs 468.8 ps at most (bank 2 ``out_valid``), input
  minimum 26.6 ps at FF (bank 7 ``ctl_mask[4]``; every other bank's least is
  a ``scan_in`` or ``wr_addr`` pin at 35.0 to 36.3 ps);
- latency report: 5 cycles from every source to every bank's SRAM write, 4
  from every bank to the egress; one cell drives nothing, ``place23710``
  (BUFx2, a repair buffer of global placement whose scan load the stitch
  moved away);
- scan shift through 4 bank chains and 9 top chains (38,301 scan flops),
  SLVT share 13.8% and 7.4%, four-state simulation: pass;
- IR: the top's own cells 0.83% and 0.90%, summed with the bank 1.34% and
  1.45%, with one bank at its peak 1.59% (VDD, bank 4) and 1.71% (VSS,
  bank 0) at worst.

T9 and T10
==========

Figures of the release's targets (``ok`` where the target is met)::

    target                                   T9 (first release run)        T10 (release run)
    spread of the top's registers, SS / FF   76.2 ok / 72.3 ps             42.4 ok / 39.7 ok
    port registers from their mean, SS / FF  31.8 ok / 32.7 ok             32.0 ok / 28.4 ok
    banks against the top, SS                -16.3 to +15.8 ok             -41.9 to -17.1 ps
    banks against the top, FF                -2.6 to +35.8 ps              -8.8 to +2.9 ok
    hold buffers                             1,750 ok                      1,739 ok
    setup at SS before / after the Vt swap   -6.5 ok / +16.9 ok            -66.9 / +17.7 ok
    hold at FF, top / flat                   +5.0 ok / +4.2 ok             +5.4 ok / +2.9
    bank input maximum, 10 ps to spare       18.8 ok                       16.3 ok
    bank input minimum at FF, 10 ps spare    34.8 ps (35)                  26.6 ps (35)
    cell area, power                         4,406.4 ok, 340.5 ok          4,453.6 ok, 340.6 ok

T10 meets the spread and the banks at FF, which T9 missed, and misses the
banks at SS, setup before the Vt swap, the flat hold target and the input
minimum by more than T9 did.

Open after T10
==============

- The banks against the top's mean at SS: bank 6 -41.9 ps and bank 7
  -21.5 ps, against 20. Three attempts missed this target at one corner or
  the other (T8 bank 7 +22.6 ps at FF, T9 +35.8 ps at FF, T10 -41.9 ps at
  SS): a lead by padding moves a bank by x at SS and about 0.59 x at FF,
  and row C's crossing of row B is wire that does not scale, so no single
  lead meets both corners with the tree's 18 ps steps (review R-42).
- Bank input minimum at FF with 10 ps to spare: bank 7's ``ctl_mask[4]``
  26.6 ps against 35 (the 25 ps budget itself is met). Three attempts
  missed it (T8 28.2, T9 34.8, T10 26.6 ps); see the release run's record
  for the path.
- Setup at SS before the routed Vt swap, -66.9 ps against -15; the swap
  closed it to +15.1 ps in the flow and +17.7 ps in sign-off.
- Flat hold at FF +2.9 ps against 4: the Vt swap's floor is judged on the
  top alone (+5.1 ps there), and the flat design clocks the same register
  2.2 ps differently.

Not checked
===========

- The cause of bank 6's 22 ps lead over bank 7 at SS once routed.
- The sign-off parasitics of the row C taps' shared crossing were not
  compared with the global route's.
