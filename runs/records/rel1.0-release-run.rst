==========================================================
Release run 1.0: ``make signoff`` from a clean checkout
==========================================================

The release run built both levels from the committed files alone and
signed them off at the release bars, in one command:

.. code-block:: sh

   git clone <repository> clean && cd clean      # commit a89e06f
   ln -s <empty folder> build
   make signoff JOBS=6 SIGNOFF_FLAGS=--release

The run started at 06:05 on 2026-12-27. The machine has 15 cores and 47 GB of memory; the flows ran at eight threads
(``FLOW_CORES``, the default), sign-off at six jobs. Nothing from an earlier
build was present. Commit a89e06f adds ``SIGNOFF_FLAGS`` to the make rules of
the two sign-off steps; its design, constraints and flow files equal those of
T7's flow (fc36f3c) and of R6's bank flow and sign-off (9de9fa8).

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - From
     - Took
   * - bank flow to GDS and its views (three corners, each in a session of its own)
     - 06:05
     - 40 min
   * - bank sign-off (``--release``), beside the top's flow
     - 06:45
     - 25 min
   * - top flow to GDS (global route 23 min, detailed route 75 min, Vt swap and
       final report) and its views
     - 06:45
     - 2 h 09 min
   * - top sign-off (``--release``)
     - 08:55
     - 2 h 00 min (the routing check ended last, 7,226 s after the start)
   * - own checks, three groups side by side (IR; flat; netlist)
     - 10:56
     - 40 min (IR 40, flat 14, netlist 6)
   * - hand-off package
     - 11:36
     - 1 min
   * - in all
     - 06:05
     - 5 hours 32 minutes

Verdicts
========

- ``cre_bank``: ``SIGNOFF PASS``, 28 checks passing; not applicable: lock
  (the clean clone has no lock folder beside it, as in CI), frozen, antenna
  (the kit has none), rebuilt, levels, faults. Setup +43.8 ps, hold +4.2 ps,
  38.44 mW, 25,016 synthesized cells.
- ``cre_top``: ``SIGNOFF PASS``, 29 checks passing; not applicable: lock,
  frozen, antenna, rebuilt, faults. Setup +6.0 ps (6.047), hold +2.9 ps
  (2.898), 343.95 mW, cell area 4,852.9 um2, 27,488 timed endpoints.
- Every figure that sign-off records equals the one of R6 and T7 in
  ``runs/signoff.csv`` (the file rounds to six digits), so ``record`` passes
  without ``--record`` and the file is unchanged.
- The top's flow took the same decisions as T7's: 6,185 hold buffers after
  the tree, 14 groups of far loads buffered, global-route gate +14.1 ps
  setup and +14.9 ps hold, routing clean, and the Vt swap from -61.2 to
  +5.0 ps with the same 16 swaps.

Own checks
==========

All passed, each with the same result as on T7 (the result files are equal
byte for byte: flat timing in both modes and corners, the port budgets,
the clock report, the latency report, and the IR drop maps of the peak
case at all eight placements):

- flat timing: setup +6.0 ps at SS, hold +4.2 ps at FF in ``func``, +6.5 ps
  in ``shift``;
- latency report: 5 cycles from every source to every bank's SRAM write, 4
  from every bank to the egress port;
- port budgets at all eight placements: input maximum 596.8 ps (bank 6,
  ``wr_data[325]``), input minimum 30.6 ps at FF (bank 6, ``scan_in[2]``);
- clock report: banks' mean register arrival 654.2 to 673.7 ps at SS, the
  top's registers 593.5 to 753.6 ps;
- IR: the top's own cells 0.95% and 1.03%, summed with the bank 1.47% and
  1.58%, the peak case 1.71% at worst (VSS, bank 0);
- scan shift through 4 bank and 9 top chains, SLVT share (bank 13.8%, top
  18.0%), the four-state simulation.

The hand-off package has 35 files (manifest at a89e06f). Its files equal
those built from T7 and R6 but for the dates in the GDS and SPEF headers,
and 418 bytes of the top's 668 MB database, which were not traced.

Excerpts of the own checks' results are in ``runs/reports/rel1.0/``.

Not checked
===========

- The run did not compare the lock, since the clean clone had no lock
  folder beside it; ``signoff lock`` passes in the working tree.
- The release run's figures are those of R6 and T7; no figure moved, so the
  open items of T7 (README, Status) stand unchanged.
