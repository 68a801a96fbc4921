017 and 018 Release 1.1
=========================

Run 017: skew over every sink
-----------------------------

Run 017 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel4) of
da90e04, the second island layout. While both revisions were in detailed
routing the clone was moved on to 0cb578a, which adds the capacitance
buffers of the routed repair (flow/cap_buffers.tcl) and changes nothing that
an earlier stage reads. Both revisions reached GDS. The routed repair found
no net over its capacitance limit on either (``cap buffers: 0``), and left
the flow's routed report at +0.11 ns setup and +0.04 ns hold on the base and
+0.09 and +0.04 ns on the narrow revision.

The project's clock report on the routed base failed:

::

    clock clk_core: 8541 sinks (15 SRAM clock pins), insertion 2.684 ns at u_finger_sched.aside_data[33]$_DFFE_PP_/CLK
    clock clk_core: skew 0.716 ns, earliest 1.967 ns at g_engine[1].u_engine/u_window_ram.u_macro/A_CLK
    clock clk_core: arrivals at 1% 2.132, 10% 2.166, 50% 2.257, 90% 2.384, 99% 2.595
    clock clk_core: FAIL skew 0.716 ns over 0.700 ns

The narrow revision read 0.556 ns. Release 1.0 read 0.665 ns on the base
and run 016 0.660 ns, with the same earliest sinks.

Cause. The three earliest sinks are the clock pins of the south window RAMs
(W0 B_CLK, W1 A_CLK and B_CLK). flow/sram_clock.tcl hangs each SRAM pin 0.3
ns ahead of the mean of its own registers. Those registers sit near the
clock root, so the pins took a level-3 tree net at 1.99 ns on placement
estimates, and its wire to the RAMs came out 0.02 to 0.08 ns earlier or
later from one routing to the next (1.967 ns here, 2.044 ns in run 016).
The latest registers, in u_finger_sched at the east side, arrive at 2.68 to
2.72 ns in every run. Their read paths did not need the whole lead: in this
run they had 0.39 to 0.53 ns of setup slack at the slow corner, and their
input hold 0.09 to 0.24 ns at the fast corner.

Fix (612f68c). No SRAM pin may arrive more than 0.60 ns
(``sram_clock_window``) before the tree's latest register. On a base placed
by da90e04 (development build s2, 4 threads), the tree step then put the
four south window RAM pins on a level-5 net at 2.14 ns, 0.08 to 0.20 ns
ahead of their registers, took 27 more hold buffers (1,159), and the clock
report on placement estimates read 0.497 ns (SRAM pins from 2.289 ns).

Run 017 was stopped in its views step. A sign-off run of its base limited
to the checks that run 016 had not reached passed antennas, grid,
parasitics, electrical, corners, slack, power and clocks; it was stopped in
its drop and DRC checks to give the next run the machine.

Run 018: the narrow revision's frozen check
-------------------------------------------

Run 018 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel5) of
612f68c. Its tree step put the south window RAMs' clock pins on a level-5
net as in build s2, and the clock report read 0.623 ns of skew on the base
(earliest sink a register, u_burst_track.energy[145], at 2.032 ns; SRAM pins
from 2.120 ns) and 0.555 ns on the narrow revision. The routed repair put
one capacitance buffer on the narrow revision, on the same net as in run
016:

::

    cap buffer on net42106 for 1 of 2 loads at (1778.1, 664.5)

The narrow revision's record run failed one check:

::

    FAIL  frozen       2 of 3 items passed, 357 s
            fail listed: 1 frozen.except names that match no change: spare_*

The exception had been added for a narrow revision with more islands than
the base. It has 83 against the base's 90, and a base cell missing from the
narrow revision is no change of logic, so the entry matched nothing.
Removed in f839d98. Every other check of both revisions that had finished
passed (27 on the base, 26 on the narrow revision). The run was stopped
while both were in DRC, before the record and goals, to give the next run
the machine, and the own checks were then run on its build.

Run 019: release 1.1
--------------------

Run 019 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel6) of
f839d98, whose build folder started empty.
It rebuilt run 018's databases byte for byte for both revisions, from the
spare islands to the final database, netlist and DEF, so run 018's clock
reports and the own checks run on its build stand for run 019 too; run
019's own flow repeated them.

Sign-off
~~~~~~~~

=============================== ======================= =======================
figure                          base                    narrow
=============================== ======================= =======================
record run (``--record``)       **SIGNOFF PASS**, 29    **SIGNOFF PASS**, 30
release run (``--release``)     **SIGNOFF PASS**, 30              **SIGNOFF PASS**, 31
setup, func, slow / typ / fast  +0.048 / +1.69 /        +0.127 / +1.74 /
                                +2.64 ns                +2.66 ns
hold, func, fast / typ / slow   +0.040 / +0.072 /       +0.043 / +0.077 /
                                +0.131 ns               +0.109 ns
setup, shift, slow              +3.59 ns                +3.98 ns
clock latency, skew (sign-off)  2.187 ns, 0.594 ns      2.304 ns, 0.529 ns
                                over the registers      over the registers
insertion, skew over every sink 2.655 ns, 0.623 ns      2.776 ns, 0.555 ns
(``make clock-report``)
clock slew at typical           69.9 ps                 69.0 ps
port registers from the mean    0.34 ns at most         0.208 ns at most
placed cells, spare cells       56,974, 1,530 (2.7%)    57,070, 1,411 (2.5%)
cell area, routed share         1,077,708 um2, 57.0%    1,078,686 um2, 59.4%
static drop, power (typical)    0.29% (3.50 mV),        0.21% (2.52 mV),
                                55.5 mW                 56.1 mW
DRC, LVS, antennas              clean                   clean
=============================== ======================= =======================

The worst setup path of the base at the slow corner runs from the
ctl_valid input to the enable of the clock gate u_ctl_decode.u_word_gate_3
(+0.048 ns). The flow's routed report read +0.05 ns on the same endpoint
after the routed repair, which aims at +0.08 ns and could not take it
further, so the base misses the release aim of +0.05 ns by 2 ps. The narrow
revision's worst setup path (+0.127 ns) and both revisions' skew meet the
aims.

``make worst-paths`` on the view parasitics, mode func:

::

    base
    worst setup 1: start ctl_valid end u_ctl_decode.u_word_gate_3.u_cell/GATE slack 0.047 ns
    worst setup 2: start est_ready end u_chan_est.est_data[7]$_DFFE_PN0P_/D slack 0.124 ns
    worst setup 3: start est_ready end u_chan_est.est_data[90]$_DFFE_PN0P_/D slack 0.188 ns
    worst hold 1: start g_engine[1].u_engine/result[4]$_DFF_PN0_/Q end g_engine[0].u_engine/on_q_total[8]$_DFF_P_/SCD slack 0.040 ns
    worst hold 2: start g_engine[1].u_engine/result[3]$_DFF_PN0_/Q end g_engine[0].u_engine/on_q_total[7]$_DFF_P_/SCD slack 0.042 ns
    worst hold 3: start u_chan_est.ram_write_data[62]$_DFFE_PN0P_/Q end u_chan_est.u_history_1.u_macro/A_DIN[62] slack 0.044 ns
    narrow
    worst setup 1: start u_chan_est.r_finger[0]$_DFF_PN0_/Q end u_chan_est.new_q[7]$_DFFE_PP_/D slack 0.127 ns
    worst setup 2: start ctl_valid end u_ctl_decode.u_word_gate_1.u_cell/GATE slack 0.137 ns
    worst setup 3: start u_chan_est.r_finger[2]$_DFF_PN0_/Q end u_chan_est.new_i[7]$_DFFE_PP_/D slack 0.175 ns
    worst hold 1: start srch_data[28] end u_burst_track.report_user[4]$_DFFE_PP_/D slack 0.041 ns
    worst hold 2: start g_engine[2].u_engine/next_user[0]$_DFF_P_/Q end u_sir_tpc.u_state_0.u_macro/A_ADDR[0] slack 0.043 ns
    worst hold 3: start srch_data[8] end u_burst_track.report_delay[8]$_DFFE_PP_/D slack 0.043 ns

Cells of the worst paths, with the arrival at each cell's input (ns):

=========== ================================================================
path        cells
=========== ================================================================
base setup  ctl_valid 5.998, input25100 (buf_16) 6.025, _33549_ (inv_16)
            6.213, _33552_ (nor3_2) 6.330, place13398 (buf_8) 6.490,
            _33553_ (inv_8) 6.689, _33554_ (nor2_2) 6.738, _33705_
            (nand2_2) 6.871, _33708_ (nor3_2) 7.045, u_word_gate_3 (slgcp_1)
            GATE 8.757
base hold   g_engine[1] result[4] (sdfrbpq_1) 1.004, g_engine[0]
            on_q_total[8] SCD 1.005
narrow      u_chan_est r_finger[0] (sdfrbpq_1) 3.130, then 27 cells
setup       (buf_2, nand2_1, inv_2, buf_2, a22oi_1, nand2_2, buf_8, inv_1,
            nor2_1, nor2_1, xnor2_1, xnor2_1, inv_1, nor2_1, a21oi_1,
            a21oi_1, nand2_1, nand2_1, nand2_1, o21ai_1, nand2_1, a21o_1,
            o21ai_1, xor2_1, o21ai_1, nand2_1, o21ai_1), new_q[7] D 9.569
narrow hold srch_data[28] 0.945, input42099 (buf_2) 0.948, _25707_ (mux2_1)
            1.005, u_burst_track report_user[4] D 1.069
=========== ================================================================

The base's worst setup path spends 1.7 ns from the input of _33708_ to the
gate's enable, whose net (u_ctl_decode.config_word[2]) runs 844 um. The
worst paths of the flow's own SDC agree with sign-off's worst slack on both
revisions here (+0.047 against +0.048 ns, +0.127 against +0.127 ns).

Spare islands
~~~~~~~~~~~~~

::

    spare_check: spares: 90 islands, 1530 cells (...); farthest logic cell 172.4 um from an island (u_chan_est.est_data\[71\]$_DFFE_PN0P_)
    spare_check: pass
    removed island 078 at (200, 1338) um, 17 cells; its farthest cell then lies 433 um from an island
    spare_check: FAIL logic cell g_engine\[3\].u_engine/capture\[3\]$_DFF_P_ is 223.7 um from the nearest spare island, limit 160 um

The narrow revision gave 83 islands and 1,411 cells, its farthest logic
cell 165.4 um from an island (an estimate-bus register in the east lane),
and failed in the same way on a removed island. These lines are from the
spare checks on run 018's build, which run 019 rebuilt byte for byte; run
019's own checks gave the same verdicts.

Own checks
~~~~~~~~~~

``flow/signoff.sh`` ended with ``signoff steps: 17 passed, 0 failed``.
``make own-checks`` passed 16 of 16 on each revision: scan shift (8,581 of
8,581 scan flops on chains, 180 spare flops apart on the base), the
four-state run with running clocks and with the clocks stopped during reset
on the final and the synthesized netlists, the size report, the spare
check, and the planted faults of each (scan enable open on chain 3, lost
resets on the memory-clear flag behind srch_ready and on est_valid's flop,
a lost reset on tpc_valid that only the stopped-clock run catches, a
removed spare island, a netlist trimmed to 30,000 cells). The narrow pin comparison passed and failed on
its moved pin.

Not run in run 019: ``make buffer-faults`` (run on run 016's routed base,
where each of the four planted faults stopped both buffer scripts).

