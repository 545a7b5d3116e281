# Bank after the clock tree: write clock gates onto the register tree, then repair

# Same clock wire estimate as the tree builder had (bank_pre_cts.tcl)
set_wire_rc -clock -layer M5

# Write clock gates
# Each gate taken off the tree in bank_pre_cts.tcl is hung on the path from the
# clock port to the nearest leaf of the ungated register tree, which clocks
# the R4 registers beside its SRAM. It starts one level above that leaf and
# moves up a buffer at a time while its SRAM still misses hold, with the
# repair's margin, at a write pin (50 ps in the register file's view) and
# setup keeps 100 ps there.
# Registers and SRAM then share most of their clock path, and the write pins
# need few hold buffers.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets from the clock port down to the net, when only buffers lie between
proc ungated_path {net} {
  set path [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $path
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    set path [linsert $path 0 $net]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc write_pins {gate} {
  set sram ""
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set sram [[$sink getInst] getName]
    }
  }
  return [concat [get_pins "$sram/wdata_in*"] [get_pins "$sram/waddr_in*"] [get_pins "$sram/wen_in"]]
}

proc worst_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
      set path [ungated_path [[$inst findITerm A] getNet]]
      if {[llength $path]} {
        lappend leaves [list $inst $path]
      }
      break
    }
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  lassign [centre $inst] x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [centre [lindex $leaf 0]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {![llength $nearest]} {
    error "bank_post_cts: no register tree leaf for [$inst getName]"
  }
  set path [lindex $nearest 1]
  [$inst findITerm CLK] connect [lindex $path end]
  dict set gates [$inst getName] [list $inst $path [expr {[llength $path] - 1}]]
}
if {[dict size $gates] != 8} {
  error "bank_post_cts: found [dict size $gates] write clock gates off the tree, expected 8"
}

# Timing for the search, with the built tree
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name entry} $gates {
    lassign $entry gate path level
    set pins [write_pins $gate]
    if {$level == 0 || [worst_slack $pins min] >= $::env(HOLD_SLACK_MARGIN) || [worst_slack $pins max] < 100} continue
    incr level -1
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $path $level]
    dict set gates $name [list $gate $path $level]
    incr moved
  }
  if {!$moved} break
}
dict for {name entry} $gates {
  lassign $entry gate path level
  set pins [write_pins $gate]
  puts [format "bank_post_cts: %s on %s, %d buffers above its registers, write pins hold %.1f ps setup %.1f ps" \
    $name [[lindex $path $level] getName] [expr {[llength $path] - $level}] \
    [worst_slack $pins min] [worst_slack $pins max]]
}

source [file join [file dirname [info script]] post_cts.tcl]
