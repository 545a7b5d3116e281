=====================
Sycorax-CRE interface
=====================

``cre_top`` has eight source ports and one egress port on the core clock
``clk``, an APB slave on ``pclk``, and the scan ports. Every output comes
straight from a flop, except ``scan_out`` before the chains are stitched.
Vectors are packed, with source s in bits ``[s*W +: W]``. Element e (0 to 3)
of a beat is in bits ``[e*16 +: 16]`` of that beat, in BF16. The design, its
pipelines and the reduction are described in the Sycorax-CRE specification.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns in ``func``, 5.0 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10.0 ns in ``func``, 5.0 ns in ``shift``, asynchronous to
       ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``src_valid``
     - in
     - 8
     - ``clk``
     - beat valid, one bit per source
   * - ``src_data``
     - in
     - 512
     - ``clk``
     - beat, 64 bits per source
   * - ``src_chunk``
     - in
     - 128
     - ``clk``
     - chunk index, 16 bits per source, read on beat 0 only
   * - ``src_last``
     - in
     - 8
     - ``clk``
     - last beat of the chunk, must be on beat 31
   * - ``src_credit``
     - out
     - 8
     - ``clk``
     - one-cycle pulse, one chunk credit. 0 from the third ``clk`` edge
       after ``rst_n`` falls.
   * - ``src_active``
     - out
     - 8
     - ``clk``
     - source may hold credits and send. 0 from the third ``clk`` edge
       after ``rst_n`` falls and while its ``CTRL.MASK`` bit is 0.
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - egress beat valid. 0 from the third ``clk`` edge after ``rst_n``
       falls.
   * - ``egr_data``
     - out
     - 64
     - ``clk``
     - reduced beat
   * - ``egr_last``
     - out
     - 1
     - ``clk``
     - beat 31 of the chunk
   * - ``egr_chunk``
     - out
     - 16
     - ``clk``
     - chunk index of the beat
   * - ``egr_ready``
     - in
     - 1
     - ``clk``
     - the sink takes the beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete. 0 in APB reset.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access failed, with ``apb_pready``. 0 in APB reset.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

``egr_data``, ``egr_last`` and ``egr_chunk`` carry meaning only while
``egr_valid`` is 1, and ``apb_prdata`` only with ``apb_pready``.


Source port
===========

A chunk is 32 beats, sent in order and without gaps between its beats on one
source. The beat number is implicit. The chunk index is read from
``src_chunk`` on beat 0 and ignored on beats 1 to 31. A beat is taken in each
cycle with ``src_valid[s]`` = 1 while ``src_active[s]`` is 1 and ``MASK[s]`` is
1 as seen by the engine. Any other beat is ignored. It writes nothing, sets no
flag, returns no credit, and the framing of s stays at beat 0.

Credits work as follows.

- While ``src_active[s]`` is 0 the source holds no credit and must send
  nothing. ``src_credit[s]`` is never 1 while ``src_active[s]`` is 0.
- After ``src_active[s]`` rises, the engine sends 32 credits as pulses on
  ``src_credit[s]``, at most one per cycle. The first of the 32 comes in the
  cycle after ``src_active[s]`` rises.
- The source spends one credit per chunk, at its beat 0. A credit may be
  spent by a beat 0 in the cycle of its pulse.
- When a chunk is freed, one credit is queued for each enabled source. A freed
  chunk's credits are queued when its last beat is read from the banks, before
  that beat is valid at the egress.
- A dropped chunk queues one credit for its source at the chunk's end. It
  comes four cycles after the chunk's last beat when no other credit of the
  source is waiting.
- Queued credits leave one per cycle per source, in order.

The engine counts beats. A chunk ends on its last flag or on its 32nd beat,
whichever comes first, and the next beat is beat 0 of a new chunk. The window
is [base, base + 32), modulo 2^16, where base is ``WINDOW.BASE``.

.. list-table:: Outcome of a chunk from source s with index c
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - (c - base) mod 2^16 >= 32
     - Dropped at beat 0 with ``WINDOW_ERR[s]``. Nothing is written, and one
       credit is returned at the chunk's end.
   * - c inside the window but already held by s (its presence bit is set,
       also for a chunk started and not yet freed, or its last beat is still
       on its way to setting it)
     - Dropped at beat 0 with ``DUP_ERR[s]``. Nothing is written, and one
       credit is returned at the chunk's end.
   * - Last flag on beat k < 31
     - The chunk ends at beat k and is dropped with ``FRAME_ERR[s]`` and one
       credit. Beats 0 to k already written stay in a slot that no chunk owns.
       The next beat is beat 0.
   * - No last flag on beat 31
     - The chunk ends at beat 31 and is dropped as above.
   * - Dropped at beat 0 and also misframed
     - Both flags are set, one credit is returned.
   * - Accepted at beat 0 and last flag on beat 31
     - Written to bank c mod 8, slot (c div 8) mod 4. Presence of s for c is
       set at the edge that loads the chunk's last beat into R2.

A dropped chunk may be sent again. A source that sends its chunks in index
order from ``WINDOW.BASE``, one per credit, and sends each dropped chunk again
stays inside the window.


Egress port
===========

Reduced chunks leave in chunk order, 32 beats each, with ``egr_last`` on beat
31 and ``egr_chunk`` holding the chunk index on each beat. The first chunk
after a ``WINDOW`` write is ``WINDOW.BASE``. A beat transfers in a cycle in
which ``egr_valid`` and ``egr_ready`` are both 1. While ``egr_valid`` is 1 and
``egr_ready`` is 0, ``egr_valid``, ``egr_data``, ``egr_last`` and
``egr_chunk`` stay stable. The one exception is a core reset, which
clears ``egr_valid`` within three ``clk`` cycles. With ``egr_ready`` held at 1 the egress carries
``LANES`` / 4 beats per cycle, sustained (one per cycle at four lanes).
``egr_ready`` may stay 0 for any number of cycles. No beat is lost and the
engine stops reading its banks until there is room.


APB
===

The APB slave follows APB3 on ``pclk``, with a setup phase (``apb_psel`` = 1,
``apb_penable`` = 0), then an access phase (``apb_psel`` and ``apb_penable``
= 1) held until ``apb_pready`` = 1. The slave starts an access on
``apb_psel``, whether or not it saw the setup phase. Each access is carried to
the core clock by a four-phase handshake, and ``apb_pready`` rises when the
acknowledge returns. The number of wait states depends on the phase between
the clocks and is not fixed. At the nominal clocks an access has three or four
wait states, one more without a setup phase (outside resets). A register is read, or written, at one ``clk``
edge, so the fields of one read are consistent with each other.

``apb_pslverr`` is 1 with ``apb_pready`` when the core is in reset (from the
fall of ``rst_n`` until the fourth ``pclk`` rising edge after its rise, as in
Resets), for an unmapped address, for a write to a read-only register, and
for a refused ``CTRL`` or ``WINDOW`` write. A write that ends with an error
has no effect, except one that reached the core just before ``rst_n`` fell,
which the core reset undoes.
``apb_prdata`` is 0 for an unmapped address. With the other errors a read
returns no meaningful data.


Registers
=========

Unused bits are ignored on write and read as 0. The counters are 32 bits and
saturate at 0xFFFFFFFF.

.. list-table::
   :header-rows: 1
   :widths: 8 14 9 9 60

   * - Offset
     - Register
     - Access
     - Reset
     - Fields and rules
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [7:0] ``MASK``, one enable bit per source. A write that sets a bit from
       0 to 1 is accepted only while ``IDLE`` = 1, otherwise the whole write
       is refused. A write that sets no bit is accepted at any time.
       ``src_active`` follows a ``CTRL`` write one ``clk`` cycle after the
       register takes it, before the write's ``apb_pready`` rises.
   * - 0x004
     - ``WINDOW``
     - RW
     - 0x0
     - [15:0] ``BASE``. A read returns the current base. A write is accepted
       only while ``MASK`` = 0 and ``IDLE`` = 1, and sets the base, the next
       chunk to start and the egress chunk counter.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - [0] ``IDLE``, read only. [15:8] ``FRAME_ERR``, [23:16]
       ``WINDOW_ERR``, [31:24] ``DUP_ERR``, one bit per source, sticky,
       cleared by writing 1. Writes are always accepted. An error bit is
       set two ``clk`` cycles after the beat that causes it (beat 0 for
       ``WINDOW_ERR`` and ``DUP_ERR``, the chunk's last beat for
       ``FRAME_ERR``).
   * - 0x00C
     - ``CLEAR``
     - WO
     - none
     - Writing 1 to bit 0 clears ``SKEW.MAX``, ``STALL`` and
       ``EGRESS_STALL``, at any time. Reads return 0 without error.
   * - 0x010
     - ``SKEW``
     - RO
     - 0x0
     - [15:0] ``CURRENT``, [31:16] ``MAX``, the largest ``CURRENT`` since
       reset or ``CLEAR``, the one read included. With held[s] the number of
       chunks present for s, ``CURRENT`` is the largest minus the smallest
       held[s] over the enabled sources, 0 while ``MASK`` = 0. ``CURRENT``
       follows the presence bits and ``MASK`` four ``clk`` cycles late.
   * - 0x014
     - ``STALL``
     - RO
     - 0x0
     - cycles in which at least one enabled source held no credit, counted as
       credits sent minus chunks begun. A chunk counts as begun two cycles
       after its beat 0, and is not charged to a source that then holds no
       credit, counting a pulse in that cycle. The count never falls below
       zero.
   * - 0x018
     - ``EGRESS_STALL``
     - RO
     - 0x0
     - cycles with ``egr_valid`` = 1 and ``egr_ready`` = 0

Every other address is unmapped.

``IDLE`` is 1 when no presence bit is set, no source is inside a chunk, no
write is in R1, R2 or the bank write registers, no chunk has been started and
not yet freed, no bank is busy, the egress FIFO is empty and ``egr_valid`` is
0. ``IDLE`` follows these conditions two ``clk`` cycles late, so it reads 1
two cycles after ``egr_valid`` falls at the end of the last chunk.

Clearing ``MASK[s]`` takes effect in one cycle. ``src_active[s]`` falls, the
presence bits of s are cleared, the framing of s returns to beat 0, a presence
update of s in that cycle is cancelled and the credits queued for s are
discarded. A clear also drops the beats of s in the last two cycles in which
``src_active[s]`` is 1. A chunk that ends there is abandoned without a flag or
credit. Source s adds zero to the chunks started afterwards, and chunks
already started keep the mask they were started with. A chunk that waited only
for s starts once the other enabled sources hold it. Setting ``MASK[s]`` raises
``src_active[s]`` and starts its 32 credits.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - The core runs on until its reset pipeline acts. ``src_active``,
       ``src_credit`` and ``egr_valid`` are 0 from the third ``clk`` rising
       edge after ``rst_n`` falls (the fourth, depending on the phase), and a
       write that reached the core before the fall may show on
       ``src_active`` and ``src_credit`` until then and is undone by the
       reset. A chunk partly sent on the egress is cut off without
       ``egr_last``. Beats sent during the reset are ignored. An APB access
       whose ``apb_pready`` has not risen by the second ``pclk`` rising edge
       after ``rst_n`` falls, or that starts before the fifth ``pclk`` rising
       edge after ``rst_n`` rises, ends with ``apb_pslverr`` and leaves no
       effect, and is not repeated afterwards. Its ``apb_pready`` comes at
       the third edge after the fall or at its own first edge, whichever is
       later. One that starts at the fifth edge after the rise may end either
       way, depending on the phase of the release against ``pclk``. All
       registers return to their reset values.
   * - ``presetn`` alone
     - The APB side returns to idle. An access in progress is abandoned, and a
       write in progress is performed entirely or not at all. Sources,
       egress, credits and registers carry on unaffected.
   * - both
     - Each does what it does alone.

The minimum lengths are 56 ns for ``rst_n`` and 44 ns for ``presetn`` at the
nominal clocks, derived in the specification, section Resets. After ``shift``
both must be asserted for at least that long before the first functional
access.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Start of chunk c while the last beats of c are still in the write
       pipeline
     - Allowed. Each beat is in its SRAM before it is read, and the egress
       carries the reduction of the beats sent.
   * - Chunk c+32 (same bank and slot as c) sent after its credit
     - Its writes follow the last read of c, and chunk c leaves
       unchanged.
   * - Beat 0 of chunk c+32 in the cycle in which chunk c is freed
     - The order is free. The chunk is accepted, or dropped with
       ``WINDOW_ERR`` and one credit.
   * - Duplicate of a chunk that is present, being reduced, or sent right
       before it by the same source
     - Dropped, ``DUP_ERR``, one credit. The original is reduced once.
   * - Window at the 16-bit wrap (base = 65520)
     - Chunks 65520 to 65535 and 0 to 15 are inside, chunk 16 and chunk 65519
       are outside. ``egr_chunk`` follows 65535 with 0.
   * - Last flag on the wrong beat
     - As in Source port. The source's next chunk is framed from the next
       beat.
   * - ``MASK`` bit cleared while its source is inside a chunk
     - The chunk is abandoned without a flag or credit. Later beats of that
       source are ignored while the bit is 0. A clear also drops the beats of
       s in the last two cycles in which ``src_active[s]`` is 1. A chunk that
       ends there is abandoned without a flag or credit.
   * - ``MASK`` bit cleared in the cycle in which its presence bit would be
       set
     - The clear wins.
   * - ``MASK`` cleared to 0 with chunks started
     - The started chunks finish and leave on the egress, and no new chunk
       starts. ``IDLE`` rises once they are out.
   * - ``MASK`` bit set while ``IDLE`` = 0, also with other bits cleared in
       the same write
     - Refused, ``apb_pslverr``, no effect.
   * - ``MASK`` bits set while ``IDLE`` = 1
     - ``src_active`` rises for those sources and their 32 credits follow.
   * - ``WINDOW`` written while ``MASK`` is not 0 or ``IDLE`` = 0
     - Refused, ``apb_pslverr``, no effect.
   * - ``STATUS`` error bit written 1 in the cycle of a new error of the same
       kind and source
     - The bit stays set.
   * - ``CLEAR`` written in the cycle of a counted event
     - The counter is cleared and the event is not counted.
   * - Register read in the cycle in which its value changes
     - The order is free. The read returns the value before or after the
       change.
   * - Egress stopped for many cycles with all sources running
     - The egress outputs hold. Once the window fills, credits stop and the
       sources stall. ``EGRESS_STALL`` and ``STALL`` count. No beat is lost
       or repeated when ``egr_ready`` returns.
   * - Source beat in the first cycle after ``rst_n`` rises
     - Ignored, since ``src_active`` is 0 until ``MASK`` is set.
   * - APB access that starts at one of the first five ``pclk`` rising
       edges after ``rst_n`` rises
     - One that starts at the first four edges ends with ``apb_pslverr`` and
       no effect. One that starts at the fifth ends either way, depending on
       the phase of the release against ``pclk``. Later ones are performed,
       never before the core registers have left reset.
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - Held with ``apb_pready`` = 0 until the APB side has left reset, then
       completed normally.
   * - APB access in the first cycle after both resets
     - As after ``presetn``, then as after ``rst_n``.
   * - Core reset in any cycle of an APB access
     - ``apb_pslverr``, unless ``apb_pready`` rises by the second ``pclk``
       rising edge after ``rst_n`` falls (Resets). The access is not
       repeated after the reset.
   * - APB reset in any cycle of an access
     - The access is abandoned. A write is performed entirely or not at all.


Bank ports
==========

Every signal pin of ``cre_bank`` is on the north edge. All inputs are
registered at the pin and all outputs come from flops. Source s of the write
port is in bit s of ``wr_en``, bits ``[s*7 +: 7]`` of ``wr_addr`` and bits
``[s*64 +: 64]`` of ``wr_data``.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 73

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``wr_en``
     - in
     - 8
     - write one beat into the SRAM of source s
   * - ``wr_addr``
     - in
     - 56
     - {slot[1:0], beat[4:0]} per source
   * - ``wr_data``
     - in
     - 512
     - beat per source
   * - ``ctl_start``
     - in
     - 1
     - start a chunk, only together with ``ctl_go``
   * - ``ctl_slot``
     - in
     - 2
     - slot of the started chunk
   * - ``ctl_mask``
     - in
     - 8
     - sources that add, latched at the start
   * - ``ctl_go``
     - in
     - 1
     - one read step in this cycle, with a start or while busy. Ignored
       otherwise.
   * - ``ctl_busy``
     - out
     - 1
     - a chunk is being read or a result beat is still in the bank pipeline
   * - ``out_valid``
     - out
     - 1
     - result beat valid. Reset to 0, never gated.
   * - ``out_last``
     - out
     - 1
     - with the chunk's last result beat
   * - ``out_data``
     - out
     - 64
     - result beat. No reset, holds its value while idle.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in the RTL and stitched by the flow

Edges are counted from the one at which the pin registers capture the
inputs.

.. list-table:: Bank timing
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Write side
     - Read side
   * - 1
     - R3 captures ``wr_en``, ``wr_addr``, ``wr_data``
     - pin registers capture ``ctl_start``, ``ctl_slot``, ``ctl_mask``,
       ``ctl_go``
   * - 2
     - R4 captures R3. R4's enable opens that SRAM's ``wclk`` gate for
       edge 3.
     - a registered go with a start, or while busy, loads the step's read
       address and opens the read-side gate for edge 3
   * - 3
     - SRAM write
     - SRAM read, then the lane stages and the output register

The number of edges from ``ctl_start`` at the pin to the first ``out_valid``
is fixed and given in the specification, section Pipeline and latency. Each
later go step gives one result beat at the same distance at four lanes, and
every second go step gives one at two lanes, so ``out_valid`` has the pattern
of ``ctl_go``. ``out_last`` comes with the chunk's last result beat.

The bank relies on its driver for the following.

- ``ctl_start`` comes only with ``ctl_go``, and not while the bank is still
  reading a chunk. The top meets this with at least seven chunks between two
  starts of one bank.
- The read of a slot and a write to that slot never share a cycle, and no
  write to a slot comes before the last read of the slot's previous chunk. An
  assertion in the bank RTL checks both for the sources in ``ctl_mask``.
- ``rst_n`` stays low long enough to clear the bank pipeline. The top holds it
  low for at least 56 cycles at the minimum core reset.

In ``shift`` the SRAM read and write enables and the SRAM clock gates are held
off by ``scan_en``.


Bank port budgets
=================

One set of budgets serves all eight bank placements. Each is counted from the
mean clock arrival at the bank's registers and is given in the bank's
constraints. The top's side of every path must fit its budget, and the bank
closes against the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Pins
     - Input max
     - Input min
     - Output max
     - Driver and load
   * - ``wr_*``, ``ctl_*`` (except ``ctl_busy``), ``rst_n``, ``scan_*``
       inputs
     - 600 ps
     - 25 ps
     -
     - BUFx4 (RVT) in the bank's own run; the views are taken at 200 ps of
       slew, which is each input's limit
   * - ``out_*``, ``scan_out``
     -
     -
     - 600 ps
     - 10 fF
   * - ``ctl_busy``
     -
     -
     - 780 ps
     - 10 fF

The top's flow repairs against a budget view of the bank at each corner
(``cre_bank_CORNER_budget.lib``, generated by ``flow/scripts/write_views.tcl``
beside the true view): each input's setup check is raised to 400 ps less the
bank's mean insertion and the top's 30 ps of uncertainty, each hold check to
the insertion plus 25 ps less the 8 ps of hold uncertainty, and at the slow
corner each output's delay from ``clk`` to the insertion plus what its budget
leaves of the cycle (400 ps, and 220 ps for ``ctl_busy``), each raised by
another 10 ps, the spare that release 1.1 keeps in every budget. Scan inputs
are raised like every other input, since the bank's own timing holds them to
the same budget in ``func``. Scan outputs keep their true delays, and
``scan_en`` and ``test_mode``, which change only between modes, their true
setup checks. The top's repairs and its Vt swap on the routed layout read
these copies. Sign-off and flat timing read the true views, and
``checks/port_budgets.tcl`` judges the budgets on the routed design.

A Liberty view gives each output one arc from ``clk``, and the model takes
it from the output's latest path without derate. At the fast corner the top
times hold with that arc, so the fast view (true and budget alike) has each
output's tables moved down to its earliest path, measured without derate at
20 ps of ``clk`` slew. In R6's view this lowered 142 tables by up to
19.4 ps. The top's setup at FF, which has hundreds of picoseconds to spare,
is the only check that reads it optimistically.

Chains 1 to 3 of a bank loop through the top: ``scan_out[j]`` drives
``scan_in[j+1]`` over a top wire with no register between. The earliest
path to ``scan_in[2]`` therefore starts at the bank's own last flop of chain
1, and only the top's wire (and any hold buffer on it) keeps it 25 ps after
the mean clock arrival.

The split gives the top 600 ps of the cycle because its longest path into a
bank, R2 to the farthest bank pin, runs 219 um of buffered broadcast net. In run T2, flat setup from
R2 into every bank kept +114.9 ps or more at the slow corner, so the split
holds with margin on that path. The misses below come partly from the
banks' spread of clock arrival.

``ctl_busy`` has a budget of its own. The top ORs the eight banks' busy
outputs into one idle flag, so its path starts at the farthest bank's pin and
crosses the die: in T2 it took up to 727.6 ps (bank 1) outside the bank, and
in run T3, with the flag placed in the band at the point nearest the farthest
``ctl_busy`` pin, the top's repair still left it 102 ps over the shared
600 ps. On the bank's side the pin is driven by the read sequencer's busy
register, 121 ps after the mean clock arrival at SS in R5's view at its
lightest load and 143 ps at the 10 fF load. The top therefore gets 780 ps,
and the bank keeps 190 ps after the 30 ps of uncertainty.

The measured figures of the release run 1.1 (``make port-budgets`` in
``make signoff`` from a clean checkout of commit 6514cb7, on its sign-off
netlists and parasitics, flat, mode ``func``; the top is that of run T10)
meet the budgets at every placement. Release 1.1 asks for 10 ps to spare
in every budget; every pin has it but one, below. The worst pin of each
kind is named; an output's figure is the one with the least room to its
own budget.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Bank
     - Input max at SS (600)
     - Input min at FF (25)
     - Output max at SS (600; ``ctl_busy`` 780)
     - Bank's mean arrival at SS
   * - 0
     - 538.3 (``wr_data[213]``)
     - 35.4 (``scan_in[1]``)
     - 460.5 (``out_valid``)
     - 623.3 ps
   * - 1
     - 444.7 (``wr_data[190]``)
     - 36.1 (``scan_in[1]``)
     - 385.8 (``out_valid``)
     - 624.5 ps
   * - 2
     - 563.6 (``wr_data[326]``)
     - 35.5 (``scan_in[1]``)
     - 468.8 (``out_valid``)
     - 624.1 ps
   * - 3
     - 540.8 (``scan_in[0]``)
     - 35.3 (``scan_in[1]``)
     - 406.7 (``out_valid``)
     - 624.9 ps
   * - 4
     - 451.7 (``wr_data[366]``)
     - 36.3 (``wr_addr[36]``)
     - 260.6 (``out_valid``)
     - 626.1 ps
   * - 5
     - 564.7 (``wr_data[283]``)
     - 35.0 (``scan_in[1]``)
     - 373.0 (``out_valid``)
     - 624.0 ps
   * - 6
     - 583.7 (``wr_data[8]``)
     - 35.4 (``scan_in[1]``)
     - 363.4 (``out_valid``)
     - 601.3 ps
   * - 7
     - 572.4 (``wr_data[415]``)
     - 26.6 (``ctl_mask[4]``)
     - 290.7 (``out_valid``)
     - 621.7 ps

The closest input to its maximum is ``wr_data[8]`` at bank 6 (583.7 ps of
600 ps at SS, 16.3 ps to spare), and the closest to the minimum
``ctl_mask[4]`` at bank 7 (26.6 ps at FF, 1.6 ps over the budget and 8.4 ps
short of the 10 ps spare asked). That pin is driven by bank 7's mask
register in the crossbar, which the row C 1 register tap clocks about
29 ps before bank 7's registers' mean at FF, through one hold buffer and an
inverter. Every output keeps over 100 ps, and ``ctl_busy`` is nowhere the
output with the least room. The banks' mean register arrivals lie within
24.8 ps of one another at SS (601.3 to 626.1 ps), bank 6 the earliest, and
the top's registers' mean is 643.2 ps. In T6 row C's banks were clocked 38
and 69 ps after the top's mean, which left bank 6's ``wr_data[117]`` at
24.9 ps against the 25 ps minimum at FF; the flow balances the banks' clk
pins again on the global route, where the branches that cross row B read
their routed length. The check names only the worst pin of each kind.

Scan ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Path
   * - top chain k (0 to 7)
     - ``scan_in[k]``, the top's core flops near bank k, bank k chains 0, 1,
       2 and 3 in order, ``scan_out[k]``
   * - top chain 8
     - ``scan_in[8]``, the ``pclk`` flops, ``scan_out[8]``
   * - bank chain j (0 to 3)
     - ``scan_in[j]`` to ``scan_out[j]``, ``clk`` flops

Before stitching, the top ties ``scan_out[8]`` to 0 and connects bank k
directly from ``scan_in[k]`` through its four chains to ``scan_out[k]``. Scan
shifts with ``scan_en`` and ``test_mode`` at 1 and both clocks at 5.0 ns. The
reset to apply after ``shift`` is given under Resets.
