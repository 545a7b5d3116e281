# Top timing ECO on the routed database: setup and hold against the extracted
# parasitics
#
# Not in the flow. On T4's layout its repair closed the extracted misses
# (hold -25.3 ps to +5.1 ps with 114 buffers, setup -47.4 ps to -35.0 ps at
# the idle flag), but the detailed route of the touched nets stopped twice
# with DRT-0206 (a pin not visited) on the nets of input pins, the second
# time on three pin nets that the repair had not touched, in its third pass.
# It reads 5_route.odb with ECO_STEP=extract and then ECO_STEP=repair, run by
# hand (ORFS "run" with RUN_SCRIPT), and writes 5_5_timing_eco.odb.
#
# The repairs ahead of detailed routing work on the global route's estimate.
# In run T2 the routed top then read 22 ps worse in setup and 25 ps worse in
# hold at sign-off than at the global route. This stage extracts the routed
# layout, repairs what misses there with the routed cells held in place, and
# routes only the nets that the repair touched. It does nothing where the
# routed layout meets both checks.
#
# It runs in two sessions (ECO_STEP): "extract" writes the SPEF of the
# routed layout, and "repair" reads it for each corner, repairs and routes.
# In one session, in a trial on run T2's layout, timing after the extraction
# read setup -240.8 ps where the same SPEF read in a fresh session gave
# -52.5 ps, and the detailed route that followed counted 660,719 markers at a
# fifth of its first pass (425 at a tenth with the sessions split).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_5_timing_eco.spef
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$::env(ECO_STEP) ne "repair"} { error "top_timing_eco: unknown ECO_STEP $::env(ECO_STEP)" }

# The routed layout's parasitics, read for each corner (as the final report
# and sign-off do)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "top_timing_eco: routed: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns -max -digits 1
report_tns -min -digits 1

# The stage acts only on a miss, since its detailed route passes over the
# whole die (about 3 minutes a tenth of the first pass at 4 threads in the
# trial on T2's layout); it then repairs with the margins above.
if {$setup >= 0 && $hold >= 0} {
  puts "top_timing_eco: nothing to repair"
} else {
  # Cells as routed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  # The database holds the route's guides, so the global router watches
  # every cell change; without its incremental state open, the first resize
  # crashed in grt::GlobalRouter::addDirtyNet (signal 11). It is opened with
  # the routing stage's layers and capacities (M8 in range so that M7 counts
  # over the banks).
  source [file join [file dirname [info script]] top_pre_grt.tcl]
  global_route -start_incremental
  # The nets of the top's pins keep their routes: the pins stand off the
  # routing grid, and on T4's layout the detailed route could not reach
  # src_chunk[29] again once a hold buffer had taken its net (DRT-0206, a
  # pin not visited). Repair then works one net further in.
  set port_nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set_dont_touch [get_nets [$net getName]]
    incr port_nets
  }
  puts "top_timing_eco: $port_nets nets of the top's pins held as routed"
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  set touched [dict create]
  set new 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [[$inst getMaster] getName]} continue
      incr resized
    } else {
      incr new
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  puts "top_timing_eco: $new new cells, $resized resized, [dict size $touched] nets to route again"
  # New and resized cells are legalised in the free rows; the others stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Global route for the touched nets only
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_timing_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_timing_eco.log -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  # The final stage extracts the result again and reports its timing.
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_db $::env(RESULTS_DIR)/5_5_timing_eco.odb
