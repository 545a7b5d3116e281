# Changes

## 1.1

Release 1.1 replaces the top's clock tree with a distribution planned from
the floorplan, and takes back the hold buffers, the area and the margin that
the skew of 1.0's tree cost. The function does not change. Its figures come
from the release run 1.1, one `make signoff JOBS=8 SIGNOFF_FLAGS=--release`
from a clean checkout of commit b212c8e (record
`runs/records/rel1.1-release-run.rst`), whose top equals run T9
(`runs/records/t9-top-tap-trim-leads-spare.rst`); the first build of the
plan is run T8 (`runs/records/t8-top-planned-clock.rst`). Both levels end
in `SIGNOFF PASS` at the release bars. Three of the release's own targets
are missed and stay open (README, Status): the spread of the top's
registers at FF (72.3 ps against 60), banks 6 and 7 against the top's mean
at FF (+29.6 and +35.8 ps against 20), and bank 7's `scan_in[1]` minimum
(34.8 ps against 35).

| Figure (top) | 1.0 | 1.1 |
|---|---|---|
| Spread of the top's own registers, SS / FF | 160.0 / 120.7 ps | 76.2 / 72.3 ps |
| Port registers from their mean, SS / FF | 70.1 / 50.1 ps | 31.8 / 32.7 ps |
| Sign-off's port skew | 47.6 ps | 28.0 ps |
| Banks' mean arrival against the top's, SS / FF | up to +19.5 / +26.6 ps | -16.3 to +15.8 / -2.6 to +35.8 ps |
| Hold buffers (input port, scan hop, bank edge, other) | 6,785 (4,208, 1,610, 949, 18) | 1,750 (1,089, 115, 535, 11) |
| Setup at SS before / after the routed Vt swap | -61.2 / +6.0 ps | -6.5 / +16.9 ps |
| Hold at FF, top (sign-off) and flat | +2.9 ps, +4.2 ps | +5.0 ps, +4.2 ps |
| Least room in a bank input budget, SS / input minimum at FF | 3.2 ps / 30.6 ps | 18.8 ps / 34.8 ps |
| Cell area, cells | 4,852.9 um2, 37,914 | 4,406.4 um2, 31,582 |
| Workload power | 343.95 mW | 340.5 mW |
| SLVT share | 18.0% | 7.3% |

What changed:

- The top's clock (specification, Clocks, "Clock distribution of the top";
  reviewed as R-21 to R-29 and, once amended, R-30 to R-41 in
  `doc/design_review.rst`): a trunk from the `clk` pin to the root of a
  one-dimensional H-tree in the band, four column points at equal buffered
  length, the banks' branches from those points, eight register taps with
  the tree builder only below each, and padding to one goal after the tree
  (`flow/scripts/top_clock_plan.tcl`, `flow/scripts/top_clock_balance.tcl`).
  It replaces `flow/scripts/top_bank_clock.tcl` and its corrective rules
  (far-load buffers, leaf padding, padding at the tree's root). The banks
  aim 20 ps before the goal at SS and the row C taps 36 ps, so that both
  corners centre on the top's mean and the row C taps, whose feed crosses
  row B, keep trims to give back.
- On the global route the register taps and the banks' pins are trimmed
  again in one incremental route; a bank later than its padding can give
  back moves the others and the four register hubs instead
  (`top_post_grt.tcl`).
- The scan chains are linked again after the tree in the order of the clock
  leaves, latest first, each ending on the flop nearest its exit
  (`flow/scripts/scan_leaf_order.tcl`).
- Hold repair may take the delay cells HB1xp67 to HB4xp67 (RVT).
- The bank's budget views keep 10 ps to spare in every port budget, and the
  routed Vt swap reads them as the repairs do; its margins are the
  release's targets (setup 15 ps at SS, hold floor 4 ps at FF).
- RTL: each source port takes its enable from its own copy of its
  `CTRL.MASK` bit, loaded by the same write in the same cycle and asserted
  equal to it; `CTRL` still reads back the original. The reason is T7's
  worst setup path at SS before the Vt swap (-61.2 ps, `u_regs.mask[0]` to
  `g_port[0].u_port.finish_index[4]`, a 430 um broadcast into about 100
  registers per port). The locked bench passes unchanged, with 100% line and
  branch coverage and the mutants' default draw at 30 of 30 and 20 of 20.
- `checks/hold_buffers.py` (`make hold-buffers`, a step of `make signoff`)
  counts the top's hold buffers by cause, at most 3,000.
- `checks/slvt_share.py` reports utilization from standard cells and macros
  alone, with the physical-only cells in a column of their own.
- `signoff/cre_top.toml` adds the goals `cell_area_um2` (at most 4,500) and
  `power_mw` (at most 343.9).

## 1.0

The first release. Its figures come from one `make signoff JOBS=6
SIGNOFF_FLAGS=--release` from a clean checkout of commit a89e06f (run 1.0 in
`runs/runs.rst`, record `runs/records/rel1.0-release-run.rst`); the release
commit adds only documents to it (this file, the README, `doc/` and
`runs/`). What it contains:

- RTL of both levels at full size: `cre_bank` (four reduce lanes, the write
  and read sides, eight two-port SRAMs) and `cre_top` (ingress with the
  alignment window, the crossbar with one control register beside each bank,
  the egress, the APB registers, the reset synchronizers), frozen as of
  commit 4954fa1; after it only assertion qualifiers changed, each for a
  failing gate-level run.
- The self-checking bench at both levels (twelve runs each), the Python
  reference model with its vectors (`tests/cases/`), unit tests of the lane
  and the bank, and the rumur models of the credit protocol and the
  alignment pipeline.
- SDC of both levels in the `func` and `shift` modes, with the bank port
  budgets of the interface specification (600 ps in the top, `ctl_busy` 780
  ps).
- The physical flow of both levels on OpenROAD-flow-scripts: the bank
  (scan insertion by script, clock gates on the register tree, an SRAM macro
  grid), and the L-shaped top (floorplan and pin order generated from the
  banks' pins, placement regions for the crossbar's per-row and per-bank
  registers, a clock tree with the banks' clk pins balanced against their
  insertion delay at the tree and again on the global route, far register
  loads buffered, slew repair at global route with a 45% margin, an M7 to
  M9 grid sized for one bank at its peak, and a Vt swap on the routed layout
  as a scripted ECO stage).
- Sign-off: `SIGNOFF PASS` at both levels at the release bars, with nothing
  in `signoff/pending` (figures in the README).
- The project's own checks, each seen to fail on a bad input: flat timing
  across both levels, the latency report, the bank port budgets at all eight
  placements, the clock report per level, the scan shift simulation, the
  SLVT share, the four-state simulation, the IR drop summed over both
  levels, the top's drop at its own cells and the peak case at each bank.
- `make handoff`: databases, GDS (the top's with the banks merged), LEF,
  Liberty per corner, netlists, SPEF per corner, SDC per mode, the pin order
  and budgets, the flat timing and latency reports, and a manifest with the
  target, commit and checksum of every file.
- Documents: the specification, the interface specification (pin order,
  port budgets with the figures measured at all eight placements), the
  integration notes and the design review table.

Known limits of 1.0, all passing:

- Timing at the SRAM pins, power and IR drop rest on the SRAM's
  typical-only view and are estimates; the bump pitch (40 um a rail) is an
  assumption.
- Thin margins (README, Status): the port registers' skew to their mean is
  47.6 ps at FF against 50 ps; the top's own registers spread over 160 ps
  at SS; bank 6's `wr_data[325]` arrives 3.2 ps inside its 600 ps budget;
  setup at the top (+6.0 ps) rests on the Vt swap after routing.
- Mutant survivors without a better test (README, Status), with both draws
  over the bars.
- The cell counts exceed the requirements' estimates (specification, Size).
