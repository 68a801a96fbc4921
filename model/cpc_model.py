"""Reference model of cpc_rx, bit-exact at the estimate and TPC buses."""

import heapq

import numpy as np

ENGINES = 4
GROUPS_PER_ENGINE = 4
GROUPS = ENGINES * GROUPS_PER_ENGINE
STAGGER = 64 // ENGINES
PERIOD = 2048
FRAME_BLOCKS = 600
FRAME_CHIPS = 38400
SLOT_BLOCKS = 40
PILOT_BLOCKS = 32
DECISION_BLOCK = 36
WINDOW_LAG = 6
USERS = 192
QUEUE_DEPTH = 16
SWEEP_START = 1120
DECIDE = 1100
WALK_START = 1104
QUIET_START = SWEEP_START - 4
QUIET_END = SWEEP_START + 2 * USERS + 1
MASK25 = (1 << 25) - 1
COUNTER_MAX = 65535

# TPC field codes
TPC_UP = 3
TPC_DOWN = 0
TPC_HOLD = 1

# Cycles after the core sees a reset edge before it acts on it. The
# specification leaves these to the design, so the model only uses them to
# place events and the checks below keep every decision clear of them.
RESET_SEEN = 3
CTL_SLACK = 256
SRCH_SLACK = 256

# A status word is queued within eight cycles of its request. The testbench
# fails a controller word that waits more than 256 cycles for ctl_ready.
STATUS_LATENCY = 8
LINK_WAIT = 240


class Ambiguous(Exception):
    pass


def sat8(v):
    return max(-128, min(127, v))


def sat_count(v):
    return min(COUNTER_MAX, v)


def frame_state(code_number):
    return (1 << 24) | (code_number & 0xFFFFFF), MASK25


def code_chips(x, y, count=64):
    """Code chips cI, cQ (+1/-1) of `count` chips from state (x, y), and the state after."""
    c1 = np.zeros(count, np.int64)
    c2 = np.zeros(count, np.int64)
    for j in range(count):
        c1[j] = (x ^ y) & 1
        c2[j] = ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1
        x_in = (x ^ (x >> 3)) & 1
        y_in = (y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1
        x = (x >> 1) | (x_in << 24)
        y = (y >> 1) | (y_in << 24)
    parity = np.arange(count) & 1
    c2_even = c2[np.arange(count) & ~1]
    c_i = 1 - 2 * c1
    c_q = 1 - 2 * (c1 ^ c2_even ^ parity)
    return c_i, c_q, x, y


def advance(x, y, chips):
    for _ in range(chips):
        x_in = (x ^ (x >> 3)) & 1
        y_in = (y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1
        x = (x >> 1) | (x_in << 24)
        y = (y >> 1) | (y_in << 24)
    return x, y


class CodeBook:
    """Frame-aligned code states of one code number, cached per block."""

    def __init__(self):
        self.cache = {}

    def state(self, code_number, block):
        key = (code_number, block)
        if key not in self.cache:
            if block == 0:
                self.cache[key] = frame_state(code_number)
            else:
                x, y = self.state(code_number, block - 1) if (code_number, block - 1) in self.cache \
                    else self._walk(code_number, block - 1)
                self.cache[key] = advance(x, y, 64)
        return self.cache[key]

    def _walk(self, code_number, block):
        x, y = frame_state(code_number)
        for k in range(block + 1):
            self.cache[(code_number, k)] = (x, y)
            if k < block:
                x, y = advance(x, y, 64)
        return self.cache[(code_number, block)]

    def chips(self, x, y):
        key = ("chips", x, y)
        if key not in self.cache:
            c_i, c_q, _, _ = code_chips(x, y)
            self.cache[key] = (c_i, c_q)
        return self.cache[key]


CODES = CodeBook()


# Bus words

def finger_word(user, finger, block, slot, first, h_i, h_q, ot_i, ot_q, eml_i, eml_q):
    m14 = 0x3FFF
    return ((user & 0xFF) << 86) | ((finger & 7) << 83) | ((block & 0x3F) << 77) \
        | ((slot & 0xF) << 73) | ((first & 1) << 72) | ((h_i & 0xFF) << 64) | ((h_q & 0xFF) << 56) \
        | ((ot_i & m14) << 42) | ((ot_q & m14) << 28) | ((eml_i & m14) << 14) | (eml_q & m14)


def symbol_word(user, symbol, slot, first, count, z, energy):
    return (1 << 94) | ((user & 0xFF) << 86) | ((symbol & 0xF) << 82) | ((slot & 0xF) << 78) \
        | ((first & 1) << 77) | ((count & 0xF) << 73) | ((z & 0x1FFFFFF) << 48) \
        | ((energy & 0xFFFFF) << 28)


def status_word(slip, overflow, dropped, refused, rejected, bad, block):
    return (2 << 94) | ((slip & 1) << 93) | ((overflow & 1) << 92) | ((dropped & 0xFFFF) << 76) \
        | ((refused & 0xFFFF) << 60) | ((rejected & 0xFFFF) << 44) | ((bad & 0xFFFF) << 28) \
        | ((block & 0x3FF) << 18)


def tpc_word(user, slot, field, detected, first):
    return ((user & 0xFF) << 8) | ((slot & 0xF) << 4) | ((field & 3) << 2) \
        | ((detected & 1) << 1) | (first & 1)


# Radio clock and sample timing

class RadioTiming:
    """Edge times in ps of both clocks, with the radio clock's phase and drift."""

    def __init__(self, core_ps, phase64, radio_edges, drift=None):
        self.core_ps = core_ps
        self.half = core_ps // 2
        self.phase_ps = core_ps * phase64 // 64
        period = 4 * core_ps
        steps = np.full(radio_edges, period, np.int64)
        for start, count, delta64 in drift or []:
            # same integer rounding as the testbench
            delta = core_ps * abs(delta64) // 64
            steps[start:start + count] -= delta if delta64 > 0 else -delta
        self.edge_ps = self.phase_ps + np.concatenate(([0], np.cumsum(steps[:-1])))

    def core_edge_ps(self, n):
        return self.half + n * self.core_ps

    def first_core_edge_after(self, t_ps, strict=True):
        n = (t_ps - self.half) // self.core_ps + 1
        gap = min(t_ps - self.core_edge_ps(n - 1), self.core_edge_ps(n) - t_ps)
        if strict and gap < self.core_ps // 16:
            raise Ambiguous("radio edge at %d ps is within %d ps of a core edge" % (t_ps, gap))
        self.last_gap = gap
        return int(n)

    def point_ps(self, cycle, frac64):
        return self.core_edge_ps(cycle) + self.core_ps * frac64 // 64


# Main model

class Row:
    __slots__ = ("user", "tn", "first", "valid", "delay")

    def __init__(self, user, tn, first, valid, delay):
        self.user = user
        self.tn = tn
        self.first = first
        self.valid = list(valid)
        self.delay = list(delay)


class User:
    def __init__(self):
        self.enable = 0
        self.tn = 0
        self.cycle = 0
        self.burst = 0
        self.position = 0
        self.code_number = 0
        self.code = (0, 0, 0)
        self.code_write_period = None
        self.path_valid = [0, 0, 0, 0]
        self.path_delay = [0, 0, 0, 0]
        self.noise_filtered = 0
        self.h = [[0, 0] for _ in range(8)]
        self.config_at = None
        self.report_at = None


class GroupState:
    def __init__(self):
        self.active = None
        self.shadow = None
        self.rows = {}
        self.invalidated_in = None
        self.moved = False
        self.restart_slot()
        self.restart_symbol()

    def restart_slot(self):
        self.energy_s = 0
        self.track = [0, 0, 0, 0]
        self.noise = 0
        self.detected = 0

    def restart_symbol(self):
        self.z = 0
        self.sym_energy = 0
        self.sym_count = 0


class Model:
    def __init__(self, scenario):
        self.sc = scenario
        self.timing = scenario.timing
        self.est = []
        self.status = []
        self.tpc = []
        self.notes = []
        self.ambiguities = []
        self.seq = 0
        self.heap = []
        self.queue_words = []
        self.kill_cycles = []
        self.core_release = None
        self.radio_release_seen = None
        self.cleared_at = -1
        self.core_reset_cycle = -1
        self.segment = None
        self.segments = []
        self.param_writes = []
        self.reset_core_state()

    # state

    def reset_core_state(self):
        self.users = [User() for _ in range(USERS)]
        self.groups = [GroupState() for _ in range(GROUPS)]
        self.pilot = [0] * 15
        self.sir_target = 0
        self.restart_target = 0
        self.tpc_hold = 0
        self.detect_threshold = 0
        self.track_threshold = 0
        self.slip = 0
        self.overflow = 0
        self.dropped = 0
        self.refused = 0
        self.rejected = 0
        self.bad = 0
        self.armed = False
        self.realign_pending = False
        self.chip = 0
        self.core_in_reset = False
        self.radio_seen_reset = False
        self.segment = None
        self.ready_from = None
        self.ready_until = None

    def flag(self, text):
        self.ambiguities.append(text)

    def push(self, cycle, prio, kind, data=None):
        self.seq += 1
        heapq.heappush(self.heap, (cycle, prio, self.seq, kind, data))

    # period counter

    def counter_at(self, cycle):
        """(R, q, Rabs) of the period counter in a cycle, or None before arming."""
        seg = self.segment
        if seg is None or cycle < seg["A"]:
            return None
        t = cycle - seg["A"]
        return (t // PERIOD) % FRAME_BLOCKS, t % PERIOD, t // PERIOD

    def ready(self, cycle):
        return (self.segment is not None and self.ready_from is not None
                and self.ready_from <= cycle and (self.ready_until is None or cycle < self.ready_until))

    # run

    def run(self):
        sc = self.sc
        for cycle, frac, signal, value in sc.resets:
            prio = 0 if value == 0 else 1
            self.push(cycle + (1 if frac > 0 else 0), prio, "reset", (signal, value, cycle, frac))
        self.radio_words()
        for w in self.words:
            self.push(w["capture"], 3, "word", w)
        for cycle, words, kind in sc.ctl_packets:
            self.push(cycle, 2, "ctl", (words, kind))
        for cycle, word in sc.srch_words:
            self.push(cycle, 2, "srch", word)
        while self.heap:
            cycle, prio, _, kind, data = heapq.heappop(self.heap)
            if cycle > sc.end_cycle:
                break
            getattr(self, "on_" + kind)(cycle, data)
        self.finish_queue()

    # radio side: samples to words

    def radio_words(self):
        sc = self.sc
        tm = self.timing
        in_reset = []
        falls = [(c, f) for c, f, s, v in sc.resets if s == "radio" and v == 0]
        rises = [(c, f) for c, f, s, v in sc.resets if s == "radio" and v == 1]
        for (ca, fa), (cb, fb) in zip(falls, rises):
            ta = tm.point_ps(ca, fa)
            tb = tm.point_ps(cb, fb)
            in_reset.append((ta, tb))
        period = 4 * tm.core_ps
        words = []
        pairing = False
        even = None
        for n in range(len(sc.sync)):
            edge = sc.m0 + 4 * n
            t = int(tm.edge_ps[edge])
            ignored = False
            for ta, tb in in_reset:
                # the radio side leaves reset through its own synchronizer, so
                # the first two radio edges after the release still count as reset
                if ta <= t < tb + 2 * period + period // 2:
                    ignored = True
                if tb + period // 2 < t < tb + 2 * period + period // 2 and sc.sync[n]:
                    if t > tb + 3 * period // 2:
                        self.flag("sync sample %d in the radio reset synchronizer window" % n)
            if ignored:
                pairing = False
                even = None
                continue
            if sc.sync[n]:
                pairing = True
                even = n
                continue
            if not pairing:
                continue
            if even is None:
                even = n
                continue
            # a drifting radio clock passes the core edges; only a frame word's
            # capture cycle must be clear of them
            capture_e = tm.first_core_edge_after(t, strict=False)
            if tm.last_gap < tm.core_ps // 16 and sc.sync[even]:
                self.flag("frame word %d completes next to a core edge" % n)
            words.append({"even": even, "odd": n, "frame": sc.sync[even], "E": capture_e,
                          "capture": capture_e + 3, "write": capture_e + 5})
            even = None
        self.words = words

    # resets

    def on_reset(self, cycle, data):
        signal, value, c0, frac = data
        if signal == "core":
            if value == 0:
                self.core_reset_cycle = c0
                self.kill_outputs(c0)
                self.reset_core_state()
                self.core_in_reset = True
                self.notes.append("core reset at %d" % c0)
            else:
                self.core_in_reset = False
                self.core_release = c0 + RESET_SEEN
        else:
            if value == 0:
                self.radio_seen_reset = True
                seen = c0 + RESET_SEEN
                if self.armed and self.segment is not None:
                    self.check_ready_edge(seen, "radio reset")
                self.armed = False
                self.realign_pending = False
                if self.ready_until is None or self.ready_until > seen:
                    self.ready_until = seen
            else:
                self.radio_seen_reset = False
                self.radio_release_seen = c0 + RESET_SEEN

    def check_ready_edge(self, cycle, why):
        cnt = self.counter_at(cycle)
        if cnt is None:
            return
        _, q, _ = cnt
        for e in range(ENGINES):
            if abs(((q - STAGGER * e + 1024) % PERIOD) - 1024) < 10:
                self.flag("%s at cycle %d is near an engine block start" % (why, cycle))

    def kill_outputs(self, cycle):
        """A core reset loses every word still queued and every result in flight.
        The specification gives a TPC command up to 16 cycles after its dump,
        so a reset soon after a dump is left open, unless the run takes the
        design's latency (scenario attribute tpc_latency): then a command that
        left before the reset's edge is kept, and one still in flight is lost."""
        self.kill_cycles.append(cycle)
        latency = getattr(self.sc, "tpc_latency", None)
        kept = []
        for t in self.tpc:
            if t["dump"] < cycle - 20:
                kept.append(t)
            elif t["dump"] > cycle:
                continue
            elif latency is None or t["dump"] + latency == cycle:
                self.flag("core reset at %d next to a TPC command" % cycle)
            elif t["dump"] + latency < cycle:
                kept.append(t)
        self.tpc = kept

    # core side: word capture, arming, slip

    def on_word(self, cycle, w):
        if self.core_in_reset:
            return
        rel = self.core_release
        if rel is not None and cycle <= rel:
            if w["frame"]:
                self.flag("frame word captured at %d right after a core reset" % cycle)
            return
        if self.radio_seen_reset:
            return
        rr = self.radio_release_seen
        if rr is not None and cycle <= rr + 2:
            if w["frame"]:
                self.flag("frame word captured at %d right after a radio reset" % cycle)
            return
        if not self.armed:
            if w["frame"]:
                self.arm(cycle, w)
            return
        r, q, rabs = self.counter_at(cycle - 1)
        self.chip = 0 if w["frame"] else (self.chip + 1) % FRAME_CHIPS
        expected = 64 * r + (q >> 5)
        diff = (self.chip - expected) % FRAME_CHIPS
        if diff >= FRAME_CHIPS // 2:
            diff -= FRAME_CHIPS
        if self.realign_pending and w["frame"]:
            self.notes.append("realign at %d" % cycle)
            self.arm(cycle, w)
            return
        if diff < -2 or diff > 2:
            if not self.slip:
                self.notes.append("slip at %d (chip %d, counter %d)" % (cycle, self.chip, expected))
            self.slip = 1
            self.slip_events.append(cycle)
            self.realign_pending = True
        if w["frame"] and self.segment["chips"] % FRAME_CHIPS != 0:
            self.flag("frame word at chip %d of the segment without realignment" % self.segment["chips"])
        self.write_chip(w)

    def arm(self, cycle, w):
        if self.segment is not None:
            self.check_ready_edge(cycle, "realignment")
            self.dump_before_jump(cycle)
            self.segment["end"] = cycle
            r, q, _ = self.counter_at(cycle - 1)
            if not (r == FRAME_BLOCKS - 1 and q == PERIOD - 1):
                self.move_counter(cycle, q)
        seg = {"id": len(self.segments), "A": cycle, "arm_sample": w["odd"], "chips": 0,
               "chip_even": [], "chip_write": [], "chip_odd": [], "end": None}
        self.segments.append(seg)
        self.segment = seg
        self.armed = True
        self.realign_pending = False
        self.chip = 0
        self.ready_from = cycle + WINDOW_LAG * PERIOD
        self.ready_until = None
        self.notes.append("arm at %d (sample %d)" % (cycle, w["odd"]))
        self.write_chip(w)
        self.push(cycle, 4, "period", (seg["id"], 0))

    def move_counter(self, cycle, q):
        """A realignment that moves the counter restarts every group's slot
        sums at the group's first fetch after it, and takes back every
        detection of the old count, because the slots of the new count are not
        those of the old. That includes a detection whose finger 7 was dumped
        up to the capture edge: its end of pilot is taken at the dump, before
        the move. `q` is the old count's phase in the cycle before the move.

        The model takes a period's decisions at once at phase DECIDE and its
        sweep at once at SWEEP_START. The design walks the decisions from
        phase 1104, sweeps user u at 1120 + 2u and holds controller writes
        back from QUIET_START to QUIET_END, so a move inside those spans is
        raised rather than modelled."""
        self.notes.append("counter moved at %d" % cycle)
        self.moves.append((cycle, [(grp.active.user, grp.energy_s, grp.detected)
                                   for grp in self.groups if grp.active is not None]))
        for grp in self.groups:
            grp.moved = True
        if DECIDE - 1 <= q <= WALK_START + 1:
            self.flag("realignment at %d between the decision point and the walk's start" % cycle)
        if QUIET_START - 1 <= q <= QUIET_END + 1:
            self.flag("realignment at %d inside the code-state sweep" % cycle)

    def dump_before_jump(self, cycle):
        """A finger dumped on the capture edge of a realignment ends a phase of
        the old count, so it is taken before the counter moves."""
        seg_id = self.segment["id"]
        due = sorted(item for item in self.heap
                     if item[0] == cycle and item[3] == "finger" and item[4][0] == seg_id)
        if not due:
            return
        self.heap = [item for item in self.heap if item not in due]
        heapq.heapify(self.heap)
        for item in due:
            self.on_finger(cycle, item[4])

    def write_chip(self, w):
        seg = self.segment
        seg["chip_even"].append(w["even"])
        seg["chip_odd"].append(w["odd"])
        seg["chip_write"].append(w["write"])
        seg["chips"] += 1

    # period events

    def on_period(self, cycle, data):
        seg_id, rabs = data
        seg = self.segment
        if seg is None or seg["id"] != seg_id:
            return
        r = rabs % FRAME_BLOCKS
        p = (r - WINDOW_LAG) % FRAME_BLOCKS
        for e in range(ENGINES):
            base = cycle + STAGGER * e
            for g in range(GROUPS_PER_ENGINE):
                qe = PERIOD * ((g - 1) % 4) // 4
                block = p if g else (p + 1) % FRAME_BLOCKS
                babs = rabs - WINDOW_LAG if g else rabs - WINDOW_LAG + 1
                self.push(base + qe, 5, "fetch", (seg_id, e, g, block, babs))
            self.push(base, 8, "block", (seg_id, e, p, rabs))
        self.push(cycle + SWEEP_START, 6, "sweep", (seg_id, p, rabs))
        self.push(cycle + DECIDE, 7, "decide", (seg_id, p, rabs))
        self.push(cycle + PERIOD, 4, "period", (seg_id, rabs + 1))

    def user_block(self, p, tn):
        return (p - 4 * tn) % FRAME_BLOCKS

    def on_fetch(self, cycle, data):
        seg_id, e, g, block, babs = data
        if self.segment is None or self.segment["id"] != seg_id:
            return
        eg = 4 * e + g
        grp = self.groups[eg]
        moved = grp.moved
        grp.moved = False
        if grp.shadow is not None and self.user_block(block, grp.shadow.tn) % SLOT_BLOCKS == 0:
            grp.active = grp.shadow
            grp.shadow = None
        elif grp.active is not None and self.user_block(block, grp.active.tn) % SLOT_BLOCKS == 0:
            grp.active = None
            grp.invalidated_in = (seg_id, block)
        row = grp.active
        code_ok = False
        if row is not None:
            u = self.users[row.user]
            x, y, kb = u.code
            cw = u.config_at
            start = cycle - 512 * ((g - 1) % 4) + (PERIOD if g == 0 else 0)
            if cw is not None and cw <= cycle + 8 <= cw + CTL_SLACK and self.ready(start):
                self.flag("code write of user %d near its group fetch at %d" % (row.user, cycle))
            k = self.user_block(block, row.tn)
            code_ok = kb == k

            # The sums restart at their block whether or not it gives results.
            # Every result of the group's previous block is in by its fetch.
            if k % SLOT_BLOCKS == 0 or moved:
                grp.restart_slot()
            if k % 4 == 0:
                grp.restart_symbol()
            grp.rows[babs] = (row, code_ok, (x, y), k)
        else:
            grp.rows[babs] = (None, False, None, None)

    def on_sweep(self, cycle, data):
        seg_id, p, rabs = data
        if self.segment is None or self.segment["id"] != seg_id:
            return
        for uid, u in enumerate(self.users):
            if u.code_write_period == (seg_id, rabs):
                continue
            x, y, kb = u.code
            t = (p + 1 - 4 * u.tn) % FRAME_BLOCKS
            if kb == t:
                continue
            if t > 0 and kb == t - 1:
                x, y = advance(x, y, 64)
                u.code = (x, y, t)
            elif t == 0 and kb == FRAME_BLOCKS - 1:
                x, y = frame_state(u.code_number)
                u.code = (x, y, 0)

    # scheduler

    def on_decide(self, cycle, data):
        seg_id, p, rabs = data
        if self.segment is None or self.segment["id"] != seg_id:
            return
        if not self.ready(cycle):
            return
        # Pass 1 times a group's own user by the entry's tn, pass 2 by the
        # user's configured tn, and a user with an active or pending entry
        # gets no decision in pass 2.
        owners = [eg for eg, grp in enumerate(self.groups)
                  if grp.active is not None
                  and self.user_block(p, grp.active.tn) % SLOT_BLOCKS == DECISION_BLOCK]
        held = {grp.active.user for grp in self.groups if grp.active is not None}
        held |= {grp.shadow.user for grp in self.groups if grp.shadow is not None}
        due = [uid for uid, u in enumerate(self.users)
               if u.enable and self.user_block(p, u.tn) % SLOT_BLOCKS == DECISION_BLOCK]
        if not due and not owners:
            return
        decided = [self.groups[eg].active.user for eg in owners]
        decided = [uid for uid in decided if self.users[uid].enable]
        decided += [uid for uid in due if uid not in held]
        for uid in due + decided:
            u = self.users[uid]
            if u.cycle == 0:
                raise ValueError("user %d has a DTX cycle of 0" % uid)
            if u.config_at is not None and abs(u.config_at - cycle) < PERIOD:
                self.flag("user %d configured in its decision period" % uid)
            if u.report_at is not None and abs(u.report_at - cycle) < PERIOD:
                self.flag("user %d path report in its decision period" % uid)
        for uid in decided:
            u = self.users[uid]
            u.position = (u.position + 1) % u.cycle

        # pass 1
        for eg in owners:
            grp = self.groups[eg]
            a = grp.active
            u = self.users[a.user]
            pattern = u.position < u.burst
            if u.enable and any(u.path_valid) and (pattern or grp.detected):
                grp.shadow = Row(a.user, u.tn, 0, u.path_valid, u.path_delay)
        # pass 2, once with the invalidations of this block and once without
        outcomes = []
        for strict in (False, True):
            free = []
            for eg, grp in enumerate(self.groups):
                a = grp.active
                if strict and a is None and grp.invalidated_in == (seg_id, p):
                    a = "stale"
                if grp.shadow is not None:
                    free.append(False)
                elif a is None:
                    free.append(True)
                elif a == "stale":
                    free.append(False)
                else:
                    free.append(self.user_block(p, a.tn) % SLOT_BLOCKS >= DECISION_BLOCK)
            taken = []
            for uid in due:
                if uid in held:
                    continue
                u = self.users[uid]
                if not (any(u.path_valid) and u.position < u.burst):
                    continue
                choice = None
                for eg in range(GROUPS):
                    if free[eg]:
                        choice = eg
                        break
                if choice is None:
                    taken.append((uid, None))
                else:
                    free[choice] = False
                    taken.append((uid, choice))
            outcomes.append(taken)
        if outcomes[0] != outcomes[1]:
            self.flag("decision at block %d depends on the order of fetch and decision" % p)
        for uid, eg in outcomes[0]:
            u = self.users[uid]
            if eg is None:
                self.refused = sat_count(self.refused + 1)
                self.counter_events.append((cycle, "refused"))
            else:
                self.groups[eg].shadow = Row(uid, u.tn, 1, u.path_valid, u.path_delay)
        self.decisions.append((rabs, p, outcomes[0]))

    # engines

    def on_block(self, cycle, data):
        seg_id, e, p, rabs = data
        seg = self.segment
        if seg is None or seg["id"] != seg_id:
            return
        if not self.ready(cycle):
            return
        for g in range(GROUPS_PER_ENGINE):
            self.push(cycle + 512 * g, 8, "group", (seg_id, e, g, p, rabs, cycle))

    def on_group(self, cycle, data):
        seg_id, e, g, p, rabs, start = data
        seg = self.segment
        if seg is None or seg["id"] != seg_id:
            return
        babs = rabs - WINDOW_LAG
        eg = 4 * e + g
        grp = self.groups[eg]
        entry = grp.rows.pop(babs, None)
        if entry is None:
            raise RuntimeError("no fetch for group %d block %d" % (eg, babs))
        row, code_ok, state, k = entry
        if row is None:
            return
        if not code_ok:
            return
        self.process_group(start, seg, e, g, row, state, k, p, babs, rabs)

    def read_words(self, seg, first_chip, read_cycle):
        chips = np.arange(first_chip, first_chip + 64)
        if chips[-1] >= seg["chips"]:
            raise Ambiguous("read of chip %d before it is written" % chips[-1])
        writes = np.array(seg["chip_write"])[chips]
        lag = read_cycle + np.arange(64) - writes
        if lag.min() < 4:
            raise Ambiguous("window read %d cycles after the write" % lag.min())
        later = chips + 512
        if later[0] < seg["chips"]:
            limit = np.array(seg["chip_write"])[later[later < seg["chips"]]]
            if (limit - (read_cycle + np.arange(len(limit)))).min() < 4:
                raise Ambiguous("window overwritten before the read")
        return np.array(seg["chip_even"])[chips], np.array(seg["chip_odd"])[chips]

    def process_group(self, cycle, seg, e, g, row, state, k, p, babs, rabs):
        c_i, c_q = CODES.chips(state[0], state[1])
        samples = self.sc.sample_values
        for f in range(8):
            path = f >> 1
            ant = f & 1
            dump = cycle + 512 * g + 64 * f + 69
            res = None
            if row.valid[path]:
                d = row.delay[path]
                read_cycle = cycle + 512 * g + 64 * f
                ev, od = self.read_words(seg, 64 * babs + (d >> 1), read_cycle)
                inter = np.empty((128, 2), np.int64)
                inter[0::2] = samples[ant][ev]
                inter[1::2] = samples[ant][od]
                off = d & 1
                j = np.arange(64)
                on = inter[2 * j + off]
                # the tap that falls outside the block's 64 words is left out
                jset = j[1:] if off == 0 else j[:63]
                early = inter[2 * jset + off - 1]
                late = inter[2 * jset + off + 1]
                r_i, r_q = on[:, 0], on[:, 1]
                ot_i = int(np.sum(r_i * c_i + r_q * c_q))
                ot_q = int(np.sum(r_q * c_i - r_i * c_q))
                d_i = early[:, 0] - late[:, 0]
                d_q = early[:, 1] - late[:, 1]
                eml_i = int(np.sum(d_i * c_i[jset] + d_q * c_q[jset]))
                eml_q = int(np.sum(d_q * c_i[jset] - d_i * c_q[jset]))
                res = (ot_i, ot_q, eml_i, eml_q)
            self.push(dump, 9, "finger", (seg["id"], e, g, f, row, k, babs, rabs, res))

    def on_finger(self, dump, data):
        seg_id, e, g, f, row, k, babs, rabs, res = data
        if self.segment is None or self.segment["id"] != seg_id:
            return
        grp = self.groups[4 * e + g]
        u = self.users[row.user]
        b = k % SLOT_BLOCKS
        slot = k // SLOT_BLOCKS
        if res is not None:
            ot_i, ot_q, eml_i, eml_q = res
            h_i, h_q = u.h[f]
            new_i, new_q = h_i, h_q
            if b < PILOT_BLOCKS:
                pbit = (self.pilot[slot] >> (b >> 2)) & 1 if slot < 15 else 0
                sign = -1 if pbit else 1
                d_i = sign * ot_q
                d_q = -sign * ot_i
                hq_i = d_i >> 3
                hq_q = d_q >> 3
                if row.first and b == 0:
                    new_i = sat8((h_i + hq_i) >> 1)
                    new_q = sat8((h_q + hq_q) >> 1)
                else:
                    new_i = sat8(h_i + ((hq_i - h_i) >> 2))
                    new_q = sat8(h_q + ((hq_q - h_q) >> 2))
                grp.noise += abs(d_i - 8 * h_i) + abs(d_q - 8 * h_q)
                grp.energy_s += abs(ot_i) + abs(ot_q)
                s_i = 1 if ot_i >= 0 else -1
                s_q = 1 if ot_q >= 0 else -1
                grp.track[f >> 1] += (s_i * eml_i + s_q * eml_q) >> 4
            u.h[f] = [new_i, new_q]
            grp.z += new_i * ot_q - new_q * ot_i
            if b % 4 == 3:
                grp.sym_energy += new_i * new_i + new_q * new_q
                grp.sym_count += 1
            word = finger_word(row.user, f, b, slot, row.first, new_i, new_q, ot_i, ot_q, eml_i, eml_q)
            self.enter(dump + 8, word, "finger", (row.user, babs, dump))
        if f != 7:
            return
        if b % 4 == 3:
            self.enter(dump + 9, symbol_word(row.user, b >> 2, slot, row.first, grp.sym_count, grp.z,
                                             grp.sym_energy), "symbol", (row.user, babs, dump))
        if b == PILOT_BLOCKS - 1:
            self.end_of_pilot(dump, grp, row, u, slot, babs, rabs, e, g)

    def end_of_pilot(self, dump, grp, row, u, slot, babs, rabs, e, g):
        detected = 1 if grp.energy_s >= self.detect_threshold else 0
        grp.detected = detected
        if row.first:
            noise = grp.noise
            target = self.restart_target
        else:
            noise = u.noise_filtered + ((grp.noise - u.noise_filtered) >> 2)
            target = self.sir_target
        up = (not detected) or (16 * grp.energy_s < target * noise)
        if self.tpc_hold and not detected and not row.first:
            field = TPC_HOLD
        else:
            field = TPC_UP if up else TPC_DOWN
        u.noise_filtered = noise
        if u.config_at is not None and abs(u.config_at - dump) < CTL_SLACK + 64:
            self.flag("user %d configured near its end of pilot" % row.user)
        if any(abs(c - dump) < CTL_SLACK + 64 for c in self.param_writes):
            self.flag("parameter write near the end of pilot of user %d" % row.user)
        seg = self.segment
        first_chip = 64 * (babs - (PILOT_BLOCKS - 1))
        self.tpc.append({"word": tpc_word(row.user, slot, field, detected, row.first), "dump": dump,
                         "engine": e, "group": g, "rabs": rabs, "arm_sample": seg["arm_sample"],
                         "slot_sample": seg["chip_odd"][first_chip] if first_chip >= 0 else 0,
                         "slot_write": seg["chip_write"][first_chip] if first_chip >= 0 else 0,
                         "A": seg["A"], "user": row.user, "S": grp.energy_s, "N": noise,
                         "track": list(grp.track)})
        # tracker
        if detected:
            step = 2 if row.first else 1
            for path in range(4):
                if not (row.valid[path] and u.path_valid[path]):
                    continue
                dp = grp.track[path]
                if dp > self.track_threshold:
                    new = u.path_delay[path] - step
                elif dp < -self.track_threshold:
                    new = u.path_delay[path] + step
                else:
                    continue
                if 0 <= new <= 511:
                    u.path_delay[path] = new
                else:
                    self.rejected = sat_count(self.rejected + 1)
                    self.counter_events.append((dump + 10, "rejected"))
                self.track_moves.append((dump, row.user, path, u.path_delay[path], dp))
            if u.report_at is not None and abs(u.report_at - dump) < SRCH_SLACK + 64:
                self.flag("user %d path report near its tracker update" % row.user)

    # estimate bus queue

    def enter(self, cycle, word, kind, tag):
        self.queue_words.append((cycle, word, kind, tag))

    def finish_queue(self):
        """Replay the queue and the controller link against est_ready under each
        cycle-level reading that the specification leaves open, and keep only
        agreed outcomes."""
        entries = sorted((w for w in self.queue_words if w[2] != "status"), key=lambda w: w[0])
        kills = sorted(self.kill_cycles)
        packets = self.link_packets()
        readings = [(latency, lag, leave_first) for latency in (STATUS_LATENCY, 1)
                    for lag in (1, 2) for leave_first in (True, False)]
        outcomes = [self.replay(entries, kills, packets, *reading) for reading in readings]
        results = [self.status_results(outcome) for outcome in outcomes]
        base = outcomes[0]
        for other, result in zip(outcomes[1:], results[1:]):
            if [w[:2] for w in other["delivered"] if w[1] != "status"] \
                    != [w[:2] for w in base["delivered"] if w[1] != "status"] \
                    or [d[:2] for d in other["drops"] if d[2] != "status"] \
                    != [d[:2] for d in base["drops"] if d[2] != "status"]:
                self.flag("estimate queue outcome depends on cycle-level readings")
                break
            if result != results[0]:
                self.flag("status words depend on cycle-level readings")
                break
        self.check_link(packets, outcomes)
        self.drops = base["drops"]
        delivered = base["delivered"]
        self.est = [w for w, kind, _, _ in delivered if kind != "status"]
        self.est_tags = [tag for w, kind, tag, _ in delivered if kind != "status"]
        self.est_times = [t for w, kind, tag, t in delivered if kind != "status"]
        self.status = [word for _, word in results[0]]
        self.status_times = [t for w, kind, tag, t in delivered if kind == "status"]
        for t, w, kind, tag in base["drops"]:
            if kind == "status":
                self.flag("status word dropped at %d" % t)

    def link_packets(self):
        """Controller packets in link order: first word's edge, length, status tag, strict."""
        strict = {c for c, w, s in getattr(self.sc, "ctl_plan", []) if s}
        packets = []
        for last, words, kind in self.sc.ctl_packets:
            first = last - len(words) + 1
            tag = last if (words[0] >> 24) & 0xFF == 0x04 else None
            packets.append((first, len(words), tag, first in strict))
        packets.sort()
        return packets

    def status_results(self, outcome):
        """Status words of one reading, in the order they leave."""
        drops = outcome["drops"]
        words = []
        for w, kind, tag, t in outcome["delivered"]:
            if kind != "status":
                continue
            req = self.status_by_cycle[tag]
            header = outcome["headers"][tag]
            since = req["since"]
            count = sum(1 for d in drops if since < d[0] <= header + 8)
            if any(header - 4 <= d[0] <= header + 12 for d in drops):
                self.flag("status request at %d next to a dropped word" % tag)
            block = req["block"]
            if header != tag:
                block = self.held_status(req, header)
            overflow = 1 if count else 0
            words.append((tag, status_word(req["slip"], overflow, sat_count(count), req["refused"],
                                           req["rejected"], req["bad"], block)))
        return words

    def held_status(self, req, header):
        """Block number of a request that waited for ctl_ready, and the checks that
        its counters did not move while it waited."""
        tag = req["cycle"]
        seg = req["segment"]
        if seg is None or any(tag < s["A"] <= header + 9 for s in self.segments):
            self.flag("status request at %d waits across an arming" % tag)
            return req["block"]
        for c in range(header + 1, header + 10):
            if (c - seg["A"]) % PERIOD == 0:
                self.flag("status request at %d taken next to a period boundary" % tag)
        for c, what in self.counter_events:
            if what == "refused" and tag - PERIOD < c <= header + PERIOD:
                self.flag("status request at %d in a period with refusals" % tag)
            if what != "refused" and tag - 300 <= c <= header + 12:
                self.flag("status request at %d near a %s count" % (tag, what))
        if any(tag - 300 <= c <= header + 12 for c in self.slip_events):
            self.flag("status request at %d waits across a slip" % tag)
        return ((header - seg["A"]) // PERIOD) % FRAME_BLOCKS

    def check_link(self, packets, outcomes):
        for index, (first, length, tag, strict) in enumerate(packets):
            taken = [outcome["taken"].get(index) for outcome in outcomes]
            if None in taken:
                continue
            wait = max(taken) - first
            if wait <= 0:
                continue
            if tag is None or strict:
                self.flag("controller packet at %d held by a status request" % first)
            elif wait > LINK_WAIT:
                self.flag("status request at %d waits %d cycles for ctl_ready" % (first, wait))

    def replay(self, entries, kills, packets, latency, lag, leave_first):
        """One reading of the queue. A status request holds the link from its
        header until two edges after its word leaves the queue or is dropped."""
        ready_changes = self.sc.est_ready
        queue = []
        delivered = []
        drops = []
        statuses = []
        taken = {}
        headers = {}
        i = 0
        kill_i = 0
        ready = 1
        r_i = 0
        p_i = 0
        holding = False
        link_free = 0
        outcome = {"delivered": delivered, "drops": drops, "taken": taken, "headers": headers}
        starts = [e[0] for e in entries[:1]] + [p[0] for p in packets[:1]]
        if not starts:
            return outcome
        t = min(starts)
        end = self.sc.end_cycle

        def leave():
            nonlocal holding, link_free
            w = queue.pop(0)
            delivered.append((w[1], w[2], w[3], t))
            if w[2] == "status":
                holding = False
                link_free = t + 2

        while t <= end and (i < len(entries) or queue or statuses or p_i < len(packets)):
            while r_i < len(ready_changes) and ready_changes[r_i][0] <= t:
                ready = ready_changes[r_i][1]
                r_i += 1
            if kill_i < len(kills) and kills[kill_i] < t:
                # a core reset empties the queue and every result in flight
                queue = []
                while i < len(entries) and entries[i][0] <= kills[kill_i] + 20:
                    i += 1
                statuses = []
                holding = False
                link_free = kills[kill_i]
                kill_i += 1
                continue
            if p_i < len(packets) and not holding and t >= max(packets[p_i][0], link_free):
                first, length, tag, _ = packets[p_i]
                taken[p_i] = t
                link_free = t + length
                if tag is not None:
                    headers[tag] = t
                    holding = True
                    statuses.append((t + latency, None, "status", tag))
                p_i += 1
            if leave_first and queue and ready and queue[0][0] + lag <= t:
                leave()
            arriving = []
            while i < len(entries) and entries[i][0] == t:
                arriving.append(entries[i])
                i += 1
            while statuses and statuses[0][0] == t:
                arriving.append(statuses.pop(0))
            for w in arriving:
                if len(queue) >= QUEUE_DEPTH:
                    drops.append((t, w[1], w[2], w[3]))
                    if w[2] == "status":
                        holding = False
                        link_free = t + 2
                else:
                    queue.append(w)
            if not leave_first and queue and ready and queue[0][0] + lag <= t:
                leave()
            if not queue and not statuses:
                nxt = [entries[i][0]] if i < len(entries) else []
                if kill_i < len(kills):
                    nxt.append(kills[kill_i] + 1)
                if p_i < len(packets) and not holding:
                    nxt.append(max(packets[p_i][0], link_free))
                t = max(t + 1, min(nxt)) if nxt else end + 1
            else:
                t += 1
        return outcome

    # controller link

    def on_ctl(self, cycle, data):
        words, kind = data
        if self.core_in_reset:
            self.flag("controller packet during core reset")
            return
        op = (words[0] >> 24) & 0xFF
        index = (words[0] >> 16) & 0xFF
        if op == 0x01:
            if index >= USERS:
                self.bad = sat_count(self.bad + 1)
                self.counter_events.append((cycle, "bad"))
                return
            u = self.users[index]
            w1, w2, w3, w4, w5, w6 = words[1:7]
            u.enable = (w1 >> 31) & 1
            u.tn = (w1 >> 16) & 0xFF
            u.cycle = (w1 >> 8) & 0xFF
            u.burst = w1 & 0xFF
            u.position = w2 & 0xFF
            u.code_number = w3 & 0xFFFFFF
            u.code = (w4 & MASK25, w5 & MASK25, w6 & 0x3FF)
            u.noise_filtered = 0
            u.config_at = cycle
            cnt = self.counter_at(cycle)
            if cnt is not None:
                u.code_write_period = (self.segment["id"], cnt[2])
                q = cnt[1]
                if q + CTL_SLACK >= PERIOD:
                    self.flag("user %d config near the end of a period" % index)
        elif op == 0x02:
            if index >= 15:
                self.bad = sat_count(self.bad + 1)
                self.counter_events.append((cycle, "bad"))
                return
            self.pilot[index] = words[1] & 0xFF
        elif op == 0x03:
            if index >= 4:
                self.bad = sat_count(self.bad + 1)
                self.counter_events.append((cycle, "bad"))
                return
            v = words[1]
            self.param_writes.append(cycle)
            if index == 0:
                self.sir_target = v & 0xFF
            elif index == 1:
                self.restart_target = v & 0xFF
                self.tpc_hold = (v >> 8) & 1
            elif index == 2:
                self.detect_threshold = v & 0x3FFFFF
            else:
                self.track_threshold = v & 0xFFFF
        elif op == 0x04:
            self.status_request(cycle)
        elif op == 0x05:
            self.slip = 0
            self.overflow = 0
            self.dropped = 0
            self.refused = 0
            self.rejected = 0
            self.bad = 0
            self.cleared_at = cycle
        else:
            self.bad = sat_count(self.bad + 1)
            self.counter_events.append((cycle, "bad"))

    # path reports

    def on_srch(self, cycle, word):
        if self.core_in_reset:
            self.flag("path report during core reset")
            return
        user = (word >> 24) & 0xFF
        path = (word >> 22) & 3
        present = (word >> 21) & 1
        delay = word & 0x3FF
        if user >= USERS:
            self.bad = sat_count(self.bad + 1)
            self.counter_events.append((cycle, "bad"))
            return
        u = self.users[user]
        u.report_at = cycle
        if not present:
            u.path_valid[path] = 0
        elif delay >= 512:
            self.rejected = sat_count(self.rejected + 1)
            self.counter_events.append((cycle, "rejected"))
        else:
            u.path_valid[path] = 1
            u.path_delay[path] = delay

    def status_request(self, cycle):
        header = cycle
        for c in range(header + 1, header + 10):
            cnt = self.counter_at(c)
            if cnt is not None and cnt[1] == 0:
                self.flag("status request at %d next to a period boundary" % header)
        if self.radio_seen_reset or (not self.armed and self.segment is not None):
            self.flag("status request at %d while the radio side is realigning" % header)
        for c, what in self.counter_events:
            if what == "refused" and header - PERIOD < c <= header + PERIOD:
                self.flag("status request at %d in a period with refusals" % header)
            if what != "refused" and header - 300 <= c <= header + 12:
                self.flag("status request at %d near a %s count" % (header, what))
        cnt = self.counter_at(header)
        since = max(self.cleared_at, self.core_reset_cycle)
        req = {"cycle": header, "block": cnt[0] if cnt is not None else 0, "slip": self.slip,
               "refused": self.refused, "rejected": self.rejected, "bad": self.bad, "since": since,
               "segment": self.segment}
        self.status_by_cycle[header] = req


def run_model(scenario):
    m = Model(scenario)
    m.counter_events = []
    m.status_by_cycle = {}
    m.slip_events = []
    m.decisions = []
    m.track_moves = []
    m.moves = []
    m.run()
    return m
