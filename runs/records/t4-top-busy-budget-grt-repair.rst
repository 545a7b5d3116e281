=====================================================================
T4: ctl_busy's own budget, repair twice at global route, routed top
=====================================================================

T4 takes the top from synthesis to the routed layout with three changes
that T3's stop at the route gate called for. The bank is R6: R5's flow run
again with ctl_busy's own output budget in its constraints. Bank flow and
sign-off of commit 9de9fa8, top flow of commit 67c8afc (top placement to
global route of 423b2aa, which differs only in the stages after it).

Why T3 stopped
==============

T3's global route was clean (no overflow), and its slew repair left one net.
Its timing repair then ran setup first (-108.5 to -102.0 ps, only
``u_regs.idle`` left) and hold second, with 737 buffers. After the hold
repair, the detailed placement and the incremental route, setup read
-529.1 ps at ``u_bank6/wr_addr[4]``. Read on T3's database (a probe of the
global route's parasitics):

- The path runs from ``u_xbar.bank_wr_addr[4]`` through ``place21422`` at
  (100.5, 93.7) um to ``place21421`` at (0.9, 87.8) um, at the band's west
  end: 1,026 ps of slew at ``place21421/A``, 342 ps of wire delay.
- Other nets in the same corner, among them ``net847`` (26 um between its
  cells, 1,410 ps at ``output848/A``), were over their limits too. The band's
  west end holds the input buffers and port registers of sources 0 to 3, and
  many of the 737 hold buffers.
- The net left by the slew repair was a clock net, ``clknet_4_0_0_clk``:
  ``clkbuf_4_0_0_clk`` at (77.1, 127.4) um drove 17 leaf buffers at the band's
  west end (x = 6 to 28 um) over about 90 um of M4 and M5, with about 50 fF at
  the far end. Its guides show no detour; the wire's resistance (20 ohm/um)
  alone gave the leaves' inputs 330 ps of slew at SS against 320. The slew
  repair skips clock nets.
- ``u_regs.idle`` ORs the eight banks' ``ctl_busy`` across the die and
  missed the shared 600 ps output budget by 102 ps against the budget view.

Changes
=======

- ``top_post_grt.tcl``: slew repair, then setup and hold repair, twice, and
  the slew repair once more at the end. Trial on T3's tree
  (``build/exp/t4``, not committed): setup -529.1 ps became -100.6 ps (only
  ``u_regs.idle`` under 0 by more than 2 ps), hold +7.8 ps.
- ``top_bank_clock.tcl``: a tree net whose loads are buffers at least 8 in
  number and more than 50 um from its driver gets a BUFx16f at their centre,
  before the leaves are balanced. Trial from T3's placement
  (``build/exp/t5``): three such nets; at global route no pin over a slew or
  load limit, setup -129.5 ps at ``u_regs.idle`` only, hold +15.0 ps.
- ``ctl_busy`` gets its own output budget of 780 ps in the bank's
  constraints, the sign-off configuration, the budget views and the port
  budget check (interface specification, Bank port budgets). The bank keeps
  190 ps for the register beside the pin (121 to 143 ps in R5's view).
- A timing ECO stage on the extracted routed layout (``top_timing_eco.tcl``)
  that acts only on a miss. In a trial on T2's layout, extraction and
  detailed routing in one session read the routed nets as broken (660,719
  markers at a fifth of the first pass); split into two sessions, the first
  pass read 425 markers at a tenth and 900 at half, at about 3 minutes a
  tenth at 4 threads.

Bank R6
=======

Sign-off of 9de9fa8 (``signoff run signoff/cre_bank.toml --record``):
SIGNOFF PASS, 28 checks passed. Setup +43.8 ps (the ``ctl_busy`` output path
against its 780 ps), hold +4.2 ps, 38.44 mW, cell area 4,076.3 um2. The
views: mean insertion 250.5 ps at SS and 161.5 ps at FF; budget floors at SS
setup 119.5 ps, hold 267.5 ps, clock to output 650.5 ps (470.5 ps for
``ctl_busy``).

Top, clock tree and global route
================================

::

  top_bank_clock: bank insertion 250.5 ps at SS, 161.5 ps at FF
  top_bank_clock: clknet_4_0_0_clk drove 18 leaf buffers 89.8 um away: leafhub_125111 at their centre (13.1, 101.7)
  top_bank_clock: clknet_4_14_0_clk drove 19 leaf buffers 57.7 um away: leafhub_225112 at their centre (462.1, 130.5)
  top_bank_clock: 214 leaves from 349.3 to 438.6 ps, mean 389.4, target 418.6
  top_bank_clock: leaf pass 2 added 110 buffers; leaves from 390.2 to 433.8 ps, mean of registers 412.5
  top_bank_clock: banks' clk pins against the goal, final: slow goal 455.2 0 -5.5 1 -1.3 2 -7.7 3 -5.0 4 -0.5 5 -7.3 6 -7.9 7 -2.6
    fast goal 275.5 0 +10.0 1 +5.2 2 +8.5 3 +10.5 4 +5.8 5 +8.7 6 +15.6 7 +11.3

Hold repair after the tree: 6,084 buffers. Global route: no overflow; slew
repair 306 pins on 288 nets, then 61, then 1; timing repair round 1 setup
-85.2 ps to -12.8 ps and 496 hold buffers, round 2 one hold buffer. The gate
read setup -12.8 ps (``u_regs.idle`` against the budget view, the next
endpoint +20.5 ps), hold +15.0 ps, and one pin over its slew limit,
``clkbuf_leaf_39_clk/A`` at 336 ps (a tree net ``net25109`` whose eight
loads spread from (195.7, 227.6) to (230.3, 128.0) um, 50 um or less from
their driver on average, so that no hub was placed).

``u_regs.idle`` against the budget view: bank 1's ``ctl_busy`` leaves the
pin 523.1 ps after its ``clk`` pin (the budget floor, at 18 fF), and the
top's OR tree (two OR5x1, AND4, AND5 and six buffers) takes 633.7 ps to the
flag, whose clock arrives 29.8 ps before the top's mean.

Detailed route and the timing ECO
=================================

Detailed routing took 52 min 50 s on eight threads and ended with no
violation (13,745 markers after the first pass in T2, 12,917 here). The
route repair found nothing to do.

Extracted by the flow (OpenRCX, the SPEF read for each corner) and timed
against the budget views, the routed top read setup -47.4 ps at
``u_xbar.row_data[153]`` (30 endpoints, -437.5 ps in all) and hold
-25.3 ps at FF on source inputs into the port registers of sources 6 and 7
(``g_port[6].u_port.port_chunk[12]``), -5,624.7 ps in all. Compared on one
hold path, ``src_chunk[108]`` into ``g_port[6].u_port.port_chunk[12]`` at
FF: the data path took 99.7 ps on the global route's parasitics and 82.7 ps
extracted (the hold buffers' output loads fell from 4.1 and 7.4 fF to 2.2
and 4.1 fF), so the 15 ps hold margin of the global route's repair did not
cover the change on these short input paths.

A timing ECO on the routed layout (``flow/scripts/top_timing_eco.tcl``) was
tried once on T2's layout and three times on T4's:

- Extraction and repair in one session: the timing after extraction read
  setup -240.8 ps where a fresh session with the same SPEF read -52.5 ps
  (T2's layout), and the detailed route counted 660,719 markers at a fifth of
  its first pass. The two were split into two sessions.
- On T4: the first resize crashed in ``grt::GlobalRouter::addDirtyNet``
  (signal 11), since the database holds the route's guides. The global
  route's incremental state is now opened first.
- On T4: setup -47.4 ps to -35.0 ps (17 cells resized, ``u_regs.idle``
  left), hold -25.3 ps to +5.1 ps with 122 buffers; the detailed route of
  the 1,263 touched nets stopped after its first pass with DRT-0206 on
  ``src_chunk[29]``, whose pin net a hold buffer had taken.
- With the pins' nets held: hold to +5.1 ps with 114 buffers; the detailed
  route reached 180 markers after its second pass and stopped in its third
  with DRT-0206 on ``src_data[114]``, ``src_data[109]`` and
  ``src_data[106]``, pin nets that the repair had not touched.

The ECO therefore leaves the flow for now (the script stays, run by hand),
and T4's final layout is the detailed route as it came out.

Sign-off
========

``signoff run signoff/cre_top.toml -j 4`` at commit 62424f5 on T4's final
layout, with R6's bank: ``SIGNOFF OPEN cre_top (not signed off): 26 passed; open: ir, slack,
electrical, record``. Figures: power 342.12 mW, setup -0.742 ps, hold
+0.139 ps, 27,488 timed endpoints, wire length 1,010,700 um.

- slack: 35 of 36 items pass. Setup at SS in ``func`` misses by 0.74 ps at
  one of 13,598 endpoints, from ``core_rst_n$_DFF_P_`` to
  ``g_port[2].u_port.beat[3]$_SDFFE_PP0P_/D``; hold meets at every corner in
  both modes. The flow, timing the banks by their budget views on its own
  extraction, had read hold -25.3 ps on these source inputs. Flat timing's
  top-alone session, on sign-off's netlist and SPEF, reads -0.2 ps at FF on
  ``src_chunk[108]`` into ``g_port[6].u_port.port_chunk[12]`` (one endpoint),
  where sign-off's slack check reads no miss; the two were not compared
  further.
- electrical: 7 of 13 items pass; 136 pins over their slew limit at SS (79 at
  TT, 59 at FF), bank inputs against the 200 ps at which the bank views are
  taken, worst ``u_bank7/wr_data[93]`` at 323.4 ps (T2: 565 pins, worst
  798 ps). Capacitance, fanout and the ports' buffers pass.
- clocks (16 of 16), sdc, constrained, exceptions, corners, parasitics,
  power, lvs, grid, placement, macros, structure, equiv, rtl, crossings,
  bench, coverage, gatesim, mutants, design, size, lock: pass.
- routing (6 of 6), drc (3 of 3), levels and goals: pass.
- ir: open (``tool:`` row): the solver's single terminal for each bank's
  current reads VDD 2.75% at ``u_bank0`` and VSS 2.59% at ``u_bank5``, as in
  T2. The top's own cells read VDD 1.38% and VSS 1.08%
  (``make ir-top-cells``), and with R6's bank (0.51% and 0.55%) the sums are
  1.89% and 1.63% (``make ir-sum``, PASS).
- record: open; the top's figures are not recorded while it is not signed
  off.

Own checks on T4's sign-off outputs (excerpts in ``runs/reports/t4/``):

- flat timing: setup at SS -0.7 ps (the same reset path), hold at FF
  +3.3 ps flat; every bank edge meets setup with +68.6 ps or more and hold
  with +3.3 ps or more. FAIL on the setup.
- port budgets: bank 6's ``scan_in[0]`` 44.6 ps over the 600 ps input
  maximum at SS, and every bank's input minimum at FF 6.4 to 8.3 ps on
  ``scan_in[2]``; ``ctl_busy`` takes up to 709.6 ps of its 780 ps. FAIL.
- clock report: the banks' mean register arrival 675.6 to 699.0 ps at SS
  (T2: 508.7 to 639.5 ps), their ``clk`` pins within 22.5 ps; the top's
  registers 613.4 to 773.7 ps, its port registers 631.5 to 731.1 ps. PASS.
- latency report: five stages from every source to every bank's SRAM write,
  four from every bank to the egress. PASS.
- scan shift: 4 bank chains and 9 top chains (38,293 scan flops). PASS.
- SLVT share: bank 13.8%, top 18.7% of 35,016 cells. PASS.
