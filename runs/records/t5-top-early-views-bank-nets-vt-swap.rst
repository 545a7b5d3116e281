=====================================================================
T5: early bank views, buffered bank nets, Vt swap after routing
=====================================================================

T5 takes the top from synthesis to the routed layout again, with the bank
of R6 unchanged (its flow and sign-off of commit 9de9fa8) and new views of
it. Top flow of commit f35fd9c through detailed routing, route repair, Vt
swap and final stage of commit afdd4ec.

Why T4 missed
=============

T4's sign-off ended open on four items. Reading its outputs:

- Slew: 121 of the 136 pins over their limit at SS were bank inputs, on
  two-pin nets from the band into rows B and C (worst
  ``u_bank7/wr_data[93]``, 323.4 ps). On T4's global route the same pins
  read 150 to 200 ps, just under the limit, so the slew repair, which took
  only nets over a limit, left them alone. The wires' R and C after routing
  were within 20% of the estimate (``flow/scripts/fit_layer_rc.py``: 3.99
  kohm and 39.4 fF extracted against 3.8 kohm and 32 fF estimated on that
  net), but the extracted slew of these long resistive nets was up to 1.7
  times the estimated one.
- Port budgets at FF: every bank's ``scan_in[2]`` arrived 6.4 to 8.3 ps
  after the mean clock against the 25 ps minimum. The pin is the loop-back of
  the bank's own chain 1 (``scan_out[1]``). The bank's fast view gave
  ``clk`` to ``scan_out[1]`` 213 ps at 1.4 fF, the latest path without
  derate, where the earliest path reads 196 ps with the 5% early derate and
  211.5 ps without. The top saw +15.6 ps of hold on it.
- Port budgets at SS: bank 6's ``scan_in[0]`` arrived 44.6 ps after the
  600 ps maximum. The budget views raised every input's setup check but the
  scan pins', so the top's repair did not see it.
- Setup: -0.74 ps at one endpoint, ``core_rst_n`` to a port register of
  source 2, through a BUFx2 driving 33 fF.

Changes
=======

- ``write_views.tcl``: each output's tables in the fast view move down to
  its earliest path, measured without derate at 20 ps of ``clk`` slew (142
  tables, by up to 19.4 ps). Scan inputs' setup checks are raised in the
  budget views like every other input's.
- ``top_slew_repair.tcl``: every net into a bank whose estimated slew reads
  over 110 ps is buffered at 60 um with a 45% slew margin, ahead of the
  repair of nets over a limit.
- ``flow/cre_top/layer_rc.tcl``: per-layer R and C fitted to T4's extracted
  layout (35,505 signal nets; median extracted over estimated capacitance
  1.01 with the fit, 1.02 with the platform's figures; M2's resistance
  0.030 against 0.046 kohm/um).
- ``top_vt_eco.tcl``: after route repair, a Vt swap on the extracted layout
  against the true bank views, a session a corner and mode, with the
  parasitics read ahead of the constraints. Trial on T4's routed layout:
  setup -0.7 to +19.2 ps at SS, hold +0.1 to +2.0 ps at FF, with two
  registers to SLVT and ten input buffers to RVT.

Flow
====

The tree step inserted 6,110 hold buffers. At global route the nets into
the banks were buffered first::

    top_slew_repair: 1215 nets into the banks over 110 ps on the global route
    [INFO RSZ-0038] Inserted 1841 buffers in 1209 nets.
    top_post_grt: round 1 before repair
    worst slack max -81.8
    worst slack min -24.1
    route_gate: overflow 0, setup_wns_ps 8.2, setup_tns_ps 0.0, hold_wns_ps 15.0, hold_tns_ps 0.0

Detailed routing took 47 minutes at eight threads and ended clean. On the
extracted route, against the true views, the Vt swap read::

    top_vt_eco: setup, slow in func: setup -14.6 ps, hold 27.6 ps
    top_vt_eco: 4 swaps: setup 5.8 ps, hold 27.6 ps
    top_vt_eco: hold_func, fast in func: setup 169.4 ps, hold -4.8 ps
    top_vt_eco: 0 swaps taken back, 12 for hold, 16 stand: setup 169.4 ps, hold 2.0 ps

Four registers went to SLVT for setup (``core_rst_n`` and ``u_regs.mask``
0, 1 and 3, whose paths fan out across the band). For hold, eight buffers
and four registers went from LVT to RVT, most of them between a bank's
``out_data`` and the crossbar's ``row_data`` registers, where the fast
view's earliest arcs now show what flat timing showed before.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T4
     - T5
   * - setup at SS, worst (sign-off)
     - -0.74 ps
     - +6.5 ps
   * - hold at FF, worst (sign-off)
     - +0.1 ps
     - +2.3 ps
   * - pins over their slew limit at SS
     - 136 (121 bank inputs), worst 323.4 ps
     - 15 (no bank input), worst 391.3 ps
   * - clock pins over 60 ps at TT
     - 0
     - 6, worst 197.0 ps
   * - flat timing, setup at SS and hold at FF
     - -0.7 ps, +3.3 ps
     - +6.5 ps, +0.2 ps
   * - port budgets, input minimum at FF
     - 6.4 to 8.3 ps at every bank
     - 24.3 and 24.5 ps at banks 6 and 7, 25.3 ps or more elsewhere
   * - port budgets, input maximum at SS
     - 644.6 ps at bank 6
     - 581.2 ps at worst
   * - IR, one bank at its peak, ``VSS`` sum
     - 4.31% at worst (T4 layout)
     - 4.21% at worst
   * - top cells (SLVT share)
     - 35,016 (18.7%)
     - 36,149 (17.5%)

Sign-off at commit 50c3d0b ended ``SIGNOFF FAIL``: ``clocks`` fails at six
clock pins, and ``electrical`` (15 pins), ``ir`` (the solver's single node
a bank) and ``record`` stay open. Every other check passed, slack among
them (36 of 36 items, every corner and mode).

The clock slew miss is new. ``u_xbar.bank_wr_data[226]`` is clocked straight
from the trunk net ``clknet_4_3_0_clk``, whose driver at (103.6, 133.4) um
also drives ten leaf buffers, three of them some 120 um away at y = 226 to
228 um. T4's tree, built from another placement, had no such net. The
hub rule of ``top_bank_clock.tcl`` looks at nets whose loads are buffers
only, and this one has a register among them. Not yet traced further.

The remaining slews sit on long two-pin nets between the top's own cells,
the same estimate error as T4's bank nets. ``top_slew_repair.tcl`` now
treats every net over 55% of its limit as the bank nets are (commit
fde81e5). A trial from T5's tree to global route (``build/exp/t6``) buffered
1,166 such nets besides the 1,215 bank nets, 3,010 buffers, and the gate
read setup +7.3 ps and hold +15.0 ps. Its detailed route was killed after
32 minutes (signal 9, 18 GB, while the peak IR sessions ran beside it), so
the change is judged at global route only.

Not checked: ``make signoff`` did not run from a clean checkout in one go;
the stages ran one at a time at the commits named above. The eco and final
stages ran at 09f7fc0 with the earlier stages' stamps carried over by hand
(the top's configuration at f35fd9c and 09f7fc0 is the same).
