027 Release 1.5: four functional faults mended
==============================================

Release 1.5 mends four faults of release 1.4's RTL that show at the ports on
input that doc/interface.rst allows, and rebuilds and signs off the three
revisions from synthesis. The faults and the review of their mends are rows
V1 to V9 of doc/design_review.rst, and the rules are stated in
doc/interface.rst.

Faults and fixes
----------------

Per-group sums (V1, V2). burst_track, sir_tpc and chan_est restarted S,
every D_p, N and the combiner's sums on the arrival of a result of the
restart block. When that block gave no result, because the user's code state
was for a later block or the window was refilling, the group kept the
previous slot's or symbol's sums, whoever had owned it. Each engine now keeps
a slot flag and a symbol flag per group, set at the finger-table fetch
whether or not the block gives results, and the group's next finger-0 result
carries them to the three units (9c85a1a).

The first version worked the slot start out over the eight cycles after the
fetch's answer. The review found that a realignment inside those cycles
aborts it (V5), and the flags are now set from the answer itself, with the
scheduler's swap bit (d06cdbf). A simulation of engine 0 alone with a
realignment 0 to 12 cycles after its fetch of group 2 at a slot start shows
the difference::

  9c85a1a, jump+0 to jump+7:  first finger-0 dump of group 2: block 6 b=8 slot_restart=0
  d06cdbf, jump+0 to jump+12: first finger-0 dump of group 2: block 6 b=8 slot_restart=1

Two groups for one user (V3). Pass 1 at the old phase continued a user whose
tn had just been rewritten and wrote its shadow entry for the new phase, and
pass 2 at the new phase took the pending user again, because it looked only
at active entries. finger_sched now keeps each group's pending user and pass
2 passes over both (b6daefc).

Status words (V4). ctl_decode took the next status request one cycle after
the last, so status words could fill the estimate queue during a hold-off. A
status request now holds ctl_ready low until chan_est reports its word taken
or dropped (5ff8cee).

Cases
-----

Each fault has a case in one of the three runs that are not locked, and each
case fails on the RTL before its fix and passes after it. The other nine
case folders regenerate byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - before the fix
     - after
   * - swap
     - V1
     - ``TPC word 16: got 010f expected 010d``
     - pass
   * - codewrite
     - V2
     - ``estimate word 112``, z of user 2's symbol 1
     - pass
   * - codewrite
     - V3
     - ``estimate word 733``, user 33's block 0 words again from group 3
       with first = 1
     - pass
   * - holdoff
     - V4
     - ``estimate word 796``, then ``status word 14`` with 4 words dropped
       and the overflow bit set
     - pass
   * - codewrite
     - V5
     - ``TPC word 3: got 28d2 expected 28dc``
     - pass

The first four were run on release 1.4's RTL (2227baa) and V5 on the RTL of
bb14872, which has the first version of the restart. On the RTL of release
1.5 sign-off's lock, design, bench, coverage, mutants and faults checks
pass; the mutant draw catches 28 of 30 and 19 of 20 (doc/verification.rst,
Mutants).

Flow
----

The mended RTL of d06cdbf has 34,325 logic cells and 8,790 flops after
synthesis, against 33,521 and 8,583 in release 1.4. Most of the 207 new
flops are the scheduler's pending users (128) and the engines' restart flags
and request registers. Three starts of ``RECORD=1
RELEASE=1 make signoff`` led to the record. Each restart came from a cause
found in the databases, and each stage ran again only where its inputs'
content had changed.

Run 027, a fresh clone of d06cdbf, built the three revisions to their views.
Global route ended at +0.03 ns (base), -0.10 ns (narrow) and +0.08 ns
(compact) after its repair. The compact's routed repair then ended at
-0.004 ns on engine 1's capture[25], an SRAM read whose register was
clocked 0.163 ns before the window RAM::

  g_engine[1].u_engine/capture[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.48    9.48    0.00 (VIOLATED)

  capture25 clk 2.142 drv clkbuf_5_29__f_g_engine[1].u_engine/datapath_clk/X slack -0.004
  B_CLK drv clkleaf_178/X 2.304948

The repair cannot shorten a path that is the SRAM's access and one buffer,
so the routed repair now delays such a register's clock by one sg13g2_buf_2
where its own paths keep the margin (flow/clock_skew.tcl, 1b93e28). On the
compact it delayed capture[25], [30] and [31] by about 0.11 ns and the read
went to +0.088 ns, +0.10 ns once the changed nets were routed again.

Run 028 is the same command in the same clone at 1b93e28, which ran the
routed repair and what follows it again. The narrow's repair stopped on a
clock gate whose registers arrived at 3.49 to 3.84 ns against 1.71 to 2.78
ns for the ungated ones::

  clock balance: registers 1.710 to 3.836 ns, 2.126 ns of skew
  clock balance: u_finger_sched.u_item_gate.u_cell registers 3.493 to 3.836 ns, clock 1.637 to 1.476 ns on clknet_leaf_7_clk_core, 247 um away

The gate stood at (1981, 1219) um, below u_finger_sched.u_table_1, and its
tree's first buffer at (1996, 1355) um, above it. Its sg13g2_slgcp_1 output
was routed around the macro over 0.998 mm (0.19 pF of wire), which gave
the buffer 1.30 ns of input slew. The balance moved the gate's clock to
another leaf net, and routing that net again left 16 shorts to the Metal5
straps::

  violation type: Short
        srcs: net:VDD net:clknet_leaf_7_clk_core
        bbox = (1788.8800, 1247.5000) - (1789.0800, 1249.5000) on Layer Metal5

The tree stage now puts a gate whose output would cross a macro beside its
tree and clocks it from the tree net there (flow/gate_place.tcl, 9a7b9bd).
On run 027's databases only this gate qualifies, and the base's tree stage
comes out byte for byte as before.

Run 029, at 9a7b9bd, built the narrow's tree again with the gate beside its
tree, and its routed repair stopped in the router::

  [ERROR DRT-0222] Pin clkleaf_116/X is not visited by any guide

The gate balance had moved u_window_writer.u_write_gate's clock to another
net and left clkleaf_116 driving nothing. The repair now removes tree
buffers left without loads (22313ed). The base's and the compact's
databases in runs 029 and 030 are those of runs 027 and 028 from the tree
stage on, since their inputs did not change in content.

Sign-off (run 030)
------------------

Run 030, at 22313ed, repaired the narrow again and ran the whole sign-off of
the three revisions. It ended in SIGNOFF FAIL for each::

  SIGNOFF FAIL cpc_rx (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF FAIL cpc_rx_narrow (not signed off): 26 passed; failed: rtl, slack, clocks; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF FAIL cpc_rx_compact (not signed off): 28 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults, record

The RTL check fails in every revision on the scheduler's pending users::

  fail registers: 9 of 8864 registers' next states differ from the RTL: u_finger_sched.shadow_user[1][0], u_finger_sched.shadow_user[1][1], ...
  note: 8 registers of the final netlist have no partner: u_finger_sched.shadow_user[0][10], u_finger_sched.shadow_user[0][11], ...

Synthesis names the sixteen 8-bit registers as one flat register,
shadow_user[0][0] to [0][127], where the RTL has shadow_user[g][k], and for
group 1 the names do not line up. The check's list of points names the
ninth register: eval_member, the scheduler's membership flag, has no
partner in the netlist::

  unmatched registers u_finger_sched.eval_member

The final netlists equal the synthesized
one (8,782 of 8,782 registers), and the bench passes on both netlists in
every revision. CI runs lock, design, bench, coverage, mutants and faults,
not the RTL check, so this showed only here. The narrow also misses setup
on four enables of chan_est's queue entry gates and the port-register skew
on three est_data registers, and its own clock report reads 0.780 ns of
skew (signoff/pending gives the causes).

============================== ========== ========== ==========
sign-off (record run)          base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.160     -0.228     +0.103
hold, func fast (ns)           +0.004     +0.021     +0.028
register skew (ns)             0.586      0.743      0.562
port-register skew (ns)        0.255      0.545      0.241
clock-pin slew, typical (ps)   80.7       85.2       107.4
insertion / skew, own (ns)     2.583 /    2.816 /    2.648 /
                               0.616      0.780      0.590
static drop                    0.20%      0.13%      0.10%
power (mW)                     42.83      43.24      38.75
clock power (mW)               18.33      18.74      14.08
utilization routed             57.2%      59.6%      68.7%
wire length (um)               3,452,536  3,499,989  3,611,490
vias                           365,983    368,955    371,814
============================== ========== ========== ==========

Against release 1.4 (run 026) the base draws 0.94 mW more (41.89 to 42.83
mW) and the compact 1.41 mW more (37.34 to 38.75 mW), from the 199 new
flops and their clock. No release run was started, because flow/signoff.sh
starts none once a record run fails. The own checks, clock reports, worst
paths, power breakdowns and congestion maps were run after it by hand, with
the same make targets that flow/signoff.sh uses. The own checks passed 20 of
20 in each revision, with the eight chains at 55 + 1,247 x 5 + 1,246 x 2
flops. The narrow's clock report failed on its skew::

  clock clk_core: skew 0.780 ns, earliest 2.036 ns at u_finger_sched.swap_block[2]$_DFF_P_/CLK
  clock clk_core: FAIL skew 0.780 ns over 0.700 ns

Run 031
-------

Three changes went into run 031, each for a failure of run 030.

The RTL check (5a0b98e). The scheduler's pending users are one packed
register, ``logic [GROUPS-1:0][7:0] shadow_user``, so that synthesis and the
check's own reading of the RTL give its bits the same names. Run on the
base's stitched netlist of the first start of run 031, the check paired
every register and found nothing under the pending row::

  FAIL  rtl          7 of 8 items passed, 137 s
        fail pending/registers: nothing fails under the pending row cpc_rx*:rtl:registers: remove the row

eval_member had failed only because its next state reads the pending users.
The same commit removes next_group from despread_engine.sv, which was
written at each fetch and read nowhere.

The narrow's setup (4bc96b2). The four paths ran from est_ready into the
enables of chan_est's queue entry gates, which decide between the head and
the buffer. Each entry is now written on every accepted word, and only the
write pointer depends on where the word goes, so est_ready no longer
reaches a gate (doc/plan.rst, Estimate queue). The entry at the pointer is
free whenever a word is accepted, so nothing queued is overwritten, and
the twelve bench runs pass.

The narrow's clock skew (4c51b50, d5fbdff). On the narrow core the tree
builder left some buffers in one gap of the east RAM column and all their
loads in another, so each load's wire went round the column. The tree stage
now moves such a buffer to the middle of its loads (flow/tree_place.tcl).
Measured at global route with the same tree stage, on the placements of run
030 and of run 031:

============================== ============= ============= =============
narrow tree at global route    030, before   030, after    031, after
============================== ============= ============= =============
skew over every sink (ns)      0.769         0.638         0.713
port-register spread (ns)      0.519         0.241         0.457
============================== ============= ============= =============

The port-register spread is the largest distance of a port register from
their mean, by the project's own count of 474 port registers, which reads
0.03 ns under sign-off's on run 030's routed narrow. On run 031's placement
the step without the moves gave 0.722 ns and 0.425 ns, so its gain there
is small, and the late end is set by u_ctl_decode.u_word_gate_1's tree and
the leaves of clkbuf_6_46__f, which have loads in more than one gap. Adding
a buffer of its own for each gap's loads made it worse (0.901 ns), and that
change was not kept.

A first pass of run 031 without the narrow (its tree stage stopped on an
inverter, whose output is Y) read 0.788 ns of skew over every sink on the
base and 0.703 ns on the compact in the own clock report, both over the
limit of 0.7 ns, against 0.616 and 0.590 ns in run 030. On the base the
ungated registers alone spread from 2.031 to 2.819 ns::

  clock balance: ungated registers 2.031 to 2.819 ns, window 2.031 to 2.819 ns

The routed repair now delays the earliest sinks toward the latest
(flow/clock_floor.tcl): a driver whose loads are all sinks, or else the
register's own clock pin, gets up to two sg13g2_buf_4 in front of it where
its earliest sink comes more than 0.66 ns before the latest. SRAM clock pins
are counted but not delayed: in the first version a buffer in front of
u_history_1's pin, placed at the macro's origin, left -0.03 ns of hold on
its inputs once routed.

The second start of run 031 (6a3e08c, with the mutant case of 69cbea9 not
yet in) ran the three sign-off runs, which failed on parasitics in every
revision and on capacitance in the narrow and compact::

  fail slow_1p08V_125C: 3 of 55088 loaded nets have no or partial parasitics (unrouted or open?): clkfloor_1_net, clkfloor_2_net, clkfloor_9_net
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_chan_est.row_1[35]$_DFF_P_/Q 322.6 fF (at most 300)
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_sir_tpc.user_row_code[18]$_DFF_P_/Q 313.1 fF (at most 300), _30533_/X 303.1 fF (at most 300)

The clock floor's nets were made before the router's incremental mode
started, so some of them got no guides and stayed unrouted; the incremental
mode now starts before the clock steps (c1a39ce). The capacitance
violations were already there on the routed wires before the repair. The
repair's capacitance buffers looked the violating nets up in the database by
their STA names, which keep the brackets of a bus bit that the database
escapes, so both of the compact's nets and the narrow's row_1[35] were
passed over without a word. They are now found through STA, a net that
cannot be found stops the stage, and the buffers also run before the repair
(c1a39ce, de1b718).

The same start's mutant run, which CI runs too, left mutant 15: bit 6 of
group 5's pending user written as 0. Only a user from 64 to 127 that holds a
pending entry in group 5 after a tn change can show it, and the codewrite
case moves user 33 in group 2. The holdoff run now moves user 105, which
holds group 5, to a new frame offset while every group is busy (69cbea9).
With the mutant in rtl/, holdoff fails on its last status word::

  ERROR cycle 205789: status word 44: got 8000000010000000018c0000 expected 8000000000000000018c0000

On a9744a9 the mutant run catches 28 of 30 and 19 of 20, with the three
survivors of doc/verification.rst (11, 26 and 100 in this draw).

Sign-off (run 031)
------------------

The third start, at de1b718, repaired the three revisions again from their
routed databases and ran the whole sign-off. The base's and the compact's
tree stages, run again in the second start for the changed tree scripts,
wrote the same databases byte for byte as in the first. The record runs::

  SIGNOFF PASS cpc_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS cpc_rx_narrow: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS cpc_rx_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The RTL check now proves 116 of 116 outputs and 8,859 of 8,864 registers'
next states in every revision. The other five are bits of u_chan_est.z_sum,
which matched in 64 random runs of 20,000 cycles and are not proved.

============================== ========== ========== ==========
sign-off (record run)          base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.088     +0.047     +0.136
hold, func fast (ns)           +0.032     +0.044     +0.043
register skew (ns)             0.657      0.624      0.646
port-register skew (ns)        0.484      0.432      0.410
clock-pin slew, typical (ps)   142.8      86.7       108.2
insertion / skew, own (ns)     2.832 /    2.756 /    2.670 /
                               0.696      0.659      0.720
static drop                    0.22%      0.13%      0.11%
power (mW)                     42.84      43.54      38.85
clock power (mW)               18.16      18.88      14.03
utilization routed             57.3%      59.6%      68.8%
wire length (um)               3,562,896  3,513,299  3,699,795
vias                           369,863    366,604    376,042
============================== ========== ========== ==========

The clock floor delayed 30 drivers and registers on the base (32 buffers),
10 on the narrow and 83 on the compact (94 buffers). The compact's skew over
every sink is 0.720 ns in the own clock report, over the limit of 0.7, with
engine 3's window RAM B_CLK the earliest sink at 1.950 ns, which the floor
does not delay (README, What is open). The base's clock-pin slew rose from
80.7 to 142.8 ps at the typical corner, under the limit of 150.

The release runs, held to the record that the record runs wrote into
runs/signoff.csv, pass as well, with 16 of 16 recorded figures within their
bounds in each revision::

  SIGNOFF PASS cpc_rx: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS cpc_rx_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS cpc_rx_compact: 30 passed; not applicable: lock, rebuilt, levels, faults

flow/signoff.sh then ran the own checks, clock reports, worst paths, power
breakdowns and congestion maps of the three revisions. The worst paths and
power breakdowns are kept as runs/worst_paths_031_*.txt and
runs/power_031_*.csv (written by flow/worst_paths.tcl and
flow/power_breakdown.py). The compact's clock report fails on its skew::

  clock clk_core: skew 0.720 ns, earliest 1.950 ns at g_engine[3].u_engine/u_window_ram.u_macro/B_CLK
  clock clk_core: FAIL skew 0.720 ns over 0.700 ns

The own checks were still running when this record was written. In each
revision six of 20 had passed: scan shift through the eight chains (55 +
1,247 x 5 + 1,246 x 2 flops), the four-state runs on the synthesized and
final netlists with running and with stopped clocks, and the run with
bypassed synchronizers on the final netlist. The remaining fourteen were
not judged in this record.
