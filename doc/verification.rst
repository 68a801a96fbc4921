cpc_rx verification
===================

cpc_rx is checked by one self-checking top-level testbench, ``tb/cpc_rx_tb.sv``,
against a reference model written from the interface specification. The model
predicts every word on the estimate bus (finger, combined-symbol and status
words) and every TPC word bit for bit. The testbench drives the samples, the
controller link and the path reports from generated case files and compares
what comes out of the ports. It never looks inside ``dut``.

Reference model
---------------

The model is plain Python 3.11 with numpy, in ``model/``:

==================== ==============================================================
file                 contents
==================== ==============================================================
``cpc_model.py``     the block: radio pairing and word timing, arming, slip and
                     the period counter, finger table and scheduler, code-state
                     sweep, despreading, estimation and combining, tracker,
                     SIR and TPC, the estimate queue
``gen_cases.py``     the runs: stimulus, user signals, calls to the model, and
                     the case files
==================== ==============================================================

Most of the model works per block and per group. It keeps cycle numbers only
where the ports can see them. These are the capture edge of each radio word
(the first core edge after the radio edge that completes it, plus three), the
arming edge, the period phases of every fetch, sweep and block start, the dump
edge of every finger, and the edge at which each word enters the estimate
queue. The queue is replayed cycle by cycle against the ``est_ready`` pattern,
together with the controller link's hold after each status request, so that
drops under a hold-off and the edge that takes each held packet are exact.

Where the specification leaves a cycle-level order open, the model does not
pick one. It raises the case instead and the generator refuses to write a run
that meets it. The checked cases are listed below.

* A scheduler decision in the same period as a group fetch that invalidates an
  entry, when the outcome would depend on their order.
* A controller or path-report write near the decision, fetch or end of pilot
  of the same user, or near a period boundary (256 cycles of slack for
  ``ctl_ready``), and a parameter write near the end of pilot of any user.
* A status request within eight cycles of a period boundary, in a period with
  refusals, or next to a counted event.
* A queue outcome that differs between a word leaving one or two cycles after
  it enters, or between a leave and an entry in the same cycle.
* A core reset close to a dump or a queue entry, a radio reset or a
  realignment close to an engine's block start, and a frame word whose radio
  edge is within 1/16 of a period of a core edge. A run may instead take the
  design's TPC latency (``tpc_latency``), and then a TPC command that left
  before the reset is kept and one still in flight is lost. Only the realign
  run does so, for its closing core reset 13 cycles after a dump (below).
* A packet other than a status request, or one planned for an exact edge,
  that a status request holds back, a status request that would wait more
  than 240 cycles for ``ctl_ready``, and a status word whose contents differ
  between entering the queue one or eight cycles after its header.

Two more cases are raised because the model takes them at once where the
design spreads them over a span of the period, not because the specification
leaves them open: a realignment between the model's decision point (phase
1100) and the first decision of the design (phase 1104), and a realignment
inside the code-state sweep and the hold-back of controller writes around it
(phases 1116 to 1505). The model sweeps every user at phase 1120, while the
design sweeps user u at 1120 + 2u, and it keys a held write to the period of
its packet, while the design grants it after the move. No run moves the
counter in those spans, and none while a walk of decisions is
busy. A walk that a move cuts short (doc/interface.rst, Scheduling) was run
once, outside the repository on 525f033, with the second move of the realign
run at phase 1111 of a walk's period. It passed there, and on release 1.6
too, so it does not tell the two apart.

Testbench
---------

The testbench reads ``+test=NAME`` and ``+period_ns`` (default 8.138). The
radio clock runs at exactly four core periods, with a phase of
``phase/64`` of a core period and up to three drift windows, in which each
radio period is shorter or longer by ``delta/64`` of a core period. Inputs
are set up on falling edges, and outputs are sampled on falling edges, so the
bench has no race with the design at rising edges.

Every run starts with both resets asserted for exactly eight radio cycles,
which is their minimum length. Nothing is judged until the core reset has been
asserted for two cycles, because gate-level runs start from a random state.

====================== ================================================================
check                  rule
====================== ================================================================
estimate words         every finger and combined-symbol word equals the next expected
                       word, in order
status words           every status word equals the next expected status word
TPC words              every word equals the next expected word
TPC latency            1 to 16 cycles from the dump of finger 7 of block 31, where the
                       dump edge is derived from the samples the bench drove
TPC slot window        76,288 to 77,896 cycles after the slot's first chip is written
reset                  ``est_valid`` and ``tpc_valid`` low in core reset,
                       ``ctl_ready`` and ``srch_ready`` low in reset and for 256 cycles
                       after it
links                  no word waits more than 256 cycles for ready (outside a reset);
                       strict controller words are taken at exactly their planned edge
end of run             every expected word seen, every controller word and path
                       report taken
====================== ================================================================

The testbench derives each arming edge itself. It records, for each sample,
the first core edge after the radio edge that takes it, and adds three for the
word that the sample completes. The model writes its own dump edge next to
each TPC word, and the bench fails if the two differ.

The workload run prints the throughput figures over its measured periods.
``fingers_per_engine`` is the number of finger words that arrive in the
measured periods divided by ENGINES and by the number of periods. Each
period's count window starts 70 cycles after the period start, so that it
holds exactly the words of one block. ``bursting_users`` is the smallest
number of users seen in one such window. Every run with a TPC word prints
``tpc_latency_cycles``, its worst latency.

Runs
----

=========== ================================================================ ==========
run         what it covers                                                   finding
=========== ================================================================ ==========
workload    16 users, four paths on two antennas each (all 128 fingers),     R5, R17
            four slot phases, two measured slots with every user bursting;
            frame offsets 21 to 24 and 31 to 34, so that each of the 16
            groups crosses its user's frame start while bursting; the run
            for power activity
phase_early the workload's traffic for one slot, radio edges 6/64 of a       R1
            period ahead of a core edge
phase_late  the same, radio edges 8/64 of a period behind a core edge        R1
slip        the radio clock drifts by about 100 cycles over 12 periods, the  R1
            status word shows the slip, an early frame marker realigns the
            block, a status clear drops the sticky bit, and four users then
            run through a drift of 63 cycles early and back, which reaches
            the band's edge (+2 chips on a 32-cycle boundary)
swap        two waves of 16 users in four slot phases, one slot each; each   R2, R19
            second-wave user takes over its group in the block after the
            first-wave user's last block, in every group of every engine
            but group 0, whose user 1 has no signal and a code state for
            block 20 of its slot; with detection switched on after the
            first wave, user 1's slot is not detected, since its pilot
            energy holds only blocks 20 to 31 and not user 0's slot
frame       two users whose frames wrap at blocks 84 and 88 (frame offsets   R3
            21 and 22) while they burst, every block compared; a user
            continued by its detected burst after its pattern ends, and a
            weak user that is not detected and stops
holdoff     16 users, random ``est_ready`` within the allowance (no loss);   R4
            in its midst, with every group busy, three hold-offs of 96
            cycles that each take 14 status requests two cycles apart and
            are followed by 288 cycles high, so that no word is lost and no
            request waits more than 256 cycles; then 448 cycles low: 16
            words dropped, status word with the count and the overflow bit,
            then a status clear; last, user 105 (group 1 of engine 1) moved
            from frame offset 12 to 13 right after its pilot, continued at
            the new offset and, with every group busy, never refused while
            its new entry is pending (none refused in the last status word)
resets      core and radio reset alone at each cycle of a word's crossing    R6, R16,
            (one cycle before the first capture edge to the write edge),     R18
            with the toggle at 0 and 1; both resets together; an access in
            the first cycle after each; period-boundary status words check
            each new arming; a frame word captured inside a core reset,
            which must not arm; a radio reset and a core reset in
            mid-traffic; core resets at four cycles around the sweep's
            write of user 70 and four after the last word of a user config
            write; after the last clear a user with paths and no
            configuration and one with a configuration and no paths stay
            silent, and four earlier users return bit-exact with cleared
            estimates once configured again; tpc_hold cleared by the last
            core reset (see TPC hold cases)
track       a path stepping from 126 to 128 half-chips and back to 127, one  R7
            from 258 to 256, tracker steps past both ends of the span, a
            report at 600 half-chips, and a user that returns after a gap
            with its old estimates; two users that burst without a signal,
            with tpc_hold set, kept through a status clear and cleared
            again (see TPC hold cases)
codewrite   a user config write that changes the code in 24 consecutive      R8, R17
            periods, its last word at each cycle from 12 before to 11 after
            the sweep's read of that user; then a state one block behind,
            written after the sweep, so that one block gives no results,
            and in the next period the state for the block after; last,
            six code changes whose last words come 0 to 5 cycles before
            engine 2's code fetch at phase 552, so that one write-back
            meets the fetch on the state port and is repeated; user 2
            written again in block 1 of its slot with the state for block
            5, so that symbol 0 has no word and symbol 1's word holds
            blocks 5 to 7 alone; user 33 moved from frame offset 21 to 22
            in block 10 of its slot, continued at the new offset and never
            taken into a second group while its new entry is pending; at
            the end a slip and a realignment whose capture edge is three
            cycles after engine 0's fetch of group 3 at block 92, where
            user 40 (frame offset 13) continues a strong slot; after the
            refill it gives results in blocks 28 to 31 alone, without a
            signal, and its slot must not be detected, so the restart at
            that fetch must not be lost to the jump
overload    20 users in one slot phase for 16 groups: users 16 to 19         R5
            refused, then user 16 takes the group that user 3 leaves;
            140 more users of that phase with a cycle of two slots, refused
            in turn, so that the decisions run past the fetches at phase
            1536; five bad packets (unknown opcode, user 200, slot 15,
            register 4, path report for user 200); path 0 of user 7
            removed by a report, so that finger 0 opens its next slot
            without a word
realign     eight users of one slot phase burst one slot in four; a drift    R16
            of 100 cycles sets the slip bit, and a frame marker at period
            88 moves the counter back by 88 periods; the stored code states
            wait until the new counter reaches their blocks, and every user
            is bit-exact again in its next burst, 90 periods later (the
            generator stops if any user needs more than 606 periods); user
            5 carries a strong S of 20,056 out of block 22 of its slot into
            block 14 of another, gives noise results in blocks 20 to 31
            there and must not be detected; user 12, detected at block 31
            and moved from block 34 to block 26, must not be continued at
            block 36 in the new count, where its pattern says no burst; a
            user 45 bursts one slot by its pattern and is continued on its
            detection into the next; a second slip and frame marker move
            the counter 3 cycles after the dump of that slot's finger 7 of
            a detected block 31, and user 45 must not be continued at its
            block 36 in the new count, where its pattern says no burst;
            user 46, written just before the second move for block 542, the
            block before the new count's first sweep target, must be swept
            on and give results; last, user 60's first slot is detected and
            its tracker update rejects two moves past the ends of the span,
            a core reset falls 13 cycles after the dump of finger 7 of its
            block 31, and the status word after the memory clear must count
            no rejected delay
=========== ================================================================ ==========

Every run also ends with a status request, so the counters and the block
number are compared at least once in each.

TPC hold cases
--------------

Release 1.2 added tpc_hold, bit 8 of parameter register 1. Its cases are
placed in the track and resets runs, which the model and case generator make
since release 1.2 (doc/plan.rst, Release 1.2). Release 1.1's bench
and cases pass unchanged on release 1.2's RTL, where tpc_hold stays clear,
and release 1.2's track run fails on release 1.1's RTL at its fifth TPC word
(``got 180c expected 1804``, the hold code missing). In track, tpc_hold is set with the settings
before the arming. Users 24 and 27 have paths and burst by their pattern, but
they never transmit, so none of their slots is detected. A status clear
follows in period 47, and register 1 is written again with bit 8 clear in
period 125, between the pilot ends in blocks 115 and 123. In resets, register
1 is written with bit 8 set before the last core reset, and the settings after
that reset leave register 1 out, so the restart target is also 0. The four
traffic users stop transmitting at block 84 and burst one more slot.

Each case is named by the block in which its slot's pilot field ends, counted
from the arming:

====== ============= ===== ============================================ =====
run    users         block slot, tpc_hold                               field
====== ============= ===== ============================================ =====
track  20            75    first, detected, set                         00
track  22, 24        75    first, not detected, set                     11
track  27            83    first, not detected, set                     11
track  20            115   continued, detected, set                     11
track  24            115   continued, not detected, set and kept by the 01
                           status clear
track  27            123   continued, not detected, cleared by a write  11
resets 8, 17, 30, 31 115   continued, not detected, cleared by the core 11
                           reset
====== ============= ===== ============================================ =====

User 20's detected slot in block 115 must be up. A detected slot that is down
gives 00 with or without a hold code, so it can't show a hold code that
ignores the detection. The generator checks every word of the table, and it
stops when a change to a run moves one of them. It was seen to stop with a
model that gives the hold code in first slots too, and with one that keeps
tpc_hold through a core reset.

Results
-------

The bench on the RTL of release 1.7, as sign-off's bench check ran it in
run 034's base record run (Verilator 5.046, ``--binary --timing``, with the
kit's behavioural SRAM models and a small model of ``sg13g2_slgcp_1``). The
twelve runs took 48 s together on a loaded machine, so sign-off notes them
as slow (over 40 s).

=========== ======= ====== ===== ============================================
run         cycles  words  TPC   figures
=========== ======= ====== ===== ============================================
workload    299,560 11,739    32 fingers_per_engine 32, bursting_users 16,
                                 tpc_latency_cycles 12
phase_early 180,776  4,883    16 tpc_latency_cycles 12
phase_late  188,968  4,884    16 tpc_latency_cycles 12
slip        244,264  1,380     4 tpc_latency_cycles 12
swap        252,456  8,551    20 tpc_latency_cycles 12
frame       211,496  1,585     4 tpc_latency_cycles 12
holdoff     207,235  5,678    16 tpc_latency_cycles 12
track       277,032  2,377     7 tpc_latency_cycles 12
codewrite   226,680  1,175     4 tpc_latency_cycles 12
overload    197,160  5,930    16 tpc_latency_cycles 12
resets      630,084  3,003     8 tpc_latency_cycles 12
realign     477,063  5,945    15 tpc_latency_cycles 12
=========== ======= ====== ===== ============================================

The realign run has since gained its closing core reset (Rejected delays at
a core reset, below). In sign-off's bench check on the unchanged RTL it runs
543,337 cycles and checks 6,345 estimate words, 5 status words and 17 TPC
words, with tpc_latency_cycles 12, and passes; the twelve runs took 44 s
together there.

Every estimate, status and TPC word matches the model, and no deviation from
the interface specification has been seen. The checks were each seen to fail
on a corrupted copy of a case (one bit of an estimate, status or TPC word, a
missing word, a TPC dump edge, a latency and a slot window).

The runs added for the second plan reading were each seen to fail on a copy of
the RTL with one fault, while the committed RTL passes:

=================================================================== ==========
fault in the copy                                                   run fails
=================================================================== ==========
sweep without its frame-start branch (``restart`` held at 0)        workload,
                                                                    frame
engine takes a state whose block is one behind the user's block     codewrite
swap answered from the old half (no ``^ shadow_starts``)            swap,
                                                                    workload
sweep advances every state that is not current, whatever its block  realign,
                                                                    workload,
                                                                    frame, slip,
                                                                    codewrite,
                                                                    resets
no slot restart of the engines' groups at a move of the counter     realign
detections kept across a move of the counter                        realign
detected flags cleared in the move's cycle (release 1.6)            realign
controller write's fresh mark kept across a move (b3772eb)          realign
detected flags cleared at every period end after the first move     realign
user rows of the finger table cleared only at rows 0 to 127         resets
path table cleared only at rows 0 to 127                            resets
estimate history not written during the clear                       resets
a controller write-back lost to a code fetch is not repeated        codewrite
=================================================================== ==========

The tpc_hold faults below are patches in ``faults/`` against rtl/.
signoff/cpc_rx.toml lists each as a [[fault]] that must fail the bench, so
sign-off plants them in every run of that configuration, CI's included. Each
was also seen to fail the bench in a copy of the project before they were
listed:

=================================================================== ==========
fault in the copy                                                   run fails
=================================================================== ==========
tpc_hold stuck at 0 in the TPC field (``tpc_hold_stuck_0``)         track
tpc_hold stuck at 1 in the TPC field (``tpc_hold_stuck_1``)         track,
                                                                    resets
hold code also in a first slot (``hold_in_first_slot``)             track
hold code also in a detected slot (``hold_when_detected``)          track
hold given as 10 (``hold_code_on_bit_2``)                           track
tpc_hold kept through a core reset (``tpc_hold_not_reset``)         resets
tpc_hold cleared by a status clear (``tpc_hold_status_clear``)      track
tpc_hold taken from bit 9 (``tpc_hold_from_bit_9``)                 track
tpc_hold set by register 1 but never cleared                        track
(``tpc_hold_never_cleared``)
tpc_hold written by register 0 (``tpc_hold_in_register_0``)         track
tpc_hold written by every parameter packet                          track
(``tpc_hold_any_register``)
=================================================================== ==========

On release 1.1's RTL the track run fails at user 24's word in block 115
(``TPC word 5: got 180c expected 1804``), and the other eleven runs pass.
The release 1.1 testbench and cases, which never set bit 8, pass on the 1.2
RTL.

Clock gates of release 1.3
--------------------------

Release 1.3 puts registers that load seldom behind clock gates
(doc/plan.rst, Release 1.3: power). A gated register loads on every edge of
its gated clock, so a gate whose enable is stuck open changes what the
register holds wherever the bench can see it. One gate of each kind has
faults in ``faults/`` that sign-off plants in every run, CI's included:

=================================================================== ==========
fault                                                               run fails
=================================================================== ==========
scheduler's detected flags, enable stuck at 0                       frame
(``flag_gate_stuck_0``)
the same, stuck at 1 (``flag_gate_stuck_1``)                        frame
a pilot energy of burst detection, stuck at 0                       workload
(``energy_gate_stuck_0``)
the same, stuck at 1 (``energy_gate_stuck_1``)                      workload
the slot's noise sum in SIR and TPC, stuck at 0                     workload
(``noise_sum_gate_stuck_0``)
the same, stuck at 1 (``noise_sum_gate_stuck_1``)                   workload
the estimate history's write data, stuck at 0                       workload
(``ram_data_gate_stuck_0``)
the same, stuck at 1 (``ram_data_gate_stuck_1``)                    resets
the window write register, stuck at 0                               workload
(``window_write_gate_stuck_0``)
=================================================================== ==========

The realign run was also tried with ENGINES = 3 and 5, in copies outside the
repository with the constant changed in the package, the model and the
testbench and the cases written again (on 0ee075f, before the run gained its
closing core reset, below). It fails on release
1.6's RTL, at user 45's slot 0, and passes on this one in both. With 5
engines the other eleven runs pass too. With 3 the holdoff generator stops,
because its refused counts assume 16 groups, so holdoff was not judged
there, and the other ten runs pass.

The window write register stuck open loads the same held word again, which
no run can see, and neither can the estimator's and the TPC pipeline's step
registers, which are read only in the step after they load. Those gates have
no stuck-at-1 fault. The window write register's held word comes from the
radio domain, and sign-off's crossings check judges its gate as the
qualifier on both final databases.

Rejected delays at a core reset
-------------------------------

burst_track adds a tracker update's rejected delays to the rejected counter
from a register of their own (``moves_rejected``), loaded at the edge that
writes the update back to the path table and added at the next. A core reset
in that one cycle must clear the register along with the counter, and only
a status word after the reset can show that it did not. In the design the
write-back edge is the 13th after the dump of finger 7 of block 31, and the
TPC command leaves 12 cycles after the dump, within the specification's 16.
The realign run ends with that case. User 60's first slot is detected, and
its tracker update rejects the moves of the paths reported at 1 and 510
(step 2 in a first slot). The core reset falls a quarter cycle after the
write-back edge. The model takes the design's TPC latency for this reset
(``tpc_latency`` of the run), so the slot's TPC command is expected, and the
status word after the memory clear must count no rejected delay. Both
cycle counts are the design's: the write-back edge was read from a display
in a copy of the RTL, and the latency is the bench's figure
``tpc_latency_cycles``. Should the design write back at another edge, the
reset misses the cycle and the fault below stops failing, which fails
sign-off's faults check. The generator stops when user 60's slot gives other
than two rejected delays, as it did with the paths transmitted at 2 and 509.

=================================================================== ==========
fault                                                               run fails
=================================================================== ==========
the rejected delays on their way to the counter keep their value    realign
through a core reset (``moves_rejected_not_reset``)
=================================================================== ==========

With the fault in a copy of the RTL the realign run fails at its last status
word (``ERROR cycle 542539: status word 4: got 800000000000200000000000
expected 800000000000000000000000``, two rejected delays), and the other
eleven runs pass. signoff/cpc_rx.toml lists it as a [[fault]] that must fail
the bench.

The closing case lengthened the realign run from 477,063 to 543,337 cycles.
The noise of the samples it had before is drawn as before, and user 60's
TPC bits come from a generator of their own. Its first 29,057 samples and
5,935 estimate words are byte for byte those of release 1.7's run, and
every controller word, path report, reset, status word and TPC word of that
run is still in it. The added ones are user 60's case and one later TPC word
of user 46. Later estimate words of user 46 change with user 60's signal on
the same antennas. Release 1.6's RTL still fails the run at user 45's slot 0
(cycle 452,564) and b3772eb's at user 46's first word (cycle 478,164).

The realign generator stops with an error when a user has no results after
the realignment, as it did with a model whose sweep steps every state on by
one block whatever its block number. It also stopped with a model whose
first sweep after a move keeps a state written in the period that the move
cut short (user 46 gives no results), and with a detection threshold above
user 45's pilot energy (one end of pilot before the second move, for two).

Coverage over all runs is 99.7% of lines (1,304 of 1,308) and 98.5% of
branches (522 of 530) on release 1.7's RTL (sign-off's coverage check in run
034). Left out are the counters' saturation, the period
counter's wrap from 599 to 0 (see below), ``test_mode`` in the reset
synchronizer, a scheduler write to the second table half that meets an engine
fetch, and a TPC prefetch held back by the sweep's reads. The last cannot
happen, because the TPC trigger follows the dump of finger 7 of block 31
(phases 1028 + 16e and 1540 + 16e), outside the sweep.

Mutants
-------

The sign-off mutant run left eight survivors over the releases. Four are
caught by a stronger run, and four could not be seen at any port. The draw
follows the text of the RTL, so a number can move when lines move. On the
RTL of release 1.7, as on releases 1.6 and 1.5, it catches 28 of 30
mutants over all modules (one more is proved equivalent) and 19 of 20 in
control logic, and its survivors are 11, 26 and 100, the table's 11, 25 and
103 (run 034). Mutant 19 is caught by phase_early
there, because the engine's group number also selects the group's restart
flags.

===== ======================================================== ================
no.   mutant                                                   verdict
===== ======================================================== ================
13    ``u_radio_sync.stage1`` of the writer never reset        caught by resets
97    ``checked`` inverted as the load of ``expected_chip``    caught by slip
99    ``walk_write`` stuck at 0 as the load of ``aside_data``  caught by overload
11    ``result_slice`` never reset                             unobservable
103   ``last_written`` never reset                             unobservable
19    ``meta_group[1]`` of engine 1 inverted                   caught by phase_early
25    ``!sweep_offset[0]`` stuck at 1 in ``read_user_slot``    unobservable
15    bit 6 of group 5's pending user written as 0             caught by holdoff
===== ======================================================== ================

Mutant 13 lets the stage follow ``rst_radio_n`` during a core reset, so the
writer's radio view opens one cycle early after the release. A toggle left at
1 by a word completed inside the reset is then taken as a new word. The resets
run now places a frame word there, with the next word after the release, and
the status words at the next arming show the early start and a slip.

Mutant 97 compares the chip with the counter two cycles before the capture
instead of one. That changes the difference only for a capture on a 32-cycle
boundary of the phase, which happens when the words are exactly 63 cycles
early, where the difference is +2. The slip run now drifts that far, and its
last status word shows the false slip.

Mutant 99 loses a decision's position update when an engine fetch holds the
table port in the same cycle. That needs a walk still running at phase 1536.
The overload run's extra users keep the first decision walk busy until about
phase 1680, one update is set aside at the fetch, and the refused count in the
last status word differs.

Mutants 11 and 103 drop the reset of a register whose next value is zero
throughout a core reset (the engines' results and ``captured_track`` are reset
asynchronously). A core reset lasts at least 32 cycles and the synchronizer
holds it for two more edges, so the register is zero before the release.
Only ``test_mode``, which is 0 in functional use, could shorten the reset.

Mutant 19 swaps the group numbers 4 and 6, and 5 and 7, in engine 1's results.
It then gives group 6's restart flags to group 4's results, which the
phase_early run sees.

Mutant 15 of release 1.5's draw breaks the pass-2 membership test for a
user from 64 to 127 that holds a pending entry in group 5. Such a user is
seen only after a tn change while it holds the group, and then only if pass
2 reaches it before the entry swaps in. The holdoff run now moves user 105,
which holds group 5, to a new frame offset while every group is busy, so a
second take is refused and the last status word counts the refusal.

Mutant 25 also reads the user port in the odd cycles of the code-state sweep.
Each extra read is of the user read in the cycle before and reloads the same
target block before the sweep's write uses it. The other users of that port
cannot fall in the sweep (phases 1117 to 1504). Controller writes are held off
by the quiet window around it, and TPC reads follow finger 7 of block 31,
dumped at phases 1028 + 16e (done by about phase 1090) and 1540 + 16e.

Not covered
-----------

* A frame wrap at frame offset 0 while users burst, which needs 606 periods
  (1.24 million cycles) after the arming. The sweep's frame-start rule is
  covered at offsets 21 to 34. The same length keeps the period counter's
  own wrap from 599 to 0, and the slip comparison across it, out of every
  run.
* A realignment at a frame marker 38,400 chips after the last one, with the
  counter one period behind. The stored code states then wait almost a whole
  frame before the sweep reaches their blocks again. The realign run shows
  the same rule with a wait of 90 periods, and a whole frame would need more
  than the 65,536 samples that a case file holds. One run outside the
  repository, with a larger sample store and the marker near phase 1000 of
  period 599, took 2.55 million cycles and 24 s. Its eight users were bit-exact
  again 606 periods after the realignment, in their first burst after it.
* State inside the design. The testbench stays at the ports, because it also
  runs on netlists. That every row of the seven core SRAMs reads zero after
  each of the 19 clears of the resets run, and that no active group in a
  ready period fetches a code state for another block, except where codewrite,
  realign and resets make one on purpose, were checked once on the RTL with
  checkers bound into the design outside the repository.
* Counter saturation at 65,535, and a tracker update meeting a path report
  of the same user, which the specification orders but the runs keep apart.
* Scan shift, which a separate simulation covers.

Regenerating the cases
----------------------

The case files are generated and committed with the generator. To write all
runs, or some of them, from the repository root::

    python3 model/gen_cases.py
    python3 model/gen_cases.py slip swap

``--check`` runs the model without writing. Each run folder holds
``setup.hex`` (lengths, radio phase and drift), ``samples.hex``, ``ctl.hex``,
``srch.hex``, ``resets.hex``, ``ready.hex``, and the expected ``est.hex``,
``status.hex`` and ``tpc.hex``. The generator is seeded, so the files repeat
exactly.

Own checks on the netlists
--------------------------

Three short scripts of our own, under ``verify/``, cover what the sign-off
command does not. ``make own-checks`` runs them, and ``make signoff`` runs
them on the final netlist of each of the three revisions (``REV=narrow``
and ``REV=compact`` for the other two).

=============== ==================================================================
check           what it does
=============== ==================================================================
scan shift      with ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz,
                a marker and a 0011 pattern are shifted through each of the eight
                chains, which must give them back after exactly the chain length
                traced from the netlist (Icarus, kit cell models with a 0.1 ns
                clock-to-output delay so that a clock tree does not lose bits)
four-state      Icarus from an all-unknown start, both resets held for eight
                radio cycles, then one slot of four users (86,928 cycles); the
                control outputs (``ctl_ready``, ``srch_ready``, ``est_valid``,
                ``tpc_valid``) must be low in every cycle of the reset and never
                X or Z after it, data outputs may be X only while their valid is
                low, and finger, combined-symbol, status and TPC words must all
                be seen; run on the synthesized and the final netlist with
                running clocks, with both clocks stopped through the reset, and
                with the clocks stopped and ``test_mode`` high, so that the core
                leaves its reset without the synchronizers' two clock edges
size report     logic cells of the synthesized netlist (buffers, ties, fillers,
                decaps and antenna cells apart) against the corrected plan of
                about 36,000 within 10%, and the SRAM count against 11
=============== ==================================================================

The four-state run reaches the first TPC commands as early as the design
allows. After the memory clear it sends a status request, the settings (with
a detection threshold of 0, so every slot counts as a burst), the pilot
patterns and four users at frame offsets 1, 11, 21 and 31, each with its
code state for the first block of its slot. Path reports give each user four
paths, except user 5, whose fourth report has a delay of 600 and is
rejected. An unknown opcode and a report for user 200 make two bad packets.
Samples start 400 cycles after the reset release with a frame marker, so the
writer arms at once and the window is ready six periods later. In that first
ready period all four users are at block 36 and take groups 0 to 3 of engine
0, so their first slot starts four blocks later. The TPC commands leave in
periods 41 and 42 after the arming, and a closing status request follows
them. The run checks that the closing status word counts exactly one
rejected delay, two bad packets and nothing refused or dropped.

Samples are noise from an LFSR up to chip 768, which covers every path of
the first four blocks of the slot, and zero after it. Between samples and
between words, ``smp_data``, ``smp_sync``, ``ctl_data`` and ``srch_data``
are driven X. ``est_ready`` is low from time zero until 48 cycles after the
reset release (80 cycles, inside the hold-off allowance), and then for 96
cycles in every 1,024. The low ``est_ready`` during the reset is what lets
the run see a lost reset on ``est_valid``. With ``est_ready`` high, the
flop's next value does not depend on its own state, and the clocks running
during the reset load it with 0. The run stops at the first unknown control
output.

In ``make own-checks`` on the current build the run took 141 s on the
synthesized netlist and 235 s on the final one. Noise in every block of the
slot made the final run 329 s long, against 260 s for the run as it stands,
the two run side by side. A run with a planted fault stops at cycle 0 and
takes under 10 s.

Each check has a planted fault that it must fail (``make verify-faults``): a
scan enable tied low in the middle of chain 3, the reset of the flag behind
``srch_ready`` or of the ``est_valid`` flop tied inactive (both on the
synthesized and the final netlist), and a netlist trimmed to 30,000 cells,
while one trimmed to 33,000 must pass.
Both four-state faults must stop the run on an unknown control output. The
four-state run still misses a lost reset on any flop that the clocks load
from reset logic during the reset, because a reset held for the
specification's minimum with running clocks clears it. The ``tpc_valid``
flop is one: with its reset tied inactive the run on the synthesized netlist
passes. Only engine 0 carries users, and samples are zero after the first
four blocks of the slot, so an X that a zero sample would mask later in the
slot is not seen. Continuations, refusals, the tracker's moved delays, a
second core reset and a radio reset alone are not in the run. The scan check
tests shifting only, not capture.
