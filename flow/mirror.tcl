# Cell mirroring after detailed placement and after the tree, in a session
# of its own
# At the end of the tree step's session, optimize_mirroring gave 8 of the
# base's 54,521 cells another orientation in two of four runs at 8 threads
# from the same placed database; in the two of them that wrote it, the
# database it started from was byte-identical. Runs 013 and 014 differed the
# same way (runs/014_repeat.rst). Run on the written database in a fresh
# session, it gave one result in every run (five of the base, two of the
# narrow revision), the one of run 013, and the split placement stage gave
# run 013's placed databases byte for byte. Nothing else is loaded before it,
# so the session is the same whatever the constraints and libraries.

source flow/settings/platform.tcl
set_thread_count $thread_count
read_db $::env(IN_DB)
optimize_mirroring
check_placement -verbose
write_db $::env(OUT_DB)
