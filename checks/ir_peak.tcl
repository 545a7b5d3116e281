# Static drop of one supply net of the top, with each bank at its peak in turn
#
#   IR_PEAK_OUT=build/checks/ir_peak IR_PEAK_NET=VDD openroad -no_init -exit checks/ir_peak.tcl
#
# The inputs come from checks/ir_peak.py prepare in the same folder.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "ir_peak: $message"
  puts "ir_peak: FAIL"
  exit 1
}

set out [setting IR_PEAK_OUT build/checks/ir_peak]
set net_name [setting IR_PEAK_NET VDD]
set odb_file [setting IR_PEAK_ODB build/flow/cre_top/results/asap7/cre_top/base/6_final.odb]
set placements [setting IR_PEAK_BANKS {0 1 2 3 4 5 6 7}]
if {$net_name ni {VDD VSS}} { fail "IR_PEAK_NET is $net_name, not VDD or VSS" }
foreach input [list $out/inputs.tcl $out/instances.txt $out/$net_name.vsrc $odb_file] {
  if {![file readable $input]} { fail "cannot read $input" }
}
source $out/inputs.tcl

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name in $odb_file" }

# Layer resistance
# The platform's layer rules are in kohm per um. No liberty is read, since
# PSM would add each cell's power from it to the power set here, so the units
# are set by hand and the wire rules, which need a liberty, are skipped. M8
# and M9 have no rule, and PSM stops at a zero (PSM-0021), so they take M7's
# 0.401 ohm per square as sign-off's solver does.
set_cmd_units -resistance kohm -capacitance ff -distance um
set rules [setting IR_PEAK_RC [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl]
if {![file readable $rules]} { fail "cannot read $rules" }
set handle [open $rules]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "set_layer_rc"} { eval $line }
}
close $handle
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]

# Top cells
set watts [dict create]
set handle [open $out/instances.txt]
while {[gets $handle line] >= 0} { dict set watts [lindex $line 0] [lindex $line 1] }
close $handle
set found 0
set unlisted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    incr found
  } elseif {![string match {u_bank[0-7]} $name]} {
    lappend unlisted $name
  }
}
if {$unlisted ne ""} {
  fail "[llength $unlisted] instances have no power, among them [lrange $unlisted 0 4]"
}
if {$found != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $found}] instances of instances.txt are not in $odb_file"
}
unset watts

# Bank stand-ins
# PSM ties every pin shape of a block to one node that draws the block's
# whole current, which puts each bank's current at the middle of its M6 pins.
# Each bank's pins are copied onto the net as wires instead, and a small
# stand-in cell on every tap of the bank's own solution draws that tap's share.
# The stand-in is read as a LEF macro, so that the timer knows its cell.
set side 0.288
set handle [open $out/ir_peak_tap.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $handle "MACRO ir_peak_tap\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
foreach {pin use} {VDD POWER VSS GROUND} {
  puts $handle "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $handle "        RECT 0 0 $side $side ;\n    END\n  END $pin"
}
puts $handle "END ir_peak_tap\nEND LIBRARY"
close $handle
read_lef -library $out/ir_peak_tap.lef
set master [[ord::get_db] findMaster ir_peak_tap]
set side [expr {round($side * $scale)}]

proc to_top {inst x y} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { fail "[$inst getName] is placed [$inst getOrient]" }
  }
}

set wire [odb::dbSWire_create $net ROUTED]
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  if {$inst eq "NULL"} { fail "no u_bank$bank in $odb_file" }
  set iterm [$inst findITerm $net_name]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} { fail "u_bank$bank/$net_name is not on $net_name" }

  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [to_top $inst [$shape xMin] [$shape yMin]] x0 y0
      lassign [to_top $inst [$shape xMax] [$shape yMax]] x1 y1
      odb::dbSBox_create $wire [$shape getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
    }
  }
  $iterm disconnect

  set index 0
  foreach tap $taps($net_name,average) {
    lassign $tap x y
    lassign [to_top $inst [expr {round($x * $scale)}] [expr {round($y * $scale)}]] x y
    set stand_in [odb::dbInst_create $block $master ir_peak_tap_${bank}_$index]
    $stand_in setLocation [expr {$x - $side / 2}] [expr {$y - $side / 2}]
    $stand_in setPlacementStatus FIRM
    [$stand_in findITerm $net_name] connect $net
    set stand_ins($bank,$index) $stand_in
    incr index
  }
}

# Both workloads must tap the same points for the stand-ins to serve both.
foreach load {average peak} {
  if {[llength $taps($net_name,$load)] != $index} { fail "the $load taps differ from the average ones" }
  set index 0
  foreach tap $taps($net_name,$load) {
    lassign $tap x y share
    set tap_point($load,$index) [list $x $y]
    set tap_share($load,$index) $share
    incr index
  }
}
for {set index 0} {$index < [llength $taps($net_name,average)]} {incr index} {
  if {$tap_point(average,$index) ne $tap_point(peak,$index)} {
    fail "tap $index lies at $tap_point(average,$index) on average and $tap_point(peak,$index) at peak"
  }
}

# One solution per placement of the bank at peak
set tap_count [llength $taps($net_name,average)]
foreach peak $placements {
  for {set bank 0} {$bank < 8} {incr bank} {
    set load [expr {$bank == $peak ? "peak" : "average"}]
    for {set index 0} {$index < $tap_count} {incr index} {
      psm::set_inst_power $stand_ins($bank,$index) $scene [expr {$bank_power($load) * $tap_share($load,$index)}]
    }
  }
  set started [clock seconds]
  if {[catch {
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.b$peak.voltage.csv
  } error]} {
    fail "u_bank$peak at peak: $error"
  }
  puts "ir_peak: solved $net_name with u_bank$peak at peak in [expr {[clock seconds] - $started}] s"
}
