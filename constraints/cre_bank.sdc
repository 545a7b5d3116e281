# cre_bank timing constraints (times in ps, loads in fF)

# Mode
# Sign-off reads this file once per mode (func, shift). The flow reads it as
# "flow": func clocks with scan_en and test_mode left free, so that shift paths
# get hold repair in the same run.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode $::env(SIGNOFF_MODE)
}
switch $mode {
  func  { set clk_period 1000; set test_value 0 }
  shift { set clk_period 5000; set test_value 1 }
  flow  { set clk_period 1000; set test_value {} }
  default { error "cre_bank.sdc: unknown mode $mode" }
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its own arcs get twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test pins
if {$test_value ne {}} {
  # Constant in each sign-off mode: func runs with scan and the test
  # bypasses off, shift with both on.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
} else {
  # The flow leaves both pins free so that the shift paths get hold repair.
  # The pins themselves switch only between modes, never at speed, so repair
  # buffers them for slew and load but does not time them.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Every bank input is driven in the top by a repeater of the crossbar's
# buffered nets, which repair sizes between x2 and x6. We take BUFx4 in RVT,
# the middle of that range. Views for the top are written without it.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# An output pin drives about 50 um of top wire (0.17 fF/um) to its first
# repeater, plus that repeater's input.
set_load 10 [all_outputs]

# Port budgets
# One set serves all eight placements, so it is taken from the farthest bank.
# The crossbar registers (R2, and the E1 row OR registers) stand at the rows'
# centre (x = 192 um at the planned size) in the top's band, and C0's west
# pins are the farthest, about 300 um away (Manhattan). At the slow corner
# with the 5% derate, R2's clock-to-output into a loaded broadcast net takes
# 140 ps and 300 um of wire in three buffered segments 190 ps: 330 ps to one
# sink. Each broadcast net reaches eight banks, so its tree is longer and
# more loaded than that path, and routes detour. We give the top 600 ps of the
# 1000 ps cycle and keep 370 ps (after 30 ps of uncertainty) in the bank,
# where the pin buffer, a few tens of um to the pin register R3 and R3's
# setup need about 100 ps. Outputs are split the same way: 600 ps from the
# bank's pin to the top's E1 register, 370 ps from the bank's output register
# to its pin.
# Every bank input is launched by a top register (R2, the control and reset
# pipelines, the scan path), whose clock-to-output alone is at least 27 ps at
# the fast corner (SDFHx1 in LVT, lightest load, 5% early derate), however
# near the bank. The input minimum is therefore 25 ps. Outputs keep 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 25 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# Status output: ctl_busy leaves the bank straight from the read sequencer's
# busy register, 121 ps after the mean clock arrival at the bank's registers
# at SS (the slow view of run R5 at its lightest load, 143 ps at 10 fF). The
# top ORs all eight into its idle flag, so its path starts at the farthest
# bank's pin and spans the die: in run T3 it missed the shared 600 ps by
# 102 ps with the flag in the band nearest the farthest pin. Its own budget
# gives the top 780 ps and leaves the bank 190 ps (after the 30 ps of
# uncertainty) for a register beside the pin.
set_output_delay {*}$outside -max 780 [get_ports ctl_busy]
