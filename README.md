# cpc_rx

cpc_rx is the gated-DPCCH uplink receiver of one sector of a WCDMA NodeB
channel-element chip, in IHP SG13G2 at 122.88 MHz. It writes two antennas of
half-chip samples into a 512-chip window, despreads up to 16 bursting users
(128 virtual fingers) on four time-shared engines against their long
scrambling codes, tracks their path delays across DTX gaps, and sends channel
estimates and combined DPCCH symbols east on a 96-bit bus and one TPC command
per user and slot south. The block is flat: about 36,000 logic cells and
eleven SRAMs.

![placed cpc_rx](runs/cpc_rx_placed.png)

*Placed on the designed floorplan (run 002): window RAMs in the west column,
engine datapaths in the middle, table RAMs in the east column.*

The block is **not signed off**. It is placed and has a first clock tree; global routing does not finish yet (run 004).

## Targets

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 122.88 MHz (8.138 ns), slow corner, 5% OCV, 0.25 ns setup uncertainty | placed WNS -0.28 ns, TNS -4.02 ns, ideal clocks | run 002, 4c96f59 |
| hold at the fast corner, 0.05 ns uncertainty | -0.03 ns after the clock tree and hold repair (1,696 buffers); setup there -0.41 ns | run 003, stages of 3b45442 on the RTL of 8b5cf01 |
| radio clock 30.72 MHz asynchronous, scan shift 25 MHz | constrained in `func` and `shift`; shift slack not yet reported | constraints/ |
| insertion delay <= 3.0 ns, skew <= 0.7 ns from the SW corner | 3.168 ns and 0.919 ns over every sink (missed) | run 003, make clock-report |
| port budgets (samples 13 ns, controller 3.7, path reports 3.3, estimates 2.9, TPC 4.1) | in the SDC, at the mean clock arrival; `signoff --early` passes sdc, constrained and exceptions | CI run of 66489e5 |
| pin edges (west, north, east, south), clock pin at the SW corner | `flow/check_floorplan.py` passes | run 002, 4c96f59 |
| outline about 1.6:1 at 50% | core 2567.04 x 1602.72 um (1.60), 51% placed | run 002, 4c96f59 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | signal layers held; Metal5 straps only over the SRAMs (open) | run 002, 4c96f59 |
| static IR drop 3% per rail | not run | - |
| power-control latency <= 16 cycles | 12 cycles in every run with a TPC command | bench in the CI run of 66489e5 |
| 32 fingers per engine in real time, 12 or more bursting users | 32 fingers per engine, 16 users | bench workload in the CI run of 66489e5 |
| about 32,000 cells | 36,073 logic cells (buffers and ties apart), 8,710 flops | run 001, 4c96f59 |
| second routed database in the narrower outline | not started | - |

## What is closed and what is open

Closed: the interface specification (doc/interface.rst), the plan and its
review (doc/plan.rst, doc/design_review.rst), the full RTL of every unit, the
reference model and the self-checking bench (all eleven runs pass, every
estimate and TPC word compared bit for bit), the constraints of both modes,
and the flow from synthesis through detailed placement on the designed
floorplan.

Open: closing the clock tree (insertion and skew), global and detailed routing (tie-cell fanout, antennas), GDS and the whole sign-off run;
Metal5 straps over the standard cells; the clock insertion and skew script;
the narrow revision. RTL freeze has not been declared. signoff/pending lists
each check that fails today.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow platform files in `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants; the flow through global placement with its checks; the floorplan check on a mirrored window RAM, which must fail; `signoff --early` on the placed database |
| `make place place-report` | synthesis to detailed placement, then timing, region densities and the picture |
| `make cases` | regenerates tests/cases/ from the reference model |

`.ci/run` installs what the scripts use and calls `make ci`.

## Documents

- doc/interface.rst: everything seen at the ports, with the schedule behind it
- doc/plan.rst: how the block is built, with its sizes and margins
- doc/design_review.rst: the plan's review findings and what covers them
- doc/verification.rst: the reference model and the bench runs
- doc/integration.rst: notes for the chip team
- runs/: the runs table and a record of each run
