# Flat timing of cre_top with every bank linked from its own netlist
#
#   FLAT_TOP_NETLIST=build/checks/views/cre_top_3_place.v \
#   FLAT_TOP_SPEF=build/checks/views/cre_top_3_place.placement.spef \
#   FLAT_BANK_NETLIST=build/checks/views/cre_bank_4_cts.v \
#   FLAT_BANK_SPEF=build/checks/views/cre_bank_4_cts.placement.spef \
#   FLAT_CLOCKS=ideal_top sta -no_splash -exit checks/flat_timing.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

set check_name flat_timing
source [file join [file dirname $script] flat_design.tcl]

set out [setting FLAT_OUT build/checks/flat_timing]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow fast}]
# FLAT_CLOCKS is ideal_top while the top has no tree yet
set clocks [setting FLAT_CLOCKS propagated]

# One session: a mode, a corner, and the flat design or the top alone
proc run_session {mode corner kind} {
  global out banks clocks
  set result [open $out/${mode}_${corner}_$kind.result w]
  read_flat_design $mode $corner $kind $clocks
  if {[info exists ::bank_insertion]} {
    puts $result [format "insertion %.1f" $::bank_insertion]
  }

  # Parasitics coverage
  # A driver without parasitics whose net has loads would be timed with no
  # wire at all.
  set unannotated 0
  set annotation [open $out/${mode}_${corner}_$kind.unannotated w]
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  foreach name [split $listing "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    if {$driver eq ""} { fail "unparsed line in the annotation report: $name" }
    # The fanout holds the driver itself.
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      puts $annotation $name
      incr unannotated
    }
  }
  close $annotation
  puts $result "unannotated $unannotated"

  # Whole design
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} { fail "$mode $corner $kind: no constrained $check path" }
    puts $result [format "%s wns %.1f tns %.1f" $check [sta::time_sta_ui $worst] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    puts $result "worst $check [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    report_checks -path_delay $side -fields {cap slew input_pins} -digits 1
  }

  # Bank boundaries
  # Flat, a path crosses a bank's pins. The top alone ends its input paths
  # at the bank's Liberty pins.
  foreach bank $banks {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells u_bank$bank]] {
      if {[get_full_name $pin] eq "u_bank$bank/clk"} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} { fail "u_bank$bank has no pins" }
    set line "bank $bank"
    foreach {check side} {setup max hold min} {
      foreach {direction pins} [list in $inputs out $outputs] {
        if {$direction eq "in" && $kind ne "flat"} {
          set ends [find_timing_paths -to $pins -path_delay $side -sort_by_slack]
        } else {
          set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack]
        }
        if {[llength $ends] == 0} {
          append line " ${direction}_$check none"
          continue
        }
        set end [lindex $ends 0]
        append line [format " %s_%s %.1f" $direction $check [get_property $end slack]]
        puts $result "path bank $bank $direction $check [get_full_name [get_property $end startpoint]]\
          [get_full_name [get_property $end endpoint]]"
      }
    }
    puts $result $line
  }

  # Worst paths across a bank edge, in full
  set all_inputs {}
  set all_outputs {}
  foreach bank $banks {
    foreach pin [get_pins -of_objects [get_cells u_bank$bank]] {
      if {[get_full_name $pin] eq "u_bank$bank/clk"} continue
      if {[get_property $pin direction] eq "input"} { lappend all_inputs $pin } else { lappend all_outputs $pin }
    }
  }
  foreach side {max min} {
    if {$kind eq "flat"} {
      report_checks -path_delay $side -through $all_inputs -fields {cap slew input_pins} -digits 1
    } else {
      report_checks -path_delay $side -to $all_inputs -fields {cap slew input_pins} -digits 1
    }
    report_checks -path_delay $side -through $all_outputs -fields {cap slew input_pins} -digits 1
  }
  puts $result "done"
  close $result
}

if {[info exists ::env(FLAT_SESSION)]} {
  run_session {*}$::env(FLAT_SESSION)
  exit 0
}

# Inputs of every session
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  need_file $::env($name)
}
foreach corner $corners { need_file [setting FLAT_BANK_LIB_$corner build/flow/cre_bank/views/cre_bank_$corner.lib] }
if {$clocks ni {propagated ideal_top}} { fail "FLAT_CLOCKS must be propagated or ideal_top" }
if {[auto_execok sta] eq ""} { fail "sta not found on PATH" }
file mkdir $out
lassign [design_notes $clocks] estimated notes

# Sessions, FLAT_JOBS at a time
# Each corner runs in a session of its own, because a second corner in the
# same session mixes the two in generated clocks' latencies.
set jobs [setting FLAT_JOBS 4]
set timeout [setting FLAT_TIMEOUT 1800]
set queue {}
foreach mode $modes {
  foreach corner $corners {
    foreach kind {flat alone} { lappend queue [list $mode $corner $kind] }
  }
}
set failed_sessions [run_sessions $queue $jobs 1 $timeout $out]

# Results
proc read_result {name} {
  global out
  set values {}
  if {![file readable $out/$name.result]} { return {} }
  set handle [open $out/$name.result]
  foreach line [split [read $handle] "\n"] {
    switch -glob -- $line {
      "setup wns *" - "hold wns *" { dict set values [lindex $line 0] [list [lindex $line 2] [lindex $line 4]] }
      "bank *" { dict set values bank[lindex $line 1] [lrange $line 2 end] }
      "unannotated *" { dict set values unannotated [lindex $line 1] }
      "worst *" { dict set values worst_[lindex $line 1] [lrange $line 2 end] }
      "insertion *" { dict set values insertion [lrange $line 1 end] }
      "done" { dict set values done 1 }
    }
  }
  close $handle
  return $values
}

set problems $failed_sessions
puts "flat_timing: top [setting FLAT_TOP_NETLIST {}], bank [setting FLAT_BANK_NETLIST {}] at u_bank0..7"
foreach note $notes { puts "flat_timing: $note" }
puts ""
puts [format "%-6s %-6s %-6s %10s %10s %12s %10s" mode corner check "flat WNS" "flat TNS" "top alone" difference]
foreach mode $modes {
  foreach corner $corners {
    set flat [read_result ${mode}_${corner}_flat]
    set alone [read_result ${mode}_${corner}_alone]
    foreach {name values} [list flat $flat alone $alone] {
      if {![dict exists $values done]} {
        lappend problems "$mode $corner $name: report incomplete (see $out/${mode}_${corner}_$name.log)"
      }
    }
    if {![dict exists $flat done] || ![dict exists $alone done]} continue
    foreach check {setup hold} {
      lassign [dict get $flat $check] wns tns
      set own [lindex [dict get $alone $check] 0]
      puts [format "%-6s %-6s %-6s %10.1f %10.1f %12.1f %10.1f" $mode $corner $check $wns $tns $own [expr {$wns - $own}]]
      if {$wns < 0} { lappend problems "$mode $corner $check: flat slack $wns ps" }
    }
    if {[dict get $flat unannotated] > 0} {
      lappend problems "$mode $corner: [dict get $flat unannotated] pins of loaded nets lack parasitics ($out/${mode}_${corner}_flat.unannotated)"
    }
  }
}

foreach mode $modes {
  foreach corner $corners {
    set flat [read_result ${mode}_${corner}_flat]
    if {[dict exists $flat insertion]} {
      puts [format "%-6s %-6s bank insertion delay taken out: %.1f ps" $mode $corner [dict get $flat insertion]]
    }
  }
}

puts ""
puts "Worst flat paths"
foreach mode $modes {
  foreach corner $corners {
    set flat [read_result ${mode}_${corner}_flat]
    if {![dict exists $flat done]} continue
    foreach check {setup hold} {
      lassign [dict get $flat worst_$check] start end
      puts [format "%-6s %-6s %-6s %s -> %s" $mode $corner $check $start $end]
    }
  }
}

# Bank boundaries, flat against the top alone
foreach mode $modes {
  puts ""
  puts "Bank edges, $mode (ps): worst slack through the bank's inputs and outputs, flat \[top alone\]"
  puts [format "%-5s %-6s %20s %20s %20s %20s" bank corner "in setup" "out setup" "in hold" "out hold"]
  foreach corner $corners {
    set flat [read_result ${mode}_${corner}_flat]
    set alone [read_result ${mode}_${corner}_alone]
    if {![dict exists $flat done] || ![dict exists $alone done]} continue
    foreach bank $banks {
      set row [format "%-5s %-6s" $bank $corner]
      foreach key {in_setup out_setup in_hold out_hold} {
        set value [dict get [dict get $flat bank$bank] $key]
        set own [dict get [dict get $alone bank$bank] $key]
        if {$value eq "none"} { lappend problems "$mode $corner bank $bank: no $key path" }
        append row [format " %20s" "$value \[$own\]"]
      }
      puts $row
    }
  }
}
puts ""
puts "flat_timing: paths in full in $out/MODE_CORNER_flat.log"
foreach problem $problems { puts "flat_timing: $problem" }
if {[llength $problems]} {
  puts "flat_timing: FAIL[expr {$estimated ? { (placement estimates)} : {}}]"
  exit 1
}
puts "flat_timing: PASS[expr {$estimated ? { (placement estimates, not sign-off)} : {}}]"
exit 0
