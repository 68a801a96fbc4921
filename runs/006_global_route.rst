006 Global route without overflow
=================================

Run 006 used ``make grt`` at 70d42ca. The tie cells now get one cell per
load (``repair_tie_fanout`` in the place stage), which removed the tie nets
of up to 1,947 loads behind run 004's GRT-0228.

The first attempt in this run routed clocks on Metal4 and Metal5 only and
overflowed by 351, almost all of it at the west end of the channel between
the two ``est_history`` SRAMs (x 1,750 to 2,000 um, y 600 to 880 um). The
placer had filled that 119 um channel with ``chan_est`` logic, every net of
the channel leaves at its west end, and 71 of the 246 reported gcells were
clock nets with no capacity left over the RAMs.

::

   Metal1 20   Metal2 8   Metal3 40   Metal4 76   Metal5 207   total 351

The fix: partial placement blockages at 40% over the three channels of the
east pairs, for the global placer only (the detailed placer would take them
as full ones, DPL-0036, so the place stage removes them first), clocks on
Metal3 to Metal5, and 30 congestion iterations. The route then had no
overflow at 21% usage:

::

   Metal1 15.0%  Metal2 41.4%  Metal3 39.9%  Metal4 13.5%  Metal5 10.1%   overflow 0

Repair on global-route parasitics took setup from -0.34 to -0.25 ns and
hold from -0.48 to -0.08 ns. Antenna repair left no violation (197 nets
before, jumpers and 182 diodes).
