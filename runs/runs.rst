Runs
====

Every run of the flow that decided something, in order. Slack is at the slow
corner for setup and the fast corner for hold, in mode func, with ideal
clocks before the clock tree. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 4c96f59
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,073 logic cells
     - 001_synthesis.rst
   * - 002
     - 4c96f59
     - detailed placement
     - -0.28
     - -4.02
     - -0.69 (no hold repair yet)
     - \-
     - \-
     - 852,000 (51% of the core with macros)
     - 002_placement.rst
   * - 003
     - 8b5cf01 (stages added after it)
     - clock tree and repair
     - -0.41
     - -5.10
     - -0.03 (1,696 hold buffers)
     - \-
     - \-
     - \-
     - 003_clock_tree.rst
   * - 004
     - 8b5cf01 (stages added after it)
     - global route, stopped in antenna repair
     - \-
     - \-
     - \-
     - 260 (GRT_ALLOW_CONGESTION=1)
     - \-
     - \-
     - 003_clock_tree.rst
   * - 005
     - 70d42ca
     - clock tree and repair
     - +0.03
     - 0.00
     - +0.04 (1,411 hold buffers)
     - \-
     - \-
     - \-
     - 005_clock_tree.rst
   * - 006
     - 70d42ca
     - global route and repair
     - -0.25
     - -0.96
     - -0.08
     - 0 (351 before the channel blockages)
     - \-
     - \-
     - 006_global_route.rst
   * - 007
     - 70d42ca
     - detailed route, extracted
     - +0.72
     - 0.00
     - -0.47
     - 0
     - 0 (router)
     - \-
     - 007_detailed_route.rst
   * - 008a
     - f19a3b5
     - whole sign-off (``make signoff``)
     - -0.093
     - -0.14 (2 endpoints)
     - +0.056
     - 0
     - 0 (DRC deck), 22 antenna nets
     - 1,029,621 (55.8%)
     - 008_whole_signoff.rst
   * - 008b
     - 7f3a1f2
     - whole sign-off (``make signoff``)
     - -0.083
     - -0.13 (2 endpoints)
     - +0.057
     - 0
     - 0 (DRC deck)
     - 1,030,318 (55.8%)
     - 008_whole_signoff.rst
   * - 008c
     - 30a2eb6
     - whole sign-off, stopped after timing
     - -0.873
     - -2.71 (5 endpoints)
     - \-
     - 0
     - \-
     - \-
     - 008_whole_signoff.rst
   * - 008d
     - d3f3aa1
     - whole sign-off (``make signoff``), recorded
     - -0.083
     - -0.13 (2 endpoints)
     - +0.057
     - 0
     - 0 (DRC deck)
     - 1,030,318 (55.8%)
     - 008_whole_signoff.rst
   * - 009
     - e484134
     - analysis of run 008d's database (parasitics of sign-off)
     - -0.083
     - -0.13
     - +0.057
     - \-
     - \-
     - \-
     - 009_correlation.rst
   * - 010a
     - e484134 (buf_1 out of repair)
     - routed, sign-off without DRC
     - -0.654
     - -6.34 (33 endpoints)
     - +0.04
     - 0
     - \- (not run)
     - \-
     - 010_closure.rst
   * - 010b
     - a82a82c
     - routed, whole sign-off
     - +0.112
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,053,136 (56.4%)
     - 010_closure.rst
   * - 011
     - 7815d7c
     - routed, clock script
     - +0.09 (flow)
     - 0
     - +0.04 (flow)
     - 0
     - \-
     - \-
     - 010_closure.rst
   * - 012
     - 3dbf0df
     - whole sign-off of the base, fresh clone: SIGNOFF PASS
     - +0.029
     - 0
     - +0.041
     - 0
     - 0 (DRC deck)
     - 1,053,092 (56.4%)
     - 012_release.rst
   * - 012 narrow
     - 3dbf0df
     - whole sign-off of the narrow revision: setup missed
     - -0.077
     - -0.20 (5 endpoints)
     - +0.042
     - 0
     - 0 (DRC deck)
     - 1,061,754 (59.0%)
     - 012_release.rst
   * - narrow1
     - e484134 with the uncommitted work that became a82a82c
     - narrow revision to detailed route (stopped in its routed repair)
     - -0.11 (routed), -0.03 (global route)
     - -0.11
     - -0.10 (routed)
     - 0
     - \-
     - \-
     - 010_closure.rst
   * - narrow2
     - 407898a, routed repair again at 450a0d0 (development build)
     - narrow revision from the base's placed database to the routed
       repair; ``signoff run --only timing``
     - +0.022 (sign-off timing)
     - 0
     - +0.042
     - 0
     - 0 after the routed repair's route
     - \-
     - 013_release.rst
   * - 013
     - 407898a to 981e322 (same build, restarted)
     - whole sign-off of the base, fresh clone: SIGNOFF PASS, release run
       SIGNOFF PASS
     - +0.129
     - 0
     - +0.041
     - 0
     - 0 (DRC deck)
     - 1,053,065 (56.4%)
     - 013_release.rst
   * - 013 narrow
     - 981e322
     - whole sign-off of the narrow revision: SIGNOFF PASS, release run
       SIGNOFF PASS
     - +0.022
     - 0
     - +0.042
     - 0
     - 0 (DRC deck)
     - 1,055,810 (58.8%)
     - 013_release.rst
   * - 014
     - d2a88a3
     - whole sign-off of the base from a fresh clone against run 013's
       record: SIGNOFF FAIL on the record (excepted endpoints 5,624
       against 5,614; 8 cells mirrored otherwise in the tree step);
       release runs stopped once the cause was found
     - +0.105
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,053,167 (56.4%)
     - 014_repeat.rst
   * - 014 narrow
     - d2a88a3
     - whole sign-off of the narrow revision against run 013's record:
       SIGNOFF PASS, databases as in run 013 byte for byte
     - +0.022
     - 0
     - +0.042
     - 0
     - 0 (DRC deck)
     - 1,055,810 (58.8%)
     - 014_repeat.rst
   * - 015
     - 7b2cd64
     - release 1.0: whole sign-off of the base from a fresh clone against
       run 013's record: SIGNOFF PASS, release run SIGNOFF PASS; databases
       as in run 013 byte for byte
     - +0.129
     - 0
     - +0.041
     - 0
     - 0 (DRC deck)
     - 1,053,065 (56.4%)
     - 014_repeat.rst
   * - 015 narrow
     - 7b2cd64
     - release 1.0: whole sign-off of the narrow revision against run 013's
       record: SIGNOFF PASS, release run SIGNOFF PASS
     - +0.022
     - 0
     - +0.042
     - 0
     - 0 (DRC deck)
     - 1,055,810 (58.8%)
     - 014_repeat.rst
   * - 016
     - afa15b2
     - routed and filled, both revisions; first spare islands (14 cells);
       narrow sign-off of structure, equivalence, gate simulation, LVS,
       routing and electrical: one capacitance miss (309 fF)
     - +0.05 base, +0.10 narrow (flow's routed report)
     - 0
     - +0.04 base, +0.05 narrow
     - 0
     - narrow: routing check passes
     - 1,070,580 base, 1,070,505 narrow (cells less macros)
     - 016_spares.rst
   * - 017
     - da90e04, 0cb578a
     - routed and filled, both revisions; second spare islands (17 cells);
       clock report 0.716 ns of skew on the base, over the 0.7 ns limit;
       stopped in the views
     - +0.11 base, +0.09 narrow (flow)
     - 0
     - +0.04 both (flow)
     - 0
     - \-
     - 1,077,865 base, 1,078,699 narrow (cells less macros)
     - 017_release.rst
   * - 018
     - 612f68c
     - whole sign-off of both revisions; SRAM clock floor, skew 0.623 and
       0.555 ns; narrow frozen check failed on an unmatched exception;
       stopped in DRC
     - +0.05 base, +0.13 narrow (flow)
     - 0
     - +0.04 both (flow)
     - 0
     - not finished
     - 1,077,708 base, 1,078,687 narrow (cells less macros)
     - 017_release.rst
   * - 019
     - f839d98
     - release 1.1: whole sign-off of the base from a fresh clone,
       record and release runs
     - +0.048
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,077,708 (57.0%)
     - 017_release.rst
   * - 019 narrow
     - f839d98
     - release 1.1: whole sign-off of the narrow revision, record and
       release runs
     - +0.127
     - 0
     - +0.043
     - 0
     - 0 (DRC deck)
     - 1,078,686 (59.4%)
     - 017_release.rst
   * - s3
     - 6a0a739 to 7daeda6
     - development of release 1.2's metal change on run 019's final
       databases; sign-off runs of the base (all checks but the record) and
       of the narrow revision (parasitics, then DRC, LVS, routing)
     - +0.048
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,077,708 (57.0%)
     - 020_release.rst
   * - 020 base
     - 7daeda6
     - release 1.2: release 1.1 rebuilt byte for byte, the change in metal,
       whole sign-off of cpc_rx_eco, record and release runs
     - +0.048
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,077,708 (57.0%)
     - 020_release.rst
   * - 020 narrow
     - 7daeda6
     - release 1.2: the same on the narrow revision, cpc_rx_narrow_eco
     - +0.127
     - 0
     - +0.043
     - 0
     - 0 (DRC deck)
     - 1,078,686 (59.4%)
     - 020_release.rst
   * - s4
     - ca94cf5 to b346af9
     - development of release 1.3 in the working tree's build: leaf buffer
       trials, the first gated builds, tree-stage trials of the clock
       changes, and the routed gate balance on copies of run 021's routed
       databases
     - +0.13 (base, balance trial)
     - 0
     - +0.04
     - 0
     - 0 (router)
     - \-
     - 021_power.rst
   * - 021 base
     - 86f7741
     - release 1.3 attempt: both flows, whole sign-off of cpc_rx; 29 of 30
       checks passed, faults could not run (disk full in /var/tmp)
     - +0.129
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,067,074 (56.7%)
     - 021_power.rst
   * - 021 narrow
     - 86f7741
     - release 1.3 attempt: SIGNOFF PASS for cpc_rx_narrow (30 checks)
     - +0.099
     - 0
     - +0.034
     - 0
     - 0 (DRC deck)
     - 1,067,105 (59.1%)
     - 021_power.rst
   * - 022 base
     - b346af9
     - release 1.3: both flows from synthesis, whole sign-off of cpc_rx,
       record and release runs
     - +0.128
     - 0
     - +0.043
     - 0
     - 0 (DRC deck)
     - 1,067,119 (56.7%)
     - 021_power.rst
   * - 022 narrow
     - b346af9
     - release 1.3: the same on the narrow revision, cpc_rx_narrow
     - +0.099
     - 0
     - +0.034
     - 0
     - 0 (DRC deck)
     - 1,067,105 (59.1%)
     - 021_power.rst
   * - 022c
     - c930f0b
     - release 1.3 again in a fresh clone: both flows and sign-off runs;
       29 of 30 checks passed on each revision with run 022's figures, the
       lock check failed on the compact's limits file, so no release runs
     - +0.128 / +0.099
     - 0
     - +0.043 / +0.034
     - 0
     - 0 (DRC deck)
     - as run 022
     - 023_compact.rst
   * - 023
     - 4c53820
     - compact: first floorplan through global route, working tree's build
     - -0.22 (global route)
     - -0.42
     - \-
     - 0
     - \-
     - 929,465 placed (64.5%)
     - 023_compact.rst
   * - 024
     - d551d1a
     - compact: sg13g2_buf_8 leaves, detailed route and repair, one
       sign-off run (29 checks passed, clock-pin slew and record failed)
     - +0.041 (sign-off)
     - 0
     - +0.049
     - 0
     - 0 (DRC deck)
     - 1,055,627 (68.2%)
     - 023_compact.rst
   * - 025
     - a76a353
     - release 1.4 attempt, three flows from synthesis; stopped in
       detailed route once run 024's clock-pin slew was found
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 023_compact.rst
   * - 026 base
     - af44cb0
     - release 1.4: the three flows from synthesis, whole sign-off of
       cpc_rx, record and release runs; databases as run 022's
     - +0.128
     - 0
     - +0.043
     - 0
     - 0 (DRC deck)
     - 1,067,119 (56.7%)
     - 023_compact.rst
   * - 026 narrow
     - af44cb0
     - release 1.4: the same on the narrow revision
     - +0.099
     - 0
     - +0.034
     - 0
     - 0 (DRC deck)
     - 1,067,105 (59.1%)
     - 023_compact.rst
   * - 026 compact
     - af44cb0
     - release 1.4: the compact revision, cpc_rx_compact, record and
       release runs
     - +0.082
     - 0
     - +0.045
     - 0
     - 0 (DRC deck)
     - 1,049,788 (68.0%)
     - 023_compact.rst
   * - 027
     - d06cdbf
     - release 1.5, fresh clone: the three revisions to their views; the
       compact's routed repair ends at -0.004 ns on an SRAM read, so
       sign-off was not started
     - -0.004 (compact)
     - -0.004
     - +0.03 (compact)
     - 0
     - \-
     - \-
     - 027_release.rst
   * - 028
     - 1b93e28
     - the same clone: routed repair with useful skew again; stopped in
       the narrow's repair on 16 shorts to the Metal5 straps
     - +0.10 (compact)
     - 0
     - +0.03 (compact)
     - 0
     - 16 shorts (narrow, router)
     - \-
     - 027_release.rst
   * - 029
     - 9a7b9bd
     - the same clone: the narrow's clock gate beside its tree; the
       narrow's repair stopped on DRT-0222 (a buffer left without loads)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 027_release.rst
   * - 030 base
     - 22313ed
     - the same clone: the whole sign-off of the three revisions; SIGNOFF
       FAIL on the RTL check alone
     - +0.160
     - 0
     - +0.004
     - 0
     - 0 (DRC deck)
     - 1,087,018 (57.2%)
     - 027_release.rst
   * - 030 narrow
     - 22313ed
     - the same on the narrow revision; SIGNOFF FAIL on the RTL check,
       setup and port-register skew
     - -0.228
     - -0.715
     - +0.021
     - 0
     - 0 (DRC deck)
     - 1,086,530 (59.6%)
     - 027_release.rst
   * - 030 compact
     - 22313ed
     - the same on the compact revision; SIGNOFF FAIL on the RTL check
       alone
     - +0.103
     - 0
     - +0.028
     - 0
     - 0 (DRC deck)
     - 1,071,938 (68.7%)
     - 027_release.rst
   * - 031 (1)
     - 4c51b50
     - release 1.5 again, fresh clone: the RTL check's names, est_ready out
       of the entry gates' enables, the narrow's tree buffers beside their
       loads; base and compact to their views with 0.788 and 0.703 ns of
       skew over every sink, the narrow's tree stage stopped on an inverter
     - +0.09 (base)
     - 0
     - +0.03 (base)
     - 0
     - \-
     - \-
     - 027_release.rst
   * - 031 (2)
     - 6a3e08c
     - the same clone: the clock floor in the routed repair, the narrow
       built; sign-off stopped on unrouted clock floor nets (parasitics) and
       on capacitance in narrow and compact
     - +0.05 (narrow)
     - 0
     - +0.03 (base)
     - 0
     - \-
     - \-
     - 027_release.rst
   * - 031 base
     - de1b718
     - the same clone: routed repair with the router's incremental mode
       first and capacitance buffers found by STA name; SIGNOFF PASS
     - +0.088
     - 0
     - +0.032
     - 0
     - 0 (DRC deck)
     - 1,090,075 (57.3%)
     - 027_release.rst
   * - 031 narrow
     - de1b718
     - the same on the narrow revision; SIGNOFF PASS
     - +0.047
     - 0
     - +0.044
     - 0
     - 0 (DRC deck)
     - 1,084,705 (59.6%)
     - 027_release.rst
   * - 031 compact
     - de1b718
     - the same on the compact revision; SIGNOFF PASS, with 0.720 ns of
       skew over every sink in the own clock report
     - +0.136
     - 0
     - +0.043
     - 0
     - 0 (DRC deck)
     - 1,075,910 (68.8%)
     - 027_release.rst
   * - 032 base
     - d27c6e8
     - release 1.6 in the project's checkout: sums and detections restarted
       at a move of the counter, SRAM clock pins in the clock floor; built
       from synthesis, SIGNOFF PASS
     - +0.070
     - 0
     - +0.040
     - 0
     - 0 (DRC deck)
     - 1,089,865 (57.3%)
     - 032_release.rst
   * - 032 narrow
     - d27c6e8
     - the same on the narrow revision; SIGNOFF PASS
     - +0.066
     - 0
     - +0.041
     - 0
     - 0 (DRC deck)
     - 1,086,274 (59.6%)
     - 032_release.rst
   * - 032 compact
     - d27c6e8
     - the same on the compact revision; SIGNOFF PASS, 0.565 ns of skew
       over every sink in the own clock report
     - +0.113
     - 0
     - +0.039
     - 0
     - 0 (DRC deck)
     - 1,079,053 (68.9%)
     - 032_release.rst
   * - 033
     - b3772eb
     - release 1.7's first RTL mend (detections in flight) in the
       project's checkout: the three revisions from synthesis to their
       views, stopped in sign-off when the code-state fault (X2) was found;
       flow's own report after the routed repair, base
     - +0.11
     - 0
     - +0.03
     - 0
     - 0 (router)
     - \-
     - 034_release.rst
   * - 034 base
     - 0ee075f
     - release 1.7 in the project's checkout: detections in flight and
       code-state marks taken back at a move; built from synthesis,
       SIGNOFF PASS; three port-register cells past the spare lane reach
     - +0.037
     - 0
     - +0.045
     - 0
     - 0 (DRC deck)
     - 1,087,345 (57.2%)
     - 034_release.rst
   * - 034 narrow, first
     - 0ee075f
     - the same on the narrow revision; 88 spare islands against the
       base's 87, so sign-off's frozen check failed on spare_087's flops
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 034_release.rst
   * - 034 narrow, second
     - ddb37a6
     - the narrow revision again from its spare islands, no more than the
       base's; sign-off's clock check failed on one register's clock-pin
       slew, 154.15 ps at typical; flow's own report after the routed repair
     - +0.09
     - 0
     - +0.05
     - 0
     - 0 (router)
     - \-
     - 034_release.rst
   * - 034 narrow
     - 671d4b2
     - the narrow revision again from its routed repair, the register's
       clock pin on a buffer of its own; SIGNOFF PASS
     - +0.091
     - 0
     - +0.047
     - 0
     - 0 (DRC deck)
     - 1,086,871 (59.6%)
     - 034_release.rst
   * - 034 compact
     - 0ee075f
     - the same on the compact revision; SIGNOFF PASS, 0.642 ns of skew
       over every sink in the own clock report
     - +0.144
     - 0
     - +0.037
     - 0
     - 0 (DRC deck)
     - 1,069,215 (68.6%)
     - 034_release.rst
