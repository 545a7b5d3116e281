# Sycorax-CRE

Sycorax-CRE is the BF16 all-reduce engine of the training chiplet. It takes one
buffer from each of eight sources (seven peer dies and its own), adds them
element by element and sends the reduced buffer out in chunk order. It is built
in ASAP7 for a 1.0 GHz core clock as eight instances of one hardened bank
partition (`cre_bank`, eight two-port SRAMs each) around a crossbar in an
L-shaped top (`cre_top`).

![cre_top after placement](runs/pictures/cre_top_place.png)

## Targets and results

Figures come from commit `FIGURES_COMMIT` unless a row names another run.
The design is not signed off: no level has been routed yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | bank +95 ps after the tree; top -22 ps placed | P1 |
| Hold at SS and FF | 0 ps | bank +10 ps after the tree | P1 |
| Egress throughput | 995 beats per 1,000 cycles | 1,000 | bench, workload |
| Ingress throughput | 7,960 beats per 1,000 cycles | 8,000 | bench, workload |
| Source port to SRAM write | 5 cycles at every bank | 5 by construction (R1, R2, R3, R4, SRAM) | latency report not run on a routed design |
| Bank output to egress | at most 4 cycles | 4 (measured in simulation) | bench |
| Cells per bank | about 21,000 | 25,016 at synthesis | P1 |
| Cells at the top | about 13,000 | 18,013 at synthesis | P1 |
| SLVT share | at most 35% per level | bank 15.1%, top 7.7% (placed) | P1 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um at 54.1% | P1 |
| Top outline | L, 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty | P1 |
| Channels between banks | at most 12 um | 11.752 um, rows B to C 11.989 um; crossbar band 50.059 um | P1 |
| Static IR drop | 3% per rail (bank 1.0%, top 2.0%) | not run | |
| Flat timing across levels | met | not run | |
| Mutants | 26 of 30, 14 of 20 in control | MUTANT_FIGURES | mutants |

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

- Specification, interface, review table, protocol models, reference model.
- RTL of both levels at full size, and the bench with eleven runs, all passing.
- Both levels placed on their designed floorplans, with scan flops swapped and
  stitched by location.

Open:

OPEN_LIST
