# cpc_rx

cpc_rx is the gated-DPCCH uplink receiver of one sector of a WCDMA NodeB
channel-element chip, in IHP SG13G2 at 122.88 MHz. It writes two antennas of
half-chip samples into a 512-chip window, despreads up to 16 bursting users
(128 virtual fingers) on four time-shared engines against their long
scrambling codes, tracks their path delays across DTX gaps, and sends channel
estimates and combined DPCCH symbols east on a 96-bit bus and one TPC command
per user and slot south. The block is flat: about 33,500 logic cells and
eleven SRAMs. It comes in two routed revisions of the same frozen netlist:
the base outline and a narrow one that gives a strip of the east side to
the E-DCH demodulator.

![routed cpc_rx](runs/cpc_rx_routed.png)

*The routed and filled GDS of release 1.3's base in run 022 (`make
picture`): window RAMs in the west column, engine datapaths in the middle,
table RAMs in the east column. runs/cpc_rx_narrow_routed.png shows the
narrow revision, runs/cpc_rx_spares.png release 1.1's spare-cell islands
over its placed cells, runs/cpc_rx_grid.png the supply straps, Metal5 in
blue and TopMetal1 in red, and runs/cpc_rx_eco_tpc_hold.png release 1.2's
change in metal.*

**This is release 1.3: commit b346af9, run 022.** Release 1.3 is a
full-layer revision of release 1.2 that takes a quarter of the block's
power out on the workload, in both outlines, with the function and the
ports' behaviour of release 1.2 (doc/plan.rst, Release 1.3: power;
runs/021_power.rst). Release 1.2's tpc_hold change is now part of rtl/.
Run 022, `RECORD=1 RELEASE=1 make signoff` in a fresh clone of
b346af9, built both revisions from synthesis and ended in **SIGNOFF
PASS** for `signoff/cpc_rx.toml` and `signoff/cpc_rx_narrow.toml` in the
record runs (30 checks each) and in the release runs held to that record
(31 checks each, 18 of 18 recorded figures within their bounds). `make
signoff` ended with 17 of its 19 steps passed: of the own checks, 19 of 20
passed on each revision. The spare check failed there on release 1.3's new
root buffer beside the clock pin, which stands in a corner where no island
may (304.5 um from the nearest on the base). Its rule now leaves the clock tree's buffers out
of the reach (96bddb5, doc/plan.rst, Spare cells), and the spare check of
96bddb5 passes on run 022's final databases of both revisions, as its
planted fault still fails. Commits after b346af9 change that check,
documents and records, and two merges of repeated code in the clock
scripts (926f88e, 2e26de5). With them the tree stage of both revisions and
the routed repair gave databases byte for byte run 022's (the narrow
revision's routed repair was run again with 2e26de5 only).

| power on the workload, typical corner (sign-off) | release 1.2 (run 020) | release 1.3 (run 022) | change |
|---|---|---|---|
| base | 55.52 mW | 41.89 mW | -24.5% |
| narrow | 56.14 mW | 41.69 mW | -25.7% |

The savings come from clock gates on 1,498 flops that load seldom, in
the scheduler, burst detection, SIR and TPC, the estimator and the window
writer (38 gates, whose enables are the registers' old load conditions),
and from the clock tree those flops no longer toggle. The flow gained a
root buffer at the clock pin, SRAM clock pins held inside the skew window,
and a step of the routed repair that puts clock gates back into that
window.

Earlier releases stay buildable from their commits, each with its own
`make signoff`, and were signed off against the limits of their time:
without the power goal and with the bench not yet locked.

| release | commit | run | record | what it is |
|---|---|---|---|---|
| 1.2 | 7daeda6 | 020 | runs/020_release.rst | tpc_hold in metal and via masks on release 1.1, both revisions |
| 1.1 | f839d98 | 019 | runs/017_release.rst | spare-cell islands |
| 1.0 | 7b2cd64 | 015 | runs/014_repeat.rst | the first signed-off block, both revisions |

## Targets

Figures are from run 022 (runs/021_power.rst) and its record in
`runs/signoff.csv`. Slow is 1.08 V and 125 C with 5% OCV, fast 1.32 V and
-40 C.

### Release 1.3, power (run 022)

| target | measured | verdict |
|---|---|---|
| power_mw at most 49.9 on the workload at the typical corner, both revisions | 41.89 mW base, 41.69 mW narrow | met |
| function and ports as release 1.2 | the locked bench and cases pass on the RTL and on both final netlists (sign-off's bench and gate simulation) | met |
| each kind of new clock gate with a stuck-enable fault that fails the bench | 9 faults on five kinds of gate, each fails the bench (sign-off's faults check, CI too), with the 11 tpc_hold faults | met |
| equivalence of each final netlist to the RTL | 8,583 of 8,583 registers and 116 of 116 outputs, both revisions | met |
| setup at slow of at least +0.05 ns (aim) | +0.128 ns base, +0.099 ns narrow | met |

### Base revision, release 1.3 (run 022)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.128 ns (func, slow); typical +1.83, fast +2.71; shift +3.96 | met |
| hold at every corner, 0.05 ns uncertainty | +0.043 ns (fast), +0.085 (typical), +0.120 (slow) | met |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | both modes timed at slow, typical and fast; crossings check passes | met |
| insertion delay <= 3.0 ns from the SW corner pin | 2.823 ns at the latest sink, extracted, slow (`make clock-report`) | met |
| skew <= 0.7 ns | 0.636 ns over every clk_core sink with the SRAM clock pins (`make clock-report`); 0.606 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 86.4 ps (sign-off) | met |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC from the mean clock arrival; port registers within 0.38 ns of the mean | met |
| pin edges, clock pin at the SW corner | pins as in release 1.2; `flow/check_floorplan.py` passes (CI) | met |
| outline about 1.6:1, starting utilization 50% | the frozen outline, core 2560.32 x 1598.94 um (1.60), 49.6% at the floorplan, 56.7% routed | met |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer; the grid of release 1.1 (runs/cpc_rx_grid.png) | met |
| static IR drop 3% per rail | 0.20% (2.39 mV), fed at the TopMetal1 crossings of a 200 um chip grid | met |
| DRC, LVS, antennas | DRC deck clean, LVS passes, no antenna violation | met |
| slew, capacitance, fanout limits, a buffer at every switching port | electrical check passes at every corner | met |
| power-control latency <= 16 cycles | 12 cycles in every bench run with a TPC command | met |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | met |
| logic cells under the locked ceiling of 64,000 | 33,521 logic cells; 54,698 placed cells with buffers, ties, hold cells and 1,479 spare cells | met |
| scan: eight chains, flushed in simulation | 55 + 1,219 + 1,218 + 1,218 + 1,219 + 3 x 1,218 flops, every chain flushes (`make own-checks`); 174 spare flops on no chain | met |
| no control output unknown after reset (Icarus, four-state) | none on the synthesized and the final netlist, with running clocks, with the clocks stopped during reset and with the synchronizers bypassed, each over the whole stimulus | met |
| spare islands and their check | 87 islands; the spare check of 96bddb5 passes on run 022's database, farthest logic cell 171.1 um from an island (lane limit 175 um) | met |
| power on the workload | 41.89 mW at the typical corner (clock 18.21, sequential 12.83, combinational 3.53, macros 7.32) | met (at most 49.9) |

### Narrow revision, release 1.3 (run 022)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base (4,017,175 um2) | 2476.80 x 1621.62 um, 4,016,428 um2 | met |
| north, south and west pins in place, east pins in order at the same y | the narrow pin file against the base's (`make REV=narrow compare-pins`, whose planted fault fails) | met |
| setup at slow, 0.25 ns uncertainty | +0.099 ns (func); typical +1.73, fast +2.66; shift +3.93 | met |
| hold at every corner | +0.034 ns (fast), +0.119 (typical), +0.176 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.633 ns; skew 0.634 ns over every sink with the SRAM clock pins (`make REV=narrow clock-report`), 0.604 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 78.0 ps | met |
| port budgets | port registers within 0.25 ns of the mean | met |
| static IR drop 3% per rail | 0.16% (1.97 mV) | met |
| DRC, LVS, antennas, electrical | all pass | met |
| logic equivalent to the base's netlist | frozen check passes, equivalence 8,583 of 8,583 registers | met |
| scan shift, four-state runs, spare check, size report | 19 of 20 own checks pass in run 022; the spare check passes at 96bddb5 on run 022's database (84 islands, farthest logic cell 166.4 um from an island) | met |
| power on the workload | 41.69 mW at the typical corner (clock 18.07, sequential 12.80, combinational 3.51, macros 7.32), 59.1% of the core routed | met (at most 49.9) |

## RTL freeze and outlines

The RTL was frozen at 70d42ca. An RTL change needs a reason from a
report, a review or a failing test, written in its commit. Release 1.2's
tpc_hold change came in as a patch on release 1.1 and is now in rtl/
(ca94cf5), and release 1.3's clock gates follow the power breakdown of run
020 (2f75e9c, f6bcc0a). The outline is the one frozen at release 1.0. The
narrow revision starts from the base's netlist as stitched after global
placement, without synthesis: it reads the base's placed database, removes
the base's placement buffers and places the rest again.

| revision | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| base | 2580.48 x 1621.62 | 4,184,558 | 2560.32 x 1598.94 |
| narrow | 2476.80 x 1621.62 | 4,016,428 | 2456.64 x 1598.94 |

## What is open

Nothing stands in signoff/pending. These are the known weaknesses:

- est_data (96 flops) and slot0_data (64 flops) stay on the free clock,
  since their enables come from the est_ready input and from the end of
  the scheduler's evaluation chain (review rows P4 and P5), and so do the
  scheduler's active users and shadow entry (254 flops), whose gates left
  them 0.4 ns late in the east column of the tree. The top's result
  registers (178 flops) load every cycle. Together these hold about 4 mW
  that a later release could take.
- Release 1.2's worst path, ctl_valid into the enable of a word gate in
  u_ctl_decode, was not fixed at its cause: the tree builder still moves
  every clock gate beside its registers, away from the decode that drives
  its enable. Placing the controller's gates beside their decode after the
  tree gave 1.335 ns of skew at the tree stage, since their registers then
  arrived 0.4 ns late. The setup aim is met without it (+0.128 ns on the
  base, whose worst path is now est_ready into est_data; +0.099 ns on the
  narrow revision, whose worst path is ctl_valid into u_word_gate_1).
- Several new gates have only a stuck-at-0 fault: the window write
  register loads the same held word again when its gate is stuck open, and
  the estimator's and TPC pipeline's step registers are read only in the
  step after they load, so no bench run can see a stuck-at-1 enable there
  (doc/verification.rst).
- Routing widened the base's skew from 0.502 ns at the tree stage to
  0.719 ns in run 021, so the routed repair now moves or delays clock
  gates whose registers fall outside the window (flow/clock_balance.tcl).
  It only uses tree nets within 250 um, since a reroute of a net 491 um
  away kept 15 shorts to the Metal5 straps; where no such net has room it
  can only add buffers in front of an early gate.
- The spare cells are 2.7% (base) and 2.6% (narrow) of the placed cells,
  above the usual 1 to 2%, because the reach of 150 um with the keep-outs,
  not the cell count, sets the number of islands: 75 cover the base's
  cells, and the limit of 900 cells an island adds 12 (doc/plan.rst, Spare
  cells). The untaken spare flops are on no scan chain, and the lanes
  beside the macro columns hold port registers up to about 170 um from an
  island.
- Four mutants survive, as in release 1.2, and are argued unobservable in
  doc/verification.rst. Sign-off's draw caught the three mutants that fell
  on the new gate enables.
- The own power estimate reads about 2% under sign-off at the tree stage
  (41.07 against 41.88 mW in run 021) and 0.5% under it on a routed
  database with its extraction (runs/021_power.rst).
- The specification gives est_ready no input budget, and the locked limits
  hold it to the estimate bus's 2.9 ns, which the SDC follows
  (doc/plan.rst, Clocks and modes). Release 1.2's README said the flow timed
  those paths tighter than sign-off, which was wrong: both read them
  within 1 ps.
- Sign-off's faults check copies the project with its build folder into
  /var/tmp once for each fault, eight at a time, so a full build needs
  about 40 GB free there; run 021's base lost 16 of its 20 faults to a full
  disk.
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
- doc/plan.rst: how the block is built, with its sizes and margins, and the narrow revision
- doc/design_review.rst: the review findings of the plans, releases 1.2 and 1.3 included, and what covers them
- doc/verification.rst: the reference model, the bench runs and the own checks
- doc/integration.rst: notes for the chip team, for both revisions
- runs/: the runs table and a record of each run
