# ============================================================================
# test_switch_rules.py - map switch, arm rules and timing windows
# ============================================================================
import os
import types
import unittest

from model import constants as k
from model.control import Controller
from model.direction import OutLane, XbarState
from model.events import Ambiguity
from model.inputs import LaneInput
from model.output import _adoption_fill, _paint, adoption_hazards
from tests.model.runs import direction_bits, run_folder, run_model
from tests.model.stimulus import pack_direction, unpack, write_run
from tests.model.test_model_run import BASE, MARKER_SENT, make_run, read, regs, write

# lane 1 lags lane 0 by 100 bits, so mapping output 0 to lane 1 gives O' = -100
SKEWED = dict(BASE, lanes={"lead": [10, 110, 160, 10, 10, 10, 10, 10], "first_marker": 1100})
MINUS_100 = (-100) & 0xFFFFFFFF

# Lane 0 has a marker at T = 106,402. The map armed after it is evaluated at
# 110,626 and switches at 114,850 (lane 0) and 114,950 (lane 1).
MAP_TO_LANE_1 = [write(106200, 0x1004, 0x76543211), write(106600, 0x1008, 1)]


class SwitchTest(unittest.TestCase):
    def test_map_and_offset_change_when_switch_completes(self):
        events = MAP_TO_LANE_1 + [read(112000, 0x1404), read(112000, 0x1000), read(112000, 0x1008),
                                  read(116000, 0x1404), read(116000, 0x1000)]
        folder, _, code, errors = make_run("switchdone", events, SKEWED)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {2: 0, 3: 0x76543210, 4: 0x2, 5: MINUS_100, 6: 0x76543211})

    def test_step_armed_while_switch_pending_is_refused(self):
        events = MAP_TO_LANE_1 + [write(112200, 0x1408, 30), write(112500, 0x141C, 1),
                                  read(113000, 0x141C), read(113000, 0x142C), read(125000, 0x1400)]
        folder, _, code, errors = make_run("switchbusy", events, SKEWED)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {4: 0x8, 5: 0x3, 6: 0})

    def test_map_refused_while_step_pending(self):
        events = [write(103000, 0x1408, 20), write(103200, 0x140C, 8000), write(104000, 0x141C, 1)]
        events += MAP_TO_LANE_1 + [read(112000, 0x1008), read(112000, 0x142C), read(112000, 0x1000),
                                   read(112000, 0x141C), read(125000, 0x1400)]
        folder, _, code, errors = make_run("steppending", events, SKEWED)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {5: 0x404, 6: 0x5, 7: 0x76543210, 8: 0x1, 9: 20})


class ArmTest(unittest.TestCase):
    def test_abort_with_arm_drops_the_arm(self):
        events = [write(82200, 0x1408, 40), write(82400, 0x140C, 200), write(83200, 0x141C, 5),
                  read(83700, 0x141C), read(83700, 0x142C), read(106200, 0x1400), read(106200, 0x141C)]
        folder, _, code, errors = make_run("armabort", events)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {3: 0, 4: 0x1, 5: 0, 6: 0})

    def test_positions_hold_23_bits(self):
        events = [write(82200, 0x140C, 0x12345678), write(82400, 0x1418, 0xFFFFFFFF),
                  read(83200, 0x140C), read(83200, 0x1418)]
        folder, _, code, errors = make_run("positions", events)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {2: 0x345678, 3: 0x7FFFFF})


class DirectionStub:
    def __init__(self):
        self.ambiguity = Ambiguity()
        self.name = "ab"

    # word windows of a run whose time base start is not known
    def build_window(self, run, n):
        return n - 65 - k.BUILD_EARLY, n - k.BUILD_LATE


class RunStub:
    def __init__(self, tags):
        self.lanes = []
        for lane_tags in tags:
            lane = LaneInput(None)
            lane.tags = dict(lane_tags)
            lane.tag_keys = sorted(lane.tags)
            self.lanes.append(lane)
        self.xbar = XbarState()
        self.out = [OutLane(j) for j in range(8)]


class SwitchMarkerTest(unittest.TestCase):
    WINDOW = (20000, 20300)

    def plan(self, tags, offset):
        run = RunStub(tags)
        controller = Controller(DirectionStub())
        controller.plan_switch(run, run.out[0], 0, 1, offset, self.WINDOW, None)
        return run

    def test_first_marker_of_either_source_fixes_the_switch(self):
        run = self.plan([{30000: 5}, {29900: 0}, {}, {}, {}, {}, {}, {}], 100)
        self.assertEqual(run.out[0].segments[-1], (30000, 1, 100))
        self.assertEqual(run.out[0].sin_override[30000], 5)

        # lane 0 misses its marker, so lane 1's marker fixes the switch
        run = self.plan([{38448: 0}, {29900: 0}, {}, {}, {}, {}, {}, {}], 100)
        self.assertEqual(run.out[0].segments[-1], (30000, 1, 100))
        self.assertEqual(run.out[0].sin_override[30000], 0)
        # the switch completes when the word holding N = 30000 + L is built
        done = run.out[0].switch["done"]
        n = 30000 + k.LAT_L
        self.assertEqual(done, (n - 65 - k.BUILD_EARLY, n - k.BUILD_LATE))

    def test_switch_without_marker_is_dropped_and_refused(self):
        run = self.plan([{}, {}, {}, {}, {}, {}, {}, {}], 100)
        out = run.out[0]
        self.assertEqual(len(out.segments), 1)
        self.assertEqual((out.switch["src"], out.switch["offset"]), (0, 0))
        late = self.WINDOW[1] + 66 * k.SWITCH_WAIT_SLOTS + 1000
        self.assertEqual(run.xbar.logs["refused"].value(late, late), 1)
        self.assertEqual(run.xbar.logs["lane_cause"].value(late, late), 0x100)
        self.assertEqual(out.logs["flag_map"].value(late, late), 1)
        self.assertEqual(out.logs["offset"].value(late, late), 0)
        early = self.WINDOW[1] + 1000
        self.assertEqual(run.xbar.logs["refused"].value(early, early), 0)


class AdoptionTest(unittest.TestCase):
    # A change at ring position 100,011 with phase 11 leaves at n = 100,737 at
    # D = 0. With T0 = 44 its word starts at 100,694, so ring positions
    # 99,968 to 100,010 are fill of the new phase and the new block is data.
    def test_word_before_a_change_is_fill_of_the_new_phase(self):
        run = types.SimpleNamespace(rx=types.SimpleNamespace(t0=44))
        lane = OutLane(4)
        blank = _adoption_fill(run, lane, 100011, 100011, 11)
        self.assertEqual(blank, (99968, 100011, "F", 11))
        pieces = [(99000, 100011, "F", 4), (100011, 101000, "D", (4, 0, 11))]
        self.assertEqual(_paint(pieces, [blank]), [(99000, 99968, "F", 4), (99968, 100011, "F", 11),
                                                   (100011, 101000, "D", (4, 0, 11))])

    def test_open_word_grid_leaves_the_word_before_a_change_unknown(self):
        lane = OutLane(4)
        unknown = types.SimpleNamespace(rx=types.SimpleNamespace(t0=None))
        self.assertEqual(_adoption_fill(unknown, lane, 100011, 100011, 11), (99946, 100011, "U", None))
        known = types.SimpleNamespace(rx=types.SimpleNamespace(t0=44))
        self.assertEqual(_adoption_fill(known, lane, 100011, 99000, 11), (98935, 100011, "U", None))
        lane.delays = [(100700, 30), (100800, 0)]
        self.assertEqual(_adoption_fill(known, lane, 100011, 100011, 11), (99946, 100011, "U", None))

    def test_step_across_queued_phase_changes_is_not_predicted(self):
        # D falls from 5,000 to 0 at 150,000: the read position jumps from
        # 144,274 to 149,274 over two queued changes
        hazards = adoption_hazards([(100000, 5000), (150000, 0)], [145000, 146000], 0, 200000)
        self.assertEqual(hazards, [(149934, 150264)])

    def test_step_back_before_an_adopted_change_is_not_predicted(self):
        hazards = adoption_hazards([(150000, 3000)], [148000], 0, 200000)
        self.assertEqual(hazards, [(149934, 148000 + 132 + k.LAT_L + 3000)])

    def test_steps_away_from_changes_are_predicted(self):
        self.assertEqual(adoption_hazards([(150000, 3000), (180000, 0)], [100000], 0, 200000), [])

    def test_hazard_words_are_masked(self):
        folder = run_folder("hazard")
        lanes = direction_bits(BASE)
        cut = 4 + 66 * 1700
        lanes[4] = (lanes[4][:cut] + b"\x01\x00\x01\x01\x00\x00\x01" + lanes[4][cut:])[:BASE["length"]]
        # D goes to 16,000 at marker 4, then back to 0 at 8,000 bits after the
        # repeated marker 4, which moves the read position over the relock
        events = [write(101000, 0x1508, 16000), write(101200, 0x150C, 200), write(101400, 0x151C, 1),
                  write(115000, 0x1508, 0), write(115200, 0x150C, 8000), write(115400, 0x151C, 1)]
        write_run(folder, {"ab": pack_direction(lanes), "ba": pack_direction(lanes)}, BASE["period"], events)
        code, errors = run_model(folder)
        self.assertEqual(code, 0, errors)
        mask = unpack(os.path.join(folder, "expect_ab.mask"), 4)
        change = 4 + 72600 + 4 * 8448 + k.LAT_L + 16000 + 8000
        self.assertEqual(sum(mask[change:change + 66]), 0)
        self.assertTrue(all(mask[change + 400:change + 1300]))


class WindowTest(unittest.TestCase):
    # lane 0 marker 2 carries a BIP error and reaches the marker engine at
    # 89,496; IN_BIP_ERRORS counts it 132 to 360 bits later
    def test_record_window(self):
        case = dict(BASE, lanes=dict(BASE["lanes"], bip_errors={"0": [2]}))
        marker = 72600 + 2 * 8448
        events = [{"op": "read", "dir": "ab", "t_min": marker + 80, "t_max": marker + 120, "addr": 0x1104,
                   "data": 0},
                  {"op": "read", "dir": "ab", "t_min": marker + 370, "t_max": marker + 390, "addr": 0x1104,
                   "data": 1}]
        folder, _, code, errors = make_run("recordwindow", events, case)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {0: 0, 1: 1})

    # the word with marker 3's first bit is built 485 to 100 bits before it leaves
    def test_build_window(self):
        sent = MARKER_SENT[3]
        setup = [write(82200, 0x1408, 30), write(82400, 0x140C, 1000)]
        late = setup + [{"op": "write", "dir": "ab", "t_min": sent - 135, "t_max": sent - 125,
                         "addr": 0x141C, "data": 1}]
        folder, _, code, errors = make_run("buildlate", late)
        self.assertEqual(code, 2)

        early = setup + [{"op": "write", "dir": "ab", "t_min": sent - 505, "t_max": sent - 495,
                          "addr": 0x141C, "data": 1}, read(sent + 1500, 0x1400)]
        folder, _, code, errors = make_run("buildearly", early)
        self.assertEqual(code, 0, errors)
        self.assertEqual(regs(folder), {3: 30})


if __name__ == "__main__":
    unittest.main()
