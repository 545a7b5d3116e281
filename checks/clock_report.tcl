# Clock insertion delay and skew of the flat design, per level and register group
#
#   FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=.../SS.spef FLAT_BANK_NETLIST=... FLAT_BANK_SPEF=.../SS.spef \
#   sta -no_splash -exit checks/clock_report.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
set check_name clock_report
source [file join [file dirname $script] flat_design.tcl]

set out [setting FLAT_OUT build/checks/clock_report]
set mode [setting SIGNOFF_MODE func]
set corners [setting FLAT_CORNERS {slow fast}]

# Parasitics of a corner
# The fast corner reads FF.spef from the folder that holds the slow corner's
# SS.spef.
proc corner_spef {name corner} {
  set slow [setting $name {}]
  if {$corner eq "slow"} { return $slow }
  if {[file tail $slow] ne "SS.spef"} { fail "$name is not an SS.spef, so the FF parasitics cannot be found beside it" }
  return [file join [file dirname $slow] FF.spef]
}

# One session: a corner
if {[info exists ::env(FLAT_SESSION)]} {
  set corner $::env(FLAT_SESSION)
  set result [open $out/${mode}_$corner.result w]
  foreach name {FLAT_TOP_SPEF FLAT_BANK_SPEF} { set ::env($name) [corner_spef $name $corner] }
  read_flat_design $mode $corner flat propagated

  # Parasitics coverage
  set unannotated 0
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  foreach name [split $listing "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    if {$driver eq ""} { fail "unparsed line in the annotation report: $name" }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} { incr unannotated }
  }
  puts $result "unannotated $unannotated"

  # Latency of every register's active clock edge, midway between early and
  # late, as the constraints measure it. Register file macros and clock gates
  # are no sinks of the tree.
  set memories [lsort -unique [lmap cell [get_lib_cells -quiet -filter is_memory==1 */*] { get_name $cell }]]
  set latencies [::clock_arrival::latencies $memories]
  array set groups {}
  array set register_clock {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      set register_clock($instance) [list $clock $time]
      lappend groups(all,$clock) $time
      if {[regexp {^u_bank(\d+)/} $name -> bank]} {
        lappend groups(bank$bank,$clock) $time
        lappend bank_registers($bank) [list $clock $time]
      } else {
        lappend groups(top,$clock) $time
      }
    }
  }

  # Port registers
  # A register of the top whose D is reached from a top input, or whose
  # output reaches a top output, through logic alone. A bank's register that
  # drives a top output over top wire (a scan chain's exit flop through the
  # bank's scan_out) belongs to its bank's group, not to this one.
  set port_registers {}
  set data_pins [all_registers -data_pins]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    if {[lsearch -exact $data_pins $pin] < 0} continue
    set name [get_full_name $pin]
    lappend port_registers [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    lappend port_registers [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  foreach instance [lsort -unique $port_registers] {
    if {![info exists register_clock($instance)] || [regexp {^u_bank\d+/} $instance]} continue
    lassign $register_clock($instance) clock time
    lappend groups(port,$clock) $time
  }

  # Bank clk pins
  # The pin is hierarchical, so it is timed at the cells inside the bank that
  # its net reaches, the roots of the bank's own tree, and their mean stands
  # for the pin.
  foreach bank $banks {
    set roots {}
    set pins [[get_pins u_bank$bank/clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [string match u_bank$bank/* [get_full_name $pin]]} { lappend roots $pin }
    }
    $pins finish
    set times {}
    foreach pin $roots {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {$clock eq "clk"} { lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]] }
      }
    }
    if {![llength $times]} { fail "clk does not reach the roots of u_bank$bank/clk" }
    set root_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend groups(pins,clk) $root_time
    puts $result [list pin $bank [llength $roots] $root_time]

    # Bank level, from the bank's own pin
    if {[info exists bank_registers($bank)]} {
      foreach item $bank_registers($bank) {
        lassign $item clock time
        lappend groups(inside,$clock) [expr {$time - $root_time}]
      }
    }
  }

  foreach key [lsort [array names groups]] {
    lassign [split $key ,] group clock
    set times $groups($key)
    puts $result [list group $group $clock [llength $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  puts $result done
  close $result
  exit 0
}

# Inputs of every session
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  if {[setting $name {}] eq ""} { fail "$name is not set" }
  need_file $::env($name)
  if {$name in {FLAT_TOP_SPEF FLAT_BANK_SPEF}} {
    foreach corner $corners { need_file [corner_spef $name $corner] }
  }
}
if {[auto_execok sta] eq ""} { fail "sta not found on PATH" }
file mkdir $out

# Sessions, one per corner
set failures [run_sessions $corners [setting FLAT_JOBS 2] [setting FLAT_THREADS 1] [setting FLAT_TIMEOUT 1800] $out]

# Results
set problems {}
foreach failure $failures { lappend problems "session $failure (see $out)" }
set report [open $out/clock_report.result w]
proc say {{line ""}} {
  puts $::report $line
  puts $line
}
lassign [design_notes propagated] estimated notes
say "clock_report: mode $mode, flat design"
foreach note $notes { say "clock_report: $note" }
say "clock_report: latency of each register's active edge from the clock's port, midway between early and late;\
  skew is the largest less the smallest"

array set titles {
  top      "top's own registers"
  port     "top port registers"
  pins     "bank clk pins"
  all      "every register, flat"
  inside   "bank registers from their clk pin"
}
foreach corner $corners {
  set values [dict create]
  set path $out/${mode}_$corner.result
  if {[file readable $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      switch -glob -- $line {
        "group *" { dict set values [lindex $line 1],[lindex $line 2] [lrange $line 3 end] }
        "unannotated *" { dict set values unannotated [lindex $line 1] }
        "done" { dict set values done 1 }
      }
    }
    close $handle
  }
  say
  if {![dict exists $values done]} {
    lappend problems "$corner: report incomplete (see $out/$corner.log)"
    say "$corner: no result"
    continue
  }
  if {[dict get $values unannotated] > 0} {
    lappend problems "$corner: [dict get $values unannotated] loaded nets lack parasitics"
  }
  say "Corner $corner (ps)"
  say [format "%-34s %-6s %8s %8s %8s %8s %8s" group clock count min max mean skew]
  set groups [concat top port pins all inside [lmap bank $banks { string cat bank $bank }]]
  foreach group $groups {
    set clocks [lsort [lmap key [dict keys $values $group,*] { lindex [split $key ,] 1 }]]
    if {$group in {top port pins all} && "clk" ni $clocks} { lappend problems "$corner: no clk latency at the $group group" }
    foreach clock $clocks {
      lassign [dict get $values $group,$clock] count low high mean
      set title [expr {[info exists titles($group)] ? $titles($group) : "u_$group registers"}]
      say [format "%-34s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $title $clock $count $low $high $mean [expr {$high - $low}]]
      if {$group ne "inside" && $high <= 0} { lappend problems "$corner $group $clock: no insertion delay, so the tree is not propagated" }
    }
  }
  foreach bank $banks {
    if {![dict exists $values bank$bank,clk]} { lappend problems "$corner: no clk register found in u_bank$bank" }
  }
  if {[dict exists $values pins,clk] && [lindex [dict get $values pins,clk] 0] < [llength $banks]} {
    lappend problems "$corner: clk reaches fewer than [llength $banks] bank clk pins"
  }
}

say
foreach problem $problems { say "clock_report: $problem" }
if {[llength $problems]} {
  say "clock_report: FAIL[expr {$estimated ? { (placement estimates)} : {}}]"
  close $report
  exit 1
}
say "clock_report: PASS[expr {$estimated ? { (placement estimates, not sign-off)} : {}}]"
close $report
exit 0
