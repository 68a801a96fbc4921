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

*The routed and filled GDS of release 1.1's base in run 019 (`make
picture`), which release 1.2 changes in Metal1 to Metal3 alone: window
RAMs in the west column, engine datapaths in the middle, table RAMs in the
east column. runs/cpc_rx_narrow_routed.png shows the narrow revision,
runs/cpc_rx_spares.png the base's 90 spare-cell islands over its placed
cells, runs/cpc_rx_grid.png the base's supply straps, Metal5 in blue and
TopMetal1 in red, and runs/cpc_rx_eco_tpc_hold.png release 1.2's new wires
on the base in green, between islands 008 and 011, tpc_data[3] and the
south TPC pins (run 020, `make REV=eco eco-picture`).*

**This is release 1.2: commit 7daeda6, run 020.** Release 1.2 adds
tpc_hold, bit 8 of parameter register 1 (doc/interface.rst, SIR and TPC),
to release 1.1 in metal and via masks alone, on both revisions
(doc/plan.rst, Release 1.2; doc/integration.rst). The RTL change is a patch
(eco/tpc_hold.patch) that make applies to a copy, and the change is wired
from spare cells into release 1.1's final databases by a scripted stage
(`make REV=eco`, `make REV=narrow_eco`). Run 020, `RECORD=1 RELEASE=1 make
signoff` in a fresh clone of 7daeda6 (runs/020_release.rst), built both
revisions of release 1.1, found their final databases byte for byte those
of run 019 (runs/release_1_1.sha256), laid the change on each and ended in
**SIGNOFF PASS** for `signoff/cpc_rx_eco.toml` and
`signoff/cpc_rx_narrow_eco.toml` in the record runs (31 and 30 checks
passed, the record written) and in the release runs held to that record
(32 and 31 checks passed, 18 of 18 figures each). Their frozen check proves
against release 1.1 that no cell was added, removed, moved or resized and
that the pins, pin order, outline and every layer from Via3 up are
unchanged. A per-layer comparison of the GDS shows only Metal1, Metal2,
Metal3, Via1 and Via2 changed, with their fill. Every own check passed on
both revisions (24 of 24 steps, 20 of 20 own checks on each). Commits after
7daeda6 change documents, run records and runs/signoff.csv, and one
rewrite of flow/eco_tpc_hold.py (828f2ed, one procedure for the two new
flops) whose connected databases, net and cell lists are byte for byte run
020's on both revisions.

Release 1.1 is commit f839d98, run 019 (runs/017_release.rst), signed off
for both revisions with the spare islands; it stays buildable from its
commit, and run 020 rebuilt it. Release 1.0 is commit 7b2cd64, run 015
(runs/014_repeat.rst), without spare cells.

## Targets

Figures are from run 020 (runs/020_release.rst) and its record in
`runs/signoff.csv`. Slow is 1.08 V and 125 C with 5% OCV, fast 1.32 V and
-40 C.

### Release 1.2, the change in metal (run 020)

| target (the change) | measured | verdict |
|---|---|---|
| tpc_hold, register 1 bit 8: the hold code 01 in a slot without a detected burst that is not the first after a gap; zero after a core reset, kept by a status clear | the track and resets runs of the 1.2 bench pass on the RTL and on both final netlists (sign-off's bench and gate simulation); track fails on release 1.1's RTL; eleven faults of the new logic each fail the bench | met |
| with tpc_hold clear, release 1.1's behaviour | release 1.1's bench and cases pass unchanged on release 1.2's RTL | met |
| metal and via masks alone: no cell added, removed, moved or resized, fill included | frozen check against release 1.1's final database: base layers, pins, pin order and outline unchanged, 0 cells added, removed, resized or moved, both revisions | met |
| nothing above Metal3 changes (aim) | frozen check: Via3 to TopMetal2 unchanged; GDS XOR: only Metal1 to Metal3, Via1, Via2 and their fill differ, no front-end layer (`make masks`) | met |
| the change equals the resynthesized RTL | equivalence: 8,583 of 8,583 registers and 116 of 116 outputs proved, both revisions | met |
| setup at slow no worse than release 1.1 (+0.048 base, +0.127 narrow) | +0.04772 ns base (1.1: +0.04771), +0.12663 ns narrow (1.1: +0.12663) | met |
| the new flops on a scan chain | both on chain 1 (1,220 flops), every chain flushes (`make own-checks`) | met |
| spare cells from the nearest islands | 8 cells from islands 008 and 011 (base), 014 and 010 (narrow); spare check passes with the cells taken listed apart | met |

### Base revision, release 1.2 (run 020)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.048 ns (func, slow); typical +1.69, fast +2.64; shift +3.59 | met |
| hold at every corner, 0.05 ns uncertainty | +0.040 ns (fast), +0.072 (typical), +0.131 (slow) | met |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | both modes timed at slow, typical and fast; crossings check passes | met |
| insertion delay <= 3.0 ns from the SW corner pin | 2.655 ns at the latest sink, extracted, slow (`make REV=eco clock-report`) | met |
| skew <= 0.7 ns | 0.623 ns over every clk_core sink with the SRAM clock pins and the new flops (`make REV=eco clock-report`); 0.594 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 69.9 ps (sign-off) | met |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC from the mean clock arrival; port registers within 0.34 ns of the mean | met |
| pin edges, clock pin at the SW corner | unchanged from release 1.1 (frozen check); `flow/check_floorplan.py` passes (CI) | met |
| outline about 1.6:1, starting utilization 50% | core 2560.32 x 1598.94 um (1.60), 51% at the floorplan, 57.0% routed | met |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer; the grid is release 1.1's (runs/cpc_rx_grid.png) | met |
| static IR drop 3% per rail | 0.29% (3.50 mV), fed at the TopMetal1 crossings of a 200 um chip grid | met |
| DRC, LVS, antennas | DRC deck clean, LVS passes, no antenna violation | met |
| slew, capacitance, fanout limits, a buffer at every switching port | electrical check passes at every corner | met |
| power-control latency <= 16 cycles | 12 cycles in every bench run with a TPC command | met |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | met |
| about 32,000 cells (an estimate; the plan is corrected to about 36,000 at four engines, doc/plan.rst) | 35,779 logic cells in the resynthesized 1.2 RTL; 56,974 placed cells with buffers, ties, hold cells and 1,530 spare cells, as in release 1.1 | met against the corrected plan |
| scan: eight chains, flushed in simulation | 55 + 1,220 + 6 x 1,218 flops, every chain flushes (`make own-checks`); 178 spare flops on no chain | met |
| no control output unknown after reset (Icarus, four-state) | none on the synthesized and the final netlist, with running clocks, with the clocks stopped during reset and with the synchronizers bypassed | met |
| power on the workload | 55.5 mW at the typical corner | measured |

### Narrow revision, release 1.2 (run 020)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base (4,017,175 um2) | 2476.80 x 1621.62 um, 4,016,428 um2 | met |
| north, south and west pins in place, east pins in order at the same y | release 1.1's pins unchanged (frozen check); run 019 compared them with the base's | met |
| setup at slow, 0.25 ns uncertainty | +0.127 ns (func); typical +1.74, fast +2.66; shift +3.98 | met |
| hold at every corner | +0.043 ns (fast), +0.077 (typical), +0.109 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.776 ns; skew 0.555 ns over every sink with the SRAM clock pins and the new flops (`make REV=narrow_eco clock-report`), 0.529 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 69.0 ps | met |
| port budgets | port registers within 0.208 ns of the mean | met |
| static IR drop 3% per rail | 0.21% (2.52 mV) | met |
| DRC, LVS, antennas, electrical | all pass | met |
| scan shift, four-state runs, spare check, size report | all own checks pass (20 of 20) | met |
| power on the workload | 56.1 mW at the typical corner, 59.4% of the core routed | measured |

Release 1.1's figures (run 019, runs/017_release.rst) are the same as
these except where the change reaches: its chain 1 held 1,218 flops and
its 180 spare flops were all off the chains. Release 1.1 aimed at +0.05 ns
of setup at the slow corner and at most 0.65 ns of skew over every
clk_core sink in both revisions. The base's setup is 2 ps short of that
aim in both releases (see What is open).

## RTL freeze and outlines

The RTL is frozen at 70d42ca, the last commit that changed `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. `rtl/` holds release 1.1's RTL, and release
1.2's change to it is eco/tpc_hold.patch. The narrow revision starts from the base's
netlist as stitched after global placement, without synthesis: it reads
the base's placed database, removes the base's placement buffers and places
the rest again.

| revision | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | 2560.32 x 1598.94 |
| narrow | 2476.80 x 1621.62 | 4,016,428 | 2456.64 x 1598.94 |

## What is open

Nothing stands in signoff/pending. These are the known weaknesses:

- The base's setup slack stays at +0.048 ns, 2 ps short of release 1.1's
  aim of +0.05 ns. Its worst path runs from the ctl_valid input into the
  enable of a clock gate in u_ctl_decode (u_word_gate_3), whose enable net
  runs 844 um from the NOR3 that drives it, and the gate's clock arrives
  ahead of the registers' mean, from which the 3.7 ns controller budget
  counts. Release 1.2 could only reach it in metal, and the change does
  not touch it.
- The metal route of release 1.2 also routes again, on Metal1 to Metal3,
  the held nets that the new wires ran into: on the base three design
  nets and four tie nets of island 011, on the narrow revision one design
  net and four tie nets. It stops where such a net has wires above
  Metal3, which did not happen here. The router ended one branch on the
  base and two on the narrow revision inside a shape of their nets, and
  the splice joins such ends with a short path within metal already
  there, since extraction joins a wire's paths only at shared points.
- The new flops land on scan chain 1, which holds 1,220 flops against
  1,218 on chains 2 to 7, so release 1.1's test patterns do not apply to
  release 1.2.
- The spare cells are 2.7% (base) and 2.5% (narrow) of the placed cells,
  above the usual 1 to 2%, because the reach of 150 um with the keep-outs,
  not the cell count, sets the number of islands. Port registers in the
  lanes beside the macro columns lie up to 172 um from an island. The
  untaken spare flops are on no scan chain, and two base islands have no
  scan-enable net with a free load within 150 um (review row S9). Each
  revision lays its own islands, so release 1.2 took islands 008 and 011
  on the base and 014 and 010 on the narrow revision. The channels between
  face-to-face SRAMs hold islands in their middles (doc/plan.rst, Spare
  cells).
- Four mutants survive and are argued unobservable in doc/verification.rst.
  Sign-off's draw of mutants falls on none of the new lines, so the new
  logic is held by eleven planted faults instead (eco/faults), each of
  which fails the bench in every sign-off run of cpc_rx_eco, CI's
  included.
- The four-state run with the reset synchronizers bypassed (`make
  xcheck-bypass`) runs only the 512 cycles after the release. Starting
  every flop at one does not catch a lost reset one flop deeper, since the
  synchronizers' two edges overwrite any start value (doc/verification.rst).
- The flow's own routed report times the estimate-bus input port paths
  (est_ready) against its SDC's port budgets, which put them tighter than
  sign-off does (make worst-paths, runs/017_release.rst).
- The streamed GDS is not the same file from one run to the next (dates,
  and the order of the fill shapes from parallel workers), so the digests
  of release 1.1 cover its database, DEF and netlist, and the GDS is
  compared layer by layer.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; release 1.2's patched sources, with their bench, coverage and the eleven faults of the new logic; the flow through global placement and the spare islands with its checks; the floorplan check on a mirrored window RAM and on a removed spare island, each of which must fail; `signoff --early` on the placed database |
| `make signoff` | release 1.1's two revisions from synthesis to their final databases, held to run 019's digests; release 1.2 laid on each in metal, with GDS and views; the whole `signoff run` of both 1.2 configurations in both modes at the slow, typical and fast corners, the mask comparison, the clock script and the own checks of each (`flow/signoff.sh`; `RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars) |
| `make place cts grt route eco final` | the base flow stage by stage; each stage runs again only when its inputs' content changed; `REV=narrow` builds the narrow revision in build/cpc_rx_narrow, `THREADS=N` sets the thread count |
| `make REV=eco final views` | release 1.2 on the base: the patched sources (`eco-src`) and their synthesis, the spare cells wired in (`eco-connect`), the metal route, extraction, final files, GDS and views in build/cpc_rx_eco; `REV=narrow_eco` the same on the narrow revision |
| `make REV=eco masks eco-paths eco-picture` | the per-layer XOR of release 1.1's and 1.2's GDS (`masks-fault` must fail), the slack of the paths through the cells taken, and a picture of the change |
| `make clock-report` | insertion and skew over every clock sink on the routed database's extracted parasitics at the slow corner, SRAM clock pins included (`clock-report-cts` on placement estimates after the tree) |
| `make own-checks` | scan shift through all eight chains, the four-state reset simulation on both netlists with running clocks, with stopped clocks and with the synchronizers bypassed, the spare check on the final database, the size report, and each of them on a planted fault |
| `make spare-check` | the spare islands of the final database held to their contents, ties, places, keep-outs and reach, with a metal change's cells taken listed apart; writes reports/spare_islands.csv |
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
- doc/design_review.rst: the review findings of the plans, release 1.2's included, and what covers them
- doc/verification.rst: the reference model, the bench runs and the own checks
- doc/integration.rst: notes for the chip team, for both revisions
- runs/: the runs table and a record of each run
