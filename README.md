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
its re-flowed layout (run R6, bank flow and sign-off at commit 9de9fa8, with
the `ctl_busy` output budget of its own; figures in `runs/signoff.csv`). The
top is not signed off. Its latest routed layout is run T4 (flow of commit
62424f5, whose stages through global route are those of 423b2aa), whose full
`signoff run` at commit 62424f5 ends in `SIGNOFF OPEN` (26 checks pass; open: slack, electrical, ir, record) with its misses listed in
`signoff/pending`. The RTL is frozen as of commit 4954fa1. Each figure names
its run (records in `runs/`); "T4" figures come from that sign-off run and
the own checks run on its outputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +43.8 ps (the `ctl_busy` output against its 780 ps); top -0.74 ps (1 of 13,598 endpoints: `core_rst_n` to a port register of source 2); flat -0.7 ps on the same path, +68.6 ps or more at every bank edge | R6; T4 |
| Hold at SS and FF | >= 0 | bank +4.2 ps at FF; top +0.1 ps at FF (`src_chunk[108]` into a port register of source 6), met at every corner in both modes; flat +3.3 ps at FF, +3.3 ps or more at every bank edge | R6; T4 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T4 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T4 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out (780 ps for `ctl_busy`) | SS: every placement within its budgets but bank 6's `scan_in[0]` (644.6 ps in); FF: input min 6.4 to 8.3 ps on `scan_in[2]` at every bank | port_budgets on T4 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,064 after synthesis; 35,016 in the final netlist (physical-only cells aside), with 6,581 hold buffers inserted (6,084 after the tree, 497 at global route) | T4 |
| SLVT share | at most 35% per level | bank 13.8%, top 18.7% of the final cells | slvt_share on R6 and T4 |
| DRC, LVS, routing | clean | bank: 0 markers beyond a stock block's, LVS clean, 0 router violations; top: 0 DRC markers beyond a stock block's, LVS clean, routing clean (0 router violations) | R6; T4 |
| Slew, capacitance | Liberty limits | bank clean; top 136 pins over at SS (79 at TT, 59 at FF), bank inputs against the views' 200 ps (worst `u_bank7/wr_data[93]` 323 ps; T2: 565 pins, 798 ps); capacitance and fanout clean | R6; T4 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top pass | R6; T4 |
| Power on the workload | | bank 38.4 mW; top 342.1 mW with the eight banks | R6; T4 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 (the floorplan scripts are unchanged since) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | coverage at 6f1e688 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 15 of 20 (seed 2); bank 30 of 30 and 16 of 20 (seed 2) | mutants at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.51% VDD, 0.55% VSS (R6); top's own cells VDD 1.38%, VSS 1.08%; summed 1.89% and 1.63%; sign-off reads VDD 2.75% and VSS 2.59% at the single terminal it gives each bank (a `tool:` row) | R6; T4 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,293 scan flops) | scan_shift on R6 and T4 |
| Flat timing across both levels | met, extracted parasitics | setup at SS -0.7 ps (`core_rst_n` to a port register of source 2), hold at FF +3.3 ps | flat_timing on T4 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | banks' mean register arrival 675.6 to 699.0 ps at SS (T2: over 131 ps), clk pins within 22.5 ps | clock_report on T4 |
| Spread of the top's registers | | 613.4 to 773.7 ps at SS (160.3 ps), port registers 631.5 to 731.1 ps | clock_report on T4 |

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

It passed in 18 minutes on a clean clone of commit 62424f5 (empty HOME), while
the top's final stage and then its sign-off run used up to eight threads of
the machine.

`make signoff` builds both levels to GDS (about an hour and a half on eight threads
for the top in T4, of which global route 17 minutes and detailed route 53), then runs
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
- `cre_bank`: `SIGNOFF PASS` on R6 (flow and sign-off at 9de9fa8, recorded in
  `runs/signoff.csv`), built with `ctl_busy`'s own output budget of 780 ps
  (interface specification, Bank port budgets).
- `cre_top` (T4, sign-off at 62424f5): hold at every corner in both modes, clocks
  (port registers near the mean, clock slew), capacitance and fanout, LVS,
  grid, placement, macros, parasitics, corners, power, constraints,
  structure, equivalence, the register check, crossings, bench, coverage,
  gate-level runs and mutants pass; DRC and routing pass as well.
- The top's clock: the banks' mean register arrival now spreads over 23.4 ps
  at SS (T2: 131 ps), and a buffer stands at the centre of each far leaf
  cluster of the tree (`flow/scripts/top_bank_clock.tcl`).
- Global route: slew and timing repair run twice (`top_post_grt.tcl`); T3's
  setup collapse after the hold repair (-529.1 ps) is gone, and the gate read
  -12.8 ps against the budget views with one pin over a slew limit.
- Own checks on T4: latency report, scan shift through all 13 chains, SLVT
  share, clock report, IR sum and the four-state simulation pass; the
  floorplan check passes in CI. `make handoff` built the package from T4's
  and R6's databases (35 files in its manifest, commit 62424f5).

Open (each miss with its figure and cause is in `signoff/pending`):

- Top timing (T4): setup at SS misses by 0.74 ps at one endpoint,
  from the core reset's register to a port register of source 2; hold meets. The global route's repair met hold
  against the budget views with its 15 ps margin, and the flow's extraction of
  the route then read up to 40 ps less on the short input paths into the port
  registers (-25.3 ps against the budget views; the global route's estimate of
  their wire loads was about twice the extracted one, record T4).
- A timing ECO on the routed layout (`flow/scripts/top_timing_eco.tcl`, not
  in the flow) repaired hold to +5.1 ps against the budget views, but
  its detailed route stopped twice with DRT-0206 on input pins' nets
  (record T4). Against the true views the misses are below 1 ps, which a swap
  of threshold voltage on the paths, with no new wiring, could close; not
  tried.
- Top slew: 136 pins over their limit at SS (79 at TT, 59 at FF), bank
  inputs against the 200 ps at which the bank views are taken (worst
  `u_bank7/wr_data[93]` at 323 ps, row C; T2 had 565 pins and 798 ps). The
  global route's repair left none over at its own estimate; the slews
  extracted from the routed layout are higher.
- Flat timing misses setup by 0.7 ps (the same reset path as the top alone);
  flat hold passes. The port budget check fails at bank 6 (`scan_in[0]`,
  44.6 ps over 600 ps in) and at every bank's input minimum at FF
  (`scan_in[2]`, 6.4 to 8.3 ps against 25 ps); the budget views keep the scan
  pins' setup checks true, so the top's repair does not see the first.
- IR drop: sign-off takes each bank's whole current at one M1 terminal in
  the bank's middle, where the layout has no top-level M1. The row in
  `signoff/pending` starts with `tool:`; the top's drop at its own cells
  (`checks/ir_top_cells.py`) summed with the bank's own
  (`checks/ir_drop_sum.py`) stands in. On T4 the top's own cells read
  1.38% on VDD and 1.08% on VSS, and with R6's bank (0.51% and 0.55%) the sums
  are 1.89% and 1.63%, under 3%; sign-off's terminals read 2.75% and 2.59%
  (the same as T2, with signoff 1.6d).
- The grids with one bank at full activity: only the bank was run (0.73%).
- `make signoff` has not run from a clean checkout in one go; the T4 figures
  come from its stages run one at a time (the flow through global route at
  423b2aa, whose stages are the same at 62424f5).
- Release 1.0 is not made: the top is not signed off.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,064 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
