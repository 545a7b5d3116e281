==================================================================
T3: the top's clock tree of our own, budget views and slew repair
==================================================================

T3 takes the top through the clock tree and global routing again with the
fixes for T2's misses, and stopped at the route gate ahead of detailed
routing. The bank is R5: R4's flow run again on the current RTL, whose read
sequencer's assertion qualifier changed ABC's buffering; it passes
sign-off (run table). Flow of commit 98a6d8f for the clock tree and global
route, and the commits before it that this record names.

Clock tree
==========

T2's tree builder fed the banks' ``clk`` pins from a separate macro tree over
unbuffered wires of up to 210 um (149 ps of wire delay on bank 6's), so the
pins spread over 129 ps at SS and the banks' mean register arrival over
131 ps, and the port budget check failed at seven placements. The top's own
leaves spread over 136 ps, and port registers at the die's edges arrived up
to 90 ps after the mean.

``top_pre_cts.tcl`` now takes the banks' ``clk`` pins off the clock net, and
``top_bank_clock.tcl`` runs after the tree builder:

- Leaves: each leaf buffer whose registers arrive before the 90th percentile
  of the leaves gets BUFx4f buffers ahead of it (two passes).
- Banks: from the first branch point of the registers' tree, a trunk
  buffered every 55 um to a hub in the band, a tap per column of bank pins,
  a buffer 2.5 um outside each pin edge, and for row C a buffer at the
  band's top edge whose wire crosses row B on M7.
- Balance: each pin is padded to the top's mean register arrival less the
  bank's mean insertion, which the bank's views now record. Where a branch
  is too long for that, the registers get buffers just after the branch
  point.

Seven CTS variants were compared first from T2's placement, on placement
parasitics (``-balance_levels``, ``-sink_clustering_levels 2``, clusters of
10 within 20 um, of 30 within 60 um, buffers every 30 um, BUFx24 in the list,
``-clustering_exponent 2``): every one left the top's registers spread over
90 to 106 ps, since the spread comes from the long level-four nets of an
H-tree over the L, so the tree builder's settings stay as in T2 and the
spread is closed afterwards.

::

  top_bank_clock: bank insertion 251.3 ps at SS, 161.8 ps at FF
  top_bank_clock: 212 leaves from 348.1 to 449.4 ps, mean 391.1, target 425.3
  top_bank_clock: leaf pass 1 added 386 buffers; leaves from 394.2 to 448.5 ps, mean of registers 413.2
  top_bank_clock: leaf pass 2 added 107 buffers; leaves from 403.0 to 448.5 ps, mean of registers 419.7
  top_bank_clock: band from 85.48 to 135.54 um, tree root clkbuf_0_clk at (265.95, 158.49) drives clknet_0_clk
  top_bank_clock: banks' clk pins against the goal, before padding: slow goal 173.8 0 +203.4 1 +141.8 2 +200.9 3 +204.3 4 +142.9 5 +200.8 6 +251.2 7 +189.5
    fast goal 123.8 0 +122.6 1 +80.3 2 +120.9 3 +123.6 4 +81.5 5 +120.8 6 +157.1 7 +114.7
  top_bank_clock: the top's registers were 251.2 ps early for the latest bank: 14 buffers at their root
  top_bank_clock: pass 1, 39 buffers: slow goal 443.5 0 -11.1 1 -5.9 2 -12.9 3 -10.7 4 -5.6 5 -12.8 6 +2.9 7 -8.1
    fast goal 271.9 0 +3.6 1 -0.8 2 +2.3 3 +4.0 4 -0.3 5 +2.4 6 +18.5 7 +4.9
  top_bank_clock: pass 2, 4 buffers: slow goal 443.5 0 +5.3 1 -5.9 2 +3.6 3 +5.8 4 -5.6 5 +3.6 6 +2.9 7 -8.1
    fast goal 271.9 0 +13.0 1 -0.8 2 +11.7 3 +13.3 4 -0.3 5 +11.7 6 +18.5 7 +4.9
  top_bank_clock: banks' clk pins against the goal, final: slow goal 443.5 0 +5.3 1 -5.9 2 +3.6 3 +5.8 4 -5.6 5 +3.6 6 +2.9 7 -8.1
    fast goal 271.9 0 +13.0 1 -0.8 2 +11.7 3 +13.3 4 -0.3 5 +11.7 6 +18.5 7 +4.9

Budget views
============

The flow timed the banks by their true views, whose arcs are faster than the
budgets, so nothing made the top meet the budgets themselves.
``write_views.tcl`` now writes ``cre_bank_CORNER_budget.lib`` beside each
view: each input's setup check raised to 400 ps less the bank's insertion and
the top's 30 ps of uncertainty, each hold check to the insertion plus 25 ps
less the 8 ps of hold uncertainty, and at the slow corner each output's
delay from ``clk`` to the insertion plus 400 ps, keeping its growth with
load. The top's flow repairs against these; sign-off, flat timing and the
hand-off read the true views. A timing update ahead of ``write_timing_model``
made every arc from ``clk`` 27 ps slower than flat timing reads it, so the
insertion is measured after the model is written.

Global route
============

Three things kept the first global routes from converging or from meeting
the gate:

- With M7 the clock's top layer, the router took M7 over the banks as
  unreachable for the row C branches (the signals had M8 in range for the
  same reason since T2): the clock's range now reaches M8 too, with no
  capacity on it.
- The branch nets into the banks' pins inherited the root net's double
  spacing from ``insert_buffer``, and the router counted 200 of usage in the
  pin's gcells of no capacity (``congestion-20.rpt``); they now keep the
  default rule.
- Against the budget views, one endpoint missed by 194.5 ps: ``u_regs.idle``,
  fed by every bank's ``ctl_busy`` through an OR, which the placer had put
  in the east region at (418.9, 100.7). The path from bank 6 took 723 ps of
  the top's 600. ``top_register_place.tcl`` now places the flag at
  (148.9, 110.4), 211.8 um from the farthest ``ctl_busy`` pin.

Slew
====

Global routing takes many band-to-row-C nets round by the channels on M2 to
M5 rather than over row B on M7, whatever the placement: a fresh global
route of T2 kept the 296 um route of the 101 um net into
``u_bank7/wr_data[288]``, and with ``-resistance_aware`` 403 pins were still
over their limit (452 without). Partial placement blockages along the pin
edges were tried and made the global route overflow. The stage's own repair
on global-route parasitics placed 16 buffers in 16 minutes. The repair now
runs in the global route's hook (``top_slew_repair.tcl``): only the nets over
a limit on the global route are repaired, every other net held, by buffering
their Steiner trees at a maximum wire length of 50, then 30 and 20 um, and
they are routed again incrementally. On T2's global route it took 316 nets
to 2 in 76 s.

::

  top_pre_grt: default rule on 55 nets of the banks' clock tree
  [INFO GRT-0303] Global routing runtime = 00:05:33
  top_slew_repair: 285 pins on 274 nets over a slew or load limit on the global route
  [INFO RSZ-0038] Inserted 560 buffers in 273 nets.
  top_slew_repair: 15 pins on 6 nets over a slew or load limit on the global route
  [INFO RSZ-0038] Inserted 15 buffers in 5 nets.
  top_slew_repair: 10 pins on 1 nets over a slew or load limit on the global route
  top_slew_repair: 10 pins on 1 nets left over a limit
  repair_timing: setup WNS -108.5 ps (u_bank6/wr_data[351]) before, -102.0 ps (u_regs.idle) after
  [INFO RSZ-0032] Inserted 737 hold buffers.
  route_gate: overflow 0, setup_wns_ps -529.1, setup_tns_ps -3065.2, hold_wns_ps 15.0, hold_tns_ps 0.0
  route_gate: setup WNS -529.1 ps below -25.0

Result
======

T3 stopped at the route gate, so it has no routed layout and no sign-off;
T2 stays the top's latest routed and signed-off layout.

- Clock: after the tree, the banks' ``clk`` pins sit within -8.1 to +5.8 ps
  of their goal at SS and -0.8 to +18.5 ps at FF on placement parasitics
  (T2, routed: spread over 129 ps at SS). The leaves were padded from 348.1
  to 449.4 ps into 403.0 to 448.5 ps, with 493 BUFx4f; the top's registers
  got 14 buffers after the branch point, so the registers' mean arrival
  moved to about 695 ps at SS (T2: 571.5).
- Hold: the repair after the tree inserted 6,342 buffers (T2: 5,746), most
  on bank inputs held to the 25 ps input budget.
- Slew: the global route's repair took 274 nets over a limit to 1 (10 pins
  of one net, not yet traced).
- Setup: against the budget views, the repair after the tree left
  ``u_regs.idle`` at -124.6 ps (with the 20 ps margin). After the global
  route and the slew repair, the worst endpoint was ``u_bank6/wr_data[351]``
  at -108.5 ps, and the timing repair left ``u_regs.idle`` at -102.0 ps. The hold repair that followed spent 494 s and 737
  buffers, 650 iterations of them on one scan input
  (``u_xbar.g_bank_ctl[2].slot[1]/SI``, stuck at -15.5 ps), and left setup
  at -529.1 ps at ``u_bank6/wr_addr[4]`` (TNS -3,065.2 ps) from -102.0 ps.
  The route gate stopped the run before detailed routing.

What the next run needs, from these figures: hold repair at the global
route that cannot cost setup on shared drivers (for example, hold repair
after the tree only, with the rest left to a post-route ECO), a trace of the
one net that the slew repair leaves, and the ``u_regs.idle`` path, which
still misses the output budget with the flag in the band.
