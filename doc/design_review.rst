=========================
Sycorax-CRE design review
=========================

Before design work started, the plan in the Sycorax-CRE specification was
reviewed by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it by reading
and recomputing its budgets, ran nothing, and reported only faults that they
could show with a failing case. Rows R-01 to R-15 are that review's findings,
numbered DR-1 to DR-15 in the plan. A second review of the revised plan, made
the same way, found R-16 to R-20. The plan was fixed after each review. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 6 28 9 29 22

   * - ID
     - Plan
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-01
     - DR-1
     - An idle bank keeps its last ``out_data``. Bank 3 leaves 0x4000, bank 4
       then sends 0x3F80, and the OR tree gives 0x7F80. After reset the first
       chunk leaves as X.
     - serious
     - E1 gates each bank's data and last with its ``out_valid``, which has a
       reset and is never gated.
     - ``+test=workload`` (consecutive chunks of one row), ``+test=resets``
       (first chunk after reset), four-state simulation
   * - R-02
     - DR-2
     - With starts spaced in plain cycles and ``ctl_go`` low for ten cycles
       in chunk 2, bank 3 starts while bank 2 still reads. Ten beats collide,
       chunk 2's last flag lands in chunk 3 and credits leave early.
     - serious
     - Read steps are counted in go cycles only, the next start goes with the
       first go after the last step, and ``ctl_start`` and ``ctl_go`` have
       the same latency to all banks.
     - ``+test=stalls`` (stalls of 1, 10 and 100 cycles at every beat
       position), assertion of at most one ``out_valid`` per cycle
   * - R-03
     - DR-3
     - After a core reset alone, or a disable and enable, the engine gives 32
       more credits to a source that still holds 32. Chunk 32 lands on chunk
       0's slot, or is dropped and the engine deadlocks. A source with
       credits also sends into a core in reset.
     - serious
     - New output ``src_active``, low in core reset and while disabled. The
       source holds no credit while it is low and gets 32 after it rises.
     - ``+test=resets`` (core reset in mid-traffic, first beat after reset),
       ``+test=mask`` (disable and enable one source)
   * - R-04
     - DR-4
     - The mask resets to 0xFF and changes only while idle. With one die
       absent, chunk 0 waits forever, the engine is never idle again, and the
       write that would disable the die is refused. A mask of 0 would start
       banks with no input.
     - serious
     - Mask resets to 0, no credits until enabled, no start while the mask is
       0. A bit can be cleared at any time and set only while idle.
     - ``+test=mask`` (absent source removed by clearing its bit, mask of 0
       held for many cycles)
   * - R-05
     - DR-5
     - The bank's datapath gate is closed through reset when its busy flop
       starts at 0. The gated valid pipeline never sees the synchronous reset
       and random valid beats reach the egress.
     - serious
     - The gate is open while busy, while a valid beat remains in the
       pipeline, and in every reset cycle.
     - four-state simulation, gate-level runs from random start states,
       ``+test=resets`` at minimum length
   * - R-06
     - DR-6
     - A core reset just after the core performed an APB write, with the
       ``pclk`` side answering ``apb_pslverr``, lets the core repeat the write
       after reset. A reset shorter than a ``pclk`` period leaves
       ``apb_pready`` low forever.
     - serious
     - The ``pclk`` side sees the core reset through an asynchronously set
       flop, the core takes a request only after seeing the previous one
       withdrawn, and each reset's minimum length is derived.
     - ``+test=apb_resets`` (core reset in each cycle of a transfer, APB reset
       in mid-handshake, access in the first cycle after each reset)
   * - R-07
     - DR-7
     - The SRAM view charges 1.345 pJ per clock edge, 5.4 mW per SRAM on a
       free 1 GHz clock. The 64 SRAMs draw about 350 mW before the 3 mW
       estimate, and the grid is sized for the wrong current.
     - serious
     - ``rclk`` from the read-side gate and ``wclk`` from a gate per SRAM.
       The 3 mW per SRAM is added to the view's figure.
     - power and IR runs at both levels with the activity of
       ``+test=workload``
   * - R-08
     - DR-8
     - The top's 2.0% share, scaled from a recorded mesh (1.3% at 1.6 W/mm2
       with 50 um bumps), becomes about 2.6% at 3.2 W/mm2 over the bank rows.
     - serious as reported
     - No change of the split. A mesh with realistic strap coverage on M8
       and M9 and bumps at about 40 um computes well below 2%. The mesh and
       bump pitch are sized for 3.5 W/mm2.
     - IR runs, first full pass
   * - R-09
     - DR-9
     - The 50 um crossbar band between rows A and B breaks the 12 um limit on
       channels between banks. A 12 um band cannot carry the 1,230 nets that
       cross it.
     - serious as reported
     - No change of floorplan. The banks stand around a crossbar by
       requirement, so the band is the crossbar and not a channel. Every
       other gap is held to 12 um and the band is reported on its own line.
     - floorplan check in CI
   * - R-10
     - DR-10
     - "Rounds once" with truncated alignment is not the exactly rounded sum.
       1.0 + 2^-8 + 2^-20 gives 0x3F80 with fewer than 13 guard bits, and
       1.0 - 1.0 + 2^-20 gives 0. A bench written from the words would fail.
     - serious for verification
     - The field keeps 16 bits below the largest significand, and the result
       is defined as the sum of the truncated terms rounded once, with worked
       examples.
     - ``+test=numerics`` (cases at the edge of the field), reference model
   * - R-11
     - DR-11
     - R2 at the band's centre is 364 um from C0, and the clock, reset and
       APB pins at the inner corner land on B2's edge.
     - minor
     - R2 at the centre of the rows (302 um to C0), those pins on the notch
       edge east of row B.
     - latency report with the flat slack per bank
   * - R-12
     - DR-12
     - A slot held until its chunk reaches the egress gives 29 chunks of
       sustained skew, not 32.
     - minor
     - The slot is freed at its last read, with an assertion that no write
       comes earlier. The specification states a lead of 32 and about 30
       sustained.
     - ``+test=stalls`` (skew of 29, 30 and 32 chunks)
   * - R-13
     - DR-13
     - A duplicate of a chunk not yet freed passes the window check and
       overwrites its slot, perhaps during its read. At base 65520, chunk 3
       fails a plain c >= base.
     - minor
     - Duplicates are dropped and flagged, and every window and skew
       comparison is modulo 2^16.
     - ``+test=errors`` (duplicates), ``+test=window``
   * - R-14
     - DR-14
     - Counters wrap after about 4.3 s of stall, and their clear sits in a
       register that can be written only while idle.
     - minor
     - Counters saturate, and ``CLEAR`` can be written at any time.
     - ``+test=regs``
   * - R-15
     - DR-15
     - In ``shift`` the scan data toggles the SRAM enables at 200 MHz, so the
       SRAMs read and write one address together. All flops hold scan data
       afterwards.
     - minor
     - SRAM enables and gates are held off by ``scan_en``, and a reset must
       follow ``shift`` (see R-20).
     - scan shift simulation through every chain, ``+test=scan_resets``
   * - R-16
     -
     - A source disabled and enabled again still has its presence bits. The
       restarted engine adds its stale data to a chunk, or refuses its new
       chunks as duplicates.
     - serious
     - A mask clear also clears that source's presence bits and framing and
       cancels its presence update in the pipeline. ``IDLE`` includes them.
     - ``+test=mask``
   * - R-17
     -
     - ``WINDOW`` can be written while sources hold credits for the old
       window, so their next chunks are dropped or land in the wrong slots.
     - serious
     - ``WINDOW`` is accepted only with ``MASK`` = 0 and ``IDLE`` = 1.
     - ``+test=regs``, ``+test=window``
   * - R-18
     -
     - A dropped chunk never returns its credit. Every error costs the source
       one slot until it deadlocks.
     - serious
     - Each dropped chunk returns one credit, and the source may send it
       again.
     - ``+test=errors``
   * - R-19
     -
     - The grids are sized for the average bank power, but the bank that
       reads draws about twice that for 32 ns. With 8 x 5.4 mW of SRAM
       clocks and 8 x 3 mW it takes 67 mW in 9,700 um2, or 6.9 W/mm2.
     - serious
     - Both grids are sized and checked with one bank reading and writing at
       full activity in each placement, as well as for the average workload.
     - IR runs, first full pass
   * - R-20
     -
     - Only a core reset was required after ``shift``, but the APB flops are
       on chain 8 and keep scan data.
     - serious
     - Both resets are required after ``shift``, each at its minimum length.
     - ``+test=scan_resets``

Review of the top's clock plan
==============================

For release 1.1 the top's clock was planned anew (specification, Clocks,
"Clock distribution of the top"). The plan was reviewed in the same way, by a
reviewer given only the requirements and the plan, who worked the farthest
bank, the port registers of each source edge, the band's far west leaves and
scan hops between regions through it and recomputed its figures. Rows R-21 to
R-29 are that review's findings. The plan was fixed before the tree was
built from it. Run T8 is the first build of the plan, on T7's placement.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-21
     - Row C's branches set the goal and carry no padding, so when they come
       late after routing (T6: banks 6 and 7 33 and 62 ps late) the global
       route's balance, which only takes padding out of a late branch, cannot
       bring them back.
     - serious
     - On the global route a bank later than its padding allows moves
       everything else: each other bank's branch and each register hub get
       that many padding buffers (``top_post_grt.tcl``).
     - T8's global route: bank 6 read +14.0 ps against the median, and the
       other seven branches and the four hubs got one buffer each. Routed,
       the banks' clk pins lie within 18.4 ps at SS, bank 6 now the
       earliest (see R-23).
   * - R-22
     - The last hop of each chain goes from its earliest leaf into the
       bank's scan input, clocked at the goal or later: an early-to-late hop.
       Hops between columns share only the root and need about 50 ps of
       launch lead. The plan's example of a hop from the west ports into
       band 0 had the direction backwards, since the port taps lead.
     - serious
     - The plan now says which hops remain for the hold repair (the eight
       chain ends and the few hops between taps). Lockup latches at the bank
       inputs were not added in this release.
     - T8: hops into a later leaf 505 before the new order and 7 after it
       (one per chain into its exit leaf); 125 hold buffers on scan hops
       (T7: 1,610)
   * - R-23
     - The write registers R2 (columns 0 and 1) and banks 2 and 5 share only
       the root, not the level-one node as the plan said: about 415 ps
       unshared and 41 ps of OCV, not 34.
     - moderate
     - Text corrected. The budgets are checked on the layout by
       ``checks/port_budgets.tcl`` and sign-off, not from this estimate.
     - T8's port budgets: bank 6's ``wr_data[357]`` is 9.1 ps over its
       600 ps at SS, a miss that stays open
   * - R-24
     - Against the 35 ps port target the 15 ps lead and half a padding step
       leave the port subtree about 15 ps. The plan counted 672 source
       inputs where there are 656, and did not say which corner's mean the
       constraints take.
     - moderate
     - Text gives 656 inputs, the room left and the reference (a register
       clock pin at each corner, in a session of its own).
     - T8's clock report: the port registers stand 57.8 ps from their mean
       at SS, missed, because the bank reset registers in the row C channel
       came late with their tap once routed
   * - R-25
     - Only the trunk's cells were ``dont_touch``, so a repair could still
       buffer a 138 um trunk net, and the legaliser could still move the
       cells.
     - moderate
     - The trunk's long nets are ``dont_touch`` too, and the planned cells
       are set FIRM after the padding.
     - T8's tree
   * - R-26
     - Insertion to the column points is about 240 ps at SS and 135 ps at FF,
       not 200 and 125, once the root drives two 138 um segments and the
       wires, which do not scale with the corner, are counted.
     - minor
     - The root drives one buffer each way; the estimates are corrected,
       and the tree's measured figures stand in the run record.
     - T8's tree
   * - R-27
     - The padding step was given as 18 ps, 25 ps and 27 ps in different
       places.
     - minor
     - One step, 18 ps at SS (BUFx4f into BUFx4f, as measured in T7).
     - T8's tree
   * - R-28
     - The Floorplan section's outline (banks of 120 x 80 um, W = 509 um)
       and the Clocks section's points (banks of 126 x 85 um, a die of
       536 x 402 um) describe different floorplans.
     - minor
     - None: the Floorplan section gives the plan's estimate and the Clocks
       section the built floorplan of run T7, which it says.
     - none
   * - R-29
     - The plan did not state the clock pin slew limit, where the trims
       stand, or where a register outside the listed regions goes.
     - minor
     - Stated: 60 ps at TT, trims beside their tap, and such a register joins
       the row C region of its side.
     - T8's tree

Review of the amended clock plan
================================

After runs T8 and T9 the plan was amended in four places: the banks aim
20 ps before the goal, the row C taps 36 ps before it after the tree, each
tap is trimmed again on the global route, and the bank's budget views keep
10 ps to spare. A reviewer given only the requirements and the amended
Clocks section worked the row C banks and taps, the port registers of each
edge, a scan hop into row C and the spare's cost through it. Rows R-30 to
R-41 are the findings; the text inconsistencies it listed (the goal rule
without the leads, the row C taps' feed in the region table, the bank's scan
input flop "at the goal or later", the port mean 13 ps before the mean) are
corrected in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-30
     - The bank lead is centred on the eight banks' average, while banks 6
       and 7 carry no padding and part of their branch is wire that does
       not get faster at FF, so they may stand 19 to 25 ps after the top's
       mean at FF.
     - serious
     - None before the release run. The per-bank offsets at SS and FF are
       read on its layout; a lead by row is the fix if row C misses.
     - The first release run 1.1 (run T9): banks 6 and 7 +29.6 and +35.8 ps after the
       top's mean at FF (+8.3 and +15.8 at SS), a miss that stays open;
       rows A and B -2.6 to +13.8 ps
   * - R-31
     - The goal rule as written left banks 6 and 7 at the goal, unable to
       lead.
     - minor
     - Text: the goal is the latest mean plus its lead, as the flow
       computes it.
     - T9's tree: goal 624.5 ps at SS, banks 6 and 7 at 602.1 and 601.5
   * - R-32
     - T8's routed row C taps were 9.4 and 10.4 ps later against the mean
       than on its global route, so a row C tap trimmed to the mean there
       ends about 10 ps late.
     - serious
     - None: on T8 the other taps moved from -10.9 ps (east) to +8.3 ps
       (band 1) between the two, so row C does not stand apart; hold is
       repaired on the global route with a 15 ps margin and judged by the
       Vt-swap stage and sign-off on the routed layout.
     - The first release run 1.1 (T9): row C 0 -3.7 and row C 1 +2.7 ps after the
       global route's trim, +14.9 and +45.7 ps routed at SS; the row C 1 tap
       sets the spread at FF (72.3 ps, missed) and stays open
   * - R-33
     - The west and east port taps against 35 ps.
     - none
     - None needed.
     - The first release run 1.1 (T9): west ports +3.5, east ports -10.0 ps from the
       top's mean at SS
   * - R-34
     - Port-path registers in a row C tap (the bank reset registers of
       banks 6 and 7 on ``rst_n``'s path) are trimmed to the mean, not 15 ps
       before it.
     - serious
     - None before the release run; the source ports' registers join their
       edge's port tap by name wherever they are placed. The port registers'
       figure is read on the release run's layout.
     - The first release run 1.1 (T9): port registers within 31.8 ps of their mean at
       SS and 32.7 ps at FF, the latest ``g_bank_reset[6]`` in row C 0
   * - R-35
     - A row C tap with the least need in its column shortens the shared
       chain instead of gaining trims, and is left with none to give back.
     - serious
     - None: the lead is taken from the shared chain of the column, and the
       other taps of the column get the trims, so a row C tap aims 36 ps
       early with no trims and the global route adds trims to it where it is
       early.
     - T9's global route: row C 0 -3.8 ps and row C 1 -13.4 ps against the
       mean before the trim (without the lead row C 0 read +49.2 ps), one
       trim added to row C 1
   * - R-36
     - Scan hops from a band leaf into a row C leaf are ordered on the lead
       after the tree and reversed once the global route trims row C.
     - minor
     - None: the hold repair on the global route buffers the few such hops,
       and sign-off judges shift-mode hold on the routed layout.
     - The first release run 1.1 (T9): 115 hold buffers on scan hops; shift-mode hold
       +5.0 ps at FF, flat
   * - R-37
     - The 10 ps hold spare on every bank input could add more hold buffers
       than the 3,000 allowed.
     - minor
     - Counted on the layout by ``checks/hold_buffers.py``.
     - The first release run 1.1 (T9): 1,750 hold buffers, 535 of them at bank
       edges (T8: 438)
   * - R-38
     - The spare's buffers against the 4,500 um2 cell area goal.
     - none
     - Counted by sign-off's goal.
     - The first release run 1.1 (T9): 4,406.4 um2
   * - R-39
     - At SS the budget view's raised output delays make hold from a bank's
       outputs look better than it is, in the flow's repairs and in the Vt
       swap's setup step.
     - serious
     - None: hold is repaired and judged at FF, where the budget view keeps
       the true (lowered) output arcs; sign-off times SS hold on the true
       views.
     - The first release run 1.1 (T9): sign-off's hold +14.1 ps at SS and
       +5.0 ps at FF
   * - R-40
     - The Vt swap on the budget views swaps more cells to SLVT and lowers
       hold on the paths through them.
     - minor
     - None: each swap is kept only where hold at FF keeps its 4 ps floor,
       and the SLVT share is counted on the layout.
     - The first release run 1.1 (T9): 37 swaps, SLVT 7.3%, hold +5.0 ps at FF in
       both modes after the swap
   * - R-41
     - The clock slew limit is stated at TT, while the requirements ask for
       the tree to meet it at the slow corner.
     - none
     - None: that requirement applies where the SDC limits the clock paths'
       slew, and the project's SDC does not; the 60 ps limit is sign-off's
       own clock check, read at TT.
     - The first release run 1.1 (T9): sign-off's clocks check passes, worst clock
       pin slew 42.1 ps at TT

Review of the second amendment
==============================

After the first release run 1.1 the plan was amended again in three places:
the row C register taps hang below the far buffer of their row C bank and
share its crossing of row B, row C's banks aim a further 21 ps early after
the tree and 12 ps on the global route with the banks trimmed before the
taps, and the top's flops join the scan chain of the bank whose
``scan_in[0]`` pin is nearest. The amendment was reviewed as the plan was,
by reading and recomputing from the requirements, the amended Clocks and
Scan sections and the records of runs T8, T9 and the first release run 1.1,
with nothing run. Rows R-42 to R-48 are the findings. Row R-49 reviews in
the same way the change that the release run's routed layout then needed:
the Vt swap after routing may also swap a register's clock buffers for
hold. The last column gives the release run 1.1's figures
(``runs/records/rel1.1-release-run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-42
     - A lead made with padding moves a bank by x at SS and about 0.59x at
       FF, so the row C lead widens the gap between the corners. From T9's
       routed row C banks (bank 6 +8.3 and +29.6 ps, bank 7 +15.8 and
       +35.8 ps against the top's mean at SS and FF), a further 21 ps puts
       bank 7 at -5.2 and +23.4 ps, still over 20 ps at FF, and the window
       left at SS is narrower than the 18 ps step of a bank's padding.
     - serious
     - None before the release run. The row C lead is kept, since it is the
       change that moves row C's taps inside the spread at FF; the banks'
       offsets are read on the release run's layout, and a third miss of
       the banks' target stays open with its best figure.
     - Release run 1.1: banks 6 and 7 at -41.9 and -21.5 ps from the
       top's mean at SS and -8.8 and +2.9 ps at FF; met at FF, missed at SS
   * - R-43
     - The row C lead clocks banks 6 and 7 earlier against the write
       registers R2, whose input paths at SS are charged that skew in full.
       T9's worst bank input, bank 6's ``wr_addr[36]`` at 581.2 ps, would
       reach about 597 to 602 ps, past the 590 ps that the 10 ps spare
       leaves and possibly past the 600 ps budget.
     - serious
     - None before the release run: the bank inputs are timed against the
       budget views on the global route and the routed layout, and
       ``port-budgets`` reads every placement on the release run's layout.
     - Release run 1.1: input maximum 583.7 ps at SS (bank 6
       ``wr_data[8]``), 16.3 ps to spare
   * - R-44
     - Bank 7's ``scan_in[1]`` is driven by bank 7's own ``scan_out[0]``, so
       launch and capture both hang on bank 7's clk pin and no lead of bank
       7 changes its 34.8 ps input minimum at FF. The first release run's
       record put that miss down to bank 7's late clock.
     - moderate
     - None in this release. The loop-back hops between a bank's chains are
       a top wire from one of the bank's pins to another, which the top's
       hold repair sees only through the budget view's spare.
     - Release run 1.1: bank 7's least input is now ``ctl_mask[4]``,
       26.6 ps at FF, launched on the row C 1 tap about 29 ps before bank
       7's registers' mean; the other banks' ``scan_in`` pins 35.0 to
       36.3 ps
   * - R-45
     - A row C tap needs about 156 ps of trims below its bank's far buffer
       at the tree (the bank aims 41 ps early, about 130 ps lies in the
       tap's subtree), nine BUFx4f. Can its bank's padding use them up?
     - none
     - None needed: a bank's padding of one or two steps, at the tree or on
       the global route, is taken off the tap's count, and the tap keeps its
       place.
     - Release run 1.1: row C taps +1.1 and -10.8 ps from the mean at SS
       after the tree, -8.3 and -7.4 ps on the global route after one trim
       taken out
   * - R-46
     - A bank with one padding buffer reads three steps late on the global
       route. It gives back one, the hubs and every other bank get two, row
       C's heads included.
     - none
     - None needed: each row C tap sees its bank and the mean move by the
       same two steps, so its trims stay.
     - The order as the flow applies it (``top_post_grt.tcl``)
   * - R-47
     - With the shared crossing a row C tap rises about 8 ps more from SS to
       FF than a hub tap. Trimmed to 8 ps before the mean, the row C taps
       should land within about 12 ps of the mean at both corners, inside
       the spread, and the row C bank reset register on ``rst_n``'s path
       about 23 ps from the port registers' mean at FF.
     - none
     - None needed, if the crossing is the whole cause of row C's lateness
       in T9.
     - Release run 1.1: per-tap means not read once routed; the top's
       registers spread 42.4 ps at SS and 39.7 ps at FF, the port
       registers within 32.0 and 28.4 ps of their mean
   * - R-48
     - Joined by pin distance, about 1,010 flops of the east region go to
       chains 6 and 7, 230 to 500 um from their bank's pin. Do the chains
       stay balanced, and do the long hops hold?
     - none
     - None needed: each chain keeps an eighth of the top's flops, its exit
       flop sits in a row C channel near the pin, and the long hops are
       inside the top with the whole period for setup and buffered wire for
       hold.
     - Release run 1.1: top chains 0 to 7 of 4,777 flops each and chain
       8 of 85, all shifting; 129 scan-hop hold buffers on the global route
       (T9 115); hold met
   * - R-49
     - The Vt swap after routing may take a capturing register's clock
       leaf buffer, and the buffer above it, to a faster flavour for a hold
       miss. That clocks every register below them earlier (up to 17
       leaves), which the tree's balance did not plan: their setup paths,
       the hold paths they launch, and the spread and port-register figures
       move by the swap's few ps.
     - minor
     - The swap stands only where no other endpoint falls under the hold
       floor at FF, and goes back at SS where a register below it has setup
       under the 15 ps margin; the clock report and sign-off read the
       layout after it.
     - Release run 1.1: two band 2 buffers to SLVT, ``entry[195]`` SI
       from -0.8 to +5.3 ps at FF; setup below them 59.9 and 51.3 ps at SS

Findings that need a layout
===========================

Some of the findings above could only be settled on a layout. These are the
figures from the bank's signed-off run R4, the top's first full pass T1 and
its second, T2 (records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Finding
     - Question
     - Result
   * - R-19
     - Power at the workload's activity, and the drop at both levels with the
       bump pitch used
     - Bank: 38.4 mW on the average workload, of which the SRAMs take
       29.6 mW (with the 3 mW estimate each) and the logic 8.8 mW. Drop
       0.56% on the average workload and 0.73% in the bench window with
       91% of the possible SRAM writes and 56% of the reads. Top (T2):
       341 mW with the eight banks. Sign-off reads 2.75% on ``VDD`` and 2.59%
       on ``VSS`` at the one terminal it gives each bank's whole current, and
       the top's own cells 1.26% and 1.25%, fed from bumps at a 40 um pitch
       per rail (110 on ``VDD`` and 105 on ``VSS``, on M9). With the bank's
       0.56% the sum is under 3% on both rails. T5, with one bank at its
       peak window (75.84 mW, bank drop 0.72% on ``VDD`` and 0.63% on
       ``VSS``) and each bank's current drawn at its taps as the bank's own
       solution spreads it (``checks/ir_peak.tcl``): ``VDD`` sums to 2.85% at
       worst (bank 2), ``VSS`` to 3.43 to 4.21% at banks 0, 1, 2 and 5, over
       3%. Row A's bottom ``VSS`` stripes lie about 20 um from the nearest
       ``VSS`` bump. T6, with M8 and M9 straps of 1.8 um every 5.6 um and a
       second M7 set over row A and bank 5: both rails within 3% at every
       placement, ``VDD`` 1.59% and ``VSS`` 1.71% at worst (bank 0), at the
       same bumps; 343.5 mW with the eight banks. T7 (same grid, top
       re-routed from the tree on): the same worst sums, ``VDD`` 1.59%
       (bank 4) and ``VSS`` 1.71% (bank 0); 343.9 mW with the eight banks.
   * - R-11
     - Flat slack of the farthest bank
     - T1: bank 6 (C0) -112.6 ps of setup at the slow corner from R2 to its
       write registers, flat, where the top alone read -24.7 ps. The placer
       had put R2 beside each source's port. T2 places R2 where its farthest
       bank pin is nearest (218 to 219 um for every source), and flat setup
       into bank 6 is +145.2 ps, into bank 7 +114.9 ps, the worst bank edge.
       T4 (banks' clock balanced to their insertion): flat setup into bank 6
       +177.3 ps and out of it +144.2 ps; the worst bank edge is bank 1's
       outputs at +68.6 ps (``ctl_busy`` into the idle flag). T5: flat
       timing met (setup +6.5 ps, hold +0.2 ps); the worst bank edge is
       bank 1's outputs at +94.4 ps, and bank 6 takes its inputs with
       +204.2 ps. T6: flat timing met (setup +5.9 ps, hold +2.7 ps); the
       worst bank edge is bank 1's outputs at +84.4 ps, and bank 6 takes its
       inputs with +226.5 ps. T7 (banks' clk pins balanced again on the
       global route; both levels signed off): flat timing met (setup
       +6.0 ps, hold +4.2 ps); the worst bank edge is bank 1's outputs at
       +99.5 ps, and bank 6 takes its inputs with +200.7 ps.
   * - R-08
     - The top's share of the drop with the bump pitch used
     - T1 read 9.35% on ``VSS`` at one rail of the band's top row, which lay
       past the M5 straps' ends with 4 vias along 535 um. T2's rows stop
       before the straps end (83 vias on every full rail of the band), and
       the top's own cells read 1.26% on ``VDD`` and 1.25% on ``VSS``, under
       the 2.0% share. At a bank the solver's single terminal for the bank's
       whole current reads 2.75%, which the layout does not have. T4: the
       top's own cells 1.38% on ``VDD`` and 1.08% on ``VSS``; the terminals
       read the same 2.75% and 2.59%. T5: the top's own cells 1.30% and
       1.03%. The solver joins all of a bank's supply pin shapes at their
       middles to one node that draws the bank's whole current, so its
       figure at a bank is that node's; drawn at the bank's taps instead,
       the top's drop at the banks' pins is 1.26 to 2.13% on ``VDD`` and 1.68
       to 3.58% on ``VSS`` with one bank at its peak (R-19). T6, with the
       grid sized for the peak case: sign-off reads 1.63% on ``VDD`` and
       1.56% on ``VSS`` at that node, under the 2.0% share, and the top's own
       cells 0.91% and 1.00%; at the taps of a bank at its peak the top reads
       0.70 to 0.87% on ``VDD`` and 0.83 to 1.08% on ``VSS``. T7: sign-off
       1.63% and 1.56%, the top's own cells 0.95% and 1.03%, at the taps of
       a bank at its peak 0.70 to 0.87% and 0.83 to 1.08%.
   * - R-09
     - The crossbar band's congestion and height
     - The band is 50.059 um high. The final global route of T1 had no
       overflow on any layer. In the first, which did not converge, 17 of
       about 16,000 overflowing cells lay in the band, and nearly all the rest
       over row B, where only M7 is free. That overflow came from the
       router's model of the banks' obstructions (record T1), so the band
       keeps its height.
