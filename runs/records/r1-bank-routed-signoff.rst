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

Follow-up runs (R2 to R4)
=========================

The hold miss came from scan hops between the gated and the ungated clock
trees: from global route to extraction the free tree got 25 ps earlier and
the gated trees 12.5 ps, so a hop at +14.9 ps ended at -1.7 ps. A hold margin
of 20 ps ran out of buffers (RSZ-0060 after 5,710). Stitching each chain
through the free tree's flops first and then each gated tree's removed those
hops (R3: hold +3.3 ps). An AND4x1 driving 100 um reached 363 ps of slew after
extraction; a slew margin of 20 fixed it (R4).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers (tree + global route)
     - Cell area (um2)
   * - R1
     - +124.0
     - -1.7
     - 2,533 + 343
     - 4,095
   * - R3
     - +138.5
     - +3.3
     - 1,892 + 476
     - 4,058
   * - R4
     - +134.8
     - +2.0 (shift +3.5)
     - 2,099 + 420
     - 4,072

In R4 every check passes except ``gatesim`` and ``record``, both pending.
Port skew 25.2 ps, clock skew 39.8 ps, clock slew 23.8 ps, insertion 265 ps,
power 38.4 mW, IR drop 0.56%. Hold of +2.0 ps leaves less than the 4 to 6 ps
that flat timing is expected to cost, so the flat run may still show misses.
