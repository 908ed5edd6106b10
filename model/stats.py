# ============================================================================
# stats.py - statistics counters and impairment scheduler
# ============================================================================
from . import constants as k
from .block_lock import INVALID, VALID
from .events import Event, overlaps
from .registers import CounterLog, StickyLog, Tainted, ValueLog

STATS_BASE      = 0x4000
SCHED_BASE      = {"ab": 0x4800, "ba": 0x4900}
DIRECTION_INDEX = {"ab": 0, "ba": 1}

# register offsets in a scheduler block
CTRL, STATUS, KEY, LENGTH, HEAD, POSITION, OVERRIDES = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18
INDEX, AT, REG, DATA, STATS_CTRL = 0x20, 0x24, 0x28, 0x2C, 0x30
TABLE_ENTRIES = 256

# from the record of a point at the core ports to its write applied, and
# the service time of each further entry, in bit times
SCHED_LATENCY = 250
SCHED_ENTRY   = 200

# counter kinds
IN_BLOCKS, IN_IDLE, IN_MARKERS, IN_BIP_ERRORS, IN_LOCK_LOSSES = range(5)
OUT_WORDS, OUT_FILL, OUT_MARKERS, OUT_BIP_ERRORS, OUT_REFUSED = range(5)

IDLE_PAYLOAD = k.FILL_TYPE


# ----------------------------------------------------------------------------
# Idle blocks
# ----------------------------------------------------------------------------
# history holds the last 58 scrambled payload bits of the lane, newest in bit 57
def descramble(history, payload):
    line = history | (payload << 58)
    plain = 0
    for n in range(64):
        plain |= (((line >> (58 + n)) ^ (line >> (19 + n)) ^ (line >> n)) & 1) << n
    return plain


def is_marker(block):
    def byte(index):
        return (block >> (2 + 8 * index)) & 0xFF
    return ((block & 3) == 0b01 and byte(0) == k.MARKER_M0 and byte(2) == k.MARKER_M2
            and byte(4) == k.MARKER_M0 ^ 0xFF and byte(6) == k.MARKER_M2 ^ 0xFF and byte(5) == byte(1) ^ 0xFF)


# T of the idle blocks among the locked records of a span
def idle_blocks(lane_bits, start, end):
    result = []
    history = None
    for x in range(start, end, 66):
        block = lane_bits.block(x)
        if is_marker(block):
            continue
        payload = block >> 2
        if history is not None and block & 3 == 0b01 and descramble(history, payload) == IDLE_PAYLOAD:
            result.append(x)
        history = payload >> 6
    return result


# ----------------------------------------------------------------------------
# Scheduler of one direction
# ----------------------------------------------------------------------------
class TableRun:
    def __init__(self, event, window, key, entries):
        self.event = event
        self.window = window
        self.key = key
        self.entries = entries
        self.fires = []
        self.end = None
        self.completed = False
        self.reset_stop = None


class Scheduler:
    def __init__(self, direction):
        self.direction = direction
        self.name = direction.name
        self.base = SCHED_BASE[self.name]
        self.key = 0
        self.length = 0
        self.index = 0
        self.table = {}
        self.runs = []
        self.predictions = {}
        self.refusals = []
        self.ignored = []
        self.clears = {"completed": [], "refused": [], "ignored": []}
        self.rebuild()

    # logs of every table run so far, cut at stops
    def rebuild(self):
        logs = {"running": ValueLog(0), "head": ValueLog(0), "completed": StickyLog(),
                "refused": StickyLog(), "ignored": StickyLog()}
        for run in self.runs:
            low, high = run.window
            logs["running"].set(low, high, 1)
            logs["head"].set(low, high, 0)
            for number, (window, _, _) in enumerate(run.fires):
                logs["head"].set(window[0], window[1], number + 1)
            if run.end is not None and run.end[1] != float("inf"):
                logs["running"].set(run.end[0], run.end[1], 0)
                if run.completed:
                    logs["completed"].add(run.end[0], run.end[1])
                if run.reset_stop is not None:
                    logs["refused"].add(run.end[0], run.end[1])
        for low, high in self.refusals:
            logs["refused"].add(low, high)
        for low, high in self.ignored:
            logs["ignored"].add(low, high)
        for name, clears in self.clears.items():
            for clear in clears:
                logs[name].clear(*clear)
        self.logs = logs

    def ambiguous(self, event, reason):
        self.direction.ambiguity.add(event, reason)

    # is a table run still going over a window: True, False or None
    def busy(self, low, high):
        if not self.runs:
            return False
        run = self.runs[-1]
        if run.end is None:
            return high >= run.window[0] or None
        if run.end[1] < low:
            return False
        if run.end[0] > high and run.window[1] < low:
            return True
        return None

    def process(self):
        for event in self.direction.events:
            if event.op not in ("write", "read") or not self.base <= event.addr < self.base + 0x40:
                continue
            offset = event.addr - self.base
            low, high = event.window(self.name)
            if event.op == "read":
                self.predictions[event.index] = self.read(offset, low, high)
                continue
            locked = offset in (KEY, LENGTH, AT, REG, DATA)
            busy = self.busy(low, high) if locked else False
            if busy is None:
                self.ambiguous(event, "scheduler write lands while the table of %s may be running" % self.name)
                continue
            if busy:
                self.ignored.append((low, high))
                self.rebuild()
                continue
            self.write(event, offset, event.data, low, high)

    def write(self, event, offset, data, low, high):
        if offset == CTRL:
            if data & 2:
                self.stop(event, low, high)
            elif data & 1:
                self.start(event, low, high)
        elif offset == STATUS:
            for bit, name in ((0, "completed"), (1, "refused"), (3, "ignored")):
                if data >> bit & 1:
                    self.clears[name].append((low, high, event))
            self.rebuild()
        elif offset == KEY:
            self.key = data & 7
        elif offset == LENGTH:
            self.length = min(data, TABLE_ENTRIES)
        elif offset == INDEX:
            self.index = data & 0xFF
        elif offset in (AT, REG, DATA):
            entry = self.table.setdefault(self.index, [0, 0, 0])
            entry[(AT, REG, DATA).index(offset)] = data & (0xFFC if offset == REG else 0xFFFFFFFF)
            if offset == DATA:
                self.index = (self.index + 1) & 0xFF

    def read(self, offset, low, high):
        if offset in (CTRL, HEAD):
            return self.logs["running" if offset == CTRL else "head"].value(low, high)
        if offset == STATUS:
            parts = [self.logs[name].value(low, high) for name in ("completed", "refused", "ignored")]
            if None in parts:
                return None
            return parts[0] | (parts[1] << 1) | (parts[2] << 3)
        if offset == KEY:
            return self.key
        if offset == LENGTH:
            return self.length
        if offset == INDEX:
            return self.index
        if offset == OVERRIDES:
            return 0
        if offset in (AT, REG, DATA):
            return self.table.get(self.index, [0, 0, 0])[(AT, REG, DATA).index(offset)]
        return None

    # ------------------------------------------------------------------------
    # Start, stop and the windows of the scheduled writes
    # ------------------------------------------------------------------------
    def start(self, event, low, high):
        busy = self.busy(low, high)
        if busy is None:
            self.ambiguous(event, "start lands while the table of %s may be running" % self.name)
            return
        if busy:
            return
        direction = self.direction
        core, inside = direction.run_at(low, high)
        if not inside:
            self.ambiguous(event, "start overlaps a reset of direction %s" % self.name)
            return
        if core is None:
            self.refusals.append((low, high))
            self.rebuild()
            return
        entries = [tuple(self.table.get(index, (0, 0, 0))) for index in range(self.length)]
        run = TableRun(event, (low, high), self.key, entries)
        self.runs.append(run)
        self.plan(run, core)
        self.rebuild()

    def plan(self, run, core):
        direction = self.direction
        event = run.event
        low, high = run.window
        try:
            markers = self.key_markers(core, run)
        except ValueError as reason:
            self.ambiguous(event, str(reason))
            run.end = (low, float("inf"))
            return
        stop = (core.stop_low(direction.length), core.stop_high(direction.length))
        previous = (low, high)
        for number, (at, reg, data) in enumerate(run.entries):
            point = self.point_window(run, markers, at)
            if point is None:
                if core.stop is not None:
                    run.end = stop
                    run.reset_stop = stop
                return
            window = (max(point[0], previous[0]), max(point[1], previous[1]) + SCHED_ENTRY)
            if window[1] >= stop[0]:
                if window[0] <= stop[1]:
                    self.ambiguous(event, "scheduled entry %d of %s meets the end of its run" % (number, self.name))
                run.end = stop
                run.reset_stop = stop
                return
            run.fires.append((window, reg, data))
            previous = window
        run.end = previous
        run.completed = True

    def stop(self, event, low, high):
        if not self.runs or self.runs[-1].end is not None and self.runs[-1].end[1] < low:
            return
        run = self.runs[-1]
        kept = []
        for window, reg, data in run.fires:
            if window[1] < low:
                kept.append((window, reg, data))
            elif window[0] <= high:
                self.ambiguous(event, "stop lands while a scheduled write of %s is made" % self.name)
                kept.append((window, reg, data))
        run.fires = kept
        run.end = (low, high)
        run.completed = False
        run.reset_stop = None
        self.rebuild()

    # T of the tagged markers of the key lane counted after the start
    def key_markers(self, core, run):
        lane = core.lanes[run.key]
        low, high = run.window
        result = []
        for x in lane.tag_keys:
            if x + k.RECORD_LATE < low:
                continue
            if x + k.RECORD_EARLY <= high:
                raise ValueError("marker of key lane %d arrives with the start" % run.key)
            result.append((x, lane.tags[x] is not None))
        return result

    # window of the key record at which a point is reached
    def point_window(self, run, markers, at):
        count, blocks = at >> 16, at & 0xFFFF
        if count == 0:
            return run.window[0], run.window[1] + 66 * blocks + k.RECORD_LATE + SCHED_LATENCY
        if count > len(markers):
            return None
        for x, certain in markers[:count + 1]:
            if not certain:
                raise ValueError("a marker of key lane %d before the point is not determined" % run.key)
        x = markers[count - 1][0] + 66 * blocks
        if count < len(markers):
            x = min(x, markers[count][0])
        return x + k.RECORD_EARLY, x + k.RECORD_LATE + SCHED_LATENCY

    # ------------------------------------------------------------------------
    # Writes as the core registers see them
    # ------------------------------------------------------------------------
    def scheduled_events(self):
        base = k.DIRECTION_BASE[self.name]
        result = []
        for run in self.runs:
            for window, reg, data in run.fires:
                raw = {"op": "write", "addr": base + reg, "data": data,
                       "window": {self.name: [window[0], window[1]]}}
                event = Event(run.event.index, raw)
                event.scheduled = True
                result.append(event)
        return result


# lane registers whose write only stores its value
PLAIN_LANE_REGISTERS = (0x08, 0x0C, 0x10, 0x14, 0x18, 0x20, 0x24)


# a host write and a scheduled write that meet on one register block
def _block(event):
    offset = event.addr & 0xFFF
    if offset < 0x010:
        return "xbar"
    if 0x400 <= offset < 0x600:
        return (offset - 0x400) // 0x40
    return None


def schedule(direction):
    if hasattr(direction, "scheduler"):
        return
    scheduler = Scheduler(direction)
    try:
        scheduler.process()
    except ValueError as reason:
        direction.ambiguity.warn(str(reason))
    direction.scheduler = scheduler
    scheduled = scheduler.scheduled_events()
    if not scheduled:
        return
    merged = list(direction.events)
    meetings = []
    for item in sorted(scheduled, key=lambda event: event.window(direction.name)[0]):
        low, high = item.window(direction.name)
        position = len(merged)
        for index, other in enumerate(merged):
            if direction.name in other.windows and other.windows[direction.name][0] > low:
                position = index
                break
        for other in merged:
            if getattr(other, "scheduled", False) or other.op != "write" or direction.name not in other.windows:
                continue
            if other.core_direction() != direction.name or _block(other) is None or _block(other) != _block(item):
                continue
            if overlaps(other.windows[direction.name][0], other.windows[direction.name][1], low, high):
                if _same_store(other, item):
                    meetings.append(other.windows[direction.name][0])
                    continue
                direction.ambiguity.add(other, "host write meets a scheduled write on the same lane of %s"
                                        % direction.name)
        merged.insert(position, item)
    direction.events = merged

    # The register ends the same whichever write wins, but whether the
    # scheduled write was dropped is decided by cycles the model does not
    # follow, so SCHED_OVERRIDES and SCHED_STATUS are not predicted after it.
    if meetings:
        first = min(meetings)
        for event in direction.events:
            if event.index in scheduler.predictions and event.op == "read" \
                    and event.addr - scheduler.base in (STATUS, OVERRIDES) \
                    and event.window(direction.name)[1] >= first:
                scheduler.predictions[event.index] = None


def _same_store(host, scheduled):
    offset = (host.addr & 0xFFF) - 0x400
    return (host.addr == scheduled.addr and host.data == scheduled.data and offset >= 0
            and offset % 0x40 in PLAIN_LANE_REGISTERS)


# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------
def counter_clears(direction, events):
    clears = []
    stats_ctrl = SCHED_BASE[direction.name] + STATS_CTRL
    for event in events:
        if event.op == "write" and event.addr == stats_ctrl and event.data & 1:
            clears.append(event.window(direction.name) + (event,))
        elif event.op == "domain_reset" and event.assert_ and event.mask & 1 and direction.name in event.windows:
            clears.append(event.window(direction.name) + (event,))
    return clears


def _with_clears(log, clears):
    for low, high, event in clears:
        log.clear(low, high, event)
    return log


def _copy_log(source, clears):
    log = CounterLog()
    log.increments = list(source.increments)
    log.spans = list(source.spans)
    log.unknown = list(source.unknown)
    return _with_clears(log, clears)


def input_counter(direction, run, lane, kind, clears, low, high):
    merged = run.lanes[lane]
    if kind in (IN_BLOCKS, IN_IDLE):
        log = CounterLog()
        for start, end, state, _ in merged.status:
            if state == VALID:
                if kind == IN_BLOCKS:
                    log.add_span(start, end - 1, 66, -k.RECORD_EARLY, -k.RECORD_LATE)
                else:
                    for x in idle_blocks(merged.lane, start, end):
                        log.add(x + k.RECORD_EARLY, x + k.RECORD_LATE)
            elif state != INVALID:
                log.add_unknown(start + k.RECORD_EARLY, end + k.RECORD_LATE)
        return _with_clears(log, clears).value(low, high)
    values = set()
    for outcome in merged.outcomes:
        log = CounterLog()
        for x, name, value in outcome.events:
            if ((kind == IN_MARKERS and name == "marker") or (kind == IN_BIP_ERRORS and name == "marker" and value)
                    or (kind == IN_LOCK_LOSSES and name == "marker_loss")):
                log.add(x + k.RECORD_EARLY, x + k.RECORD_LATE)
        values.add(_with_clears(log, clears).value(low, high))
    if len(values) != 1:
        return None
    return values.pop()


def output_counter(lane, kind, clears, low, high):
    logs = lane.logs
    if kind == OUT_FILL:
        return _copy_log(logs["fill_words"], clears).value(low, high)
    if kind == OUT_MARKERS:
        return _copy_log(logs["out_markers"], clears).value(low, high)
    if kind == OUT_REFUSED:
        log = CounterLog()
        for name in ("flag_refused", "flag_map"):
            source = logs[name]
            log.increments.extend(source.increments)
            log.spans.extend(source.spans)
            log.unknown.extend(source.unknown)
        return _with_clears(log, clears).value(low, high)
    # markers started whose S_in XOR applied BIP3 damage is not zero, and
    # starts the output model cannot decide
    if kind == OUT_BIP_ERRORS:
        log = CounterLog()
        for window_low, window_high, known in getattr(lane, "sent_bip_errors", []):
            if known:
                log.add(window_low, window_high)
            else:
                log.add_unknown(window_low, window_high)
        return _with_clears(log, clears).value(low, high)
    return None


def read_counter(direction, events, event):
    offset = event.addr - STATS_BASE
    output, lane, kind, high_half = (offset >> 9) & 1, (offset >> 6) & 7, (offset >> 3) & 7, (offset >> 2) & 1
    if kind > 4:
        return None
    low, high = event.window(direction.name)
    clears = counter_clears(direction, events[:event.index])
    total = 0
    for run in direction.core_runs:
        if run.start_low > high:
            break
        if not output:
            value = input_counter(direction, run, lane, kind, clears, low, high)
        elif not run.out:
            value = 0
        else:
            value = output_counter(run.out[lane], kind, clears, low, high)
        if value is None:
            return None
        total += value
    total &= (1 << 48) - 1
    return total >> 32 if high_half else total & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Register reads, 0x4000 to 0x4FFF
# ----------------------------------------------------------------------------
def read(directions, events, event):
    offset = event.addr - STATS_BASE
    if offset < 0x800:
        direction = directions["ba" if offset & 0x400 else "ab"]
        try:
            return read_counter(direction, events, event)
        except Tainted:
            return None
    for name, base in SCHED_BASE.items():
        if base <= event.addr < base + 0x40:
            scheduler = getattr(directions[name], "scheduler", None)
            if scheduler is None or (event.addr - base) == STATS_CTRL:
                return 0 if scheduler is not None else None
            return scheduler.predictions.get(event.index)
    return None
