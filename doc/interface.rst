cpc_rx interface specification
==============================

cpc_rx receives the gated uplink DPCCH of up to 192 users of one sector. Two
antennas of half-chip samples are written into a 512-chip window, ENGINES
despread engines correlate each bursting user's fingers against its long
scrambling code, and the results are filtered, combined and turned into one
TPC command per user and slot. This document gives everything that is seen at
the ports, with the internal schedule that fixes when it is seen. It is
written so that a testbench and a reference model can be built from it alone.

Numbers below are for ENGINES = 4 unless a formula is given. ENGINES may be 3
to 5. "Cycle" means a clk_core cycle. ``a >>> n`` is an arithmetic shift right
(rounding towards minus infinity), ``sat8(v)`` clamps v to -128..127, and
``|v|`` is the absolute value.

Ports
-----

Every input is sampled and every output is driven on the rising edge of its
clock. All transfers on valid/ready links happen on an edge where both valid
and ready are high.

============== ===== ===== ========= =====================================================
port           dir   width clock     use
============== ===== ===== ========= =====================================================
clk_core       in    1               core clock, 122.88 MHz
clk_radio      in    1               radio interface clock, 30.72 MHz
rst_core_n     in    1     async     core-domain reset, active low
rst_radio_n    in    1     async     radio-domain reset, active low
smp_valid      in    1     radio     a sample is on smp_data
smp_sync       in    1     radio     this sample is the first of a radio frame
smp_data       in    16    radio     one half-chip sample of both antennas
ctl_valid      in    1     core      controller word valid
ctl_data       in    32    core      controller word
ctl_ready      out   1     core      controller word accepted
srch_valid     in    1     core      path report valid
srch_data      in    32    core      path report
srch_ready     out   1     core      path report accepted
est_valid      out   1     core      estimate word valid
est_data       out   96    core      estimate word
est_ready      in    1     core      estimate word accepted
tpc_valid      out   1     core      TPC command, one cycle
tpc_data       out   16    core      TPC command word
scan_en        in    1     both      scan shift enable (0 in functional use)
test_mode      in    1     both      test mode, bypasses reset synchronizers (0 in use)
scan_in        in    8     both      scan chain inputs (chain 0 is the radio domain)
scan_out       out   8     both      scan chain outputs
============== ===== ===== ========= =====================================================

The radio clock is asynchronous in phase but is derived from the same NodeB
reference as the core clock, so its frequency is exactly a quarter of it.
smp_valid is high once every four radio cycles, giving two samples per chip.

Samples and the window
----------------------

A sample holds both antennas, each as 4-bit two's complement I and Q:

======= ===========
bits    field
======= ===========
[3:0]   antenna 0 I
[7:4]   antenna 0 Q
[11:8]  antenna 1 I
[15:12] antenna 1 Q
======= ===========

The radio side pairs samples into chip words. A sample with smp_sync high is
the even (on-time) half-chip sample of chip 0 of a radio frame. It starts a
pair, and the next sample completes it. Pairs then follow without gaps. A
sample with smp_sync high always starts a new pair, and a half-filled pair is
then discarded. After rst_radio_n, samples are ignored until one with
smp_sync high arrives. A completed pair forms a 33-bit word: bits [15:0] hold
the even sample, [31:16] the odd sample, and bit 32 is set when the even
sample carried smp_sync (a frame-marked word).

Each word crosses to the core domain by a toggle flag and is written into
every engine's window at address ``chip mod 512``, where ``chip`` is the
core's chip counter. A radio frame has 38,400 chips (600 blocks of 64 chips).
Because 38,400 is a multiple of 512, window addresses run on across frames.

Word timing. Let E be the first clk_core rising edge after the clk_radio edge
on which the radio side completes a word. The core recognises the word at
edge E+3, when it is captured into the core, and writes it into every window
at edge E+5. A word therefore reaches the window five or six cycles after it
is completed.

Alignment and the period counter
--------------------------------

All processing is timed by a free-running period counter in the core: a phase
``q`` (0 to 2047) and a block number ``R`` (0 to 599). One period is 2048
cycles, the time of 64 chips.

After a core reset the window writer is not armed. It ignores words until a
frame-marked word arrives, and that word arms it. At the edge that captures
the arming word (E+3) the chip counter is set to 0 and the period counter to
``q = 0, R = 0``, so phase 0 is the cycle that starts at that edge. From then
on every captured word advances the chip counter by one (38,399 wraps to 0),
and a frame-marked word sets it to 0.

Before the first arming after a core reset the period counter stands still,
and nothing is fetched, swept or scheduled. The same realignment happens
after a radio reset and after a slip, at a later frame-marked word (see
below). The period counter keeps running while the radio side is in reset.
Each realignment restarts the window fill: the window is ready when ``R`` has
counted six periods since the realignment, and engines produce results only
while it is ready.

Slip. When a word is captured, the writer compares its chip number ``c`` with
the chip that the period counter expects, ``64 R + (q >> 5)`` taken in the
cycle before the capture edge, and takes the difference modulo 38,400 into
the range -19,200 to 19,199. Words captured on time, every 32 cycles from
the arming edge, give +1. The accepted band of -2 to +2 therefore lets a word
be captured up to 63 cycles early or 96 cycles late. A word outside the band
sets the slip status bit, and the writer realigns at the next frame-marked
word after it. Words in between are still written at their chip address. The
window stays ready until the realignment, so results in that time come from
words written at the radio's new chip addresses, and only the slip bit tells.

Window distance. In period R the engines process block ``P = (R - 6) mod
600`` and read chips ``64 P`` to ``64 P + 318``, that is ``64 R - 384`` to
``64 R - 66``. With the engine stagger and the read pipeline these reads run
until at most 50 cycles into period R + 1. In that time the writer writes
chips ``64 R + 1`` to ``64 R + 65`` when words are on time, and ``64 R - 2``
to ``64 R + 67`` anywhere within the slip band. Every read is therefore at
least 64 chips behind the write address and at least 60 chips ahead of the
oldest chip still in the window, so the window RAM never sees a read and a
write of one address in one cycle.

Engine schedule
---------------

Each engine serves four groups of eight virtual fingers. Group ``g`` of
engine ``e`` is group index ``eg = 4e + g``. Finger ``f`` (0 to 7) of a group
is path ``f >> 1`` on antenna ``f & 1``.

Engine e runs ``s e`` cycles behind the period counter, with the stagger
``s = floor(64 / ENGINES)`` (16 for four engines). Its local phase is
``qe = (q - s e) mod 2048``, and it works on block P from ``qe = 0``. Within
the block, group g has phases ``512 g`` to ``512 g + 511``, finger f of that
group the 64 phases from ``512 g + 64 f``, and the phase ``512 g + 64 f + j``
addresses chip j of the block for that finger. The finger's result is dumped
at the edge that ends phase ``512 g + 64 f + 68``. Dumps of different engines
are at least ``s`` cycles apart and never meet.

Example: engine 2 with four engines dumps finger 7 of group 3 at the edge
that ends global phase ``q = (1536 + 448 + 68 + 32) mod 2048 = 36`` of the
period after the one in which its block started.

An engine processes block P only if the window was ready at ``qe = 0`` of
that block. A group with no active user, or whose user's code state is not
current (below), produces no results for the block. An active group produces
one result for each of its eight fingers, and a finger whose path is not
valid gives a result that is marked invalid and is not output.

Per group the engine fetches, in the previous group's time, the group's row
of the finger table at ``qe = 512 ((g - 1) mod 4)`` and the user's code
state at ``qe = 512 ((g - 1) mod 4) + 8``. For g = 0 these fetches fall in
the previous block's time, for block P + 1. Fetches happen every period,
ready or not.

Despreading
-----------

For a finger with delay ``d`` (0 to 511 half-chips) on antenna ``a``, chip j
of block P uses the half-chip sample index ``s_j = 2 (64 P + j) + d``. Sample
index s is held in window word ``(s >> 1) mod 512``, even half (bits [15:0])
for even s and odd half for odd s. The on-time sample is ``r = sample(s_j)``,
the early one ``sample(s_j - 1)`` and the late one ``sample(s_j + 1)``, each
taken for antenna a as a complex value ``I + jQ``. Each block reads exactly 64
words, ``64 P + floor(d / 2) + j`` for j = 0 to 63.

The user's long scrambling code is the uplink long code of the code number n.
Two 25-bit shift registers hold it, with bit m of each equal to the sequence
value m chips ahead. At chip i of the user's frame:

* ``c1(i) = x[0] ^ y[0]``
* ``c2(i) = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17]``
* then ``x`` shifts right by one with ``x[0] ^ x[3]`` entering bit 24, and
  ``y`` shifts right with ``y[0] ^ y[1] ^ y[2] ^ y[3]`` entering bit 24.

At chip 0 of every user frame the registers hold ``x = {1, n[23:0]}`` and
``y`` all ones. The complex code chip is ``C(i) = cI + j cQ`` with
``cI = (-1)^c1(i)`` and ``cQ = (-1)^(c1(i) ^ c2(i - (i mod 2)) ^ (i mod 2))``.

User timing. Each user has a frame offset ``tn`` (0 to 149) in units of 256
chips. The user's frame starts at radio chip ``256 tn``, so the user's block
processed in block P is ``k = (P - 4 tn) mod 600``, the block in its slot is
``b = k mod 40``, and its slot in the frame is ``k / 40`` (0 to 14). Chip j of
block P is user chip ``i = 64 k + j``.

Per finger the engine forms four sums, each held in a 15-bit accumulator:

* ``OT_I = sum over j of (rI cI + rQ cQ)``
* ``OT_Q = sum over j of (rQ cI - rI cQ)``
* ``EML_I = sum over j in J of (dI cI + dQ cQ)``
* ``EML_Q = sum over j in J of (dQ cI - dI cQ)``

where ``d = early - late`` and J is chips 1 to 63 for even d (the early tap of
chip 0 lies outside the block's words) and chips 0 to 62 for odd d (the late
tap of chip 63 does). The on-time sums cover all 64 chips. ``|OT| <= 1024``
and ``|EML| <= 1890``.

Code state. The code state of user u is a 60-bit row: x[24:0], y[24:0] and
the block number ``kb`` (0 to 599) whose first chip the registers describe.
The engine uses the fetched state only if ``kb`` equals the user's block k;
otherwise the group produces no results for that block. Once per period, at
``q = 1120 + 2u`` (read) and ``1121 + 2u`` (write), the code-state sweep
updates user u for the block that the engines process next, ``t = (P + 1 - 4
tn) mod 600``:

======================== =============================================
stored kb                new state
======================== =============================================
t                        unchanged
(t - 1) mod 600, t > 0   x and y advanced by 64 chips, kb = t
599, t = 0               frame start: x = {1, n}, y all ones, kb = 0
anything else            unchanged (a state for a later block waits)
======================== =============================================

So a state that the controller writes for a future block k is used when the
user reaches block k, and the sweep carries it on from there. A state written
for a block that has already passed stays unused until the block number comes
round again, and the controller must write a new one.

Groups and the finger table
---------------------------

A group's row in the finger table names its user, the user's frame offset,
whether this slot is the first after a gap, and four paths:

======== =================================
bits     field
======== =================================
[63:56]  user
[55:48]  tn
[47]     first slot after a gap
[46:43]  path valid, bit p for path p
[35:0]   delay of path p at [9p+8:9p]
======== =================================

Each group has an active and a shadow entry in the two halves of the table
and a select bit naming the active half. The scheduler writes only shadow
entries. An entry's block in slot is taken with the tn written into the
entry, so that tn times the slot in progress, its fetches, its swap and its
pass-1 decision at block 36. At the group's finger-table fetch for block P
(group 0 fetches for P + 1), with ``b_a`` and ``b_s`` the active and shadow
users' block in slot:

1. if a shadow entry is pending and ``b_s = 0``, the select bit flips, the
   shadow entry becomes active, and it is no longer pending;
2. otherwise, if the active entry is valid and ``b_a = 0``, the active entry
   becomes invalid (its user's slot ended without a continuation).

Scheduling
----------

Each user has a DTX cycle of C slots (1 to 255), a burst of B slots (0 to
255) at the start of each cycle, and a cycle position ``cp`` (0 to C - 1).
Decisions are taken during each period in which the window is ready, for
every enabled user whose block in slot is 36 in the block being processed.
Each decision first advances the position, ``cp' = (cp + 1) mod C``, and
stores it. The slot that starts four blocks later is a burst slot by the
pattern when ``cp' < B``.

Pass 1 runs over groups in order of eg. For a group whose active user a has
``b = 36``, user a continues when it is enabled, has at least one valid path,
and either the pattern says so or a burst was detected in its current slot.
A realignment that moves the period counter clears every detection, since the
slots of the new count are not those of the old. That includes a detection
whose finger 7 of block 31 was dumped up to the edge that moves the counter
and is still on its way to the scheduler then. A period's decisions begin at
phase 1104. A move after that lets them all be taken, on the detections of
the old count; a move before it leaves that period without decisions.
A continuing user's shadow entry is written with ``first = 0`` and the paths
held in the path table.

Pass 2 runs over users in order of number, for users with ``b = 36`` that are
neither the active user of any group nor the user of a pending shadow entry
of any group. A user passed over this way gets no decision in pass 2, and
its cycle position is not advanced there. A user that pass 2 takes bursts
when it is enabled, has a valid path and the pattern says so. It takes the
free group with the lowest eg, where a group is free when it has no pending
shadow entry and its active entry is invalid or its active user's block in
slot is 36 or more. The shadow entry gets ``first = 1``. With no free group
the user is refused for that slot and the refused count in the status word
advances.

A user config write that changes tn is used by the scheduler from the user's
next decision. A user that holds a group is decided by pass 1 at block 36 of
its slot in progress, by the tn in the active entry, and the shadow entry is
written with the new tn. That entry starts when the user reaches block 0 by
the tn in the entry, and until then the user holds a pending entry, which
pass 2 passes over. A user that holds no group is decided by pass 2 at its
block 36 by the new tn. The code-state store and its sweep take the new tn
with the write, so the rest of a slot in progress by the old tn normally
gives no results, because its blocks do not match the new code state.

A user's slot therefore starts in a group that its previous owner has already
left. Because the scheduler writes a shadow entry four blocks before the slot
that uses it, and swaps happen only at slot starts, a scheduler write never
meets a swap of the same group. At the table's port an engine fetch goes
first and the scheduler's write waits one cycle.

More users bursting than groups: users are refused as above, in pass-2 order,
so the lower user numbers win. A user's first slot starts four blocks after
its first decision, 4 to 43 blocks after the window becomes ready.

Path table and tracking
-----------------------

The path table holds four paths per user: a valid bit and a delay of 0 to 511
half-chips (a span of 256 chips). A path report sets or clears one path (see
Path reports).

The delay tracker works per group over the pilot blocks (b = 0 to 31) of each
slot, on valid fingers:

* pilot energy ``S = sum of (|OT_I| + |OT_Q|)``
* for each path p, ``D_p = sum of ((sgn(OT_I) EML_I + sgn(OT_Q) EML_Q) >>> 4)``
  over the path's two fingers, with ``sgn(v) = +1`` for v >= 0 and -1 below.

S and every D_p restart at block 0 of every slot of the group, whether or not
block 0 gives a result (the window may not be ready, the user's code state
may not be current, or the path may be invalid). The restart belongs to the
finger-table fetch at which the slot starts, where the shadow entry swaps in
with ``b = 0``, and fetches happen every period, ready or not. So the sums
hold the results of the slot's own blocks alone. A realignment moves the
period counter unless it comes in the last cycle of the frame, where the
counter would wrap to the same place. After a move, S and every D_p of every
group restart at the group's first fetch, and the active entry runs on by the
new count. The window refill keeps the blocks of those fetches from giving
results, so the sums at block 31 hold the results of the slot's own blocks
from the first one that gives a result in the new count. The combined-symbol
sums need no restart of their own there, because they restart at the fetches
with ``b mod 4 = 0`` that fall within the six periods of the refill.

After finger 7 of block 31, the burst is detected when ``S >= detection
threshold``. The detection is passed to the scheduler (for a continuation)
and to the TPC generator. When a burst is detected, each path p that is valid
in both the group's row and the path table moves by ``step = 2`` in the first
slot after a gap and 1 otherwise: towards earlier (``delay - step``) when
``D_p > T``, later when ``D_p < -T``, with T the tracking threshold. A new
delay outside 0 to 511 is rejected and counted, and the path keeps its delay.
Moved delays are used from the user's next slot. A slot whose block 31 gives
no result has no detection and no tracking step.

A report and a tracker update of the same user are applied one after the
other in the order they reach the path table. The tracker's step applies to
whatever delay the table holds then, so a report that arrives first is
moved by the step, and one that arrives later replaces the moved delay.

Channel estimation and combining
--------------------------------

The estimate history holds, per user and finger, an estimate ``h`` with 8-bit
signed I and Q, in units of 8 of a despread sum. For a valid finger result of
user u in block b of slot ``sl``:

* pilot symbol value ``p = +1`` if bit ``b >> 2`` of the pilot pattern of
  slot ``sl`` is 0, else -1 (b < 32)
* derotated pilot ``dI = p OT_Q``, ``dQ = -p OT_I``, and ``hq = d >>> 3``
* b < 32, first slot after a gap and b = 0: ``h' = sat8((h + hq) >>> 1)``
  (the estimate from before the gap is bridged with the new pilot)
* other b < 32: ``h' = sat8(h + ((hq - h) >>> 2))``
* b >= 32 (TPC field): ``h' = h``
* noise for b < 32: ``e = |dI - 8 hI| + |dQ - 8 hQ|``, with the old h.

Each valid finger result leaves on the estimate bus as a finger word with h'.

The combiner accumulates per group ``z = sum of (h'I OT_Q - h'Q OT_I)`` over
the valid fingers and the four blocks of each DPCCH symbol (symbol ``b >>
2``). In the symbol's last block (``b mod 4 = 3``) it also sums
``energy = h'I^2 + h'Q^2`` and counts the valid fingers. After finger 7 of
that block a combined-symbol word is queued behind that finger's word. A
symbol whose last block gives no result has no combined-symbol word.

z, energy and the count restart at every block of the group with ``b mod 4 =
0``, whether or not it gives a result, so a combined-symbol word holds its
own symbol's blocks alone. For example, when blocks 3 and 4 give no result,
symbol 0 has no word and the word of symbol 1 holds blocks 5 to 7 alone.

SIR and TPC
-----------

Per group the noise ``N = sum of e`` restarts at block 0 of every slot, in the
same way as S and with or without a result. After finger 7 of block 31, with
S and the detection from the tracker:

* in the first slot after a gap: ``N' = N``, target = restart target
* otherwise: ``N' = Nf + ((N - Nf) >>> 2)``, target = SIR target, where Nf is
  the user's filtered noise from its previous slot
* the command is up when no burst was detected or ``16 S < target N'``, and
  down otherwise
* with tpc_hold set, a slot that is not the first after a gap and in which no
  burst was detected gives the hold code instead of up
* Nf is replaced by N'.

A slot whose block 31 gives no result has no TPC command, and Nf is kept.

Example (four engines): user 9 takes group 0 with ``first = 1`` in slot 1 of
its frame. Blocks 0 to 19 of that slot give no result, because its code state
is for kb = 60 (block 20 of slot 1), and blocks 20 to 31 give results. S, every D_p and N at
block 31 are sums over blocks 20 to 31 alone, whoever owned group 0 before.
When S is below the detection threshold the TPC word is 0x091D (up, not
detected, first slot).

tpc_hold is bit 8 of parameter register 1, written together with the restart
target and zero after a core reset. A status clear leaves it as it is. Hold
(01) tells the transmitter to repeat the user's last command. With tpc_hold
clear the field is only ever 11 or 00. Release 1.1 has no tpc_hold: it
ignores bit 8 and never gives 01.

The TPC word leaves on tpc_valid for one cycle. It must reach the pins within
16 cycles of the dump of finger 7 of block 31 (in the design it takes fewer).
Relative to the user's received slot, the command for slot sl leaves between
``37 x 2048 + 512`` and ``37 x 2048 + 2052 + s (ENGINES - 1) + 20`` cycles
after the cycle in which the slot's first chip is written to the window,
which is 76,288 to 77,896 cycles with four engines.

========= ================================================
bits      field
========= ================================================
[15:8]    user
[7:4]     slot in the user's frame (0 to 14)
[3:2]     TPC field: 11 up, 00 down, 01 hold
[1]       burst detected
[0]       first slot after a gap
========= ================================================

Estimate bus
------------

Words leave in the order in which they are queued. est_valid stays high
until the word is taken. All values are two's complement.

Finger word (one per valid finger and block):

========= ==========================================
bits      field
========= ==========================================
[95:94]   00
[93:86]   user
[85:83]   finger
[82:77]   block in slot (0 to 39)
[76:73]   slot in the user's frame
[72]      first slot after a gap
[71:64]   h'I
[63:56]   h'Q
[55:42]   OT_I (14 bits)
[41:28]   OT_Q
[27:14]   EML_I
[13:0]    EML_Q
========= ==========================================

Combined-symbol word (one per active group and symbol):

========= ==========================================
bits      field
========= ==========================================
[95:94]   01
[93:86]   user
[85:82]   symbol in slot (0 to 9)
[81:78]   slot in the user's frame
[77]      first slot after a gap
[76:73]   valid fingers in the symbol's last block
[72:48]   z (25 bits)
[47:28]   energy (20 bits, unsigned)
[27:0]    zero
========= ==========================================

Status word (on request):

========= ==========================================
bits      field
========= ==========================================
[95:94]   10
[93]      slip (sticky)
[92]      estimate overflow (sticky)
[91:76]   dropped estimate words
[75:60]   refused users
[59:44]   rejected delays
[43:28]   bad controller packets
[27:18]   block number R of the period counter
[17:0]    zero
========= ==========================================

Counters saturate at 65,535. A status request queues the word within eight
cycles of the request's header transfer. Its place among the finger and
symbol words is free, so a testbench checks status words apart from the
other words. The controller link is held until the status word has left (see
Controller link), so the queue never holds more than one status word.

Queue timing. A finger word enters the queue at the edge eight cycles after
its finger's dump. A combined-symbol word enters one cycle after the finger
word of finger 7, or nine cycles after the dump of finger 7 when that finger
gave no word. A word can leave in the cycle after it enters.

Hold-off. The bus has a 16-word queue. est_ready may be low for at most 96
consecutive cycles, and must then be high for at least 32 cycles. Within that
allowance no word is lost. A word that finds the queue full is dropped, even
when a word leaves on the same edge. The dropped count advances and the
overflow bit is set. The newest word is the one lost, and the words already
queued leave in order.

Controller link
---------------

The controller sends packets of a header word and a fixed number of payload
words. ctl_ready is low during reset and the memory clear that follows it,
and after a user config or a status request as given below. Words of every
other packet are taken back to back.

Header: [31:24] opcode, [23:16] index, [15:0] ignored.

====== ============== ====== ========= ===================================================
opcode packet         index  payload   effect
====== ============== ====== ========= ===================================================
0x01   user config    user   6 words   DTX pattern, frame offset, code number and code state
0x02   pilot pattern  slot   1 word    [7:0] pilot bits of symbols 0 to 7 of slot 0..14
0x03   parameter      reg    1 word    0 SIR target [7:0], 1 restart target [7:0] and tpc_hold [8],
                                       2 detection threshold [21:0], 3 tracking threshold [15:0]
0x04   status request        none      queue a status word
0x05   status clear          none      clear the sticky bits and the counters
====== ============== ====== ========= ===================================================

User config payload:

====== ===============================================================
word   fields
====== ===============================================================
1      [31] enable, [23:16] tn, [15:8] cycle C, [7:0] burst B
2      [7:0] cycle position cp
3      [23:0] code number n
4      [24:0] x of the code state
5      [24:0] y of the code state
6      [9:0] block kb of the code state
====== ===============================================================

Payload bits outside the listed fields are ignored. Targets are unsigned
with four fractional bits (16 is 1.0). After a core reset every parameter,
pilot bit and count is zero and every user is disabled.

User config. For a user below 192, ctl_ready goes low on the edge that takes
the last payload word and stays low until the scheduler and the code-state
store have both taken the configuration, which is 1 to 391 cycles. The store
takes no controller write from phase 1116 to phase 1505 of the period, while
the code-state sweep runs, so the longest wait belongs to a packet whose last
word is taken just before phase 1116.

Status request. After the header of a status request, ctl_ready stays low
until the status word has left the queue. The next controller word is taken
at the earliest on the second edge after the edge on which the status word
is taken on the estimate bus, or after the edge on which it is dropped
because the queue is full (possible only outside the hold-off allowance). A
controller therefore sees ctl_ready low for as long as its status word waits
in the queue. Within the hold-off allowance the status word leaves at most 97
cycles after it is queued (a 96-cycle hold-off with two words ahead of it),
so ctl_ready is low for at most 106 cycles after the header's transfer.

A header with an unknown opcode is dropped alone and counted as a bad packet.
A known opcode with an index out of range (user 192 or more, slot 15 or more,
register 4 or more) has its payload read and discarded, and is counted.

A user config write meets the code-state sweep as follows. If the sweep has
not yet written user u in this period, the sweep writes the controller's
state in place of its own result. If it has, the controller's state is
written after the sweep. Either way the row holds the controller's state at
the end of the period, whatever the cycle of the write, and the user's
filtered noise restarts at zero. A move of the period counter ends the
period, so a state written before a move that comes ahead of the sweep is
swept as any other in the first period of the new count. A user config write and the scheduler's
update of the same user's cycle position are applied one after the other, so
the later one wins. A controller writes a user's configuration when the user
is not at block 36 of a slot to avoid that case.

Path reports
------------

srch_data: [31:24] user, [23:22] path, [21] present, [9:0] delay in
half-chips, other bits ignored. A report with present set writes the path's
delay and sets it valid. With a delay of 512 or more it is rejected instead,
the table is unchanged, and the rejected count advances. A report with
present clear makes the path invalid. A report for user 192 or more is
dropped and counted as a bad packet, whatever its delay, and only as a bad
packet.

srch_ready is low during reset and the memory clear. A report that reaches
the path table holds srch_ready low from the edge that takes it until it has
been applied, for 4 to 11 cycles, because it shares the table's port with the
tracker and the scheduler. Bad and rejected reports are taken back to back.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Each must be held low for at least eight radio cycles
(260.4 ns, 32 core cycles). That covers both synchronizers and the radio
side's sample pairing.

Core reset. Every core register returns to its reset value, and every SRAM
of the core except the windows is then cleared, which takes 256 cycles.
ctl_ready and srch_ready stay low until the clear is done, est_valid and
tpc_valid are low, and the writer waits for a frame-marked word to arm. Users
must be configured again.

Radio reset alone. The radio side drops its pairing state, and samples are
ignored until the next sample with smp_sync. The core learns of the reset
through a synchronizer on rst_radio_n, which is shorter than the path of the
word toggle, so it never takes the toggle's reset value for a word. While it
sees the radio in reset the core loads its toggle detector without acting,
disarms the writer and drops window readiness. The next frame-marked word
realigns it. The code states, tables and settings are kept. A reset of the
radio domain alone therefore costs at most one frame and the six-period
refill, and never moves the chip timing against a consistent frame marker.

Both resets together behave as a core reset.

No transfer is accepted while the logic behind a port is in reset: ctl and
srch words are refused by ready, and samples are ignored. Samples offered in
the first two radio cycles after rst_radio_n rises are ignored. A controller
or path word offered in the first cycle after rst_core_n rises waits for
ready and is then taken.
