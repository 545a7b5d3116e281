# Changes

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
