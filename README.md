# Sycorax-CRE

Sycorax-CRE is the BF16 all-reduce engine of the training chiplet. It takes one
buffer from each of eight sources (seven peer dies and its own), adds them
element by element and sends the reduced buffer out in chunk order. It is built
in ASAP7 for a 1.0 GHz core clock as eight instances of one hardened bank
partition (`cre_bank`, eight two-port SRAMs each) around a crossbar in an
L-shaped top (`cre_top`).

![cre_top after routing](runs/pictures/cre_top_final.png)

## Targets and results

`cre_bank` is signed off: its full `signoff run` ends in `SIGNOFF PASS` on
its re-flowed layout (run R5, bank flow and sign-off at commit 2a8bd33, with
the current RTL and bench; figures in `runs/signoff.csv`). The top is not
signed off. Its latest routed layout is run T2 (flow of commit f779737,
sign-off at commit 11f44e0), which ends in `SIGNOFF FAIL` with its misses
listed in `signoff/pending`. Run T3 (flow of commit 98a6d8f) rebuilt the top's
clock tree, repaired against the bank's port budgets and repaired slew at
global route, and stopped at the route gate with setup at -529.1 ps (record
T3), so at this commit `make top-route` stops there and the T2 figures below
are not those of this commit's flow. The RTL is frozen as of commit 4954fa1.
Each figure names its run (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +156.7 ps; top -21.2 ps (21 endpoints, port register to `accepted` in source port 1); flat -21.2 ps on the same path, +114.9 ps at the worst bank edge | R5; T2 |
| Hold at SS and FF | >= 0 | bank +5.9 ps at FF; top -14.9 ps at FF (127 endpoints, source inputs into port registers); flat -26.7 ps at FF at a source input, -6.7 ps from bank 7's outputs | R5; T2 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T2 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T2 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out | input max up to 654.9 ps (bank 5), output max up to 727.6 ps (bank 1), input min down to 10.1 ps (bank 6, scan inputs) | port_budgets on T2 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,064 after synthesis; 33,091 routed, of which 6,252 hold buffers | T2 |
| SLVT share | at most 35% per level | bank 13.8%, top 18.5% of the final cells | slvt_share on R4 and T2 |
| DRC, LVS, routing | clean | bank and top: 0 markers beyond a stock block's, LVS clean, 0 router violations | R5; T2 |
| Slew, capacitance | Liberty limits | bank clean; top 565 pins over at SS, nearly all bank inputs of row C against the views' 200 ps (worst 798 ps); T3's repair at global route took 274 nets over a limit to 1 | R5; T2; T3 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top pass | R5; T2 |
| Power on the workload | | bank 38.4 mW; top 341 mW with the eight banks (IR solver's total) | R5; T2 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | coverage at 6f1e688 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 15 of 20 (seed 2); bank 30 of 30 and 16 of 20 (seed 2) | mutants at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.63% (R4: 0.56%); top's own cells VDD 1.26%, VSS 1.25% (T1: 9.35% on VSS); sign-off reads VDD 2.75% and VSS 2.59% at the single terminal it gives each bank (a `tool:` row; the same with signoff 1.6d) | R5; T2 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,293 scan flops) | scan_shift on R4 and T2 |
| Flat timing across both levels | met, extracted parasitics | setup at SS -21.2 ps, hold at FF -26.7 ps (see above) | flat_timing on T2 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | T2 routed: pins spread over 129 ps at SS; T3 after the tree, placement parasitics: -8.1 to +5.8 ps at SS, -0.8 to +18.5 ps at FF | clock_report on T2; record T3 |
| Spread of the top's leaf buffers | | T3 after the tree, placement parasitics: 348.1 to 449.4 ps before padding, 403.0 to 448.5 ps after | record T3 |

## Tools

The project needs these tools on the machine, as installed there:

- `signoff`, the project's sign-off command (`signoff help`). Only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and the ASAP7 platform.
- Verilator (the bench, through `signoff`), Icarus Verilog (the four-state simulation), Python 3.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,

- `signoff run signoff/NAME.toml --only lock,design,bench` for both levels,
- coverage at both levels and the mutants of the top's bench,
- the flow of both levels through placement, `signoff run --early` on both
  placed databases, the floorplan and scan check (`flow/check_floorplan.py`)
  and the four-state simulation.

It passed in 26 minutes on a clean clone of commit 2aa1a6e while a sign-off run
used ten threads of the machine.

`make signoff` builds both levels to GDS (about an hour and a half on eight
threads for the top, most of it global and detailed routing), then runs
`signoff run` on the bank and the top and the project's own checks: the sum of
both levels' IR drop (`ir-sum`), the top's drop at its own cells
(`ir-top-cells`), flat timing (`flat-timing`), the latency report
(`latency-report`), the bank port budgets at all eight placements
(`port-budgets`), clock arrival per level (`clock-report`), the scan shift
simulation (`scan-shift`), the SLVT share, the four-state simulation and the
hand-off package (`handoff`, built from the databases that sign-off read, with
a manifest of every file). Each of these is also a target of its own, as are
`make ir-peak` (the bank's drop in the bench window with the most SRAM
activity) and `make pin-order` (`doc/pins/`, generated). Other targets:
`make bench`, `make coverage`, `make mutants`, `make model`, `make vectors`,
and the flow stages in `flow/flow.mk`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the SRAM model |
| `model/` | the Python reference model and the rumur models |
| `tests/` | reference vectors (`tests/cases/`) and unit tests of the lane and the bank |
| `constraints/` | SDC of each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and the project's hook scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the run table, run records, layout pictures and short excerpts of the own checks' results (`runs/reports/`) |

## Status

Closed:

- Specification, interface specification (with the bank port budgets and
  their measured figures), integration notes and the review table (`doc/`),
  the reference model and the two rumur models.
- RTL of both levels at full size (four lanes), frozen as of commit 4954fa1;
  since then only assertion qualifiers changed, each for a failing gate-level
  run. The bench has twelve runs at each level, all passing, with the
  throughput goals met, 100% line and branch coverage and the mutant bars met.
- `cre_bank`: `SIGNOFF PASS` on its layout re-flowed with the current RTL
  (R5, flow and sign-off at 2a8bd33, recorded in `runs/signoff.csv`). The
  read sequencer's assertion qualifier had changed ABC's buffering, so the
  bank was built again rather than judged on R4's layout.
- `cre_top` (T2): DRC, LVS, routing, placement, grid, parasitics, corners,
  structure, equivalence, crossings, constraints, bench, coverage and mutants
  pass. The register check and the gate-level run pass as well (the first in
  the full run; the second after commit 8f70de1, by `--only gatesim`), and the
  clock slew check passes; in the full run these three show as failed only
  because their rows still stood in `signoff/pending`.
- Flat timing at the bank edges: the farthest bank now meets setup with
  +145.2 ps (bank 6) where T1 missed by 112.6 ps, with R2 placed where its
  farthest bank pin is nearest (219 um for every source).
- Own checks on the routed levels: scan shift through all 13 chains, the
  latency report, the SLVT share, the four-state simulation and the floorplan
  check pass (on R4 and T2).
- The top's flow now builds the banks' clock tree itself
  (`flow/scripts/top_bank_clock.tcl`), pads the early leaves, repairs against
  budget views of the bank (`cre_bank_CORNER_budget.lib`, written by
  `flow/scripts/write_views.tcl`), places the idle flag near the banks'
  `ctl_busy` pins, and repairs slew on the global route's parasitics
  (`flow/scripts/top_slew_repair.tcl`). Their figures after the tree and at
  global route are in record T3; none has a routed layout yet.

Open (each miss with its figure and cause is in `signoff/pending`):

- The top's flow at this commit stops at the route gate: after the global
  route, the hold repair spent 737 buffers, 650 iterations of them on one
  scan input, and left setup at -529.1 ps at `u_bank6/wr_addr[4]` from
  -102.0 ps (record T3). The top therefore has no layout from this commit's
  flow, and its sign-off figures are T2's.
- Top timing (T2): setup at SS misses by 21.2 ps and hold at FF by 14.9 ps. Both
  come from the clock tree: the port registers stand in columns at the die's
  edges, and their leaves arrive up to 90 ps after the mean, so source inputs
  (minimum input delay 0 from the mean) need hold buffers (6,252 in all) and
  paths from the port registers lose setup.
- Top slew: 565 pins over their limit at SS, nearly all bank inputs of row C
  against the 200 ps at which the bank views are taken. A repair on the routed
  database was tried and its incremental global route did not end in 30
  minutes (record T2). The repair now runs at global route and took T3's
  274 nets over a limit to 1 (record T3), but T3 has not been routed.
- Flat timing misses hold at FF by 26.7 ps (source inputs) and by 6.7 ps from
  bank 7's outputs; the port budget check fails at seven of eight placements,
  where the banks' clock arrivals spread over 131 ps at SS (bank 6 latest).
- IR drop: sign-off takes each bank's whole current at one M1 terminal in
  the bank's middle, where the layout has no top-level M1, and reads VDD
  2.75% and VSS 2.59% there. The row in `signoff/pending` starts with `tool:`;
  the top's drop at its own cells (`checks/ir_top_cells.py`, 1.26% and 1.25%)
  summed with the bank's own (`checks/ir_drop_sum.py`) stands in. T1's VSS
  hotspot (9.35%) is gone with the rows that lay past the straps' ends. The
  row was tried again with signoff 1.6d on the T2 layout, with the same
  terminals and figures. R5's bank reads 0.63%, so the sum stays under 3%.
- The grids with one bank at full activity: only the bank was run (0.73%).
- `make signoff` has not run from a clean checkout in one go; the T2 figures
  come from its stages run one at a time, and at this commit it would stop at
  the top's route gate.
- Release 1.0 is not made: the top is not signed off.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,064 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
