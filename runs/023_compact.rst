023 Release 1.4: the compact revision
=====================================

Release 1.4 adds a third routed revision of the frozen netlist, the
compact one, in an outline of at most 3,470,000 um2 between 1.5:1 and
1.7:1, with every target of release 1.3 held. Base and narrow stay as they
were. The floorplan is derived in doc/plan.rst (Compact revision) and its
review is in doc/design_review.rst (C1 to C10). The development runs used
the working tree's build at 8 threads on the base databases of run 022.

Release 1.3 again
-----------------

Run 022's make signoff ended at 17 of 19 steps, because the spare check
then counted the new root buffer. Run 022c repeated ``RECORD=1 RELEASE=1
make signoff`` in a fresh clone of c930f0b, the last commit before any
release 1.4 change, with 101 GB free on the disk that holds /var/tmp.

First floorplan (run 023)
-------------------------

The base's columns leave the compact core a middle of 772.8 x 1451.5 um
for 695,000 um2 of cells, so the window RAMs went to rows on the south and
north edges and the table column kept its units in channels between
abutting pairs. Run 023 placed it at 62.1% of the core after global
placement, with every region between 45% and 50% and the channels between
30% and 37%::

  region south         1401.7 x  469.8 um  cells    170490 um2  free    357153 um2  density  47.7%
  region middle        1401.7 x  512.0 um  cells    351344 um2  free    717617 um2  density  49.0%
  region north         1401.7 x  469.8 um  cells    159500 um2  free    357153 um2  density  44.7%
  region core          2333.3 x 1451.5 um  cells    929465 um2  free   2131938 um2  density  43.6%

Placed setup slack was +0.34 ns. The tree stage read 2.226 ns of insertion
and 0.417 ns of skew over every sink (make clock-report-cts), and global
route found no overflow at 29.1% of the routing resources, with 4.48 m of
wire against the base's 4.40 m. Its repair ended at -0.22 ns on two entry
gates of chan_est's queue, whose enable logic the placer had put 620 um
from where the tree step then moved the gates.

The grid step first stopped on unconnected Metal5 pieces (PSM-0069) in the
20 um lane west of the window rows and the 30 um lane east of the tables,
which cross no TopMetal1 strap. Such pieces are now left out, and the base's
grid database is the same byte for byte.

Leaves
------

The base keeps sg13g2_buf_16 leaves, since buf_8 ones read 0.765 ns of
skew once routed in release 1.3. The compact's farthest sink is 3.49 mm
from the clock pin against the base's 3.87 mm, so its tree has more room.
The same placed database with both buffer lists, own estimate at the tree
stage on placement parasitics:

============================ ========== ========== =========== ========
tree buffers                 insertion  skew       clock (mW)  total
============================ ========== ========== =========== ========
buf_4, buf_8, buf_16 (023)   2.226 ns   0.417 ns   17.22       40.53 mW
buf_4 and buf_8 (024)        2.541 ns   0.531 ns   13.43       36.72 mW
============================ ========== ========== =========== ========

The compact takes the list without buf_16 (flow/settings/cts.tcl), 3.8 mW
less at the tree stage, and its routed skew is judged on the routed
database below. The list binds the tree builder only: the clock-net repair
after it still sizes leaves up where their nets need it, so run 026's
compact has 519 sg13g2_buf_8 and 1,401 sg13g2_buf_16 leaf buffers, against
the base's 129 and 1,716, and 238 buf_8 and 211 buf_16 above them, against
98 and 412. Fewer leaves were not tried: the tree builder's cluster size of
8 is the Liberty fanout limit, and the compact has 1,926 leaf buffers
against the base's 1,857.

Review and trials not taken
---------------------------

The review found the engines away from their windows (C1): engine 1 sits
in front of W0, and its read data run up to 587 um to the capture
registers. Two trials did not fix it. Placement regions for the four
engines made the global placer compute a negative target density for each
region (GPL-0302, -2.81) and its overflow stayed near 7, so that run was
stopped. Fixing the 168 capture and read address registers beside their
window pins before global placement left the engines where they were and
cut the placed slack from +0.34 to +0.10 ns. The engines stay where the
placer puts them.

Routed (run 024)
----------------

With the smaller tree buffers, global route again found no overflow (29.2%) and
ended at -0.12 ns on two more entry gates of chan_est's queue. Detailed
route went from 1,358 violations after its first pass to none, with
3,546,404 um of wire and 362,080 vias. Before the routed repair the worst
path was -0.14 ns into the enable of u_sir_tpc's state data gate. The
repair's gate balance moved nothing, since the ungated registers already
lay within 0.620 ns (2.089 to 2.709 ns), and the repair ended at +0.04 ns
after the changed nets were routed again::

  u_chan_est.new_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.67    9.63    0.04 (MET)

The repair had reached +0.080 ns with its margin of 0.08 ns, and the
reroute took back 0.04 ns. Repaired to a margin of 0.12 ns with 20 passes,
the same database read +0.09 ns (engine 1's capture[30] and [31], the read
path of review row C1), so the compact repairs to that margin
(flow/settings/eco.tcl).

A sign-off run of this build (the repair to 0.08 ns) passed 29 of its
checks, with 37.48 mW on the workload, +0.041 ns of setup, +0.049 ns of
hold and 0.09% of static drop, and failed two. The record check failed
because the compact had no recorded figures yet, and the clock check failed
on the clock-pin slew at the typical corner::

  fail slew/func/typ_1p20V_25C: 161.61 ps (at most 150), g_engine[1].u_engine/u_code_generator.y[7]$_DFF_P_/CLK; 2 of 8583 pins over

Two buf_8 tree buffers drove their engine's code-generator registers and
also a leaf buffer 800 um away (clock_leaves.tcl), and the long wire slowed
the edge at the near registers. The routed repair now sizes up the driver
of any register's clock net whose slew passes 0.19 ns at the slow corner,
about 134 ps at typical (flow/clock_slew.tcl). On run 024's routed database
it took the two drivers to buf_16, and the worst register or SRAM clock pin
then read 0.168 ns at slow, with setup at +0.06 ns. On the base the step
sizes nothing, and the repaired base database is run 022's byte for byte.

The spare check of run 024 also failed, on an SRAM output buffer
(sram_output_191) 229.1 um from its nearest island, against 160 um. The
placer had left the rows in front of W0's and W2's west ends empty, so no
island stood there, and the pin buffers that detailed placement adds came
later. The compact's islands now also reach the place of every SRAM pin
buffer (flow/spares.py, spare_sram_buffers), which gives 76 islands where
run 024 had 80. The spare databases of base and narrow are the same byte
for byte.

Run 025, the first release run of the three revisions (a76a353), was
stopped during detailed route once the clock slew was found, and run 026
started from af44cb0 with the step above.

Release run (026)
-----------------

Run 026 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone of
af44cb0, with 90 GB free on the disk that holds /var/tmp. The three flows
ran side by side from the base's stitched netlist (about 45 minutes to
their views). The base's and the narrow revision's databases, from
placement to the final one, are run 022's byte for byte, so their figures
are run 022's to the last digit.

The compact placed as run 023 did, since its global placement's inputs had
not changed, and only the spare islands (76) and everything after them
differ from the development runs. Its global route ended at -0.23 ns on two
entry gates of chan_est's queue, and the routed repair delayed one gate
(``g_engine[3].u_engine/u_write_gate``), sized two tree buffers for clock
slew and ended at +0.08 ns. The clock report read 2.726 ns of insertion and
0.620 ns of skew over every sink, and the worst register or SRAM clock pin
0.150 ns of slew at the slow corner.

============================== ========== ========== ==========
sign-off (record run)          base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.128     +0.099     +0.082
hold, func fast (ns)           +0.043     +0.034     +0.045
register skew (ns)             0.606      0.604      0.590
clock-pin slew, typical (ps)   86.4       78.0       92.9
static drop                    0.20%      0.16%      0.09%
power (mW)                     41.89      41.69      37.34
clock power (mW)               18.21      18.07      13.60
utilization routed             56.7%      59.1%      68.0%
wire length (um)               3,454,272  3,511,456  3,527,154
vias                           359,309    363,179    360,329
============================== ========== ========== ==========

The record runs gave SIGNOFF PASS for the three configurations with 30
checks each, and the release runs, held to that record, SIGNOFF PASS with
31 checks each.

The own checks then passed 20 of 20 on each revision: scan shift through
the eight chains (55 + 1,219 + 1,218 + 1,218 + 1,219 + 3 x 1,218 flops on
each), the four-state runs on both netlists over the whole stimulus, the
size report, the spare check (compact: 76 islands, farthest logic cell
149.2 um from an island, limit 160 um) and the planted fault of each. make
signoff ended with 30 of 30 steps passed, in 2 hours and 1 minute. The
compact's power against the base's (make REV=compact power-compare)::

  Total 41.892 mW to 37.338 mW (-10.9%)

All of it is the clock tree (17.92 to 13.32 mW). runs/power_026_compact.csv
is the compact's breakdown that flow/power_breakdown.py wrote in run 026. Engine 1's read of its
window is the compact's worst setup path (runs/worst_paths_026_compact.txt)::

  worst setup 1: start g_engine[1].u_engine/u_window_ram.u_macro/B_DOUT[31] end g_engine[1].u_engine/capture[31]$_DFF_P_/D slack 0.082 ns

