==========================================================
P2: top placement with per-port window and bank registers
==========================================================

P1 left the top 22.2 ps short on the window check between R1 and R2 and put
the control pins of the west banks up to 57 ps over the bank's input budget.
Both came from one register set at the centre driving loads at both source
edges or at all eight banks.

Fix
===

Each port now has its own registered copy of the window base (upper bits of
base and base + 32, and the 32 bits that mark which window positions take
which), loaded from the same next-state logic and kept through synthesis.
The control signals pass a second register beside each bank, so the issue
register at the centre drives eight nearby copies and each copy drives one
bank. The number of registers from issue to every bank stays equal
(``CTL_STAGES = 2``), the free moves one edge later to stay on the SRAM read
edge of the last step, and the egress FIFO grows from 16 to 17 entries for
the longer round trip. The top went from 18,013 to 19,104 cells at
synthesis (3,838 to 4,432 flops).

Result
======

Placed at SS in ``func`` with placement parasitics (commit 0297f64, the
flow as CI runs it, the bank's views from its clock tree)::

   == func setup
   worst slack max 67.6
   tns max 0.0
   == func hold
   worst slack min 0.1
   tns min 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Top setup WNS (ps)
     - -22.2
     - +67.6
   * - Top setup TNS (ps)
     - -94.6
     - 0
   * - Top hold WNS before the tree (ps)
     - +0.3
     - +0.1

All bench runs pass at both levels after the change, with 1,000 egress and
8,000 ingress beats per 1,000 cycles. The pipeline model was rerun with the
second control register and passes. Not run on P2: the top's clock tree and
anything after it, and the bank-pin arrivals, which were not re-measured.
