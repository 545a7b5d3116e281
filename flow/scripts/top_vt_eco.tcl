# Top Vt swap on the routed database
#
# The last setup misses after routing are closed by swapping cells on the
# failing paths to a faster Vt of the same cell (RVT to LVT, LVT to SLVT).
# The flavours share one layout but for the Vt implant, so no wire moves and
# the route stays as it is. The banks are timed by the budget views of the
# flow's repairs, whose checks and raised delays carry the port budgets with
# their 10 ps to spare (flow/scripts/write_views.tcl): with the true views,
# as in run T8, the swap closed sign-off's checks but left bank 6's
# wr_data[357] 9.1 ps over its budget. For setup, and for hold at FF, each
# check of a budget view is at least as tight as the true view's, so what
# meets them meets sign-off's. At SS the raised output delays flatter hold
# on the banks' outputs, which this stage reads there only as a floor;
# hold is judged at FF.
#
# Each step is a session of its own (ECO_STEP), as sign-off times one corner
# in one mode a session. The parasitics are read ahead of the constraints,
# since each input delay counts from the register nearest the mean clock
# arrival when the constraints are read. Read the other way round, the
# reference sat 25 ps early at FF (hold -25.3 ps on T4's src_chunk[108],
# +0.0 ps at sign-off).
#   extract  the routed layout's SPEF
#   setup        SS in func: a swap stands where its endpoint gains and hold
#                at SS keeps its floor
#   hold_func    FF in func: setup swaps on paths under the hold floor are
#                taken back; on paths that still miss it, cells are swapped
#                to a slower flavour, and the capturing register to any
#                flavour, where their endpoint gains
#                Where a path's cells are all at the slowest flavour and
#                it still misses, the capturing register's clock buffers,
#                the leaf and then the one above it, go to a faster
#                flavour, which clocks the registers below them earlier
#   setup_check  SS in func: hold swaps on paths under the setup margin are
#                taken back, and a clock buffer's swap where a register
#                below it has a setup path under the margin
#   hold_shift   FF in shift: setup swaps on paths under the hold floor are
#                taken back
# It changes nothing where the routed layout meets both checks.

set input $::env(RESULTS_DIR)/5_4_route_eco.odb
set swapped $::env(RESULTS_DIR)/5_5_vt_eco.odb
set output $::env(RESULTS_DIR)/5_route.odb
set spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
set list $::env(REPORTS_DIR)/5_5_vt_eco_swaps.txt
set step $::env(ECO_STEP)

if {$step eq "extract"} {
  read_db $input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# True views at the step's corner
switch -glob $step {
  setup { set corner slow; set mode func; set database $input }
  hold_func { set corner fast; set mode func; set database $swapped }
  setup_check { set corner slow; set mode func; set database $swapped }
  hold_shift { set corner fast; set mode shift; set database $swapped }
  default { error "top_vt_eco: unknown ECO_STEP $step" }
}
set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
foreach library $::env($variable) {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
set hold_floor $::env(VT_ECO_HOLD_FLOOR)
set report [open $::env(REPORTS_DIR)/5_5_vt_eco_$step.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note [format "top_vt_eco: %s, %s in %s: setup %.1f ps, hold %.1f ps" $step $corner $mode \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# A pin of a cell, not a top-level port, since a path that starts or ends
# at a port has no one instance there
proc leaf_pin {pin} {
  return [expr {$pin ne "" && ![$pin is_top_level_port]}]
}

# Faster or slower flavour of a cell, if the library has it
proc faster {cell} { flavour $cell {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} }
proc slower {cell} { flavour $cell {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} }
proc flavour {cell steps} {
  foreach {from to} $steps {
    if {[string match *$from $cell]} {
      set name [string range $cell 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} { return $name }
    }
  }
  return {}
}

if {$step eq "setup"} {
  set floor [expr {min([sta::worst_slack -min], $hold_floor)}]
  set swaps [dict create]
  set tried [dict create]
  # Paths are read out before any swap, since a swap invalidates them
  set margin $::env(VT_ECO_SETUP_MARGIN)
  for {set round 1} {$round <= 20} {incr round} {
    set failing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set drivers {}
      foreach point [get_property $end points] {
        set pin [get_pins -quiet [get_property $point pin]]
        if {[leaf_pin $pin] && [get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend failing [list [get_full_name [get_property $end endpoint]] $drivers]
    }
    if {[llength $failing] == 0} break
    set gained 0
    foreach entry $failing {
      lassign $entry endpoint_name drivers
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} { set endpoint [get_ports $endpoint_name] }
      foreach name $drivers {
        set slack [get_property $endpoint slack_max]
        if {$slack >= $margin} break
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set instance [get_cells $name]
        set cell [get_property $instance ref_name]
        set target [faster $cell]
        if {$target eq ""} continue
        replace_cell $instance $target
        set after [get_property $endpoint slack_max]
        if {$after <= $slack || [sta::worst_slack -min] < $floor} {
          replace_cell $instance $cell
          continue
        }
        dict set swaps $name [list $cell $target setup]
        incr gained
        note [format "top_vt_eco: %s %s to %s, %s %.1f to %.1f ps" $name $cell $target $endpoint_name $slack $after]
      }
    }
    if {$gained == 0} break
  }
  set stream [open $list w]
  dict for {name cells} $swaps { puts $stream "$name $cells" }
  close $stream
  note [format "top_vt_eco: %d swaps: setup %.1f ps, hold %.1f ps" [dict size $swaps] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  close $report
  write_db $swapped
  exit
}

# Swaps so far, each with the cell it replaced
set swaps [dict create]
set stream [open $list]
while {[gets $stream line] >= 0} {
  lassign $line name cell target purpose
  dict set swaps $name [list $cell $target $purpose]
}
close $stream

# Cells on the paths under a slack, read out before any swap
proc cells_on_paths {side slack} {
  set names {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -slack_max $slack] {
    foreach point [get_property $end points] {
      set pin [get_pins -quiet [get_property $point pin]]
      if {[leaf_pin $pin]} { lappend names [get_full_name [get_cells -of_objects $pin]] }
    }
  }
  return [lsort -unique $names]
}

# Swaps made for the other check go back from paths under the floor
if {$step eq "setup_check"} {
  set side max
  set other hold
  set floor $::env(VT_ECO_SETUP_MARGIN)
} else {
  set side min
  set other setup
  set floor [expr {min([sta::worst_slack -min], $hold_floor)}]
}
set restored 0
for {set round 1} {$round <= 20} {incr round} {
  set back 0
  foreach name [cells_on_paths $side $floor] {
    if {![dict exists $swaps $name]} continue
    lassign [dict get $swaps $name] cell target purpose
    if {$purpose ne $other} continue
    replace_cell [get_cells $name] $cell
    dict unset swaps $name
    incr back
    note "top_vt_eco: $name back to $cell"
  }
  incr restored $back
  if {$back == 0} break
}

# Hold misses left at FF in func: slower flavours along their paths
set slowed 0
if {$step eq "hold_func"} {
  for {set round 1} {$round <= 10} {incr round} {
    set missing {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor] {
      set drivers {}
      foreach point [get_property $end points] {
        set pin [get_pins -quiet [get_property $point pin]]
        if {[leaf_pin $pin] && [get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
      }
      set endpoint_pin [get_property $end endpoint]
      if {[leaf_pin $endpoint_pin]} { lappend drivers [get_full_name [get_cells -of_objects $endpoint_pin]] }
      lappend missing [list [get_full_name $endpoint_pin] $drivers]
    }
    set gained 0
    foreach entry $missing {
      lassign $entry endpoint_name drivers
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} { set endpoint [get_ports $endpoint_name] }
      foreach name $drivers {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $hold_floor} break
        if {[dict exists $swaps $name]} continue
        set instance [get_cells $name]
        set cell [get_property $instance ref_name]
        if {$name eq [lindex $drivers end]} {
          set targets [list [slower $cell] [faster $cell] [slower [slower $cell]] [faster [faster $cell]]]
        } else {
          set targets [list [slower $cell]]
        }
        set best $slack
        set target {}
        foreach candidate $targets {
          if {$candidate eq ""} continue
          replace_cell $instance $candidate
          set after [get_property $endpoint slack_min]
          if {$after > $best} {
            set best $after
            set target $candidate
          }
        }
        replace_cell $instance [expr {$target eq "" ? $cell : $target}]
        if {$target eq ""} continue
        set after $best
        dict set swaps $name [list $cell $target hold]
        incr slowed
        incr gained
        note [format "top_vt_eco: %s %s to %s, %s %.1f to %.1f ps" $name $cell $target $endpoint_name $slack $after]
      }
    }
    if {$gained == 0} break
  }
}

# The buffer that drives a pin's net
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[leaf_pin $candidate]} { return [get_cells -of_objects $candidate] }
  }
  return {}
}
# The clock pin of a register or bank, by its library name
proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    set name [get_full_name $pin]
    if {[string range $name [expr {[string last / $name] + 1}] end] in {CLK clk}} { return $pin }
  }
  return {}
}
# Registers and banks below a clock buffer
proc registers_below {instance} {
  set found {}
  set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction==output"]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![leaf_pin $load]} continue
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend found {*}[registers_below $cell]
    } else {
      lappend found $cell
    }
  }
  return $found
}
# The worst setup slack into the registers below a clock buffer
proc setup_below {instance} {
  set worst 1e9
  foreach register [registers_below $instance] {
    foreach pin [get_pins -of_objects $register -filter "direction==input"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Hold misses left at FF in func with the data path at its slowest: the
# capturing register's clock buffers, leaf first, to a faster flavour, where
# the endpoint gains and no other endpoint falls under the floor
if {$step eq "hold_func"} {
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor] {
    set endpoint [get_property $end endpoint]
    if {![leaf_pin $endpoint]} continue
    set endpoint_name [get_full_name $endpoint]
    set endpoint [get_pins $endpoint_name]
    set pin [clock_pin_of [get_cells -of_objects $endpoint]]
    if {$pin eq ""} continue
    for {set level 1} {$level <= 2} {incr level} {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $hold_floor} break
      set instance [driver_of $pin]
      if {$instance eq ""} break
      set name [get_full_name $instance]
      set cell [get_property $instance ref_name]
      if {![string match BUF* $cell] || [dict exists $swaps $name]} break
      set worst [sta::worst_slack -min]
      set best $slack
      set target {}
      foreach candidate [list [faster $cell] [faster [faster $cell]]] {
        if {$candidate eq ""} continue
        replace_cell $instance $candidate
        set after [get_property $endpoint slack_min]
        set others [sta::worst_slack -min]
        if {$after > $best && $others >= min($hold_floor, $worst)} {
          set best $after
          set target $candidate
        }
      }
      replace_cell $instance [expr {$target eq "" ? $cell : $target}]
      if {$target eq ""} break
      dict set swaps $name [list $cell $target clock]
      incr slowed
      note [format "top_vt_eco: clock buffer %s %s to %s, %s %.1f to %.1f ps" $name $cell $target $endpoint_name $slack $best]
      set pin [get_pins -of_objects $instance -filter "direction==input"]
    }
  }
}

# Clock buffers' swaps go back where a register below them has a setup path
# under the margin
if {$step eq "setup_check"} {
  dict for {name cells} $swaps {
    lassign $cells cell target purpose
    if {$purpose ne "clock"} continue
    set instance [get_cells $name]
    set below [setup_below $instance]
    if {$below >= $::env(VT_ECO_SETUP_MARGIN)} {
      note [format "top_vt_eco: clock buffer %s stays, setup below it %.1f ps" $name $below]
      continue
    }
    replace_cell $instance $cell
    dict unset swaps $name
    incr restored
    note [format "top_vt_eco: clock buffer %s back to %s, setup below it %.1f ps" $name $cell $below]
  }
}

set stream [open $list w]
dict for {name cells} $swaps { puts $stream "$name $cells" }
close $stream
note [format "top_vt_eco: %d swaps taken back, %d for hold, %d stand: setup %.1f ps, hold %.1f ps" $restored \
  $slowed [dict size $swaps] [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
write_db [expr {$step eq "hold_shift" ? $output : $swapped}]
