==========================================================
T2: the top placed from its bank pins, with a planned tree
==========================================================

T2 takes the top through every stage again with the fixes for T1's misses.
The banks are R4's layout, with views written again (see below). Flow and RTL
of commit f779737 and the commits after it that this record names.

Register placement
==================

The placer had put each source's R2 beside its port, since R2's only two-pin
net is the one from R1 and its broadcast nets cost the same wire anywhere in
their bounding box. ``top_register_place.tcl`` now places R2 of each source
before global placement, at the point of the band whose largest Manhattan
distance to that source's write pins on the eight banks is least, and holds
it there until global placement ends. The same script places each bank's
control registers beside its control pins and each row's E1 registers where
the row's output pins are nearest. Regions were tried first, and global
placement diverged on them (``GPL-0304``, with no movable instances in any
region), so the registers are placed and held instead.

::

  top_register_place: R2 of source 0 at (97.9, 110.4), farthest bank pin 218.9 um
  top_register_place: R2 of source 7 at (226.9, 128.4), farthest bank pin 218.6 um
  top_register_place: E1 of row 2 at (134.9, 230.6), farthest bank pin 75.5 um

With R2 placed and R1 left to the placer, the first global route overflowed
over bank 2: the placer had pulled the port registers of sources 4 to 7 half
way to R2, into the channel between banks 1 and 2, and their input wires ran
west along the die's edge across bank 2, where the bank leaves no horizontal
layer. R1 now stands beside its pins, at the band's level for sources 4 to 7,
so that the wire from R1 to R2 runs along the band.

Grid
====

T1's worst VSS drop (9.35% at the clock root buffer) sat on the top rail of
the band's top row, at y = 134.46 um. The M5 straps end about 1.6 um short
of a bank, while rows ended 1.08 um short of it, so that rail lay past the
straps' ends. It had 4 vias to M5 along its 535 um, against 83 on the rail
below it. Rows now stop 1.62 um from a bank, and every full-length rail of
the band has 83 vias (read from the floorplan database). The M6 strap under
the notch edge's pins leaves in the grid stage (``top_post_pdn.tcl``: 1 strap
segment and 51 vias, as the T1 ECO removed after routing).

Clock tree
==========

Two trees were built on the same placement (the one with R2 placed and R1
free) and measured at the slow corner on the placement's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Spread of register arrival
     - Hold buffers
   * - stock (BUFx24, clusters by load)
     - 8 to 9
     - 154 ps
     - 2,224
   * - BUFx8 to BUFx16f, trunk buffered every 60 um, clusters of 20 within 40 um
     - 6 to 7
     - 105 ps
     - 2,193

T2 uses the second, with a BUFx12f beside each bank's ``clk`` pin after the
tree. The tree builder delays the register tree by eight buffers (about
165 ps) to match the banks' insertion delay. With R1 beside its pins the
port registers of sources 6 and 7 were clocked about 90 ps after the mean:
the level-4 buffer of the southeast corner drives 18 leaf buffers, and the
wire to the farthest took 130 ps. Hold repair then inserted 5,746 buffers,
most of them on source inputs, whose minimum input delay is 0 from the mean
arrival. This was not fixed in T2.

Global route
============

The first global route of T2 overflowed over bank 3, where the nets to bank
6's west pins cross row B on M7 (capacity 3, usage 4 in the worst cells), and
in the band beside bank 2. M7 carries no pins, so it now keeps its full
capacity in the global route, and M2 to M6 keep 15% instead of the
platform's 25%. The route then closed with no overflow after 12 extra
rounds.

The stage's own ``repair_design`` legalised the placement after each long
net it buffered, about two minutes each time with 32,000 cells, and had not
finished after 25 minutes. Repair on the global route is now timing only, in
the post-route hook: setup went from -87.7 ps (in ``u_align``) to +1.0 ps and
hold to +9.9 ps, with 506 hold buffers. The global route left 474 pins over
the slew limit, most of them bank inputs in row C against the views' 200 ps.
They go to the routed database's ECO stage.

Detailed route and final report
===============================

Detailed routing took 49 minutes on eight threads (T1: 101) and ended with
no violation, so the route ECO stage found no marker and rerouted nothing::

  [INFO DRT-0199]   Number of violations = 0.
  top_route_eco: 0 markers, 0 signal nets to route again

The final report, on the flow's own extraction, read setup -21.2 ps at SS and
hold -15.4 ps at FF (TNS -110.3 and -949.5 ps), and 577 pins over a slew
limit, most of them bank inputs of row C against the views' 200 ps. The top
has 33,091 cells, of which 6,252 are hold buffers, at 42% utilisation.

A repair of slew and load on the routed database was tried on a copy of T1's
final database: ``repair_design`` buffered 1,583 nets (2,704 buffers) in
seconds, but the incremental global route of those nets then ran for more
than 30 minutes without ending, and the attempt was stopped. The ECO stage
therefore still repairs routing only, and the slew misses stand.

Worst paths
===========

The worst setup path at SS is inside the top, from a port register of source
1 to its ``accepted`` register: the launch clock arrives 78 ps after the
capture clock, since the port registers stand in a column at the west edge
and their leaves are late::

  Startpoint: g_port[1].u_port.port_chunk[4]$_DFF_P_
  Endpoint: g_port[1].u_port.accepted$_SDFFE_PP0P_
                      638.7  638.7   clock network delay (propagated)
                      560.6 1560.6   clock network delay (propagated)
                             -21.2   slack (VIOLATED)

The paths that decided T1 are closed: flat timing of T2 reads +145.2 ps of
setup at SS from R2 into bank 6 (T1: -112.6 ps) and +114.9 ps into bank 7.
Flat hold inside the banks no longer misses; the worst flat hold (-26.7 ps at
FF) is at the source ports' registers, whose input minimum is 0 from the
mean arrival.

Own checks on T2
================

.. list-table::
   :header-rows: 1

   * - Check
     - T1
     - T2
   * - flat timing, setup at SS
     - -112.6 ps (R2 to bank 6)
     - -21.2 ps (port register to ``accepted``); bank edges +114.9 ps at worst
   * - flat timing, hold at FF
     - -8.9 ps (inside bank 7)
     - -26.7 ps (source input into a port register); bank 7 output -6.7 ps
   * - latency report
     - pass
     - pass (5 stages at every bank, 4 to the egress)
   * - scan shift
     - pass, 13 chains
     - pass, 13 chains (38,293 scan flops)
   * - SLVT share
     - 13.8% / 7.4%
     - 13.8% / 18.5%
   * - port budgets at eight placements
     - fail at 7 banks (SS), 8 (FF)
     - fail: input max over by up to 54.9 ps (bank 5), output max over by
       127.6 ps (bank 1), input min under by up to 14.9 ps at FF (all banks,
       at ``scan_in[2]``)
   * - clock report, SS
     - top registers 116 ps of skew
     - top registers 136 ps, bank clk pins 129 ps, flat 170 ps; bank 6's
       registers 68 ps after the top's mean

Not done in T2: the clock tree's late port leaves, the slew misses at row C's
bank pins, and the banks' spread of clock arrival (bank 6 late), which moves
each bank's budget window.

Sign-off
========

The full ``signoff run`` of T2 (commit 11f44e0, 77 minutes on ten threads)
ends in ``SIGNOFF FAIL`` with 23 checks passed::

  SIGNOFF FAIL cre_top (not signed off): 23 passed; failed: rtl, clocks;
  open: gatesim, ir, slack, electrical, record

``rtl`` and ``clocks`` passed every item of their own and failed only on
their rows in ``signoff/pending``, which were removed afterwards. The register
check now proves every register: the top's synthesis keeps unpacked arrays as
registers (``--no-implicit-memories``), so no flop is named after a joined
word (T1: 348 next states differed). The clock slew at the far leaves is met
(T1: 243.9 ps against 60). ``gatesim`` failed at every random start on the
read sequencer's start assertion in the bank, which had no reset qualifier;
with it (commit 8f70de1) an ``--only gatesim`` run on the same layout passes
all 24 runs. The open items are in ``signoff/pending``: setup -21.2 ps and
hold -14.9 ps from the tree's late port leaves, 565 slew pins, and the IR
solver's single terminal per bank (``tool:``), where the top's own cells read
1.26% and 1.25% and the sums with the bank stay under 3% (``ir_drop_sum``:
1.79% and 1.81%). DRC, LVS, routing, grid, power (341 mW) and the levels
check pass.

Short excerpts of the own checks' results are in ``runs/reports/t2/``.
The latency report gives the slack of every stage from each source to each
bank's SRAM write, but not the wire length of each stage, which was not
measured.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - setup at SS, top alone
     - -24.7 ps
     - -21.2 ps
   * - hold at FF, top alone
     - -2.6 ps
     - -14.9 ps
   * - flat setup into bank 6
     - -112.6 ps
     - +145.2 ps
   * - slew pins over the limit (SS)
     - 300 (limit 320 ps)
     - 565 (most at bank pins, limit 200 ps)
   * - clock slew at the leaves
     - 243.9 ps
     - within 60 ps
   * - VSS drop at the top's cells
     - 9.35%
     - 1.25%
   * - hold buffers
     - 4,204
     - 6,252
   * - detailed routing
     - 101 min, 207 markers, ECO
     - 49 min, 0 markers
   * - checks passed in the full run
     - 20
     - 23 (25 counting rtl and clocks)
