# Sycorax-CRE

Sycorax-CRE is the BF16 all-reduce engine of the training chiplet. It takes one
buffer from each of eight sources (seven peer dies and its own), adds them
element by element and sends the reduced buffer out in chunk order. It is built
in ASAP7 for a 1.0 GHz core clock as eight instances of one hardened bank
partition (`cre_bank`, eight two-port SRAMs each) around a crossbar in an
L-shaped top (`cre_top`).

![cre_top after routing, release run 1.1 (run T9)](runs/pictures/cre_top_final.png)

![cre_top's clock distribution in the release run 1.1 (run T9): trunk and H-tree (black), bank branches (red), padding (orange), taps (squares) and the trees below them](runs/pictures/cre_top_clock.png)

## Targets and results

Release 1.1 replaces the top's clock tree with a distribution planned from
the floorplan (specification, Clocks) and gives each source port a copy of
the enable mask (`CHANGES.md`). Its figures come from the release run 1.1,
one `make signoff JOBS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
commit b212c8e, in one go (4 hours 38 minutes on the 15-core machine; record
`runs/records/rel1.1-release-run.rst`). It rebuilt both levels from the
committed files: the bank equals R6 and the top equals run T9 (record
`runs/records/t9-top-tap-trim-leads-spare.rst`), figure for figure, so the
table names those runs. Both levels end in `SIGNOFF PASS` at the release
bars (the bank 28 checks, the top 29; nothing in `signoff/pending`) and
every own check passes. Three of the release's own targets are missed and
stay open (Status): the spread at FF, banks 6 and 7 at FF, and 0.2 ps of
the 10 ps spare in one bank input's minimum.

| Target (release 1.1) | Specification | 1.1 (T9, release run) | 1.0 (T7) | Check |
|---|---|---|---|---|
| Spread of the top's own registers | at most 80 ps at SS, 60 ps at FF | 76.2 ps at SS (580.2 to 656.4); missed at FF: 72.3 ps, the row C 1 tap 49.4 ps after the top's mean (the global route read it +2.7 ps after its trim) | 160.0 ps, 120.7 ps | clock_report |
| Port registers from their mean | at most 35 ps at SS and FF | 31.8 ps at SS (mean 600.2, 578.9 to 632.0), 32.7 ps at FF; sign-off's port skew 28.0 ps (at most 50) | 70.1 ps, 50.1 ps | clock_report |
| Banks' mean register arrival against the top's | within 20 ps at SS and FF | SS -16.3 to +15.8 ps; missed at FF: -2.6 to +35.8 ps, banks 6 and 7 +29.6 and +35.8 (row C, whose branch crosses row B) | SS up to +19.5 ps, FF up to +26.6 ps | clock_report |
| Hold buffers at the top | at most 3,000 | 1,750 (1,618 after the tree); by cause 1,089 input port, 115 scan hop, 535 bank edge, 11 other | 6,785 (4,208, 1,610, 949, 18) | hold_buffers |
| Setup at SS, routed and extracted | at least -15 ps before the routed ECO, +15 ps after | -6.5 ps before (`core_rst_n` into a port register of source 7); +16.9 ps in sign-off after 37 Vt swaps (the flow's own extraction +15.4); flat +16.9 ps | -61.2 ps, +6.0 ps | the ECO stage; sign-off; flat_timing |
| Hold at FF | at least +4 ps at both levels and flat | top +5.0 ps in sign-off, both modes; flat +4.2 ps in `func` (inside bank 0, the bank's own path), +5.0 ps in `shift`; bank +4.2 ps | +2.9 ps, +4.2 ps | sign-off; flat_timing; R6 |
| Bank port budgets | met with 10 ps to spare at every placement | input maximum 581.2 ps at SS (bank 6 `wr_addr[36]`, 18.8 ps to spare), outputs 460.2 ps at most (bank 2 `out_valid`); missed by 0.2 ps: input minimum 34.8 ps at FF (bank 7 `scan_in[1]`) against 25 + 10 | 3.2 ps to spare, 30.6 ps | port_budgets |
| Top cell area | at most 4,500 um2 | 4,406.4 um2, 31,582 cells | 4,852.9 um2, 37,914 cells | slvt_share; sign-off goal |
| Workload power | at most 343.9 mW | 340.5 mW | 343.95 mW | sign-off goal |
| SLVT share, scan shift, four-state, latency, IR | as in 1.0 | 7.3%; 9 top chains (38,301 scan flops) and 4 bank chains pass; pass; 5 cycles at every bank and 4 to egress; the top's own cells 0.83% and 0.86%, summed 1.34% and 1.41%, with one bank at its peak 1.59% (VDD) and 1.71% (VSS) at worst | 18.0%; pass; pass; same; 0.95%, 1.03%; 1.47%, 1.58%; 1.59%, 1.71% | own checks |
| Sign-off | `SIGNOFF PASS` at the release bars | SIGNOFF_FIG | `SIGNOFF PASS` | release run |

The table below gives the specification's targets with release 1.1's
figures, from the release run 1.1 (runs R6 and T9, flow at b212c8e), and
release 1.0's beside those that changed. Release 1.0 (tag v1.0) came from
one `make signoff JOBS=6 SIGNOFF_FLAGS=--release` from a clean checkout of
commit a89e06f, which reproduced runs R6 and T7 to the last digit
(`runs/records/rel1.0-release-run.rst`); both its levels ended in
`SIGNOFF PASS` at the release bars. The RTL is frozen as of commit 4954fa1
but for the enable-mask copies of 1.1. Timing at the SRAM pins, power and IR
drop rest on the SRAM's typical-only Liberty view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 1.0 GHz, WNS >= 0 | bank +43.8 ps (the `ctl_busy` output against its 780 ps); top +16.9 ps after the Vt swap on the routed layout (1.0: +6.0 ps); flat +16.9 ps (1.0: +6.0 ps) | R6; T9, b212c8e |
| Hold at SS and FF | >= 0 | bank +4.2 ps at FF; top +5.0 ps at FF in both modes (1.0: +2.9 ps), +14.1 ps at SS; flat +4.2 ps at FF in `func` (inside bank 0, an SRAM's write-data pin), +5.0 ps in `shift` (1.0: +6.5 ps) | R6; T9, b212c8e |
| Egress throughput | >= 995 beats per 1,000 cycles | 1,000 | bench `workload` |
| Ingress throughput | >= 7,960 beats per 1,000 cycles | 8,000 | bench `workload` |
| Source port to SRAM write | 5 cycles at every bank | 5 from every source to all eight banks | latency report on T9 |
| Bank output to egress port | at most 4 cycles | 4 from every bank | latency report on T9 |
| Bank port budgets at all eight placements | 600 ps in, 25 ps min, 600 ps out (780 ps for `ctl_busy`) | met at every placement: worst input 581.2 ps at SS (`wr_addr[36]`, bank 6; 1.0: 596.8 ps), worst output 460.2 ps (`out_valid`, bank 2); input minimum 34.8 ps at FF (`scan_in[1]`, bank 7; 1.0: 30.6 ps) | port_budgets on T9 |
| Cells per bank | about 21,000 | 25,016 at four lanes (15,039 at two) | R4 |
| Cells at the top | about 13,000 | 19,108 after synthesis; 31,582 in the final netlist (physical-only cells aside), with 1,750 hold buffers (1.0: 37,914 cells, 6,785 hold buffers) | T9 |
| SLVT share | at most 35% per level | bank 13.8%, top 7.3% of the final cells (1.0: 18.0%) | slvt_share on R6 and T9 |
| DRC, LVS, routing | clean | bank and top: 0 DRC markers beyond a stock block's, LVS clean, 0 router violations | R6; T9 |
| Slew, capacitance | Liberty limits | bank and top clean at SS, TT and FF (sign-off's electrical check); capacitance and fanout clean | R6; T9 |
| Clock slew at the clock pins | 60 ps at TT | bank pass; top pass, worst 42.1 ps (1.0: 53.0 ps); sign-off's port skew 28.0 ps (at most 50; 1.0: 47.6 ps) | R6; T9 |
| Power on the workload | | bank 38.4 mW; top 340.5 mW with the eight banks (1.0: 343.9 mW) | R6; T9 |
| Bank outline | 3:2 at 54% | 126.056 x 84.941 um (10,707 um2 of die) | R4 |
| Top outline | L in a 4:3 box, notch 40% x 45% | 536.382 x 402.300 um, notch empty on every layer | T2 (the floorplan scripts are unchanged since) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top 811 lines and 256 branches, bank 354 and 70) | coverage in the release run (the same at 6f1e688) |
| Mutants | 26 of 30, and 14 of 20 in control | default draw (seed 1): top 30 of 30 and 20 of 20, bank 29 of 30 and 18 of 20 (survivors 12, 105 and 106, see Status); seed 2: top 30 of 30 and 15 of 20, bank 30 of 30 and 16 of 20 | seed 1 in the release run; seed 2 at 6f1e688 |
| Static IR drop | bank 1.0%, top 2.0% per rail, 3% summed | bank 0.51% VDD, 0.55% VSS; top 1.63% at sign-off (the node it gives each bank's current), its own cells 0.83% and 0.86% (1.0: 0.95%, 1.03%); summed 1.34% and 1.41% (1.0: 1.47%, 1.58%) | R6; T9 |
| IR drop with one bank at its peak | 3% summed per rail | within 3% at all eight placements on both rails: worst VDD 1.59% (bank 4 at peak), VSS 1.71% (bank 0), the top at the bank's taps plus the bank's own 0.72% and 0.63% (1.0: the same to the hundredth) | ir_peak on T9 |
| Scan shift through every chain | every chain | 4 bank chains, 9 top chains (38,301 scan flops) | scan_shift on R6 and T9 |
| Flat timing across both levels | met, extracted parasitics | met: setup at SS +16.9 ps, hold at FF +4.2 ps in `func` and +5.0 ps in `shift` (1.0: +6.0, +4.2, +6.5 ps) | flat_timing on T9 |
| Banks' clk pins against the top's mean arrival less the bank's insertion | within the port budgets | banks' mean register arrival 587.7 to 619.8 ps at SS against the top's 604.0 ps (1.0: 654.2 to 673.7 against 654.2); clk pins within 30.9 ps of one another (1.0: 18.7 ps) | clock_report on T9 |
| Spread of the top's registers | | 580.2 to 656.4 ps at SS (76.2 ps; 1.0: 160.0 ps), port registers 578.9 to 632.0 ps | clock_report on T9 |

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

It passed in 23 minutes on a clean clone of commit af59d2b (empty HOME),
the release commit b212c8e with documents on top (18 minutes on 786d6b3
for T8, 25 minutes on a89e06f in release 1.0).

`make signoff` builds both levels to GDS (in the release run 1.1 the bank
took 35 minutes with its views and the top 1 hour 50 minutes on eight threads,
each beside other work; the top's global route takes about 14 minutes and
its detailed route 45 to 65), then runs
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
4 hours 38 minutes from a clean checkout with `JOBS=8` (the top's sign-off
1 hour 41 minutes). Each of these is also a target of its own, as is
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
- Release 1.0: one `make signoff JOBS=6 SIGNOFF_FLAGS=--release` from a
  clean checkout of a89e06f ran every step in one go and passed (5 hours 32 minutes;
  `runs/records/rel1.0-release-run.rst`).
- `cre_bank`: `SIGNOFF PASS` at the release bars in the release run, equal
  to R6 (flow and sign-off at 9de9fa8, recorded in `runs/signoff.csv`),
  built with `ctl_busy`'s own output budget of 780 ps (interface
  specification, Bank port budgets).
- `cre_top`: `SIGNOFF PASS` at the release bars in the release run, equal
  to T7 (flow at fc36f3c, sign-off at 4371390, recorded in
  `runs/signoff.csv`): 29 checks pass, among them setup and hold at every
  corner in both modes (+6.0 ps and +2.9 ps), clock slew and the port
  registers' skew, slew and load, the IR drop (1.63% and 1.56%), power,
  DRC, LVS and routing.
- Timing closure at the top: the bank's fast view carries each output's
  earliest path, every net over 55% of its slew limit on the global route is
  buffered with a 45% slew margin (a bank input from 95 ps), the top's
  estimates use per-layer RC fitted to the extracted T4 layout
  (`flow/scripts/fit_layer_rc.py`), the banks' clk pins are balanced again
  on the global route, and a Vt swap on the routed layout
  (`flow/scripts/top_vt_eco.tcl`, same cell layouts, no rewiring) closes
  the last setup and hold misses against the true views (T7: from -61.2 to
  +5.0 ps of setup with 16 swaps).
- The top's grid is sized for one bank at its peak: M8 and M9 straps of
  1.8 um every 5.6 um, and a second M7 set over row A and bank 5.
- Own checks on T7, and again in the release run with the same figures:
  flat timing (setup +6.0 ps at SS, hold +4.2 ps at FF), latency report,
  the bank port budgets at all eight placements, scan shift through all 13
  chains, SLVT share (18.0%), clock report, the top's drop at its own cells
  (0.95% and 1.03%), the drop summed over both levels (1.47% and 1.58%),
  the peak case at all eight placements (1.71% at worst) and the four-state
  simulation pass; the floorplan check passes in CI. The release run's
  `make handoff` built the package from the databases its sign-off read
  (35 files in its manifest, commit a89e06f).

- Release 1.1 (`CHANGES.md`): the top's clock plan in the specification,
  reviewed twice (R-21 to R-29, and R-30 to R-41 once amended,
  `doc/design_review.rst`), built in runs T8 and T9 with the scan order by
  leaves, the HB delay cells for hold repair, the taps trimmed again on the
  global route, the budget views' 10 ps spare and the enable-mask copies
  (the locked bench passes unchanged, coverage 100% and 100%, mutants 30 of
  30 and 20 of 20 at seed 1). Its release run, one `make signoff JOBS=8
  SIGNOFF_FLAGS=--release` from a clean checkout of b212c8e, ran every step
  in one go: both levels `SIGNOFF PASS` at the release bars, every own check
  passing, the hand-off built (`runs/records/rel1.1-release-run.rst`). Its
  figures equal those of R6 and T9. Met: the spread at SS, the port
  registers, the banks at SS, the hold buffers, setup before and after the
  Vt swap, hold, the input maximum and output budgets with their spare, cell
  area, power, and everything that 1.0 met.
- `checks/hold_buffers.py` counts the top's hold buffers by cause and is a
  step of `make signoff`; `checks/slvt_share.py` gives utilization from the
  standard cells and macros alone.

Open:

- Three targets of release 1.1 are missed in its release run (table
  above), each after two attempts (T8, T9), and stay open with their best
  figure. Release 1.1 is not tagged until a third attempt has been made on
  them; tag v1.0 stays the last tag:
  - the spread of the top's registers at FF, 72.3 ps against 60 (T8:
    55.0 ps, which met it): the row C 1 tap came 45.7 ps (SS) and 49.4 ps
    (FF) after the top's mean once routed, where its global route read
    +2.7 ps after the trim. Its feed and row C 0's are alike in sign-off's
    extraction (32 fF, about 3 kohm), so the cause lies below the feed and
    was not found; feeding the row C taps from their bank's branch beside
    row C is the next change;
  - the banks against the top's mean at FF: banks 6 and 7 +29.6 and
    +35.8 ps against 20 (T8: bank 7 +22.6 ps). Their branch crosses row B,
    whose wire does not get faster at FF, so they come 20 ps later at FF
    than at SS against the top, the other banks 12 to 14 ps; a lead by row,
    taken at both corners, is the next change (review R-30);
  - the input minimum at FF with 10 ps to spare: bank 7's `scan_in[1]` has
    34.8 ps against 35, the latest bank's scan hop (T8: 28.2 ps).
- Thin margins in release 1.1, all passing: hold at FF +5.0 ps at the top
  and +4.2 ps flat (inside bank 0) against the 4 ps target; setup at the top
  rests on the Vt swap after routing (-6.5 ps before it, +16.9 ps after).
- Mutant survivors without a better test: the bank's draw at seed 1
  leaves 12 (`lane_valid_q[5]` left out of `pipeline_busy`), 105
  (`read_enable_q` without reset) and 106 (`pipeline_busy` left out of
  `ctl_busy`), and seed 2 leaves those that `runs/records/c1-coverage-and-mutants.rst`
  lists; that record gives for each why no port of the top changes or only
  `ctl_busy` does. Both draws meet the bars.
- The top's own registers spread over 160.0 ps at SS (T6: 113.5 ps). A
  probe of T7's routed layout at SS (outside the repository's checks) read
  the cause: the leaves at the band's far west get the clock late
  (`clknet_leaf_33_clk`, its buffer at (83.9, 229.0) um, reached at 687.7
  ps, and `clknet_leaf_37_clk` at 678.3 ps, against 561.1 ps at the
  earliest leaf, `clknet_leaf_197_clk` at (243.2, 115.8) um), as the tree
  builder's upper levels do not balance the reach from the clk pin on the
  notch edge; and the buffer that the 50 um far-load rule puts ahead of a
  far register adds its own delay (about 27 ps) to it, so that
  `u_xbar.row_data[132]` behind `clknet_leaf_33_clk` is the latest register
  at 754.0 ps. The timing checks count this skew and pass; a fix (balancing
  the band's far leaves, or taking the far-register buffer from the leaf's
  parent net) needs a new run of the top and is not in 1.0.

The cell counts exceed the requirements' estimates (25,016 per bank against
about 21,000, 19,064 at the top against about 13,000); the specification's
Size section says where the cells are. The locked limits allow 42,000 and
26,000 cells, so the size check passes.
