008 First whole sign-off runs
=============================

Runs 008a and 008b are ``make signoff`` in fresh clones of f19a3b5 and
7f3a1f2, each building from synthesis to GDS and then running every group
of ``signoff run signoff/cpc_rx.toml``, the clock script and the project's
own checks. Each whole sign-off run took about 35 minutes, of which DRC was
33.

Run 008a (f19a3b5) passed 22 checks, among them DRC (no violation), LVS,
gate-level simulation of both netlists, equivalence, the RTL check,
routing, power and mutants. It failed eight:

=========== =============================================================
check       what failed
=========== =============================================================
structure   srch_data[20:10] unread; the interface ignores those bits
crossings   a second entry for rst_radio_n, already taken by the reset entry
antenna     22 nets, all rerouted by the routed repair, which had no antenna round
ir          two feed points where a TopMetal1 strap stops at a macro
slack       setup -0.093 ns at the slow corner (2 endpoints); hold +0.056 ns
clocks      clock slew 171 ps at typical on two pins behind a moved gate
electrical  SRAM input slews up to 1.38 ns after hold cells, a net with 4.87 ns
record      no runs/signoff.csv yet
=========== =============================================================

Its figures: die 2580.48 x 1621.62 um, 54,260 placed cells, 55.8%
utilization, wire 3.50 m, 365,413 vias, 54.6 mW on the workload, clock
latency 2.26 ns and skew 0.69 ns over the registers at the slow corner.

The fixes went into 7f3a1f2. Run 008b passed structure, crossings and
antenna, and still failed slack (-0.083 ns on the same chan_est path),
electrical (the same slews, and 143 ports whose buffers the setup repair
had removed) and clocks (191 ps on five pins). The flow's own extraction
timed that setup path at +0.29 ns. The difference is signoff's 12% more
wire capacitance at the slow corner, which on a nand2_1 driving 122 fF of
wire and a buf_1 driving 113 fF adds up to 0.37 ns, so 8669740 raised the
routed repair's setup margin to 0.40 ns, kept port buffers, and runs the
routed repair twice, since the rerouted nets of the first round brought
their own slew misses.

Two changes to the routed repair were tried on run 008b's repaired
database before the next whole run, each as a further repair round:

* Repair on global-route estimates stopped at once (RSZ-0074, the stored
  global routes no longer reach every pin after the router).
* Electrical repair on placement estimates, after setup and hold repair on
  the extracted parasitics, strung four buf_1 fanout buffers along
  ``ctl_data[1]`` (-2.04 ns once extracted) and left the same slew misses
  (4.36 ns on one net, 1.23 ns at ``u_finger_sched.u_table_1`` A_DIN[16]).

Neither was kept. A second round of the extracted-parasitics repair also
left those slews, because without an estimate the resizer sees no wire
(EST-0027).

Run 008b's remaining figures: static drop 0.30% (3.57 mV) on the worst
rail with the block fed at 277 VDD and 274 VSS crossings of a 200 um chip
grid, 54.6 mW on the workload at the typical corner, hold +0.057 ns, port
registers within 0.43 ns of their clock's mean, DRC deck and LVS clean.
The layout picture ``runs/cpc_rx_routed.png`` is made from its GDS by
``make picture``.

Run 008c is ``make signoff`` in a fresh clone of 8669740, whose routed
repair was replaced by that of 30a2eb6 before the repair stage ran. It
came out worse, and its flow changes were taken back in d3f3aa1:

================= ===================== =====================
figure            008b (7f3a1f2)        008c (30a2eb6)
================= ===================== =====================
setup, slow       -0.083 ns, 2 ends     -0.873 ns, 5 ends
clock slew, typ   191 ps on 5 pins      met
port skew         0.43 ns               0.79 ns (38 registers over 0.5 ns)
worst SRAM slew   0.80 ns at typ        1.57 ns at typ
================= ===================== =====================

Buffering clock wires over 400 um fixed the clock slew but moved the
controller's port registers away from the mean, and the fanout repair of
the routed repair strung a ``ctl_data`` net into a chain of buf_1 cells.
The whole run was stopped after these checks.

Run 008d is ``make signoff`` in a fresh clone of d3f3aa1, whose flow is that
of 7f3a1f2 with the layout picture and the first record added. It gave run
008b's figures exactly (setup -0.082669 ns, hold +0.056518 ns, 54,374 placed
cells, 0.298% drop, clock report 2.712 ns and 0.756 ns) and SIGNOFF FAIL with
26 checks passed and slack, clocks and electrical failed. Being the first
whole run with no ``runs/signoff.csv``, it ran with ``--record`` and wrote
that file, which is committed; the record check was therefore not judged.
The own checks passed but for the size report, and the clock report failed
on skew as before.
