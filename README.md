# cpc_rx

cpc_rx is the gated-DPCCH uplink receiver of one sector of a WCDMA NodeB
channel-element chip, in IHP SG13G2 at 122.88 MHz. It writes two antennas of
half-chip samples into a 512-chip window, despreads up to 16 bursting users
(128 virtual fingers) on four time-shared engines against their long
scrambling codes, tracks their path delays across DTX gaps, and sends channel
estimates and combined DPCCH symbols east on a 96-bit bus and one TPC command
per user and slot south. The block is flat: about 34,400 logic cells and
eleven SRAMs. It comes in three routed revisions of the same frozen netlist:
the base outline, a narrow one that gives a strip of the east side to the
E-DCH demodulator, and a compact one for a chip that carries the three
sectors' blocks in less area.

![routed compact cpc_rx](runs/cpc_rx_compact_routed.png)

*The routed and filled GDS of release 1.7's compact revision in run 034
(flow/gds_png.py on build/cpc_rx_compact/6_final.gds, as `make REV=compact
picture` runs it): window RAMs in rows on the south and north edges, the
engines and the window writer between them, table RAMs in the east column
with their units in the channels. runs/cpc_rx_routed.png and
runs/cpc_rx_narrow_routed.png show the base and narrow revisions of run 034,
runs/cpc_rx_compact_placed.png release 1.4's placed cells by unit and
runs/cpc_rx_compact_congestion.png its congestion map at global route,
runs/cpc_rx_spares.png release 1.1's spare-cell islands, runs/cpc_rx_grid.png
the supply straps, Metal5 in blue and TopMetal1 in red, and
runs/cpc_rx_eco_tpc_hold.png release 1.2's change in metal.*

**This is release 1.7: commit 671d4b2, run 034.** Release 1.7 takes back
every detection of the old count at a realignment that moves the period
counter, one still on its way to the scheduler included, and sweeps on in
the new count a code state that the controller wrote in the period that the
move cut short (doc/design_review.rst, X1 and X2). Release 1.6 kept both.
The realign run has a case for each that fails on the RTL before the mend
and passes on this one (runs/034_release.rst). Run 034 built the three
revisions from synthesis in the project's checkout with `RECORD=1
RELEASE=1 make signoff` at 0ee075f. Its narrow revision laid one spare
island more than the base, which sign-off's frozen check failed, and then
missed the clock-pin slew on one register. The flow now lays no more
islands in a refit than in the base (ddb37a6) and buffers a register's
clock pin past the largest clock driver (671d4b2), and the narrow revision
was laid again from its spare islands. The base's and the compact's spare
islands and routed repairs come out of the new scripts byte for byte as
before, so their databases are what 671d4b2 builds. Each revision ended
with **SIGNOFF PASS** in its record run and in its release run held to
that record (`--release`, 31 checks each and 16 of 16 recorded figures
within bounds). Every target of the specification is met, the skew over
every clock sink included. One target of the project's own is missed:
three port-register cells of the base lie up to 179.4 um from a spare
island against 175 um (What is open). Release 1.6 (d27c6e8, run 032) is the
release before.

| revision | die (um) | die area (um2) | setup | hold | insertion / skew | power | sign-off |
|---|---|---|---|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | +0.037 ns | +0.045 ns | 2.621 ns / 0.589 ns | 43.07 mW | PASS |
| narrow | 2476.80 x 1621.62 | 4,016,428 | +0.091 ns | +0.047 ns | 2.606 ns / 0.587 ns | 43.72 mW | PASS |
| compact | 2353.44 x 1474.20 | 3,469,441 | +0.144 ns | +0.037 ns | 2.743 ns / 0.642 ns | 38.70 mW | PASS |

Setup is at the slow corner and hold at the fast one, from sign-off in run
034. Insertion and skew are over every clk_core sink with the SRAM clock pins
(`make clock-report`), and power is sign-off's on the workload at the typical
corner.

Earlier releases stay buildable from their commits, each with its own
`make signoff`, and were signed off against the limits of their time.

| release | commit | run | record | what it is |
|---|---|---|---|---|
| 1.7 | 671d4b2 | 034 | runs/034_release.rst | detections in flight and code-state marks taken back at a move of the counter; refits lay no more spare islands than the base |
| 1.6 | d27c6e8 | 032 | runs/032_release.rst | sums and detections restarted at a move of the counter; SRAM clock pins in the clock floor |
| 1.5 | de1b718 | 031 | runs/027_release.rst | four functional faults mended, all three revisions |
| 1.4 | af44cb0 | 026 | runs/023_compact.rst | the compact revision, base and narrow as release 1.3 |
| 1.3 | b346af9 | 022 | runs/021_power.rst | clock gates, a quarter of the power out, base and narrow |
| 1.2 | 7daeda6 | 020 | runs/020_release.rst | tpc_hold in metal and via masks on release 1.1, both revisions |
| 1.1 | f839d98 | 019 | runs/017_release.rst | spare-cell islands |
| 1.0 | 7b2cd64 | 015 | runs/014_repeat.rst | the first signed-off block, both revisions |

## Targets

Figures are from run 034 (runs/034_release.rst) and its record in
`runs/signoff.csv`. Slow is 1.08 V and 125 C with 5% OCV, fast 1.32 V and
-40 C.

### Release 1.7, function (run 034)

| target | measured | verdict |
|---|---|---|
| every detection of the old count taken back at a move of the counter, one still on its way included, and the old count's state found elsewhere mended the same way, with a bench case that fails before and passes after | the realign run's user 45 fails on release 1.6's RTL, user 46 on b3772eb's, and both pass on 0ee075f (runs/034_release.rst); also with 3 and 5 engines, in copies outside the repository | met |
| a test for each one-line fault filed against c724c24 (burst_track's rejected delays in flight to the counter, reset lost) | the realign run ends with a core reset in the cycle that holds user 60's two rejected delays; with the fault the run fails at its last status word (two rejected delays counted), on the RTL it passes; sign-off's faults check plants the fault in every run, CI's included (doc/verification.rst, Rejected delays at a core reset). Not from run 034: 45affe2, in sign-off's lock, design, bench, coverage, mutants and faults check on the RTL (21 of 21 faults caught) and in CI on a fresh clone (6 of 6). RTL only: gatesim has not run the lengthened realign run | met on the RTL |
| the eleven locked case folders and the locked testbench as they are | sign-off's lock check passes; the generator writes the eleven again byte for byte | met |
| the bench on the RTL and on the final netlists | bench and gatesim pass in every revision (12 runs; 32 fingers per engine, 16 users, TPC latency 12 cycles) | met |
| equivalence of each final netlist to the RTL | sign-off's RTL check passes in every revision; 13 of its 29,862 compare points, bits of u_chan_est.z_sum, rest on 20,000 random cycles and are not proved | met |
| coverage and mutants | 99.7% of lines, 98.5% of branches; 28 of 30 and 19 of 20 mutants caught, survivors argued in doc/verification.rst | met |
| own checks: scan shift through the eight chains, four-state runs on both netlists (running clocks, stopped clocks, bypassed synchronizers), size report, spare check, each with its planted fault | 20 of 20 in each revision in run 034 (`make own-checks`): scan shift, the six four-state runs, the size report (34,375 logic cells against the plan's 36,000) and the spare check pass, each of their planted faults fails; the spare check passes on the base with three cells waived (What is open) | met, with the waiver |

### Base revision (run 034)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.037 ns (func, slow, ctl_valid into the enable of u_ctl_decode.u_word_gate_3); typical +1.68, fast +2.63; shift +3.43 | met |
| hold at every corner, 0.05 ns uncertainty | +0.045 ns (fast), +0.096 (typical), +0.183 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns from the SW corner pin | 2.621 ns and 0.589 ns over every clk_core sink with the SRAM clock pins (`make clock-report`); 0.560 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 70.0 ps | met |
| port budgets | port registers within 0.366 ns of the mean, against 0.5 | met |
| static IR drop 3% per rail | 0.20% (2.37 mV) | met |
| DRC, LVS, antennas, electrical limits | all pass | met |
| logic cells under the locked ceiling of 64,000 | 34,375 logic cells, 8,803 flops, 55,812 placed cells | met |
| power on the workload, at most 49.9 mW at typical | 43.07 mW (clock 18.50, sequential 13.88, combinational 3.36, macros 7.32) | met |
| scan: eight chains, every chain flushing | 55 + 1,250 x 5 + 1,249 x 2 flops, 8,803 of 8,803 on the chains, every chain flushes (own scan-shift check in each revision) | met |

### Narrow revision (run 034)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base, pins as the base's | 2476.80 x 1621.62 um, 4,016,428 um2; `make REV=narrow compare-pins` passes | met |
| setup at slow, 0.25 ns uncertainty | +0.091 ns (func, u_window_writer.phase[7] into the enable of engine 2's result gate); typical +1.74, fast +2.64; shift +4.30 | met |
| hold at every corner | +0.047 ns (fast), +0.057 (typical), +0.054 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.606 ns and 0.587 ns over every sink (`make REV=narrow clock-report`), 0.537 ns over the registers (sign-off) | met |
| port budgets | port registers within 0.278 ns of the mean, against 0.5 | met |
| clock-pin slew, IR drop, DRC, LVS, antennas, electrical | 98.2 ps; 0.14% (1.63 mV); all pass | met |
| power on the workload | 43.72 mW | met |

### Compact revision (run 034)

| target | measured | verdict |
|---|---|---|
| die area at most 3,470,000 um2, between 1.5:1 and 1.7:1 | 2353.44 x 1474.20 um, 3,469,441 um2, 1.60:1 | met |
| setup at slow in func and shift, aim +0.05 ns | +0.144 ns (func, engine 2's window RAM read into capture[31]); typical +1.82, fast +2.70; shift +4.25 | met |
| hold at every corner | +0.037 ns (fast), +0.083 (typical), +0.126 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.743 ns and 0.642 ns over every sink with the SRAM clock pins (`make REV=compact clock-report`), SRAM clock pins from 2.114 to 2.459 ns; 0.612 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical, port budgets | 111.6 ps; port registers within 0.322 ns of the mean | met |
| static IR drop, DRC, LVS, antennas, electrical, frozen logic and pin order | 0.08% (0.99 mV); all pass | met |
| power_mw at most 49.9; aim at or below the base's | 38.70 mW against the base's 43.07 mW (clock 13.97 against 18.50) | met |
| routed utilization, wire and vias | 68.6% routed (base 57.2%); 3,704,096 um and 378,652 vias (base 3,475,335 um and 367,085) | given |

## RTL freeze and outlines

The RTL was frozen at 70d42ca. An RTL change needs a reason from a
report, a review or a failing test, written in its commit. Release 1.2's
tpc_hold change came in as a patch on release 1.1 and is now in rtl/
(ca94cf5), release 1.3's clock gates follow the power breakdown of run
020 (2f75e9c, f6bcc0a), release 1.5 mends four faults found at the
ports (9c85a1a, b6daefc, 5ff8cee, d06cdbf; doc/design_review.rst, V1 to
V9), release 1.6 the sums and detections across a move of the period
counter (de561c4; W1 and W2), and release 1.7 the detections in flight and
the code-state marks at such a move (b3772eb, 0ee075f; X1 and X2). Release 1.2's metal-change scripts, its RTL patch and its two sign-off
configurations stay in eco/release_1.2/, outside the build and CI, as they
were at ee2437e, where they run: `make signoff` at that commit builds
release 1.2 with them. The base outline is the one frozen at release
1.0. The narrow and compact revisions start from the base's netlist as
stitched after global placement, without synthesis: each reads the base's
placed database, removes the base's placement buffers and places the rest
again in its own outline.

| revision | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | 2560.32 x 1598.94 |
| narrow | 2476.80 x 1621.62 | 4,016,428 | 2456.64 x 1598.94 |
| compact | 2353.44 x 1474.20 | 3,469,441 | 2333.28 x 1451.52 |

## What is open

The three sign-off runs of run 034 pass every check, and every target of
the specification is met. One target of the project's own is open, and it
stands in signoff/pending under the own key base_spare_reach. The row was
added after run 034's release runs, which ran with signoff/pending empty.

- The base's spare reach. Run 034's base placed three cells of the
  estimate bus's port registers in the east lane, at the joint of
  u_history_1 and u_table_0, up to 179.4 um from the nearest spare island
  against the lane's 175 um (u_chan_est.est_data[91] 179.3 um, _27525_
  176.5 um and _28408_ 175.5 um on the final database). They are waived by
  name in flow/settings/spare_waivers.tcl, each held to its own distance,
  so the CI floorplan check and the own spare check pass and print them.
  Laying the islands again would take the three revisions through
  placement and sign-off once more. Narrow and compact have no such cell.

These are the known weaknesses:

- The compact's engines are not placed in front of their own window RAMs:
  engine 1 sits in front of W0, and its read data run up to about 590 um
  to its capture registers (review row C1). Placement regions made this
  OpenROAD's global placer compute a negative target density (GPL-0302)
  and not converge, and fixing the capture and address registers beside
  their pins cut the placed slack from +0.34 to +0.10 ns without moving
  the engines. The read paths are timed as every other path, and engine
  1's capture registers are among the compact's worst endpoints.
- The compact's scan chains keep the base's stitch order, because the
  stitched netlist is the frozen one, so its scan wiring is about 18% longer
  than on the base placement (review row C8). Its scan and test pins stand
  east of the die's middle, just west of the TPC pins.
- The compact's global route ends with -0.1 to -0.2 ns on the enables of
  chan_est's queue gates, which the tree step moves away from their enable
  logic; the routed repair closes them. The same cause gave release 1.2's
  worst path, ctl_valid into the enable of a word gate in u_ctl_decode,
  and it is not fixed at its cause either: placing the controller's gates
  beside their decode after the tree gave 1.335 ns of skew at the tree
  stage.
- est_data (96 flops) and slot0_data (64 flops) stay on the free clock,
  since their enables come from the est_ready input and from the end of
  the scheduler's evaluation chain (review rows P4 and P5), and so do the
  scheduler's active users and shadow entry (254 flops). The top's result
  registers (178 flops) load every cycle. Together these hold about 4 mW
  on the base.
- Several of release 1.3's gates have only a stuck-at-0 fault: the window
  write register loads the same held word again when its gate is stuck
  open, and the estimator's and TPC pipeline's step registers are read only
  in the step after they load, so no bench run can see a stuck-at-1 enable
  there (doc/verification.rst).
- The routed repair's gate balance only uses tree nets within 250 um, since
  a reroute of a net 491 um away kept 15 shorts to the Metal5 straps; where
  no such net has room it can only add buffers in front of an early gate.
- The spare cells are 2.7% (base), 2.6% (narrow) and 3.2% (compact) of the
  cells, above the usual 1 to 2%, because the reach of 150 um with the
  keep-outs, not the cell count, sets the number of islands (doc/plan.rst,
  Spare cells and Compact revision).
- Three mutants survive (11, 26 and 100 of the draw on the RTL of release
  1.7, as on releases 1.6 and 1.5) and are argued unobservable in
  doc/verification.rst.
- No bench run moves the period counter while a walk of decisions is busy
  or twice within a period. The clear of detections waits for a busy walk,
  and dropping that wait passes every run, since no walk lasts to the end of
  a period. A code-state row holds the parity of its count, so two moves
  between a controller write and its sweep would keep the write's mark.
- The realign run's closing core reset stands at the edge at which the
  design writes a tracker update back, 13 cycles after the dump, and the
  model takes the design's TPC latency of 12 cycles there, where the
  specification allows up to 16. Both are the design's, read on the RTL.
  If the design's timing moves, the reset misses the one cycle that shows
  the fault moves_rejected_not_reset, sign-off's faults check fails on it,
  and the case must be placed again. The gate-level runs (gatesim) have not
  run the lengthened realign run.
- The model takes a period's decisions and sweep at once, so it raises a
  realignment between its decision point and the design's first decision
  (phases 1100 to 1104) and one in the sweep's span (1116 to 1505), and no
  run covers them (doc/verification.rst).
- The clock skew over every sink is held inside 0.7 ns by the routed
  repair's clock floor, which delays the earliest register and SRAM clock
  pins toward the latest (flow/clock_floor.tcl). In run 034 the trees came
  out inside the limit without it (0.589, 0.587 and 0.642 ns), and the floor
  placed no buffer. An SRAM pin's buffer is placed on the pin and the
  legalizer moves it to the nearest free site, which on run 031's compact
  lay 79 um away in rows 60 to 88% full, so the pin came 0.03 ns later than
  the floor had estimated. The SRAM-pin delay has been seen working only on
  copies of run 031's databases.
- The narrow's tree stage moves tree buffers that stand across a RAM from
  all their loads (flow/tree_place.tcl); base and compact keep the tree
  builder's places. A buffer with loads in more than one gap of the east RAM
  column stays, and on run 031's narrow the latest sinks are such a
  buffer's leaves and u_ctl_decode.u_word_gate_1's tree.
- The routed repair's capacitance buffers run before and after the timing
  repair, and the second pass can buffer again a net that the first pass
  buffered, on the repair's estimate of the changed wires (run 031's narrow:
  three nets, each with two buffers in series).
- The twelve bench runs take about 50 s together, over the 40 s above which
  sign-off notes that gate simulation and mutants get slow.
- Hold ends at +0.045 ns (base), +0.047 ns (narrow) and +0.037 ns
  (compact) at the fast corner; the routed repair aims at +0.04 ns, and the
  reroute of its changed nets takes part of that back. The base's setup
  ends at +0.037 ns, on ctl_valid into the enable of a word gate in
  u_ctl_decode.
- A status request holds ctl_ready low until its word has left the
  estimate queue. doc/interface.rst bounds that at 106 cycles within the
  hold-off allowance, from the specification's eight cycles to queue the
  word; the RTL queues it within four. The model refuses a run in which a
  status request holds back any other packet (doc/verification.rst).
- The own power estimate reads about 2% under sign-off at the tree stage
  and 0.5% under it on a routed database with its extraction
  (runs/021_power.rst).
- The specification gives est_ready no input budget, and the locked limits
  hold it to the estimate bus's 2.9 ns, which the SDC follows
  (doc/plan.rst, Clocks and modes).
- The congestion map counts the global router's guides against the tracks
  left after its layer adjustments and the macros, before power straps and
  pin blockages. It is our own view, and the router's overflow (none in any
  revision) stays the measure.
- The streamed GDS is not the same file from one run to the next (dates,
  and the order of the fill shapes from parallel workers).

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutants and the 21 planted faults (tpc_hold, the clock gates and the tracker's rejected delays at a core reset); the flow through global placement and the spare islands with its checks, for the base and the compact revision; the floorplan check on a mirrored window RAM and on a removed spare island, each of which must fail, on both; `signoff --early` on the base's placed database |
| `make signoff` | the three revisions from synthesis to GDS and views, the whole `signoff run` of the three configurations in both modes at the slow, typical and fast corners, the clock script, worst paths, power breakdown, congestion map and the own checks of each (`flow/signoff.sh`; `RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars) |
| `make place cts grt route eco final` | the base flow stage by stage; each stage runs again only when its inputs' content changed; `REV=narrow` builds the narrow revision in build/cpc_rx_narrow and `REV=compact` the compact one in build/cpc_rx_compact, `THREADS=N` sets the thread count |
| `make congestion-map` | the congestion map at global route: guide demand over the tracks that the layer adjustments and the macros leave (`6_grt_congestion.png`) |
| `make power-estimate POWER_STAGE=5_cts` | the own power estimate of a stage's database on the workload: a gate-level simulation of its netlist annotates every net for OpenROAD's power report (about 12 minutes) |
| `make power-breakdown power-compare` | sign-off's power of the revision by group, unit and macro, with the share of flops behind a gate, and against release 1.2's (runs/power_020_*.csv); the compact against release 1.3's base (runs/power_022_base.csv) |
| `make workload-activity` | the RTL on the workload, phase by phase: memory duty, engine activity and each register's load rate and condition |
| `make clock-report` | insertion and skew over every clock sink on the routed database's extracted parasitics at the slow corner, SRAM clock pins included (`clock-report-cts` on placement estimates after the tree) |
| `make own-checks` | scan shift through all eight chains, the four-state reset simulation on both netlists with running clocks, with stopped clocks and with the synchronizers bypassed, the spare check on the final database, the size report, and each of them on a planted fault |
| `make spare-check` | the spare islands of the final database held to their contents, ties, places, keep-outs and reach; writes reports/spare_islands.csv |
| `make worst-paths` | the three worst setup paths at slow and hold paths at fast on the view parasitics, with the cells of the worst (run by `make signoff`) |
| `make buffer-faults` | the routed repair's slew and capacitance buffers on planted faults in their reports, each of which must stop them |
| `make REV=narrow compare-pins compare-pins-fault` | the narrow pin file against the base's, and the same on a moved pin, which must fail |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty at slow, typical and fast, standalone SDC of both modes, pin file |
| `make layer-rc` | refits flow/settings/layer_rc.tcl to the routed database's extraction |
| `make picture` | the layout picture from the GDS |
| `make cases` | regenerates tests/cases/ from the reference model |

`.ci/run` installs what the scripts use and calls `make ci`.

A release run (`RECORD=1 RELEASE=1 make signoff`) needs about 40 GB free
on the disk that holds /var/tmp besides its own build folder of about
15 GB, because sign-off's faults check copies the project with the files
it reads once for each of the 21 faults, eight at a time. Check that room
with `df -h /var/tmp` before the run. Run 021's base lost 16 of its faults
to a full disk. On the machine of record the release run takes about three
hours at the default eight threads a flow.

## Documents

- doc/interface.rst: everything seen at the ports, with the schedule behind it
- doc/plan.rst: how the block is built, with its sizes and margins, and the narrow and compact revisions
- doc/design_review.rst: the review findings of the plans, releases 1.2 and 1.3 and the compact revision included, and what covers them
- doc/verification.rst: the reference model, the bench runs and the own checks
- doc/integration.rst: notes for the chip team, for the three revisions
- runs/: the runs table and a record of each run
