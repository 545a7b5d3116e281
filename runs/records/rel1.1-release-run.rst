=======================================================
Release run 1.1: ``make signoff`` from a clean checkout
=======================================================

The release run built commit 6514cb7, the flow of run T10
(``runs/records/t10-row-c-shared-crossing-scan-pins.rst``), from the
committed files alone, and ran both levels' sign-off at the release bars
and the project's own checks, in one command:

.. code-block:: sh

   git clone <repository> clean && cd clean      # commit 6514cb7
   ln -s <empty folder> build
   make signoff JOBS=8 SIGNOFF_FLAGS=--release

The run started at 15:10 on 2026-12-29, on the 15-core machine with 47 GB
of memory; the flows ran at eight threads, sign-off at eight jobs. Nothing
from an earlier build was present. For its first 24 minutes a ``--record``
run of sign-off (six jobs) shared the machine (below).

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - From
     - Took
   * - bank flow to GDS and its views (three corners, each in a session of its own)
     - 15:10
     - 34 min
   * - bank sign-off (``--release``), beside the top's flow
     - 15:44
     - 15 min
   * - top flow to GDS (global route 13 min, detailed route 55 min, Vt swap
       and final report) and its views, beside the bank's sign-off and a run
       of ``.ci/run`` on a clean clone of ea7c703 (22 min)
     - 15:44
     - 1 h 29 min
   * - top sign-off (``--release``; the routing check ended last, 5,648 s
       after the start)
     - 17:14
     - 1 h 34 min
   * - own checks, three groups side by side (IR; flat; netlist)
     - 18:48
     - 27 min (IR 27, flat 11, netlist 5)
   * - hand-off package
     - 19:16
     - 1 min
   * - in all
     - 15:10
     - 4 hours 7 minutes

Verdicts
========

- ``cre_bank``: ``SIGNOFF PASS``, 28 checks passing; not applicable: lock
  (the clean clone has no lock folder beside it, as in CI), frozen, antenna
  (the kit has none), rebuilt, levels, faults. Setup +43.8 ps, hold +4.2 ps,
  38.44 mW, 25,016 synthesized cells: R6's figures.
- ``cre_top``: ``SIGNOFF PASS``, 29 checks passing; not applicable: lock,
  frozen, antenna, rebuilt, faults. Setup +17.7 ps (0.017698 ns), hold
  +5.4 ps (0.005432 ns), 340.62 mW, cell area 4,453.6 um2, 19,073
  synthesized cells, 27,520 timed endpoints, the goals ``cell_area_um2``
  and ``power_mw`` met.
- ``record`` compared both levels' figures with ``runs/signoff.csv`` at
  6514cb7, which held T9's; all lay within its 2% (17 items passed).
- The top's flow took the same decisions as the build of df9a91c that the
  record run read (the tree and global-route lines, the route gate at
  +0.2 ps and +15.0 ps, the Vt swap's lines), and wrote the same final
  netlist, byte for byte; the layout pictures drawn from both are equal.

Recording
=========

``signoff run --release --record`` is refused (``SIGNOFF ERROR``: the
figures are to be written in a run of their own), so the figures were
recorded by a second run on the same layout:

.. code-block:: sh

   signoff run signoff/cre_top.toml -j 6 --record \
       --only placement,routing,power,slack,size,exceptions --out build/signoff/cre_top.record
   signoff run signoff/cre_bank.toml -j 6 --record \
       --only placement,routing,power,slack,size,exceptions --out build/signoff/cre_bank.record

It ran in a clean build of commit df9a91c, whose flow, RTL and
constraints are 6514cb7's (a release run of df9a91c, ended by the end of
its session after its flow and the bank's sign-off, had left it), from
14:31 to 15:34. It wrote the top's setup +17.7 ps, hold +5.4 ps,
4,453.6 um2, 340.6 mW and 19,073 synthesized cells, the figures of this
run's sign-off, and the bank's R6 figures unchanged.
``runs/signoff.csv`` holds what it wrote.

Own checks
==========

All passed (``make signoff: every step passed``), and the result files of
the flat group equal those of the build of df9a91c, which ran the same checks before
this run (the latency and clock reports by hand, at their new versions):

- flat timing: setup +16.4 ps at SS, hold +2.9 ps at FF in ``func``
  (``scan_in[1]`` to ``u_egress.entry[195]`` SI; +5.1 ps with the top
  alone), +6.5 ps in ``shift``;
- latency report: 5 cycles from every source to every bank's SRAM write, 4
  from every bank to the egress port; one cell on the traces drives
  nothing (``place23710``);
- port budgets at all eight placements: input maximum 583.7 ps at SS
  (bank 6, ``wr_data[8]``), outputs 468.8 ps at most, input minimum
  26.6 ps at FF (bank 7, ``ctl_mask[4]``), which passes the check's 25 ps
  but not the release's 10 ps spare;
- clock report: the top's own registers 626.0 to 668.3 ps at SS (42.4) and
  399.0 to 438.7 ps at FF (39.7), the port registers 32.0 and 28.4 ps from
  their mean, the banks' means 601.3 to 626.1 ps at SS against the top's
  643.2 ps and 407.8 to 419.5 ps at FF against 416.6 ps;
- hold buffers 1,739 of at most 3,000;
- IR: the top's own cells 0.83% and 0.90%, summed with the bank 1.34% and
  1.45%, the peak case 1.71% at worst (VSS, bank 0);
- scan shift through 4 bank and 9 top chains (38,301 scan flops at the
  top), SLVT share (bank 13.8%, top 7.4%), the four-state simulation.

The hand-off package has 35 files (manifest at 6514cb7). Excerpts of the own checks' results are in
``runs/reports/rel1.1/``.

Earlier starts
==============

- A start on 4d70feb with ``SIGNOFF_FLAGS="--release --record"`` ended at
  once in the bank's sign-off with ``SIGNOFF ERROR`` (recording is a run of
  its own). Started again with ``--release``, it built both levels, and the
  top's Vt swap stopped in its hold step on a hold path from the port
  ``scan_in[1]`` (T10's record).
- A start on 8e4182d was stopped after 24 minutes, when its new hold stage
  was seen to route the whole top again.
- A start on df9a91c passed the bank's sign-off and was ended by the end of
  its session during the top's sign-off. A build of the same flow commit
  in another folder then ran the top's sign-off and the own checks: sign-off
  passed, and the latency report failed, since its traces ended at a buffer
  that drives nothing (commit f6e09e0 lists such cells instead).
- A start on f6e09e0 was stopped during the bank's flow, when the clock
  report's port-register group was seen to hold the banks' scan exit flops
  (commit 6514cb7 keeps them in their banks' groups).

Not checked
===========

- The run did not compare the lock, since the clean clone had no lock
  folder beside it; ``signoff lock`` passes in the working tree.
- The own checks do not judge the release's clock targets; the clock
  report's and the port budgets' figures were read against them by hand
  (README, Status).
