# Timing of a placed or later stage in one sign-off mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set ::env(SDC_MODE) $::env(REPORT_MODE)
set ::clock_tree_built [expr {[string index $::env(REPORT_STAGE) 0] >= 4}]
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement

# Setup is worst at the slow corner, so the figures over both corners are
# those of the slow corner for setup.
puts "== $::env(REPORT_MODE) setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== $::env(REPORT_MODE) hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
