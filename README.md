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

*The routed and filled GDS of the base in run 013 (`make picture`): window
RAMs in the west column, engine datapaths in the middle, table RAMs in the
east column. runs/cpc_rx_narrow_routed.png shows the narrow revision, and
runs/cpc_rx_grid.png the base's supply straps, Metal5 in blue and TopMetal1
in red.*

**Both revisions are signed off, and this is release 1.0: commit 7b2cd64,
run 015.** Run 015, `RELEASE=1 make signoff` in a fresh clone of 7b2cd64
(runs/014_repeat.rst), built both revisions from synthesis to GDS and views,
and ended in **SIGNOFF PASS** for `signoff/cpc_rx.toml` (30 checks passed)
and `signoff/cpc_rx_narrow.toml` (31 checks passed, the frozen check against
the base among them), DRC and LVS clean, each held to the record of run 013
(18 of 18 figures). The release runs on that build (`signoff run ...
--release`) also ended in **SIGNOFF PASS** for both, with the same counts.
Every own script passed on both builds: the clock report, scan shift, the
four-state reset run on both netlists, the size report (each with its
planted fault), and the pin comparison of the two revisions (15 of 15
steps).

Run 015 rebuilt run 013's databases byte for byte (placed, tree, routed and
final, and the views but for the SPEF date line and the GDS byte order,
whose layouts KLayout found equal), so the figures below, which run 013 recorded in
`runs/signoff.csv` (`RECORD=1 RELEASE=1 make signoff` in a fresh clone built
through 981e322, runs/013_release.rst), are run 015's as well. Commits after
7b2cd64 change only documents and run records, and one comment in
flow/mirror.tcl.

## Targets

Figures are from run 013 (runs/013_release.rst); run 015 at 7b2cd64 rebuilt
the same databases and gave the same sign-off figures. Slow is 1.08 V and
125 C with 5% OCV, fast 1.32 V and -40 C.

### Base revision (runs 013 and 015)

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | +0.129 ns (func, slow); typical +1.75, fast +2.65; shift +3.81 | met |
| hold at every corner, 0.05 ns uncertainty | +0.041 ns (fast), +0.098 (typical), +0.153 (slow) | met |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | both modes timed at slow, typical and fast; crossings check passes | met |
| insertion delay <= 3.0 ns from the SW corner pin | 2.716 ns at the latest sink, extracted, slow (`make clock-report`) | met |
| skew <= 0.7 ns | 0.665 ns over every clk_core sink with the SRAM clock pins (`make clock-report`); 0.587 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 75.6 ps (sign-off) | met |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC from the mean clock arrival; port registers within 0.33 ns of the mean | met |
| pin edges, clock pin at the SW corner | `flow/check_floorplan.py` passes (CI) | met |
| outline about 1.6:1, starting utilization 50% | core 2560.32 x 1598.94 um (1.60), 51% at the floorplan, 56.4% routed | met |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer; Metal5 straps over the cells every 16 rows and over the SRAMs (runs/cpc_rx_grid.png) | met |
| static IR drop 3% per rail | 0.29% (3.50 mV), fed at the TopMetal1 crossings of a 200 um chip grid | met |
| DRC, LVS, antennas | DRC deck clean, LVS passes, no antenna violation | met |
| slew, capacitance, fanout limits, a buffer at every switching port | electrical check passes at every corner | met |
| power-control latency <= 16 cycles | 12 cycles in every bench run with a TPC command | met |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | met |
| about 32,000 cells (an estimate; the plan is corrected to about 36,000 at four engines, doc/plan.rst) | 35,767 logic cells, -0.6% against the corrected plan (`make size-report`); 55,418 placed cells with buffers, ties and hold cells | met against the corrected plan |
| scan: eight chains, flushed in simulation | 55 + 7 x 1,218 flops, every chain flushes (`make own-checks`) | met |
| no control output unknown after reset (Icarus, four-state) | none on the synthesized and the final netlist, est_valid and tpc_valid driven high | met |
| power on the workload | 55.5 mW at the typical corner | measured |

### Narrow revision (runs 013 and 015)

| target | measured | verdict |
|---|---|---|
| die area at most 24/25 of the base (4,017,175 um2) | 2476.80 x 1621.62 um, 4,016,428 um2 | met |
| same logic and pin order as the base (sign-off's frozen check) | logic and pin order unchanged | met |
| north, south and west pins in place, east pins in order at the same y | `make REV=narrow compare-pins` passes; it fails on a moved pin | met |
| setup at slow, 0.25 ns uncertainty | +0.022 ns (func); typical +1.85, fast +2.72; shift +4.11 | met |
| hold at every corner | +0.042 ns (fast), +0.087 (typical), +0.131 (slow) | met |
| insertion <= 3.0 ns, skew <= 0.7 ns | 2.725 ns; skew 0.541 ns over every sink with the SRAM clock pins (`make REV=narrow clock-report`), 0.501 ns over the registers (sign-off) | met |
| clock-pin slew <= 150 ps at typical | 68.9 ps | met |
| port budgets | port registers within 0.155 ns of the mean | met |
| static IR drop 3% per rail | 0.14% (1.62 mV) | met |
| DRC, LVS, antennas, electrical | all pass | met |
| scan shift, four-state run, size report | all own checks pass (10 of 10) | met |
| power on the workload | 56.0 mW at the typical corner, 58.8% of the core routed | measured |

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

- Thin margins: the narrow revision's setup is +0.022 ns at the slow corner,
  and the base's skew over every clk_core sink, SRAM clock pins included, is
  0.665 ns against the 0.7 ns limit (`make clock-report`). A rebuild that
  moves either could miss.
- Up to 7b2cd64 the clock tree step was not fully repeatable: from the same
  placed database it gave 8 base cells another orientation in some runs
  (the mirroring step's choice in a long session), and run 014, a fresh
  clone of d2a88a3 held to run 013's record, failed the base's record check
  on it (runs/014_repeat.rst). Mirroring now runs in a session of its own
  (flow/mirror.tcl), and run 015 rebuilt run 013's databases byte for byte.
  That is evidence from a few runs, not a proof that every later stage is
  repeatable; the routed stages gave the same bytes in runs 013, 014
  (narrow) and 015.
- Four mutants survive and are argued unobservable in doc/verification.rst;
  the four-state run still misses a lost reset on a flop that the running
  clocks load with zero during reset.
- flow/slew_buffers.tcl finds its nets by parsing the text of
  report_check_types; a line in another format is passed over, and the
  routed repair and sign-off's electrical check are then what catches a
  slew miss.
- flow/signoff.sh starts the release runs after the record runs whatever
  their result; a failed record run then shows as failed release runs too.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its checks; the floorplan check on a mirrored window RAM, which must fail; `signoff --early` on the placed database |
| `make signoff` | both revisions from synthesis to GDS and views, the whole `signoff run` of each in both modes at the slow, typical and fast corners, the clock script, the pin comparison and the own checks of each (`flow/signoff.sh`; `RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars) |
| `make place cts grt route eco final` | the base flow stage by stage; each stage runs again only when its inputs' content changed; `REV=narrow` builds the narrow revision in build/cpc_rx_narrow, `THREADS=N` sets the thread count |
| `make clock-report` | insertion and skew over every clock sink on the routed database's extracted parasitics at the slow corner, SRAM clock pins included (`clock-report-cts` on placement estimates after the tree) |
| `make own-checks` | scan shift through all eight chains, the four-state reset simulation on both netlists, the size report, and each of them on a planted fault |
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
