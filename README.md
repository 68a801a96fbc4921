# cpc_rx

cpc_rx is the gated-DPCCH uplink receiver of one sector of a WCDMA NodeB
channel-element chip, in IHP SG13G2 at 122.88 MHz. It writes two antennas of
half-chip samples into a 512-chip window, despreads up to 16 bursting users
(128 virtual fingers) on four time-shared engines against their long
scrambling codes, tracks their path delays across DTX gaps, and sends channel
estimates and combined DPCCH symbols east on a 96-bit bus and one TPC command
per user and slot south. The block is flat: about 36,000 logic cells and
eleven SRAMs.

![routed cpc_rx](runs/cpc_rx_routed.png)

*The routed and filled GDS of run 008b (`make picture`; run 008d gives the same database): window RAMs in
the west column, engine datapaths in the middle, table RAMs in the east
column.*

The block is **not signed off**. `make signoff` builds it from a clean
checkout to GDS and runs the whole sign-off; its last run (008d, commit
d3f3aa1) ended in **SIGNOFF FAIL**: 26 checks passed, and slack, clocks
and electrical failed. Run 008d recorded its figures in `runs/signoff.csv`.
With the pending rows written after it, `signoff run --only
slack,clocks,electrical` on run 008d's build reads all three as open, so the
whole run would end in SIGNOFF OPEN, which is not a sign-off either. Every miss stands in `signoff/pending`
with its figure. The sign-off timing is flat, since the block is one level.

## Targets

Figures are from run 008d (commit d3f3aa1, `make signoff` in a fresh clone),
which reproduced run 008b (7f3a1f2, the same flow) figure for figure. After
it, eef1484 simplified the gate clock script and dropped the routed
repair's closing report; a clock tree on 008d's placement with the new
script gave the same moves, insertion and skew, but no whole run was made
on it. Slow is 1.08 V and 125 C with 5% OCV, fast
1.32 V and -40 C.

| target (specification) | measured | verdict |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), setup at slow with 0.25 ns uncertainty | -0.083 ns on 2 of 17,980 endpoints (func); shift +3.41 ns | missed |
| hold at fast and every corner, 0.05 ns uncertainty | +0.057 ns (func, fast) | met |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | both modes timed at slow, typical and fast; crossings check passes | met |
| insertion delay <= 3.0 ns from the SW corner pin | 2.712 ns over every sink, SRAM clock pins included (`make clock-report`) | met |
| skew <= 0.7 ns | 0.756 ns over every sink with the SRAM clock pins (`make clock-report`); 0.696 ns over the registers (signoff) | missed |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC from the mean clock arrival; port registers within 0.43 ns of the mean | met |
| pin edges, clock pin at the SW corner | `flow/check_floorplan.py` passes (CI) | met |
| outline about 1.6:1, starting utilization 50% | core 2560.32 x 1598.94 um (1.60), 51% placed, 55.8% after the tree and repair | met |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer; Metal5 straps only over the SRAMs | grid partly |
| static IR drop 3% per rail | 0.30% (3.57 mV), fed at the TopMetal1 crossings of a 200 um chip grid | met |
| DRC, LVS, antennas | DRC deck clean, LVS passes, no antenna violation | met |
| power-control latency <= 16 cycles | 12 cycles in every run with a TPC command | met |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | met |
| about 32,000 cells | 35,767 logic cells (11.8% over, `make size-report`); 54,374 placed cells with buffers, ties and hold cells | missed |
| slew, capacitance, fanout limits | SRAM input slews after hold cells, SRAM output loads, 143 ports without a buffer | missed |
| scan: eight chains, flushed in simulation | 55 + 7 x 1,218 flops, every chain flushes (`make own-checks`) | met |
| no control output unknown after reset (Icarus, four-state) | none on the synthesized and the final netlist | met |
| power on the workload | 54.6 mW at the typical corner | measured |
| second routed database in the narrower outline | not started | open |

## RTL freeze

The RTL is frozen at 70d42ca, the last commit that changed `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The frozen outline:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 2580.48 | 1621.62 | 4,184,558 |
| core | 2560.32 | 1598.94 | 4,093,798 |

## What is open

- The sign-off misses above, each in `signoff/pending` with its figure and
  cause: setup at the slow corner (-0.083 ns, two endpoints), clock slew at
  typical on five pins, the electrical limits after the routed repair, and
  our own clock skew and size report. The next closure runs should buffer
  the SRAM data inputs in the channels before hold repair, size the drivers
  of long nets on extracted parasitics with sign-off's 12% capacitance
  margin, and keep the port buffers dont-touch through the routed repair.
- Metal5 straps over the standard cells (the core grid uses Metal1 and
  TopMetal1 only).
- The narrow revision, from the frozen netlist.
- Four mutants survive and are argued unobservable in doc/verification.rst.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its checks; the floorplan check on a mirrored window RAM, which must fail; `signoff --early` on the placed database |
| `make signoff` | the flow from synthesis to GDS, the whole `signoff run` in both modes at the slow, typical and fast corners, the clock script and the own checks (`flow/signoff.sh`) |
| `make place cts grt route eco final` | the flow stage by stage; each stage runs again only when its inputs' content changed |
| `make clock-report` | insertion and skew over every clock sink at the slow corner, SRAM clock pins included |
| `make own-checks` | scan shift through all eight chains, the four-state reset simulation on both netlists, the size report, and each of them on a planted fault |
| `make views` | the hand-off views: abstract LEF, Liberty per corner, SPEF, netlist and SDC |
| `make picture` | the layout picture from the GDS |
| `make cases` | regenerates tests/cases/ from the reference model |

`.ci/run` installs what the scripts use and calls `make ci`.

## Documents

- doc/interface.rst: everything seen at the ports, with the schedule behind it
- doc/plan.rst: how the block is built, with its sizes and margins
- doc/design_review.rst: the plan's review findings and what covers them
- doc/verification.rst: the reference model and the bench runs
- doc/integration.rst: notes for the chip team
- runs/: the runs table and a record of each run
