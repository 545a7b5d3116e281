=====================================================================
T7: far registers on leaf nets, bank clocks on the global route
=====================================================================

T7 takes the top from its placement (unchanged since T6) through the
tree, global and detailed routing again, with the bank of R6 and its views
unchanged. Top flow of commit fc36f3c; sign-off at 4371390, which changes
only ``signoff/pending`` and the make rules of ``make signoff``.

Why T6 missed
=============

- Clock slew: five crossbar registers on ``clknet_leaf_176_clk`` read up to
  78.9 ps at TT against 60 ps. The leaf's BUFx16f at (293.8, 130.4) um drove
  20 registers from x = 227 to 334 um; the five at x = 227 um stood 67 um
  away. The far-load rule of ``top_bank_clock.tcl`` began at 80 um.
- Slew: ``u_bank7/wr_data[484]`` (215.6 ps) and ``u_bank4/wr_data[475]``
  (212.1 ps) against 200 ps at SS. On T6's global route the first net, from
  a buffer 219 um away, read 106.1 ps, under the 110 ps at which a bank net
  was buffered; the second read 184.8 ps after the last repair, which judges
  a net on its Steiner estimate and so did not see the route's detour.
- Port budgets and row C's clock: on T6's placement estimates the banks'
  clk pins stood within 8 ps of their goal, but routed, banks 6 and 7 were
  clocked 33 and 62 ps after banks 0 to 5 (which stood within 5 ps of one
  another). A probe of T6's global route read the same (+38 and +56 ps):
  the branch that crosses row B to bank 7, 97 um between its buffers, came
  to 41.6 fF routed, where a straight M7 wire has about 17 fF. Bank 6's
  ``wr_data[117]`` was left with 24.9 ps against its 25 ps input minimum.

Changes
=======

- ``top_bank_clock.tcl``: on a clock net whose loads are all registers, the
  far-load rule starts at 50 um (80 um on other nets, as before). On T6's
  tree that takes 21 registers on 15 nets.
- ``top_post_grt.tcl``: before the repairs, the banks' clk pins are brought
  to the median of the eight on the global route at SS, by taking padding
  buffers out of a late bank's branch or adding them at an early one's head
  (about 18 ps each). Tried first on T6's global-route database: banks 6
  and 7 went from +37.4 and +55.2 ps to +2.9 and +5.3 ps.
- ``top_slew_repair.tcl``: a bank input is buffered from 95 ps on the global
  route (was 110 ps), and the passes at 50, 30 and 20 um take every bank
  net still over 95 ps, not only the nets over a limit.

Flow
====

The tree step buffered 14 groups of far loads (7 in T6) and the 24 scan
loop-backs; its repair inserted 6,185 hold buffers. At global route::

    top_post_grt: banks' clk pins before, median 447.5 ps at SS: 0 -1.3 1 -0.3 2 -2.7 3 +0.3 4 +1.2 5 -2.0 6 +29.8 7 +7.3
    top_post_grt: banks' clk pins after taking out 2 and adding 0 padding buffers, median 447.5 ps at SS: 0 -0.4 1 -0.3 2 -2.7 3 +1.7 4 +1.2 5 -2.0 6 -4.7 7 +7.3
    top_slew_repair: 1468 nets into the banks over 95 ps on the global route
    top_slew_repair: 1047 nets over 176 ps, 2233 nets in all
    [INFO RSZ-0038] Inserted 3209 buffers in 1913 nets.
    route_gate: overflow 0, setup_wns_ps 14.1, setup_tns_ps 0.0, hold_wns_ps 14.9, hold_tns_ps 0.0

The slew repair inserted 3,518 buffers in all (T6: 2,849), and the hold
repair at global route 600 (T6: 248). Two bank nets still read over 95 ps
after the 20 um pass; neither is over a limit. Global routing and its
repairs took 26 minutes, detailed routing 77 minutes at eight threads
(13,057 violations after the first pass, none after the twelfth). On the
extracted route, against the true views, the Vt swap read::

    top_vt_eco: setup, slow in func: setup -61.2 ps, hold 23.3 ps
    top_vt_eco: 16 swaps: setup 5.0 ps, hold 23.3 ps
    top_vt_eco: hold_func, fast in func: setup 171.9 ps, hold 1.3 ps
    top_vt_eco: 0 swaps taken back, 2 for hold, 18 stand: setup 171.9 ps, hold 2.5 ps

As in T6, the setup miss is the broadcast of ``u_regs.mask`` through the
slew repair's buffer chains to the port registers of sources 0, 2 and 3.

A probe of the routed layout (ORFS's extraction, not sign-off's) read no
pin over its slew or load limit at SS, TT or FF, register clock pins at
53.3 ps at most at TT, and the banks' clk pins from 406.9 to 425.3 ps at SS
(bank 7 the latest). On that reading the ``clocks``, ``electrical`` and
``record`` rows came out of ``signoff/pending`` before the sign-off run.

Results
=======

Sign-off at commit 4371390 (``signoff run signoff/cre_top.toml -j 6
--record``, 1 hour 59 minutes) ended ``SIGNOFF PASS`` with 29 checks
passing, and recorded the top's figures in ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 3735 s
    PASS  slack        36 of 36 items passed, 3737 s
    PASS  clocks       16 of 16 items passed, 4536 s
    PASS  drc          3 of 3 items passed, 5750 s
    PASS  ir           2 of 2 items passed, 5764 s
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T6
     - T7
   * - setup at SS, worst (sign-off)
     - +5.9 ps
     - +6.0 ps
   * - hold at FF, worst (sign-off)
     - +2.7 ps
     - +2.9 ps
   * - pins over their slew limit at SS
     - 2 (bank inputs), worst 215.6 ps
     - 0 (worst 309.5 ps against 320 ps, a crossbar scan input)
   * - register clock pins over 60 ps at TT
     - 5, worst 78.9 ps
     - 0, worst 53.0 ps
   * - port registers' skew to their mean, worst (at most 50 ps)
     - 30.4 ps at FF
     - 47.6 ps at FF
   * - banks' mean register arrival at SS
     - 657.4 to 725.6 ps
     - 654.2 to 673.7 ps
   * - the top's own registers at SS
     - 601.8 to 715.4 ps
     - 593.5 to 753.6 ps
   * - port budgets, input minimum at FF
     - 24.9 ps at bank 6
     - 30.6 ps at bank 6 (``scan_in[2]``)
   * - port budgets, input maximum at SS
     - 587.3 ps at bank 2
     - 596.8 ps at bank 6 (``wr_data[325]``)
   * - flat timing, setup at SS and hold at FF
     - +5.9 ps, +2.7 ps
     - +6.0 ps, +4.2 ps
   * - sign-off's IR drop, ``VDD`` and ``VSS``
     - 1.63% and 1.56%
     - 1.63% and 1.56%
   * - the top's own cells, summed with the bank
     - 1.42% and 1.55%
     - 1.47% and 1.58%
   * - IR, one bank at its peak, worst sum
     - VDD 1.59%, VSS 1.71%
     - VDD 1.59%, VSS 1.71% (the same banks)
   * - power on the workload
     - 343.5 mW
     - 343.9 mW
   * - top cells (SLVT share)
     - 37,532 (17.7%)
     - 37,914 (18.0%)

What moved the other way: the top's own registers spread over 160.0 ps at
SS (T6: 113.5 ps). On the tree step's estimates the latest registers are
those on ``clknet_leaf_33_clk`` (about 91 ps after the mean; T6's latest
leaf was 63 ps after it) and behind three of the 50 um rule's new buffers,
one of which took a register off that leaf; the cause was not traced
further. The port registers' skew rose to
47.6 ps of the 50 ps allowed at FF (``u_egress.egr_data[7]``), the closest
margin in the run. The bank input nearest its maximum is now bank 6's
``wr_data[325]``, 3.2 ps inside it, since row C's banks are no longer
clocked late.

The own checks ran at 4371390 on these outputs: flat timing, latency report,
port budgets (no pending row left), clock report, scan shift (13 chains),
SLVT share, four-state, ir-top-cells, ir-sum and ir-peak pass. The IR peak
case first ran beside the sign-off's routing check and was stopped, with
6.2 GB of memory left, and ran again once sign-off had ended.

Not checked: ``make signoff`` did not run from a clean checkout in one go.
The top's flow ran at fc36f3c, and its sign-off and own checks one at a time
at 4371390, on the bank's R6 layout and sign-off.
