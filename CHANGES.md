# Changes

## After 1.1 (not released)

- Tests only; the RTL, constraints and flow are those of 1.1. The top's
  bench (`tb/cre_top_tb.sv`) ends its `+test=regs` with each enabled source
  in turn alone 3 chunks behind and then alone 5 chunks ahead of the others
  under the masks 0xFF, 0xF0 and 0x0F, and `SKEW` must read the spread
  exactly each time. Its earlier `SKEW` cases all had source 0 leading and
  source 1 among those behind, so it could not tell a spread that takes its
  least or most advanced source from one half of the compare tree. The
  top's sign-off configuration plants such a spread (fault `skew_low_half`),
  on which the bench must fail.

## 1.1

Release 1.1 replaces the top's clock tree with a distribution planned from
the floorplan, and takes back the hold buffers, the area and the margin that
the skew of 1.0's tree cost. The function does not change but for the
`SKEW` read's repair. Its figures come from the release run 1.1, one
`make signoff JOBS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
commit 6514cb7 (record `runs/records/rel1.1-release-run.rst`), whose top is
run T10 (`runs/records/t10-row-c-shared-crossing-scan-pins.rst`); the
plan's earlier builds are runs T8 and T9, the latter also built by a first
release run of b212c8e (`runs/records/rel1.1-first-release-run.rst`). Both
levels end in `SIGNOFF PASS` at the release bars. Four of the release's
own targets are missed and stay open (README, Status): the banks against
the top's mean at SS (bank 6 -41.9 ps against 20), setup before the routed
Vt swap (-66.9 ps against -15), the flat hold at FF (+2.9 ps against 4) and
the input minimum's 10 ps spare (bank 7's `ctl_mask[4]`, 26.6 ps against
35).

| Figure (top) | 1.0 | 1.1 |
|---|---|---|
| Spread of the top's own registers, SS / FF | 160.0 / 120.7 ps | 42.4 / 39.7 ps |
| Port registers from their mean, SS / FF | 70.1 / 50.1 ps | 32.0 / 28.4 ps |
| Sign-off's port skew | 47.6 ps | 17.0 ps |
| Banks' mean arrival against the top's, SS / FF | up to +19.5 / +26.6 ps | -41.9 to -17.1 / -8.8 to +2.9 ps |
| Hold buffers (input port, scan hop, bank edge, other) | 6,785 (4,208, 1,610, 949, 18) | 1,739 (1,171, 129, 409, 30) |
| Setup at SS before / after the routed Vt swap | -61.2 / +6.0 ps | -66.9 / +17.7 ps |
| Hold at FF, top (sign-off) and flat | +2.9 ps, +4.2 ps | +5.4 ps, +2.9 ps |
| Least room in a bank input budget, SS / input minimum at FF | 3.2 ps / 30.6 ps | 16.3 ps / 26.6 ps |
| Cell area, cells | 4,852.9 um2, 37,914 | 4,453.6 um2, 32,065 |
| Workload power | 343.95 mW | 340.6 mW |
| SLVT share | 18.0% | 7.4% |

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
  aim 20 ps before the goal at SS, so that both corners centre on the top's
  mean. The row C register taps hang below the far buffer of their row C
  bank and share its crossing of row B, and row C's banks aim a further
  21 ps early after the tree and 12 ps on the global route, since their
  crossing is wire that does not get faster at FF.
- On the global route the banks' pins and then the register taps are
  trimmed again in one incremental route; a bank later than its padding can
  give back moves the others and the four register hubs instead, and a row
  C tap follows its bank's padding (`top_post_grt.tcl`).
- The top's flops join the scan chain of the bank whose `scan_in[0]` pin
  is nearest, no longer the bank's centre (`flow/scripts/scan_stitch.tcl`),
  and the chains are linked again after the tree in the order of the clock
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
- RTL: a `SKEW` read returns the larger of the stored `MAX` and `CURRENT`
  as `MAX`. The stored `MAX` follows `CURRENT` one edge late, so a read at
  the edge after `CURRENT` stepped returned `MAX` one below it (about one
  read in 120 when read back to back across chunk boundaries). The bench's
  `+test=regs` now ends with back-to-back `SKEW` reads against a rising
  `CURRENT`, at 18 `pclk` periods from 10.003 to 10.037 ns with and
  without a `CLEAR` before each read, which fail on the RTL before the fix.
- The routed layout's Vt swap (`flow/scripts/top_vt_eco.tcl`) skips a
  path's top-level ports, and where a hold miss's data path is all at the
  slowest flavour it takes the capturing register's clock buffers, the leaf
  and then the one above it, to a faster flavour, if the endpoint gains and
  no other endpoint falls under the floor; at SS the swap goes back where a
  register below the buffer has setup under the margin.
- The flow's tree and global-route stages rerun when
  `flow/scripts/top_clock_balance_procs.tcl` changes, and both levels'
  floorplans when sign-off's SDC procedures change; both were sourced
  without being listed among the stages' inputs.
- The interface specification and the integration notes give the core
  reset's windows at the ports, the latencies of `SKEW`, `STATUS`, `IDLE`,
  the credits, `CTRL` and an APB access, and the port rules that were open
  (the specification's Pipeline and latency gives the bank's first
  `out_valid` and the egress start).
- `checks/hold_buffers.py` (`make hold-buffers`, a step of `make signoff`)
  counts the top's hold buffers by cause, at most 3,000.
- The latency report ends a trace at a cell that drives nothing and lists
  such cells; the clock report's port-register group holds the top's
  registers alone, since each bank chain's exit flop now drives a
  `scan_out` port over top wire.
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
