#!/usr/bin/env python3
# ============================================================================
# core_cases.py - scripted core direction cases and their checks
# ============================================================================
"""Cases for tb_core_player: records and controls out, checks on its log.

Cycle c of the player is the core_clk edge at which input bit
T = 5 (c - C0) reaches the pins. Records of slot s reach the core ports at
the latest timing of the shell, lane 0 at T = 66 s + 208 and one lane per
cycle after it (Interface Specification, section 3.2).
"""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)
from model.lane_format import FILL_BLOCK, bip8, byte_of, is_marker_pattern, marker_block  # noqa: E402

C0 = 20
L = 726
RECORD_LEAD = 208
QUEUE_DEPTH = 16
SWITCH_WAIT = 65536
DEADLINE = 11
STEADY_MARGIN = 24
BIP_BITS = (((1 << 8) - 1) << 26) | (((1 << 8) - 1) << 58)

# broken references for the self-test, each of which its cases must reject
FAULT = os.environ.get("VERIF_FAULT", "")
if FAULT == "latency":
    L = 727
elif FAULT == "queue":
    QUEUE_DEPTH = 17
elif FAULT == "deadline":
    DEADLINE = 11 - 5 * 25
elif FAULT == "switch":
    SWITCH_WAIT = 65000


def record_cycle(slot):
    return C0 + -(-(66 * slot + RECORD_LEAD) // 5)


def deadline_cycle(m):
    return C0 + (66 * m + DEADLINE) // 5


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, slots, period=128, seed=1):
        self.name = name
        self.slots = slots
        self.period = period
        self.rng = random.Random(seed)
        self.phase = [4 + 7 * lane for lane in range(7)] + [0]
        self.marker_slot = [4] * 7 + [6]
        # per lane: list of (first slot, phase or None for unlocked)
        self.schedule = [[(0, self.phase[lane])] for lane in range(8)]
        self.no_markers = [[] for _ in range(8)]
        self.stalls = []
        self.controls = [(5, "reset", 0, 0, 0, 0)]
        self.end = None

    def state(self, lane, slot):
        value = None
        for first, phase in self.schedule[lane]:
            if slot >= first:
                value = phase
        return value

    def is_marker(self, lane, slot):
        if any(low <= slot < high for low, high in self.no_markers[lane]):
            return False
        first = self.marker_slot[lane]
        return slot >= first and (slot - first) % self.period == 0

    def block(self, lane, slot):
        if self.is_marker(lane, slot):
            return marker_block(lane, self.rng.getrandbits(8))
        return (self.rng.getrandbits(64) << 2) | 0b10

    def control(self, cycle, kind, a=0, b=0, c=0, d=0):
        self.controls.append((cycle, kind, a, b, c, d))

    def stall(self, slot, count):
        self.stalls.append((slot, count))

    def delivery(self, slot):
        for first, count in self.stalls:
            if first <= slot < first + count:
                return record_cycle(first + count)
        return record_cycle(slot)

    # ------------------------------------------------------------------------
    # Records and files for the player
    # ------------------------------------------------------------------------
    def make_records(self):
        if hasattr(self, "records"):
            return
        self.records = []
        for slot in range(self.slots):
            for lane in range(8):
                phase = self.state(lane, slot)
                locked = phase is not None
                self.records.append((slot, lane, locked, phase if locked else self.last_phase(lane, slot),
                                     self.block(lane, slot)))

    def write(self, folder):
        self.make_records()
        with open(os.path.join(folder, self.name + ".records"), "w") as handle:
            for slot, lane, locked, phase, block in self.records:
                handle.write("%d %d %d %d %d %017x\n" % (self.delivery(slot) + lane, slot & 0xFFFF, lane,
                                                         locked, phase, block))
        end = self.end or record_cycle(self.slots + 30)
        controls = sorted(self.controls + [(end, "end", 0, 0, 0, 0)], key=lambda item: item[0])
        with open(os.path.join(folder, self.name + ".controls"), "w") as handle:
            for cycle, kind, a, b, c, d in controls:
                handle.write("%d %s %d %d %d %d\n" % (cycle, kind, a, b, c, d))

    def last_phase(self, lane, slot):
        value = self.phase[lane]
        for first, phase in self.schedule[lane]:
            if slot >= first and phase is not None:
                value = phase
        return value


# ----------------------------------------------------------------------------
# Player log
# ----------------------------------------------------------------------------
class Log:
    def __init__(self, path):
        self.words = {}
        self.word_cycle = {}
        self.order_errors = []
        self.events = []
        self.end = None
        last = {}
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if not parts:
                    continue
                kind, cycle = parts[0], int(parts[1])
                if kind == "W":
                    lane, m, data = int(parts[2]), int(parts[3]), int(parts[4], 16)
                    # the word index is 16 bits, so it is unwrapped by the time it leaves
                    now = (cycle - C0) * 5 // 66
                    m += 65536 * round((now - m) / 65536)
                    if (lane, m) in self.words or (lane in last and m != last[lane] + 1):
                        self.order_errors.append((lane, m, last.get(lane)))
                    last[lane] = m
                    self.words[(lane, m)] = data
                    self.word_cycle[(lane, m)] = cycle
                elif kind == "E":
                    self.end = cycle
                else:
                    self.events.append((kind, cycle, parts[2:]))

    def of(self, kind):
        return [(cycle, fields) for name, cycle, fields in self.events if name == kind]


# ----------------------------------------------------------------------------
# Reference ring and reader of one output lane (Specification, section 7)
# ----------------------------------------------------------------------------
def marker_tags(case, lane):
    """Slots of the tagged markers of one input lane (Specification, section 5)."""
    tagged = set()
    state, expect, misses = "HUNT", None, 0
    for slot, _, locked, _, block in (r for r in case.records if r[1] == lane):
        match = is_marker_pattern(block)
        if not locked:
            state = "HUNT"
        elif state == "HUNT":
            if match:
                state, expect = "CONFIRM", slot + case.period
        elif slot == expect:
            if match:
                tagged.add(slot)
                state, misses = "LOCKED", 0
            elif state == "CONFIRM":
                state = "HUNT"
            else:
                misses += 1
                state = "HUNT" if misses == 4 else state
            expect = slot + case.period
    return tagged


class Reference:
    """One output lane with the identity map and O = 0.

    delays is a sorted list of (output position, D). pop_shift moves the
    instant at which the writer sees a pop of the reader, in slots, because
    the order of a read tick and a write in the same slot is not fixed.
    """

    def __init__(self, case, lane, delays, pop_words=None, pop_shift=0):
        self.case = case
        self.lane = lane
        self.delays = delays
        self.entries = {}
        self.pushes = []
        self.blocked = []
        records = [r for r in case.records if r[1] == lane]
        self.e_first = records[0][0]
        held = 0
        for slot, _, locked, phase, block in records:
            valid = locked
            if locked and phase != held:
                popped = sum(1 for m in (pop_words or []) if m - 9 + pop_shift < slot)
                if pop_words is not None and len(self.pushes) - popped >= QUEUE_DEPTH:
                    valid = False
                    self.blocked.append(slot)
                else:
                    self.pushes.append((slot, phase))
                    held = phase
            self.entries[slot] = (valid, phase, block)

    def delay(self, n):
        value = 0
        for position, d in self.delays:
            if n >= position:
                value = d
        return value

    def expected(self, m_first, m_last):
        """Words from m = 0, yielding (m, bits, mask) from m_first on."""
        phi, bound = 0, self.e_first
        queue = list(self.pushes)
        self.pop_words = []
        for m in range(0, m_last + 1):
            last = 66 * m + 65 - L - self.delay(66 * m)
            visible = [item for item in queue if item[0] <= m - 9]
            while visible and last >= 66 * visible[0][0] + visible[0][1]:
                bound, phi = visible.pop(0)
                queue.remove((bound, phi))
                self.pop_words.append(m)
                if FAULT != "reader":
                    break
            if m < m_first:
                continue
            head = visible[0][0] if visible else None
            bits = mask = 0
            for i in range(66):
                n = 66 * m + i
                x = n - L - self.delay(n) - phi
                e, b = x // 66, x % 66
                entry = self.entries.get(e)
                fill = (entry is None or not entry[0] or entry[1] != phi or e < bound
                        or (head is not None and e >= head) or e > m - 9 or e <= m - 9 - 1024)
                if fill:
                    value, known = (FILL_BLOCK >> b) & 1, 1
                else:
                    value = (entry[2] >> b) & 1
                    known = 0 if is_marker_pattern(entry[2]) and (BIP_BITS >> b) & 1 else 1
                bits |= value << i
                mask |= known << i
            yield m, bits, mask


def word_errors(log, lane, references, m_first, m_last):
    """Words that match none of the references."""
    tables = [dict((m, (bits, mask)) for m, bits, mask in ref.expected(m_first, m_last)) for ref in references]
    wrong = []
    for m in range(m_first, m_last + 1):
        got = log.words.get((lane, m))
        if got is None:
            wrong.append((m, "missing"))
            continue
        counts = [bin((got ^ table[m][0]) & table[m][1]).count("1") for table in tables]
        if min(counts) != 0:
            wrong.append((m, min(counts)))
    return wrong


def fill_span(log, lane, m_first, m_last):
    """First and last word holding a whole fill block at any phase."""
    found = []
    for m in range(m_first, m_last + 1):
        word = log.words.get((lane, m))
        if word is None:
            continue
        for phase in range(66):
            pattern = ((FILL_BLOCK << phase) | (FILL_BLOCK >> (66 - phase))) & ((1 << 66) - 1)
            if word == pattern:
                found.append(m)
                break
    return (found[0], found[-1], len(found)) if found else None


# ----------------------------------------------------------------------------
# Steps placed by the marker that follows the arm (Specification, section 8.1)
# ----------------------------------------------------------------------------
def step_change(case, lane, arm_cycle, position, d_old):
    """Output position of the change bit of a step armed at arm_cycle."""
    for slot in sorted(marker_tags(case, lane)):
        n_marker = 66 * slot + case.state(lane, slot) + L + d_old
        built = record_cycle(n_marker // 66 - 9) + 10
        if abs(built - arm_cycle) < 60:
            raise ValueError("%s: step of lane %d armed too close to a marker word" % (case.name, lane))
        if built > arm_cycle:
            return n_marker + position
    raise ValueError("%s: no marker after the arm of lane %d" % (case.name, lane))


# Arms come one lane at a time, 12 cycles apart, as register writes bring them.
def arm_steps(case, arm_slot, delay, position=132, lanes=range(8), d_old=0):
    case.make_records()
    changes = {}
    for index, lane in enumerate(lanes):
        arm = record_cycle(arm_slot) + 12 * index
        case.control(arm, "step", 1 << lane, delay, position)
        changes[lane] = [(step_change(case, lane, arm, position, d_old), delay)]
    return changes



# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_stall(count):
    case = Case("stall%d" % count, 420, seed=count)
    case.stall(200, count)
    case.make_records()
    case.delays = {lane: [] for lane in range(8)}
    case.checked = (40, 400)
    return case


def check_stall(case, log, report):
    ok = check_words(case, log, report)
    margins = {}
    for (lane, m), cycle in log.word_cycle.items():
        margins.setdefault(m, []).append(deadline_cycle(m) - cycle)
    steady = [min(v) for m, v in margins.items() if 40 <= m < 195 or 280 <= m < 400]
    after = [(min(v), m) for m, v in margins.items() if 195 <= m < 280]
    missed = sorted(m for m, v in margins.items() if min(v) < 0 and 40 <= m < 400)
    worst = min(after)
    report.append("%s: deadline margin %d cycles in steady traffic, %d after the stall (word %d), "
                  "%d words late" % (case.name, min(steady), worst[0], worst[1], len(missed)))
    if missed:
        report.append("FAIL %s: words %d to %d miss their deadline" % (case.name, missed[0], missed[-1]))
        ok = False
    if min(steady) < STEADY_MARGIN:
        report.append("FAIL %s: steady margin %d cycles, below the %d of the pipeline budget"
                      % (case.name, min(steady), STEADY_MARGIN))
        ok = False
    return ok


def check_words(case, log, report, lanes=range(8), references=None):
    ok = True
    if log.order_errors:
        report.append("FAIL %s: words out of order or repeated, first %s" % (case.name, log.order_errors[:3]))
        ok = False
    for lane in lanes:
        refs = references[lane] if references else [Reference(case, lane, case.delays.get(lane, []))]
        wrong = word_errors(log, lane, refs, *case.checked)
        if wrong:
            report.append("FAIL %s lane %d: %d words differ, first %s" % (case.name, lane, len(wrong), wrong[:4]))
            ok = False
    return ok


# Lane 3 relocks at a new block phase while the ring holds 60,000 bits of the
# old one. Every lane is stepped to D = 60,000 first.
RELOCK = (1100, 1181, 25, 50)


def case_relock(name="relock60k"):
    case = Case(name, 2300, seed=9)
    last_old, first_new, old_phase, new_phase = RELOCK
    case.phase[3] = old_phase
    case.schedule[3] = [(0, old_phase), (last_old + 1, None), (first_new, new_phase)]
    case.delays = arm_steps(case, 60, 60000)
    case.checked = (1000, 2250)
    return case


def check_relock(case, log, report):
    return check_words(case, log, report)


def check_relock_split(case, log, report):
    ok = True
    last_old, first_new, old_phase, new_phase = RELOCK
    old_end = 66 * (last_old + 1) + old_phase
    new_start = 66 * first_new + new_phase
    lane = 3
    records = dict((r[0], r) for r in case.records if r[1] == lane)
    counts = {"old": 0, "fill": 0, "new": 0}
    bad = []
    for m in range(1900, 2250):
        word = log.words.get((lane, m))
        if word is None:
            bad.append((m, "missing"))
            continue
        fill_phases = None
        for i in range(66):
            n = 66 * m + i
            r = n - L - 60000
            bit = (word >> i) & 1
            if r < old_end or r >= new_start:
                phase = old_phase if r < old_end else new_phase
                slot, p = (r - phase) // 66, (r - phase) % 66
                block = records[slot][4]
                if is_marker_pattern(block) and (BIP_BITS >> p) & 1:
                    continue
                counts["old" if r < old_end else "new"] += 1
                if bit != (block >> p) & 1:
                    bad.append((m, i))
            else:
                counts["fill"] += 1
                phases = set(ph for ph in (old_phase, new_phase) if bit == (FILL_BLOCK >> ((r - ph) % 66)) & 1)
                fill_phases = phases if fill_phases is None else fill_phases & phases
        if fill_phases is not None and not fill_phases:
            bad.append((m, "not fill"))
    report.append("%s: lane 3 at D = 60,000, %d old bits, %d fill bits, %d new bits checked at L + D"
                  % (case.name, counts["old"], counts["fill"], counts["new"]))
    if bad or counts["fill"] != new_start - old_end:
        report.append("FAIL %s: lane 3 differs from the stated split, first %s" % (case.name, bad[:4]))
        ok = False
    return ok


# Lane 2 changes block phase 17 times while the ring still holds the first
# one, so the 17th change finds the phase queue full.
QUEUE_FIRST, QUEUE_SPACING = 1100, 40


def case_queue():
    case = Case("queue17", 3200, seed=17)
    phases = [(18 + 3 * k) % 66 for k in range(18)]
    case.phase[2] = phases[0]
    case.schedule[2] = [(0, phases[0])] + [(QUEUE_FIRST + QUEUE_SPACING * k, phases[k + 1]) for k in range(17)]
    case.delays = arm_steps(case, 60, 60000)
    case.checked = (1000, 3150)
    return case


def queue_references(case, lane):
    base = Reference(case, lane, case.delays[lane])
    list(base.expected(0, case.checked[1]))
    references = []
    for shift in (-2, -1, 0, 1, 2):
        reference = Reference(case, lane, case.delays[lane], base.pop_words, shift)
        for _ in range(3):
            list(reference.expected(0, case.checked[1]))
            reference = Reference(case, lane, case.delays[lane], reference.pop_words, shift)
        references.append(reference)
    return references


def check_queue(case, log, report):
    refs = {lane: [Reference(case, lane, case.delays[lane])] for lane in range(8)}
    refs[2] = queue_references(case, 2)
    ok = check_words(case, log, report, references=refs)
    blocked = refs[2][2].blocked
    span = fill_span(log, 2, *case.checked)
    report.append("%s: lane 2 queued %d changes, the 17th was held for %d records (slots %s to %s); "
                  "fill words %s" % (case.name, len(refs[2][2].pushes), len(blocked),
                                     blocked[0] if blocked else "-", blocked[-1] if blocked else "-", span))
    if not blocked:
        report.append("FAIL %s: the case never filled the phase queue" % case.name)
        ok = False
    return ok


# An accepted map swaps outputs 1 and 2, and both sources then stop sending
# markers, so neither ever writes a tagged marker and the switch is given up.
GIVE_UP_ARM = 4 + 3 * 128 + 10


def case_give_up():
    evaluation = GIVE_UP_ARM - 10 + 64
    case = Case("give_up", evaluation + SWITCH_WAIT + 200, seed=5)
    for lane in (1, 2):
        case.no_markers[lane].append((evaluation + 8, case.slots))
    case.control(record_cycle(GIVE_UP_ARM), "map", 0x76543120)
    case.control(0, "log", record_cycle(evaluation + SWITCH_WAIT - 100), 1 << 30)
    case.make_records()
    case.delays = {lane: [] for lane in range(8)}
    case.checked = (evaluation + SWITCH_WAIT - 80, evaluation + SWITCH_WAIT + 150)
    case.evaluation = evaluation
    return case


def check_give_up(case, log, report):
    ok = check_words(case, log, report)
    statuses = log.of("X")
    accepted = [cycle for cycle, (status, src) in statuses if int(status, 16) & 2]
    refused = [(cycle, int(status, 16), src) for cycle, (status, src) in statuses if int(status, 16) & 4]
    lanes = log.of("K")
    if not accepted:
        report.append("FAIL %s: the map was never accepted" % case.name)
        return False
    if not refused:
        report.append("FAIL %s: no give-up reported" % case.name)
        return False
    cycle, status, src = refused[0]
    final = refused[-1][1]
    expected = record_cycle(case.evaluation + SWITCH_WAIT)
    slots = (cycle - accepted[0]) / 13.2
    flagged = 0
    for at, fields in lanes:
        if cycle <= at <= cycle + 8:
            flagged |= int(fields[0], 16)
    report.append("%s: accepted at cycle %d, given up at cycle %d (%.0f slots later), status 0x%03x "
                  "then 0x%03x, sources %s, lanes flagged 0x%02x" % (case.name, accepted[0], cycle, slots,
                                                                 status, final, src, flagged))
    if (final >> 8) & 7 != 1 or (final >> 4) & 7 not in (1, 2) or final & 2:
        report.append("FAIL %s: give-up status 0x%03x, expected cause 1, lane 1 or 2, bit 1 clear"
                      % (case.name, final))
        ok = False
    if refused[-1][2] != "76543210":
        report.append("FAIL %s: sources %s after the give-up" % (case.name, refused[-1][2]))
        ok = False
    if flagged != 0x06:
        report.append("FAIL %s: lanes flagged 0x%02x, expected 0x06" % (case.name, flagged))
        ok = False
    if abs(cycle - expected) > 4 * 14:
        report.append("FAIL %s: give-up at cycle %d, expected near %d" % (case.name, cycle, expected))
        ok = False
    return ok


# Output lane 2 is stepped to D = 60,000 and then moved to input 0 by a map
# that the evaluation at slot 580 accepts. Its switch takes about 920 slots
# to complete. A second map armed right after is evaluated while lane 2 still
# completes. With lane 2 on input 3 it waits until lane 2 has switched, and
# with lane 2 on input 2, its source in XBAR_MAP, it is taken at once and lane
# 2 ends on input 0. Neither may report a switch given up.
PENDING_FIRST = 0x76543010
PENDING_SECOND = {"map_pending": 0x76543300, "map_pending_mapped": 0x76543200}


def case_map_pending(name):
    case = Case(name, 3000, seed=11)
    arm_steps(case, 60, 60000, lanes=[2])
    case.control(record_cycle(4 + 4 * 128 + 10), "map", PENDING_FIRST)
    case.control(record_cycle(4 + 4 * 128 + 64 + 12), "map", PENDING_SECOND[name])
    case.control(0, "log", 0, 0)
    case.first_evaluation = 4 + 4 * 128 + 64
    return case


def check_map_pending(case, log, report):
    ok = True
    second = PENDING_SECOND[case.name]
    statuses = [(cycle, int(fields[0], 16), fields[1]) for cycle, fields in log.of("X")]
    flagged = [(cycle, fields[0]) for cycle, fields in log.of("K") if int(fields[0], 16) != 0]
    refused = [(cycle, "0x%03x" % status) for cycle, status, _ in statuses if status & 4]
    switched = [cycle for cycle, _, src in statuses
                if src[-3] == "0" and cycle > record_cycle(case.first_evaluation)]
    final = statuses[-1] if statuses else (0, 0, "")
    if not switched:
        report.append("FAIL %s: lane 2 never took input 0" % case.name)
        return False
    pending = [cycle for cycle, status, _ in statuses if status & 1]
    accepted = [cycle for cycle, status, _ in statuses if status & 2]
    report.append("%s: lane 2 on input 0 at cycle %d (%.0f slots after the first evaluation), "
                  "status 0x%03x and sources %s at the end" % (case.name, switched[0],
                  (switched[0] - record_cycle(case.first_evaluation)) / 13.2, final[1], final[2]))
    if refused or flagged:
        report.append("FAIL %s: refusal reported, status %s, lanes %s" % (case.name, refused[:3], flagged[:3]))
        ok = False
    if switched[0] - record_cycle(case.first_evaluation) < 128 * 13.2 * 2:
        report.append("FAIL %s: lane 2 switched after %d cycles, the case needs a long switch"
                      % (case.name, switched[0] - record_cycle(case.first_evaluation)))
        ok = False
    expected = "%o" % (0o76543000 if (second >> 8) & 7 == 2 else 0o76543300)
    if final[2] != expected or final[1] & 7 != 2:
        report.append("FAIL %s: status 0x%03x sources %s at the end, expected accepted and %s"
                      % (case.name, final[1], final[2], expected))
        ok = False
    if (second >> 8) & 7 == 2:
        late = [cycle for cycle in pending if cycle > record_cycle(case.first_evaluation + 128 + 8)]
        if late:
            report.append("FAIL %s: second map still pending at cycle %d" % (case.name, late[0]))
            ok = False
    else:
        last_pending = max(pending) if pending else 0
        taken = [cycle for cycle in accepted if cycle > switched[0]]
        if not taken or taken[0] - switched[0] > 128 * 14:
            report.append("FAIL %s: second map not accepted at the middle after lane 2 switched" % case.name)
            ok = False
        elif last_pending < switched[0]:
            report.append("FAIL %s: second map left pending state at cycle %d, before lane 2 switched"
                          % (case.name, last_pending))
            ok = False
    return ok


# Each point takes three intervals. A map back to the identity is armed in
# the first, so that the map of the second always moves output 4 to lane 5,
# and a step of output 4 is armed at cycle k around the record that triggers
# the second map's evaluation. The third lets both changes finish.
SWEEP = range(-24, 49)
SWEEP_ARM = range(-12, 13)


def case_sweep(name="arm_sweep", points=SWEEP, around="evaluation"):
    points = list(points)
    case = Case(name, 4 + 128 * (3 * len(points) + 4), seed=18)
    case.points = []
    for index, k in enumerate(points):
        marker = 4 + 128 * (3 * index + 2)
        case.control(record_cycle(marker + 10), "map", 0x76543210)
        marker += 128
        evaluation = record_cycle(marker + 64)
        start = record_cycle(marker + 10)
        case.control(start - 20, "clear", 7)
        case.control(start, "map", 0x76453210)
        case.control((evaluation if around == "evaluation" else start) + k, "step", 1 << 4,
                     200 + 200 * (index % 2), 132)
        case.points.append((k, start - 20, record_cycle(marker + 10 + 256) - 20))
    case.control(0, "log", 0, 0)
    case.make_records()
    return case


def sweep_outcomes(case, log):
    statuses = log.of("X")
    changes = log.of("F")
    outcomes = []
    for k, low, high in case.points:
        sources = [src for c, (_, src) in statuses if c < low]
        before = sources[-1] if sources else "76543210"
        map_refused = any(low <= c < high and int(s, 16) & 4 for c, (s, _) in statuses)
        map_taken = any(low <= c < high and int(s, 16) & 2 for c, (s, _) in statuses)
        step_refused = any(low <= c < high and int(f[0], 16) & 0x10 for c, f in changes)
        step_done = any(low <= c < high and int(f[1], 16) & 0x10 for c, f in changes)
        if before[-5] != "4":
            outcome = "??"
        else:
            outcome = (("M" if map_taken and not map_refused else "m")
                       + ("S" if step_done and not step_refused else "s"))
        outcomes.append((k, outcome))
    return outcomes


# A step or ramp armed on a lane while a map that changes the lane is pending
# is refused, and a map evaluated while a step or ramp of a changing lane is
# pending is refused with cause 4 (Specification, section 8.3). Around the
# map's own arm the two arms meet in the core's pipelines, so within GUARD
# cycles only "exactly one refused" is required.
GUARD = 8


def sweep_expected(case, k):
    if case.name == "arm_sweep" or k >= GUARD:
        return ("Ms",)
    if k <= -GUARD:
        return ("mS",)
    return ("Ms", "mS")


def check_sweep(case, log, report):
    outcomes = sweep_outcomes(case, log)
    bad = [item for item in outcomes if item[1] not in sweep_expected(case, item[0])]
    report.append("%s: step arm cycle relative to the record that evaluates the map, or to the map's "
                  "arm (arm_sweep_map), M/m map taken/refused, S/s step taken/refused: %s"
                  % (case.name, " ".join("%+d:%s" % item for item in outcomes)))
    if bad:
        report.append("FAIL %s: %d arm cycles against the rule: %s"
                      % (case.name, len(bad), " ".join("%+d:%s" % item for item in bad)))
    return not bad


# Lane 5 runs at D = 60,000 and changes block phase three times. A step back
# to D = 1,000 then moves the read position across all three queued changes
# in one word, and a later step to D = 30,000 moves it back across them.
def case_cross():
    case = Case("queue_cross", 2600, seed=10)
    case.phase[5] = 40
    case.schedule[5] = [(0, 40), (1100, None), (1180, 10), (1260, None), (1340, 61), (1420, None), (1500, 33)]
    case.make_records()
    case.delays = arm_steps(case, 60, 60000)
    arm = record_cycle(1700)
    case.control(arm, "step", 1 << 5, 1000, 132)
    case.delays[5].append((step_change(case, 5, arm, 132, 60000), 1000))
    arm = record_cycle(1970)
    case.control(arm, "step", 1 << 5, 30000, 132)
    case.delays[5].append((step_change(case, 5, arm, 132, 1000), 30000))
    case.checked = (1000, 2550)
    return case


def check_cross(case, log, report):
    ok = check_words(case, log, report)
    report.append("%s: lane 5 change words at %s" % (case.name, [n // 66 for n, _ in case.delays[5]]))
    return ok


# Output 7 takes lane 1 at D = 0 while lane 7 leads every other lane on the
# wire. The switch lands on bit 5 of its word, so that word needs a second
# read, which follows lane 7's first read at once because no other lane has
# one in the tick. The input markers carry their true BIP except for the
# syndromes of SWITCH_ERRORS, and each output marker must carry the BIP of the
# bits sent since the one before, XOR the syndrome of its source record.
SWITCH_LANES = {0: (4, 25), 1: (5, 17), 2: (4, 40), 3: (4, 55), 4: (5, 2), 5: (5, 30), 6: (5, 45), 7: (4, 5)}
SWITCH_ARM = 4 + 3 * 128 + 10
SWITCH_MAP = 0x16543210
SWITCH_ERRORS = {(7, 4 + 4 * 128): 0x5A, (1, 5 + 4 * 128): 0x33, (3, 4 + 2 * 128): 0x81}


def case_switch_bip():
    case = Case("switch_bip7", 4 + 128 * 6 + 20, seed=7)
    for lane, (slot, phase) in SWITCH_LANES.items():
        case.marker_slot[lane] = slot
        case.phase[lane] = phase
        case.schedule[lane] = [(0, phase)]
    case.control(record_cycle(SWITCH_ARM), "map", SWITCH_MAP)
    case.make_records()

    # true BIP3 in every marker after the first, with the planted syndromes
    blocks = {}
    for index, (slot, lane, locked, phase, block) in enumerate(case.records):
        blocks[(lane, slot)] = index
    for lane in range(8):
        parity, started = 0, False
        for slot in range(case.slots):
            index = blocks[(lane, slot)]
            block = case.records[index][4]
            if case.is_marker(lane, slot):
                if started:
                    bip3 = parity ^ SWITCH_ERRORS.get((lane, slot), 0)
                    block = marker_block(lane, bip3)
                    record = case.records[index]
                    case.records[index] = record[:4] + (block,)
                started, parity = True, 0
            parity ^= bip8(block)

    # N at lane 7's first marker after the evaluation, and O' = -s
    evaluation = SWITCH_ARM - 10 + 64
    slot_p = min(s for s in range(evaluation + 2, case.slots) if case.is_marker(7, s))
    case.switch_n = 66 * slot_p + SWITCH_LANES[7][1] + L
    first_p, first_q = SWITCH_LANES[7], SWITCH_LANES[1]
    case.switch_offset = (66 * first_p[0] + first_p[1]) - (66 * first_q[0] + first_q[1])
    if case.switch_n % 66 == 0:
        raise ValueError("switch_bip7: the switch must not land on bit 0")
    case.checked = (20, case.slots - 20)
    return case


def switch_source(case, lane, n):
    """Source lane, ring position and source slot of output position n."""
    if lane == 7 and n >= case.switch_n:
        source, r = 1, n - L - case.switch_offset
    else:
        source, r = lane, n - L
    phase = SWITCH_LANES[source][1]
    return source, r, (r - phase) // 66, (r - phase) % 66


def check_switch_bip(case, log, report):
    ok = True
    if log.order_errors:
        report.append("FAIL %s: words out of order or repeated, first %s" % (case.name, log.order_errors[:3]))
        ok = False
    records = dict(((r[1], r[0]), r[4]) for r in case.records)
    m_low, m_high = case.checked
    markers_checked = 0
    for lane in range(8):
        stream = 0
        for m in range(m_low, m_high + 1):
            word = log.words.get((lane, m))
            if word is None:
                report.append("FAIL %s lane %d: word %d missing" % (case.name, lane, m))
                return False
            stream |= word << (66 * (m - m_low))
        base = 66 * m_low

        # data bits against the sources, marker BIP fields aside
        wrong = []
        for n in range(base + 66 * 30, 66 * (m_high + 1)):
            source, r, slot, p = switch_source(case, lane, n)
            block = records[(source, slot)]
            if case.is_marker(source, slot) and (BIP_BITS >> p) & 1:
                continue
            if ((stream >> (n - base)) & 1) != (block >> p) & 1:
                wrong.append((n // 66, n % 66))
        if wrong:
            report.append("FAIL %s lane %d: %d data bits differ, first at %s"
                          % (case.name, lane, len(wrong), wrong[:4]))
            ok = False

        # markers as the far end sees them, on the lane's block phase
        start = base + (SWITCH_LANES[lane][1] - base) % 66
        previous, parity = None, 0
        bad = []
        for n in range(start, 66 * (m_high + 1) - 65, 66):
            block = (stream >> (n - base)) & ((1 << 66) - 1)
            if is_marker_pattern(block):
                if previous is not None:
                    source, r, slot, p = switch_source(case, lane, n)
                    if lane == 7 and n == case.switch_n and FAULT != "syndrome":
                        slot = (n - L - SWITCH_LANES[7][1]) // 66
                        source = 7
                    expected = SWITCH_ERRORS.get((source, slot), 0)
                    error = byte_of(block, 3) ^ parity
                    markers_checked += 1
                    if error != expected or byte_of(block, 7) != (~byte_of(block, 3) & 0xFF):
                        bad.append("marker at %d (word %d bit %d): BIP3 0x%02x, BIP7 0x%02x, interval 0x%02x, "
                                   "syndrome 0x%02x expected" % (n, n // 66, n % 66, byte_of(block, 3),
                                                                 byte_of(block, 7), parity, expected))
                previous, parity = n, 0
            parity ^= bip8(block)
        if bad:
            report.append("FAIL %s lane %d: %s" % (case.name, lane, "; ".join(bad[:3])))
            ok = False
    sources = [fields[1] for _, fields in log.of("X")]
    report.append("%s: switch of output 7 at N = %d (word %d bit %d), %d markers checked, sources %s"
                  % (case.name, case.switch_n, case.switch_n // 66, case.switch_n % 66, markers_checked,
                     sources[-1] if sources else "76543210"))
    if not sources or sources[-1] != "16543210":
        report.append("FAIL %s: output 7 never took lane 1" % case.name)
        ok = False
    return ok


CASES = {
    "switch_bip7": (case_switch_bip, check_switch_bip),
    "stall1": (lambda: case_stall(1), check_stall),
    "stall4": (lambda: case_stall(4), check_stall),
    "stall16": (lambda: case_stall(16), check_stall),
    "relock60k": (case_relock, check_relock),
    "relock60k_split": (lambda: case_relock("relock60k_split"), check_relock_split),
    "queue17": (case_queue, check_queue),
    "give_up": (case_give_up, check_give_up),
    "map_pending": (lambda: case_map_pending("map_pending"), check_map_pending),
    "map_pending_mapped": (lambda: case_map_pending("map_pending_mapped"), check_map_pending),
    "arm_sweep": (case_sweep, check_sweep),
    "arm_sweep_map": (lambda: case_sweep("arm_sweep_map", SWEEP_ARM, "arm"), check_sweep),
    "queue_cross": (case_cross, check_cross),
}


def main(argv):
    if len(argv) != 3 or argv[0] not in ("write", "check") or argv[1] not in CASES:
        print("usage: core_cases.py write|check CASE FOLDER (cases: %s)" % " ".join(CASES))
        return 2
    action, name, folder = argv
    make, check = CASES[name]
    case = make()
    if action == "write":
        case.write(folder)
        return 0
    path = os.path.join(folder, case.name + ".log")
    log = Log(path)
    report = []
    if log.end is None:
        print("FAIL %s: the run did not reach its end" % name)
        return 1
    ok = check(case, log, report)
    print("\n".join(report))
    print(("PASS %s" % name) if ok else ("FAIL %s" % name))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
