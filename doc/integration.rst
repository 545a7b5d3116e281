=============================
Sycorax-CRE integration notes
=============================

``cre_top`` is one hard block for the chiplet, an L in a 536.382 x 402.300 um
bounding box that leaves the northeast notch (from x = 321.840 um and
y = 221.130 um to the box's corner) to the collective sequencer. The notch is free of cells, wires and supply. The
block contains eight instances of the hardened bank ``cre_bank``. Ports,
registers and their outcomes are given in the Sycorax-CRE interface
specification.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.0 ns
     - 5.0 ns
     - core clock, set by the peers' x4 links at 16 GT/s
   * - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - APB clock, asynchronous to ``clk`` in ``func``

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV and
with 30 ps of setup and 8 ps of hold uncertainty on both clocks.

The clocks' insertion delay from the ``clk`` and ``pclk`` pins to the
registers, measured flat in the release run 1.1 (``make clock-report`` on
its sign-off parasitics, midway between early and late arrival; the top is
that of run T10), is as follows. Release 1.0's figures are beside the ones
that changed. The port budgets below count from the mean arrival, so a die
that times our ports against its own clock pin must add it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 16 14 10

   * - Registers
     - Mean at SS
     - Skew at SS
     - Mean at FF
     - Skew at FF
     - 1.0, SS
   * - the top's ``clk`` registers
     - 643.2 ps
     - 42.4 ps
     - 416.6 ps
     - 39.7 ps
     - 654.2, 160.0 ps
   * - the top's ``clk`` port registers
     - 634.2 ps
     - 39.9 ps
     - 407.8 ps
     - 37.2 ps
     - 657.1, 88.7 ps
   * - the banks' ``clk`` pins
     - 374.6 ps
     - 27.4 ps
     - 256.2 ps
     - 11.9 ps
     - 18.7 ps skew
   * - every ``clk`` register, banks included
     - 623.7 ps
     - 83.3 ps
     - 413.3 ps
     - 57.0 ps
     - 660.9, 160.0 ps
   * - the ``pclk`` registers
     - 71.1 ps
     - 3.2 ps
     - 42.6 ps
     - 3.2 ps
     - 73.0, 3.0 ps

Inside each bank the registers are clocked 246.7 ps at SS and 156.6 ps at FF
after its ``clk`` pin on average, with 51.8 and 46.2 ps of skew. Banks 0 to
5 have their registers' means at 623.3 to 626.1 ps at SS and 411.3 to
413.7 ps at FF. Banks 6 and 7, in row C, lead the others by design: their
means are 601.3 and 621.7 ps at SS and 407.8 and 419.5 ps at FF, so bank 6
stands 41.9 ps before the top's mean at SS.

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted
asynchronously. They are released inside the block by a synchronizer in their
own domain, so ``clk`` must run during and after a reset. ``pclk`` may stop
while no APB access is pending.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum
     - Notes
   * - ``rst_n``
     - 56 ns
     - four ``pclk`` periods plus 16 ``clk`` cycles
   * - ``presetn``
     - 44 ns
     - four ``pclk`` periods plus four ``clk`` cycles

After scan shift, all flops hold scan data. Return ``scan_en`` and
``test_mode`` to 0 and both clocks to their ``func`` periods, then assert both
``rst_n`` and ``presetn``, each for at least its minimum length, before the
first functional access. The two resets may overlap.


Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 42 26 32

   * - Ports
     - Edge
     - Budget outside the block
   * - ``src_valid``, ``src_data``, ``src_chunk``, ``src_last`` in,
       ``src_credit``, ``src_active`` out
     - sources 0 to 3 west at the crossbar band, 4 to 7 south, east of row A
     - 400 ps of the 1.0 ns period, each way
   * - ``egr_valid``, ``egr_data``, ``egr_last``, ``egr_chunk`` out,
       ``egr_ready`` in
     - east, below the notch
     - 500 ps, each way
   * - ``apb_*``
     - notch edge
     - 4.5 ns of the 10 ns period, each way
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - notch edge, east of row B
     - 400 ps, each way, on ``clk`` (chain 8 on ``pclk``)
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - notch edge, east of row B
     - clocks, and resets asserted asynchronously

Every output is driven straight from a flop.


Source protocol
===============

A source may send only while its ``src_active`` is 1. After ``src_active``
rises it receives 32 credits, at most one pulse per cycle, and one more each
time a chunk is freed or one of its chunks is dropped. It spends one credit on
each chunk of 32 beats, sent in consecutive cycles, with the chunk index on
beat 0 and ``src_last`` on beat 31. Chunks sent in index order from
``WINDOW.BASE``, one per credit, with each dropped chunk sent again, stay
inside the engine's window of 32 chunks. When ``src_active`` falls, the source's credits are void and a chunk
in progress is lost. The example shows source 0 enabled at cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 12 14 10 28

   * - Cycle
     - ``src_active[0]``
     - ``src_credit[0]``
     - ``src_valid[0]``
     - chunk index
     - ``src_last[0]``
     - Note
   * - 0
     - 0
     - 0
     - 0
     -
     - 0
     - ``MASK[0]`` = 0
   * - 1
     - 1
     - 0
     - 0
     -
     - 0
     - ``MASK[0]`` set
   * - 2
     - 1
     - 1
     - 0
     -
     - 0
     - first credit
   * - 3
     - 1
     - 1
     - 1
     - 0x0000
     - 0
     - beat 0 of chunk 0
   * - 4 to 33
     - 1
     - 1
     - 1
     - ignored
     - 0
     - beats 1 to 30, credits 3 to 32
   * - 34
     - 1
     - 0
     - 1
     - ignored
     - 1
     - beat 31
   * - 35
     - 1
     - 0
     - 1
     - 0x0001
     - 0
     - beat 0 of chunk 1

The first credit may come later than cycle 2, and a source may leave gaps
between chunks but not inside one.


Egress protocol
===============

The egress is a standard valid/ready port. Chunks leave in index order, 32
beats each, with ``egr_last`` on beat 31 and the chunk index on
``egr_chunk``. While ``egr_ready`` is 0 the outputs hold. At four lanes the
egress carries one beat per cycle with ``egr_ready`` held at 1, and the next
chunk follows without a gap. A core reset clears ``egr_valid`` within three
``clk`` cycles, so the sink must discard a chunk that ends without
``egr_last``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 10 42

   * - Cycle
     - ``egr_valid``
     - ``egr_ready``
     - ``egr_chunk``
     - ``egr_last``
     - Note
   * - n
     - 1
     - 1
     - c
     - 0
     - beat 0 of chunk c transfers
   * - n+1
     - 1
     - 0
     - c
     - 0
     - beat 1 held
   * - n+2
     - 1
     - 0
     - c
     - 0
     - beat 1 still held, data unchanged
   * - n+3
     - 1
     - 1
     - c
     - 0
     - beat 1 transfers
   * - n+33
     - 1
     - 1
     - c
     - 1
     - beat 31 transfers
   * - n+34
     - 1
     - 1
     - c+1
     - 0
     - beat 0 of chunk c+1


APB
===

The register block is an APB3 slave on ``pclk`` with a 12-bit address. Each
access crosses to the core clock by a handshake, so the number of wait states
varies with the phase between the clocks. At the nominal clocks an access
has three or four wait states, one more without a setup phase (outside
resets). An access made while the core is in reset (from the fall of
``rst_n`` until the fourth ``pclk`` rising edge after its rise) or to an
unmapped address, a write to a read-only register, and a refused ``CTRL`` or
``WINDOW`` write end with ``apb_pslverr`` and have no effect. Software waits
five ``pclk`` cycles after releasing ``rst_n``, or repeats an access that ends
with ``apb_pslverr``. Software enables the sources by setting ``CTRL.MASK`` while ``STATUS.IDLE`` is 1, after
setting ``WINDOW`` if the first chunk is not 0.


Bank hand-off views
===================

The bank is delivered with its GDS, a LEF abstract, a Liberty timing model for
each corner, the netlist, SPEF for each corner and its SDC. The top expects
the following of them.

- The outline is a 3:2 rectangle of 126.056 x 84.941 um
  with every signal pin on the north edge, and the instances may be mirrored.
  Row A is placed at R0, rows B and C mirrored about the x axis (MX).
- The bank routes and has its supply on M1 to M6, with supply pins on M6. The
  top routes over a bank on M7 only and connects its grid to the M6 supply
  pins through M7.
- Every input goes straight into a pin register and every output comes from a
  flop, so the top sees one register at each bank pin.
- One set of input and output budgets holds at all eight placements. It is
  derived from the farthest placement. With R2 placed where its farthest bank
  pin is nearest, that pin is 219 um from R2 for every source.
- The Liberty model carries the bank's clock insertion delay, against which
  the top balances its tree at each bank's ``clk`` pin.
- The model is taken at 60 ps of slew on ``clk`` and 200 ps on every other
  input, and each input pin carries ``max_transition`` 200 ps, so the top's
  repair must hold its nets to that. A model keeps each check at one input
  slew. Written at 0 ps, as before, it read bank 6's input checks about 100 ps
  better than flat timing, whose pins saw up to 584 ps.
- The top puts a clock buffer (BUFx12f) beside each bank's ``clk`` pin. A long
  top wire into ``clk`` split the bank's two clock branches past the last
  point that common-path pessimism removal could credit, which cost up to
  12 ps of hold inside bank 7 in flat timing.
- The model's setup and hold checks carry no on-chip variation, since the
  model is written with the derates set aside, while its delay arcs do take
  the top's derate. Flat timing, with both netlists and their parasitics,
  is the check across the bank edge.
- ``rst_n`` is synchronous and comes from the top's reset pipeline, with the
  same depth for all banks.
- The bank's static IR drop is at most 1.0% with its supply pins held ideal.
- The four scan chains shift at 5.0 ns and are joined into top chains 0 to 7.


Power and IR drop
=================

The 3% static drop limit is shared as 1.0% in the bank and 2.0% at the top,
since the two drops add. Each SRAM is taken at 3 mW (an estimate) on top of
the SRAM view's clock figure. The top is fed from a bump array over the die,
and its drop is computed with a bump pitch of 40 um. That pitch is an
assumption until the IR runs of the first full pass confirm it. The grids are
checked for the average workload and for one bank reading and writing at full
activity, about 6.9 W/mm2 over that bank.

Each rail's bumps form a square array, and the VSS array is shifted from the
VDD array by half a pitch in x and in y, so the nearest bumps of opposite
rails are 28.3 um apart. The arrays start at the south-west corner of the M9
grid, so that both rails have a column close to the banks along the west edge,
and a bump is kept only where its whole pad lies over the grid, which leaves
the notch without bumps. A pad lands on every M9 strap of its own rail that
lies wholly under it (two or three at the 5.6 um strap pitch), and the drop
analysis feeds each of those straps at points 4 um apart along the pad. The
points are derived from the placed database by ``flow/bump_sources.py``, which
writes the ``[power]`` table of the top's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 16 12

   * - Rail
     - Pitch
     - Pad
     - Bumps
     - Feed points
     - Layer
   * - ``VDD``
     - 40 um
     - 16 um
     - 110
     - 1,152
     - M9
   * - ``VSS``
     - 40 um
     - 16 um
     - 105
     - 1,100
     - M9


Sign-off status
===============

Both levels are signed off in release 1.1: one ``make signoff`` at the
release bars from a clean checkout of commit 6514cb7 built both levels and
ended in ``SIGNOFF PASS`` for each. The bank equals run R6 and the top is
run T10, and the figures below name that run. T10 meets setup and hold at
every corner in both modes (setup +17.7 ps at SS, hold +5.4 ps at FF), and
flat timing across both levels is met (setup +16.4 ps at SS, hold +2.9 ps at
FF in ``func`` and +6.5 ps in ``shift``). The bank port budgets hold at
every placement, as given in the interface specification. Four targets of
the release stand open (the banks against the top's mean at SS, setup before
the routed Vt swap, the flat hold of 4 ps at FF, and the 10 ps spare at
bank 7's ``ctl_mask[4]`` input minimum); the README lists them with their
causes.

Timing at the SRAM pins, power and IR drop rest on the SRAM's typical-only
view and are estimates. The bump pitch (40 um a rail) is an assumption.
In the release run 1.1 (run T10), sign-off's drop is 1.63% (VDD) and
1.56% (VSS), under the top's 2.0% share, although its solver still takes
each bank's current at one node. The top's own cells read 0.83% and 0.90%
(1.0: 0.95% and 1.03%), and summed with the bank's own drop 1.34% and
1.45%. With one bank at its peak window (75.84 mW) and its current drawn at
its taps, both rails stay within 3% at every placement (VDD 1.59% and VSS
1.71% at worst, summed with the bank's own drop).
