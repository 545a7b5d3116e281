# Top route repair: nets that detailed routing left with violations

# The grid now leaves the notch edge's pins clear (top_post_pdn.tcl), so
# this stage is expected to find nothing. Any net that the router's report
# still names is taken up and routed again. It reads the detailed route's
# own database, so that a rerun starts from the route, and writes the one
# that the Vt swap (top_vt_eco.tcl) reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "top_route_eco: no detailed route report $report"
}
set stream [open $report]
set markers 0
set nets {}
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
}
close $stream
puts "top_route_eco: $markers markers, [dict size $nets] signal nets to route again"

if {$markers > 0} {
  if {[dict size $nets] == 0} {
    error "top_route_eco: $markers markers name no signal net"
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}

write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
