# Top hold buffers on the routed database
#
# Hold misses at FF that the Vt swap (top_vt_eco.tcl, step hold_func) could
# not close get delay buffers ahead of their endpoint: on a path whose cells
# are already the slowest flavour there is nothing left to swap. Each
# endpoint under the hold floor gets BUFx2 RVT cells in series beside it,
# one for each 15 ps that it misses the floor by (one of them gives about
# 20 ps at FF). Only the new cells are placed; the nets whose pins changed
# lose their wires and are routed again, with the rest of the route kept.
# The database and its extraction are then written again for the steps that
# follow. It changes nothing where no endpoint misses the floor.

set swapped $::env(RESULTS_DIR)/5_5_vt_eco.odb
set spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
set hold_floor $::env(VT_ECO_HOLD_FLOOR)
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_delay 15.0

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $swapped
read_spef $spef
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)

set report [open $::env(REPORTS_DIR)/5_5_hold_eco.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note [format "top_hold_eco: fast in func: hold %.1f ps" [sta::worst_slack -min]]

# Endpoints under the floor, read out before any change
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor] {
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  if {[$pin is_top_level_port]} {
    error [format "top_hold_eco: output port %s misses hold by %.1f ps, which no buffer here can mend" \
      [get_full_name $pin] $slack]
  }
  lappend misses [list [get_full_name $pin] $slack]
}
if {[llength $misses] == 0} {
  note "top_hold_eco: no endpoint under $hold_floor ps, nothing changed"
  close $report
  exit
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set added {}
set touched {}
set index 0
foreach miss $misses {
  lassign $miss name slack
  incr index
  set pin [get_pins $name]
  set count [expr {max(1, int(ceil(($hold_floor - $slack) / $buffer_delay)))}]
  if {$count > 4} {
    error [format "top_hold_eco: %s misses hold by %.1f ps, more than this stage mends" $name $slack]
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set k 1} {$k <= $count} {incr k} {
    set net [get_nets -of_objects $pin]
    set buffer hold_eco_${index}_$k
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer -net_name hold_eco_net_${index}_$k
    lappend added $buffer
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  note [format "top_hold_eco: %s at %.1f ps, %d x %s" $name $slack $count $buffer_cell]
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
set drc $::env(REPORTS_DIR)/5_5_hold_eco_drc.rpt
detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze_hold_eco.log -verbose 1
set markers 0
if {[file exists $drc]} {
  set stream [open $drc]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $stream
}
if {$markers > 0} {
  error "top_hold_eco: the route of the new buffers left $markers violations ($drc)"
}
filler_placement $::env(FILL_CELLS)
global_connect
note "top_hold_eco: [llength $added] buffers on [llength $misses] endpoints, [llength $touched] nets routed again"
close $report
write_db $swapped

# The steps that follow read this extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
