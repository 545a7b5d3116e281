===================================
P1: first placement of both levels
===================================

The first synthesis of the full design, at four lanes, and placement of the
bank and then of the top on the bank's views from its clock-tree stage.

Size and lanes
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Without buffers and ties
     - Plan
   * - ``cre_bank``, four lanes
     - 25,016 + 8 SRAMs
     - 23,591
     - about 21,000
   * - ``cre_bank``, two lanes
     - 15,039 + 8 SRAMs
     - not counted
     - about 21,000
   * - ``cre_top``
     - 18,013 + 8 banks
     - 16,531 (placed)
     - about 13,000

Four lanes lie 4,016 cells from the plan's figure and two lanes 5,961, so
``LANES`` stays at 4. Each lane is about 4,850 cells, because the largest
exponent is found by comparing all 28 pairs at once and the magnitude uses a
second adder for S - 1. Both keep every lane stage below about 610 ps of logic.
The two-lane count comes from the same flow on a copy with ``LANES = 2``.

Bank
====

The die is 126.056 x 84.941 um (aspect 1.484) at 54.1% starting utilization.
Placement reached 58.2%. Setup closes with margin::

   worst slack max 173.1
   tns max 0.0
   worst slack min -6.4

The worst endpoints are the scan outputs and ``out_data``, then the lane's
unpack and largest-exponent stage (+268 ps). SRAM read to the lane's input
register has +565 ps. After the clock tree and the project's post-tree repair::

   worst slack max 95.4
   tns max 0.0
   worst slack min 10.0

Hold repair added 3,443 buffers (4.1% of the area), because the pin registers
are clocked about 46 ps after the mean clock arrival at the fast corner: the
tree builder does not balance the gated branches of the SRAM clock gates
against the free one. The eight SRAM write-clock gates (ICGx1) drive their
``wclk`` with 385 ps of slew against a 320 ps limit. Both are open.

Top
===

The top is an L-shaped die of 536.382 x 402.300 um, larger than the plan's
509 x 382 um because the bank came out at 126 x 85 um rather than 120 x 80.
Bank channels are 11.752 um, rows B to C 11.989 um and the crossbar band
50.059 um. Setup misses on the window check between R1 and R2::

   u_align.base_upper_next[9] -> g_port[1].u_port.window_error   slack -22.2 ps
   tns -94.6 ps

About 250 ps of that path is the fan-out of the window base from the alignment
control to the eight port checks, which the placer spreads to the two source
edges. The ``ctl_*`` signals reach the west banks up to 57 ps over the bank's
600 ps input budget (657 ps at ``u_bank6``), because one register at the
centre drives all eight banks. Both need RTL changes: per-port copies of the
window registers, and one more register stage per bank on the control path.

Shift mode
==========

At 5 ns with both test pins held at 1: the bank has +4,078 ps of setup and
+8.6 ps of hold after its tree, and the placed top +111 ps of setup and
+0.4 ps of hold with an ideal clock.

Checks
======

``signoff run --early`` passed on both placed levels (lock, placement, sdc,
constrained, exceptions). The floorplan check passed on both, and fails on a
copy of the bank with one SRAM moved and mirrored. Not run: routing, IR drop,
the grid's drop and any sign-off timing with extracted parasitics.
