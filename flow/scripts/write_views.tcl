# cre_bank views for the top: one Liberty file for this session's corner, and the abstract

# Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "write_views: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without input drivers, which the model would otherwise count
# into every arc from the clock pin
set ::sdc_for_views 1
set ::clock_tree_built [expr {[string index $::env(VIEW_STAGE) 0] >= 4}]
read_sdc $::env(CRE_SDC)
set spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_STAGE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

# The model keeps each check and delay at the session's port slews. Without
# drivers those are 0 ps, which flattered the bank's input checks by up to
# 100 ps against flat timing (pins reached 584 ps in run T1). So the model is
# taken at the slews that the top guarantees: 60 ps on clk, where a clock
# buffer stands beside every bank, and 200 ps on the other inputs, which the
# limit written into each input pin below holds at the top.
set_input_transition 60 [get_ports clk]
set_input_transition 200 [all_inputs -no_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/cre_bank_$corner.lib
write_timing_model -library_name cre_bank_$corner -cell_name cre_bank $view

# The model holds only at the input slews it was taken at, so every data
# input gets that slew as its limit, which the top's repair then meets.
set stream [open $view]
set lines [split [read $stream] "\n"]
close $stream
set limited {}
set pin {}
set limits 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne {} && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {clk VDD VSS}} {
    lappend limited "${indent}max_transition : 200;"
    incr limits
  }
  set pin {}
}
if {$limits == 0} {
  error "write_views: found no input pins in $view"
}
set stream [open $view w]
puts -nonewline $stream [join $limited "\n"]
close $stream
puts "write_views: max_transition on $limits input pins"
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cre_bank.lef
}
