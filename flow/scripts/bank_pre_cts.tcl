# Clock tree setup of the bank

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 (12 to 20 ohm/um). With the stock figure the tree builder
# spread the registers over 64 ps; it is built against M5 instead.
set_wire_rc -clock -layer M5

# Write clock gates
# Each drives its register file's wclk pin (25 fF), which an ICGx1 edges at
# 385 ps at the slow corner against the 320 ps limit. The platform bars ICG
# cells from sizing, so these eight are set to ICGx4 here.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set write_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach sink [$gated getITerms] {
    if {[[$sink getInst] getMaster] ne "NULL" && [[[$sink getInst] getMaster] getName] eq "fakeregfile_128x64"
        && [[$sink getMTerm] getName] eq "wclk"} {
      lappend write_gates $inst
    }
  }
}
if {[llength $write_gates] != 8} {
  error "bank_pre_cts: expected 8 write clock gates, found [llength $write_gates]"
}

# The tree builder would put the gates on the macro tree and delay them to
# the registers' arrival, so their SRAMs were clocked after the R4 registers
# that feed them and every write pin needed hold buffers. They leave the tree
# here and are hung on the register tree after it is built (bank_post_cts.tcl).
foreach gate $write_gates {
  $gate swapMaster $strong_gate
  [$gate findITerm CLK] disconnect
}
puts "bank_pre_cts: [llength $write_gates] write clock gates set to ICGx4 and taken off the tree"
