002 First placement on the designed floorplan
=============================================

Run with ``make place place-report`` on commit 4c96f59, eight threads.
Stage times: synthesis 35 s, floorplan 8 s, grid 4 s, global placement 96 s,
scan stitching 1 s, repair and detailed placement 60 s.

.. image:: cpc_rx_placed.png

Engines 0 to 3 are red, orange, yellow and green, finger_sched teal,
burst_track blue, chan_est violet, sir_tpc magenta, ctl_decode dark grey, the
writer and capture black, and other cells light grey. Macros are dark grey.

Outline
-------

The floorplan stage derives the outline from the scan-replaced cell area
(804,627 um2) and the macros (1,254,864 um2) at 50% and an aspect of 1.6:

::

   outline: cells 804627 um2, macros 1254864 um2, core 2567.04 x 1602.72 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2587.200 1625.400 ) um
   [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2577.120 1614.060 ) um
   Design area 2107151 um^2 51% utilization.

Timing
------

Mode func, slow corner for setup, fast for hold, ideal clocks, placement
parasitics (``flow/report_place.tcl``):

::

   worst slack max -0.28
   tns max -4.02
   worst slack min -0.69
   tns min -239.78

Setup is within the -0.41 ns allowed at this stage. Two kinds of path fail:

* The recovery of registers far from the core reset synchronizer. The
  release fans out to 8,700 flops through a buffer tree that repair built of
  sg13g2_buf_1 chains (``place12883`` to ``place12878``, 0.4 to 0.6 ns each).
* Controller words into ``u_ctl_decode``: ``ctl_data[17]`` arrives at 3.70 ns
  and goes through the packet decode to the bad-packet counter, 7.83 ns
  against 7.55 ns required. The same input also reaches the code-number
  register through a chain of buf_1 cells, because placement pulls that
  register towards sir_tpc in the east.

The fixes for the next run are a register stage on ``ctl_data`` at the west
edge before the decode, and a reset release that is buffered as a tree with
strong cells (or given a region beside its synchronizer). The window RAM read
path (the plan's 0.6 ns budget) does not appear among the worst paths with
ideal clocks. Hold is not repaired in this stage. It is the clock-tree run's
job, with the SRAM clock offset of the plan.

Region densities (finding R11)
------------------------------

::

   region west   width   735.9 um  cells     56470 um2  free    576825 um2  density   9.8%
   region middle width  1006.5 um  cells    619374 um2  free   1613154 um2  density  38.4%
   region east   width   824.6 um  cells    176443 um2  free    669403 um2  density  26.4%

The window-RAM channels in the west hold only the SRAM-facing registers, and
each engine's datapath sits in the middle beside its channel's mouth, as the
picture shows. That is the placement R11 asked for, reached here by the
placer without fences. Some engine cells sit in the south-east channel next to
the user-state RAMs, which serve the engines' code fetches.

Floorplan check
---------------

``flow/check_floorplan.py`` passes on this database (utilization, macro
orientation and keep-outs, pin sides and the clock corner, eight chains with
the radio chain alone, signal layers). ``make check-floorplan-fault`` mirrors
the second window RAM in a copy of the database, and the check then fails as
it should (commit after 9346c44, globally placed database):

::

   check_floorplan: FAIL g_engine\[1\].u_engine/u_window_ram.u_macro faces its pins (north) to a placement blockage, not a logic channel
   check_floorplan: 1 failures

Not done in this run
--------------------

* The grid has no Metal5 straps over the standard cells. Metal5 straps there
  cut the vias from the Metal1 rails to the TopMetal1 straps (PDN-0179), so the
  core grid is Metal1 rails with TopMetal1 straps, and Metal5 runs only over
  the SRAMs. This departs from the plan and stays open.
* No placement regions or fences for the engines, no hold repair, no clock
  tree, no routing.
