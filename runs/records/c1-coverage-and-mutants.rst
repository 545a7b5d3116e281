=====================================
C1: coverage and the surviving mutants
=====================================

Coverage and mutants of the bench at commit 50d04d3, with the RTL of commit
4954fa1.

Coverage
========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Lines
     - Branches
   * - ``cre_top``
     - 99.74% (768 of 770) before, 100% (800 of 800) after
     - 99.57% (232 of 233) before, 100% (250 of 250) after
   * - ``cre_bank``
     - 100% (332 of 332) before, 100% (343 of 343) after
     - 100% (58 of 58) before, 100% (64 of 64) after

The only gap was the upper halves of the stall counters in ``cre_regs``. The
``stalls`` run now holds the egress for 66,000 cycles and ``regs`` starves one
source for more than 2^16 cycles, and both read the counters back. The APB
reset check now also requires ``apb_pready`` and ``apb_pslverr`` at 0 at the
end of every APB reset. The ``numerics`` run adds 896 vectors through every
lane and bank in which each ordered pair of sources holds the two largest
exponents, with one term at the guard bit and one at the sticky bit, so that a
wrong largest exponent changes the rounding. Both levels have twelve runs,
the most a bench may have, so the new stimulus went into existing runs. The
twelve runs take 5.6 s to simulate at each level.

Mutants
=======

With seed 1 the top's bench kills 30 of 30 and 20 of 20 in control, and the
bank's 29 of 30 and 18 of 20 (27 and 18 before the numerics vectors). With
seed 2 the top's bench killed 29 of 30 and 15 of 20, and the bank's 30 of 30
and 16 of 20.

The SRAM model ``tb/fakeregfile_128x64.sv`` now checks its own pins, so the
check runs wherever the macro is simulated: in the RTL, in the flattened
mutant builds and in the netlists. Both clock pins are gated from the core
clock, so an edge of one pin must never meet the opposite edge of the other.
A second rule, that reads in back-to-back cycles never repeat an address,
killed top 96 in the RTL but failed every gate-level run: from a random
start the banks read one address in every cycle until reset acts, and the
model cannot see reset. That rule was taken out again, so top 96 survives.
The ``scan_resets`` run
now keeps the egress open in its first round, so the banks keep taking read
steps while ``scan_en`` holds the SRAMs off. The top's seed-1 draw has not
been run again with these checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level and draw
     - Before
     - With the SRAM pin checks
   * - ``cre_top``, seed 2
     - 29 of 30, 15 of 20
     - 30 of 30, 16 of 20 with both rules; 30 of 30, 15 of 20 with the
       clock rule alone (top 96 survives)
   * - ``cre_bank``, seed 2
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - ``cre_bank``, seed 1
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Top 18 is caught by the model's clock rule, and top 96 was caught by the
read rule before it was taken out::

    [3195000] %Error: fakeregfile_128x64.sv:68: Assertion failed in cre_top_tb.dut.u_bank0.g_sram[4].u_sram.u_macro: ... write clock rises as the read clock falls
    [3000] %Error: fakeregfile_128x64.sv:60: Assertion failed in cre_top_tb.dut.u_bank5.g_sram[0].u_sram.u_macro: ... address 0 read in two back-to-back cycles

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Result
   * - top 18
     - source 4's write clock gate in bank 0 on the inverted clock
     - Caught in ``activation``. The write clock rises at the falling edge
       of the core clock, where the read clock of a read in progress falls.
   * - top 96
     - ``read_enable_q`` reset to 1
     - Survives. The SRAMs are read at one address in every cycle of the
       reset, which a random start also does before reset acts, and no
       port changes. The model's read rule that caught it fails every
       gate-level run, so it is not used.
   * - top 90
     - reset value of ``high_pair`` 0 forced to 0
     - Survives. It leaves the RTL unchanged, but the tool's proof ran out of
       its time limit on the full top.
   * - top 98, bank 97
     - ``~reset_n`` inverted or stuck at 1 in ``datapath_enable``
     - Survive, equivalent at every port. The original gate is already open
       in every cycle in which a step is issued or a valid bit is set. The
       extra edges fall while the step pipeline is empty, where the valid
       bits shift in zeros, ``read_enable_q`` loads 0 and ``out_data`` does
       not load. Only ``raddr`` toggles with ``ren`` low, and clock power
       rises.
   * - top 99
     - saturation compare of a counter inverted
     - Survives. The upper half of a counter reaches 0xFFFF only after
       4,294,901,760 counted cycles, and no register loads a counter value.
   * - top 108
     - ``lane_valid_q`` without reset
     - Survives. In reset the datapath gate is open and the valid pipeline
       is clear after eight edges, long before the minimum bank reset of 56
       cycles ends. ``out_data`` may load a beat that was in flight, but it
       has no reset value and the top masks it with ``out_valid``.
   * - bank 12 (seed 1), 101, 106 (seed 1)
     - ``lane_valid_q[5]`` left out of ``pipeline_busy``, ``ctl_busy`` high
       in reset, ``pipeline_busy`` left out of ``ctl_busy``
     - Survive. A check on the bank's ports caught all three, but a bench
       must not reach inside the top. ``ctl_busy`` reaches the top's ports
       only through ``IDLE``, which already waits for the egress
       reservation.
   * - bank 103
     - ``~scan_en`` stuck at 1 in ``sram_ren``
     - Survives. The SRAMs are read in shift, but the reads look like normal
       reads at the macro's pins, and ``scan_en`` is not among them. The
       results of steps taken in shift are not defined.
   * - bank 105 (seed 1)
     - ``read_enable_q`` without reset
     - Survives. The SRAMs make one more read at the second reset edge, of
       the step that was due. Its data reaches only lanes whose valid bits
       are cleared, and no port changes.
   * - bank 108
     - ``out_data`` loaded on every datapath edge
     - Survives. An empty slot carries a copy of the beat ``out_data``
       already holds. Only a reset that cuts a chunk leaves a different
       value, and ``out_data`` has no reset value.

The rule against opposite clock edges has been seen to fail only as "write
clock rises as the read clock falls". Its other half, a write clock falling
as the read clock rises, has not yet been seen failing on a bad input. The
clock rule passed the bank's gate-level runs (``signoff run --only
gatesim``, all 24), where the macro starts from a random state before the
first reset. The top's seed-1 draw was not run again.
