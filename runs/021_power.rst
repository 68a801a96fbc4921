021 Release 1.3: power
======================

Release 1.3 is a full-layer revision of release 1.2 that must draw at most
49.9 mW on the workload at the typical corner in both outlines, with every
target of release 1.2 held. Release 1.2's change (tpc_hold) is now part of
rtl/. The development runs used the build of the working tree at 8 threads,
and run 021 built and signed off both revisions from a fresh clone.

Release 1.2, taken apart
------------------------

flow/power_breakdown.py sums sign-off's instance table (power/instances.tsv)
of run 020's release runs by group, unit and macro, and traces every flop's
clock up through buffers to a clock gate or a port. It wrote
runs/power_020_base.csv and runs/power_020_narrow.csv, which
flow/power_compare.py compares with release 1.3 below.

=========================== ========= =========
group (mW)                  base      narrow
=========================== ========= =========
total                       55.52     56.14
clock (tree and gates)      24.79     25.45
sequential (flops)          19.71     19.71
combinational               3.70      3.65
macro                       7.32      7.32
internal                    43.72     44.35
switching                   11.79     11.77
leakage                     0.018     0.018
=========================== ========= =========

The ten largest consumers by unit and cell type, base:

=========================================== ===== =====
unit and cell                               cells mW
=========================================== ===== =====
clock tree, sg13g2_buf_16                   2,054 23.94
window RAMs (RM_IHPSG13_2P_512x32)          4     6.69
scheduler flops                             974   4.79
burst detection and delay tracking flops    718   3.47
estimator flops                             2,136 2.56
SIR and TPC flops                           874   2.18
engine 0 flops                              794   1.26
engine 1 flops                              794   1.22
engine 2 flops                              794   1.20
engine 3 flops                              794   1.15
=========================================== ===== =====

By instance, the four window RAMs come first (1.90, 1.74, 1.60 and 1.45 mW,
engine 0 to 3), then three table RAMs (SIR state 0 at 0.26 mW, the two
estimate histories at 0.11 mW) and two tree buffers at 0.08 mW each.

61% of the flops (5,331 of 8,761, spares included) were behind a clock gate
and drew 0.74 uW each on average. The 3,252 free-running flops drew 4.84 uW
each, 15.7 mW in all, almost all of it clock-pin power: the scheduler's 976
flops switched 0.02 mW of data against 4.81 mW of internal power. The
scheduler, burst detection and delay tracking, the window writer and the
top's result registers had no gate at all. Of the tree's 24.6 mW, the 496
leaves of the free-running register tree drew 11.7 mW.

What the design does on the workload
------------------------------------

verify/workload_activity.py (``make workload-activity``) simulates the RTL
with the locked bench on the workload and splits it into phases:

===================== ======= ================================================
phase                 cycles  what happens
===================== ======= ================================================
reset                 35
memory clear          256     every table written with zeros
setup                 2,145   4 parameter and 15 pilot packets, 64 path reports
window fill           12,288  6 periods of samples, no users
idle                  75,776  37 periods, windows written, no users
user config           2,048   16 user configurations
wait for first slot   12,288
first slots           24,576  results rise from 32 to 128 a period
bursts                170,149 128 results a period, 32 TPC words
===================== ======= ================================================

The workload has no gaps: every user bursts in every slot from its first.
The window RAMs are written in 3.1% of cycles from the window fill on, and
read in every burst cycle (65% to 57% of the whole run, engine 0 to 3). The
engines' datapaths are busy whenever they read, and their code generators
12.5% of burst cycles. The tables are accessed in under 10% of cycles. In
the bursts, the scheduler's registers change in 0.1% of cycles, burst
detection's in 1.7%, SIR and TPC's in 0.4%, and the engines' in 8.6%.

Own power estimate
------------------

flow/power_estimate.sh simulates a database's netlist at gate level on the
workload (Verilator, cell models written from the typical Liberty), counts
every net's toggles and time at one, sets them as activities and runs
OpenROAD's power report. On run 020's routed base:

================ ========= ====================== =====================
group (mW)       sign-off  own, routed parasitics own, placement estimate
================ ========= ====================== =====================
total            55.52     55.26 (-0.5%)          54.92 (-1.1%)
clock            24.79     24.79 (-0.0%)          24.53 (-1.1%)
sequential       19.71     19.58 (-0.7%)          19.58 (-0.7%)
combinational    3.70      3.59 (-3.0%)           3.51 (-5.0%)
macro            7.32      7.30 (-0.3%)           7.30 (-0.3%)
================ ========= ====================== =====================

Release 1.1's tree-stage database read 54.79 mW with placement estimates.
Each build takes about 12 minutes, most of it the Verilator build.

Development
-----------

The plan (doc/plan.rst, Release 1.3: power) ranked clock gates on the
registers that load seldom first and smaller leaf buffers second. Its
review (doc/design_review.rst, P1 to P11) kept est_data and slot0_data on
the free clock and asked for enables timed against a 0.9 ns lead.

Leaf buffers. sg13g2_buf_8 leaves on release 1.2's RTL gave 2.887 ns of
insertion and 0.641 ns of skew at the tree stage, against 2.757 and 0.513
with sg13g2_buf_16, and 0.765 ns of skew once routed, over the limit.
sg13g2_buf_4 leaves gave 3.057 ns of insertion at the tree stage. The
leaves stay sg13g2_buf_16.

Clock gates. 40 gates put 1,752 flops behind enables (commit 2f75e9c). The
first build sized its outline from the cell area, which the gates had
shrunk (core 2548.80 x 1595.16 um), and the narrow revision's pin check
stopped it, so the outline is the frozen one again. Its tree-stage database
read 37.7 mW in the own estimate, but two gates of the scheduler, each with
about 127 flops in the east column, left their flops 0.29 and 0.41 ns after
the tree's mean, since no ungated net early enough had room near them, and a
state RAM's clock pin took a clone 0.46 ns early: 0.936 ns of skew. Global
route then stopped on congestion after its repair. Those two arrays went
back on the free clock (f6bcc0a).

Clock tree. The next build's tree read 0.665 ns of skew, the earliest sink
again a state RAM clock pin, whose registers now sit behind gates, so that
its candidate nets were the early ones above the gates. Routed without
changes, it read 0.893 ns of skew and 3.040 ns of insertion. Three changes
followed (86f7741):

* SRAM clock pins that would arrive before the window get buffers in
  series, and ungated nets within 300 um of the pin are candidates too.
* The window is 0.50 ns before the latest register, down from 0.60.
* A buffer beside the clk_core pin drives the wires to the roots of both
  trees. In release 1.2 the port's own driver took 0.36 ns for them, about
  245 fF.

At the tree stage of the same placement these gave 2.587 ns of insertion
and 0.502 ns of skew, with setup after the tree's repair at 0.00 ns.

Run 021
-------

Run 021 was ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone of
86f7741. Both flows ran through, and the narrow revision ended in SIGNOFF
PASS (30 checks). The base passed 29 checks and failed one, faults, on the
machine rather than the design: each planted fault copies the project,
build folder included, into /var/tmp, and eight copies side by side filled
the disk (``No space left on device``), so 16 of the 20 faults could not
run. Old build folders were removed before run 022, which leaves 96 GB.
The four faults that ran failed the bench as they should.

Its sign-off figures, before the routed step that balances the gates:

============================ ============== ==============
figure                       base           narrow
============================ ============== ==============
power_mw                     41.88          41.69
clock / sequential           18.20 / 12.83  18.07 / 12.80
combinational / macro        3.53 / 7.32    3.51 / 7.32
setup, func, slow (ns)       +0.129         +0.099
hold, fast (ns)              +0.040         +0.034
register skew (sign-off)     0.685          0.604
logic cells                  33,521         33,521
============================ ============== ==============

Our clock script read 0.719 ns of skew over every sink on the routed base,
over the limit of 0.7 ns: u_finger_sched.item behind its gate at 2.851 ns
and engine 0's window write data at 2.132 ns. The narrow revision read
0.634 ns and 2.633 ns of insertion. So the routed repair now starts with a
step that puts gates back into the skew window (flow/clock_balance.tcl,
b346af9). On run 021's routed base it moved the clock pins of the item
gate and of one controller word gate to other tree nets within 250 um, and
put one buffer in front of the clock pin of each of two engines' window
write gates, whose registers were early with no later net near. Routed
again, the base read 0.636 ns of skew and 2.823 ns of insertion, setup
+0.13 ns and hold +0.04 ns in the flow's report, with no router violation
left. A first version that took nets up to 800 um away kept 15 shorts
between a rerouted delay net and the Metal5 straps, so the step keeps to
250 um. The narrow revision, at 0.635 ns, is left alone.

The own estimate of run 021's base at the tree stage read 41.07 mW,
1.9% under sign-off's 41.88 mW on the routed database.

Run 022: release 1.3
--------------------

Run 022 was ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone of
b346af9 (started 15:36, flows done 16:30, record runs done 17:01). Both
record runs ended in SIGNOFF PASS with 30 checks, the base's faults check
among them (20 of 20 faults fail the bench), and wrote runs/signoff.csv.
The release runs held to that record (started 17:01) ended in SIGNOFF
PASS with 31 checks each, 18 of 18 recorded figures within their bounds, and
gave the same figures.

The routed step balanced the base exactly as in the trial on run 021's
databases (two gates moved, two delayed) and left the narrow revision
alone:

::

    clock balance: registers 2.132 to 2.851 ns, 0.719 ns of skew
    clock balance: g_engine\[0\].u_engine/u_write_gate.u_cell registers from 2.255 ns, 1 buffers in front of the gate, registers 2.255 to 2.273 ns
    clock balance: u_finger_sched.u_item_gate.u_cell registers 2.633 to 2.851 ns, clock 1.987 to 1.816 ns on delaynet_5_clk_core, 139 um away
    clock balance: 4 gates moved or delayed

================================ ======================== ========================
figure (sign-off unless named)   base                     narrow
================================ ======================== ========================
power_mw on the workload         41.89                    41.69
change against release 1.2       -13.63 (-24.5%)          -14.45 (-25.7%)
setup, func, slow (ns)           +0.128                   +0.099
hold, fast / typical / slow (ns) +0.043 / +0.085 / +0.120 +0.034 / +0.119 / +0.176
insertion, every sink (own, ns)  2.823                    2.633
skew, every sink (own, ns)       0.636                    0.634
skew over the registers (ns)     0.606                    0.604
clock-pin slew, typical (ps)     86.4                     78.0
IR drop                          0.20% (2.39 mV)          0.16% (1.97 mV)
logic cells / placed cells       33,521 / 54,698          33,521 / 55,050
================================ ======================== ========================

flow/signoff.sh ended with ``signoff steps: 17 passed, 2 failed
own_checks narrow_own_checks``: the two own-check steps failed on the spare
check alone, and every other step passed, the clock reports, worst paths and
power breakdowns among them.

Of the own checks, scan shift (chains of 55, 1,219, 1,218, 1,218, 1,219,
1,218, 1,218 and 1,218 flops), the four-state runs on both netlists (the
one with the synchronizers bypassed now over the whole stimulus of 86,928
cycles), the size report and every planted fault passed on both
revisions. The spare check failed on both, on the root buffer beside the
clock pin (304.5 um from the nearest island on the base, 294.9 um on the
narrow revision), which no island may stand near. The check now leaves the
clock tree's buffers out of the reach (96bddb5). That commit's spare check
passes on run 022's final databases, with the farthest logic cell 171.1 um
(base) and 166.4 um (narrow) from an island, and still fails its planted
fault (island 077, resp. 071, removed: a cell 255.9 um, resp. 259.9 um,
from the nearest). The only later changes to a flow stage's inputs are
926f88e and 2e26de5, two merges of repeated code in the clock scripts. Run
again with each on run 022's placed and routed databases at 8 threads, the
tree stage of both revisions and the base's routed repair wrote databases
byte for byte run 022's, and with 2e26de5 the narrow revision's routed
repair did too.

Power before and after
----------------------

flow/power_compare.py on runs/power_020_*.csv and runs/power_022_*.csv
(flow/power_breakdown.py on run 022's record runs), in mW:

======================== ====== ====== ======= ====== ====== =======
unit                     base                  narrow
------------------------ --------------------- ---------------------
\                        1.2    1.3    change  1.2    1.3    change
======================== ====== ====== ======= ====== ====== =======
clock tree               24.582 17.918 -6.665  25.245 17.786 -7.459
scheduler                4.827  2.518  -2.309  4.827  2.518  -2.309
SIR and TPC              2.315  0.691  -1.624  2.309  0.682  -1.627
burst and delay tracking 3.565  2.044  -1.520  3.568  2.057  -1.511
estimator                2.944  1.654  -1.290  2.956  1.674  -1.282
window writer            0.633  0.508  -0.125  0.643  0.505  -0.138
engines 0 to 3           7.546  7.449  -0.097  7.542  7.433  -0.109
control                  0.371  0.352  -0.018  0.364  0.342  -0.022
result bus               1.033  1.026  -0.007  1.032  1.026  -0.005
macros                   7.322  7.322  +0.001  7.323  7.322  -0.001
buffers, spares, other   0.384  0.410  +0.026  0.328  0.344  +0.016
total                    55.520 41.892 -13.628 56.136 41.691 -14.445
======================== ====== ====== ======= ====== ====== =======

By group on the base, clock power fell from 24.79 to 18.21 mW, sequential
from 19.71 to 12.83 and combinational from 3.70 to 3.53; the macros stayed
at 7.32 mW. 78% of the flops are now behind a gate (6,829 of 8,757, spares
included), up from 61%, and the 1,699 flops left on the free clk_core draw
4.9 uW each, 8.6 mW in all.

Against the plan: item 1, the gates, was expected to give 10 to 12 mW for
about 1,600 flops, and gave 13.6 mW (base) and 14.4 mW (narrow) with 1,498
flops, about half of it in the flops' clock pins and half in the tree's
leaves that they no longer toggle. Item 2 (smaller leaves) was not taken,
for skew, and items 3 to 6 were not needed. The tree changes of the flow
(root buffer, SRAM clock window) cost no power that the breakdown shows.

Worst paths on the view parasitics (``make worst-paths``): on the base
est_ready into est_data[22] at +0.126 ns and, for hold, slot0_data[19] into
the finger table's data input at +0.043 ns; on the narrow revision ctl_valid
into u_word_gate_1's enable at +0.099 ns and u_chan_est.r_eml_q[2] into a
scan input at +0.034 ns. Release 1.2's worst path on the base, ctl_valid
into u_word_gate_3 over an 844 um enable net, was not fixed at its cause.
A trial that put the controller's gates beside their decode after the tree
(a copy of flow/cts.tcl on the 1.3 placement) gave 1.335 ns of skew and
3.278 ns of insertion at the tree stage, since their registers then arrived
0.4 ns late, so the tree builder's placement of the gates stays.

What failed or went unchecked
-----------------------------

* Run 021's base lost 16 of its faults to a full disk, and run 021 is not a
  release.
* Run 022's own checks failed the spare check under its old rule; the new
  rule was run on run 022's databases from 96bddb5, not in a fresh clone of
  that commit.
* The narrow revision's balance step moved nothing, so its insertion and
  skew are those of its tree stage and routing alone.
* The own estimate was not run on run 022's routed databases; its
  tree-stage figure for run 021's base was 41.07 mW against sign-off's
  41.88 mW.
