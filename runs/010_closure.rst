010 Closure of the base at its causes
=====================================

Runs 010a, 010b and 011 take the base from run 008d's misses to a database
that sign-off passes, stage by stage on the parasitics of run 009.

Run 010a (e484134 with ``sg13g2_buf_1`` kept out of repair) brought in the
SRAM pin buffers, the port buffers, the Metal5 straps and the far clock
sinks' buffers. At placement the first try without that change strung
five buf_1 cells along ``u_chan_est.r_finger[2]`` (a fanout chain, 0.3 ns
each at slow), so global route read -0.94 ns before repair and -0.29 ns
after it on ``u_chan_est.new_i[7]``. Without buf_1 the worst path before
repair read -0.80 ns and -0.03 ns after it. Detailed route then gave -0.03
ns and hold -0.01 ns, but the routed repair made it -0.66 ns:

::

    0.16    6.14 ^ ctl_data[9] (in)
    1.36    7.50 ^ hold26524/X (sg13g2_dlygate4sd3_1)
    0.45    7.95 ^ wire5553/X (sg13g2_buf_16)
    1.38    9.33 ^ fanout26495/X (sg13g2_buf_2)
   -0.66   slack (VIOLATED)

Its electrical repair counted the antenna diodes of ``ctl_data[9]`` as
loads over the fanout limit of 8 and buffered the net, which has no wire
in the session until it is routed again. Sign-off read the same -0.654 ns.
It passed port buffers, SRAM loads and SRAM input slews, and all clock
checks, and failed one slew: ``_33918_`` (a221oi_1) drives two loads 1.2 mm
away at 2.72 ns against 2.51 ns. No ``repair_design`` of the flow touched
that net, with or without ``-max_wire_length 800``.

Run 010b repeats global route with margins taken from 010a's drift (setup
held from global route to the routed database, hold lost 0.04 ns, that one
slew read 28% over its estimate): setup 0.10 ns, hold 0.09 ns, electrical
30%. The routed repair no longer runs ``repair_design``, and
``flow/slew_buffers.tcl`` puts one buffer halfway along any net still over
a slew limit on the extracted parasitics (here ``_12891_``, the output of
``_33918_``).

============================ ========= ========= =========
figure (slow setup, fast hold) 010a      010b      sign-off 010b
============================ ========= ========= =========
global route, after repair   -0.03     +0.02     \-
detailed route               -0.03     +0.07     \-
hold, detailed route         -0.01     -0.03     \-
after the routed repair      -0.66     +0.08     met
hold after it                +0.04     +0.04     met
nets routed again            1,177     959       \-
============================ ========= ========= =========

Sign-off of 010b passed slack, electrical and clocks, and failed only on
the pending rows that no longer applied. Our clock script still missed:
0.735 ns of skew over every sink, from ``u_burst_track.energy[145]`` at
2.076 ns to ``u_ctl_decode.user_burst[4]`` at 2.811 ns. That latest path
held two of the far-sink buffers, one in front of the moved gate (0.17 ns)
and one behind it (0.34 ns). The gate moves had been chosen before either
buffer existed.

Run 011 buffers the far sinks before the gate moves as well as after, and
the gate move counts 0.17 ns for a buffer on any net beyond the 250 um
reach. At the tree the register arrivals closed from 2.177 to 2.722 ns
(1% to 99%, 010b) to 2.298 to 2.592 ns, and the skew over every sink from
0.735 to 0.558 ns on placement estimates.

Run 011 then met the clock script once routed (skew 0.675 ns, insertion
2.727 ns), but its routed repair turned +0.01 ns into -0.06 ns: the
legalizer had moved an antenna diode by 8 um, so the enable net of
``u_chan_est.g_buffer[8].u_entry_gate`` was routed again and came back with
0.134 pF of wire against 0.100 pF. The routed repair now locks every cell
that it neither added nor resized around its detailed placement, and runs
setup repair again after hold repair. On run 011's routed database that
repair routed 12 nets again instead of 1,088 and ended at +0.09 ns setup and
+0.04 ns hold, with the clock script at 0.665 ns of skew.

Run narrow1 took the narrow revision (e484134 with the uncommitted work
that became a82a82c, its scripts' first run past placement) through global route with no overflow on any layer (22.6% of the
capacity in use, base 21.3%) and -0.03 ns setup and +0.02 ns hold after
repair, then to -0.11 ns and -0.10 ns once routed. Its routed repair ran on
the script version of the moment and stopped with a Tcl error, so the run was
ended there; run 012 builds the narrow revision again from global route on.
