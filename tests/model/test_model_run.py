# ============================================================================
# test_model_run.py - command line, events and outputs end to end
# ============================================================================
import json
import os
import time
import unittest

from model.lane_format import bip_index, bits01_to_int, is_marker_pattern
from tests.model.runs import direction_bits, run_folder, run_model
from tests.model.stimulus import pack_direction, unpack, write_run

BASE = {"period": 128, "length": 145200, "lanes": {"lead": [0, 1, 2, 3, 4, 5, 6, 7], "first_marker": 1100}}

# lane 0 markers start at T = 72600 + 8448k and leave at position T + 726 while D = 0
MARKER_SENT = [73326 + 8448 * index for index in range(10)]


def make_run(name, events, case=None, ba_events=None):
    case = dict(case or BASE)
    folder = run_folder(name)
    lanes = direction_bits(case)
    data = pack_direction(lanes)
    write_run(folder, {"ab": data, "ba": data}, case["period"], events)
    code, errors = run_model(folder)
    return folder, lanes, code, errors


def outputs(folder, lane, direction="ab"):
    return (unpack(os.path.join(folder, "expect_%s.bin" % direction), lane),
            unpack(os.path.join(folder, "expect_%s.mask" % direction), lane))


def regs(folder):
    with open(os.path.join(folder, "expect_regs.json")) as handle:
        return {item["index"]: item["data"] for item in json.load(handle)}


def write(t, addr, data, direction="ab"):
    return {"op": "write", "dir": direction, "t_min": t, "t_max": t + 100, "addr": addr, "data": data}


def read(t, addr, data=0, direction="ab"):
    return {"op": "read", "dir": direction, "t_min": t, "t_max": t + 100, "addr": addr, "data": data}


# receiver check: BIP3 of each marker against the bits sent since the previous one
def bip_errors(bits, mask, phase, low, high):
    starts = []
    for n in range(low + (phase - low) % 66, high - 66, 66):
        if all(mask[n:n + 66]) and is_marker_pattern(bits01_to_int(bits[n:n + 66])):
            starts.append(n)
    syndromes = []
    for first, second in zip(starts, starts[1:]):
        if not all(mask[first:second + 66]):
            continue
        value = 0
        for n in range(first, second):
            if bits[n]:
                value ^= 1 << bip_index((n - first) % 66)
        received = bits01_to_int(bits[second + 26:second + 34])
        syndromes.append(value ^ received)
    return syndromes


class CommandLineTest(unittest.TestCase):
    def test_missing_input_exits_1(self):
        folder = run_folder("missing")
        code, errors = run_model(folder)
        self.assertEqual(code, 1)
        self.assertIn("cannot read", errors)

    def test_bad_event_exits_1(self):
        folder, _, code, errors = make_run("badevent", [{"op": "poke", "dir": "ab", "t_min": 0, "t_max": 1}])
        self.assertEqual(code, 1)

    def test_clean_run_delays_by_l(self):
        folder, lanes, code, errors = make_run("clean", [read(76200, 0x010, 792)])
        self.assertEqual(code, 0, errors)
        for lane in range(8):
            bits, mask = outputs(folder, lane)
            known = [n for n in range(len(mask)) if mask[n]]
            self.assertGreater(len(known), 30000)
            self.assertTrue(all(bits[n] == lanes[lane][n - 726] for n in known))
        self.assertEqual(regs(folder), {0: 792})

    def test_arm_near_marker_is_ambiguous(self):
        events = [write(86200, 0x1408, 100), write(86400, 0x140C, 1000),
                  {"op": "write", "dir": "ab", "t_min": 89700, "t_max": 89900, "addr": 0x141C, "data": 1}]
        folder, _, code, errors = make_run("ambiguous", events)
        self.assertEqual(code, 2)
        with open(os.path.join(folder, "model_report.json")) as handle:
            report = json.load(handle)
        self.assertEqual([item["index"] for item in report["ambiguous"]], [2])
        self.assertTrue(os.path.exists(os.path.join(folder, "expect_ab.bin")))


class ChangeTest(unittest.TestCase):
    def test_ramp_moves_one_bit_per_interval(self):
        events = [write(82200, 0x1410, 3), write(82400, 0x1414, 1000), write(82600, 0x1418, 500),
                  write(83200, 0x141C, 2), read(84200, 0x141C, 2), read(90700, 0x141C, 4),
                  read(106200, 0x141C, 16), read(106200, 0x1400, 3)]
        folder, lanes, code, errors = make_run("ramp", events)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 0)
        first = MARKER_SENT[2] + 500
        changes = [first, first + 1000, first + 2000]
        for n in range(82200, 106200):
            delay = sum(1 for change in changes if n >= change)
            if mask[n] and not MARKER_SENT[3] + 3 <= n < MARKER_SENT[3] + 69:
                self.assertEqual(bits[n], lanes[0][n - 726 - delay], "position %d" % n)
        self.assertTrue(all(mask[first - 300:first + 500]))
        self.assertEqual(regs(folder), {4: 2, 5: 4, 6: 16, 7: 3})

    def test_abort_keeps_reached_delay(self):
        events = [write(82200, 0x1410, 50), write(82400, 0x1414, 1000), write(82600, 0x1418, 132),
                  write(83200, 0x141C, 2), write(92300, 0x141C, 4),
                  read(106200, 0x1400, 3), read(106200, 0x141C, 0)]
        folder, lanes, code, errors = make_run("abort", events)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {5: 3, 6: 0})

    def test_refusals(self):
        events = [write(82200, 0x1408, 10), write(82400, 0x140C, 100), write(83200, 0x141C, 1),
                  read(83700, 0x141C, 8), read(83700, 0x142C, 3), write(84200, 0x142C, 2),
                  write(84300, 0x140C, 1000), write(84400, 0x141C, 1), write(84600, 0x141C, 1),
                  read(84900, 0x142C, 3), read(84900, 0x141C, 9)]
        folder, _, code, errors = make_run("refuse", events)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {3: 8, 4: 3, 9: 3, 10: 9})


class MarkerOutputTest(unittest.TestCase):
    def test_bip_errors_pass_through_steps(self):
        case = dict(BASE)
        case["lanes"] = dict(BASE["lanes"], bip_errors=[5])
        events = [write(90200, 0x1408, 37), write(90400, 0x140C, 1000), write(91200, 0x141C, 1)]
        folder, _, code, errors = make_run("bippass", events, case)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 0)
        change = MARKER_SENT[3] + 1000
        self.assertEqual(bip_errors(bits, mask, 726 % 66, 66200, change), [0])
        after = bip_errors(bits, mask, (726 + 37) % 66, change, len(bits))
        self.assertGreaterEqual(len(after), 3)
        self.assertEqual(after[0], 0x01)
        self.assertEqual(set(after[1:]), {0})

    def test_rewrite_and_one_shot_damage(self):
        events = [write(83200, 0x1420, 0x15A), write(83300, 0x1424, 0xFF), write(83400, 0x1428, 0x100),
                  read(83700, 0x1428, 0x100), read(106200, 0x1428, 0)]
        folder, _, code, errors = make_run("damage", events)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 0)
        lane_bytes = [bits01_to_int(bits[n + 10:n + 18]) for n in MARKER_SENT[2:6]]
        complements = [bits01_to_int(bits[n + 42:n + 50]) for n in MARKER_SENT[2:6]]
        self.assertEqual(lane_bytes, [0xA5, 0x5A, 0x5A, 0x5A])
        self.assertEqual(complements, [0xA5, 0xA5, 0xA5, 0xA5])
        # the damaged marker no longer matches the pattern, so the receiver sees one interval less
        self.assertEqual(bip_errors(bits, mask, 726 % 66, 66200, len(bits)), [0] * 5)
        self.assertEqual(regs(folder), {3: 0x100, 4: 0})


class SchedulerMeetingTest(unittest.TestCase):
    # a table of four REWRITE writes on lane 5, one per key record, and a
    # host write of that register while the table runs
    def table_events(self, host_data):
        events = [write(1000, 0x4808, 0), write(1100, 0x480C, 4), write(1200, 0x4820, 0)]
        for entry in range(4):
            events += [write(1300 + 300 * entry, 0x4824, entry + 1), write(1400 + 300 * entry, 0x4828, 0x560),
                       write(1500 + 300 * entry, 0x482C, 0x105)]
        events += [write(93000, 0x4800, 1), write(93100, 0x1560, host_data), read(96000, 0x4818, 0),
                   read(96200, 0x1560, host_data)]
        return events

    def test_same_value_is_accepted_without_overrides(self):
        folder, _, code, errors = make_run("sched_same", self.table_events(0x105))
        self.assertEqual(code, 0, errors)
        predicted = regs(folder)
        self.assertNotIn(17, predicted)
        self.assertEqual(predicted[18], 0x105)

    def test_other_value_is_ambiguous(self):
        _, _, code, errors = make_run("sched_other", self.table_events(0x106))
        self.assertEqual(code, 2)
        self.assertIn("host write meets a scheduled write", errors)


class ResetTest(unittest.TestCase):
    def test_core_reset_restarts_both_directions(self):
        case = BASE
        events = [write(82200, 0x1408, 40), write(82400, 0x140C, 200), write(83200, 0x141C, 1),
                  read(91200, 0x1400, 40),
                  {"op": "domain_reset", "dir": "both", "t_min": 96200, "t_max": 96300, "mask": 1, "assert": True,
                   "window": {"ab": [96200, 96300], "ba": [96200, 96300]}},
                  read(96700, 0x1400, 0),
                  {"op": "domain_reset", "dir": "both", "t_min": 97200, "t_max": 97300, "mask": 1, "assert": False,
                   "window": {"ab": [97200, 97300], "ba": [97200, 97300]}},
                  read(136200, 0x1400, 0)]
        folder, lanes, code, errors = make_run("corereset", events, case)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 0)
        for n in range(96100, 97300):
            self.assertEqual(mask[n], 0)
        later = [n for n in range(126200, 144200) if mask[n]]
        self.assertGreater(len(later), 15000)
        self.assertTrue(all(bits[n] == lanes[0][n - 726] for n in later))
        self.assertEqual(regs(folder), {3: 40, 5: 0, 7: 0})

    def test_clock_stop_restarts_one_direction(self):
        case = BASE
        events = [{"op": "clock_stop", "dir": "ab", "t_min": 86200, "t_max": 86200},
                  {"op": "clock_start", "dir": "ab", "t_min": 86200, "t_max": 86200},
                  write(76200, 0x02C, 0x00040014, "both")]
        events = [events[2], events[0], events[1]]
        events[0]["window"] = {"ab": [76200, 76300], "ba": [76200, 76300]}
        folder, lanes, code, errors = make_run("clock", events, case)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 3)
        self.assertEqual(sum(mask[86100:98200]), 0)
        later = [n for n in range(121200, 144200) if mask[n]]
        self.assertGreater(len(later), 15000)
        self.assertTrue(all(bits[n] == lanes[3][n - 726] for n in later))
        bits, mask = outputs(folder, 3, "ba")
        self.assertTrue(all(mask[86200:106200]))

    def test_tx_reset_masks_output_only(self):
        events = [{"op": "domain_reset", "dir": "both", "mask": 16, "assert": True,
                   "window": {"ab": [86200, 86300], "ba": [86200, 86300]}, "t_min": 86200, "t_max": 86300},
                  {"op": "domain_reset", "dir": "both", "mask": 16, "assert": False,
                   "window": {"ab": [87200, 87300], "ba": [87200, 87300]}, "t_min": 87200, "t_max": 87300}]
        folder, lanes, code, errors = make_run("txreset", events)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 0)
        self.assertEqual(sum(mask[86100:91200]), 0)
        self.assertTrue(all(mask[92200:106200]))
        bits, mask = outputs(folder, 0, "ba")
        self.assertTrue(all(mask[86100:91200]))


class PhaseAndOffsetTest(unittest.TestCase):
    def test_relock_at_new_phase_is_adopted_at_its_entry(self):
        folder = run_folder("relock")
        lanes = direction_bits(BASE)
        cut = 4 + 66 * 1700
        lanes[4] = (lanes[4][:cut] + b"\x01\x00\x01\x01\x00\x00\x01" + lanes[4][cut:])[:BASE["length"]]
        data = pack_direction(lanes)
        write_run(folder, {"ab": data, "ba": data}, BASE["period"], [])
        code, errors = run_model(folder)
        self.assertEqual(code, 0, errors)
        bits, mask = outputs(folder, 4)
        fill = [int(bit) for bit in "100111100001111000111100011110001111000111100011110001111000111100"]
        source = lanes[4]
        state = "data"
        fill_bits = 0
        for n in range(cut + 726, BASE["length"] - 66):
            if not mask[n]:
                continue
            if state == "data" and bits[n] != source[n - 726]:
                state = "fill"
            if state == "fill" and bits[n] != fill[(n - 726 - 4) % 66]:
                state = "new"
            if state == "fill":
                fill_bits += 1
            if state == "new":
                self.assertEqual(bits[n], source[n - 726], "position %d" % n)
        self.assertEqual(state, "new")
        self.assertGreater(fill_bits, 66 * 20)
        late = range(cut + 726 + 66 * 400, BASE["length"] - 66)
        self.assertGreater(sum(mask[n] for n in late), 0.95 * len(late))

    # output 0 first takes lane 1 (s = 100, O = -100), then lane 2 (s = 50): the second
    # map fails because O - s = -150 is below -128 although s alone would fit
    def test_window_uses_accumulated_offset(self):
        case = dict(BASE, lanes={"lead": [10, 110, 160, 10, 10, 10, 10, 10], "first_marker": 1100})
        events = [write(106200, 0x1004, 0x76543211), write(106600, 0x1008, 1),
                  read(121200, 0x1404, (-100) & 0xFFFFFFFF),
                  write(125200, 0x1004, 0x76543212), write(126200, 0x1008, 1),
                  read(136200, 0x1008, 0x206), read(136200, 0x1404, (-100) & 0xFFFFFFFF),
                  read(136200, 0x1000, 0x76543211)]
        folder, _, code, errors = make_run("accumulate", events, case)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {2: (-100) & 0xFFFFFFFF, 5: 0x206, 6: (-100) & 0xFFFFFFFF,
                                        7: 0x76543211})


class T0Test(unittest.TestCase):
    def test_status_read_fixes_word_grid(self):
        events = [read(76200, 0x1100, 0x3 | (((0 - 20) % 66) << 8)), write(77200, 0x1430, 0),
                  read(106200, 0x1430, 0), read(106200, 0x1100, 0)]
        folder, _, code, errors = make_run("t0", events)
        self.assertEqual(code, 0, errors)
        with open(os.path.join(folder, "model_report.json")) as handle:
            self.assertEqual(json.load(handle)["t0"]["ab"], [20])
        predicted = regs(folder)
        self.assertEqual(predicted.get(2), 0)
        self.assertEqual(predicted.get(3), (3 << 16) | (46 << 8) | 0x3)


class SpeedTest(unittest.TestCase):
    def test_two_million_bits(self):
        case = dict(BASE, length=2000000, period=1024)
        events = [write(146200, 0x1408, 5000), write(146400, 0x140C, 700), write(147200, 0x141C, 1),
                  write(346200, 0x1450, 80), write(346400, 0x1454, 66), write(346600, 0x1458, 132),
                  write(347200, 0x145C, 2)]
        start = time.time()
        folder, _, code, errors = make_run("speed", events, case)
        self.assertEqual(code, 0, errors)
        self.assertLess(time.time() - start, 60)


if __name__ == "__main__":
    unittest.main()
