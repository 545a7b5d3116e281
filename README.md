# Sycorax-CRE

Sycorax-CRE is the BF16 all-reduce engine of the training chiplet. It takes one
buffer from each of eight sources (seven peer dies and its own), adds them
element by element and sends the reduced buffer out in chunk order. It is built
in ASAP7 for a 1.0 GHz core clock as eight instances of one hardened bank
partition (`cre_bank`, eight two-port SRAMs each) around a crossbar in an
L-shaped top (`cre_top`).

![cre_top after routing, release run 1.1 (run T10)](runs/pictures/cre_top_final.png)

![cre_top's clock distribution in the release run 1.1 (run T10): trunk and H-tree (black), bank branches (red), padding (orange), taps (squares) and the trees below them](runs/pictures/cre_top_clock.png)

## Targets and results

Release 1.1 replaces the top's clock tree with a distribution planned from
the floorplan (specification, Clocks), gives each source port a copy of
the enable mask and repairs the `SKEW` read (`CHANGES.md`). Its figures
come from the release run 1.1, one `make signoff JOBS=8
SIGNOFF_FLAGS=--release` from a clean checkout of commit 6514cb7, in one go
(4 hours 7 minutes on the 15-core machine; record
`runs/records/rel1.1-release-run.rst`). It rebuilt both levels from the
committed files: the bank equals R6 and the top is run T10 (record
`runs/records/t10-row-c-shared-crossing-scan-pins.rst`), so the table names
those runs. Both levels end in `SIGNOFF PASS` at the release bars (the bank
28 checks, the top 29; nothing in `signoff/pending`) and every own check
passes. Four of the release's own targets are missed and stay open
(Status). The commits after 6514cb7 change the top's bench and its
sign-off fault (`CHANGES.md`, After 1.1), documents, run records and
`runs/signoff.csv`; the RTL, constraints and flow are those of 6514cb7.

| Target (release 1.1) | Specification | 1.1 (T10, release run) | First release run of 1.1 (T9) | 1.0 (T7) | Check |
|---|---|---|---|---|---|
| Spread of the top's own registers | at most 80 ps at SS, 60 ps at FF | 42.4 ps at SS (626.0 to 668.3), 39.7 ps at FF (399.0 to 438.7) | 76.2 ps, 72.3 ps | 160.0 ps, 120.7 ps | clock_report |
| Port registers from their mean | at most 35 ps at SS and FF | 32.0 ps at SS (mean 634.2, 626.3 to 666.2), 28.4 ps at FF; sign-off's port skew 17.0 ps (at most 50) | 31.8 ps, 32.7 ps | 70.1 ps, 50.1 ps | clock_report |
| Banks' mean register arrival against the top's | within 20 ps at SS and FF | FF -8.8 to +2.9 ps; missed at SS: banks 0 to 5 -19.9 to -17.1 ps, bank 6 -41.9, bank 7 -21.5 | SS -16.3 to +15.8 ps, FF missed (+35.8) | SS up to +19.5 ps, FF up to +26.6 ps | clock_report |
| Hold buffers at the top | at most 3,000 | 1,739 (1,541 after the tree); by cause 1,171 input port, 129 scan hop, 409 bank edge, 30 other | 1,750 | 6,785 | hold_buffers |
| Setup at SS, routed and extracted | at least -15 ps before the routed ECO, +15 ps after | missed before: -66.9 ps (`core_rst_n` into `u_xbar.g_bank_ctl[6].source_mask[7]`); +17.7 ps in sign-off after 40 Vt swaps (the flow's own extraction +15.1); flat +16.4 ps | -6.5 ps, +16.9 ps | -61.2 ps, +6.0 ps | the ECO stage; sign-off; flat_timing |
| Hold at FF | at least +4 ps at both levels and flat | top +5.4 ps in sign-off, both modes; bank +4.2 ps; missed flat: +2.9 ps in `func` (`scan_in[1]` into `u_egress.entry[195]` SI), +6.5 ps in `shift` | +5.0 ps, +4.2 ps flat | +2.9 ps, +4.2 ps | sign-off; flat_timing; R6 |
| Bank port budgets | met with 10 ps to spare at every placement | input maximum 583.7 ps at SS (bank 6 `wr_data[8]`, 16.3 ps to spare), outputs 468.8 ps at most (bank 2 `out_valid`); missed: input minimum 26.6 ps at FF (bank 7 `ctl_mask[4]`) against 25 + 10 | 18.8 ps to spare; 34.8 ps | 3.2 ps to spare, 30.6 ps | port_budgets |
| Top cell area | at most 4,500 um2 | 4,453.6 um2, 32,065 cells | 4,406.4 um2 | 4,852.9 um2 | slvt_share; sign-off goal |
| Workload power | at most 343.9 mW | 340.6 mW | 340.5 mW | 343.95 mW | sign-off goal |
| SLVT share, scan shift, four-state, latency, IR | as in 1.0 | 7.4%; 9 top chains (38,301 scan flops) and 4 bank chains pass; pass; 5 cycles at every bank and 4 to egress; the top's own cells 0.83% and 0.90%, summed 1.34% and 1.45%, with one bank at its peak 1.59% (VDD) and 1.71% (VSS) at worst | 7.3%; pass; pass; same; 0.83%, 0.86%; 1.34%, 1.41%; 1.59%, 1.71% | 18.0%; pass; pass; same; 0.95%, 1.03%; 1.47%, 1.58%; 1.59%, 1.71% | own checks |
| Sign-off | `SIGNOFF PASS` at the release bars | `SIGNOFF PASS` at both levels, release run 1.1 (6514cb7) | `SIGNOFF PASS` | `SIGNOFF PASS` | release run |

The table below gives the specification's targets with release 1.1's
figures, from the release run 1.1 (runs R6 and T10, commit 6514cb7), and
release 1.0's beside those that changed. Release 1.0 (tag v1.0) came from
one `make signoff JOBS=6 SIGNOFF_FLAGS=--release` from a clean checkout of
commit a89e06f, which reproduced runs R6 and T7 to the last digit
(`runs/records/rel1.0-release-run.rst`); both its levels ended in
`SIGNOFF PASS` at the release bars. The RTL is frozen as of commit 4954fa1
but for the enable-mask copies and the `SKEW` repair of 1.1. Timing at the
SRAM pins, power and IR drop rest on the SRAM's typical-only Liberty view
and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +43.8 ps (the `ctl_busy` output against its 780 ps); top +17.7 ps after the Vt swap on the routed layout (1.0: +6.0 ps); flat +16.4 ps (1.0: +6.0 ps) | R6; T10, 6514cb7 |
| Hold at SS and FF | >= 0 | bank +4.2 ps at FF; top +5.4 ps at FF in both modes (1.0: +2.9 ps), +26.1 ps at SS; flat +2.9 ps at FF in `func` (`scan_in[1]` into `u_egress.entry[195]`), +6.5 ps in `shift` (1.0: +4.2 and +6.5 ps) | R6; T10, 6514cb7 |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T10 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T10 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out (780 ps for `ctl_busy`) | met at every placement: worst input 583.7 ps at SS (`wr_data[8]`, bank 6; 1.0: 596.8 ps), worst output 468.8 ps (`out_valid`, bank 2); input minimum 26.6 ps at FF (`ctl_mask[4]`, bank 7; 1.0: 30.6 ps) | port_budgets on T10 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,073 after synthesis; 32,065 in the final netlist (physical-only cells aside), with 1,739 hold buffers (1.0: 37,914 cells, 6,785 hold buffers) | T10 |
| SLVT share | at most 35% per level | bank 13.8%, top 7.4% of the final cells (1.0: 18.0%) | slvt_share on R6 and T10 |
| DRC, LVS, routing | clean | bank and top: 0 DRC markers beyond a stock block's, LVS clean, 0 router violations | R6; T10 |
| Slew, capacitance | Liberty limits | bank and top clean at SS, TT and FF (sign-off's electrical check); capacitance and fanout clean | R6; T10 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top pass, worst 39.8 ps (1.0: 53.0 ps); sign-off's port skew 17.0 ps (at most 50; 1.0: 47.6 ps) | R6; T10 |
| Power on the workload | | bank 38.4 mW; top 340.6 mW with the eight banks (1.0: 343.9 mW) | R6; T10 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 (the floorplan scripts are unchanged since) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top 823 lines and 264 branches, bank 354 and 70) | coverage in the release run |
| Mutants | 26 of 30, and 14 of 20 in control | default draw (seed 1): top 30 of 30 and 20 of 20, bank 29 of 30 and 18 of 20 (survivors 12, 105 and 106, see Status); seed 2: top 30 of 30 and 15 of 20, bank 30 of 30 and 16 of 20 | seed 1 in the release run; seed 2 at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.51% VDD, 0.55% VSS; top 1.63% and 1.56% at sign-off (the node it gives each bank's current), its own cells 0.83% and 0.90% (1.0: 0.95%, 1.03%); summed 1.34% and 1.45% (1.0: 1.47%, 1.58%) | R6; T10 |
| IR drop with one bank at its peak | 3% summed per rail | within 3% at all eight placements on both rails: worst VDD 1.59% (bank 4 at peak), VSS 1.71% (bank 0), the top at the bank's taps plus the bank's own 0.72% and 0.63% | ir_peak on T10 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,301 scan flops) | scan_shift on R6 and T10 |
| Flat timing across both levels | met, extracted parasitics | met: setup at SS +16.4 ps, hold at FF +2.9 ps in `func` and +6.5 ps in `shift` (1.0: +6.0, +4.2, +6.5 ps) | flat_timing on T10 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | banks' mean register arrival 601.3 to 626.1 ps at SS against the top's 643.2 ps (1.0: 654.2 to 673.7 against 654.2); clk pins within 27.4 ps of one another (1.0: 18.7 ps) | clock_report on T10 |
| Spread of the top's registers | | 626.0 to 668.3 ps at SS (42.4 ps; 1.0: 160.0 ps), port registers 626.3 to 666.2 ps | clock_report on T10 |

## Tools

The project needs these tools on the machine, as installed there:

- `signoff`, the project's sign-off command (`signoff help`). Only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and the ASAP7 platform.
- Verilator (the benches, through `signoff`), Icarus Verilog (the four-state simulation), Python 3.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,

- `signoff run signoff/NAME.toml --only lock,design,bench` for both levels,
- coverage at both levels and the mutants of the top's bench,
- the flow of both levels through placement, `signoff run --early` on both
  placed databases, the floorplan and scan check (`flow/check_floorplan.py`)
  and the four-state simulation.

It passed in 41 minutes (2,475 s) on a clean clone of commit 7e3ec0e with
an empty HOME, run at the lowest priority beside a detailed route of the
top on eight threads, and CI passed it in 930 s on df9a91c, whose flow,
RTL and constraints the release commit 6514cb7 carries (23 minutes on
af59d2b for T9, 25 minutes on a89e06f in release 1.0).

`make signoff` builds both levels to GDS (in the release run 1.1 the bank
took 34 minutes with its views and the top 1 hour 29 minutes on eight threads;
the top's global route takes about 13 minutes and its detailed route 45 to
70), then runs
`signoff run` on the bank and the top and the project's own checks: the sum of
both levels' IR drop (`ir-sum`), the top's drop at its own cells
(`ir-top-cells`), the drop with each bank at its peak in turn (`ir-peak`,
about 40 minutes with 10 GB a net), flat timing (`flat-timing`), the latency report
(`latency-report`), the bank port budgets at all eight placements
(`port-budgets`), clock arrival per level (`clock-report`), the scan shift
simulation (`scan-shift`), the SLVT share, the four-state simulation, the
top's hold buffers by cause (`hold-buffers`, at most 3,000) and the
hand-off package (`handoff`, built from the databases that sign-off read, with
a manifest of every file). The bank's sign-off runs beside the top's flow,
and the own checks run in three groups side by side (IR; flat timing and the
reports on the flat design; the netlist checks), each group's output in
`build/signoff-logs/`; a failing step, or a group that does not reach its
end, fails the target once every group is done. `SIGNOFF_FLAGS=--release`
runs both levels' sign-off at the release bars. The release run 1.1 took
4 hours 7 minutes from a clean checkout with `JOBS=8` (the top's sign-off
1 hour 34 minutes). The project's own checks are also run by hand where
they are not steps of `make signoff`: `checks/level_views.tcl` writes a
level's netlist and placement-estimate parasitics from a database, for the
flat checks before routing (run at commit 4d70feb on the bank's tree
database, passing); `flow/scripts/clock_picture.py` draws
`runs/pictures/cre_top_clock.png` and `flow/scripts/layout_picture.py` the
layout pictures, from the release run's databases. Each of these is also a target of its own, as is
`make pin-order` (`doc/pins/`, generated). Other targets:
`make bench`, `make coverage`, `make mutants`, `make model`, `make vectors`,
and the flow stages in `flow/flow.mk`.

## Layout

| Path | Contents |
|---|---|
| `CHANGES.md` | what each release contains |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the SRAM model |
| `model/` | the Python reference model and the rumur models |
| `tests/` | reference vectors (`tests/cases/`), unit tests of the lane and the bank, the four-state bench and the planted faults of the sign-off configurations (`tests/faults/`) |
| `constraints/` | SDC of each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and the project's hook scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the run table, run records, layout pictures and short excerpts of the own checks' results (`runs/reports/`) |

## Status

Figures in this section come from the release run 1.1 of commit 6514cb7
unless another run is named.

Closed:

- Specification, interface specification (with the bank port budgets and
  their measured figures), integration notes and the review table (`doc/`),
  the reference model and the two rumur models.
- RTL of both levels at full size (four lanes), frozen as of commit 4954fa1
  but for two changes of 1.1: the enable-mask copies of the source ports,
  and the `SKEW` read, which returns the larger of the stored `MAX` and
  `CURRENT` as `MAX` (commit f9950bb). The bench has twelve runs at each
  level, all passing, with the throughput goals met, 100% line and branch
  coverage and the mutant bars met. The top's `+test=regs` checks the
  back-to-back `SKEW` reads that fail on the RTL before the repair, and
  ends with each enabled source in turn alone 3 chunks behind and then
  alone 5 chunks ahead of the others under the masks 0xFF, 0xF0 and 0x0F,
  with `SKEW` read exactly each time. With that case, `signoff run
  signoff/cre_top.toml --only lock,design,bench,coverage,mutants` passes at
  commit ed5aa79: twelve runs, 100% of 823 lines and 264 branches, mutants
  30 of 30 and 20 of 20 at seed 1. The same bench passes `signoff run
  --only gatesim` at 7e3ec0e, all 24 runs from three random starts and from
  all ones, on the top's synthesised and final netlists of release 1.1,
  rebuilt by `make top-route` from the flow, RTL and constraints of
  6514cb7; that rebuild repeated T10's global-route gate (setup +0.2 ps,
  hold 15.0 ps) and its Vt swap (40 swaps, setup +15.1 ps) to the last
  digit.
- The fault `skew_low_half` of the top's configuration plants a final
  compare of the `SKEW` spread that takes its least count from sources 0
  to 3 alone; the main bench's `regs` run fails on it (`signoff run --only
  faults` at ed5aa79: 1 of 1). With each of the twelve changes that give a
  compare of the spread the same input on both arms planted, the main
  bench fails (`runs/records/c2-skew-compare-mutants.rst`, a probe by hand
  at ed5aa79).
- Release 1.0 (tag v1.0): one `make signoff JOBS=6 SIGNOFF_FLAGS=--release`
  from a clean checkout of a89e06f ran every step in one go and passed
  (`runs/records/rel1.0-release-run.rst`).
- Release 1.1: one `make signoff JOBS=8 SIGNOFF_FLAGS=--release` from a
  clean checkout of 6514cb7 ran every step in one go
  (`runs/records/rel1.1-release-run.rst`): both levels `SIGNOFF PASS` at
  the release bars, every own check passing, the hand-off built. A second
  run on the same layout recorded the figures (`signoff run --record
  --only ...`, since `--release --record` together is refused) in
  `runs/signoff.csv`.
  - `cre_bank`: 28 checks, equal to R6 (built with `ctl_busy`'s own output
    budget of 780 ps, interface specification, Bank port budgets).
  - `cre_top`: 29 checks, run T10, among them setup and hold at every
    corner in both modes (+17.7 ps and +5.4 ps), clock slew and the port
    registers' skew, slew and load, the IR drop (1.63% and 1.56%), power
    (340.6 mW), cell area (4,453.6 um2), DRC, LVS and routing.
  - The release's targets met: the spread of the top's registers at SS and
    FF, the port registers, the banks at FF, the hold buffers, setup after
    the Vt swap, hold at both levels, the input maximum and output budgets
    with their spare, cell area, power, and everything that 1.0 met.
- The top's clock plan (specification, Clocks), reviewed three times (R-21
  to R-29, R-30 to R-41 once amended, R-42 to R-49 once amended again,
  `doc/design_review.rst`), built in runs T8, T9 and T10: a trunk and
  one-dimensional H-tree, the banks' branches and eight register taps, with
  padding to one goal after the tree and the taps and banks trimmed again
  on the global route; the row C register taps hang below their bank's far
  buffer; the scan order follows the clock leaves.
- Timing closure at the top: the bank's budget views keep 10 ps to spare
  in every port budget, every net over 55% of its slew limit on the global
  route is buffered, the top's estimates use per-layer RC fitted to an
  extracted layout (`flow/scripts/fit_layer_rc.py`), hold repair may use
  the HB delay cells, and a Vt swap on the routed layout
  (`flow/scripts/top_vt_eco.tcl`, same cell layouts, no rewiring) closes
  the last setup and hold misses: in T10 setup from -66.9 to +15.1 ps with
  40 swaps, and a hold miss at FF from -2.5 to +5.3 ps with a register
  swap and two clock buffers taken to SLVT.
- The top's grid is sized for one bank at its peak: M8 and M9 straps of
  1.8 um every 5.6 um, and a second M7 set over row A and bank 5.
- Own checks, steps of `make signoff`, all passing in the release run:
  flat timing, latency report, the bank port budgets at all eight
  placements, clock report, scan shift through all 13 chains, SLVT share,
  hold buffers by cause (`checks/hold_buffers.py`), the top's drop at its
  own cells, the drop summed over both levels, the peak case at all eight
  placements and the four-state simulation; the floorplan check passes in
  CI.

Open:

- Four targets of release 1.1 are missed in its release run (table above)
  and stay open with their best figure and cause; release 1.1 is tagged
  v1.1 at 6514cb7 with them open:
  - the banks against the top's mean within 20 ps at SS and FF. Three
    attempts each missed it at one corner: T8 bank 7 +22.6 ps at FF (the
    best figure), T9 +35.8 ps at FF, T10 bank 6 -41.9 ps and bank 7
    -21.5 ps at SS. A lead made with padding moves a bank by x at SS and
    about 0.59 x at FF, and row C's branches cross row B in wire that does
    not scale with the corner, so a lead that brings row C in at FF
    overshoots at SS (review R-42). In T10 bank 6 also came about 20 ps
    earlier than bank 7 once routed, where the global route read 6 ps; that
    difference was not traced;
  - the bank input minimum with 10 ps to spare at FF, in all three
    attempts: T8 28.2 ps, T9 34.8 ps (bank 7 `scan_in[1]`, the best
    figure), T10 26.6 ps (bank 7 `ctl_mask[4]`). In T10 the pin is driven
    by bank 7's mask register in the crossbar, which the row C 1 tap clocks
    about 29 ps before bank 7's registers' mean at FF (a probe of the
    flat design, outside the checks); the 25 ps budget itself holds;
  - setup at SS before the routed Vt swap, at least -15 ps: T10 -66.9 ps
    (`core_rst_n` into `u_xbar.g_bank_ctl[6].source_mask[7]`, a register
    of the row C 0 tap), where its global route read +0.2 ps (T8 -17.9 ps,
    T9 -6.5 ps, which met it). The Vt swap took it to +15.1 ps. Why the
    path lost 67 ps from the global route to the routed layout was not
    traced;
  - hold at FF of at least 4 ps flat: T10 +2.9 ps in `func` (T9 +4.2 ps).
    The Vt swap judges its 4 ps floor on the top alone, where the same path
    (`scan_in[1]` into `u_egress.entry[195]` SI) reads +5.1 ps; flat, the
    register's clock comes 2.2 ps differently.
- Thin margins, all passing: hold at FF +5.4 ps at the top and +4.2 ps in
  the bank against the 4 ps target; setup at the top rests on the Vt swap
  after routing.
- Nine BUFx2 buffers of the top (`place23710`, `place23750`,
  `place23755`, `place23759`, `place23762`, `place23766`, `place23770`,
  `place23772`, `place23776`) drive nothing in the final layout. They are
  already unloaded after the global placement stage, whose hook repairs the
  netlist and then stitches the scan chains; for `place23710` the load that
  went was a scan flop's SI, and the others were not traced. They cost area
  and leakage only; taking them out needs a new run of the top from
  placement. The latency report lists the one that its traces reach.
- Mutant survivors without a better test: the bank's draw at seed 1
  leaves 12 (`lane_valid_q[5]` left out of `pipeline_busy`), 105
  (`read_enable_q` without reset) and 106 (`pipeline_busy` left out of
  `ctl_busy`), and seed 2 leaves those that `runs/records/c1-coverage-and-mutants.rst`
  lists; that record gives for each why no port of the top changes or only
  `ctl_busy` does. Both draws meet the bars.
- Scripts outside the flow and CI, kept in the tree:
  `flow/scripts/top_timing_eco.tcl` (a repair with incremental routing,
  out of the flow since 62424f5; it last ran in the flow at dde7552), and
  the hand-run checks and pictures named under Use.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,073 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
