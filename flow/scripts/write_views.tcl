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
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name cre_bank_$corner -cell_name cre_bank $::env(VIEW_DIR)/cre_bank_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cre_bank.lef
}
