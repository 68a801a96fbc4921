Plan review
===========

The first plan was checked against the specification and the locked limits
by working concrete cases through it, at limits and in mode changes, and by
recomputing its budgets from the kit's views. Each finding is a case that
the first plan got wrong. The plan in doc/plan.rst and doc/interface.rst
carries every fix below. The last column names the bench run or flow run that
covers it, and says so where that run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Periods started from each chip word last 2047 to 2049 cycles, because
       words reach the core 31 to 33 cycles apart, so a finger-chip is lost or
       two reads meet on the window's read port.
     - serious
     - One free-running 2048-cycle period counter, aligned on a frame-marked
       word. The radio clock is frequency-locked to a quarter of the core
       clock. Reads stay at least 60 chips behind writes. A distance outside
       two chips sets the slip bit and realigns at the next frame marker.
     - bench runs ``phase_a`` and ``phase_b`` (radio phase against the core
       clock) and ``slip`` (drifting radio clock, status and realignment)
   * - R2
     - Swapping the whole finger table at once despreads a user's last block
       of a slot against the next slot's entry, and a user whose slot starts
       late holds its group for two slots.
     - serious
     - Active and shadow entry per group, swapped at that group's fetch for
       the first block of the incoming user's slot. The scheduler writes only
       shadow entries, four blocks ahead.
     - bench run ``swap`` (16 users, staggered slots, one slot each)
   * - R3
     - A code state advanced by one 64-chip jump per period never restarts at
       the 38,400-chip frame, and groups fetched before and after the sweep get
       states one block apart.
     - serious
     - 60-bit code state with its block number. The sweep runs in a window
       between the engines' fetches, writes the frame's initial state after
       block 599, and the engine despreads only with a state whose block
       matches.
     - bench run ``frame`` (two wraps, one at a nonzero frame offset)
   * - R4
     - est_ready held low for 100 cycles loses estimates with no defined
       outcome, because the bus is fed at a fixed rate.
     - serious
     - 16-word queue for an allowance of 96 low cycles followed by 32 high
       cycles. Beyond it the newest word is dropped, a sticky bit is set and
       a count advances, all reported in the status word.
     - bench run ``holdoff`` (random est_ready within the allowance, then a
       longer hold-off with the exact drop count)
   * - R5
     - The dump of a user's last pilot block moves by up to 1,584 cycles with
       the engine and group, so the TPC time against the slot is not fixed.
     - serious
     - Latency held to 16 cycles from that dump. The interface gives the TPC
       time against the received slot as a range.
     - every bench run that sees a TPC command checks both
   * - R6
     - A reset of one domain alone makes the crossing deliver a cleared word
       and slip the chip counter, and pairing after a radio reset can start on
       an odd half-chip.
     - serious
     - 33-bit word with a frame bit, pairing from the frame marker, the radio
       reset seen in the core through a path shorter than the toggle's, and
       the writer disarmed until the next frame-marked word.
     - bench run ``resets``
   * - R7
     - A path that moves by one chip changes which period processes a block,
       so a period has no block due or two.
     - serious
     - Every group processes radio block ``R - 6`` in period R, whatever its
       delays. Delays outside the 256-chip span are rejected and counted.
     - bench run ``track`` (a path stepping across a block boundary and
       back, and a report outside the span)
   * - R8
     - A controller write to a user's code state between the sweep's read and
       its write-back is overwritten.
     - serious
     - The controller's state replaces the sweep's write-back, or follows the
       sweep when the sweep has passed the user.
     - bench run ``codewrite`` (a write in each cycle of the sweep access)
   * - R9
     - The locked ceiling of 64,000 cells lets a netlist three times the
       planned size pass the size check.
     - serious (as raised)
     - The lock stays. The project's size report holds the count against
       the plan within 10%. The plan was corrected from the specification's
       estimate of 32,000 to the per-unit figures at four engines, about
       36,000 (doc/plan.rst, Size).
     - size report of the synthesis stage, run 001 (runs/001_synthesis.rst):
       36,073 logic cells with four engines; ``make size-report`` in run
       012: 35,767 against the corrected plan of 36,000 (-0.6%), and a
       netlist trimmed to 30,000 fails it
   * - R10
     - The locked limits bind neither insertion delay nor skew over SRAM
       clock pins, and give no bound for crossings and resets.
     - serious (as raised)
     - The crossings and both resets are bounded by one core period. A
       script of the project measures insertion and skew over every sink.
     - ``make clock-report`` on the routed database's extracted parasitics
       in runs 012 and 013: insertion 2.716 ns, skew 0.665 ns over every sink with
       the SRAM clock pins (run 008a: 0.756 ns on placement estimates)
   * - R11
     - Each engine channel of 685 x 250 um is asked to hold two engines of
       about 90,000 um2, while the middle stays nearly empty.
     - serious
     - The channels hold only the SRAM-facing registers. Each engine's
       datapath is placed in the middle beside its channel's mouth.
     - run 002 (runs/002_placement.rst): channel columns at 9.8%, middle
       at 38.4%, east at 26.4%
   * - R12
     - The clock budget left out the clock gate, the port driver and the
       derate.
     - minor
     - Budget rebuilt to about 2.55 ns against 3.0 ns.
     - run 012 (runs/012_release.rst): latest sink 2.716 ns at the slow
       corner with extracted parasitics, the far clock sinks buffered
       before and after the gate moves (runs/010_closure.rst)
   * - R13
     - The SRAM read margin is 0.63 ns, not 0.9 ns, once the clock slew, load
       and scan-flop setup are counted.
     - minor
     - Budget of 0.6 ns, and each SRAM clocked about 0.3 ns early.
     - run 012 on extracted parasitics at the slow corner: the worst read
       path (engine 3's ``B_DOUT[17]`` through its pin buffer into its
       capture register) meets with 0.335 ns, after the 0.15 ns of the data
       output buffer (doc/plan.rst, Read budget)
   * - R14
     - The SRAM inputs need 0.35 to 0.38 ns of hold at the fast corner, which
       would take a delay cell on each of 745 inputs.
     - minor
     - The same early SRAM clock, and hold cells upstream of a buffer at
       each SRAM input, so no delay cell drives an SRAM pin.
     - run 012: every switching SRAM input behind a buffer of its own on
       a dont_touch net, hold cells upstream of it; worst SRAM input hold
       +0.049 ns at the fast corner (``u_sir_tpc.u_state_0`` A_ADDR[5]),
       and sign-off's electrical check finds no SRAM input slew over the
       macro's limit (doc/plan.rst, SRAM input hold)
   * - R15
     - Port registers must sit within 500 ps of their clock's mean arrival,
       while the controller registers are at the root and the estimate
       registers 3.2 mm away.
     - minor
     - Port registers get their own arrival budget of 0.5 ns in the tree.
     - sign-off clocks check in run 008a: port registers within 0.42 ns of
       the mean, passed

Second reading
--------------

A second reading of the plan raised four more cases. Each was checked by a
bench run against the design as it stands, and every run passes, so none of
them needed a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A core reset leaves each user's stored code state at its old block
       number, and because the count wraps only at 599 the state never comes
       back into step. A slip realignment that repeats or skips a period start
       does the same.
     - serious (as raised)
     - Wrong for the core reset, which clears every core SRAM, after which
       users must be configured again. Already handled for a realignment. The
       sweep leaves a state for another block alone until the new counter
       reaches that block, at most one frame and the refill later, and then
       carries it on.
     - bench runs ``resets`` (a core reset in mid-traffic, no results until
       the users are configured again, then bit-exact) and ``realign`` (the
       counter moved back by 88 periods, every user bit-exact again 90
       periods later). A skip of one period, which waits a whole frame, is too
       long for a case file and was run once outside the bench (606 periods).
   * - R17
     - Group 0 fetches its code state for block P while group 3 still runs
       block P - 1, before the sweep of period P, and an extra 64-chip jump
       then gives chip 38,400 of a code that should have restarted.
     - serious (as raised)
     - Wrong. The engine applies no jump and uses a state only when its block
       number equals the user's block. The sweep (phases 1117 to 1505) writes
       the frame-start state before group 0's fetch at phase 1536 + 16e.
     - bench runs ``workload`` (each of the 16 groups crosses its user's frame
       start at offsets 21 to 34), ``frame``, and ``codewrite`` (a state one
       block behind gives no results for that block)
   * - R18
     - An asynchronous core reset that falls inside a write of the sweep or of
       the controller can leave a mixed word in a table that has to survive
       the reset.
     - serious (as raised)
     - Wrong. No table has to survive a core reset. The clear rewrites all 256
       rows of every core SRAM before ``ctl_ready`` rises, and a radio reset
       alone leaves the core registers as they are.
     - bench run ``resets`` (core resets at four cycles around the sweep's
       write of user 70 and four after a user config write, then a user with
       paths and no configuration and one with a configuration and no paths,
       both silent, and bit-exact traffic)
   * - R19
     - When group 0 passes from user A to user B at a slot start, the code
       state is fetched during group 3 of the block before, while the select
       bit still names A.
     - serious (as raised)
     - Already handled. The swap is decided at the group's row fetch, the
       answer comes from the half that becomes active, and the code fetch
       eight cycles later uses the user of that answered row.
     - bench run ``swap`` (each of the 16 groups changes user at a slot start,
       the new user's first block compared)

Narrow revision
---------------

The plan for the narrow outline was checked in the same way, against the
specification alone, with the macro sizes and track pitches read from the
kit's LEF views. Its die and core sizes, macro places, channel widths and
region densities were recomputed and agree with each other. The estimate bus
keeps its timing, because the estimate-history channel, the 40.16 um lane and
the pins all move west together, while the tpc and srch wires get shorter.
The rows below are the cases that the narrow plan gets wrong or leaves open.
The last column names the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The narrow plan bounds insertion delay but not skew. Skew over every
       sink was 0.756 ns in run 008a against the 0.7 ns limit, and the planned
       SRAM lead takes 0.3 ns of it. The strip shortens the farthest sink's
       path by 0.10 mm, worth about 0.02 ns at the plan's 0.85 ns per 4 mm,
       while the earliest sinks (the clock pin of the engine 0 window RAM and
       the controller port registers at the root) do not move, so the narrow
       tree starts near 0.73 ns. The insertion table also read 0.16 ns under
       the base's measured 2.71 ns, so about 2.69 ns is to be expected rather
       than 2.51 ns.
     - serious
     - A skew budget for the rebuilt tree of 0.40 ns between registers plus
       an SRAM lead of at most 0.30 ns, with the tree's target skew set from
       it. The narrow insertion is quoted as the base's measured figure less
       the shorter trunk. A miss is listed as pending with its figure.
     - run 013 (release build at 981e322, narrow from the base's placed
       database; the development build narrow2 gave the same figures):
       ``make REV=narrow clock-report`` gives 0.541 ns
       over every sink with the SRAM clock pins at 2.185 to 2.449 ns, and
       insertion 2.725 ns. Run 012 gave 1.048 ns, with engine 3's window RAM
       clock pins at 1.500 ns on a root delay net; flow/sram_clock.tcl now
       clones the nearest tree buffer when no net with room arrives within
       0.2 ns of the target, which run 013 did not need
   * - N2
     - The narrow plan names no sign-off configuration, no equivalence run
       and no frozen reference, although both revisions must sign off and the
       result must stay equivalent to the frozen netlist. The narrow netlist
       carries the base's placement buffers, its own repair and hold cells
       and a new clock tree. Because ``make REV=narrow`` runs the base's own
       scripts, nothing shows that the base still rebuilds to the database
       that signed off.
     - serious
     - A sign-off configuration for the narrow revision with the same
       limits, a [frozen] table naming the frozen netlist (70d42ca with its
       stitched chains) and its own outline and pin targets. Equivalence of
       the narrow routed netlist against that netlist. The narrow settings
       sit in files that the base never reads, and ``make signoff`` builds
       and signs off both revisions.
     - run 012: signoff/cpc_rx_narrow.toml with a [frozen] table on the
       base's final database (logic and pin order, both pass), equivalence
       against the base's synthesized netlist in the renewed record run;
       the base rebuilt from a fresh clone to SIGNOFF PASS and its record
       written. Run 013: both revisions SIGNOFF PASS in the record run and
       the release run of one fresh-clone build, frozen check of the narrow
       included
   * - N3
     - The plan has no power grid for the narrow outline. The strip takes
       every TopMetal1 strap east of x 2466.72 um, and these straps are the
       block's supply pins and its only feeds from the chip's TopMetal2 grid.
       The gap from the last remaining strap to the new core edge is 2456.64
       um less the strap offset, modulo the strap pitch, so it can reach one
       whole pitch. Over that gap the 40.16 um lane with the estimate-bus port
       registers and the east ends of seven SRAMs are fed through Metal5
       alone, and the 3% drop per rail has not been computed for it.
     - serious
     - The base's strap x positions are kept, so the chip's feed points do
       not move. Straps beyond the new edge are dropped, and one more is
       added within half a pitch of the new east edge if the gap is wider.
       The narrow plan states the strap count and the feed points, and the
       static IR analysis is run on the narrow database for each rail.
     - run 012: the narrow grid keeps the base's strap pitch and offset from
       the west edge, so the last TopMetal1 strap lies 23.8 um from the new
       core edge; grid check passes and the static drop is 0.13% (1.51 mV)
       with the narrow feed points of signoff/cpc_rx_narrow.power.toml
       (268 VDD and 264 VSS); run 013: 0.14% (1.62 mV)
   * - N4
     - Height, west edge and north, south and west pins are fixed, so the
       narrow outline is 1.53:1 (2476.80 by 1621.62 um) and any netlist fills
       the narrow core 25/24 times as much as the base core (52.1% for a base
       that starts at 50.0%). The plan quotes 53.3% at the floorplan, which
       also counts the buffers of the base's timing-driven placement, and
       does not say how the outline targets (about 1.6:1, starting
       utilization 50%) are read for this revision or what the floorplan
       check holds it to.
     - minor
     - The base's placement buffers are removed before the narrow placement,
       which keeps equivalence, so the narrow starts from the frozen netlist.
       The narrow aspect ratio and starting utilization, derived as above,
       are recorded as its own outline targets.
     - run 013: flow/narrow_floorplan.tcl removes the base's 5,185
       timing-driven placement buffers before the narrow placement, and
       flow/narrow_pins.py stops unless every cell left is the base's with
       its master and every cell gone is a buffer; ``make REV=narrow
       ci-flow`` passes the floorplan check at 53.5% after the narrow's own
       timing-driven placement. Run 012 started with those buffers in
       (53.2% at the same check)
   * - N5
     - The last tpc pin on the south edge and the last srch pin on the north
       edge end at x 1622.50 um, 19.58 um west of the west edges of user
       state 0 and the path table, where the base left 123.26 um. The plan
       gives no keep-out width around the SRAMs, so a keep-out wider than
       19.58 um would cover the ground in front of these pins and push their
       first cells away.
     - minor
     - The keep-out on the SRAMs' short edges is stated and held to 10 um or
       less, and the floorplan check fails when any pin lies inside a
       keep-out.
     - ``make REV=narrow ci-flow`` (narrow scripts' first run): the
       floorplan check passes; no keep-out covers a pin edge
   * - N6
     - The middle keeps all its cells and every net between the two macro
       columns but loses 10.4% of its width, so its vertical tracks fall from
       2,083 to 1,867 per layer on Metal2 and Metal4 and the cell area per
       track rises by 11.6%. The plan judges the 48.5% middle density only
       against the placer's 60% target and gives no routing figure of the
       base middle to scale from.
     - minor
     - The base's global-route overflow over the middle is given, and the
       narrow is held to zero overflow after global routing, with the
       congestion of the middle reported before detailed routing.
     - narrow global route in runs narrow1 and 012: no overflow on any
       layer, 22.6% of the capacity in use (base 21.3%); run 013, from the
       base's placed database: no overflow, 22.25% (base 21.30%)
   * - N7
     - The plan names only the narrow build folder and a pin comparison. The
       specification also asks for the narrow's GDS, extracted timing, pin
       file and closure records, so the hand-off views, run records, README
       rows and CI floorplan and scan check of the narrow are not planned.
       The rule of the pin comparison is not given either (north, south and
       west pins exact, east pins with the same y, layer, width and order and
       x moved by exactly 103.68 um).
     - minor
     - The view targets of the Makefile build the narrow views with
       ``REV=narrow``, the README and runs/ give both revisions, and the plan
       states the pin comparison's rule.
     - runs 012 and 013: ``make REV=narrow views`` writes all twelve views,
       and ``make REV=narrow compare-pins`` passes; its planted fault moves
       one west pin by one track, not an east pin, and fails

The spare-cell plan (the Spare cells section of doc/plan.rst) was checked in
the same way, against the specification and the plan alone, on the base and
narrow databases placed with the first island layout of 14 cells (run 016).
Its island area, free core area, tie split, fixed places, leakage (9 nW an
island at the slow corner) and the unclocked spare flops were recomputed and
found sound. The rows below are the cases that the first spare plan got
wrong. The plan now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - verify/scan_shift.py counts every scan flop and fails when one is on
       no chain. On a netlist of the base's placed database it finds 8,676
       scan flops against 8,581 on chains: the 95 spare flops, so the scan
       check fails on both revisions.
     - serious
     - The scan check counts spare flops apart, as the floorplan check does.
     - run 018: ``make own-checks`` scan shift on both final netlists
   * - S2
     - An island holds one flop, but a fix may add a flop or two in one unit.
       For 17% of the base's logic cells the second-nearest island is more
       than 150 um away (worst 262 um), so a two-bit register reaches out of
       range.
     - serious
     - Two flops and two muxes an island (17 cells, 268.5 um2).
     - run 018: ``make spare-check`` on both final databases
   * - S3
     - Every tie drives 8 inputs, the fanout limit, and the AOI's three
       inputs are tied high. A fix that uses the AOI as a NAND moves B1 to a
       tie-low, which then drives 9 loads and fails the electrical check.
     - minor
     - Every input is tied at the value that does not control its gate in
       its intended use (AOI B1 low), so a fix only takes loads off a tie.
     - plan and doc/integration.rst; no fix has been made yet
   * - S4
     - The reach check allows 175 um for every cell, though only the lanes
       beside the macros need it. A cell 170 um from an island in the middle
       would pass.
     - minor
     - 160 um in general (legalized and repair cells), 175 um in the lanes
       between the macro columns and the core edges.
     - ``make spare-check`` and the CI floorplan check, each failing on a
       removed island
   * - S5
     - The islands were still movable at detailed placement, which spread
       one over 10 rows and put spare cells 2.4 um from the west pins and
       into the east lane, and no check looked at the keep-outs after
       placement.
     - minor
     - Islands are packed on the site grid and fixed when they are laid,
       and the check holds each island's shape and keep-outs.
     - ``make spare-check`` on both final databases of run 018
   * - S6
     - Each revision lays its own islands. The frozen logic check against the
       base passes only while the narrow revision has fewer: one more island
       would be an added register.
     - minor
     - None yet. An except entry for ``spare_*`` fails the frozen check
       while it matches no change (run 018), and the narrow revision lays
       fewer islands (83 against 90). A narrow outline that needed more
       islands than the base would fail, and would then take that entry.
     - run 018: the except entry failed the frozen check; run 019 passes
       without it
   * - S7
     - The floorplan section gives the macros as 1,257,860 um2; four of
       150,650 and seven of 93,180 make 1,254,860 um2. The share of spare
       cells after repair was given as 2.3%, where 1,330 of 52,472 placed
       cells is 2.5%.
     - minor
     - Both figures corrected; the share is given with each run.
     - doc/plan.rst
   * - S8
     - The clock tree estimate names a double-width Metal4 and Metal5 trunk,
       but the tree is built without a wide rule on Metal3 to Metal5.
     - minor
     - The row names the wire as built.
     - doc/plan.rst
   * - S9
     - Two islands of the base have no scan-enable net with a free load
       within 150 um, so their flops cannot join a chain in metal without a
       buffer.
     - minor
     - None. A spare flop joins no chain unless the fix stitches it, which
       doc/integration.rst says.
     - not covered by a run

Rows R13 and R14 rest on every SRAM being clocked about 0.3 ns ahead of its
own registers. From run 018 on, no SRAM clock pin may arrive more than 0.6
ns before the tree's latest register (doc/plan.rst, Clock tree), because the
window RAMs nearest the clock root took the whole lead and broke the skew
limit over every sink in run 017. Those RAMs now lead their registers by
0.08 to 0.20 ns on the base (0.14 to 0.23 ns on the narrow revision). Their
read paths had 0.39 to 0.53 ns of setup slack in run 017, and the hold
repair covers their inputs: the tree step placed 1,159 hold buffers on the
base against 1,090 in release 1.0, and 1,170 on the narrow revision against
1,188. Run 018's sign-off timing covers both rows.


Release 1.2
-----------

The plan for tpc_hold in metal (doc/plan.rst, Release 1.2) was checked in
the same way before the stage was written, against the change's
specification (doc/interface.rst), the RTL change and release 1.1's final
netlists and databases of both revisions. The gate table was worked
through every combination of tpc_hold, tpc_first, the detection,
quiet_enough and the loading cycle, with the registers between commands,
and found to give the RTL's next state. The reset values of both new
flops, the status clear, the restart target's clock gate in shift, and the
new paths' slack on placement estimates were found sound. The rows below
are the cases that the first plan got wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bit 2 flop took tpc_data[3]'s clock leaf, reset and scan enable
       nets, and the inverter and the mux select both loaded tpc_step[4].
       Each of those nets already drives 8 loads, Liberty's fanout limit, so
       on the base clknet_leaf_407 and net13277 would drive 9 and
       tpc_step[4] 10 (narrow: clknet_leaf_430 and tpc_first 9).
     - serious
     - Every new load goes on the nearest net that carries the same signal
       and has room (another leaf of the same tree, another net of the reset
       or scan enable buffer tree, a buffered copy), and the mux select takes
       the inverter's output, so tpc_step[4] gets one load. The stage stops
       where no net has room and checks the fanout of every net it changed.
     - flow/eco_tpc_hold.py, seen to stop with the limit set to 6; sign-off's
       electrical check on both 1.2 databases
   * - E2
     - Nets that give up a pin were to be routed again whole on Metal1 to
       Metal3. On the narrow revision tpc_data[3]'s output net (net42217)
       gives up the tpc_data[2] buffer and carries 183.5 um of Metal4 and
       76.8 um of Metal5, which would vanish, so Metal4, Metal5 and their
       vias would change.
     - serious
     - A net that gives up a pin keeps its wire less the stub to that pin
       (flow/wire_edit.py): paths that touch the pin or lead nowhere are cut,
       a via with a pad that touches nothing goes, and a segment left open
       is shortened to its last contact.
     - the per-layer GDS comparison of both revisions (make masks) and the
       frozen check's layers
   * - E3
     - The plan's routing sentence also covered nets that only gain a pin,
       such as ctl_data[8]'s net5554 with 1,250 um of Metal4 and 1,748 um of
       Metal5, and tpc_step[4] and detected with Metal4.
     - moderate
     - Such a net keeps its wire and gets a branch from the new pin to its
       nearby wire on Metal1 to Metal3.
     - as E2
   * - E4
     - Both new flops land on scan chain 1, which grows from 1,218 to 1,220
       flops in both revisions, so shift takes two cycles more and release
       1.1's test patterns do not apply.
     - minor
     - The plan and doc/integration.rst give the new chain length.
     - make own-checks: the scan shift simulation on both 1.2 netlists
   * - E5
     - The first RTL change was made in rtl/ in place, so make would no
       longer rebuild release 1.1 byte for byte.
     - minor
     - The change is eco/tpc_hold.patch, applied to a copy in build/eco/src.
     - make signoff: sha256sum -c runs/release_1_1.sha256 before the change

Release 1.3 power plan
----------------------

The power plan (doc/plan.rst, Release 1.3: power) was checked before the
RTL changed, against the RTL, the workload's register activity
(verify/workload_activity.py) and release 1.2's sign-off tables. Its load
conditions, reset values, scan scheme, area and cell budget were
recomputed and found sound except as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Some listed registers share an always_ff block with registers that
       load on every cycle. Behind a gate opened by final_valid, burst
       detection's whole detect block would hold detect.valid and
       user_detect.valid at 1 after the first detection. The same holds
       for shadow_row with shadow_valid, the SIR write data with the port
       enables, ram_write_data with ram_enable and est_data with est_valid.
       capture0 and capture1 have no load condition at all.
     - minor
     - Only the listed fields move behind a gate. capture0 and capture1
       load after a table read whose answer is used (swap_valid or
       fetched_valid), and are read only in the next cycle.
     - sign-off bench on the RTL and both final netlists; capture0 and
       capture1 compared against free-running copies on every read in all
       12 runs (no mismatch)
   * - P2
     - A flop with an asynchronous reset behind a gate that is shut in reset
       gets no clock edge there. If the reset synchronizer starts at 0 in a
       random-start simulation, core_rst_n never falls, and the write data
       registers keep their start value, which the memory clear then writes
       into all 256 rows.
     - minor
     - Every new gate in front of reset flops also opens while the core
       reset is asserted, as the engines' result gate already does.
     - four-state runs (make own-checks), sign-off bench
   * - P3
     - The plan allowed 0.3 ns between a gate's clock and its flops'.
       Release 1.2's gates are clocked 0.5 to 0.9 ns early (u_entry_gate of
       buffer 14 at 1.38 ns against its flops at 2.30 ns), and the gate's
       setup is 0.17 to 0.56 ns against a flop's 0.33.
     - serious
     - Enables are budgeted with a 0.9 ns lead and 0.5 ns of gate setup.
       Every new enable comes from a flop or short logic, and had at least
       4.67 ns before layout, against 3.86 ns for the existing entry gates.
     - sign-off setup, clock gating checks, both revisions
   * - P4
     - est_data's enable and its data select come from the est_ready input
       port, whose path into est_data[7] already has only 0.125 ns. Pulled
       to the mean clock arrival behind a gate, est_data[7] is captured
       0.14 ns earlier and misses.
     - serious
     - est_data stays on the free clock (about 0.8 mW given up).
     - sign-off setup
   * - P5
     - slot0_data's enable is the end of the walk's evaluation chain and the
       engines' table fetch, decoded in the west column and carried to the
       scheduler in the east. Its data has 0.56 ns today, and the gate check
       would land between 0 and +0.5 ns.
     - serious
     - slot0_data stays on the free clock (about 0.5 mW given up).
     - sign-off setup
   * - P6
     - Other enables come from long logic with margin, but user_write_data's
       data select (write_back_grant) carries the whole fetch path.
     - minor
     - Its select is now the write_back_pending flop, which equals the grant
       whenever the gate is open.
     - sign-off equivalence and setup
   * - P7
     - Write data registers of the history and state RAMs move from the
       late end of the tree to the mean behind their gates, so they launch
       up to 0.34 ns earlier against an unchanged RAM clock. The worst hold
       path of 1.2 (ram_write_data[62] into u_history_1 at 0.131 ns slow)
       would go to about -0.2 ns.
     - minor
     - The flow's hold repair after the tree and on the routed database
       covers these paths.
     - sign-off hold at every corner, both revisions
   * - P8
     - A stuck-at-1 enable cannot be seen on many of the new gates: z_sum
       loads at step 5 and is read only at step 6, and the window write
       register loads the same held word again. In silicon the window
       write register stuck open samples the radio word while it changes.
     - serious
     - Each kind of gate has a stuck-enable fault that the bench sees: at
       0 for the flags, the pilot energies, the noise sum, the history write
       data and the window write register, and at 1 for the first four.
       Sign-off's crossings check runs on the final databases, where the
       held word's qualifier is now a gate enable.
     - sign-off faults check (20 faults, CI too); crossings, both revisions
   * - P9
     - One gate for each group of active_user, active_phase and
       shadow_phase would take 48 gates for 256 flops in the east column.
     - minor
     - One gate for each array, with the group select kept in the data.
       The gates of active_user and of the shadow entry then left their
       flops up to 0.44 ns after the tree's mean, since no early ungated net
       near the east column had room, so those two arrays stay on the free
       clock and only active_phase is gated.
     - synthesis: 136 gates in all; make clock-report-cts
   * - P10
     - With sg13g2_buf_8 leaves the skew at the tree stage was 0.641 ns, and
       1.2's routed skew was 0.11 ns above its tree-stage figure.
     - serious
     - Leaves stay sg13g2_buf_16. A routed base with buf_8 leaves read
       0.765 ns of skew and 2.936 ns of insertion (runs/021_power.rst).
     - make clock-report on both 1.3 revisions
   * - P11
     - The leaf-buffer saving overlaps the gates' saving, since gated
       leaves switch seldom whatever their size.
     - minor
     - The two are counted together, and the gates alone are expected to
       give 10 to 12 mW against the 5.6 (base) and 6.2 mW (narrow) needed.
     - sign-off power, both revisions

Compact revision
----------------

The compact plan (doc/plan.rst, Compact revision) was read against the
specification after the first placement of run 023 and before routing. The
review worked through the placed, tree-stage and globally routed databases
of that run, recomputed the plan's areas, track counts, distances and
densities, and found the outline, macro corners, channel heights, pin spans,
table pin counts, the accumulator loops (at least 1.67 ns of slack) and the
port paths (at least 0.45 ns) as the plan gives them. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Nothing ties an engine to its window RAM. Engine 1's cells centre at
       (511, 574) um, in front of W0, and 23 of the 128 capture registers
       stand more than 100 um from their read-data pin (engine 1's
       capture[31] 587 um, at most 107 um in the base), so the RAM's output
       buffer drives 113 fF. That read path is the worst at placement
       (+0.34 ns).
     - serious
     - None taken. Placement regions for the engines gave the placer a
       negative target density (GPL-0302, -2.81) and no convergence, and
       the capture and address registers fixed beside their pins left the
       engines where they were and cut the placed slack to +0.10 ns. The
       engines stay where the placer puts them, and the read paths are
       timed as every other path.
     - sign-off setup on the compact; make REV=compact worst-paths
   * - C2
     - The global route stage ended at -0.22 ns (two paths into the entry
       gates of chan_est's queue). The tree step moves each gate to its
       registers after the enable logic was placed, 620 um away.
     - medium
     - The routed repair sizes the enable's driver on extracted parasitics.
       The plan gives the stage's figure.
     - the routed repair's log and sign-off setup on the compact
   * - C3
     - 470 to 474 wires cross the estimate history channel's mouth (76% of
       its tracks), against the plan's 377, and the south gap's corner holds
       the hottest routing cells.
     - medium
     - The plan gives the measured count. The global router reported no
       overflow in either stage.
     - detailed route of the compact, its violation count, and sign-off's
       routing and DRC checks
   * - C4
     - The compact's supply sources were empty, so its static drop had no
       feed points.
     - serious
     - make REV=compact power-sources writes them from the compact grid, and
       make signoff compares them with the grid (compact_power_sources).
     - sign-off's IR drop check on the compact
   * - C5
     - The plan compared the compact placed (62.1%) with the base at its
       floorplan (49.6%).
     - minor
     - Both at the same stages: 60.0% against 49.6% at the floorplan, 64.5%
       against 53.3% placed.
     - flow/check_floorplan.py (CI)
   * - C6
     - The write bus's reach, W3's far end and the east lane were misstated
       (up to 1,579 um, not 1,400, and 30.56 um, not 30.24).
     - minor
     - Corrected in the plan. The write paths keep about 6 ns of slack.
     - sign-off setup
   * - C7
     - The RAMs of a row leave 10.51 um between non-pin edges, under the
       60 um rule, and the floorplan check looked only at stacked RAMs.
     - minor
     - The check now also holds side-by-side RAMs: they abut, keep 60 um, or
       leave a gap that holds no row under a placement blockage. It fails
       on the compact with W1 moved 30 um east.
     - flow/check_floorplan.py (CI, both placed revisions)
   * - C8
     - The chains keep the base's stitch order, so scan wiring is 18.5%
       longer than the base's (295.5 against 249.3 mm).
     - minor
     - None. The stitched netlist is the frozen one, which the compact
       shares with the narrow revision and the base.
     - scan flush of the compact (make REV=compact own-checks)
   * - C9
     - The scan and test pins stand east of the die's middle.
     - minor
     - Stated in the plan. They keep their order before the TPC pins, which
       the floorplan check now holds on every revision.
     - flow/check_floorplan.py (CI)
   * - C10
     - make signoff runs three flows at 8 threads side by side on 15 cores.
     - minor
     - Stated in the plan's flow section. Each flow still repeats exactly,
       since its thread count is fixed.
     - the release run's times

Release 1.5 faults
------------------

Four faults of release 1.4 were found at the ports, each on input that
doc/interface.rst allows, with ENGINES = 4 and also with 5 and 3. Their
mends were then reviewed against doc/interface.rst by working concrete cases
through the changed RTL, with simulations of one engine and of the
controller link beside the estimate queue. Rows V1 to V4 are the faults and
V5 to V9 the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A group's S, D_p and N restarted on the arrival of a result of block
       0, finger 0. User 9 takes group 0 with first = 1 in a slot whose
       blocks 0 to 19 give no result (its code state is for block 20 of that
       slot), and its TPC word came out 0x0913 (down, detected) from user
       5's pilot energy of the slot before, against 0x091D.
     - serious
     - The engine sets a per-group slot flag where the finger-table fetch
       swaps a slot in, whether or not the block gives results, and the
       group's next finger-0 result carries it to burst_track and sir_tpc.
     - swap run (user 1 takes group 0 with a code state for block 20 of its
       slot; the release 1.4 RTL gives TPC word 010f for 010d)
   * - V2
     - The combiner's z, energy and count restarted only on a result of a
       block with b mod 4 = 0. A code state rewritten in block 1 for block 5
       made symbol 1's word hold blocks 0 and 1 of symbol 0 too (z = -17,256
       for -53,598).
     - serious
     - A per-group symbol flag, set at each fetch with b mod 4 = 0 and
       carried the same way to chan_est.
     - codewrite run (user 2 written again in block 1 of its slot)
   * - V3
     - A user whose tn is rewritten while it holds a group was continued by
       pass 1 at the old phase and taken again by pass 2 at the new one,
       because pass 2 looked only at active entries. Every word of the user
       then came twice, with two TPC commands per slot.
     - serious
     - finger_sched keeps each group's pending user beside its active one,
       and pass 2 passes over either. The rule and the tn that times a slot
       in progress are stated in doc/interface.rst, Scheduling.
     - codewrite run (user 33 moved from tn 21 to 22 in block 10)
   * - V4
     - Status requests every 10 cycles through 96-cycle hold-offs dropped
       556 words, 148 of them finger and symbol words, although the queue
       is sized for 11 words and one status word.
     - serious
     - A status request holds ctl_ready low until its word has left the
       queue (status_done from chan_est), so the queue never holds two
       status words. Stated in doc/interface.rst, Controller link.
     - holdoff run (three hold-offs in period 62 with 14 requests each)
   * - V5
     - The first mend worked the slot start out over eight cycles after the
       fetch's answer. A realignment that moves the period counter within
       those cycles of an engine-0 fetch at a slot start aborted it, so the
       group kept its previous slot's sums (and for 6 or 7 cycles the next
       group got the flag).
     - serious
     - The flags are set from the answer itself, with the scheduler's swap
       bit (table_swapped) and the group and block carried beside the
       request (d06cdbf).
     - codewrite run (a realignment three cycles after engine 0's fetch of
       user 40's continued slot; the RTL before d06cdbf gives TPC word 28d2
       for 28dc), and a one-engine simulation outside the repository (flag
       lost for 0 to 7 cycles before the fix, kept for 0 to 12 after)
   * - V6
     - A realignment that moves the period counter past a group's block 0
       fetch starts no slot, so "the sums hold the slot's own blocks alone"
       was false there.
     - serious
     - Mended in release 1.6, row W1.
     - realign run
   * - V7
     - The SIR example's "code state for block 20" reads as kb = 20, which
       never matches in slot 1.
     - minor
     - The example gives kb = 60.
     - \-
   * - V8
     - "A changed tn is used from the next decision" holds for the scheduler
       only: the code-state store takes the new tn with the write, so the
       rest of the slot in progress normally gives no results.
     - minor
     - doc/interface.rst says both.
     - codewrite run (user 33)
   * - V9
     - "starts when the user reaches block 0 by the new tn" is unclear when
       tn is rewritten twice before the entry swaps in.
     - minor
     - The text says the tn in the entry, which the RTL uses.
     - \-

Release 1.6 faults
------------------

One case of V1's cause was left in release 1.5, and the rebuild put the
compact revision's clock skew over its limit (W3). W2 was found by working
the mend of W1 through the decision that follows a move.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A realignment that moves the period counter past a group's block 0
       fetch left the group's S, D_p and N from the slot before. User 5,
       moved by a radio reset from block 38 of slot 1 to block 2 of slot 14,
       gave 0x05E2 (down, detected) on noise alone, against 0x05EC, and its
       paths moved on the carried sums.
     - serious
     - window_writer marks a move of the running counter (period.moved),
       and each engine restarts the slot sums of every group at the group's
       first fetch after it, which the window refill keeps from giving
       results. Stated in doc/interface.rst, Path table and tracking.
     - realign run (user 5 carries S 20,056 out of block 22 and must not be
       detected on blocks 20 to 31 of its new slot; an RTL without the
       engine half gives TPC word 05ef for 05ed)
   * - W2
     - The scheduler's detected flag of a user is cleared at the user's
       decision. A move between block 31 and block 36 kept it, and a
       decision at block 36 in the new count, before any block 31 there,
       continued the user on a detection of another slot.
     - serious
     - A move clears every detected flag. Stated in doc/interface.rst,
       Scheduling.
     - realign run (user 12, detected and moved from block 34 to block 26,
       must not be continued; an RTL without the clear gives results in the
       slot after)
   * - W3
     - The compact's skew over every clk_core sink, SRAM clock pins
       included, read 0.720 ns in run 031. Its earliest sink, engine 3's
       window RAM B_CLK at 1.950 ns, hung on a register leaf net without a
       buffer of its own, and the routed repair's clock floor passed over
       SRAM clock pins.
     - serious
     - The clock floor delays an early SRAM clock pin as it does a
       register, with the buffer on the pin (d27c6e8). On run 031's
       databases the compact went to 0.678 ns and the base from 0.696 to
       0.642 ns.
     - own clock report of every revision (run 032: 0.679, 0.539 and 0.565
       ns)

Release 1.7 faults
------------------

W2's mend cleared the detected flags in the cycle of the move. One case of
its cause was left, a detection still on its way to the scheduler at the
move (X1). Looking for other state of the old count that a move leaves
behind found X2 in the code-state store.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A block 31 whose finger 7 is dumped shortly before the edge that
       moves the counter has its detection written through the result bus
       and burst_track after the clear. The user's decision in the new count
       then continues it on a detection of the old count, and slot 0 of the
       new count gives results. With four engines, release 1.6 failed with
       the edge 0 to 4 cycles after the model's dump and passed at 5 to 10.
     - serious
     - The move marks a clear pending, and finger_sched clears every
       detected flag at the end of the first period of the new count, with
       no walk busy. No detection of the new count is written and no walk
       starts before the window is ready again. Stated in doc/interface.rst,
       Scheduling.
     - realign run (user 45, detected 3 cycles before the second move, must
       not be continued; release 1.6's RTL gives a finger word of slot 0)
   * - X2
     - A controller write before its period's sweep marks the code-state row
       fresh, and that period's sweep keeps it. A move that cut the period
       before the sweep reached the user left the mark, so the first sweep
       of the new count kept a state that it should have advanced, and a
       state written for the block before that sweep's target stayed a
       block behind for the rest of the frame.
     - serious
     - sir_tpc writes the parity of the count, which toggles at every move,
       into the row with the mark, and the sweep takes the mark only in
       that count. Stated in doc/interface.rst, Controller link.
     - realign run (user 46, written for block 542 just before the second
       move, must give results; b3772eb fails at its first word)
