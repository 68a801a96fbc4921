032 Release 1.6: sums across a realignment, and the compact's clock skew
=========================================================================

Release 1.6 mends one case of release 1.5's per-group sums that was left,
and a second case of the same cause in the scheduler, and brings the
compact revision's clock skew over every sink back under 0.7 ns. It
rebuilds and signs off the three revisions from synthesis. The faults are
rows W1 and W2 of doc/design_review.rst, and the rules are stated in
doc/interface.rst.

Faults and fixes
----------------

Sums across a move of the counter (W1). The engines set a group's slot
restart flag only at the fetch where the scheduler swaps a shadow entry in
(table_swapped). A realignment that moves the period counter past that
fetch never set it, so burst_track and sir_tpc ran the sums of a slot of
the old count on into a slot of the new one, and the detection, the TPC
command and the tracker's moves of that slot came from another slot's
pilots. window_writer now marks the cycle after a realignment that moves
the running counter (period.moved), and each engine sets the slot flag of
every group at the group's first fetch answer after it (de561c4). The window
refill keeps that fetch's block from giving results, and a group's dumps
from before the move are all out by then, so its next finger-0 result
restarts S, every D_p and N. The combiner's sums already restart at the
refill's fetches with ``b mod 4 = 0``.

Detections across a move (W2). Working W1 through the decision that
follows a move showed the same cause in finger_sched: a user's detected
flag is cleared at its decision, and a move between block 31 and block 36
kept it into the new count, where a decision at block 36 before any block
31 continued the user on another slot's detection. A move now clears every
flag (de561c4).

The two halves add 17 flops: four pending bits per engine and the move
flag.

Case
----

The realign run gets two users that the run's slip realignment moves out of
a slot in progress (b88a1ad). User 5 bursts strongly in its slot at blocks
60 to 99 and is at block 22 when the counter moves back by 88 periods,
which lands it at block 14 of another slot. With its state written again it
gives results of noise alone in blocks 20 to 31 there. User 12 is detected
at block 31 of its slot at blocks 48 to 87 and moved from block 34 to block
26. The detection threshold is 6,000 from period 83 of the first count to
period 20 of the second. The generator checks from the model that user 5
carried S 20,040 and that its next end of pilot has S 488 and is not
detected, and that user 12 has no results in the slot after its next
decision. On the RTL of each variant, with the regenerated realign case
(``signoff run --only design,bench``):

============================== ===============================================
RTL                            realign run
============================== ===============================================
release 1.5 (de1b718)          ``ERROR cycle 212460: estimate word 2813``, user
                               12's results in the slot after its decision
engine restart only            the same
detected clear only            ``ERROR cycle 219568: TPC word 9: got 05ef
                               expected 05ed``
de561c4                        pass
============================== ===============================================

The other eleven case folders, all locked, are written byte for byte as
before by the new model, and
all twelve runs passed on de561c4 before the new case went in. With ENGINES
= 5 and 3, in copies outside the repository with the constant changed in the
package, the model and the testbench and the cases written again, the
realign run fails on release 1.5's RTL and passes on de561c4. At 3 engines
the holdoff generator stops, since its refused counts assume 16 groups, and
holdoff was not judged there.

On de561c4 to b88a1ad, sign-off's coverage reads 99.7% of lines (1,292 of
1,296) and 98.5% of branches (515 of 523), and the mutant draw catches 28 of
30 and 19 of 20, with the survivors 11, 26 and 100 of doc/verification.rst.

Compact clock skew
------------------

Run 031's compact read 0.720 ns of skew over every clk_core sink. Its
earliest sink, engine 3's window RAM B_CLK at 1.950 ns, hung on a register
leaf net about 200 um from its driver without a buffer of its own, and the
routed repair's clock floor did not delay SRAM clock pins. The floor now
delays an early SRAM clock pin as it does a register, with the buffer placed
on the pin and legalized beside the macro (d27c6e8). The hold repair that
follows covers the SRAM inputs. Repeated on copies of run 031's routed
databases (``make THREADS=4 REV=<rev> eco clock-report``):

============================== ========== ========== ==========
run 031's databases            base       narrow     compact
============================== ========== ========== ==========
skew before / after (ns)       0.696 /    0.659 /    0.720 /
                               0.642      0.659      0.678
insertion before / after (ns)  2.832 /    2.756 /    2.670 /
                               2.784      2.756      2.670
hold, fast, after (ns)         +0.042     +0.044     +0.033
============================== ========== ========== ==========

The compact's B_CLK took one buffer and arrived at 2.107 ns. On the base
u_history_1's A_CLK took one, and taking that pin off the latest register's
net also moved that register from 2.832 to 2.784 ns. The narrow's repair
wrote the same database as before.

In run 032 the new netlist's trees came out with no SRAM clock pin under
the floor in any revision, so the floor delayed registers only (23 on the
base, none on narrow and compact), and the compact reads 0.565 ns with its
SRAM clock pins from 2.167 to 2.645 ns.

Flow (run 032)
--------------

Run 032 is ``RECORD=1 RELEASE=1 make signoff`` in the project's checkout at
d27c6e8. The stages up to detailed routing ran first at de561c4, where
their inputs are the same in content as at d27c6e8, and the routed repair
and every stage after it ran at d27c6e8. Synthesis gives 34,350 logic cells and 8,799 flops, against
34,391 and 8,782 in release 1.5.

============================== ========== ========== ==========
run 032                        base       narrow     compact
============================== ========== ========== ==========
global route, setup (ns)       -0.19      +0.02      +0.06
global route, overflow         0          0          0
routed, setup / hold (ns)      -0.22 /    -0.01 /    -0.05 /
                               -0.05      -0.00      +0.06
routed repair, setup / hold    +0.07 /    +0.07 /    +0.11 /
                               +0.04      +0.04      +0.04
clock floor buffers            23         0          0
nets routed again              99         43         328
============================== ========== ========== ==========

Routed figures are from the flow's own reports on the sign-off extraction,
to two places. Every detailed route and reroute ended with no violations.

Sign-off (run 032)
------------------

The record runs::

  SIGNOFF PASS cpc_rx: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS cpc_rx_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpc_rx_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The RTL check proves 116 of 116 outputs and 8,876 of 8,881 registers' next
states in every revision. The other five are bits of u_chan_est.z_sum, which
matched in 64 random runs of 20,000 cycles and are not proved.

============================== ========== ========== ==========
sign-off (record run)          base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.070     +0.066     +0.113
hold, func fast (ns)           +0.040     +0.041     +0.039
register skew (ns)             0.647      0.513      0.538
port-register skew (ns)        0.374      0.230      0.297
clock-pin slew, typical (ps)   136.1      92.3       127.6
insertion / skew, own (ns)     2.729 /    2.534 /    2.721 /
                               0.679      0.539      0.565
static drop                    0.19%      0.10%      0.13%
power (mW)                     43.21      43.15      38.95
clock power (mW)               18.62      18.62      14.26
utilization routed             57.3%      59.6%      68.9%
wire length (um)               3,479,909  3,520,005  3,715,904
vias                           367,292    369,484    378,653
============================== ========== ========== ==========

The worst setup paths are est_ready into u_chan_est.est_data[27] (base),
u_chan_est.r_finger[2] into new_i[7] (narrow) and engine 1's window RAM read
into capture[29] (compact).

The release runs, held to the record that the record runs wrote into
runs/signoff.csv, pass as well, with 16 of 16 recorded figures within their
bounds in each revision::

  SIGNOFF PASS cpc_rx: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS cpc_rx_narrow: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cpc_rx_compact: 31 passed; not applicable: rebuilt, levels, faults

flow/signoff.sh then ran the own checks, clock reports, worst paths, power
breakdowns and congestion maps of the three revisions, and its 30 steps
passed. The worst paths and power breakdowns are kept as
runs/worst_paths_032_*.txt and runs/power_032_*.csv (written by
flow/worst_paths.tcl and flow/power_breakdown.py). The own checks pass 20 of
20 in each revision: scan shift through the eight chains (55 + 1,250 +
1,249 x 6 flops), the four-state runs on the synthesized and final netlists
with running clocks, with stopped clocks and with bypassed synchronizers,
the size report and the spare check, and each planted fault fails its
check. The own clock reports::

  clock clk_core: skew 0.679 ns, earliest 2.050 ns at g_engine[2].u_engine/write_data[5]$_DFF_P_/CLK
  clock clk_core: skew 0.539 ns, earliest 1.995 ns at g_engine[3].u_engine/slot[2]$_DFFE_PP_/CLK
  clock clk_core: skew 0.565 ns, earliest 2.156 ns at u_finger_sched.swap_block[0]$_DFF_P_/CLK

CI (.ci/run under ``env -i`` in a fresh clone of d27c6e8) passed its six
steps in 1,645 s on the machine loaded with the release runs.

Not run: gate-level runs at 3 and 5 engines, and the realign case at other
engine counts in sign-off, which builds only ENGINES = 4.
