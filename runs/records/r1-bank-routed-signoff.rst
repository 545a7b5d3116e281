======================================================
R1: the bank routed to GDS and through a full sign-off
======================================================

The bank was taken from its placement through the clock tree, global and
detailed routing, fill and the final report to ``6_final.odb`` and
``6_final.gds``, then through ``signoff run signoff/cre_bank.toml`` in full.
RTL of commit 0297f64 for the bank's files, flow of commit 3afdd67.

Tree
====

In P1 the tree builder put the eight SRAM write-clock gates on its macro tree
and delayed them to the registers' arrival, so every SRAM was clocked after
the R4 registers feeding it, and its ICGx1 gates edged ``wclk`` in 385 ps
against a 320 ps limit. The gates now leave the tree before it is built, are
set to ICGx4 (the platform bars ICG cells from sizing) and hang on the register
tree beside their SRAMs after it. The tree is built against the M5 wire
resistance rather than the platform's 51 ohm/um estimate. The scan outputs
get a port buffer when the chains are stitched.

Routing
=======

Global routing closed with no overflow on any layer (M2 38.9%, M3 39.6%,
M4 18.3%, M5 23.2%, M6 12.4% of the resources). Detailed routing left no
violation. ASAP7's technology LEF has no antenna rules, so antenna repair is
skipped.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +124.0 / +191.3 / +227.7 ps
   * - Hold slack, FF / TT / SS
     - -1.7 / +2.2 / +7.7 ps
   * - Clock latency, skew, slew at TT
     - 264 ps (SS), 41 ps, 27.3 ps
   * - Port register skew
     - 26.3 ps
   * - Router violations, DRC markers beyond the stock block's
     - 0, 0
   * - Power on the workload, of which SRAMs
     - 38.5 mW, 29.6 mW
   * - Static IR drop
     - 4.1 mV, 0.59% (limit 1.0%)
   * - Utilization, placed cells
     - 61.6%, 29,311
   * - Lines and branches covered, mutants
     - 100%, 100%; 90% and 90%

All checks pass but three: ``slack`` (hold at FF misses by 1.7 ps on 2 of
9,116 endpoints, scan inputs of lane registers), ``gatesim`` (the top units'
RTL assertions fire in the first cycles of a random start, before the core
reset pipeline has acted) and ``record`` (no row in ``runs/signoff.csv`` yet).
They stand in ``signoff/pending``. The run was made before placement started
to connect the supply pins of its repair buffers, which changes the placed
database but not the final one, where the flow's final report connects them.
