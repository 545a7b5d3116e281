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
top is not signed off. Its latest routed layout is run T5 (flow of commit
f35fd9c through detailed route, its route repair, Vt swap and final stage of
commit 09f7fc0), whose full `signoff run` at commit 50c3d0b ends in
`SIGNOFF FAIL` with 26 checks passing: timing (setup and hold, every corner
and mode) now passes, clock slew fails at six clock pins (a row in
`signoff/pending` since that run; `signoff run --only clocks` at 5372890
reads it as open), and slew (15 pins), the IR drop (a
`tool:` row) and the record stay open. The RTL is frozen as of
commit 4954fa1. Each figure names its run (records in `runs/`); "T5" figures
come from that sign-off run and the own checks run on its outputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +43.8 ps (the `ctl_busy` output against its 780 ps); top +6.5 ps (`u_regs.mask[0]` to a port register of source 0), after the Vt swap on the routed layout; flat +6.5 ps, +94.4 ps or more at every bank edge | R6; T5 |
| Hold at SS and FF | >= 0 | bank +4.2 ps at FF; top +2.3 ps at FF (`src_data[254]` into a port register of source 3), met at every corner in both modes; flat +0.2 ps at FF (bank 1's `out_data[49]` into the crossbar) | R6; T5 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T5 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T5 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out (780 ps for `ctl_busy`) | SS: every placement within its budgets (worst input 581.2 ps at bank 6, `ctl_busy` 684.5 ps at bank 1); FF: input minimum 24.3 and 24.5 ps on `scan_in[3]` at banks 6 and 7, 25.3 ps or more elsewhere | port_budgets on T5 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,064 after synthesis; 36,149 in the final netlist (physical-only cells aside), with 6,743 hold buffers inserted (6,110 after the tree, 633 at global route) and 1,880 buffers from the slew repair at global route | T5 |
| SLVT share | at most 35% per level | bank 13.8%, top 17.5% of the final cells | slvt_share on R6 and T5 |
| DRC, LVS, routing | clean | bank: 0 markers beyond a stock block's, LVS clean, 0 router violations; top: 0 DRC markers beyond a stock block's, LVS clean, routing clean (0 router violations) | R6; T5 |
| Slew, capacitance | Liberty limits | bank clean; top 15 pins over at SS (4 at TT and FF), long nets between the top's own cells (worst `_18581_/A` 391 ps against 320 ps); no bank input over (T4: 136 pins, 323 ps); capacitance and fanout clean | R6; T5 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top 6 of 4,435 pins over, worst 197 ps at `u_xbar.bank_wr_data[226]/CLK` on a trunk net (T4 passed) | R6; T5 |
| Power on the workload | | bank 38.4 mW; top 342.8 mW with the eight banks | R6; T5 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 (the floorplan scripts are unchanged since) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | coverage at 6f1e688 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 15 of 20 (seed 2); bank 30 of 30 and 16 of 20 (seed 2) | mutants at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.51% VDD, 0.55% VSS (R6); top's own cells VDD 1.30%, VSS 1.03%; summed 1.81% and 1.58%; sign-off reads VDD 2.75% and VSS 2.59% at the node it joins each bank's pins to (a `tool:` row) | R6; T5 |
| IR drop with one bank at its peak | 3% summed per rail | VDD within 3% at all eight placements (worst 2.85%, bank 2 at peak); VSS over at banks 0, 1, 2 and 5 (worst 4.21%, bank 5): the top at the bank's taps up to 3.58% plus the bank's 0.63% | ir_peak on T5 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,293 scan flops) | scan_shift on R6 and T5 |
| Flat timing across both levels | met, extracted parasitics | met: setup at SS +6.5 ps, hold at FF +0.2 ps in `func` and +2.8 ps in `shift`; top alone and flat agree within 1.7 ps but for setup at FF | flat_timing on T5 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | banks' mean register arrival 656.2 to 701.0 ps at SS (T4: 675.6 to 699.0 ps) | clock_report on T5 |
| Spread of the top's registers | | 623.3 to 750.7 ps at SS (127.4 ps), port registers 634.9 to 745.1 ps | clock_report on T5 |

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

It passed in 21 minutes on a clean clone of commit 5372890 (empty HOME), while
a sign-off run of the top's clock checks used two more threads of the
machine.

`make signoff` builds both levels to GDS (about an hour and a half on eight threads
for the top in T5, of which global route 17 minutes and detailed route 47), then runs
`signoff run` on the bank and the top and the project's own checks: the sum of
both levels' IR drop (`ir-sum`), the top's drop at its own cells
(`ir-top-cells`), the drop with each bank at its peak in turn (`ir-peak`,
about 40 minutes with 10 GB a net), flat timing (`flat-timing`), the latency report
(`latency-report`), the bank port budgets at all eight placements
(`port-budgets`), clock arrival per level (`clock-report`), the scan shift
simulation (`scan-shift`), the SLVT share, the four-state simulation and the
hand-off package (`handoff`, built from the databases that sign-off read, with
a manifest of every file). Each of these is also a target of its own, as is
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
- `cre_top` (T5, sign-off at 50c3d0b): setup and hold at every corner in
  both modes, port registers near the mean clock arrival, capacitance and
  fanout, LVS, grid, placement, macros, parasitics, corners, power,
  constraints, structure, equivalence, the register check, crossings, bench,
  coverage, gate-level runs, mutants, routing and DRC pass.
- Timing closure at the top: the bank's fast view now carries each output's
  earliest path, the nets into the banks are buffered on their global-route
  estimate with a 45% slew margin, the top's estimates use per-layer RC fitted
  to the extracted T4 layout (`flow/scripts/fit_layer_rc.py`), and a Vt swap
  on the routed layout (`flow/scripts/top_vt_eco.tcl`, same cell layouts, no
  rewiring) closes the last setup and hold misses against the true views.
- Own checks on T5: flat timing (setup +6.5 ps at SS, hold +0.2 ps at FF),
  latency report, scan shift through all 13 chains, SLVT share, clock report,
  the top's drop at its own cells and the four-state simulation pass; the
  floorplan check passes in CI. `make handoff` built the package from T5's
  and R6's databases (35 files in its manifest, commit 50c3d0b).

Open (each miss with its figure and cause is in `signoff/pending`):

- Clock slew at the top (T5): six clock pins over 60 ps at TT, worst
  197.0 ps at `u_xbar.bank_wr_data[226]/CLK`, a register hung on a trunk net
  whose far leaf buffers stand about 120 um away. T4's tree had none.
- Top slew: 15 pins over their 320 ps limit at SS (4 at TT and FF), all on
  long two-pin nets between the top's own cells (worst 391.3 ps); no bank
  input is over (T4: 136 pins). The flow now buffers every net over 55% of its
  limit at global route (commit fde81e5), judged on a trial to global route
  only (setup +7.3 ps, hold +15.0 ps at the gate); it has not been routed or
  signed off.
- Port budgets: the input minimum at FF misses by 0.7 ps at bank 6 and
  0.5 ps at bank 7 (`scan_in[3]`, the loop-back of the bank's chain 2);
  every other budget holds at all eight placements.
- IR drop: sign-off joins all of a bank's supply pin shapes to one node that
  draws the bank's whole current and reads 2.75% (`VDD`) and 2.59% (`VSS`)
  there. The row in `signoff/pending` starts with `tool:`; the top's drop at
  its own cells (`checks/ir_top_cells.py`, 1.30% and 1.03%) summed with the
  bank's own (`checks/ir_drop_sum.py`, 1.81% and 1.58% with R6's bank) stands in.
- IR with one bank at its peak (`make ir-peak`, the bank's current drawn at
  its taps): `VDD` sums to 2.85% at worst, `VSS` to 3.43 to 4.21% at banks 0,
  1, 2 and 5, over 3%. The grid is not yet sized for the peak case.
- `make signoff` has not run from a clean checkout in one go; the T5 figures
  come from its stages run one at a time at the commits named above.
- Release 1.0 is not made: the top is not signed off.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,064 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
