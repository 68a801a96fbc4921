# cpc_rx

cpc_rx is the gated-DPCCH uplink receiver of one sector of a WCDMA NodeB
channel-element chip, in IHP SG13G2 at 122.88 MHz. It writes two antennas of
half-chip samples into a 512-chip window, despreads up to 16 bursting users
(128 virtual fingers) on four time-shared engines against their long
scrambling codes, tracks their path delays across DTX gaps, and sends channel
estimates and combined DPCCH symbols east on a 96-bit bus and one TPC command
per user and slot south. The block is flat: about 36,000 logic cells and
eleven SRAMs. It comes in two routed revisions of the same frozen netlist:
the base outline and a narrow one that gives a strip of the east side to
the E-DCH demodulator.

![routed cpc_rx](runs/cpc_rx_routed.png)

*The routed and filled GDS of the base in run 019 (`make picture`): window
RAMs in the west column, engine datapaths in the middle, table RAMs in the
east column. runs/cpc_rx_narrow_routed.png shows the narrow revision,
runs/cpc_rx_spares.png the base's 90 spare-cell islands over its placed
cells, and runs/cpc_rx_grid.png the base's supply straps, Metal5 in blue and
TopMetal1 in red.*

**Both revisions are signed off, and this is release 1.1: commit f839d98,
run 019.** Release 1.1 adds islands of spare cells for changes in metal
only to both revisions (doc/plan.rst, Spare cells; doc/integration.rst).
Run 019, `RECORD=1 RELEASE=1 make signoff` in a fresh clone of f839d98
(runs/017_release.rst), built both revisions from synthesis to GDS and
views and ended in **SIGNOFF PASS** for `signoff/cpc_rx.toml` and
`signoff/cpc_rx_narrow.toml` (the frozen check against the base among the
narrow revision's), DRC and LVS clean, in the record runs (29 and 30 checks
passed, the record written) and in the release runs held to that record
(30 and 31 checks passed, 18 of 18 figures each). Every own script
passed on both revisions: the clock report, scan shift, the four-state reset
run with running and with stopped clocks on both netlists, the spare check,
the size report (each with its planted fault), and the pin comparison of the
two revisions (17 of 17 steps).

Commits after f839d98 change only documents, run records and the layout
pictures. Release 1.0 (commit 7b2cd64, run 015, runs/014_repeat.rst) has no
spare cells; it stays buildable from its commit.

## Targets

Figures are from run 019 (runs/017_release.rst) and its record in
`runs/signoff.csv`. Slow is 1.08 V and 125 C with 5% OCV, fast 1.32 V and
-40 C.

### Base revision (run 019)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.048 ns (func, slow); typical +1.69, fast +2.64; shift +3.59 | met |
| hold at every corner, 0.05 ns uncertainty | +0.040 ns (fast), +0.072 (typical), +0.131 (slow) | met |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | both modes timed at slow, typical and fast; crossings check passes | met |
| insertion delay <= 3.0 ns from the SW corner pin | 2.655 ns at the latest sink, extracted, slow (`make clock-report`) | met |
| skew <= 0.7 ns | 0.623 ns over every clk_core sink with the SRAM clock pins (`make clock-report`); 0.594 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 69.9 ps (sign-off) | met |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC from the mean clock arrival; port registers within 0.34 ns of the mean | met |
| pin edges, clock pin at the SW corner | `flow/check_floorplan.py` passes (CI) | met |
| outline about 1.6:1, starting utilization 50% | core 2560.32 x 1598.94 um (1.60), 51% at the floorplan, 57.0% routed | met |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer; Metal5 straps over the cells every 16 rows and over the SRAMs (runs/cpc_rx_grid.png) | met |
| static IR drop 3% per rail | 0.29% (3.50 mV), fed at the TopMetal1 crossings of a 200 um chip grid | met |
| DRC, LVS, antennas | DRC deck clean, LVS passes, no antenna violation | met |
| slew, capacitance, fanout limits, a buffer at every switching port | electrical check passes at every corner | met |
| power-control latency <= 16 cycles | 12 cycles in every bench run with a TPC command | met |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | met |
| about 32,000 cells (an estimate; the plan is corrected to about 36,000 at four engines, doc/plan.rst) | 35,767 logic cells, -0.6% against the corrected plan (`make size-report`); 56,974 placed cells with buffers, ties, hold cells and 1,530 spare cells | met against the corrected plan |
| scan: eight chains, flushed in simulation | 55 + 7 x 1,218 flops, every chain flushes (`make own-checks`); the 180 spare flops are on no chain | met |
| no control output unknown after reset (Icarus, four-state) | none on the synthesized and the final netlist, with running clocks and with the clocks stopped during reset | met |
| power on the workload | 55.5 mW at the typical corner | measured |

### Narrow revision (run 019)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base (4,017,175 um2) | 2476.80 x 1621.62 um, 4,016,428 um2 | met |
| same logic and pin order as the base (sign-off's frozen check) | logic and pin order unchanged | met |
| north, south and west pins in place, east pins in order at the same y | `make REV=narrow compare-pins` passes; it fails on a moved pin | met |
| setup at slow, 0.25 ns uncertainty | +0.127 ns (func); typical +1.74, fast +2.66; shift +3.98 | met |
| hold at every corner | +0.043 ns (fast), +0.077 (typical), +0.109 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.776 ns; skew 0.555 ns over every sink with the SRAM clock pins (`make REV=narrow clock-report`), 0.529 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 69.0 ps | met |
| port budgets | port registers within 0.208 ns of the mean | met |
| static IR drop 3% per rail | 0.21% (2.52 mV) | met |
| DRC, LVS, antennas, electrical | all pass | met |
| scan shift, four-state runs, spare check, size report | all own checks pass (16 of 16) | met |
| power on the workload | 56.1 mW at the typical corner, 59.4% of the core routed | measured |

Release 1.1 aimed at +0.05 ns of setup at the slow corner and at most
0.65 ns of skew over every clk_core sink in both revisions, against +0.022
ns on the narrow revision and 0.665 ns on the base in release 1.0. Run 019
gives +0.048 ns (base) and +0.127 ns (narrow) of setup, and 0.623 and 0.555
ns of skew. The base's setup is 2 ps short of the aim. Its worst path runs
from the ctl_valid input into the enable of a clock gate in u_ctl_decode
(u_word_gate_3), whose enable net (u_ctl_decode.config_word[2]) runs 844
um from the NOR3 that drives it, 1.7 ns with that gate at the slow corner.
The gate's clock also arrives ahead of the registers' mean, from which the
3.7 ns controller port budget counts. The routed repair, which aims at
+0.08 ns on the flow's own timing, left the path at +0.05 ns there.

## RTL freeze and outlines

The RTL is frozen at 70d42ca, the last commit that changed `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The narrow revision starts from the base's
netlist as stitched after global placement, without synthesis: it reads
the base's placed database, removes the base's placement buffers and places
the rest again.

| revision | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | 2560.32 x 1598.94 |
| narrow | 2476.80 x 1621.62 | 4,016,428 | 2456.64 x 1598.94 |

## What is open

Nothing stands in signoff/pending. These are the known weaknesses:

- Repeatability rests on a few runs. Run 019 is one build of the release
  commit; runs 013, 014 (narrow) and 015 rebuilt release 1.0 byte for byte,
  and run 019 gave the placed and tree databases of run 018 (runs/017_release.rst).
- The spare cells are 2.7% (base) and 2.5% (narrow) of the placed cells,
  above the usual 1 to 2%, because the reach of 150 um with the keep-outs, not the cell count,
  sets the number of islands. Port registers in the 40 and 50 um lanes
  beside the macro columns lie up to 172 um from an island, since no island
  fits beside a macro there. The spare flops are on no scan chain, and two
  base islands have no scan-enable net with a free load within 150 um (review
  row S9). Each revision lays its own islands, so a metal fix made in both
  takes different island numbers in each. The channels between
  face-to-face SRAMs hold registers that need a spare too, so islands stand
  in the channels' middles, 30 um or more from the pin edges, not outside
  the channels altogether (doc/plan.rst, Spare cells).
- Four mutants survive and are argued unobservable in doc/verification.rst.
  The four-state run with the clocks stopped still misses a lost reset one
  flop deeper, on a flop that a reset flop loads while the reset
  synchronizers hold the core in reset for their two clock edges after the
  release.
- flow/slew_buffers.tcl and flow/cap_buffers.tcl each read OpenSTA's report
  text, strictly and held to its violator count, and share that reader as
  near copies. The capacitance buffers have met one net in a whole run (run
  018 and 019's narrow revision, est_data[0]).
- The flow's own routed report times the estimate-bus input port paths
  (est_ready) against its SDC's port budgets, which put them tighter than
  sign-off does (make worst-paths, runs/017_release.rst).
- flow/mirror.tcl calls global_connect again, and the Makefile's two
  mirroring recipes are near copies; both were left as in release 1.0.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through global placement and the spare islands with its checks; the floorplan check on a mirrored window RAM and on a removed spare island, each of which must fail; `signoff --early` on the placed database |
| `make signoff` | both revisions from synthesis to GDS and views, the whole `signoff run` of each in both modes at the slow, typical and fast corners, the clock script, the pin comparison and the own checks of each (`flow/signoff.sh`; `RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars) |
| `make place cts grt route eco final` | the base flow stage by stage; each stage runs again only when its inputs' content changed; `REV=narrow` builds the narrow revision in build/cpc_rx_narrow, `THREADS=N` sets the thread count |
| `make clock-report` | insertion and skew over every clock sink on the routed database's extracted parasitics at the slow corner, SRAM clock pins included (`clock-report-cts` on placement estimates after the tree) |
| `make own-checks` | scan shift through all eight chains, the four-state reset simulation on both netlists with running and with stopped clocks, the spare check on the final database, the size report, and each of them on a planted fault |
| `make spare-check` | the spare islands of the final database held to their contents, ties, places, keep-outs and reach; writes build/cpc_rx/reports/spare_islands.csv |
| `make worst-paths` | the three worst setup paths at slow and hold paths at fast on the view parasitics, with the cells of the worst (run by `make signoff`) |
| `make buffer-faults` | the routed repair's slew and capacitance buffers on planted faults in their reports, each of which must stop them |
| `make REV=narrow compare-pins compare-pins-fault` | the narrow pin file against the base's, and the same on a moved pin, which must fail |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, SPEF and Liberty at slow, typical and fast, standalone SDC of both modes, pin file |
| `make layer-rc` | refits flow/settings/layer_rc.tcl to the routed database's extraction |
| `make picture` | the layout picture from the GDS |
| `make cases` | regenerates tests/cases/ from the reference model |

`.ci/run` installs what the scripts use and calls `make ci`.

## Documents

- doc/interface.rst: everything seen at the ports, with the schedule behind it
- doc/plan.rst: how the block is built, with its sizes and margins, and the narrow revision
- doc/design_review.rst: the review findings of both plans and what covers them
- doc/verification.rst: the reference model, the bench runs and the own checks
- doc/integration.rst: notes for the chip team, for both revisions
- runs/: the runs table and a record of each run
