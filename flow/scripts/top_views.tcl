# cre_top hand-off views: one Liberty file for this session's corner, and the abstract

# One corner a session, as for the bank's views: with several loaded, every
# view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
# The banks by their true views, not the flow's budget views.
set bank_views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
switch $corner {
  slow    { set libraries [concat $::env(WC_NLDM_LIB_FILES) $bank_views/cre_bank_slow.lib] }
  fast    { set libraries [concat $::env(BC_NLDM_LIB_FILES) $bank_views/cre_bank_fast.lib] }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $bank_views/cre_bank_typical.lib] }
  default { error "top_views: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's mode (every arc, scan ports included), without input drivers
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name cre_top_$corner -cell_name cre_top $::env(VIEW_DIR)/cre_top_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cre_top.lef
}
