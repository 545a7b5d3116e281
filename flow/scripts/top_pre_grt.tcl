# Routing layers of the top's global route

# The global router takes a layer over a macro as unreachable when the layer
# below it is blocked there and no layer above it is in range. With M7 the top
# layer and the banks' M6 obstruction under it, no net could cross a bank,
# though M7 over the banks is free. M8 joins the range with no capacity, so
# M7 counts over the banks and no guide uses M8. The clock's range gets M8
# too: the branches of the banks' tree to row C cross row B, and with M7 the
# clock's top layer they found no way over it and overflowed the channels
# (run T3's first global route). top_post_grt.tcl sets both ranges back to
# M7 for detailed routing.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# M7 is the only layer over the banks, and the broadcast nets to row C cross
# row B on it: the nets to bank 6's west pins overflowed M7 over bank 3 at
# the platform's 25% reduction, and still at 5%. M7 carries no pins, so it
# keeps its full capacity. The band's horizontal layers carry the R1 to R2
# nets of sources 4 to 7 and the broadcast nets east to banks 2 and 5, and
# overflowed near the channel beside bank 2 at 25%, so M2 to M6 keep 15%.
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M7 0.0

# Repair on the global route's parasitics is done in top_post_grt.tcl,
# timing only. The stage's own repair_design legalised the placement after
# each long net it buffered, about two minutes each time with 32,000 cells,
# and had not finished after 25 minutes. Slew and load were repaired at
# placement and after the tree, and what remains after routing goes to the
# routed database's ECO stage.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The nets of the banks' clock tree (top_bank_clock.tcl) come from
# insert_buffer on the tree's root net and carry its non-default rule
# (double spacing). The global router cannot give that rule the way into a
# bank's pin, whose gcells have no capacity, nor the way over row B to row
# C, and counted 200 of usage for one such net: run T3's global routes did
# not converge in 30 iterations. The banks' tree keeps the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match u_bank*_clk* [$net getName]] && ![string match bank_clk_* [$net getName]]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "top_pre_grt: default rule on $cleared nets of the banks' clock tree"
