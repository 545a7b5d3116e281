================================================================
First release run 1.1: ``make signoff`` from a clean checkout
================================================================

This run built commit b212c8e, the flow of run T9. Two flow changes and the
``SKEW`` read's repair followed it, so release 1.1 was built again from the
commit that carries them (``runs/records/rel1.1-release-run.rst``), and this
run's figures are no longer those of the release.

The release run built both levels from the committed files alone and ran
their sign-off at the release bars and the project's own checks, in one
command:

.. code-block:: sh

   git clone <repository> clean && cd clean      # commit b212c8e
   ln -s <empty folder> build
   make signoff JOBS=8 SIGNOFF_FLAGS=--release

The run started at 00:07 on 2026-12-28, on the 15-core machine with 47 GB
of memory; the flows ran at eight threads (``FLOW_CORES``, the default),
sign-off at eight jobs. Nothing from an earlier build was present. A first
start at 23:25 the evening before was stopped 41 minutes in, during the
top's synthesis, by a command meant for another build in the working tree;
its folders were emptied and the run started again from the clone.

For most of the run other work shared the machine: the detailed route of
run T9 (the same flow commit, in the working tree's build folder) beside the
bank's flow, and T9's sign-off (``--record``, six jobs) beside the top's
flow and sign-off. The stage times below are therefore longer than the
flows' own.

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - From
     - Took
   * - bank flow to GDS and its views (three corners, each in a session of its own)
     - 00:07
     - 35 min
   * - bank sign-off (``--release``), beside the top's flow
     - 00:42
     - 17 min
   * - top flow to GDS (global route 13 min, detailed route 68 min, Vt swap and
       final report) and its views, beside T9's detailed route and sign-off
     - 00:42
     - 1 h 50 min
   * - top sign-off (``--release``), beside T9's sign-off for its first hour
     - 02:32
     - 1 h 41 min (the routing check ended last, 6,003 s after the start)
   * - own checks, three groups side by side (IR; flat; netlist)
     - 04:13
     - 31 min (IR 31, flat 10, netlist 5)
   * - hand-off package
     - 04:45
     - 1 min
   * - in all
     - 00:07
     - 4 hours 38 minutes

Verdicts
========

- ``cre_bank``: ``SIGNOFF PASS``, 28 checks passing; not applicable: lock
  (the clean clone has no lock folder beside it, as in CI), frozen, antenna
  (the kit has none), rebuilt, levels, faults. Setup +43.8 ps, hold +4.2 ps,
  38.44 mW, 25,016 synthesized cells: R6's figures.
- ``cre_top``: ``SIGNOFF PASS``, 29 checks passing; not applicable: lock,
  frozen, antenna, rebuilt, faults. Setup +16.9 ps (0.01692 ns), hold
  +5.0 ps (0.005013 ns), 340.51 mW, cell area 4,406.4 um2, 27,520 timed
  endpoints, the goals ``cell_area_um2`` and ``power_mw`` met.
- ``record`` compared the top's figures with the file at b212c8e, which held
  T8's; all lay within its 2% (setup 1.7 ps of the 20 ps that 2% of the
  period allows, cell area 0.6%, power 0.03%). T9's sign-off in the working
  tree, made with ``--record`` beside this run, wrote the same figures,
  which the release commit's ``runs/signoff.csv`` holds.
- The top's flow took the same decisions as T9's, line for line (the tap
  and bank trims on the global route, 1,750 hold buffers, the route gate at
  +2.5 ps and +15.0 ps, a clean detailed route, 37 Vt swaps), and sign-off
  gave T9's figures to the last digit.

Own checks
==========

All passed (``make signoff: every step passed``), and the result files of
the flat group are byte for byte those of T9's own checks in the working
tree:

- flat timing: setup +16.9 ps at SS, hold +4.2 ps at FF in ``func`` (inside
  bank 0, the bank's own path), +5.0 ps in ``shift``;
- latency report: 5 cycles from every source to every bank's SRAM write, 4
  from every bank to the egress port;
- port budgets at all eight placements: input maximum 581.2 ps (bank 6,
  ``wr_addr[36]``), input minimum 34.8 ps at FF (bank 7, ``scan_in[1]``),
  which passes the check's 25 ps but not the release's 10 ps spare by
  0.2 ps;
- clock report: the top's registers 580.2 to 656.4 ps at SS (76.2) and
  72.3 ps at FF, the banks' means 587.7 to 619.8 ps at SS against the top's
  604.0 ps;
- hold buffers 1,750 of at most 3,000;
- IR: the top's own cells 0.83% and 0.86%, summed with the bank 1.34% and
  1.41%, the peak case 1.71% at worst (VSS, bank 0);
- scan shift through 4 bank and 9 top chains (38,301 scan flops at the top),
  SLVT share (bank 13.8%, top 7.3%), the four-state simulation.

The hand-off package has 35 files (manifest at b212c8e). Excerpts of the own
checks' results are in ``runs/reports/rel1.1-first/``.

Not checked
===========

- The run did not compare the lock, since the clean clone had no lock
  folder beside it; ``signoff lock`` passes in the working tree.
- The own checks do not judge the release's clock targets; the clock
  report's figures were read against them by hand, and three are missed
  (README, Status).
- The hand-off's files were not compared with those built from T9.
