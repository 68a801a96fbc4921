007 First detailed route
========================

Run 007 used ``make route`` on run 006's database, eight threads. The
router reached no violation, and three rounds of antenna repair each needed
a further pass (26 nets, then 2, then none). The whole stage took about 20
minutes.

::

   wire length 3,500,404 um (Metal2 858,876, Metal3 1,375,808, Metal4 614,408, Metal5 578,980)
   vias 363,143

On its extracted parasitics (OpenRCX, the platform's rules, one model for
both corners) setup was met by +0.72 ns, and hold missed by -0.47 ns with a
TNS of -16.0 ns at the fast corner, among them the finger-table SRAM data
inputs (-0.19 ns). One net had a fanout of 18.

The repair stage that followed first stopped in the router (DRT-1010,
non-orthogonal wires), because the routed database had been extracted in
the same session, which alters the wires that the router reads. Extraction
now runs in a session of its own that writes SPEF, and ``make eco`` reads
that SPEF, repairs, takes the wires off the touched nets and routes them
again. The stage's database is also written before extraction now. This
database was not carried further.
