# Top-side timing at every bank instance's pins against the bank's port budgets
#
#   FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=.../SS.spef FLAT_BANK_NETLIST=... FLAT_BANK_SPEF=.../SS.spef \
#   sta -no_splash -exit checks/port_budgets.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
set check_name port_budgets
source [file join [file dirname $script] flat_design.tcl]

set out [setting FLAT_OUT build/checks/port_budgets]
set mode [setting SIGNOFF_MODE func]
set corners [setting FLAT_CORNERS {slow fast}]
set budget_sdc [setting PORT_BUDGET_SDC constraints/cre_bank.sdc]

# Parasitics of a corner
# The fast corner reads FF.spef from the folder that holds the slow corner's
# SS.spef.
proc corner_spef {name corner} {
  set slow [setting $name {}]
  if {$corner eq "slow"} { return $slow }
  if {[file tail $slow] ne "SS.spef"} { fail "$name is not an SS.spef, so the FF parasitics cannot be found beside it" }
  return [file join [file dirname $slow] FF.spef]
}

# Budgets from the bank's constraints
# Every bank input shares one budget, counted from the mean clock arrival at
# the bank's registers, and so does every output but those that the
# constraints name with a budget of their own (set_output_delay on
# [get_ports NAME]). Each kind must have exactly one shared value.
proc read_budgets {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  set budgets [dict create output_max_pins {}]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)} $line -> value]} {
      dict lappend budgets uncertainty $value
    }
    if {[regexp {^set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+(.*)$} $line -> direction side value objects]} {
      if {[regexp {^\[get_ports\s+([^\]\s]+)\]$} $objects -> port]} {
        if {$direction ne "output" || $side ne "max"} { fail "$path: unsupported per-port budget: $line" }
        dict set budgets output_max_pins $port $value
      } elseif {[regexp {^\[all_(inputs|outputs)\M} $objects]} {
        dict lappend budgets ${direction}_$side $value
      } else {
        fail "$path: unparsed budget line: $line"
      }
    }
  }
  foreach key {uncertainty input_max input_min output_max} {
    if {![dict exists $budgets $key]} { fail "$path sets no $key budget" }
    set values [lsort -unique -real [dict get $budgets $key]]
    if {[llength $values] != 1} { fail "$path sets more than one $key budget: $values" }
    dict set budgets $key [lindex $values 0]
  }
  return $budgets
}

# Output budget of a bank pin (its name without the instance)
proc output_budget {budgets pin} {
  set base [regsub {\[[0-9]+\]$} $pin {}]
  foreach name [list $pin $base] {
    if {[dict exists $budgets output_max_pins $name]} { return [dict get $budgets output_max_pins $name] }
  }
  return [dict get $budgets output_max]
}

# One session: a corner
if {[info exists ::env(FLAT_SESSION)]} {
  set corner $::env(FLAT_SESSION)
  set result [open $out/${mode}_$corner.result w]
  foreach name {FLAT_TOP_SPEF FLAT_BANK_SPEF} { set ::env($name) [corner_spef $name $corner] }
  read_flat_design $mode $corner flat propagated
  puts $result "parasitics [setting FLAT_TOP_SPEF {}] [setting FLAT_BANK_SPEF {}]"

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

  set period [get_property [get_clocks clk] period]
  puts $result "period $period"
  set budgets [read_budgets $budget_sdc]
  set uncertainty [dict get $budgets uncertainty]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Mean clock arrival at each bank's registers, as the bank's constraints
  # take it: register file macros are no sinks of the tree.
  set memories [lsort -unique [lmap cell [get_lib_cells -quiet -filter is_memory==1 */*] { get_name $cell }]]
  set latencies [::clock_arrival::latencies $memories]
  if {![dict exists $latencies clk]} { fail "clk reaches no register" }
  foreach bank $banks {
    set times {}
    dict for {pin corners} [dict get $latencies clk] {
      if {![string match u_bank$bank/* [sta::get_full_name $pin]]} continue
      dict for {name time} $corners { lappend times [sta::time_sta_ui $time] }
    }
    if {![llength $times]} { fail "clk reaches no register in u_bank$bank" }
    set mean($bank) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $result [format "mean %s %.2f %d" $bank $mean($bank) [llength $times]]
  }

  # Data arrival or required time of the clk paths at a leaf pin, worst of
  # both edges; none where no clk data path reaches it.
  proc data_time {pin what side} {
    set worst none
    # Requireds are found level by level on demand, so ask for this pin's
    # slack first.
    if {$what eq "required"} { get_property $pin slack_max }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || $clock ne "clk"} continue
        if {[string match "*(clock*" [$path tag]]} continue
        set time [$path $what]
        if {abs($time) > 1e-3} continue
        set time [sta::time_sta_ui $time]
        if {$worst eq "none"} {
          set worst $time
        } elseif {($what eq "arrival") == ($side eq "max")} {
          set worst [expr {max($worst, $time)}]
        } else {
          set worst [expr {min($worst, $time)}]
        }
      }
      $paths finish
    }
    return $worst
  }

  # Leaf pins on the flat net of a pin, inside the given instance
  proc inner_leaves {pin instance} {
    set leaves {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [string match $instance/* [get_full_name $other]]} { lappend leaves $other }
    }
    $pins finish
    return $leaves
  }

  # Bank pins
  # A bank pin is a hierarchical pin with no timing node of its own. An input
  # is timed at the cells inside the bank that its net reaches, and an output
  # at the cell inside the bank that drives it. Both points add the few um of
  # the bank's own wire between the pin and that cell.
  foreach bank $banks {
    set late {none {}}
    set early {none {}}
    set required {none {} {} {}}
    set inputs 0
    set outputs 0
    set timed_inputs 0
    set timed_outputs 0
    foreach pin [get_pins -of_objects [get_cells u_bank$bank]] {
      set name [get_full_name $pin]
      if {$name eq "u_bank$bank/clk"} continue
      if {[get_property $pin direction] eq "input"} {
        incr inputs
        set timed 0
        foreach leaf [inner_leaves $pin u_bank$bank] {
          if {[get_property $leaf direction] ne "input"} continue
          set time [data_time $leaf arrival max]
          if {$time ne "none"} { set timed 1 }
          if {$time ne "none" && ([lindex $late 0] eq "none" || $time > [lindex $late 0])} { set late [list $time $name] }
          set time [data_time $leaf arrival min]
          if {$time ne "none" && ([lindex $early 0] eq "none" || $time < [lindex $early 0])} { set early [list $time $name] }
        }
        incr timed_inputs $timed
      } else {
        incr outputs
        set timed 0
        # The output with the least room to its own budget
        set budget [output_budget $budgets [string map [list u_bank$bank/ {}] $name]]
        foreach leaf [inner_leaves $pin u_bank$bank] {
          if {[get_property $leaf direction] ne "output"} continue
          set time [data_time $leaf required max]
          if {$time eq "none"} continue
          set timed 1
          set room [expr {$time - ($period + $mean($bank) - $uncertainty - $budget)}]
          if {[lindex $required 0] eq "none" || $room < [lindex $required 3]} { set required [list $time $name $budget $room] }
        }
        incr timed_outputs $timed
      }
    }
    puts $result [list bank $bank $mean($bank) $inputs $timed_inputs $outputs $timed_outputs {*}$late {*}$early {*}[lrange $required 0 2]]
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
set budgets [read_budgets $budget_sdc]
if {[auto_execok sta] eq ""} { fail "sta not found on PATH" }
file mkdir $out

# Sessions, one per corner
set failures [run_sessions $corners [setting FLAT_JOBS 2] [setting FLAT_THREADS 1] [setting FLAT_TIMEOUT 1800] $out]

# Results
set problems {}
foreach failure $failures { lappend problems "session $failure (see $out)" }
set input_max [dict get $budgets input_max]
set input_min [dict get $budgets input_min]
set output_max [dict get $budgets output_max]
set uncertainty [dict get $budgets uncertainty]
set report [open $out/port_budgets.result w]
proc say {{line ""}} {
  puts $::report $line
  puts $line
}
lassign [design_notes propagated] estimated notes
say "port_budgets: mode $mode, flat design"
foreach note $notes { say "port_budgets: $note" }
set own {}
dict for {port value} [dict get $budgets output_max_pins] { lappend own "$port $value ps" }
say "port_budgets: budgets from $budget_sdc: input max $input_max ps, input min $input_min ps, output max $output_max ps\
  ([expr {[llength $own] ? "own budgets: [join $own {, }]" : "no output with a budget of its own"}]),\
  counted from the mean clk arrival at each bank's registers"
say "port_budgets: the output named is the one with the least room to its own budget"
say "port_budgets: inputs are timed at the bank's first cells on each pin's net, outputs at the bank's driver of the pin"
foreach corner $corners {
  set values [dict create]
  set path $out/${mode}_$corner.result
  if {[file readable $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      switch -glob -- $line {
        "bank *" { dict set values bank[lindex $line 1] [lrange $line 2 end] }
        "unannotated *" - "period *" { dict set values [lindex $line 0] [lindex $line 1] }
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
  set period [dict get $values period]
  say "Corner $corner (ps, from the mean clk arrival at the bank's registers)"
  set timed_counts {}
  say [format "%-5s %7s  %8s %-22s %8s %-22s %8s %-22s %s" bank mean "in max" pin "in min" pin "out max" pin verdict]
  foreach bank $banks {
    if {![dict exists $values bank$bank]} {
      lappend problems "$corner bank $bank: no result"
      continue
    }
    lassign [dict get $values bank$bank] mean inputs timed_inputs outputs timed_outputs late late_pin early early_pin required required_pin required_budget
    lappend timed_counts "$bank $timed_inputs/$inputs $timed_outputs/$outputs"
    set verdict {}
    if {$late eq "none" || $early eq "none"} {
      lappend verdict "no input path"
      set late_text none
      set early_text none
    } else {
      set late [expr {$late - $mean}]
      set early [expr {$early - $mean}]
      set late_text [format %.1f $late]
      set early_text [format %.1f $early]
      if {$late > $input_max} { lappend verdict "input max over by [format %.1f [expr {$late - $input_max}]]" }
      if {$early < $input_min} { lappend verdict "input min under by [format %.1f [expr {$input_min - $early}]]" }
    }
    if {$required eq "none"} {
      lappend verdict "no output path"
      set outside_text none
    } else {
      # The bank's own check subtracts its setup uncertainty, and the top's
      # required time already holds the top's.
      set outside [expr {$period + $mean - $uncertainty - $required}]
      set outside_text [format %.1f $outside]
      if {$outside > $required_budget} { lappend verdict "output max over its $required_budget ps by [format %.1f [expr {$outside - $required_budget}]]" }
    }
    foreach item $verdict { lappend problems "$corner bank $bank: $item" }
    set pins [lmap name [list $late_pin $early_pin $required_pin] { string map [list u_bank$bank/ {}] $name }]
    say [format "%-5s %7.1f  %8s %-22s %8s %-22s %8s %-22s %s" $bank $mean $late_text [lindex $pins 0] \
      $early_text [lindex $pins 1] $outside_text [lindex $pins 2] [expr {[llength $verdict] ? "FAIL" : "pass"}]]
  }
  say "Pins with a clk path (bank, inputs, outputs): [join $timed_counts {, }]"
}

say
foreach problem $problems { say "port_budgets: $problem" }
if {[llength $problems]} {
  say "port_budgets: FAIL[expr {$estimated ? { (placement estimates)} : {}}]"
  close $report
  exit 1
}
say "port_budgets: PASS[expr {$estimated ? { (placement estimates, not sign-off)} : {}}]"
close $report
exit 0
