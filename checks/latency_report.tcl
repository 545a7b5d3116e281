# Registered stages and flat slack from the source ports to each bank's SRAM writes, and from each bank to the egress
#
#   FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... FLAT_BANK_NETLIST=... FLAT_BANK_SPEF=... \
#   FLAT_CLOCKS=ideal_top sta -no_splash -exit checks/latency_report.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
set check_name latency_report
source [file join [file dirname $script] flat_design.tcl]

set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal_top}} { fail "FLAT_CLOCKS must be propagated or ideal_top" }
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  if {[setting $name {}] eq ""} { fail "$name is not set" }
}

set out [setting FLAT_OUT build/checks/latency_report]

# The report runs in a session of its own, so that a time-out can stop it.
if {![info exists ::env(FLAT_SESSION)]} {
  foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF} { need_file $::env($name) }
  if {[auto_execok sta] eq ""} { fail "sta not found on PATH" }
  file mkdir $out
  set failures [run_sessions {report} 1 [setting FLAT_THREADS 4] [setting FLAT_TIMEOUT 1800] $out]
  set verdict ""
  if {[file readable $out/report.result]} {
    set handle [open $out/report.result]
    set lines [split [string trimright [read $handle]] "\n"]
    close $handle
    foreach line $lines { puts $line }
    set verdict [lindex $lines end]
  }
  foreach failure $failures { puts "latency_report: session $failure (see $out/report.log)" }
  if {![string match "latency_report: PASS*" $verdict] || [llength $failures]} {
    if {![string match "latency_report: FAIL*" $verdict]} { puts "latency_report: FAIL" }
    exit 1
  }
  exit 0
}

set report [open $out/report.result w]
proc say {{line ""}} { puts $::report $line }

# Edges from a port to the SRAM write: R1, R2, R3, R4 and the SRAM's own edge
set write_edges 5
set egress_limit 4
set deepest 8

read_flat_design func slow flat $clocks
lassign [design_notes $clocks] estimated notes

# Endpoint classes
# A flop's D pin is the next stage. Scan pins, clock gate enables and the
# SRAM read side end a trace without a stage.
array set reference {}
array set dead_ends {}
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} { return [list port $name] }
  set instance [string range $name 0 [expr {$slash - 1}]]
  set port [string range $name [expr {$slash + 1}] end]
  if {![info exists ::reference($instance)]} {
    set ::reference($instance) [get_property [get_cells -of_objects $pin] ref_name]
  }
  set cell $::reference($instance)
  regsub {\[\d+\]$} $port {} base
  if {$cell eq "fakeregfile_128x64"} {
    if {$base in {wdata_in waddr_in wen_in}} { return [list write $base] }
    return [list skip $base]
  }
  if {[regexp {^(S?DFF|SDF)} $cell]} {
    if {$base eq "D"} { return [list flop $instance] }
    if {$base in {SI SE}} { return [list skip $base] }
  }
  if {[regexp {^ICG} $cell] && $base in {ENA SE}} { return [list skip $base] }
  # An output that drives nothing ends a trace with no stage; each such cell
  # is listed in the report.
  if {[get_property $pin direction] eq "output" && ![has_load $pin]} { return [list dead "$instance ($cell)"] }
  return [list other "$cell/$base"]
}

proc has_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return 0 }
  if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# Forward trace, one register stage a step
# Returns the stage at which each flop (by its D pin), write pin and port is
# first reached.
proc trace_stages {start} {
  global deepest
  set flops [dict create]
  set reached [dict create]
  set others {}
  set frontier $start
  for {set stage 1} {$stage <= $deepest && [llength $frontier]} {incr stage} {
    set next_pins {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat -trace_arcs enabled] {
      lassign [endpoint_class $pin] class detail
      switch $class {
        flop {
          if {![dict exists $flops $detail]} {
            dict set flops $detail [list $stage $pin]
            lappend next_pins $pin
          }
        }
        write - port {
          set name [get_full_name $pin]
          if {![dict exists $reached $name]} { dict set reached $name [list $stage $pin] }
        }
        other { lappend others $detail }
        dead { set ::dead_ends($detail) 1 }
      }
    }
    set frontier {}
    if {[llength $next_pins]} {
      set frontier [get_pins -of_objects [get_cells -of_objects $next_pins] -filter "direction == output"]
    }
  }
  return [list $flops $reached [lsort -unique $others]]
}

# Registers of one stage on the shortest paths into the given pins
proc stage_registers {pins flops stage} {
  set clock_pins {}
  set data_pins {}
  foreach clock_pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $clock_pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $flops $instance] && [lindex [dict get $flops $instance] 0] == $stage} {
      lappend clock_pins $clock_pin
      lappend data_pins [lindex [dict get $flops $instance] 1]
    }
  }
  return [list $clock_pins $data_pins]
}

# Worst setup path between two pin sets: slack, startpoint and endpoint
proc worst_path {from to} {
  if {![llength $from] || ![llength $to]} { return none }
  set ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack]
  if {![llength $ends]} { return none }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
}

proc minimum {values} {
  set numbers [lsearch -all -inline -not -exact $values none]
  if {![llength $numbers]} { return none }
  return [tcl::mathfunc::min {*}$numbers]
}

# Source port groups and the write pin each one must reach
set kinds {data valid chunk last}
array set target {data wdata_in valid wen_in chunk waddr_in last {wdata_in waddr_in wen_in}}
proc source_ports {kind source} {
  switch $kind {
    data { set range [list [expr {$source * 64}] [expr {$source * 64 + 63}]] }
    chunk { set range [list [expr {$source * 16}] [expr {$source * 16 + 15}]] }
    default { set range [list $source $source] }
  }
  set ports {}
  for {set bit [lindex $range 0]} {$bit <= [lindex $range 1]} {incr bit} {
    lappend ports [get_ports src_${kind}\[$bit\]]
  }
  return $ports
}

set problems {}

# Write paths
# The source's own SRAM in a bank is the one its data reaches. Control
# reaches the other sources' SRAMs too, through the window and the
# scoreboard, but many cycles later and not as the write of the beat.
foreach source {0 1 2 3 4 5 6 7} {
  set own {}
  foreach kind $kinds {
    set ports [source_ports $kind $source]
    lassign [trace_stages $ports] flops reached others
    foreach other $others { lappend problems "src_$kind of source $source reaches $other, which the trace does not know" }
    if {$kind eq "data"} {
      dict for {name found} $reached {
        if {[string match */wdata_in* $name]} { dict set own [file dirname $name] 1 }
      }
    }
    foreach bank $banks {
      # Every write pin that the group reaches must be reached after the
      # same number of stages, so one bit with a register more or less shows.
      set depth none
      set pins {}
      set depths {}
      set count 0
      dict for {name found} $reached {
        if {![string match u_bank$bank/* $name] || ![dict exists $own [file dirname $name]]} continue
        regsub {\[\d+\]$} [lindex [split $name /] end] {} base
        if {$base ni $target($kind)} continue
        lassign $found stage pin
        lappend depths $stage
        incr count
        if {$depth eq "none" || $stage < $depth} {
          set depth $stage
          set pins [list $pin]
        } elseif {$stage == $depth} {
          lappend pins $pin
        }
      }
      set stages($source,$kind,$bank) [expr {$count ? [lsort -integer -unique $depths] : "none"}]
      if {$kind eq "data" && $count != 64} {
        lappend problems "bank $bank: src_data of source $source reaches $count wdata_in pins, not 64"
      }

      # Stage registers back from the SRAM pins, for the slack of each stage
      if {$kind ne "last" && $depth ne "none"} {
        set ends $pins
        lappend chain($source,$bank,$depth) {*}$ends
        for {set stage [expr {$depth - 1}]} {$stage >= 1} {incr stage -1} {
          lassign [stage_registers $ends $flops $stage] clock_pins data_pins
          lappend launch($source,$bank,[expr {$stage + 1}]) {*}$clock_pins
          lappend chain($source,$bank,$stage) {*}$data_pins
          set ends $data_pins
          if {![llength $ends]} break
        }
        lappend launch($source,$bank,1) {*}$ports
      }
    }
  }
}

# Slack of each stage, worst over the source's data, valid and chunk paths
foreach source {0 1 2 3 4 5 6 7} {
  foreach bank $banks {
    for {set stage 1} {$stage <= $write_edges} {incr stage} {
      set from [expr {[info exists launch($source,$bank,$stage)] ? [lsort -unique $launch($source,$bank,$stage)] : {}}]
      set to [expr {[info exists chain($source,$bank,$stage)] ? [lsort -unique $chain($source,$bank,$stage)] : {}}]
      set path($source,$bank,$stage) [worst_path $from $to]
      set slack($source,$bank,$stage) [lindex $path($source,$bank,$stage) 0]
    }
  }
}

# Egress paths
array set egress_port {out_data egr_data out_valid egr_valid out_last egr_last}
foreach bank $banks {
  foreach pin_name {out_data out_valid out_last} {
    set pins [get_pins -quiet u_bank$bank/$pin_name*]
    if {![llength $pins]} { fail "u_bank$bank has no $pin_name pin" }
    lassign [trace_stages $pins] flops reached others
    foreach other $others { lappend problems "u_bank$bank/$pin_name reaches $other, which the trace does not know" }
    set depth none
    dict for {name found} $reached {
      if {![string match $egress_port($pin_name)* $name]} continue
      set stage [lindex $found 0]
      # A port is reached one step after the last register in front of it.
      set registers [expr {$stage - 1}]
      if {$depth eq "none" || $registers < $depth} { set depth $registers }
    }
    set egress($bank,$pin_name) $depth
  }
}

# Report
foreach note $notes { say "latency_report: $note" }
say "latency_report: func mode, slow corner; stages count clock edges from the port (R1, R2, R3, R4, SRAM write)"
say
say [format "%-5s %-18s %8s %8s %8s %8s %8s   %-16s" bank "port->SRAM stages" stage1 stage2 stage3 stage4 stage5 "bank->egress"]
say [format "%-5s %-18s %44s   %-16s" "" "data/valid/chunk" "worst slack of each stage (ps)" "data/valid/last"]
foreach bank $banks {
  set depths {}
  foreach kind {data valid chunk} {
    set values {}
    foreach source {0 1 2 3 4 5 6 7} { lappend values {*}$stages($source,$kind,$bank) }
    set unique [lsort -unique $values]
    lappend depths [join $unique ,]
    foreach value $unique {
      if {$value ne $write_edges} {
        lappend problems "bank $bank: src_$kind reaches $target($kind) after $value stages, not $write_edges"
      }
    }
  }
  set row [format "%-5s %-18s" $bank [join $depths /]]
  for {set stage 1} {$stage <= $write_edges} {incr stage} {
    set values {}
    foreach source {0 1 2 3 4 5 6 7} { lappend values $slack($source,$bank,$stage) }
    set worst [minimum $values]
    if {$worst eq "none"} {
      lappend problems "bank $bank: no timed path in stage $stage"
      append row [format " %8s" none]
    } else {
      append row [format " %8.1f" $worst]
    }
  }
  set egress_row {}
  foreach pin_name {out_data out_valid out_last} {
    set value $egress($bank,$pin_name)
    lappend egress_row $value
    if {$value eq "none"} {
      lappend problems "bank $bank: $pin_name does not reach $egress_port($pin_name)"
    } elseif {$value > $egress_limit || $value < 1} {
      lappend problems "bank $bank: $pin_name reaches $egress_port($pin_name) after $value registers"
    }
  }
  append row "   [join $egress_row /]"
  say $row
}

# The last flag steers the beat counter, so it reaches the SRAM only through
# the address of the beat after it.
say
set last_values {}
foreach source {0 1 2 3 4 5 6 7} { foreach bank $banks { lappend last_values {*}$stages($source,last,$bank) } }
say "src_last to the SRAM write pins (next beat's address, not judged): [join [lsort -unique $last_values] ,] stages"
if {"none" in $last_values} { lappend problems "src_last does not reach some bank's SRAM write pins" }

say
say "Worst flat slack from each source to each bank's SRAM write, over all five stages (ps)"
say [format "%-7s %s" source [join [lmap bank $banks { format "%8s" "bank $bank" }] ""]]
foreach source {0 1 2 3 4 5 6 7} {
  set row [format "%-7s" $source]
  foreach bank $banks {
    set values {}
    for {set stage 1} {$stage <= $write_edges} {incr stage} { lappend values $slack($source,$bank,$stage) }
    set worst [minimum $values]
    append row [format " %7s" [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]]
  }
  say $row
}

# The pair with the least slack, stage by stage
set worst_pair {}
set worst_value {}
foreach source {0 1 2 3 4 5 6 7} {
  foreach bank $banks {
    set values {}
    for {set stage 1} {$stage <= $write_edges} {incr stage} { lappend values $slack($source,$bank,$stage) }
    set value [minimum $values]
    if {$value ne "none" && ($worst_value eq "" || $value < $worst_value)} {
      set worst_value $value
      set worst_pair [list $source $bank]
    }
  }
}
if {[llength $worst_pair]} {
  lassign $worst_pair source bank
  say
  say "Stages from source $source to bank $bank, worst path of each"
  for {set stage 1} {$stage <= $write_edges} {incr stage} {
    lassign $path($source,$bank,$stage) value start end
    say [format "  %d %8.1f  %s -> %s" $stage $value $start $end]
  }
}

say
say
set dead [lsort [array names dead_ends]]
say "Cells that drive nothing, where a trace ended without a stage: [llength $dead]"
foreach cell $dead { say "  $cell" }

foreach problem $problems { say "latency_report: $problem" }
if {[llength $problems]} {
  say "latency_report: FAIL[expr {$estimated ? { (slack from placement estimates)} : {}}]"
  close $report
  exit 0
}
say "latency_report: PASS[expr {$estimated ? { (slack from placement estimates, not sign-off)} : {}}]"
close $report
exit 0
