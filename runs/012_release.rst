012 Both revisions from a clean clone
=====================================

Run 012 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone. It was
started on 7815d7c and stopped twice to take in fixes that its own stages
had shown. Each restart pulled the new commit into the same clone and ran
``make signoff`` again, so the stages whose inputs had not changed (by
content) were kept and the rest were rebuilt:

========= ================================================================
commit    what it changed, and what ran again
========= ================================================================
7815d7c   first start: synthesis to detailed route of both revisions
fdea523   routed repair locks the cells it does not add or resize: the
          routed repair of both revisions and everything after it
2cf0646   a cell in front of each hold miss left by the resizer
3dbf0df   port nets named after their ports in the final stage (the narrow
          revision's frozen check read three changed cells without it):
          routed repair, final stage, views, sign-off and own checks
========= ================================================================

The sign-off runs of 3dbf0df stopped at once, because ``--record`` and
``--release`` cannot be combined (SIGNOFF ERROR: "CI and releases compare
figures with the record; write it in a run of your own"). ``flow/signoff.sh``
now makes the record run first and the release run after it (011bc72), and
those runs were started by hand on the same build with the same commands.

After that the narrow revision's copy of the synthesized netlist, which no
target of ``make final`` asked for, was made by ``make REV=narrow
build/cpc_rx_narrow/1_synth.v`` (f890b62 makes the floorplan depend on it),
the narrow own checks ran again, and a narrow record run with ``--only
gatesim,size,equiv,slack`` renewed those checks.

Base revision: **SIGNOFF PASS**, 29 checks passed (record run).

=============================== =========================================
figure                          value
=============================== =========================================
setup, func, slow / typ / fast  +0.029 / +1.746 / +2.654 ns
hold, func, fast / typ / slow   +0.041 / +0.098 / +0.153 ns
setup, shift, slow              +3.809 ns
clock latency, skew (sign-off)  2.214 ns, 0.587 ns over the registers
clock slew at typical           75.6 ps
port registers from the mean    0.332 ns at most
clock script (extracted, slow)  insertion 2.716 ns, skew 0.665 ns
placed cells, cell area         55,420, 1,053,092 um2 (56.4%)
wire, vias                      3.49 m, 366,055
IR drop                         0.29% (3.50 mV)
power on the workload           55.5 mW
own checks                      10 of 10 passed
=============================== =========================================

The flow's own figures after the routed repair read +0.09 ns setup and
+0.04 ns hold; sign-off's +0.029 ns setup is at the same corner, so the
routed report is 0.06 ns optimistic on that path and the setup margin of the
routed repair (0.03 ns) is the one to raise next.

Narrow revision: **SIGNOFF FAIL** in the record run, on the missing
synthesized netlist (gatesim, size, equiv) and on setup:

::

    fail setup/func/slow_1p08V_125C: -0.077195 ns (at least 0),
      est_ready to u_chan_est.est_data[58]$_DFFE_PN0P_/D;
      5 of 17980 endpoints miss, by 0.1994 ns in all

It passed DRC, LVS, the frozen check (logic and pin order against the base),
clocks, electrical, IR (0.13%) and power (55.6 mW). Its hold at the slow
corner, which the flow read as -0.021 ns, met at sign-off (+0.091 ns), so
that pending row was replaced by the setup row. The flow's timing of the
narrow database is not sign-off's: reading its SPEF, OpenSTA does not find
the cells whose flat names hold the hierarchy divider (1,000 and more
STA-1648 warnings in every routed report), because the narrow netlist is
written out flat from the base and read back. Our clock script on the narrow
build gave 2.548 ns of insertion and 1.048 ns of skew: engine 3's window
RAM clock pins hang on a delay-buffer net at the root (1.500 ns), where the
SRAM clock script found no register-tree net with room above that RAM's
registers. Both misses stand in signoff/pending.

Release runs on the same build (``signoff run ... --release``): the base
ended in SIGNOFF PASS with 30 checks passed, record included. The narrow
revision's failed slack on the same -0.077 ns, since nothing may stay open
under ``--release``, so release 1.0 is not made.

CI (``.ci/run`` in a fresh clone of 608e586 with an empty HOME) passed: 4
passed, 0 failed.

