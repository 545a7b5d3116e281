# Clock tree setup of the top

# Same clock wire estimate as the bank's tree: the tree is routed on M4 to
# M6, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The banks' clk pins leave the clock net until the tree of the top's own
# registers is built: the tree builder balanced them coarsely (their pins
# spread over 129 ps at SS in run T2, fed over unbuffered wires of up to
# 210 um), and top_bank_clock.tcl builds their tree after it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cre_bank"} continue
  set pin [$inst getName]/clk
  disconnect_pin [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
