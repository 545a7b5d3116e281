# cre_bank floorplan: register files along the south edge, pins on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Pin order
# Sources 0 to 3 run west to east, then control and result, then sources 4
# to 7. Within a source: enable, address, data.
proc source_pins {source} {
  set names [list "wr_en\[$source\]"]
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend names "wr_addr\[[expr {$source * 7 + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "wr_data\[[expr {$source * 64 + $bit}]\]"
  }
  return $names
}

proc bus_pins {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set middle_pins [concat \
  [bus_pins ctl_start] [bus_pins ctl_slot*] [bus_pins ctl_mask*] [bus_pins ctl_go] [bus_pins ctl_busy] \
  [bus_pins rst_n] [bus_pins scan_en] [bus_pins test_mode] [bus_pins scan_in*] [bus_pins clk] \
  [bus_pins scan_out*] [bus_pins out_valid] [bus_pins out_last] [bus_pins out_data*]]

set groups {}
for {set source 0} {$source < 4} {incr source} {
  lappend groups [source_pins $source]
}
lappend groups $middle_pins
for {set source 4} {$source < 8} {incr source} {
  lappend groups [source_pins $source]
}
set pin_order [concat {*}$groups]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $pin_order] ne [lsort $signal_ports]} {
  error "bank_floorplan: pin order lists [llength $pin_order] pins, the bank has [llength $signal_ports]"
}

# Register file of each source
# Trace back from a write data pin to the bank port that feeds it.
proc feeding_port {iterm} {
  set frontier [list $iterm]
  set seen {}
  for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getSigType] ne "CLOCK"} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set port [feeding_port [$inst findITerm {wdata_in[0]}]]
  if {![regexp {^wr_data\[(\d+)\]$} $port -> bit]} {
    error "bank_floorplan: [$inst getName] is not fed from wr_data (found '$port')"
  }
  dict set regfiles [expr {$bit / 64}] $inst
}
if {[lsort -integer [dict keys $regfiles]] ne {0 1 2 3 4 5 6 7}} {
  error "bank_floorplan: expected one register file per source, found [dict keys $regfiles]"
}

# Register files
# Sources 2p and 2p+1 share a channel: the even one is mirrored (MY) so that
# its pins, on the macro's west edge, face the odd one's. The channel holds
# the R4 registers and the hold buffers of the macro pins. Pairs 0 and 1 stand
# in the west half, 2 and 3 in the east half, and the gap between the halves
# lies under the control and result pins.
set pin_layer M5
set track 0.048
set track_offset 0.012
set site 0.054
set master [[dict get $regfiles 0] getMaster]
set regfile_width [expr {double([$master getWidth]) / $dbu}]
# Gaps from the core's edge to the first file, and between the backs of two
# pairs (both keep-outs)
set edge 0.5
set backs 2.2
set middle_width [expr {2 * $track * [llength $middle_pins]}]
set channel [expr {min(10.0, ($core_right - $core_left - 2 * $edge - 2 * $backs - $middle_width - 8 * $regfile_width) / 4)}]
if {$channel < 5.0} {
  error "bank_floorplan: register file channels of [format %.1f $channel] um are too narrow"
}
set pair_width [expr {2 * $regfile_width + $channel}]
set pair_left [list [expr {$core_left + $edge}] [expr {$core_left + $edge + $pair_width + $backs}] \
  [expr {$core_right - $edge - 2 * $pair_width - $backs}] [expr {$core_right - $edge - $pair_width}]]

for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $pair_left $pair]
  set even_x [expr {round($left / $site) * $site}]
  set odd_x [expr {round(($left + $regfile_width + $channel) / $site) * $site}]
  place_macro -macro_name [[dict get $regfiles [expr {2 * $pair}]] getName] -location [list $even_x $core_bottom] -orientation MY
  place_macro -macro_name [[dict get $regfiles [expr {2 * $pair + 1}]] getName] -location [list $odd_x $core_bottom] -orientation R0
  [dict get $regfiles [expr {2 * $pair}]] setPlacementStatus FIRM
  [dict get $regfiles [expr {2 * $pair + 1}]] setPlacementStatus FIRM
}

# Pins
# Each source's group spans its register file's half of the pair, and the
# control and result group spans the middle gap. Pins are spread evenly over
# their group's span on M5 tracks.
proc pair_point {pair fraction} {
  upvar pair_left pair_left pair_width pair_width
  return [expr {[lindex $pair_left $pair] + $fraction * $pair_width}]
}
set bounds [list 0.0 [pair_point 0 0.5] \
  [expr {([pair_point 0 1.0] + [pair_point 1 0.0]) / 2}] [pair_point 1 0.5] [pair_point 1 1.0] \
  [pair_point 2 0.0] [pair_point 2 0.5] \
  [expr {([pair_point 2 1.0] + [pair_point 3 0.0]) / 2}] [pair_point 3 0.5] $die_width]

set last_track -2
set index 0
foreach group $groups {
  set low [lindex $bounds $index]
  set high [lindex $bounds [expr {$index + 1}]]
  set count [llength $group]
  set spacing [expr {($high - $low) / $count}]
  if {$spacing < 2 * $track} {
    error "bank_floorplan: [llength $group] pins do not fit between $low and $high um"
  }
  set position 0
  foreach name $group {
    set pin_track [expr {max($last_track + 2, round(($low + ($position + 0.5) * $spacing - $track_offset) / $track))}]
    set x [expr {$pin_track * $track + $track_offset}]
    if {$x > $high} {
      error "bank_floorplan: pin $name falls outside its group"
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    set last_track $pin_track
    incr position
  }
  incr index
}
puts "bank_floorplan: [llength $pin_order] pins, register file channels [format %.2f $channel] um"
