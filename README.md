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

*The routed and filled GDS of release 1.6's compact revision in run 032
(flow/gds_png.py on build/cpc_rx_compact/6_final.gds, as `make REV=compact
picture` runs it): window RAMs in rows on the south and north edges, the
engines and the window writer between them, table RAMs in the east column
with their units in the channels. runs/cpc_rx_routed.png and
runs/cpc_rx_narrow_routed.png show the base and narrow revisions of run 032,
runs/cpc_rx_compact_placed.png release 1.4's placed cells by unit and
runs/cpc_rx_compact_congestion.png its congestion map at global route,
runs/cpc_rx_spares.png release 1.1's spare-cell islands, runs/cpc_rx_grid.png
the supply straps, Metal5 in blue and TopMetal1 in red, and
runs/cpc_rx_eco_tpc_hold.png release 1.2's change in metal.*

**This is release 1.6: commit d27c6e8, run 032.** Release 1.6 restarts
every group's slot sums and clears every detection at a realignment that
moves the period counter, where release 1.5 let the sums of a slot of the
old count run on into the new one (doc/design_review.rst, W1 and W2). The
realign run has a case for each that fails on release 1.5's RTL and passes
on this one (runs/032_release.rst). The routed repair's clock floor now
delays early SRAM clock pins too, which took run 031's compact from 0.720
to 0.678 ns of skew. Run 032 built the three revisions from synthesis in
the project's checkout, to detailed routing at de561c4, where those stages'
inputs are the same as at d27c6e8, and from the routed repair on with
`RECORD=1 RELEASE=1 make signoff` at d27c6e8. It ended with **SIGNOFF
PASS** for all three in the record runs and in the release runs held to
that record (`--release`, 31 checks each and 16 of 16 recorded figures
within bounds). Every target of the specification is met, the skew over
every clock sink with the SRAM clock pins included. Release 1.5 (de1b718, run 031) is the
release before.

| revision | die (um) | die area (um2) | setup | hold | insertion / skew | power | sign-off |
|---|---|---|---|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | +0.070 ns | +0.040 ns | 2.729 ns / 0.679 ns | 43.21 mW | PASS |
| narrow | 2476.80 x 1621.62 | 4,016,428 | +0.066 ns | +0.041 ns | 2.534 ns / 0.539 ns | 43.15 mW | PASS |
| compact | 2353.44 x 1474.20 | 3,469,441 | +0.113 ns | +0.039 ns | 2.721 ns / 0.565 ns | 38.95 mW | PASS |

Setup is at the slow corner and hold at the fast one, from sign-off in run
032. Insertion and skew are over every clk_core sink with the SRAM clock pins
(`make clock-report`), and power is sign-off's on the workload at the typical
corner.

Earlier releases stay buildable from their commits, each with its own
`make signoff`, and were signed off against the limits of their time.

| release | commit | run | record | what it is |
|---|---|---|---|---|
| 1.6 | d27c6e8 | 032 | runs/032_release.rst | sums and detections restarted at a move of the counter; SRAM clock pins in the clock floor |
| 1.5 | de1b718 | 031 | runs/027_release.rst | four functional faults mended, all three revisions |
| 1.4 | af44cb0 | 026 | runs/023_compact.rst | the compact revision, base and narrow as release 1.3 |
| 1.3 | b346af9 | 022 | runs/021_power.rst | clock gates, a quarter of the power out, base and narrow |
| 1.2 | 7daeda6 | 020 | runs/020_release.rst | tpc_hold in metal and via masks on release 1.1, both revisions |
| 1.1 | f839d98 | 019 | runs/017_release.rst | spare-cell islands |
| 1.0 | 7b2cd64 | 015 | runs/014_repeat.rst | the first signed-off block, both revisions |

## Targets

Figures are from run 032 (runs/032_release.rst) and its record in
`runs/signoff.csv`. Slow is 1.08 V and 125 C with 5% OCV, fast 1.32 V and
-40 C.

### Release 1.6, function (run 032)

| target | measured | verdict |
|---|---|---|
| the sums of a slot's own blocks across every realignment that moves the counter, with a bench case that fails before and passes after | the realign run's user 5 and user 12 fail on release 1.5's RTL and pass (runs/032_release.rst); also with 3 and 5 engines, in copies outside the repository | met |
| the eleven locked case folders and the locked testbench as they are | sign-off's lock check passes; the generator writes the eleven again byte for byte | met |
| the bench on the RTL and on the final netlists | bench and gatesim pass in every revision (12 runs; 32 fingers per engine, 16 users, TPC latency 12 cycles) | met |
| equivalence of each final netlist to the RTL | sign-off's RTL check passes in every revision: 116 of 116 outputs, 8,876 of 8,881 registers' next states and every register's clock and reset proved; the other five, bits of u_chan_est.z_sum, matched in 64 random runs of 20,000 cycles and are not proved | met |
| coverage and mutants | 99.7% of lines, 98.5% of branches; 28 of 30 and 19 of 20 mutants caught, survivors argued in doc/verification.rst | met |
| own checks: scan shift through the eight chains, four-state runs on both netlists (running clocks, stopped clocks, bypassed synchronizers), size report, spare check, each with its planted fault | 20 of 20 in each revision in run 032 (`make own-checks`, run by `make signoff`): scan shift, the six four-state runs, the size report (34,350 logic cells against the plan's 36,000) and the spare check pass, and each of their planted faults fails | met |

### Base revision (run 032)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.070 ns (func, slow, est_ready into u_chan_est.est_data[27]); typical +1.75, fast +2.68; shift +3.87 | met |
| hold at every corner, 0.05 ns uncertainty | +0.040 ns (fast), +0.102 (typical), +0.161 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns from the SW corner pin | 2.729 ns and 0.679 ns over every clk_core sink with the SRAM clock pins (`make clock-report`); 0.647 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 136.1 ps | met |
| port budgets | port registers within 0.374 ns of the mean, against 0.5 | met |
| static IR drop 3% per rail | 0.19% (2.32 mV) | met |
| DRC, LVS, antennas, electrical limits | all pass | met |
| logic cells under the locked ceiling of 64,000 | 34,350 logic cells, 8,799 flops, 55,910 placed cells | met |
| power on the workload, at most 49.9 mW at typical | 43.21 mW (clock 18.62, sequential 13.87, combinational 3.40, macros 7.32) | met |
| scan: eight chains, every chain flushing | 55 + 1,250 + 1,249 x 6 flops, 8,799 of 8,799 on the chains, every chain flushes (own scan-shift check in each revision) | met |

### Narrow revision (run 032)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base, pins as the base's | 2476.80 x 1621.62 um, 4,016,428 um2; `make REV=narrow compare-pins` passes | met |
| setup at slow, 0.25 ns uncertainty | +0.066 ns (func, u_chan_est.r_finger[2] into new_i[7]); typical +1.72, fast +2.64; shift +3.69 | met |
| hold at every corner | +0.041 ns (fast), +0.098 (typical), +0.131 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.534 ns and 0.539 ns over every sink (`make REV=narrow clock-report`), 0.513 ns over the registers (sign-off) | met |
| port budgets | port registers within 0.230 ns of the mean, against 0.5 | met |
| clock-pin slew, IR drop, DRC, LVS, antennas, electrical | 92.3 ps; 0.10% (1.21 mV); all pass | met |
| power on the workload | 43.15 mW | met |

### Compact revision (run 032)

| target | measured | verdict |
|---|---|---|
| die area at most 3,470,000 um2, between 1.5:1 and 1.7:1 | 2353.44 x 1474.20 um, 3,469,441 um2, 1.60:1 | met |
| setup at slow in func and shift, aim +0.05 ns | +0.113 ns (func, engine 1's window RAM read into capture[29]); typical +1.77, fast +2.68; shift +4.28 | met |
| hold at every corner | +0.039 ns (fast), +0.100 (typical), +0.106 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.721 ns and 0.565 ns over every sink with the SRAM clock pins (`make REV=compact clock-report`), SRAM clock pins from 2.167 to 2.645 ns; 0.538 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical, port budgets | 127.6 ps; port registers within 0.297 ns of the mean | met |
| static IR drop, DRC, LVS, antennas, electrical, frozen logic and pin order | 0.13% (1.61 mV); all pass | met |
| power_mw at most 49.9; aim at or below the base's | 38.95 mW against the base's 43.21 mW (clock 14.26 against 18.62) | met |
| routed utilization, wire and vias | 68.9% routed (base 57.3%); 3,715,904 um and 378,653 vias (base 3,479,909 um and 367,292) | given |

## RTL freeze and outlines

The RTL was frozen at 70d42ca. An RTL change needs a reason from a
report, a review or a failing test, written in its commit. Release 1.2's
tpc_hold change came in as a patch on release 1.1 and is now in rtl/
(ca94cf5), release 1.3's clock gates follow the power breakdown of run
020 (2f75e9c, f6bcc0a), release 1.5 mends four faults found at the
ports (9c85a1a, b6daefc, 5ff8cee, d06cdbf; doc/design_review.rst, V1 to
V9), and release 1.6 the sums and detections across a move of the period
counter (de561c4; W1 and W2). Release 1.2's metal-change scripts, its RTL patch and its two sign-off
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

signoff/pending is empty: the three sign-off runs of run 032 pass every
check, every target of the specification is met, and the own checks pass
20 of 20 in each revision. No item is open.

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
  1.6, as on release 1.5's) and are argued unobservable in
  doc/verification.rst.
- The clock skew over every sink is held inside 0.7 ns by the routed
  repair's clock floor, which delays the earliest register and SRAM clock
  pins toward the latest (flow/clock_floor.tcl), and the base reads 0.679
  ns, 21 ps inside the limit. An SRAM pin's buffer is placed on the pin and
  the legalizer moves it to the nearest free site, which on run 031's
  compact lay 79 um away in rows 60 to 88% full, so the pin came 0.03 ns
  later than the floor had estimated. In run 032 no SRAM pin came under the
  floor.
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
- Hold ends at +0.040 ns (base), +0.041 ns (narrow) and +0.039 ns
  (compact) at the fast corner; the routed repair aims at +0.04 ns, and the
  reroute of its changed nets takes part of that back. The base's
  clock-pin slew is 136.1 ps at the typical corner against 150.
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutants and the 20 planted faults (tpc_hold and the clock gates); the flow through global placement and the spare islands with its checks, for the base and the compact revision; the floorplan check on a mirrored window RAM and on a removed spare island, each of which must fail, on both; `signoff --early` on the base's placed database |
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
it reads once for each of the 20 faults, eight at a time. Check that room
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
