# cre_top floorplan: the notch, three rows of banks around the crossbar band, pins by edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# Outline
# The notch of an L at the north-east ends where the top edge stops and where
# the east edge stops. The core's outline steps row by row, so only its
# extreme points are used.
proc notch_corner {polygon} {
  set box [$polygon getEnclosingRect]
  set points [$polygon getPoints]
  set notch_x [$box xMin]
  set notch_y [$box yMin]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getY] == [$box yMax]} {
      set notch_x [expr {max($notch_x, [$point getX])}]
    }
    if {[$point getX] == [$box xMax]} {
      set notch_y [expr {max($notch_y, [$point getY])}]
    }
  }
  if {$notch_x == [$box xMax] || $notch_y == [$box yMax]} {
    error "top_floorplan: the outline has no notch at the north-east"
  }
  return [list $notch_x $notch_y]
}

set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
lassign [notch_corner [$block getDieAreaPolygon]] notch_x notch_y
set notch_x [microns $notch_x]
set notch_y [microns $notch_y]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
lassign [notch_corner [$block getCoreAreaPolygon]] core_notch_x core_notch_y
set core_notch_x [microns $core_notch_x]
set core_notch_y [microns $core_notch_y]
set row_height 0.27

# Notch
# The sequencer owns it: no cells, wires or grid of ours on any layer.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
odb::dbBlockage_create $block {*}$notch

# Banks
# Row A (banks 0 to 2) stands on the south edge with its pins north. The
# crossbar band lies above it, then row B (banks 3 to 5) and, past a 12 um
# channel, row C (banks 6 and 7), both mirrored (MX) so that their pins face
# south. Row B ends where the notch begins. Positions are on a 0.432 um grid,
# which is both a site and an M5 track multiple, so the banks' pins land on
# our tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_bank"} continue
  if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
    error "top_floorplan: unexpected bank instance [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "top_floorplan: expected u_bank0 to u_bank7, found [dict keys $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel 12.0
set grid 0.432

set pitch [expr {floor(($bank_width + $channel) / $grid) * $grid}]
set row_left [expr {ceil($core_left / $grid) * $grid}]
set row_a_y $core_bottom
set row_b_y [expr {floor(($core_notch_y - $bank_height) / $row_height) * $row_height}]
set row_c_y [expr {floor(($row_b_y + $bank_height + $channel) / $row_height) * $row_height}]
set band_bottom [expr {$row_a_y + $bank_height}]
set band_top $row_b_y
set row_right [expr {$row_left + 2 * $pitch + $bank_width}]

if {$band_top - $band_bottom < 30.0} {
  error "top_floorplan: the crossbar band is only [expr {$band_top - $band_bottom}] um high"
}
if {$row_right > $core_right} {
  error "top_floorplan: a row of three banks ends at $row_right um, past the core"
}
if {$row_left + $pitch + $bank_width > $core_notch_x} {
  error "top_floorplan: row C runs into the notch"
}
if {$row_c_y + $bank_height > $core_top} {
  error "top_floorplan: row C ends above the core"
}

set rows [list \
  {0 1 2} $row_a_y R0 \
  {3 4 5} $row_b_y MX \
  {6 7} $row_c_y MX]
foreach {members y orient} $rows {
  set column 0
  foreach index $members {
    set x [expr {$row_left + $column * $pitch}]
    place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient -exact
    [dict get $banks $index] setPlacementStatus FIRM
    incr column
  }
}
puts [format "top_floorplan: banks %.3f x %.3f um, channel %.3f um, band %.3f um (y %.3f to %.3f)" \
  $bank_width $bank_height [expr {$pitch - $bank_width}] [expr {$band_top - $band_bottom}] $band_bottom $band_top]

# Pins
# Names of one source's pins, in edge order
proc source_pins {source} {
  set names [list "src_valid\[$source\]" "src_last\[$source\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "src_chunk\[[expr {$source * 16 + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "src_data\[[expr {$source * 64 + $bit}]\]"
  }
  lappend names "src_credit\[$source\]" "src_active\[$source\]"
  return $names
}

proc bus_pins {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread names evenly from low to high along one edge, on the layer's tracks
proc spread_pins {names layer edge low high fixed} {
  upvar tech tech dbu dbu
  set layer_object [$tech findLayer $layer]
  set track [expr {double([$layer_object getPitch]) / $dbu}]
  set spacing [expr {($high - $low) / [llength $names]}]
  if {$spacing < 2 * $track} {
    error "top_floorplan: [llength $names] pins do not fit on $layer from $low to $high um"
  }
  set position 0
  foreach name $names {
    set along [expr {$low + ($position + 0.5) * $spacing}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
      set size {0.024 0.240}
    } else {
      set location [list $fixed $along]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr position
  }
}

# Sources 0 to 3 enter on the west edge within the band, source 0 lowest
set west {}
foreach source {0 1 2 3} {
  lappend west {*}[source_pins $source]
}
spread_pins $west M4 west [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}] [expr {$die_left + 0.12}]

# Sources 4 to 7 enter on the south edge east of row A. Under row A their
# input buffers and port registers found no rows near the pins, and the
# global route overflowed between the pins and the channels.
set south {}
foreach source {4 5 6 7} {
  lappend south {*}[source_pins $source]
}
spread_pins $south M5 south [expr {$row_right + 2.0}] [expr {$die_right - 2.0}] [expr {$die_bottom + 0.12}]

# Egress leaves on the east edge below the notch, level with the band
set egress [bus_pins egr_valid egr_last egr_ready egr_chunk* egr_data*]
spread_pins $egress M4 east [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}] [expr {$die_right - 0.12}]

# APB, clocks, resets and test pins on the notch's south edge, east of row B
set notch_pins [bus_pins clk rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*]
spread_pins $notch_pins M5 north [expr {$row_right + 2.0}] [expr {$die_right - 2.0}] [expr {$notch_y - 0.12}]

# Every signal port placed once
set placed [concat $west $south $egress $notch_pins]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $placed] ne [lsort $signal_ports]} {
  error "top_floorplan: placed [llength $placed] pins, the top has [llength $signal_ports]"
}

