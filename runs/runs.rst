====
Runs
====

One row per run of the physical flow that decided something. Timing is at the
slow corner in ``func`` (setup) and at the fast corner (hold), with 5% OCV and
30 ps of setup uncertainty. Before routing the parasitics are the placer's
estimates. Area is standard-cell area without the SRAMs. Commits are those of
the RTL and flow the run was made from.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 8 8 8 8 8 10 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - P1
     - cre_bank
     - detailed placement
     - +173.1
     - 0
     - -6.4 (before hold repair)
     - not routed
     - not routed
     - 3,803
     - 4849f1e
   * - P1
     - cre_bank
     - clock tree and repair
     - +95.4
     - 0
     - +10.0
     - not routed
     - not routed
     - 3,959
     - 4849f1e
   * - P1
     - cre_top
     - detailed placement
     - -22.2
     - -94.6
     - +0.3 (ideal clock)
     - not routed
     - not routed
     - 3,458
     - 4849f1e
   * - P2
     - cre_top
     - detailed placement
     - +67.6
     - 0
     - +0.1 (ideal clock)
     - not routed
     - not routed
     - not measured
     - 0297f64
   * - R1
     - cre_bank
     - GDS, full sign-off
     - +124.0
     - 0
     - -1.7
     - 0
     - 0
     - 4,095
     - 3afdd67
   * - R4
     - cre_bank
     - GDS, full sign-off
     - +134.8
     - 0
     - +2.0
     - 0
     - 0
     - 4,072
     - 042ce7b
   * - T1
     - cre_top
     - clock tree and repair
     - no miss found by repair
     - 0
     - +10.0 (4,204 buffers)
     - not routed
     - not routed
     - not measured
     - 97befd6
   * - T1
     - cre_top
     - global route and repair
     - +2.8
     - 0
     - +10.0
     - 0
     - not routed
     - not measured
     - 97befd6
   * - T1
     - cre_top
     - GDS, full sign-off
     - -24.7
     - -30.3
     - -2.6
     - 0
     - 0
     - 4,023
     - 2e21a99
   * - T2
     - cre_top
     - clock tree and repair
     - no miss found by repair
     - 0
     - +10.0 (5,746 buffers)
     - not routed
     - not routed
     - not measured
     - f779737
   * - T2
     - cre_top
     - global route and repair
     - +1.0
     - 0
     - +9.9 (506 more buffers)
     - 0
     - not routed
     - not measured
     - f779737
   * - T2
     - cre_top
     - GDS, full sign-off
     - -21.2
     - -110.3
     - -14.9
     - 0
     - 0
     - 4,277
     - f779737
   * - R5
     - cre_bank
     - GDS, full sign-off
     - +156.7
     - 0
     - +5.9
     - 0
     - 0
     - 4,077
     - 2a8bd33
   * - T3
     - cre_top
     - clock tree and repair
     - -124.6 (``u_regs.idle``, with the 20 ps margin, budget views)
     - -124.6
     - +15.0 (6,342 buffers)
     - not routed
     - not routed
     - not measured
     - 98a6d8f
   * - T3
     - cre_top
     - global route and repair; stopped at the route gate
     - -529.1
     - -3,065.2
     - +15.0 (737 more buffers)
     - 0
     - not routed
     - not measured
     - 98a6d8f
   * - R6
     - cre_bank
     - GDS, full sign-off
     - +43.8 (``ctl_busy`` against its own 780 ps)
     - 0
     - +4.2
     - 0
     - 0
     - 4,076
     - 9de9fa8
   * - T4
     - cre_top
     - clock tree and repair
     - not read (the tree's report shows slack before the repair)
     - not read
     - +15.0 (6,084 buffers)
     - not routed
     - not routed
     - not measured
     - 423b2aa
   * - T4
     - cre_top
     - global route and repair, twice
     - -12.8 (``u_regs.idle``, budget views)
     - -12.8
     - +15.0 (497 more buffers)
     - 0
     - not routed
     - not measured
     - 423b2aa
   * - T4
     - cre_top
     - detailed route, extracted by the flow (budget views)
     - -47.4
     - -437.5
     - -25.3
     - 0
     - 0
     - not measured
     - 62424f5
   * - T4
     - cre_top
     - GDS, full sign-off (true views)
     - -0.7 (one endpoint, the core reset to a port register)
     - -0.7
     - +0.1 (at FF, ``src_chunk[108]`` into a port register of source 6)
     - 0
     - 0
     - 4,492
     - 62424f5
   * - T5
     - cre_top
     - global route and repair, twice, with the nets into the banks buffered
     - +8.2 (budget views)
     - 0
     - +15.0 (633 more buffers; 6,110 after the tree)
     - 0
     - not routed
     - not measured
     - f35fd9c
   * - T5
     - cre_top
     - detailed route, extracted, true views, before and after the Vt swap
     - -14.6 to +5.8
     - not read
     - -4.8 to +2.0
     - 0
     - 0
     - not measured
     - 09f7fc0
   * - T5
     - cre_top
     - GDS, full sign-off (true views)
     - +6.5 (``u_regs.mask[0]`` to a port register of source 0)
     - 0
     - +2.3 (at FF, ``src_data[254]`` into a port register of source 3)
     - 0
     - 0
     - 4,645
     - 50c3d0b
   * - T6
     - cre_top
     - global route with a second M7 set over every bank, stopped
     - not read
     - not read
     - not read
     - still over after 23 extra passes
     - not routed
     - not measured
     - 927e890
   * - T6
     - cre_top
     - global route and repair, twice, every net over 55% of its slew limit buffered
     - +0.1 (budget views, ``u_regs.idle``)
     - 0
     - +14.9 (248 more buffers; 6,095 after the tree)
     - 0
     - not routed
     - not measured
     - a10dc92
   * - T6
     - cre_top
     - detailed route, extracted, true views, before and after the Vt swap
     - -70.8 to +5.1
     - not read
     - -4.6 to +2.3
     - 0
     - 0
     - not measured
     - a10dc92
   * - T6
     - cre_top
     - GDS, full sign-off (true views)
     - +5.9 (``u_regs.mask[0]`` to a port register of source 0)
     - 0
     - +2.7 (at FF, a bank control register into a crossbar scan input)
     - 0
     - 0
     - 4,796
     - a10dc92
   * - T7
     - cre_top
     - global route and repair, twice; banks' clk pins balanced on it first, bank inputs buffered from 95 ps
     - +14.1 (budget views)
     - 0
     - +14.9 (600 more buffers; 6,185 after the tree)
     - 0
     - not routed
     - not measured
     - fc36f3c
   * - T7
     - cre_top
     - detailed route, extracted, true views, before and after the Vt swap
     - -61.2 to +5.0
     - not read
     - +1.3 to +2.5
     - 0
     - 0
     - not measured
     - fc36f3c
   * - T7
     - cre_top
     - GDS, full sign-off (true views), ``SIGNOFF PASS``
     - +6.0 (``u_regs.mask[0]`` to a port register of source 0)
     - 0
     - +2.9 (at FF, ``src_data[445]`` into a port register of source 6)
     - 0
     - 0
     - 4,853
     - fc36f3c (sign-off at 4371390)
   * - 1.0
     - both
     - release run: ``make signoff`` from a clean checkout, GDS, full sign-off of both levels at the release bars, ``SIGNOFF PASS``; equal to R6 and T7
     - bank +43.8, top +6.0
     - 0
     - bank +4.2, top +2.9
     - 0
     - 0
     - 4,076 and 4,853
     - a89e06f
   * - T8
     - cre_top
     - planned clock tree on T7's placement (trials: padding and port lead, hold margin 8 ps, HB delay cells, scan order)
     - not read
     - not read
     - 4,294 BUFx2 after the tree with the plan alone; 2,260 HB4xp67 with the delay cells; 1,473 with the scan order too
     - not routed
     - not routed
     - 4,196 to 4,077 after the tree
     - 9742be1 (scratch build folders)
   * - T8
     - cre_top
     - synthesis with the mask copies, placement, planned clock tree, scan order, repair
     - not read
     - not read
     - 1,455 hold buffers after the tree (T7: 6,185)
     - not routed
     - not routed
     - not measured
     - 9742be1
   * - T8
     - cre_top
     - global route and repair: stopped at the gate
     - -47.1 (``u_bank0/scan_in[0]``, chain 0's new exit, at the func period)
     - -47.1
     - +15.0
     - 0
     - not routed
     - 4,442
     - 9742be1
   * - T8
     - cre_top
     - global route and repair, chains ending next to their exit
     - +20.1 (budget views)
     - 0
     - +15.0 (57 more buffers; 1,455 after the tree)
     - 0
     - not routed
     - 4,427
     - 59383d7
   * - T8
     - cre_top
     - detailed route with the trunk at twice the width and spacing: stopped after ten passes
     - not read
     - not read
     - not read
     - 0
     - 55 (48 Rect Only on M4 and M5)
     - 4,427
     - 59383d7
   * - T8
     - cre_top
     - global and detailed route with the trunk at twice the spacing, extracted, true views, before and after the Vt swap
     - -17.9 to +17.7
     - not read
     - +1.3 to +4.8
     - 0
     - 0
     - 4,435
     - 786d6b3
   * - T8
     - cre_top
     - GDS, sign-off (true views): 28 checks pass, ``levels`` fails on the bank's older report; the bank signed off again, then ``levels`` passes alone
     - +18.6 (``u_align.base[1]`` into a window copy)
     - 0
     - +4.7 (at FF)
     - 0
     - 0
     - 4,435
     - 786d6b3
   * - T9
     - cre_top
     - global route with the tap trim, before the row C lead: stopped (row C 0 +49.2 ps with no trim to take out)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not measured
     - aae365a
   * - T9
     - cre_top
     - global route and repair, taps trimmed, banks 20 ps and row C taps 36 ps early, budget views with 10 ps to spare
     - +2.5 (``u_bank6/scan_in[0]``, budget view)
     - 0
     - +15.0 (1,750 hold buffers, 1,618 after the tree)
     - 0
     - not routed
     - not measured
     - b212c8e
   * - T9
     - cre_top
     - detailed route, extracted, before and after the Vt swap (budget views; true views before it the same)
     - -6.5 to +15.4
     - not read
     - +5.0
     - 0
     - 0
     - 4,406
     - b212c8e
   * - T9
     - cre_top
     - GDS, full sign-off (true views, ``--record``), ``SIGNOFF PASS``
     - +16.9 (``u_align.base[0]`` into a window copy)
     - 0
     - +5.0 (at FF, both modes)
     - 0
     - 0
     - 4,406
     - b212c8e
   * - 1.1, first
     - both
     - first release run: ``make signoff`` from a clean checkout, GDS, full sign-off of both levels at the release bars, ``SIGNOFF PASS``; equal to R6 and T9
     - bank +43.8, top +16.9
     - 0
     - bank +4.2, top +5.0
     - 0
     - 0
     - 4,076 and 4,406
     - b212c8e
   * - T10
     - cre_top
     - trial global route in the working tree: row C taps below their bank's far buffer, row C lead
     - -19.1 (``u_bank6/scan_in[0]``, chain 6 entering from the east region)
     - not read
     - not read
     - not read
     - not routed
     - not measured
     - cd8f372
   * - T10
     - cre_top
     - trial global route with the top's flops joined to the bank whose ``scan_in[0]`` is nearest
     - +1.2
     - not read
     - +15.0 (1,614 hold buffers, 1,538 after the tree)
     - not read
     - not routed
     - not measured
     - df07efd
   * - T10
     - cre_top
     - release run of df07efd: detailed route, Vt swap, a ``--record`` sign-off run; the machine was lost before the rest was read, and no file survived
     - -13.0 to +15.1 (Vt swap, 30 swaps); +19.7 in sign-off
     - not read
     - +4.2 (sign-off)
     - not read
     - 0
     - 4,403
     - df07efd
   * - T10
     - cre_top
     - release run of 4d70feb: detailed route, Vt swap stopped in its hold step on a hold path from the port ``scan_in[1]``
     - not reached
     - not reached
     - -2.5 at FF (-0.8 once the port was skipped, every cell on the path RVT)
     - 0
     - 0
     - not measured
     - 4d70feb
   * - T10
     - cre_top
     - global route and repair: row C taps on their bank's crossing, row C lead, scan by pin, ``SKEW`` repair
     - +0.2
     - 0
     - +15.0 (1,739 hold buffers, 1,541 after the tree)
     - 0
     - not routed
     - not measured
     - df9a91c
   * - T10
     - cre_top
     - detailed route, extracted, before and after the Vt swap (40 setup swaps; for hold a register and two clock buffers)
     - -66.9 to +15.1
     - not read
     - +5.3
     - 0
     - 0
     - 4,454
     - df9a91c
   * - T10
     - cre_top
     - GDS, full sign-off at the release bars (release run 1.1), recorded by a ``--record`` run on the same layout
     - +17.7 (``core_rst_n`` into ``u_xbar.g_bank_ctl[6].source_mask[7]``)
     - 0
     - +5.4 (at FF, both modes)
     - 0
     - 0
     - 4,454
     - 6514cb7
   * - 1.1
     - both
     - release run: ``make signoff`` from a clean checkout, GDS, full sign-off of both levels at the release bars, ``SIGNOFF PASS``; bank equal to R6, top run T10
     - bank +43.8, top +17.7
     - 0
     - bank +4.2, top +5.4
     - 0
     - 0
     - 4,076 and 4,454
     - 6514cb7

Records of these runs are in ``runs/records/``. Layout pictures (the top's
of the release run 1.1, run T10, with its clock distribution in
``cre_top_clock.png``, the bank's of R6) are in ``runs/pictures/`` (blue
cells, dark blue flops, grey SRAMs, green banks, pink the sequencer's notch,
red signal pins).
