# Slew and load repair of the nets that break a limit on the global route
#
# Sourced from top_post_grt.tcl. Repair at placement and after the tree
# works on Steiner estimates, but global routing takes many nets from the
# band into row C round by the channels on M2 to M5 instead of over row B on
# M7: in run T2 a net 101 um long took 296 um of wire and reached its bank
# pin with 798 ps of slew. The stage's own repair on global-route parasitics
# legalised after each buffer it placed and had not finished after 25
# minutes. Here only the nets over a limit on the global route are
# repaired, with every other net held, by buffering their Steiner trees at
# a short maximum wire length; they are then routed again incrementally.
# Each round shortens the length, since the routes between the new buffers
# can detour too.

proc slew_repair_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  set pins 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    incr pins
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "top_slew_repair: cannot find the pin $name of a violation"
    }
    if {$net ne ""} { dict set nets [get_full_name $net] 1 }
  }
  return [list $pins [dict keys $nets]]
}

set_dont_use $::env(DONT_USE_CELLS)

# Long nets
# On the long two-pin nets from the band into row C, the routed layout read
# up to 1.7 times the global route's slew estimate in run T4 (u_bank7's
# wr_data[93]: 189.5 ps estimated, 323.4 ps extracted, with the wire's R and
# C within 20% of the estimate), so that 121 bank inputs ended over the
# 200 ps limit while none was over it here. In T5, with the bank nets
# buffered, 15 pins of long nets between the top's own cells came out over
# their 320 ps the same way (worst 392 ps). Every net whose estimate reads
# over 55% of its limit (176 ps) is buffered at 60 um with a 45% slew
# margin. In T6 two bank inputs still came out over 200 ps: u_bank7's
# wr_data[484] at 215.6 ps, from a buffer 219 um away that the global route
# read at 106.1 ps, and u_bank4's wr_data[475] at 212.1 ps, which read
# 184.8 ps after the last repair, since repair_design judges the net on its
# Steiner estimate, which leaves out the route's detour. A bank input is
# now buffered from 95 ps on the global route (47.5% of its limit), and the
# shorter lengths below take every bank net still over that too.
proc slew_repair_bank_nets {threshold} {
  set nets {}
  foreach pin [get_pins -quiet -filter "direction==input" u_bank*/*] {
    if {[string match */clk [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
  }
  return [dict keys $nets]
}
set ::slew_repair_bank_threshold 95
estimate_parasitics -global_routing
set nets [slew_repair_bank_nets $::slew_repair_bank_threshold]
puts "top_slew_repair: [llength $nets] nets into the banks over $::slew_repair_bank_threshold ps on the global route"
set_max_transition 176 [current_design]
lassign [slew_repair_violators] pins others
set_max_transition 100000 [current_design]
set nets [lsort -unique [concat $nets $others]]
puts "top_slew_repair: [llength $others] nets over 176 ps, [llength $nets] nets in all"
if {[llength $nets] > 0} {
  set_dont_touch [get_nets *]
  foreach net $nets { unset_dont_touch [get_nets $net] }
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design -max_wire_length 60 -slew_margin 45 -cap_margin $::env(CAP_MARGIN)
  unset_dont_touch [get_nets *]
  detailed_placement
  global_route -end_incremental
}

foreach length {50 30 20} {
  estimate_parasitics -global_routing
  lassign [slew_repair_violators] pins nets
  set bank_nets [slew_repair_bank_nets $::slew_repair_bank_threshold]
  puts "top_slew_repair: $pins pins on [llength $nets] nets over a slew or load limit on the global route,\
    [llength $bank_nets] nets into the banks over $::slew_repair_bank_threshold ps"
  set nets [lsort -unique [concat $nets $bank_nets]]
  if {[llength $nets] == 0} break
  set_dont_touch [get_nets *]
  foreach net $nets { unset_dont_touch [get_nets $net] }
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design -max_wire_length $length -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  unset_dont_touch [get_nets *]
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
lassign [slew_repair_violators] pins nets
puts "top_slew_repair: $pins pins on [llength $nets] nets left over a limit,\
  [llength [slew_repair_bank_nets $::slew_repair_bank_threshold]] nets into the banks over $::slew_repair_bank_threshold ps"
