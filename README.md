# Sycorax-CRE

Sycorax-CRE is the BF16 all-reduce engine of the training chiplet. It takes one
buffer from each of eight sources (seven peer dies and its own), adds them
element by element and sends the reduced buffer out in chunk order. It is built
in ASAP7 for a 1.0 GHz core clock as eight instances of one hardened bank
partition (`cre_bank`, eight two-port SRAMs each) around a crossbar in an
L-shaped top (`cre_top`).

![cre_top after placement](runs/pictures/cre_top_place.png)

## Targets and results

The design is not signed off. Both levels are placed at 1.0 GHz, the bank has
been routed to GDS and through a first full `signoff run`, and the top has
not yet been through its clock tree or routing. Each figure names the run that
made it (records in `runs/`) and the commit of its RTL and flow.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +134.8 ps routed, extracted; top +67.6 ps placed | R4 042ce7b; P2 0297f64 |
| Hold at SS and FF | >= 0 | bank +2.0 ps at FF; top +0.1 ps placed, ideal clock | R4 042ce7b; P2 0297f64 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload`, 379b8aa |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload`, 379b8aa |
| Source port to SRAM write | 5 cycles at every bank | 5 at all eight banks, tightest stage R2 to R3 at bank 6 with +192 ps (placement parasitics) | latency report on P1, 4849f1e |
| Bank output to egress port | at most 4 cycles | 4 at every bank | latency report on P1, 4849f1e |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | P1 4849f1e |
| Cells at the top | about 13,000 | 19,104 | P2 0297f64 |
| SLVT share | at most 35% per level | bank 13.8%, top 7.7% | slvt_share on P1, 4849f1e |
| Bank DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | R1 3afdd67 |
| Bank power on the workload | | 38.5 mW, of which the SRAMs 29.6 mW | R1 3afdd67 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um at 54.1% | P1 4849f1e |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | P1 4849f1e |
| Channels between banks | at most 12 um | 11.752 um, rows B to C 11.989 um; crossbar band 50.059 um | P1 4849f1e |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 (seed 1); 29 of 30 and 15 of 20 (seed 2) | mutants, 379b8aa |
| Static IR drop | bank 1.0%, top 2.0% per rail | bank 0.59% (4.1 mV) on the workload; top not run | R1 3afdd67 |
| Flat timing across both levels | met, extracted parasitics | not run on routed levels; on P1 with placement parasitics, hold at FF -28.3 ps inside the banks | flat_timing on P1, 4849f1e |

## Tools

The project needs these tools on the machine, as installed there:

- `signoff`, the project's sign-off command (`signoff help`). Only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and the ASAP7 platform.
- Verilator (the bench, through `signoff`), Icarus Verilog (the four-state simulation), Python 3.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs

- `signoff run signoff/cre_bank.toml --only lock,design,bench` and the same for `cre_top`,
- the mutants of the top's bench,
- the flow of both levels through placement (`make bank-place top-place`),
- `signoff run --early` on both placed databases,
- the floorplan and scan check (`flow/check_floorplan.py`) on both placed levels.

Other targets: `make bench`, `make mutants`, `make model` (the two rumur models,
in under four minutes), `make vectors` (the reference vectors from
`model/cre_model.py`), and the flow stages in `flow/flow.mk`.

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
| `runs/` | the run table, run records and layout pictures |

## Status

Closed:

- Specification, interface specification, integration notes and the review
  table (`doc/`), the reference model and the two rumur models.
- RTL of both levels at full size (four lanes), and the bench with twelve
  runs, all passing at both levels, with the throughput goals met.
- Mutants at the bars (30 of 30, 20 of 20), coverage of the bank 100% of lines
  and branches (R1).
- Both levels placed on their designed floorplans at 1.0 GHz with scan flops
  swapped and stitched by location; the floorplan and scan check and
  `signoff --early` pass on both (CI).
- The bank routed to GDS: DRC, LVS, routing, IR drop, power, equivalence,
  crossings, setup and hold pass in its full sign-off run (R4); gatesim and
  record are open.

Open (each miss with its figure is in `signoff/pending`):

- Gate-level simulation from random starts: the top units' assertions fire
  before the reset pipeline has acted.
- The top's clock tree, routing, GDS and full sign-off; the top grid's IR
  drop and so the sum of both levels against 3%.
- Flat timing and the latency report on routed levels (run only on P1 with
  placement parasitics; flat hold at FF then missed by 28.3 ps inside the banks).
- The scan shift simulation, the hand-off views (LEF, Liberty, SPEF) in the
  Makefile, and `make signoff`.
- RTL freeze is not declared.

The cell counts exceed the plan's estimates (25,016 per bank against about
21,000, 19,104 at the top against about 13,000). The specification's locked
limits allow 42,000 and 26,000 cells, so the size check passes.
