# The top's clock after the tree builder: its leaves balanced, and a tree of
# our own to the eight banks' clk pins
#
# Sourced from top_post_cts.tcl. top_pre_cts.tcl took the banks' clk pins off
# the clock net, so clock_tree_synthesis built the tree of the top's own
# registers only. In run T2 the tree builder fed the banks over unbuffered
# wires of up to 210 um (149 ps on bank 6's), and the banks' clk pins spread
# over 129 ps at SS; the top's leaves spread over 136 ps.
#
# 1. Leaves: every leaf buffer whose registers are clocked earlier than the
#    90th percentile of the leaves gets buffers ahead of it, so that the
#    early side of the spread closes up.
# 2. Banks: from the root of the registers' tree, a trunk buffered every
#    55 um runs to a hub in the band at the middle column of bank pins, and
#    from there to a tap at each column. Each bank's branch ends on a buffer
#    just outside its pin edge; a branch to row C crosses row B from a
#    buffer in the band.
# 3. Balance: each bank's clk pin is clocked at the mean arrival of the top's
#    registers less the bank's own mean insertion, which the bank's views
#    record (cre_bank_clk_CORNER.txt from write_views.tcl). Where a bank's
#    branch is longer than that allows, the top's registers get buffers
#    just after their tree's root; each bank's branch is then padded.
#
# Times are taken at the slow corner on placement parasitics.

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set ::cbt_buffer BUFx12f_ASAP7_75t_L
# Padding buffers are small: they drive only the next buffer beside them
set ::cbt_pad BUFx4f_ASAP7_75t_L
set ::cbt_step 55.0
set ::cbt_count 0

proc cbt_dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }
proc cbt_um {value} { return [expr {double($value) / [cbt_dbu]}] }

proc cbt_name {object} {
  if {[catch {set name [sta::get_full_name $object]}]} {
    set name [$object getName]
  }
  return $name
}

# One buffer ahead of the loads, which share one net; returns its name
proc cbt_insert {loads point prefix {cell ""}} {
  if {$cell eq ""} { set cell $::cbt_buffer }
  set name ${prefix}_[incr ::cbt_count]
  set made [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location $point -buffer_name $name -net_name ${name}_n]
  set made [cbt_name $made]
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $made/Y]]]]
  $net setSigType CLOCK
  return $made
}

# Buffers at the points, from the loads back toward the driver; returns the
# input pin of the last one
proc cbt_chain {loads points prefix {cell ""}} {
  foreach point $points {
    set loads [get_pins [cbt_insert $loads $point $prefix $cell]/A]
  }
  return $loads
}

# Points every cbt_step um from a (excluded) to b (included), in um
proc cbt_steps {ax ay bx by} {
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set count [expr {int(ceil($length / $::cbt_step))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
  }
  return $points
}

proc cbt_update {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc cbt_arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# {leaf-driver-name {register clock pins}} and each register's arrival
proc cbt_registers {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [list $pins $means]
}

proc cbt_mean {{corner slow}} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

set block [ord::get_db_block]

# The bank's own insertion at each corner, from its views
set view_dir [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
foreach corner {slow fast} {
  set stream [open $view_dir/cre_bank_clk_$corner.txt]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set insertion($corner) [lindex $lines end]
  if {![string is double -strict $insertion($corner)]} {
    error "top_bank_clock: no insertion in $view_dir/cre_bank_clk_$corner.txt"
  }
}
puts [format "top_bank_clock: bank insertion %.1f ps at SS, %.1f ps at FF" $insertion(slow) $insertion(fast)]

# 0. Far loads ---------------------------------------------------------------
# The tree builder's nets can reach far, and the slew repair does not touch
# clock nets. In run T3 clkbuf_4_0_0_clk at (77, 127) um drove 17 leaf
# buffers of the port registers 88 um away on average, whose inputs reached
# 330 ps of slew at SS on the global route. A net of buffers whose loads'
# centre is over 50 um away gets a buffer at that centre, so that the long
# wire drives one input.
# In run T5 clknet_4_3_0_clk at (104, 133) um drove seven leaf buffers and a
# register within 56 um, and three leaf buffers 120 um away above the band,
# which put 197 ps of slew on the register's clock pin at TT. On any other
# net, loads over 80 um from the driver are grouped by place, and each
# group gets a buffer halfway. A buffer at the group itself would leave the
# whole wire on one input, and a chain of them made those leaves 50 ps late.
# In run T6 the tree builder's leaf clknet_leaf_176_clk, a BUFx16f at
# (293.8, 130.4) um, drove 20 registers from x = 227 to 334 um; the five at
# x = 227 um, 67 um away, reached 78.9 ps of slew at TT against 60. On a
# net of registers only, the rule starts at 50 um (21 registers on 15 nets
# of T6's tree).
set hubs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  set driver_x [cbt_um $x]
  set driver_y [cbt_um $y]
  set places {}
  set all_buffers 1
  set no_buffers 1
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    lappend places [list $pin [cbt_um $x] [cbt_um $y]]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} { set no_buffers 0 } else { set all_buffers 0 }
  }

  # Groups of loads, each within 40 um of its first member
  set groups {}
  if {$all_buffers && [llength $loads] >= 8} {
    set groups [list [list 0 0 $places]]
    set far 50.0
    set share 1.0
  } else {
    set far [expr {$no_buffers ? 50.0 : 80.0}]
    set share 0.5
    foreach place $places {
      lassign $place pin x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 40.0} {
          lset groups $index 2 [concat $members [list $place]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $place]] }
    }
  }

  foreach group $groups {
    set members [lindex $group 2]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance <= $far} continue
    set point [list [expr {$driver_x + ($centre_x - $driver_x) * $share}] [expr {$driver_y + ($centre_y - $driver_y) * $share}]]
    set made [cbt_insert [lmap member $members {lindex $member 0}] $point leafhub BUFx16f_ASAP7_75t_L]
    puts [format "top_bank_clock: %s drove %d loads %.1f um away: %s at (%.1f, %.1f)" \
      [$net getName] [llength $members] $distance $made {*}$point]
    incr hubs
  }
}
puts "top_bank_clock: $hubs groups of far loads got a buffer"

# 1. Leaves ----------------------------------------------------------------
cbt_update
lassign [cbt_registers] pins means
set groups {}
dict for {pin corners} $pins {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} continue
  dict lappend groups [get_full_name $cell] [expr {[dict get $corners slow] * 1e12}]
}
# A driver counts as a leaf only if every load of its net is a register's clock pin
set leaves {}
dict for {driver times} $groups {
  set net [get_nets -of_objects [get_pins $driver/Y]]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  if {$loads != [llength $times]} continue
  dict set leaves $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set sorted [lsort -real [dict values $leaves]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
puts [format "top_bank_clock: %d leaves from %.1f to %.1f ps, mean %.1f, target %.1f" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [cbt_mean] $target]

# Delay of one padding buffer at SS, about
set step 18.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set added 0
  dict for {driver time} $leaves {
    set count [expr {int(floor(($target - $time) / $step + 0.25))}]
    if {$count <= 0} continue
    set inst [$block findInst $driver]
    set location [$inst getLocation]
    set point [list [cbt_um [lindex $location 0]] [cbt_um [lindex $location 1]]]
    cbt_chain [get_pins $driver/A] [lrepeat $count $point] leafpad $::cbt_pad
    incr added $count
  }
  cbt_update
  set before $leaves
  set leaves {}
  set shift {}
  dict for {driver time} $before {
    set times {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]] -filter "direction==input"] {
      lappend times [cbt_arrival [get_full_name $pin]]
    }
    set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set leaves $driver $now
    if {$now - $time > 5} { lappend shift [expr {$now - $time}] }
  }
  set sorted [lsort -real [dict values $leaves]]
  puts [format "top_bank_clock: leaf pass %d added %d buffers; leaves from %.1f to %.1f ps, mean of registers %.1f" \
    $pass $added [lindex $sorted 0] [lindex $sorted end] [cbt_mean]]
  if {$added == 0} break
}

# 2. Bank tree ---------------------------------------------------------------
# The tree's root: from the clock port, past the tree builder's buffers on
# single wires, to its first branch point. The banks' tree starts there, so
# that the port's wire and the root are common to both trees.
set clk_net [[$block findBTerm clk] getNet]
set root_net $clk_net
set root_driver ""
while 1 {
  set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==input"]
  if {[llength $loads] != 1} break
  set cell [get_cells -of_objects [lindex $loads 0]]
  if {![string match BUF* [get_property $cell ref_name]]} break
  set root_driver [$block findInst [get_full_name $cell]]
  set root_net [[$root_driver findITerm Y] getNet]
}
if {$root_driver eq ""} { error "top_bank_clock: the clock port drives no buffer of the tree" }
set location [$root_driver getLocation]
set root_x [cbt_um [lindex $location 0]]
set root_y [cbt_um [lindex $location 1]]

set banks {}
set row_a_top 0
set row_b_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_bank"} continue
  dict set banks [$inst getName] $inst
  set bbox [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set row_a_top [expr {max($row_a_top, [cbt_um [$bbox yMax]])}]
  } else {
    set row_b_bottom [expr {min($row_b_bottom, [cbt_um [$bbox yMin]])}]
  }
}
if {[dict size $banks] != 8} { error "top_bank_clock: expected 8 banks, found [dict size $banks]" }
set band_y [expr {($row_a_top + $row_b_bottom) / 2}]
puts [format "top_bank_clock: band from %.2f to %.2f um, tree root %s at (%.2f, %.2f) drives %s" $row_a_top $row_b_bottom [$root_driver getName] $root_x $root_y [$root_net getName]]

# Each bank's clk pin joins the root's net, then gets its branch's end
dict for {bank inst} $banks {
  if {[[$inst findITerm clk] getNet] ne "NULL"} { error "top_bank_clock: $bank/clk is already connected" }
  connect_pin [$root_net getName] $bank/clk
}
estimate_parasitics -placement
set heads {}
set columns {}
dict for {bank inst} $banks {
  set pbox [[$inst findITerm clk] getBBox]
  set x [cbt_um [expr {([$pbox xMin] + [$pbox xMax]) / 2}]]
  set bbox [$inst getBBox]
  set points {}
  if {[$inst getOrient] eq "R0"} {
    lappend points [list $x [expr {[cbt_um [$bbox yMax]] + 2.5}]]
  } else {
    lappend points [list $x [expr {[cbt_um [$bbox yMin]] - 2.5}]]
    if {[cbt_um [$bbox yMin]] > $row_b_bottom + 1.0} {
      # Row C: from the band's top edge across row B
      lappend points [list $x [expr {$row_b_bottom - 2.5}]]
    }
  }
  set head [cbt_chain [get_pins $bank/clk] $points ${bank}_clk]
  dict set heads $bank $head
  dict lappend columns [format %.3f $x] $bank
}

# A tap at each column, in the band
set column_xs [lsort -real [dict keys $columns]]
set hub_x [lindex $column_xs [expr {[llength $column_xs] / 2}]]
set hub_y $band_y
set column_heads {}
foreach x $column_xs {
  set loads {}
  foreach bank [dict get $columns $x] { lappend loads [dict get $heads $bank] }
  set tap [cbt_insert $loads [list $x $band_y] bank_clk_tap]
  dict set taps $x $tap
  set points [lreverse [lrange [cbt_steps $hub_x $hub_y $x $band_y] 0 end-1]]
  lappend column_heads [cbt_chain [get_pins $tap/A] $points bank_clk_col]
}
set hub [cbt_insert $column_heads [list $hub_x $hub_y] bank_clk_hub]

# The trunk from the root: to the band, then along it to the hub
set points [lreverse [lrange [concat [cbt_steps $root_x $root_y $root_x $band_y] [cbt_steps $root_x $band_y $hub_x $hub_y]] 0 end-1]]
set trunk_head [cbt_chain [get_pins $hub/A] $points bank_clk_trunk]
set trunk_head_name [get_full_name $trunk_head]
cbt_update

# 3. Balance -------------------------------------------------------------------
proc cbt_bank_report {label} {
  upvar insertion insertion banks banks
  set line "top_bank_clock: $label:"
  foreach corner {slow fast} {
    set goal [expr {[cbt_mean $corner] - $insertion($corner)}]
    append line [format " %s goal %.1f" $corner $goal]
    dict for {bank inst} $banks {
      append line [format " %s %+.1f" [string range $bank 6 end] [expr {[cbt_arrival $bank/clk $corner] - $goal}]]
    }
  }
  puts $line
}
cbt_bank_report "banks' clk pins against the goal, before padding"

set goal [expr {[cbt_mean] - $insertion(slow)}]
set latest -1e9
dict for {bank inst} $banks {
  set latest [expr {max($latest, [cbt_arrival $bank/clk])}]
}
set late [expr {$latest - $goal}]
if {$late > 0} {
  # The top's registers are clocked later: buffers at their tree's root, the
  # root net's loads other than the banks' trunk
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==input"] {
    if {[get_full_name $pin] ne $trunk_head_name} { lappend loads $pin }
  }
  set first [$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
  set location [$first getLocation]
  set point [list [cbt_um [lindex $location 0]] [cbt_um [lindex $location 1]]]
  set count [expr {int(ceil($late / $step))}]
  cbt_chain $loads [lrepeat $count $point] regs_clk_delay $::cbt_pad
  cbt_update
  puts [format "top_bank_clock: the top's registers were %.1f ps early for the latest bank: %d buffers at their root" $late $count]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set goal [expr {[cbt_mean] - $insertion(slow)}]
  set added 0
  dict for {bank inst} $banks {
    set need [expr {$goal - [cbt_arrival $bank/clk]}]
    set count [expr {int(floor($need / $step + 0.5))}]
    if {$count <= 0} continue
    set head [dict get $heads $bank]
    set headinst [$block findInst [get_full_name [get_cells -of_objects $head]]]
    set location [$headinst getLocation]
    set point [list [cbt_um [lindex $location 0]] [cbt_um [lindex $location 1]]]
    # Padding stands beside the branch's first buffer
    set head [cbt_chain $head [lrepeat $count $point] ${bank}_clk_pad $::cbt_pad]
    dict set heads $bank $head
    incr added $count
  }
  if {$added == 0} break
  cbt_update
  cbt_bank_report "pass $pass, $added buffers"
}
cbt_bank_report "banks' clk pins against the goal, final"

# The branch nets come from insert_buffer on the root net and carry its
# non-default rule (double spacing), which the way into a bank's pin cannot
# keep: the last segment into each pin gets the default rule.
dict for {bank inst} $banks {
  set net [[$inst findITerm clk] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
