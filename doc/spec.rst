=========================
Sycorax-CRE specification
=========================

Sycorax-CRE is the collective reduction engine of the training chiplet. During
an all-reduce it takes one buffer from each of eight sources (seven peer dies
over die-to-die links, and its own die), adds them element by element in BF16
and sends the reduced buffer out in chunk order. It is built in ASAP7 for a
1.0 GHz core clock as two levels. The bank partition ``cre_bank`` is hardened
once and placed eight times. The top level ``cre_top`` holds the port
registers, the alignment control, the crossbar, the egress and the APB
registers.

This specification is the plan of the design, with its floorplan and clocking.
What is seen at the ports and in the registers is given in the Sycorax-CRE
interface specification, and the review of this plan in the Sycorax-CRE design
review.


Data flow
=========

A source sends a chunk of 256 bytes as 32 consecutive beats of 64 bits, four
BF16 elements per beat. Chunk c is stored in bank c mod 8, slot (c div 8) mod 4,
in that bank's SRAM for the source, at address {slot, beat}. A bank holds eight
two-port 128 x 64 SRAMs, one per source, each with four slots of 32 beats. The
64 SRAMs therefore give each source a window of 32 chunks.

The alignment control at the top keeps a presence bit for each source and each
window position (c mod 32). When all enabled sources hold the next chunk, it
starts that chunk's bank. The bank reads one beat of the slot from all eight
SRAMs at a time, reduces each element across the sources and sends a result
beat to the top. Starts go in chunk order and only one bank reads at a time, so
the top merges the eight bank outputs with a pipelined OR tree into the egress
FIFO, and the chunks leave in index order on one 64-bit valid/ready port. Once
the last beat of a chunk has been read, its slot is free and each enabled
source gets one credit back.

At four lanes per bank the engine takes in eight beats and sends out one beat
per cycle, sustained.

.. list-table:: Units
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Function
   * - top
     - ``cre_src_port`` (x8)
     - R1 port register, framing and window checks for one source
   * - top
     - ``cre_align``
     - windows, presence, credits, start order, chunk free
   * - top
     - ``cre_xbar``
     - R2 crossbar registers and per-bank write enables, bank output OR tree
       (E1, E2)
   * - top
     - ``cre_egress``
     - egress FIFO, stop/go to the banks, valid/ready output register
   * - top
     - ``cre_apb``
     - APB slave on ``pclk`` and its handshake to the core clock
   * - top
     - ``cre_regs``
     - control, status and counters on the core clock
   * - bank
     - ``cre_bank_wr``
     - R3 pin registers and R4 write registers for the eight sources
   * - bank
     - ``cre_bank_rd``
     - read sequencer for the started slot, paced by ``ctl_go``
   * - bank
     - ``cre_reduce_lane`` (x ``LANES``)
     - one BF16 reduction lane
   * - both
     - ``cre_sram_2p``, ``cre_clock_gate``, ``cre_sync``, ``cre_reset_sync``
     - wrappers for the SRAM, the ICG cell and the synchronizers

The constants are in ``cre_pkg``. ``LANES`` is 4 and may be set to 2, and the
bank reads it from the package, with no parameter override at the instance.


Pipeline and latency
====================

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Path
     - Stages, one clock edge each
     - Edges
   * - Source port to SRAM write
     - R1 port register (top), R2 crossbar register (top), R3 pin register
       (bank), R4 write register (bank), SRAM write
     - 5, at all banks
   * - Bank output pin to egress port
     - E1 row OR register, E2 merge register, FIFO entry, egress output
       register
     - 4 with ``egr_ready`` high and the FIFO empty

The write path has no bypass, so its latency is the same for all banks. Its
two long wires, R1 to R2 (port to the crossbar) and R2 to R3 (crossbar to the
farthest bank pin), get a whole cycle each, and the floorplan keeps both within
about 300 um. E1 gates each bank's ``out_data`` and ``out_last`` with its
``out_valid``, because the bank's datapath registers have no reset and keep
their last value while their clock is gated.

The read side is paced by ``ctl_go``. The top counts the read steps of the
running chunk only in cycles in which it asserts ``ctl_go``. It sends the next
chunk's ``ctl_start`` together with the first go after the running chunk's last
step, and that go is step 0 of the new chunk. ``ctl_start``, ``ctl_slot``,
``ctl_mask`` and ``ctl_go`` pass through the same number of registers to all
banks, so two banks never read in the same cycle and consecutive chunks leave
without a bubble. Inside the bank the control pins are registered at edge 1,
the step's read address at edge 2, and the SRAMs are read at edge 3. The lane
stages and the output register follow. Counting the edge that samples
``ctl_start`` at the pins as edge 1, the chunk's first ``out_valid`` rises at
edge 11 (``BANK_LATENCY``) at four lanes and at edge 12 (``BANK_FIRST_BEAT``)
at two lanes.

With ``egr_ready`` at 1 and no other chunk being read, a chunk's first beat is
valid at the egress 20 ``clk`` cycles (21 at two lanes) after the cycle of the
last beat that completes it. Behind a chunk being read it follows without a
gap.

A chunk takes ``STEPS`` = 128 / ``LANES`` go cycles (32 at four lanes). At two
lanes each beat is read once and held for two steps, and the bank sends a
result beat every second step, so the egress carries half a beat per cycle.

The top lowers ``ctl_go`` when the free space in the egress FIFO no longer
covers the beats that go cycles already sent can still produce. The bank
pipeline never stalls and the FIFO cannot overflow. A chunk is freed at a fixed
delay after its last step is sent, no earlier than the SRAM read edge of that
step.


Reduction
=========

Each lane reduces one element position across the sources enabled in the
chunk's ``ctl_mask``. An input is s | e[7:0] | f[6:0]. A source outside the
mask, a zero and a subnormal input (e = 0) all count as zero, and subnormal
results are flushed. The result is computed as follows.

1. If an enabled input is a NaN (e = 255, f not 0), or +inf and -inf are both
   present, the result is 0x7FC0. Otherwise an infinite input gives that
   infinity (0x7F80 or 0xFF80).
2. A nonzero input has the significand m = {1, f} (8 bits). emax is the
   largest e among them. With no nonzero input the result is 0x0000.
3. Each input gives the term t = floor(m * 2^16 / 2^(emax - e)), 24 bits
   unsigned and 0 when emax - e is 24 or more, negated when s = 1.
4. S is the sum of the terms in 28-bit two's complement. If S = 0 the result is
   0x0000, also for -0 + -0.
5. M = \|S\| and p is the position of its leading one. The value is
   M * 2^(emax - 150). M is rounded to the 8 bits p-7 to p, to nearest with
   ties to even, with bit p-8 as the guard bit and the OR of the bits below it
   as sticky. For p < 8, M is exact.
6. The biased exponent is E = emax + p - 23, plus 1 if rounding carries out of
   the significand. E of 255 or more gives infinity with the sign of S, and E
   of 0 or less gives zero with the sign of S (0x0000 or 0x8000). Otherwise the
   result is the sign of S, E and the 7 fraction bits.

The sum of the aligned terms is an integer, so the result depends neither on
the order of the sources nor on the shape of the adder tree. Note that it is
not the exactly rounded sum of the inputs. Each term keeps only 16 bits below
the leading significand before the add, and a smaller term is dropped (row 2
below).

.. list-table:: Worked examples (terms and S in hex)
   :header-rows: 1
   :widths: 4 26 6 20 11 11 22

   * - #
     - Inputs
     - emax
     - Terms
     - S
     - p, guard, sticky
     - Result
   * - 1
     - 0x3F80 (1.0), 0x3B80 (2^-8), 0x3580 (2^-20)
     - 127
     - 800000, 8000, 8
     - 808008
     - 23, 1, 1
     - 0x3F81, rounded up
   * - 2
     - 0x3F80 (1.0), 0x3B80 (2^-8), 0x3080 (2^-30)
     - 127
     - 800000, 8000, 0
     - 808000
     - 23, 1, 0
     - 0x3F80, a tie kept even. The exact sum would round to 0x3F81.
   * - 3
     - 0x3F80 (1.0), 0xBF80 (-1.0), 0x3580 (2^-20)
     - 127
     - 800000, -800000, 8
     - 8
     - 3, exact
     - 0x3580 (2^-20), E = 107
   * - 4
     - 0x7F7F (largest finite) from all eight sources
     - 254
     - FF0000 eight times
     - 7F80000
     - 26, 0, 0
     - 0x7F80, E = 257 overflows
   * - 5
     - 0x3F80 (1.0), 0x3B80 (2^-8) from three sources
     - 127
     - 800000, 8000, 8000, 8000
     - 818000
     - 23, 1, 0
     - 0x3F82, a tie rounded up to even
   * - 6
     - 0x3FFF (1.9921875), 0x3B80 (2^-8)
     - 127
     - FF0000, 8000
     - FF8000
     - 23, 1, 0
     - 0x4000 (2.0), carry out, E = 128
   * - 7
     - 0x3FC0 (1.5), 0xBF80 (-1.0)
     - 127
     - C00000, -800000
     - 400000
     - 22, 0, 0
     - 0x3F00 (0.5), E = 126
   * - 8
     - 0xBF80 (-1.0), 0xBB80 (-2^-8), 0xB580 (-2^-20)
     - 127
     - -800000, -8000, -8
     - -808008
     - 23, 1, 1
     - 0xBF81, rounding acts on \|S\|
   * - 9
     - 0x7F00 (2^127), 0x7F00 (2^127)
     - 254
     - 800000, 800000
     - 1000000
     - 24, 0, 0
     - 0x7F80, E = 255 overflows
   * - 10
     - 0x80C0 (-1.5 * 2^-126), 0x0080 (2^-126)
     - 1
     - -C00000, 800000
     - -400000
     - 22, 0, 0
     - 0x8000, E = 0 is flushed with the sign of S
   * - 11
     - 0x4040 (3.0), 0xC000 (-2.0), 0xBF80 (-1.0)
     - 128
     - C00000, -800000, -400000
     - 0
     - none
     - 0x0000

.. list-table:: Special inputs
   :header-rows: 1
   :widths: 50 15 35

   * - Inputs (all enabled unless stated)
     - Result
     - Rule
   * - 0x8000 (-0), 0x8000 (-0)
     - 0x0000
     - S = 0
   * - 0x0040 (subnormal), 0x3F80 (1.0)
     - 0x3F80
     - subnormal counts as zero
   * - 0x0040 (subnormal), all others zero
     - 0x0000
     - no nonzero input
   * - 0x7F80 (+inf), 0xC040 (-3.0)
     - 0x7F80
     - infinity wins
   * - 0x7F80 (+inf), 0xFF80 (-inf), 0x3F80
     - 0x7FC0
     - both infinities
   * - 0x7FC1 (NaN), 0x7F80 (+inf)
     - 0x7FC0
     - NaN wins
   * - 0xFFC0 (NaN, sign set), 0x3F80
     - 0x7FC0
     - the NaN's sign is not kept
   * - 0x7FC0 (NaN) from a disabled source, 0x3F80
     - 0x3F80
     - a disabled source counts as zero

The reference model in Python and the testbench compute this definition.


Window and credits
==================

``base`` is the oldest chunk not yet freed and ``next`` the next chunk to
start. Both reset to 0 and are set by a write to ``WINDOW``. A source may send
any chunk in [base, base + 32), modulo 2^16, in any order. Window and skew
comparisons are made modulo 2^16, so at base = 65520 chunk 3 is inside the
window (offset 19) and chunk 16 is not (offset 32).

A source holds no credit while its ``src_active`` is low. After
``src_active`` rises the engine sends it 32 credits, one pulse per cycle at
most. A source spends one credit per chunk. When a chunk is freed, one credit
is queued to each enabled source.

The engine drops a chunk that lies outside the window, that the source already
holds, or whose last flag is on the wrong beat, and flags it in ``STATUS``. A
dropped chunk returns one credit to its source at the chunk's end, so an error
does not shrink the window, and the source may send the chunk again. Without
that credit the source would lose one slot per error and finally deadlock
(R-18).

The window gives a fast source a lead of 32 chunks. When the slow sources have
sent nothing, the fast one can fill all 32 positions. At four lanes, where a
source's full rate equals the engine's, the sustained skew is about 30 chunks,
because two positions stay held. At two lanes a late source catches up. Take the
slowest source writing chunk n+1 while chunk n is read. Chunk n is base
and keeps its slots until its last read, and chunk n+1 keeps its position until
the slowest source's last beat. The fastest source can then hold up to chunk
n+31, which is 30 chunks ahead of n+1. ``SKEW.CURRENT`` shows 30 in that state
(31 chunks present for the fast source, 1 for the slow one). Holding a slot
until its chunk left the egress would cost one more position (R-12).

Chunk c+32 reuses the slot of chunk c. It enters the window only when c has
been freed, which is no earlier than the last read of c, so its writes always
follow that read.

A presence bit for source s and chunk c is set at the edge that loads the
chunk's last beat into R2. It is cleared when the chunk is freed,
together with the presence bits of all other sources at that position.


Enable mask, window base and idle
=================================

``CTRL.MASK`` enables the sources. It resets to 0x00, so no source gets credits
until software enables it, and no chunk starts while the mask is 0. A write
that sets a bit from 0 to 1 is accepted only while the engine is idle, and a
write that sets no bit is accepted at any time. A refused write has no effect
and ends with ``apb_pslverr``.

Clearing ``MASK[s]`` does the following in one cycle. ``src_active[s]`` falls,
all presence bits of s are cleared, the framing of s returns to beat 0, a
presence update for s in that cycle is cancelled and the credits queued for s
are discarded. Source s adds zero to the chunks started afterwards, so a chunk
that waited only for s can start. Chunks already started keep the
``ctl_mask`` they were started with. Without the presence clear, a source
disabled and enabled again would find its old bits and the engine would sum
stale data or refuse the new chunks as duplicates (R-16).

Each source port reads its own copy of its ``MASK`` bit, which resets with
``MASK`` and is loaded by the same write, so the copy equals ``MASK`` in every
cycle (``cre_regs`` asserts this) and a clear still acts in one cycle. The
copies stand with the R1 registers of their ports because in run T7 the single
register, beside the APB logic in the east region, reached the port registers
of sources 0, 2 and 3 on the west edge through about 410 um of buffer chains
and missed setup by 61.2 ps at SS before the Vt swap.

``WINDOW`` can be written only while ``MASK`` is 0 and the engine is idle. The
write sets ``base``, ``next`` and the egress chunk counter. With a source
enabled it would move the window under credits the source already holds
(R-17).

The engine is idle (``STATUS.IDLE``) when all of these hold:

- no presence bit is set and no source is inside a chunk,
- no write is in R1, R2 or the bank write registers,
- no chunk has been started and not yet freed, and no bank is busy,
- the egress FIFO is empty and ``egr_valid`` is 0.


Hazards
=======

These are the places where requests meet on one resource. The interface
specification gives each outcome as seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A start for chunk c while the last beats of c are still between R2 and
       the SRAM
     - The start is allowed. After the presence edge a beat needs three more
       edges to reach its SRAM (R3, R4 and the write), while the start needs at least five to read
       beat 0, and beat 31 is read 31 steps after beat 0.
   * - Chunk c+32 written into the slot of chunk c
     - Its beat 0 passes the window check only after c is freed, and the free
       comes no earlier than the last read of c. The bank asserts that no write
       to a slot precedes the last read of its previous chunk.
   * - Beat 0 of chunk c+32 in the cycle in which chunk c is freed
     - The order is free. The chunk is accepted, or dropped with
       ``WINDOW_ERR`` and its credit returned.
   * - The presence bit of chunk c set while chunk c-32 is freed
     - These cannot meet. Chunk c is inside the window only after c-32 has
       been freed.
   * - A duplicate of a chunk that is present, started but not freed, or sent
       right before it with its presence bit not yet set
     - Dropped with ``DUP_ERR``, nothing written, one credit returned. A
       duplicate sent right behind its original must be caught before the
       original's presence bit is set, or it would spend a credit that no free
       returns.
   * - A chunk outside the window, including across the 16-bit wrap
     - Dropped with ``WINDOW_ERR``, nothing written, one credit returned.
   * - A last flag on beat k < 31, or none on beat 31
     - Dropped with ``FRAME_ERR`` at the end of beat k or 31, one credit
       returned, and the next beat is beat 0. Beats already written stay in a
       slot that nothing owns.
   * - ``MASK[s]`` cleared while s is inside a chunk
     - The chunk is abandoned. Beats of s already past R1 still reach the SRAM
       of s, but chunks started after the clear carry ``ctl_mask[s]`` = 0 and
       do not add them.
   * - ``MASK[s]`` cleared in the cycle in which a presence bit of s would be
       set
     - The clear wins and the bit stays 0.
   * - ``MASK`` bit set, or ``WINDOW`` written, while the engine is not idle
     - Refused with ``apb_pslverr``, no effect.
   * - Egress stopped for many cycles with all sources running
     - ``ctl_go`` falls, no beat is lost and the egress outputs hold. Frees
       stop, so the sources stall once their credits run out.
       ``EGRESS_STALL`` and ``STALL`` count the cycles.
   * - A core reset or an APB reset alone, in mid-traffic or mid-handshake
     - As in Resets below.


Resets
======

``rst_n`` resets the core (everything on ``clk``) and ``presetn`` the APB side
(everything on ``pclk``). Both are active low and asserted asynchronously at
the top. Each is synchronized in its own domain by ``cre_reset_sync`` (two
flops, asynchronous assertion, synchronous release), which ``test_mode``
bypasses. The core reset then passes through the top's reset pipeline and
reaches all banks through the same number of registers, as a synchronous
``rst_n`` that the bank registers at its pin. All other registers have a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset, and datapath registers have none. ``clk`` must run during and after a
reset, since the releases are synchronous. ``pclk`` may stop while no APB
access is pending.

A core reset alone returns the whole core to its reset state. ``MASK`` is 0,
``base`` and ``next`` are 0, presence, counters and error flags are clear, the
FIFO is empty, ``egr_valid`` and ``src_active`` are 0 and the banks are idle.
The bank's datapath clock gate is open in every reset cycle, so the reset also
reaches the gated registers (R-05). The core runs on until the reset
pipeline acts, so ``src_active``, ``src_credit`` and ``egr_valid`` fall at the
third ``clk`` rising edge after ``rst_n`` falls, and a ``CTRL`` write that
reached the core just before the fall can show on ``src_active`` until then.
The reset undoes it.

The APB side sees the core reset through a flag that ``rst_n`` sets
asynchronously and that a two-flop synchronizer releases on ``pclk``. The APB
slave takes the flag, together with the core's own reset state, through a
second two-flop synchronizer, so it treats the core as in reset from the fall
of ``rst_n`` until the fourth ``pclk`` rising edge after its rise. An access
not answered by the second ``pclk`` rising edge after the fall gets
``apb_pready`` with ``apb_pslverr`` at the third, and an access made while the
core is in reset completes with ``apb_pslverr`` and has no effect. A request
that the core performed before the reset is not repeated after it, because the
core accepts a new request only after it has seen the previous one withdrawn
(R-06).

An APB reset alone returns the ``pclk`` side to idle with no access in
progress. The core registers, the data path and the credits are not affected,
and a request the core had already performed stays performed.

.. list-table:: Minimum reset lengths at the nominal clocks
   :header-rows: 1
   :widths: 10 70 20

   * - Reset
     - What it must cover
     - Minimum
   * - ``rst_n``
     - Four ``pclk`` periods on the APB side: two edges for the synchronizer
       of the core-reset flag, one to end a pending access and withdraw its
       request, and one for the unknown phase of ``rst_n`` against ``pclk``.
       Then 16 ``clk`` cycles for the core reset pipeline: ``cre_reset_sync``
       (two edges), the pipeline to the banks and the bank's pin register. The
       16 cycles are the RTL's depth plus margin.
     - 4 x 10 ns + 16 x 1 ns = 56 ns
   * - ``presetn``
     - Four ``pclk`` periods: ``cre_reset_sync`` (two edges), one to clear the
       request and one for the phase. Then four ``clk`` cycles for the core's
       synchronizer of the request (two edges), the fall of the acknowledge
       and the phase.
     - 4 x 10 ns + 4 x 1 ns = 44 ns

We add the two parts of the core reset instead of overlapping them. It costs
16 ns and keeps the figure valid wherever the handshake's core side sits in the
reset pipeline. The APB reset must last until the core has seen the request
withdrawn and lowered its acknowledge. A shorter one would let the ``pclk``
side leave reset with a stale acknowledge and complete its next access at
once.

After ``shift`` all flops hold scan data, the APB flops on chain 8 included.
Both ``rst_n`` and ``presetn`` must then be asserted, each for at least its
minimum length, with ``scan_en`` and ``test_mode`` at 0 and both clocks at
their ``func`` periods, before the first functional access (R-20). The two
resets may overlap.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Behaviour
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``pclk`` 10.0 ns
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns
     - The scan chains shift. The reset synchronizers are bypassed and the ICGs
       are enabled through their test pin, except the SRAM gates.

In ``shift`` the SRAM read and write enables and the SRAM clock gates are held
off by ``scan_en``. Otherwise the scan data on the enable flops would read and
write the SRAMs at 200 MHz (R-15).

Both resets are held inactive (``rst_n`` and ``presetn`` high) while the chains
shift, and the scan shift simulation runs that way. Shift with a reset
asserted is not specified.


Clocks
======

``clk`` is the core clock (1.0 ns) and ``pclk`` the APB clock (10.0 ns),
asynchronous to each other in ``func``. Uncertainty is 30 ps for setup and
8 ps for hold on both clocks in both modes. The only crossings are the core
reset flag into ``pclk`` and the APB request and acknowledge, each through
``cre_sync``. Address and data of an access stay stable on the ``pclk`` side
from before the request rises until the acknowledge returns, so they need no
synchronizer. Likewise the core holds the read data stable from before the
acknowledge rises until the request falls. Each crossing is bounded by a
maximum delay of one ``clk`` period.

The top's clock tree drives the ``clk`` pin of each bank, balanced against the
bank's insertion delay, so that the registers on both sides of a bank pin
see the same clock within the budget. Each bank's tree is built once, in the
bank.

Clock distribution of the top
-----------------------------

The top's ``clk`` is distributed by a tree of our own, laid out from the
floorplan, down to a small number of taps. The tree builder only works below
each tap, inside the tap's region. The plan below replaces the tree of
release 1.0, which the tree builder grew from the ``clk`` pin over the whole L
and which then needed corrective buffers (far-load buffers, padding ahead of
early leaves and at the tree's root). In run T7 its registers spread over
160 ps at SS, the latest on the band's far west leaves, and the top's
registers were clocked about 660 ps after the ``clk`` pin.

The figures below are taken from the built floorplan (run T7) and from the
wire RC fitted to the extracted top (``flow/cre_top/layer_rc.tcl``).

.. list-table:: Floorplan points of the distribution (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - x
     - y
   * - ``clk`` pin, notch edge
     - 405.1
     - 220.9
   * - band centre line (between rows A and B)
     - 0 to 536
     - 110.5
   * - bank ``clk`` pins, columns 0, 1 and 2
     - 60.4, 198.2, 336.0
     - 85.4 (row A), 135.7 (row B), 232.6 (row C)
   * - column points c0 to c3
     - 60.4, 198.2, 336.0, 473.8
     - 110.5
   * - level-one nodes, west and east
     - 129.3, 404.9
     - 110.5
   * - root of the H-tree
     - 267.1
     - 110.5

Trunk and H-tree
~~~~~~~~~~~~~~~~

The three bank columns stand 137.8 um apart, and a fourth column point c3 at
the same pitch falls in the east region, which holds the egress FIFO, the
register block, the APB logic and the port registers of sources 4 to 7. The
four column points are fed by a one-dimensional H-tree in the band. Its root
lies midway between c0 and c3, in the channel between banks 1 and 2. Each
level-one node lies midway between two column points, the west one in the
channel between banks 0 and 1 and the east one just east of bank 2. Every
column point is therefore 137.8 + 68.9 = 206.7 um of band from the root, with
one buffer at each node, so the four are equal by construction. The ``clk``
pin reaches the root over 249 um (111 um down the east region's west edge to
the band, then 138 um west along it), which is common to every register and
every bank.

Horizontal trunk wires run on M6 and vertical ones on M7, at twice the
default spacing and the default width. M6 has about 12 ohm/um and
0.22 fF/um, so the 137.8 um segment is about 1.6 kohm and 30 fF. A BUFx16f
(LVT) drives that in about 36 ps at SS, and the wire adds about 25 ps of
Elmore delay, so one such segment costs about 60 ps and reaches about 60 ps
of slew at its far end. The same span in two segments costs about 70 ps.
The trunk therefore uses one BUFx16f for every segment of up to 140 um, at
the nodes of the table above and at the two points of the ``clk`` pin's
route (the pin itself and the corner of the east region's edge with the
band). Twice the width as well would halve the wire's resistance, but M4
and M5, which the router also uses for the clock, have no such width: in
run T8 the wider wires left 48 markers there that the detailed router could
not clear.

The root drives one BUFx16f each way beside it, so that no buffer drives
two 138 um segments. From the ``clk`` pin to each column point there are
then six buffers: at the pin, at the corner of the east region's edge with
the band, the root, the root's buffer on that side, the level-one node and
the column point. Estimated insertion to a column point is about 240 ps at
SS and 135 ps at FF, since about 45 ps of it is wire, which does not get
faster at FF. The trunk back east along the band from the root to the east
node retraces the 138 um from the corner, which is the price of equal
lengths.

Bank branches
~~~~~~~~~~~~~

Each column point drives one branch per bank of its column. A branch ends on
a BUFx12f 2.5 um outside the bank's pin edge (y = 88 um for row A, 133 um for
row B). Row C's branch starts with a BUFx12f at the band's top edge and
crosses row B on M7 (97 um, default rule, since the global router cannot
keep a wider rule over the bank or into its pin) to a BUFx12f in the channel
below row C. Rows A and B get one padding buffer each, so that all three
branches have two stages. Row C's branch, with its 97 um crossing, is the slowest of the
eight (about 46 ps later than rows A and B on the first build) and so sets
the goal, and carries no padding of its own. Its far buffer also drives the
row C register tap of its column, so that the bank and the registers beside
it share the one crossing of row B.

The banks' registers are clocked 250.5 ps at SS and 161.5 ps at FF after
their pin (mean, from the bank's views of run R6). The top's registers must
therefore reach their mean arrival at about 560 ps at SS and 350 ps at FF,
a little over 300 ps after their column point, and that insertion is the one
that every tap must reach with its subtree. Each bank pin is finally padded
(BUFx4f, 18 ps each at SS, 10 ps at FF) so that its registers' mean lies at
the banks' lead before the goal, given below.

Register taps
~~~~~~~~~~~~~

The top's registers are divided into regions by their placed location, and
each region gets one tap, a BUFx16f at the centre of its registers that
drives them alone. The tree builder then builds each tap's subtree within the
region (buffers every 60 um, leaf clusters of at most 20 registers within
40 um, the same settings as before).

.. list-table:: Register regions and taps (register counts from run T7's placement)
   :header-rows: 1
   :widths: 20 42 12 26

   * - Region
     - Registers
     - Count
     - Fed from
   * - west ports
     - port registers of sources 0 to 3, west edge
     - 400
     - c0
   * - band 0
     - band registers west of x = 129 um
     - 312
     - c0
   * - row C 0
     - registers in the channel below bank 6
     - 24
     - bank 6's far buffer
   * - band 1
     - band registers from x = 129 to 267 um
     - 815
     - c1
   * - row C 1
     - registers in the channel below bank 7
     - 68
     - bank 7's far buffer
   * - band 2
     - band registers from x = 267 um to bank 2's east edge
     - 982
     - c2
   * - east
     - egress, registers, APB (``clk`` side) and the rest east of the banks
     - 1,434
     - c3
   * - east ports
     - port registers of sources 4 to 7
     - 400
     - c3

The ``pclk`` registers keep a tree of their own, built by the tree builder
from the ``pclk`` pin.

Each column point drives a register hub (BUFx12f), which drives the taps
of its column. The hub is reached through a chain of BUFx4f padding, shared
by the column's taps, and each tap has a trim of its own. After the subtrees
are built, the flow measures each tap's mean register arrival at SS on the
placement's parasitics and sets the padding so that every tap reaches the
common goal, less its lead. The goal is the latest of the taps' own means and
of the banks' register means (pin arrival plus the bank's insertion), each
plus its lead, so that padding only ever adds delay, on either side. A row C
tap hangs below its bank's far buffer rather than the hub, so its trim
follows the padding of that bank's branch, and the banks are padded first.
The shared chain is the least padding that the column's hub taps need, and
each trim the rest. With
about 130 ps in a subtree, about 150 to 180 ps of padding remains at SS,
eight or nine BUFx4f per column at 18 ps each.

The port registers' taps aim 15 ps before the goal. Each source input's hold
check is taken against the mean register arrival, early on the reference
and late at the port register, so every picosecond by which the port
registers lead the mean is a picosecond less of hold buffering on each of
the 656 source inputs (8 sources of 82 bits). The port registers' own mean
then lies about 15 ps before the mean of all registers, and the 15 ps lead
and half a padding step leave each port subtree about 15 ps of room inside
the 35 ps target. The reference that the constraints take for the mean is a
register clock pin near it, measured at each corner in its own session, so
FF is checked against FF.

The subtrees differ in depth and the padding comes in steps of 18 ps at
SS, so the registers spread by about one subtree's skew plus half a step.
The targets are at most 80 ps at SS and 60 ps at FF for the top's own
registers, 35 ps from their mean for the port registers, and 20 ps between
the banks' and the top's mean register arrivals at SS and FF. The padding is
pure cell delay, which scales with the corner as the bank's own tree nearly
does (250.5 / 161.5 = 1.55 against about 1.7 for a buffer), so a tap matched
at SS reads about 10 ps early at FF. On the first build the banks matched at
SS came 15 ps late at FF, so the banks aimed 8 ps before the goal at SS in
run T8. Routed, T8's banks then stood +5.6 ps from the top's mean register
arrival at SS and +14.4 ps at FF on average. A lead of x ps more at SS moves
the banks by x against the top at SS and by about 0.59 x at FF (padding,
1 / 1.7), so both corners centre on the top's mean at x = (5.6 + 14.4) /
1.59, about 12.6 ps: the banks aim 20 ps before the goal at SS, which puts
them about 7 ps before the top's mean at SS and 7 ps after it at FF, with
about 13 ps of room at each corner for the banks' spread.

Row C's banks do not follow that rule. Their 97 um crossing is wire, which
does not get faster at FF, and it routes longer than either estimate reads.
Routed, run T9's banks 6 and 7 stood 4 and 12 ps later against the other
banks than its global route had read, and their offset from the top's mean
rose by 20 ps from SS to FF, against 10 to 13 ps for the other banks. A
bank whose offset rises by 20 ps meets the 20 ps window at both corners only
between -20 and 0 ps at SS, so row C's banks aim a further 21 ps early at
the tree and on the global route, which puts them about 10 ps before the
top's mean at SS once routed. Their register taps, which share the crossing,
aim 8 ps early, the mean of the two banks' routed excess. In the release run
1.1 banks 6 and 7 stood 41.9 and 21.5 ps before the top's mean at SS, past
the window, and 8.8 ps before and 2.9 ps after it at FF.

The padding on the register side lies after the column point, so that the
paths between a bank and the registers of its own column share the clock up
to the column point, about 320 ps unshared on each side, or 0.05 x 2 x 320
= 32 ps with 5% of OCV on each side. The band's write registers (R2, at
x = 98 to 227 um, columns 0 and 1) share only the root with banks 2 and 5,
about 415 ps unshared, or 41 ps. The tree of release 1.0 shared only its
first branch point and cost about 65 ps.

The routed layout's Vt swap leaves the tree as built but for one case:
where a hold miss at FF has every cell of its data path at the slowest
flavour already, the capturing register's leaf buffer, and then the buffer
above it, go to a faster flavour, which clocks the registers below them a
few ps earlier. Such a swap stands only where no other endpoint then falls
under the hold floor at FF and no register below it has a setup path under
the 15 ps margin at SS. In the release run 1.1 it took two band 2
buffers from LVT to SLVT, above 17 leaves, for the scan path from
``scan_in[1]`` into ``u_egress.entry[195]`` (-0.8 to +5.3 ps).

Bank tree
~~~~~~~~~

The bank's own tree (49.9 ps of skew inside its 126 x 85 um, 250.5 ps of
insertion at SS) is not rebuilt in this release. Only its mean arrival enters
the top's plan, and its skew stays inside the bank, whose port registers
already meet their limit and whose sign-off stands. A shorter bank tree would
lower the top's goal by as much as it saves, and with it each OCV figure
above by 5% of the saving on each side, but it would need the bank's layout,
views and sign-off again. It is worth doing when the bank is next rebuilt.

Scan order
~~~~~~~~~~

A scan hop is a flop's output straight into the next flop's scan input, so
its hold slack is about the launch flop's clock-to-output less the amount by
which the capture flop is clocked later. After the subtrees are balanced,
the top's part of each chain is stitched again in the order of the clock
leaves: the latest leaf first and the earliest last, each leaf's registers
in a short path. The leaf of the flop nearest the chain's exit is moved to
the end and that flop ends the chain, so that the exit hop stays short: the
flow times scan paths at the ``func`` period too, and an exit from the
earliest leaf wherever it stood read -47.1 ps on T8's first global route.
A hop then goes from a later leaf to an earlier one or stays
within a leaf, and never the other way. Each chain keeps its members, its
ports and its entry into its bank. A hop between two leaves of one tap needs
the launch leaf to be later by about 5% of each side's clock below the tap
plus the hold uncertainty, about 15 ps, and a hop between columns by about
50 ps, so the repair still buffers those few hops. So it does the last hop of
each chain, from its earliest leaf into the bank's scan input, whose flop
is clocked within about 20 ps of the goal (eight hops).

Holding the plan through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Before the tree builder runs, the banks' ``clk`` pins and the registers'
  clock pins are taken off the ``clk`` net, and the trunk, the column
  points, the bank branches, the hubs and the taps are inserted at their
  points and legalized. After the padding the cells of the trunk, the
  branches, the hubs and the taps are marked ``dont_touch``, and so are the
  trunk's long nets (the pin to the root, the root to the level-one nodes
  and on to the column points), so that no repair resizes, removes or
  buffers them. The padding buffers stay free, since the global route's
  balance takes some out or adds more.
- The tree builder is given the tap nets and the ``pclk`` net alone
  (``-clk_nets``), so it neither buffers the trunk again nor reaches above a
  tap.
- The trunk's nets carry the double-spacing rule from the start. The branches
  into the banks' pins and over row B keep the default rule.
- The padding is measured and inserted after the tree builder, before the
  scan order and before timing repair. Repair does not touch clock nets.
- Hold repair after the tree and on the global route may use the delay cells
  HB1xp67 to HB4xp67 (RVT), which the flow's dont-use list otherwise bars
  with every other weak cell. HB4xp67 gives about 48 ps at FF for
  0.102 um2, where BUFx2 gives 15.5 ps for 0.073 um2.
- On the global route, before its repairs, each bank pin is brought back to
  the median of the eight by taking padding buffers out of its branch or
  adding them at its head, since the branches that cross row B can take
  longer routes than the placer's estimate (run T6: banks 6 and 7 came 33 and
  62 ps late after routing). Row C's branches carry no padding to take out,
  so when one of them is later than that, each other bank's branch and each
  of the four register hubs get that many buffers instead, which moves the
  goal later and keeps the banks and the top's registers together.
- In the same step each register tap is brought back to the global route's
  mean of the top's registers (a port tap to the mean less its 15 ps lead, a
  row C tap less its 8 ps), by taking its trim buffers out or adding more
  ahead of it. Taps and bank pins are measured once and edited in one
  incremental route, the banks first: a row C tap moves with any padding
  that its bank's branch gets or gives back, and every tap with the hubs'.
  In runs T8 and T9 the row C taps had a feed of their own from the hub
  across row B. Routed, T9's came 14.9 and 45.7 ps after the top's mean,
  where its global route had read -3.7 and +2.7 ps: the feed of row C 1
  took a vertical channel between banks 3 and 4 on M5 (33.6 fF against the
  global route's 26.0), and set the spread at FF (72.3 ps). The row C bank
  branches, on M7 over the banks, came only 4 and 12 ps later than read, so
  the taps now share them.
- The clock pins' slew limit is 60 ps at TT (the specification's limit).
  The trims stand beside their tap, driven over the hub's wire, and a
  register outside the listed regions (for example in the northwest arm above
  row C) joins the row C region of its side.

The bank's port budgets are also written into a copy of each view that the
top's flow repairs against (``cre_bank_CORNER_budget.lib``): each input's
setup and hold checks, and at the slow corner each output's delay from
``clk``, are raised to what the budgets leave the top, less the 10 ps that
release 1.1 keeps to spare in every budget. The top's repairs and its routed
Vt swap read these copies; sign-off, flat timing and the hand-off read the
true views.

The bank has three kinds of clock gate, all behind ``cre_clock_gate``:

- Each SRAM has a gate for its ``wclk``, enabled by R4's write enable, so the
  gate opens for the write edge only.
- The ``rclk`` of the eight SRAMs comes from one read-side gate, enabled by
  the read request.
- The lanes and the read-side datapath run on a gated clock that is on while
  the bank is busy, while a valid beat remains in its pipeline, and in every
  reset cycle.

The SRAM gates exist because the SRAM view charges 1.345 pJ for every edge of
``rclk`` and of ``wclk``. On a free 1 GHz clock that is 1.345 pJ x 2 edges x 2
pins x 1 GHz = 5.4 mW per SRAM, or 344 mW for the 64 SRAMs before any access
(R-07). With the gates, an SRAM's ``wclk`` runs only while its source writes to
that bank and its ``rclk`` only while the bank reads, each one cycle in eight
at full rate, which brings the 64 SRAMs to about 43 mW. The test enable of
the datapath gate is ``test_mode``, and that of the SRAM gates is 0.

The SRAM has a Liberty view at the typical corner only. Its timing carries a
10% derate and 50 ps of hold margin at each pin, and the figures that rest
on this view (SRAM timing, power and IR drop) are estimates.


Power and IR drop
=================

Each SRAM is taken at 3 mW (an estimate) in addition to the view's clock
figure, for power and for IR drop. The 64 SRAMs then add 192 mW to the logic,
about 3.5 W/mm2 over the bank rows on average. The bank that reads draws about
twice that for the 32 ns of its chunk, when its SRAMs are also written at full
rate. With 8 x 5.4 mW of SRAM clocks and 8 x 3 mW it takes 67 mW in 9,700 um2,
or 6.9 W/mm2 (R-19). Both grids are therefore sized and checked for the average
workload and for one bank reading and writing at full activity, at each of the
eight placements.

The static drop limit is 3% per rail. A bank cell is fed through the top grid
(bumps, M9 and M8 straps, M7 down to the bank's supply pins on M6) and then
through the bank grid (M6 down to M1). The two drops are in series and add,
so the limit is split into 1.0% inside the bank and 2.0% at the top. The top
gets the larger share because its straps carry the current of all eight banks
and of the crossbar between bumps, while a bank's path from its M6 pins to its
rows is at most 80 um long. The top is fed from a bump array over the die, at
an assumed pitch of 40 um.

The top's upper layers are sized by the peak case. At the first grid (M7
straps every 5.76 um, M8 and M9 straps 1.6 um wide every 10.8 um) the top's
drop at the taps of a bank at its peak reached 3.6% on VSS in run T5, at the
die's south edge and at the notch edge, which lie 20 to 30 um from the
nearest VSS bumps. M8 and M9 straps are now 1.8 um wide every 5.6 um, close
to the 2 um width limit at the 1 um spacing that wide straps need, and they
carry no signals. Over row A and bank 5 a second set of M7 straps runs
halfway between the mesh's. Rows B and C keep the mesh's M7 alone, because
the nets to row C cross row B on M7, and with the second set over every
bank the global router had not removed its overflow after 23 extra passes.


Floorplan
=========

Bank
----

The bank is a 3:2 landscape rectangle at 54% starting utilization, sized from
its synthesized cell area plus its macro area. At the estimate of about
3,000 um2 of cells and 8 x 8.36 x 33.6 = 2,250 um2 of SRAM this is
5,250 / 0.54 = 9,700 um2, which is about 120 x 80 um. The outline is derived
again from each synthesis.

The eight SRAMs stand in one row along the south edge, in mirrored pairs whose
pin edges face a shared channel, with the SRAM of source s below the pins of
source s. They take 67 um of the 120 um edge, which leaves about 53 um for the
four pin channels and the halos, and 34 um of the 80 um height. R3 and R4 sit
in the strip under the pin edge and beside the SRAMs, and the lanes in the
middle. The bank routes and carries its supply on M1 to M6, with supply pins on
M6.

All 667 signal pins are on the north edge at R0. Spread over 120 um,
that is one pin per 180 nm. On M5, with its 48 nm pitch, this is one pin in
about four tracks.

Top
---

The top is an L in a 4:3 bounding box, with the sequencer's notch (40% of the
width by 45% of the height) at the northeast. The notch is kept free of cells,
wires and supply. The banks stand in three rows of 3, 3 and 2.

- Row A (banks 0, 1, 2, west to east) at R0 with pins north, facing the band.
- The crossbar band above row A, holding R1, R2, the alignment control, the
  576 broadcast write nets, the OR tree and the bank control.
- Row B (banks 3, 4, 5) mirrored (MX) with pins south, facing the band.
- Row C (banks 6, 7) in the northwest arm above row B, mirrored with pins
  south. Its pins are reached over row B on M7.

The south arm holds row A, the band and row B, so 0.55 H = 2 h + band, with h
the bank height, and W = 4/3 H. With h = 80 um and a band of 50 um, H = 210 /
0.55 = 382 um and W = 509 um. A row of three banks with two 12 um channels is
3 x 120 + 2 x 12 = 384 um long. The notch covers x = 305 to 509 um and
y = 210 to 382 um, so the north edge of B2 (x = 264 to 384 um) meets it.

::

        y (um)
        382 +------------------------------+
            |                              |     notch (sequencer)
        302 |+----------+ +----------+     |
            ||    C0    | |    C1    |     |
        222 |+----------+ +----------+     |
        210 |+----------+ +----------+ +---+------+------------+  clock, reset, test
            ||    B0    | |    B1    | |    B2    |            |  and APB pins
        130 |+----------+ +----------+ +----------+ egress FIFO|
        105 |== crossbar band, R2 at x = 98..227 = APB logic, |=> egress
         80 |+----------+ +----------+ +----------+ reset and  |
            ||    A0    | |    A1    | |    A2    | clock entry|
          0 +--------------------------------------------------+
            0           132         264         384           509  x (um)
            sources 0-3 enter on the west edge at the band, 4-7 on the south edge east of row A

Channels between neighbouring banks are at most 12 um (between the banks of a
row and between rows B and C). The banks stand around a crossbar by
requirement, so the band between rows A and B is the crossbar itself and not a
channel. The floorplan check measures every other gap against 12 um and
reports the band height on its own line (R-09). The band starts at 50 um and
is set from the congestion of the global route.

The region east of the rows and below the notch (x = 384 to 509 um) holds the
egress FIFO, the APB logic and the reset and clock entry. Above row C, the
northwest arm has about 80 um of height that the banks do not need.

R2 must serve two wires in one cycle each: R1 at the port to R2, and R2 to
the farthest bank pin that it drives. The second is the harder one, since
each R2 bit drives a pin on all eight banks. The flow therefore places the R2
registers of each source at the point of the band whose largest Manhattan
distance to that source's write pins on the eight banks is least
(``flow/scripts/top_register_place.tcl``, from the banks' placed pins). For
every source this distance comes to 218 to 219 um, to the outer pins of rows
A, B and C alike, and the points lie between x = 98 and 227 um. Left alone,
the placer put R2 beside the port instead, since R2's only two-pin net is the
one from R1 and its broadcast nets cost the same wire anywhere inside their
bounding box. In run T1, with R2 of sources 4 to 7 in the southeast corner,
bank 6 was about 570 um of wire away and its write path missed setup at SS by
112.6 ps flat. That path then spent about 1.2 ps per um in buffered wire,
including slew well over the limit.

The R1 registers of each source, with the port's copy of its mask bit, stand
in the rows nearest the middle of its pins, and the wire from R1 to R2 is a
two-pin net. From the west edge it is at most about 230 um, from the south
edge at most about 435 um (source 7 to x = 227 um in the band). Each bank's
control registers stand beside its control pins, and each row's E1 registers
where the row's output pins are nearest, in the band for rows A and B and in
the channel below row C for row C (at most 145 um from a pin). These
registers are held in place through global placement and then legalized and
repaired with the rest.

.. list-table:: Pin edges of the top
   :header-rows: 1
   :widths: 30 15 55

   * - Interface
     - Pins
     - Edge
   * - sources 0 to 3
     - 336
     - west, at the band
   * - sources 4 to 7
     - 336
     - south, east of row A
   * - egress
     - 83
     - east, below the notch
   * - APB
     - 81
     - notch edge
   * - clocks, resets, test
     - 24
     - notch edge, east of row B


RTL freeze
==========

The RTL is frozen as of commit 4954fa1. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names that reason. The built levels at freeze are given below. The plan's
outline above was derived from the estimate of 3,000 um2 of cells per bank,
and the built bank is larger, so the top grew with it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Level
     - Cells after synthesis
     - Outline
     - Utilization
   * - ``cre_bank``
     - 25,016
     - 126.056 x 84.941 um, 3:2
     - 54% of the core at the floorplan, 61.4% of it after routing (cells and
       SRAMs)
   * - ``cre_top``
     - 19,166
     - L in a box of 536.382 x 402.300 um, notch from x = 321.840 um and
       y = 221.130 um
     - set by the bank rows and the band, not by a utilization target

Channels between neighbouring banks are 11.752 um, and 11.989 um between rows
B and C. The crossbar band is 50.059 um high.

The RTL has changed since freeze as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - ``cre_bank`` and ``cre_bank_rd``: the slot-hazard and start-protocol
       assertions wait for four reset cycles and stop at ``scan_en``
     - the top's gate-level runs on the layouts of T1 and T2 failed from
       random starts, before reset had acted
   * - ``cre_regs``: a copy of each ``MASK`` bit for its source port, loaded
       with ``MASK`` (Enable mask, window base and idle)
     - the worst setup path of run T7 at SS before the Vt swap, -61.2 ps
       from ``u_regs.mask[0]`` to a port register of source 0

Size
====

The requirements estimate about 21,000 cells per bank and 13,000 at the top,
at four lanes. The built levels are larger, so the planned sizes are
corrected to what synthesis gives: 25,000 cells per bank and 19,100 at the
top. The top had 19,166 cells at RTL freeze. Since its unpacked arrays are
kept as registers (``--no-implicit-memories``), it synthesizes to 19,064.

.. list-table:: Cells per level
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Estimate in the requirements
     - Synthesized
     - Flops
     - Buffers and inverters
     - Planned size
   * - ``cre_bank``
     - about 21,000
     - 25,016
     - 4,233
     - 4,711
     - 25,000
   * - ``cre_top``
     - about 13,000
     - 19,064
     - 4,435
     - 4,238
     - 19,100

The estimate was given per level only, so the units below have no planned
figure of their own. Synthesis flattens each level, and we count every
combinational cell with the registers that it feeds. A cell that feeds
several units is shared out between them. The last column gives each unit
synthesized on its own. It is larger, because no logic is shared or
optimized across the unit's ports.

.. list-table:: Cells per unit at four lanes
   :header-rows: 1
   :widths: 10 30 14 18 18

   * - Level
     - Unit
     - Flops
     - Cells in the level's netlist
     - Cells synthesized alone
   * - bank
     - ``cre_reduce_lane`` (x4)
     - 2,944
     - 22,038
     - 25,555
   * - bank
     - ``cre_bank_wr``
     - 1,152
     - 2,323
     - 2,331
   * - bank
     - ``cre_bank_rd``
     - 46
     - 140
     - 148
   * - bank
     - output, valid and SRAM stage registers, datapath clock gate
     - 91
     - 515
     - 373
   * - top
     - ``cre_egress``
     - 1,308
     - 7,019
     - 7,040
   * - top
     - ``cre_align``
     - 1,015
     - 4,280
     - 4,908
   * - top
     - ``cre_xbar``
     - 1,006
     - 3,665
     - 2,352
   * - top
     - ``cre_src_port`` (x8)
     - 800
     - 2,853
     - 4,672
   * - top
     - ``cre_apb``
     - 168
     - 654
     - 599
   * - top
     - ``cre_regs``
     - 124
     - 563
     - 764
   * - top
     - reset synchronizers and pipeline
     - 14
     - 30
     - 34

In the bank, the four lanes alone exceed the estimate for the whole bank.
Each lane holds 736 flops over its seven stages. Of its 5,500 cells, about
1,240 go to the eight alignment shifters, 1,500 to the carry-save tree with
its first add, 730 to the largest exponent and 620 to the carry-propagate
add. The R3 and R4 registers of ``cre_bank_wr`` are 1,152 flops, one per bit
of the eight write ports, and 1,136 of them drive an inverter.

At the top, the egress FIFO takes most of the extra cells. ``cre_egress``
alone is 7,019 cells, more than the 6,064 by which the top exceeds its
estimate. The FIFO must cover the stop/go round trip of 17 cycles
(``CTL_STAGES`` + ``BANK_LATENCY`` + 4), so it holds 17 entries of 65 bits,
which is 1,105 flops. The library has no flop with an enable, so every stored
bit also needs a hold multiplexer. The storage and its write side come to
3,813 cells, and the 17-to-1 read multiplexer, which feeds both the output
register and the skid entry, to about 2,750. In ``cre_xbar`` the R2 write
data takes 1,536 cells, a flop and two inverters for each of its 512 bits,
one after the port register and one after R2. The copies placed beside each
port and each bank (432 window flops in ``cre_align``, 96 control flops in
``cre_xbar`` and 8 reset flops) add about 800 cells.

Three properties of the flow raise every count. Flops map to ``DFFHQNx1``
only, because ``DFFHQx4`` has no scan twin, so 2,557 inverters in the bank
and 2,574 at the top sit directly on a flop output. ABC adds 1,423 buffers in
the bank and 1,387 at the top for fanout and timing. Scan insertion adds no
cells, since each flop is swapped for its ``SDFH`` twin after the floorplan,
but it does add area.

Scan
====

Flops become scan flops in the flow of each level, and no chain mixes clocks.
The bank has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), balanced by the
stitcher. The top has nine. Chain k (0 to 7) runs from the top's
``scan_in[k]`` through the top's core flops nearest bank k's ``scan_in[0]``
pin (nearest pairs first, an eighth of the flops each), then through the four
chains of bank k in order, and leaves on ``scan_out[k]``. Chain 8 holds the
``pclk`` flops only. In the RTL the top connects bank k's ``scan_in[0]`` to
``scan_in[k]``, each following bank chain to the previous chain's output, and
``scan_out[k]`` to the bank's ``scan_out[3]``, with ``scan_out[8]`` at 0. The
stitcher then inserts the top's flops. The bank ties its ``scan_out`` to 0
in the RTL.


Model checking
==============

The source protocol and the alignment pipeline are model-checked with rumur
before and beside the RTL. ``make model`` builds and runs both models in under
four minutes and fails on any counterexample, time-out or missing tool.

The protocol model (``model/protocol.m``) has two sources, a window of two
chunks and chunk indices modulo 4. A chunk is one message opened at beat 0 and
closed at its end, and any message that a state does not expect is an error.
It checks that no slot is written while a chunk holds it, that a started chunk
is made of that chunk's data from every enabled source and of nothing left
from an aborted buffer, that chunks leave in order, that credits never exceed
the free positions of the window and none is lost after a drop, and that a
well-behaved source can always make progress. It explores 753,424 states.

The pipeline model (``model/pipeline.m``) follows R1, R2, R3, R4 and the SRAM
write edge, the presence bits, start, ``ctl_go``, the control registers to the
bank, the read steps, free and credits, cycle by cycle, on two banks of two
slots with chunks of two beats. Source 0 is reduced to its presence bits and
source 1 is modelled beat by beat. It is run twice, once with a source that
sends bad frames, duplicates and chunks outside the window, and once with
``MASK`` cleared at every point. It checks that no beat is read before it is
written, that no slot is written before the last read of its previous chunk,
that starts go in order with one bank reading per cycle, that no presence bit
is set for a source whose mask bit has been cleared, and that credits balance.

The models found these cases, each now settled here and in the RTL:

- A duplicate sent right behind its original passes a check that looks only at
  presence bits set one edge late. The presence bit is therefore set in the
  edge that loads the chunk's last beat into R2, so the next beat 0 sees it.
- A mask clear that lands as a chunk's last beat moves into R2 must not leave
  a presence bit set for the disabled source, or ``IDLE`` never returns. The
  presence row of a source is held at zero in every cycle in which its mask
  bit is 0.
- A start needs the window bound (next - base) mod 2^16 < 32, or a chunk could
  start on the presence row of an older chunk. The free follows the last step
  by a fixed delay, so at most two chunks are started and not freed, and the
  alignment control asserts the bound.
- A mask bit that is cleared and set again before ``src_active`` has fallen
  would leave the source with its old credits and 32 new ones. The APB
  handshake spaces two accesses by at least two ``pclk`` periods, so
  ``src_active`` is always low for at least one cycle between them.
- A source that flags last on beat k < 31 and then sends the rest of the chunk
  is seen as two chunks, both dropped, and gets two credits back for one
  spent. Credits follow the engine's framing. A mis-framed source can
  therefore gain credits, which lead only to further drops.

A source cannot tell from its port which chunk was dropped, since a returned
credit looks like a freed one. A source learns of a drop through software
reading ``STATUS``, and recovery is to resend the chunk or to disable and
enable the source while the engine is idle.

What the models leave out: more than two sources, longer windows and real
beat timing in the protocol model; resets, ``WINDOW`` writes, the lanes, the
OR tree, the FIFO (stop and go are a free choice in every cycle) and APB timing
in the pipeline model, where a bad source and mask clears are also not
combined, because together they ran past five minutes.


Verification
============

The self-checking testbench at ``cre_top`` is written from this specification
and the interface specification, and checks each egress beat against the
Python reference model of the reduction. Its runs cover a sustained workload,
which measures the throughput and gives the switching activity for power, and
directed runs for the numerics, egress stalls, resets of each domain, the
window and its wrap, the errors, the enable mask, the registers and the reset
after scan. The bank is tested where it stands, in all eight placements. A
four-state simulation in Icarus checks that no control output is unknown after
reset. A scan shift simulation shifts a pattern through every chain of the
stitched netlists, the bank's four and the top's nine, and compares what
leaves each chain with what entered it.
