014 and 015 Rebuilds from a fresh clone
=========================================

Run 014: the mirroring choice
-----------------------------

Run 014 is ``RELEASE=1 make signoff`` in a fresh clone of d2a88a3 (run 013's
flow with its record committed), without ``RECORD``, so each sign-off run
compared its figures with run 013's record.

The narrow revision came out as in run 013: its placed, tree and final
databases were the same byte for byte (the final DEF too; the GDS differs
only in its time stamp), and its sign-off run ended in **SIGNOFF PASS**, 31
checks passed, the record 18 of 18 among them.

The base did not. Its placed database was run 013's byte for byte, but its
tree database gave 8 of 54,521 cells (flops of ``u_chan_est.g_buffer`` and
their tie cells) another orientation, with every name, master, position and
connection the same. From there the routed repair rerouted 12 nets in place
of 10, and the base's sign-off run read:

::

    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 5624, recorded as 5614 (within 0.02)
    SIGNOFF FAIL cpc_rx (not signed off): 29 passed; failed: record

with setup +0.105 ns (run 013: +0.129), hold +0.040 ns (+0.041), clock skew
over the registers 0.580 ns (0.587), 55,434 placed cells (55,418) and IR
drop 0.29%. Every other check passed. Its release runs were stopped once the
cause was found, since they compare the same record.

Cause. The orientations differ only where ``optimize_mirroring`` decides.
Four runs of the tree step from run 013's placed database at 8 threads gave
run 013's orientations twice and run 014's twice. Two of them also wrote the
database just before mirroring: it was the same byte for byte, and still
one gave run 013's result and the other run 014's (HPWL after mirroring
3,069,870.2 against 3,069,867.5 um). The same command run on the
written database in a fresh session, with nothing else loaded, gave run
013's result in each of five runs. The mirroring step's choice between equal
moves depends on the state of the session it runs in, not on the database.

Fix (7b2cd64). Detailed placement and the tree step write their database
before mirroring, and flow/mirror.tcl mirrors it in a session of its own.
Run from run 013's databases, the split stages gave run 013's placed and
tree databases byte for byte for both revisions, twice for the tree step.

Run 015: the rebuild at 7b2cd64
-------------------------------

Run 015 is ``RELEASE=1 make signoff`` in a fresh clone of 7b2cd64, without
``RECORD``, so both revisions are held to run 013's record.

``flow/signoff.sh`` gave 15 steps passed and 0 failed in 109 minutes.

=============================== ======================= =======================
check                           base                    narrow
=============================== ======================= =======================
sign-off run, held to the       **SIGNOFF PASS**, 30    **SIGNOFF PASS**, 31
record of run 013               (record 18 of 18)       (record 18 of 18)
release run (``--release``)     **SIGNOFF PASS**, 30    **SIGNOFF PASS**, 31
own checks                      10 of 10                10 of 10
clock report                    2.716 ns, 0.665 ns      2.725 ns, 0.541 ns
pin comparison                  \-                      passes; fails on its
                                                        moved pin
=============================== ======================= =======================

Every database of both revisions was run 013's byte for byte: placed, tree
(with the mirroring stage), global route, detailed route, routed repair and
final, the final DEF and netlist, and the views' netlist, abstract, pin file,
constraint files and Liberty models. The three SPEF files differ from run
013's only in their date line. The GDS files differ in byte order, and
KLayout's LayoutDiff found their layouts equal (338 cells in the base, 337
in the narrow revision). Each sign-off report's figures were run 013's,
except the time of the RTL simulation (35.0 s against 34.3 s, 28.4 s against
29.8 s).

Release 1.0 is this run: commit 7b2cd64, both revisions signed off from a
fresh clone at one commit.
