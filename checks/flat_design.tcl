# Reading of the flat design into one sta session, shared by flat_timing.tcl and latency_report.tcl

proc fail {message} {
  puts "$::check_name: $message"
  puts "$::check_name: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set banks {0 1 2 3 4 5 6 7}
array set corner_tag {slow SS fast FF}

# kind is flat (every bank from its netlist) or alone (the banks by their views)
proc read_flat_design {mode corner kind clocks} {
  global platform banks corner_tag

  suppress_msg 1212
  if {![info exists corner_tag($corner)]} { fail "unknown corner $corner" }
  set tag $corner_tag($corner)
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$group]
    }
  }
  read_liberty [need_file $platform/lib/NLDM/fakeregfile_128x64.lib]

  # Netlists and parasitics
  if {$kind eq "flat"} {
    read_verilog [need_file [setting FLAT_BANK_NETLIST {}]]
  } else {
    read_liberty [need_file [setting FLAT_BANK_LIB_$corner build/flow/cre_bank/views/cre_bank_$corner.lib]]
  }
  read_verilog [need_file [setting FLAT_TOP_NETLIST {}]]
  if {![link_design cre_top]} { fail "link of cre_top failed" }
  foreach bank $banks {
    if {[get_cells -quiet u_bank$bank] eq ""} { fail "no instance u_bank$bank" }
  }
  read_spef [need_file [setting FLAT_TOP_SPEF {}]]
  if {$kind eq "flat"} {
    foreach bank $banks {
      read_spef -path u_bank$bank [need_file [setting FLAT_BANK_SPEF {}]]
    }
  }

  # Constraints
  set ::env(SDC_MODE) $mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc [need_file constraints/cre_top.sdc]
  if {$kind eq "flat"} {
    # The register files have only a typical view, so their arcs get the
    # 10% derate that the bank's own constraints give them.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
    if {$clocks eq "ideal_top"} {
      # Before the top's tree we stand in for it: a clock of its own enters
      # each bank's tree at the bank's pin, ideal slew, and arrives early by
      # the bank's mean insertion delay, as a top tree balanced against the
      # banks would deliver it. The top's registers stay on the ideal clock.
      set period [get_property [get_clocks clk] period]
      foreach bank $banks {
        set roots {}
        foreach pin [get_pins -of_objects [get_nets u_bank$bank/clk]] {
          if {[get_full_name $pin] ne "u_bank$bank/clk"} { lappend roots $pin }
        }
        if {![llength $roots]} { fail "u_bank$bank/clk drives nothing inside the bank" }
        set clock clk_bank$bank
        create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2}]] $roots
        set_assigned_transition 0 $roots
        set_propagated_clock [get_clocks $clock]
        # The same uncertainty as the constraints give every clock
        set_clock_uncertainty -setup 30 [get_clocks $clock]
        set_clock_uncertainty -hold 8 [get_clocks $clock]
      }

      # Every bank is the same netlist with the same parasitics and an
      # assigned root slew, so the first bank's mean serves all eight.
      set ::bank_insertion [mean_clock_arrival clk_bank[lindex $banks 0]]
      if {$::bank_insertion <= 0} { fail "no insertion delay found in u_bank[lindex $banks 0]" }
      foreach bank $banks {
        set_clock_latency -source [expr {-$::bank_insertion}] [get_clocks clk_bank$bank]
      }
    }
  }
}

# Banner lines on parasitics and clocks
proc design_notes {clocks} {
  set notes {}
  set estimated 0
  foreach name {FLAT_TOP_SPEF FLAT_BANK_SPEF} {
    if {[string match *.placement.spef [setting $name {}]]} { set estimated 1 }
  }
  if {$estimated} {
    lappend notes "parasitics are PLACEMENT ESTIMATES (estimate_parasitics -placement), not extracted"
  } else {
    lappend notes "parasitics from [setting FLAT_TOP_SPEF {}] and [setting FLAT_BANK_SPEF {}]"
  }
  if {$clocks eq "ideal_top"} {
    lappend notes "top clock ideal; each bank's own tree propagated from its clk pin and advanced by its mean\
      insertion delay, as a balanced top tree would deliver it"
  } else {
    lappend notes "clocks propagated through both levels' trees"
  }
  return [list $estimated $notes]
}

# Sessions of the calling script, each in its own sta with FLAT_SESSION set
# and its log in OUT/NAME.log. Returns what failed or timed out.
proc run_sessions {sessions jobs threads timeout out} {
  set ::session_queue $sessions
  set ::session_running 0
  set ::session_failures {}
  set ::session_settings [list $threads $timeout $out]
  for {set count 0} {$count < $jobs} {incr count} { start_session }
  if {$::session_running} { vwait ::session_done }
  return $::session_failures
}

proc start_session {} {
  if {![llength $::session_queue]} return
  lassign $::session_settings threads timeout out
  set session [lindex $::session_queue 0]
  set ::session_queue [lrange $::session_queue 1 end]
  set name [join $session _]
  file delete $out/$name.result
  set ::env(FLAT_SESSION) $session
  set channel [open "|[list sta -no_splash -threads $threads -exit $::script] 2>@1" r]
  unset ::env(FLAT_SESSION)
  fconfigure $channel -blocking 0
  set ::session_log($channel) [open $out/$name.log w]
  set ::session_timer($channel) [after [expr {$timeout * 1000}] [list time_out_session $channel $name]]
  fileevent $channel readable [list finish_session $channel $name]
  incr ::session_running
}

proc time_out_session {channel name} {
  lappend ::session_failures "$name timed out"
  foreach process [pid $channel] { catch {exec kill $process} }
}

proc finish_session {channel name} {
  puts -nonewline $::session_log($channel) [read $channel]
  if {![eof $channel]} return
  close $::session_log($channel)
  after cancel $::session_timer($channel)
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} {
    lappend ::session_failures "$name: [lindex [split $message \n] end]"
  }
  incr ::session_running -1
  start_session
  if {$::session_running == 0} { set ::session_done 1 }
}
