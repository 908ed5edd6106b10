# ============================================================================
# output.py - ring contents, reader and output marker engine
# ============================================================================
import bisect

from . import constants as k
from .block_lock import INVALID, UNKNOWN, VALID
from .events import overlaps
from .lane_format import FILL_BLOCK, bits_mask, int_to_bits01, with_byte
from .streams import partial_bip

INFINITY = 10 ** 15
FILL_PERIOD = int_to_bits01(FILL_BLOCK, 66)
BIP_FIELDS = bits_mask(26, 8) | bits_mask(58, 8)


class Undecided(Exception):
    pass


def _align_up(value, phase):
    return value + (phase - value) % 66


# ----------------------------------------------------------------------------
# Ring contents along R
# ----------------------------------------------------------------------------
def ring_pieces(run, lane, high_r):
    segments = []
    for index, (start, source, offset) in enumerate(lane.segments):
        end = lane.segments[index + 1][0] if index + 1 < len(lane.segments) else INFINITY
        segments.append((-INFINITY if start is None else start, end, source, offset))

    # phase regimes from the valid records
    # A valid run that follows an interval of unknown lock may have begun
    # anywhere in that interval, which gives the earliest start of a regime.
    # An unknown interval between two intervals that are not valid may hide a
    # whole lock at some other phase, that is a logged change the model
    # cannot place. One next to a valid run only leaves its edge open.
    runs = []
    hidden = []
    for start, end, source, offset in segments:
        before = None
        status = run.lanes[source].status
        for index, (x0, x1, state, phase) in enumerate(status):
            if state == UNKNOWN:
                previous = status[index - 1] if index > 0 else None
                following = status[index + 1] if index + 1 < len(status) else None
                if not (previous and previous[2] == VALID and previous[1] == x0) \
                        and not (following and following[2] == VALID and following[0] == x1):
                    hidden.append((x0 + offset, x1 + offset))
            if state != VALID:
                before = (x0, x1, state)
                continue
            first = _align_up(x0, phase)
            last = x1 - 1 - (x1 - 1 - phase) % 66
            r0 = max(first + offset, start)
            r1 = min(last + offset + 66, end)
            earliest = r0
            if before is not None and before[2] == UNKNOWN and before[1] == x0:
                earliest = max(_align_up(before[0], phase) + offset, start)
            if r1 > r0:
                runs.append((r0, r1, (phase + offset) % 66, earliest))
            before = None
    runs.sort()
    regimes = []
    earliest_starts = []
    for r0, _, phi, earliest in runs:
        if not regimes or regimes[-1][1] != phi:
            regimes.append((r0, phi))
            earliest_starts.append(earliest)

    pieces = []
    for index, (change, phi) in enumerate(regimes):
        regime_end = regimes[index + 1][0] if index + 1 < len(regimes) else high_r
        for start, end, source, offset in segments:
            low, high = max(change, start), min(regime_end, end)
            if high <= low:
                continue
            low = _align_up(low, phi)
            _source_pieces(run, lane, pieces, source, offset, phi, low, high)
    pieces.sort(key=lambda piece: piece[0])

    blanks = [_adoption_fill(run, lane, change, earliest, phi)
              for (change, phi), earliest in zip(regimes, earliest_starts)]
    return _paint(pieces, blanks), RegimeList(regimes, earliest_starts, hidden, pieces)


# The reader adopts a logged change in the first word whose last ring
# position reaches it, so the bits of that word before the change are fill
# under the new phase. Where the word boundary is not known, because T0, the
# D of that word or the change itself is open, they are unknown.
def _adoption_fill(run, lane, change, earliest, phi):
    t0 = run.rx.t0
    if t0 is not None and earliest == change:
        delays = {0} | {d for _, d in lane.delays}
        fits = [d for d in delays
                if all(lane.delay_at_position(change + k.LAT_L + d + step) == d for step in (-66, 0, 65))]
        if len(fits) == 1:
            n = change + k.LAT_L + fits[0]
            return (change - (n - t0) % 66, change, "F", phi)
    return (earliest - 65, change, "U", None)


# Phase regimes of a lane's ring as (first ring position, phase). The list
# compares as the bare first positions, and it keeps the pieces before the
# first block of each regime was blanked, for the words that are built by
# the reader's own rules.
class RegimeList(list):
    def __init__(self, regimes, earliest, hidden, pieces):
        super().__init__(change for change, _ in regimes)
        self.phases = [phi for _, phi in regimes]
        self.earliest = earliest
        self.hidden = hidden
        self.pieces = pieces

    # the ring positions a stretch of words reads may hold a change the model cannot place
    def hides(self, low, high):
        return any(overlaps(h0, h1, low, high) for h0, h1 in self.hidden)


# Output ranges where a change of D moves the read position across a logged
# phase change. The reader adopts one logged change per word and fills entries
# beyond the next one or before the adopted one. These words are built word by
# word when the word boundaries are known (LaneOutput.adopting), and are not
# predicted otherwise.
def adoption_hazards(delays, starts, n_low, n_high):
    hazards = []
    delay = 0
    for position, value in delays:
        before = position - k.LAT_L - delay
        after = position - k.LAT_L - value
        low, high = min(before, after) - 66, max(before, after) + 66
        crossed = [start for start in starts if low < start <= high]
        if crossed and n_low <= position < n_high:
            if value < delay:
                hazards.append((position - 66, position + 66 * (len(crossed) + 2)))
            else:
                hazards.append((position - 66, max(crossed) + 132 + k.LAT_L + value))
        delay = value
    return hazards


def _source_pieces(run, lane, pieces, source, offset, phi, low, high):
    status = run.lanes[source]
    source_phase = (phi - offset) % 66
    x_low, x_high = low - offset, high - offset
    cursor = x_low
    for x0, x1, state, phase in status.status:
        if x1 <= x_low or x0 >= x_high:
            continue
        first = _align_up(max(x0, cursor), source_phase)
        stop = min(x1, x_high)
        if first >= stop:
            continue
        last = stop - 1 - (stop - 1 - source_phase) % 66
        r0, r1 = first + offset, min(last + 66 + offset, high)
        if first > cursor:
            pieces.append((cursor + offset, r0, "U", None))
        cursor = last + 66
        if state == INVALID:
            pieces.append((r0, r1, "F", phi))
        elif state == VALID and phase == source_phase:
            _data_pieces(run, lane, pieces, source, offset, phi, first, last, r1)
        else:
            pieces.append((r0, r1, "U", None))
    if cursor < x_high:
        pieces.append((cursor + offset, high, "U", None))


def _data_pieces(run, lane, pieces, source, offset, phi, first, last, r_end):
    status = run.lanes[source]
    cursor = first + offset
    for x in status.tags_between(first, last + 1):
        start = x + offset
        if start > cursor:
            pieces.append((cursor, start, "D", (source, offset, (phi - offset) % 66)))
        end = min(start + 66, r_end)
        sin = status.tags[x]
        if sin is None:
            pieces.append((start, end, "MU", None))
        else:
            if start in lane.sin_override:
                sin = lane.sin_override[start]
            block = run.lanes[source].lane.block(x)
            pieces.append((start, end, "M", (start, block, sin)))
        cursor = end
    if cursor < r_end:
        pieces.append((cursor, r_end, "D", (source, offset, (phi - offset) % 66)))


def _paint(pieces, blanks):
    blanks = sorted(blank for blank in blanks if blank[1] > blank[0])
    if not blanks:
        return pieces
    result = []
    for r0, r1, kind, info in pieces:
        cuts = [(max(b0, r0), min(b1, r1), paint, value) for b0, b1, paint, value in blanks if b0 < r1 and b1 > r0]
        cursor = r0
        for c0, c1, paint, value in cuts:
            if c0 < cursor:
                continue
            if c0 > cursor:
                result.append((cursor, c0, kind, info))
            result.append((c0, c1, paint, value))
            cursor = c1
        if cursor < r1:
            result.append((cursor, r1, kind, info))
    return result


# ----------------------------------------------------------------------------
# Reader and output marker engine
# ----------------------------------------------------------------------------
class LaneOutput:
    def __init__(self, direction, run, lane, pieces, starts=()):
        self.direction = direction
        self.run = run
        self.lane = lane
        self.pieces = pieces
        self.phase_starts = starts if isinstance(starts, RegimeList) else list(starts)
        self.after_hazard = False
        self.starts = [piece[0] for piece in pieces]
        self.bits = []
        self.mask = []
        self.accumulator = None
        self.last_entry = None
        self.marker = None
        self.fill_run = None
        self.last_fill_word = None
        self.markers_started = []
        self.problems = []

    def emit(self, bits, known):
        self.bits.append(bits)
        self.mask.append(b"\x01" * len(bits) if known is True else (known if known else b"\x00" * len(bits)))

    def produce(self, n_low, n_high):
        changes = [(n, d) for n, d in self.lane.delays]
        delay = 0
        spans = []
        cursor = n_low
        for position, value in changes:
            if position <= cursor:
                delay = value
                continue
            if position >= n_high:
                break
            spans.append((cursor, position, delay))
            cursor, delay = position, value
        spans.append((cursor, n_high, delay))
        hazards = adoption_hazards(changes, self.phase_starts, n_low, n_high)
        exact = self.run.rx.t0 is not None and isinstance(self.phase_starts, RegimeList)
        if exact:
            hazards = _merge(hazards)
        done = n_low
        for start, end, value in spans:
            for part_start, part_end, hazard in _split(max(start, done), end, hazards):
                if hazard and exact:
                    low, high = next(h for h in hazards if h[0] <= part_start < h[1])
                    high = min(high, n_high)
                    delays = [d for position, d in changes if low <= position < high]
                    delays.append(self.lane.delay_at_position(low))
                    r_low = low - k.LAT_L - max(delays) - 132
                    r_high = high - k.LAT_L - min(delays) + 132
                    if self.phase_starts.hides(r_low, r_high):
                        self.hazard(part_start, high - part_start)
                    else:
                        self.adopting(part_start, high, changes)
                    done = high
                elif hazard:
                    self.hazard(part_start, part_end - part_start)
                else:
                    self.span(part_start, part_end, value)
        self.flush_fill()

    def hazard(self, n, count):
        self.unknown(n, count)
        self.lane.logs["out_markers"].add_unknown(self.window(n)[0], self.window(n + count - 1)[1])
        self.after_hazard = True

    # Words after a change of D that crosses logged phase changes
    # (Specification, section 7.3). The reader adopts at most one logged
    # change per word, when the word's last ring position, taken at the D of
    # its bit 0, has reached it. Bits under the adopted phase that lie before
    # the adopted change or in entries at or beyond the next one are fill.
    # A change whose block lock is not known exactly has a range of possible
    # positions, so the reader's state is kept as the set of possible
    # adoptions and a bit is predicted only when every member agrees.
    def adopting(self, n_start, n_end, changes):
        regimes = self.phase_starts
        t0 = self.run.rx.t0

        def delay_at(n):
            value = 0
            for position, d in changes:
                if position > n:
                    break
                value = d
            return value

        def reached(index, last):
            if regimes[index] <= last:
                return True
            return None if regimes.earliest[index] <= last else False

        word = n_start - (n_start - t0) % 66
        last = word - 1 - k.LAT_L - delay_at(word - 66)
        states = set()
        for index in range(-1, len(regimes)):
            if index == -1 or reached(index, last) is not False:
                if index + 1 >= len(regimes) or reached(index + 1, last) is not True:
                    states.add(index)
        while word < n_end:
            last = word + 65 - k.LAT_L - delay_at(word)
            moved = set()
            for index in states:
                step = reached(index + 1, last) if index + 1 < len(regimes) else False
                if step is not True:
                    moved.add(index)
                if step is not False:
                    moved.add(index + 1)
            states = moved
            runs = []
            for n in range(max(word, n_start), min(word + 66, n_end)):
                delay = delay_at(n)
                r = n - k.LAT_L - delay
                kinds = {self.classify(regimes, index, r) for index in states}
                kind = kinds.pop() if len(kinds) == 1 else ("U",)
                if runs and runs[-1][2] == kind and runs[-1][3] == delay:
                    runs[-1][1] = n + 1
                else:
                    runs.append([n, n + 1, kind, delay])
            for n0, n1, kind, delay in runs:
                r0 = n0 - k.LAT_L - delay
                if kind[0] == "F":
                    self.piece("F", kind[1], r0, r0 + n1 - n0, n0)
                elif kind[0] == "D":
                    self.span(n0, n1, delay, regimes.pieces)
                else:
                    self.unknown(n0, n1 - n0)
            word += 66

    @staticmethod
    def classify(regimes, index, r):
        phi = regimes.phases[index] if index >= 0 else 0
        if index >= 0 and r < regimes.earliest[index]:
            return ("F", phi)
        if index >= 0 and r < regimes[index]:
            return ("U",)
        if index + 1 < len(regimes):
            entry = r - (r - phi) % 66
            shift = phi - regimes.phases[index + 1]
            if entry >= regimes[index + 1] + shift:
                return ("F", phi)
            if entry >= regimes.earliest[index + 1] + shift or r >= regimes.earliest[index + 1]:
                return ("U",)
        return ("D", index)

    def span(self, n_start, n_end, delay, pieces=None):
        shift = k.LAT_L + delay
        r, r_end = n_start - shift, n_end - shift
        if pieces is None:
            pieces, starts = self.pieces, self.starts
        else:
            starts = [piece[0] for piece in pieces]
        index = max(0, bisect.bisect_right(starts, r) - 1)
        while r < r_end:
            if index < len(pieces) and pieces[index][1] <= r:
                index += 1
                continue
            if index >= len(pieces) or pieces[index][0] > r:
                stop = r_end if index >= len(pieces) else min(r_end, pieces[index][0])
                self.unknown(r + shift, stop - r)
                r = stop
                continue
            r0, r1, kind, info = pieces[index]
            stop = min(r1, r_end)
            self.piece(kind, info, r, stop, r + shift)
            r = stop

    def unknown(self, n, count, marker=False):
        self.emit(b"\x00" * count, False)
        self.accumulator = None
        self.last_entry = None
        self.flush_fill()
        window = self.window(n)
        logs = self.lane.logs
        logs["fill_words"].add_unknown(window[0], self.window(n + count - 1)[1])
        logs["flag_fill"].add_unknown(window[0], self.window(n + count - 1)[1])
        if marker:
            logs["out_markers"].add_unknown(window[0], window[1])
            self.note_bip_error(window, False)

    def window(self, n):
        return self.direction.build_window(self.run, n)

    def piece(self, kind, info, r0, r1, n0):
        count = r1 - r0
        if kind == "U" or kind == "MU":
            self.unknown(n0, count, marker=kind == "MU")
            return
        if kind == "D":
            source, offset, phase = info
            lane_bits = self.run.lanes[source].lane
            self.emit(lane_bits.bits01[r0 - offset:r1 - offset], True)
            if self.accumulator is not None:
                self.accumulator ^= lane_bits.bip_range(r0 - offset, r1 - offset, phase)
            self.last_entry = (r1 - 1) - (r1 - 1 - (phase + offset)) % 66
            self.after_hazard = False
            self.flush_fill()
            return
        if kind == "F":
            phi = info
            skip = (r0 - phi) % 66
            repeat = (skip + count) // 66 + 1
            self.emit((FILL_PERIOD * repeat)[skip:skip + count], True)
            if self.accumulator is not None:
                self.accumulator ^= _fill_bip(skip, count)
            self.last_entry = (r1 - 1) - (r1 - 1 - phi) % 66
            self.note_fill(n0, n0 + count)
            return
        self.marker_piece(info, r0, r1, n0)

    def marker_piece(self, info, r0, r1, n0):
        start, block, sin = info
        if self.last_entry != start or self.marker is None or self.marker[0] != start:
            # a marker cut by a hazard may have been started inside it
            cut = self.after_hazard and r0 != start
            self.marker = (start,) + self.start_marker(block, sin, n0, counted=not cut)
            if cut:
                self.accumulator = None
        self.after_hazard = False
        _, sent, unknown = self.marker
        first, count = r0 - start, r1 - r0
        piece_mask = bits_mask(first, count)
        self.emit(int_to_bits01(sent >> first, count),
                  True if not unknown & piece_mask else bytes(1 - ((unknown >> (first + i)) & 1) for i in range(count)))
        # BIP3 and BIP7 cancel in the parity when both are sent, so an unknown BIP3 only
        # spoils the accumulator when a step splits the pair
        split = any(((piece_mask >> (26 + b)) ^ (piece_mask >> (58 + b))) & 1 for b in range(8))
        if unknown and split:
            self.accumulator = None
        elif self.accumulator is not None:
            self.accumulator ^= partial_bip(sent, first, count)
        self.last_entry = start
        self.flush_fill()

    def start_marker(self, block, sin, n0, counted=True):
        window = self.window(n0)
        if counted:
            self.lane.logs["out_markers"].add(window[0], window[1])
        config = self.config_at(window)
        bip3 = None
        if self.accumulator is not None and sin is not None:
            bip3 = self.accumulator ^ sin
        sent = with_byte(with_byte(block, 3, bip3 or 0), 7, ~(bip3 or 0))
        unknown = BIP_FIELDS if bip3 is None else 0
        rewrite = config["rewrite"]
        if rewrite & 0x100:
            sent = with_byte(with_byte(sent, 1, rewrite & 0xFF), 5, ~rewrite & 0xFF)
        control = config["damage_ctrl"]
        damaged = bool(control & 0x200) or self.take_oneshot(window)
        if damaged:
            mask = config["damage_mask"]
            damage = (control & 3) | ((mask & 0xFF) << 10) | (((mask >> 8) & 0xFF) << 42)
            damage |= (((mask >> 16) & 0xFF) << 26) | (((mask >> 24) & 0xFF) << 58)
            sent ^= damage

        mask3 = (config["damage_mask"] >> 16) & 0xFF if damaged else 0
        if sin is None or not counted:
            self.note_bip_error(window, False)
        elif sin ^ mask3:
            self.note_bip_error(window, True)
        self.accumulator = 0 if counted else None
        self.markers_started.append((n0, window))
        return sent, unknown

    # OUT_BIP_ERRORS events as (low, high, known)
    def note_bip_error(self, window, known):
        if not hasattr(self.lane, "sent_bip_errors"):
            self.lane.sent_bip_errors = []
        self.lane.sent_bip_errors.append((window[0], window[1], known))

    def config_at(self, window):
        config = {"rewrite": 0, "damage_mask": 0, "damage_ctrl": 0}
        for low, high, name, value, event in self.lane.config_writes:
            if low > window[1]:
                break
            if overlaps(low, high, window[0], window[1]):
                self.problems.append((event, "register write lands while a marker of lane %d is built"
                                      % self.lane.index))
            config[name] = value
        return config

    def take_oneshot(self, window):
        oneshots = self.lane.oneshots
        while oneshots:
            low, high, event = oneshots[0]
            if high < window[0]:
                oneshots.pop(0)
                self.lane.oneshots_taken.append((low, high, window))
                return True
            if low <= window[1]:
                self.problems.append((event, "one-shot damage arm lands while a marker of lane %d is built"
                                      % self.lane.index))
            return False
        return False

    # ------------------------------------------------------------------------
    # Fill flag and fill word count
    # ------------------------------------------------------------------------
    def note_fill(self, n0, n1):
        if self.fill_run is not None and self.fill_run[1] == n0:
            self.fill_run = (self.fill_run[0], n1)
        else:
            self.flush_fill()
            self.fill_run = (n0, n1)

    def flush_fill(self):
        if self.fill_run is None:
            return
        n0, n1 = self.fill_run
        self.fill_run = None
        logs = self.lane.logs
        t0 = self.run.rx.t0
        if t0 is None:
            logs["flag_fill"].add_span(n0, n1 - 1, 66, 65 + k.BUILD_EARLY, k.BUILD_LATE)
            logs["fill_words"].add_unknown(self.window(n0)[0], self.window(n1 - 1)[1])
            return
        first = n0 - (n0 - t0) % 66
        last = (n1 - 1) - (n1 - 1 - t0) % 66
        if self.last_fill_word == first:
            first += 66
        self.last_fill_word = last
        if first <= last:
            logs["flag_fill"].add_span(first, last, 66, k.BUILD_EARLY, k.BUILD_LATE)
            logs["fill_words"].add_span(first, last, 66, k.BUILD_EARLY, k.BUILD_LATE)


def _merge(ranges):
    merged = []
    for low, high in sorted(ranges):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def _split(start, end, hazards):
    parts = []
    cursor = start
    for low, high in sorted(hazards):
        low, high = max(low, cursor), min(high, end)
        if high <= low:
            continue
        if low > cursor:
            parts.append((cursor, low, False))
        parts.append((low, high, True))
        cursor = high
    if cursor < end:
        parts.append((cursor, end, False))
    return parts


def _fill_bip(skip, count):
    head = min(count, 66 - skip)
    result = partial_bip(FILL_BLOCK, skip, head)
    remaining = count - head
    if (remaining // 66) & 1:
        result ^= partial_bip(FILL_BLOCK, 0, 66)
    if remaining % 66:
        result ^= partial_bip(FILL_BLOCK, 0, remaining % 66)
    return result
