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
top is not signed off. Its latest routed layout is run T6 (flow and sign-off
at commit a10dc92), whose full `signoff run` ends in `SIGNOFF OPEN` with 27
checks passing: timing (setup and hold, every corner and mode), the IR drop
(1.63% on `VDD`, 1.56% on `VSS`), DRC and LVS pass, while clock slew (five
register clock pins), slew (two bank inputs) and the record stay open, each a
row in `signoff/pending`. The RTL is frozen as of commit 4954fa1. Each figure
names its run (records in `runs/`); "T6" figures come from that sign-off run
and the own checks run on its outputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +43.8 ps (the `ctl_busy` output against its 780 ps); top +5.9 ps (`u_regs.mask[0]` to a port register of source 0), after the Vt swap on the routed layout; flat +5.9 ps, +84.4 ps or more at every bank edge | R6; T6 |
| Hold at SS and FF | >= 0 | bank +4.2 ps at FF; top +2.7 ps at FF (a bank control register into the crossbar's scan input), met at every corner in both modes; flat +2.7 ps at FF, the same path | R6; T6 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T6 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T6 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out (780 ps for `ctl_busy`) | SS: every placement within its budgets (worst input 587.3 ps at bank 2, `ctl_busy` 703.7 ps at bank 7); FF: input minimum 24.9 ps on `wr_data[117]` at bank 6, 28.3 ps or more elsewhere (the scan loop-backs 31.6 ps or more) | port_budgets on T6 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,064 after synthesis; 37,532 in the final netlist (physical-only cells aside), with 6,343 hold buffers inserted (6,095 after the tree, 248 at global route) and 2,849 buffers from the slew repair at global route | T6 |
| SLVT share | at most 35% per level | bank 13.8%, top 17.7% of the final cells | slvt_share on R6 and T6 |
| DRC, LVS, routing | clean | bank: 0 markers beyond a stock block's, LVS clean, 0 router violations; top: 0 DRC markers beyond a stock block's, LVS clean, routing clean (0 router violations) | R6; T6 |
| Slew, capacitance | Liberty limits | bank clean; top 2 pins over at SS (1 at TT, none at FF), both bank inputs (worst `u_bank7/wr_data[484]` 215.6 ps against 200 ps); T5's 15 pins on the top's own long nets are gone; capacitance and fanout clean | R6; T6 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top 5 of 4,435 register clock pins over, worst 78.9 ps at `u_xbar.bank_wr_data[480]/CLK`, on a leaf net whose registers stand up to 67 um from its buffer (T5: 6 pins, worst 197 ps) | R6; T6 |
| Power on the workload | | bank 38.4 mW; top 343.5 mW with the eight banks | R6; T6 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 (the floorplan scripts are unchanged since) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | coverage at 6f1e688 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 15 of 20 (seed 2); bank 30 of 30 and 16 of 20 (seed 2) | mutants at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.51% VDD, 0.55% VSS (R6); top 1.63% VDD and 1.56% VSS at sign-off (the node it gives each bank's current), its own cells 0.91% and 1.00%; summed 1.42% and 1.55% | R6; T6 |
| IR drop with one bank at its peak | 3% summed per rail | within 3% at all eight placements on both rails: worst VDD 1.59% (bank 4 at peak), VSS 1.71% (bank 0), the top at the bank's taps plus the bank's own 0.72% and 0.63% (T5: VSS up to 4.21%) | ir_peak on T6 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,293 scan flops) | scan_shift on R6 and T6 |
| Flat timing across both levels | met, extracted parasitics | met: setup at SS +5.9 ps, hold at FF +2.7 ps in `func` and `shift`; top alone and flat agree but for hold at SS (13.4 ps) and setup at FF (19.5 ps), both with over 150 ps to spare | flat_timing on T6 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | banks' mean register arrival 657.4 to 725.6 ps at SS against the top's 657.0 ps; row C's banks are late (bank 6 +38.0 ps, bank 7 +68.6 ps) | clock_report on T6 |
| Spread of the top's registers | | 601.8 to 715.4 ps at SS (113.5 ps), port registers 642.9 to 716.9 ps | clock_report on T6 |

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

It passed in 26 minutes on a clean clone of commit 12c7c1f (empty HOME), with
the machine otherwise idle.

`make signoff` builds both levels to GDS (about 1 hour 50 minutes on eight threads
for the top in T6, of which global route 20 minutes and detailed route 65), then runs
`signoff run` on the bank and the top and the project's own checks: the sum of
both levels' IR drop (`ir-sum`), the top's drop at its own cells
(`ir-top-cells`), the drop with each bank at its peak in turn (`ir-peak`,
about 40 minutes with 10 GB a net), flat timing (`flat-timing`), the latency report
(`latency-report`), the bank port budgets at all eight placements
(`port-budgets`), clock arrival per level (`clock-report`), the scan shift
simulation (`scan-shift`), the SLVT share, the four-state simulation and the
hand-off package (`handoff`, built from the databases that sign-off read, with
a manifest of every file). The bank's sign-off runs beside the top's flow,
and the own checks run in three groups side by side (IR; flat timing and the
reports on the flat design; the netlist checks), each group's output in
`build/signoff-logs/`; a failing step, or a group that does not reach its
end, fails the target once every group is done. Each of these is also a target of its own, as is
`make pin-order` (`doc/pins/`, generated). Other targets:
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
- `cre_top` (T6, flow and sign-off at a10dc92): setup and hold at every
  corner in both modes, port registers near the mean clock arrival, the IR
  drop, capacitance and fanout, LVS, grid, placement, macros, parasitics,
  corners, power, constraints, structure, equivalence, the register check,
  crossings, bench, coverage, gate-level runs, mutants, routing and DRC pass.
- Timing closure at the top: the bank's fast view carries each output's
  earliest path, every net over 55% of its slew limit on the global route is
  buffered with a 45% slew margin, the top's estimates use per-layer RC
  fitted to the extracted T4 layout (`flow/scripts/fit_layer_rc.py`), and a
  Vt swap on the routed layout (`flow/scripts/top_vt_eco.tcl`, same cell
  layouts, no rewiring) closes the last setup and hold misses against the
  true views (T6: from -70.8 to +5.9 ps of setup with 23 swaps).
- The top's grid is sized for one bank at its peak: M8 and M9 straps of
  1.8 um every 5.6 um, and a second M7 set over row A and bank 5. Sign-off's
  drop fell from 2.75% and 2.59% (T5) to 1.63% and 1.56%, under the top's
  2.0% share, so the `tool:` row for it was removed.
- Own checks on T6: flat timing (setup +5.9 ps at SS, hold +2.7 ps at FF),
  latency report, scan shift through all 13 chains, SLVT share, clock report,
  the top's drop at its own cells (0.91% and 1.00%), the drop summed over
  both levels (1.42% and 1.55%), the peak case at all eight placements
  (1.71% at worst) and the four-state simulation pass; the
  floorplan check passes in CI. `make handoff` built the package from T6's
  and R6's databases (35 files in its manifest, commit a10dc92).

Open (each miss with its figure and cause is in `signoff/pending`):

- Clock slew at the top (T6): five register clock pins over 60 ps at TT,
  worst 78.9 ps at `u_xbar.bank_wr_data[480]/CLK`, on a leaf net of the tree
  builder whose registers stand up to 67 um from its buffer. T5's miss (a
  register on a level-four net, 197 ps) is gone.
- Top slew: 2 bank inputs over their 200 ps limit at SS (1 at TT), worst
  `u_bank7/wr_data[484]` at 215.6 ps. T5's 15 pins on long nets between the
  top's own cells are gone.
- Port budgets: the input minimum at FF misses by 0.1 ps at bank 6
  (`wr_data[117]`, 24.9 ps); row C's banks are clocked later than the
  others. Every other budget holds at all eight placements, and the scan
  loop-backs now take 31.6 ps or more.
- `make signoff` has not run from a clean checkout in one go; the T6 figures
  come from its stages run one at a time at commit a10dc92 (flow, sign-off of
  the top and the own checks), on the bank's R6 layout and sign-off.
- Release 1.0 is not made: the top is not signed off.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,064 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
