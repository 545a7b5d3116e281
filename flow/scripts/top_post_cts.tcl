# Clock buffers beside the banks, then repair against the built tree

# The tree builder ends the banks' branch on wires of up to 450 um, so each
# bank's clk pin saw 46 to 323 ps of slew in run T1. Flat timing lost up to
# 34 ps on bank outputs to that slew, and the top wire past the shared point
# split the bank's two clock branches, which cost 12 ps of hold inside bank
# 7. A buffer at each clk pin ends the wire there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_bank"} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  # The buffer stands just outside the bank's pin edge, past the rows' halo
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[[$inst getBBox] yMin] - $offset}]
  } else {
    set y [expr {[[$inst getBBox] yMax] + $offset}]
  }
  set bank [$inst getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $bank/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${bank}_clkbuf -net_name ${bank}_clk
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1

source [file join [file dirname [info script]] post_cts.tcl]
