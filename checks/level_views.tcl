# Netlist and placement-estimate SPEF of one level, written from its database
#
#   CHECK_ODB=build/flow/cre_bank/results/asap7/cre_bank/base/4_cts.odb \
#   CHECK_OUT=build/checks/views/cre_bank_4_cts openroad -exit checks/level_views.tcl
#
# The top also needs CHECK_BLOCK_LIB, the bank's slow view.

proc fail {message} {
  puts "level_views: $message"
  puts "level_views: FAIL"
  exit 1
}

foreach name {CHECK_ODB CHECK_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(CHECK_ODB)]} { fail "cannot read $::env(CHECK_ODB)" }
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# Slow corner views
# Wire RC is the same at every ASAP7 corner, so one estimate serves both.
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(CHECK_BLOCK_LIB)]} {
  read_liberty $::env(CHECK_BLOCK_LIB)
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(CHECK_ODB)" }

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out.placement.spef
if {![file exists $out.placement.spef] || [file size $out.placement.spef] == 0} {
  fail "no SPEF written to $out.placement.spef"
}
puts "level_views: [$block getName] from $::env(CHECK_ODB): $out.v, $out.placement.spef"
puts "level_views: PASS"
