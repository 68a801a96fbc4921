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
