#!/usr/bin/env python3
# ============================================================================
# stimulus.py - scenario to pin stimulus and command script
# ============================================================================
import copy
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lanes  # noqa: E402

LAT0 = 792
LANES = 8

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

SHELL = {
    "ID": 0x000, "SHELL_VERSION": 0x004, "BUILD_ID": 0x008, "IMAGE_TYPE": 0x00C,
    "LATENCY": 0x010, "SCRATCH": 0x014, "MARKER_PERIOD": 0x018, "DOMAIN_RESET": 0x01C,
    "CLOCK_STATUS": 0x020, "SUPERVISOR_AB": 0x024, "SUPERVISOR_BA": 0x028,
    "SUPERVISOR_CONFIG": 0x02C, "BLOCK_LOCK": 0x030, "TX_FLAGS": 0x034,
    "TX_PHASE": 0x038, "HOST_ERRORS": 0x03C,
}
DIRECTION_BASE = {"ab": 0x1000, "ba": 0x2000}
CORE = {"XBAR_MAP": 0x000, "XBAR_NEXT": 0x004, "XBAR_CTRL": 0x008, "LOCK_SUMMARY": 0x00C}
INPUT_LANE = {"IN_STATUS": 0x00, "IN_BIP_ERRORS": 0x04, "IN_LOCK_LOSSES": 0x08, "IN_SYNDROME": 0x0C}
OUTPUT_LANE = {
    "OUT_DELAY": 0x00, "OUT_OFFSET": 0x04, "STEP_DELAY": 0x08, "STEP_POS": 0x0C,
    "RAMP_TARGET": 0x10, "RAMP_INTERVAL": 0x14, "RAMP_POS": 0x18, "CHANGE_CTRL": 0x1C,
    "REWRITE": 0x20, "DAMAGE_MASK": 0x24, "DAMAGE_CTRL": 0x28, "OUT_FLAGS": 0x2C,
    "FILL_WORDS": 0x30, "OUT_MARKERS": 0x34,
}

SCHED_BASE = {"ab": 0x4800, "ba": 0x4900}
SCHED = {"SCHED_CTRL": 0x00, "SCHED_STATUS": 0x04, "SCHED_KEY": 0x08, "SCHED_LENGTH": 0x0C, "SCHED_HEAD": 0x10,
         "SCHED_POSITION": 0x14, "SCHED_OVERRIDES": 0x18, "SCHED_INDEX": 0x20, "SCHED_AT": 0x24,
         "SCHED_REG": 0x28, "SCHED_DATA": 0x2C}

DOMAIN_BITS = {"core": 1, "rxa": 2, "rxb": 4, "txa": 8, "txb": 16, "host": 32}

# Arms are queued back to back. Their windows stay short only while no
# preparing write is still waiting for its response ahead of them.
ARM_NEXT = "next"


def address(name):
    """Resolve 'LATENCY', 'ab.XBAR_CTRL' or 'ba.STEP_DELAY[3]' to a byte address."""
    if isinstance(name, int):
        return name
    if name.startswith("0x") or name.isdigit():
        return int(name, 0)
    if "." not in name:
        return SHELL[name]
    direction, rest = name.split(".", 1)
    if rest in SCHED:
        return SCHED_BASE[direction] + SCHED[rest]
    base = DIRECTION_BASE[direction]
    index = 0
    if rest.endswith("]"):
        rest, index = rest[:-1].split("[")
        index = int(index)
    if rest in CORE:
        return base + CORE[rest]
    if rest in INPUT_LANE:
        return base + 0x100 + 0x20 * index + INPUT_LANE[rest]
    return base + 0x400 + 0x40 * index + OUTPUT_LANE[rest]


# ----------------------------------------------------------------------------
# Scenario defaults
# ----------------------------------------------------------------------------

IMAGE_TYPE = {"fallback": 0, "passthrough": 1}

DEFAULTS = {
    "image": "passthrough",
    "seed": 1,
    "marker_period": 128,
    "intervals": 10,
    "lead_blocks": 1100,
    "phase": {"ab": 23, "ba": 41},
    "skew": {"ab": [0, 3, 17, 64, 1, 90, 33, 120], "ba": [5, 0, 128, 2, 77, 40, 9, 61]},
    "ppm": {"ab": [-100, 100], "ba": [-80, 60]},
    "drift_bits": {"ab": 150000, "ba": 110000},
    "start_ps": {"ab": 1000, "ba": 1377},
    "ref_ppm": 45,
    "usb_ppm": -25,
    "usb_tco_ps": 7000,
    "usb_stall": {"rxf": [0.03, 12], "txe": [0.02, 16]},
    "idle_fraction": 0.3,
    "timeout_us": 200,
    "tail_us": 2,
    "sample_offset_ps": 0,
    "prologue": True,
    "in_status_reads": True,
    "epilogue": True,
    "epilogue_us": 90,
    "errors": [],
    "outages": [],
    "stops": [],
    "lane_numbers": {},
    "commands": [],
    "checks": {},
}


def merge(defaults, scenario):
    result = copy.deepcopy(defaults)
    for key, value in scenario.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = merge(result[key], value)
        else:
            result[key] = copy.deepcopy(value)
    return result


# ----------------------------------------------------------------------------
# Lane streams
# ----------------------------------------------------------------------------

class Direction:
    def __init__(self, name, scenario, rng):
        self.name = name
        self.period = scenario["marker_period"]
        self.interval_bits = 66 * self.period
        self.origin = 66 * scenario["lead_blocks"] + scenario["phase"][name]
        self.skew = list(scenario["skew"][name])
        self.numbers = scenario["lane_numbers"].get(name, list(range(LANES)))
        self.length = self.origin + max(self.skew) + scenario["intervals"] * self.interval_bits + 66
        self.rng = rng
        self.idle_fraction = scenario["idle_fraction"]
        # lane skew changes after outages: list of (from T, skew)
        self.skew_changes = [[(0, s)] for s in self.skew]
        self.stops = [stop for stop in scenario["stops"] if stop.get("dir", "ab") == name]

    def time_ns(self, t):
        """Nominal time at which input bit t arrives."""
        stopped = sum(stop["us"] * 1000.0 for stop in self.stops if self.anchor(stop["at"]) <= t)
        return 2.0 * t + stopped

    def skew_at(self, lane, t):
        value = self.skew_changes[lane][0][1]
        for start, skew in self.skew_changes[lane]:
            if t >= start:
                value = skew
        return value

    def marker_t(self, lane, index, skew=None):
        return self.origin + (self.skew[lane] if skew is None else skew) + index * self.interval_bits

    def anchor(self, spec):
        """T of a point given by marker index and fraction of the reference lane."""
        if "t" in spec:
            return int(spec["t"])
        t = self.origin + (spec["marker"] + spec.get("frac", 0.5)) * self.interval_bits
        if "delay" in spec:
            t += LAT0 + spec["delay"]
        return int(round(t))

    def lane_stream(self, lane, first_block, last_block):
        """Bit string of blocks first_block..last_block of one lane, bit 0 first."""
        state = self.rng.getrandbits(58)
        bip = 0
        pieces = []
        for b in range(first_block, last_block + 1):
            if b >= 0 and b % self.period == 0:
                blk = lanes.marker(self.numbers[lane], bip)
                bip = 0
            else:
                if self.rng.random() < self.idle_fraction:
                    sync, payload = lanes.SYNC_CTRL, lanes.IDLE_TYPE
                else:
                    sync, payload = lanes.SYNC_DATA, self.rng.getrandbits(64)
                state, payload = lanes.scramble(state, payload)
                blk = lanes.block(sync, payload)
            bip ^= lanes.bip_of(blk)
            pieces.append(format(blk, "066b")[::-1])
        return "".join(pieces)

    def build(self, errors, outages):
        self.lane_bits = []
        for lane in range(LANES):
            skews = {self.skew[lane]}
            for outage in outages:
                if outage["lane"] == lane and "new_skew" in outage:
                    skews.add(outage["new_skew"])
            first = (0 - self.origin - max(skews)) // 66 - 1
            last = (self.length - self.origin - min(skews)) // 66 + 1
            stream = self.lane_stream(lane, first, last)
            bits = bytearray(self.length)

            # piecewise skew, outages filled with zeros (invalid headers)
            spans = []
            cursor, skew = 0, self.skew[lane]
            for outage in sorted((o for o in outages if o["lane"] == lane), key=lambda o: o["t_from"]):
                spans.append((cursor, outage["t_from"], skew))
                cursor = outage["t_to"]
                skew = outage.get("new_skew", skew)
            spans.append((cursor, self.length, skew))
            for start, end, skew in spans:
                offset = -self.origin - skew - 66 * first
                bits[start:end] = stream[start + offset:end + offset].encode("ascii")
            self.lane_bits.append(bits)

        table = [bytes.maketrans(b"01", bytes([0, 1 << lane])) for lane in range(LANES)]
        total = 0
        for lane in range(LANES):
            raw = bytes(self.lane_bits[lane]).replace(b"\x00", b"0")
            total += int.from_bytes(raw.translate(table[lane]), "little")
        self.pins = bytearray(total.to_bytes(self.length, "little"))

        for error in errors:
            self.pins[error["t"]] ^= 1 << error["lane"]


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

class Script:
    def __init__(self, directions):
        self.directions = directions
        self.lines = []
        self.commands = []
        self.latest = 0

    def trigger(self, at):
        if at == "start":
            return "at ab 0"
        if at in (None, "next"):
            return "next"
        if "after_ns" in at:
            return "after %g" % at["after_ns"]
        if "taken_ns" in at:
            return "taken %g" % at["taken_ns"]
        direction = at.get("dir", "ab")
        t = self.directions[direction].anchor(at)
        when = self.directions[direction].time_ns(t)
        if when < self.latest - 400:
            raise ValueError("command at %s T=%d (%.0f ns) comes before an earlier command (%.0f ns)"
                             % (direction, t, when, self.latest))
        self.latest = max(self.latest, when)
        return "at %s %d" % (direction, t)

    def add(self, at, op, addr=None, data=None, count=None, expect=None, raw=None, note=None,
            no_response=False, expect_status=None):
        index = len(self.commands) + 1
        words = ["cmd", str(index), self.trigger(at), op]
        if op == "raw":
            words += ["0x%02x" % b for b in raw]
        else:
            words.append("0x%04x" % address(addr))
            if op == "write":
                words.append("0x%08x" % (data & 0xFFFFFFFF))
            if op == "burst":
                words.append(str(count))
        if no_response:
            words.append("noresponse")
        self.lines.append(" ".join(words))
        self.commands.append({"index": index, "op": op, "addr": None if addr is None else address(addr),
                              "data": data, "count": count, "expect": expect, "note": note,
                              "expect_status": expect_status, "no_response": no_response or op == "raw"})
        return index

    def setup_point(self, at, item=None):
        """A third of an interval before a marker-relative point, for preparatory writes."""
        if item is not None and item.get("part") == "setup":
            return item["at"]
        if item is not None and "setup_at" in item:
            return item["setup_at"]
        if not isinstance(at, dict) or "marker" not in at:
            return "next"
        early = dict(at)
        early["frac"] = at.get("frac", 0.5) - 0.35
        return early

    def expand(self, item):
        op = item["op"]
        at = item.get("at", "next")
        direction = item.get("dir", "ab")
        lanes_of = item.get("lanes", list(range(LANES)))
        if isinstance(lanes_of, int):
            lanes_of = [lanes_of]
        part = item.get("part", "both")

        def per_lane(value, k):
            return value[k] if isinstance(value, list) else value

        if op in ("write", "read", "burst"):
            self.add(at, op, item["addr"], item.get("data"), item.get("count"), item.get("expect"), note=item.get("note"),
                     expect_status=item.get("expect_status"))
        elif op == "raw":
            self.add(at, "raw", raw=item["bytes"])
        elif op == "step":
            # "part" splits the preparing writes from the arms, so that items of
            # the two directions can interleave in time
            if part != "arm":
                setup = self.setup_point(at, item)
                for k, lane in enumerate(lanes_of):
                    self.add(setup, "write", "%s.STEP_DELAY[%d]" % (direction, lane), per_lane(item["delay"], k))
                    setup = "next"
                    self.add(setup, "write", "%s.STEP_POS[%d]" % (direction, lane), per_lane(item.get("pos", 132), k))
            if part != "setup":
                for k, lane in enumerate(lanes_of):
                    self.add(at if k == 0 else ARM_NEXT, "write", "%s.CHANGE_CTRL[%d]" % (direction, lane), 1)
        elif op == "ramp":
            if part != "arm":
                setup = self.setup_point(at, item)
                for k, lane in enumerate(lanes_of):
                    self.add(setup, "write", "%s.RAMP_TARGET[%d]" % (direction, lane), per_lane(item["target"], k))
                    setup = "next"
                    self.add(setup, "write", "%s.RAMP_INTERVAL[%d]" % (direction, lane),
                             per_lane(item.get("interval", 66), k))
                    self.add(setup, "write", "%s.RAMP_POS[%d]" % (direction, lane), per_lane(item.get("pos", 132), k))
            if part != "setup":
                for k, lane in enumerate(lanes_of):
                    self.add(at if k == 0 else ARM_NEXT, "write", "%s.CHANGE_CTRL[%d]" % (direction, lane), 2)
        elif op == "map":
            sources = item["map"]
            value = sum((s & 7) << (4 * j) for j, s in enumerate(sources))
            self.add(self.setup_point(at, item), "write", "%s.XBAR_NEXT" % direction, value)
            self.add(at, "write", "%s.XBAR_CTRL" % direction, 1)
        elif op == "damage":
            for k, lane in enumerate(lanes_of):
                self.add(self.setup_point(at, item), "write", "%s.DAMAGE_MASK[%d]" % (direction, lane), per_lane(item.get("mask", 0), k))
            for k, lane in enumerate(lanes_of):
                control = (per_lane(item.get("sync", 0), k) & 3) | (0x200 if item.get("continuous") else 0x100)
                self.add(at if k == 0 else ARM_NEXT, "write", "%s.DAMAGE_CTRL[%d]" % (direction, lane), control)
        elif op == "rewrite":
            for k, lane in enumerate(lanes_of):
                value = per_lane(item["value"], k)
                data = (0x100 | (value & 0xFF)) if item.get("enable", True) else 0
                self.add(at if k == 0 else ARM_NEXT, "write", "%s.REWRITE[%d]" % (direction, lane), data)
        elif op == "domain_reset":
            mask = 0
            for name in item["domains"]:
                mask |= DOMAIN_BITS[name]
            host = bool(mask & DOMAIN_BITS["host"])
            self.add(at, "write", "DOMAIN_RESET", mask, no_response=host)
            # The host FIFO reset clears itself and drops whatever the bridge
            # holds. The next command is put into the chip only after the
            # bridge has halted its pins, and is then read in the first cycles
            # after the reset ends.
            follow = {"taken_ns": item.get("hold_ns", 300)} if host else "next"
            if mask & ~DOMAIN_BITS["host"]:
                self.add({"after_ns": item.get("hold_ns", 2000)}, "write", "DOMAIN_RESET", 0)
                follow = "next"
            for access in item.get("then", []):
                self.add(follow, access.get("op", "read"), access["addr"], access.get("data"),
                         expect=access.get("expect"))
                follow = "next"
        elif op == "table":
            # table from entry 0, an entry with a count repeats one key record later
            base = SCHED_BASE[direction]
            rows = []
            for entry in item["entries"]:
                register = address("%s.%s" % (direction, entry["register"])) - DIRECTION_BASE[direction]
                for k in range(entry.get("count", 1)):
                    rows.append(((entry.get("markers", 0) << 16) | (entry["blocks"] + k), register, entry["data"]))
            self.add(at, "write", base + SCHED["SCHED_KEY"], item.get("key", 0))
            self.add("next", "write", base + SCHED["SCHED_LENGTH"], len(rows))
            self.add("next", "write", base + SCHED["SCHED_INDEX"], 0)
            for point, register, data in rows:
                self.add("next", "write", base + SCHED["SCHED_AT"], point)
                self.add("next", "write", base + SCHED["SCHED_REG"], register)
                self.add("next", "write", base + SCHED["SCHED_DATA"], data)
        elif op == "writes":
            # back-to-back writes with random gaps
            rng = random.Random(item.get("seed", 1))
            low, high = item.get("gap_ns", [0, 0])
            self.add(at, "write", item["addr"], item["data"])
            for _ in range(item["count"] - 1):
                self.add({"taken_ns": rng.uniform(low, high)}, "write", item["addr"], item["data"])
        elif op == "restarts":
            # domain resets spacing bits apart, each held for hold bits
            direction = at.get("dir", "ab")
            mask = 0
            for name in item["domains"]:
                mask |= DOMAIN_BITS[name]
            if mask & DOMAIN_BITS["host"]:
                raise ValueError("restarts cannot reset the host domain, whose write gets no response")
            first = self.directions[direction].anchor(at)
            for k in range(item["count"]):
                t = first + k * item["spacing"]
                self.add({"dir": direction, "t": t}, "write", "DOMAIN_RESET", mask)
                self.add({"dir": direction, "t": t + item.get("hold", 600)}, "write", "DOMAIN_RESET", 0)
        elif op == "status":
            # bursts stay inside mapped registers, since a hole fails the whole burst
            # one at a time, so every read has a short window
            for name in ("ab", "ba"):
                base = DIRECTION_BASE[name]
                self.add(at, "burst", base + 0x000, count=4)
                at = {"after_ns": 0}
                for lane in range(LANES):
                    self.add(at, "burst", base + 0x100 + 0x20 * lane, count=len(INPUT_LANE))
                for lane in range(LANES):
                    self.add(at, "burst", base + 0x400 + 0x40 * lane, count=len(OUTPUT_LANE))
            for name in ("CLOCK_STATUS", "SUPERVISOR_AB", "SUPERVISOR_BA", "BLOCK_LOCK", "TX_FLAGS",
                         "TX_PHASE", "HOST_ERRORS"):
                self.add(at, "read", name)
        elif op == "sweep":
            # A read of every core word, then a write to every address that the
            # passthrough core decodes and to one hole per block, each access
            # on its own so that each gets its own status.
            status = item.get("expect_status", 2)
            decoded = []
            for name in ("ab", "ba"):
                base = DIRECTION_BASE[name]
                decoded += [base + offset for offset in sorted(CORE.values())] + [base + 0x010]
                for lane in range(LANES):
                    block = base + 0x100 + 0x20 * lane
                    decoded += [block + offset for offset in sorted(INPUT_LANE.values())] + [block + 0x10]
                for lane in range(LANES):
                    block = base + 0x400 + 0x40 * lane
                    decoded += [block + offset for offset in sorted(OUTPUT_LANE.values())] + [block + 0x38]
            decoded += [0x3000, 0x8000, 0xFFFC]
            for value in range(0x1000, 0x10000, 4):
                self.add(at, "read", value, expect_status=status)
                at = "next"
            for value in decoded:
                self.add(at, "write", value, item.get("data", 0xFFFFFFFF), expect_status=status)
        else:
            raise ValueError("unknown scenario op %s" % op)


# ----------------------------------------------------------------------------
# Build a run folder
# ----------------------------------------------------------------------------

def build(scenario_path, run_dir):
    with open(scenario_path) as handle:
        scenario = merge(DEFAULTS, json.load(handle))
    scenario["name"] = scenario.get("name", os.path.splitext(os.path.basename(scenario_path))[0])
    rng = random.Random(scenario["seed"])
    directions = {name: Direction(name, scenario, rng) for name in ("ab", "ba")}

    # outages and errors in T
    outages = {"ab": [], "ba": []}
    for outage in scenario["outages"]:
        direction = directions[outage.get("dir", "ab")]
        entry = dict(outage)
        entry["t_from"] = direction.anchor(outage["from"]) + direction.skew[outage["lane"]]
        entry["t_to"] = entry["t_from"] + outage["bits"]
        outages[outage.get("dir", "ab")].append(entry)
    for name, direction in directions.items():
        for outage in outages[name]:
            lane = outage["lane"]
            direction.skew_changes[lane].append((outage["t_to"], outage.get("new_skew", direction.skew[lane])))
    errors = {"ab": [], "ba": []}
    for error in scenario["errors"]:
        name = error.get("dir", "ab")
        direction = directions[name]
        lane = error["lane"]
        base = direction.marker_t(lane, error["marker"])
        skew = direction.skew_at(lane, base)
        t = direction.marker_t(lane, error["marker"], skew) + error.get("offset", 1000)
        errors[name].append({"lane": lane, "t": t})

    # command script
    script = Script(directions)
    period = scenario["marker_period"]
    if scenario["prologue"]:
        script.add("start", "write", "MARKER_PERIOD", period)
        script.add("next", "read", "MARKER_PERIOD", expect=max(period, 128))
        script.add("next", "read", "ID", expect=0x53504C54)
        script.add("next", "read", "IMAGE_TYPE", expect=IMAGE_TYPE[scenario["image"]])
        script.add("next", "read", "LATENCY", expect=LAT0, note="latency")
    if scenario["prologue"] and scenario["in_status_reads"]:
        for name in ("ab", "ba"):
            script.add({"dir": name, "t": directions[name].origin + 2000}, "read", "%s.IN_STATUS[0]" % name)
    for item in scenario["commands"]:
        script.expand(item)

    # The status reads follow the last scenario command, and the inputs run on
    # long enough to answer them, because a direction without its clock reads
    # back reset values.
    reference = directions["ab"]
    end_ns = max(2.0 * d.length + sum(stop["us"] * 1000.0 for stop in d.stops) for d in directions.values())
    if scenario["epilogue"]:
        at = scenario.get("epilogue_at")
        if at is None:
            t = max(reference.anchor({"marker": scenario["intervals"] - 3, "frac": 0.3}),
                    int((script.latest - reference.time_ns(0)) / 2.0) + reference.interval_bits // 4)
            at = {"dir": "ab", "t": t}
        script.expand({"op": "status", "at": at})
        # TXE# stalls stretch the responses, which make most of the status time
        start, longest = scenario["usb_stall"]["txe"]
        stretch = 1.0 + start * (longest + 1) / 2.0
        end_ns = max(end_ns, script.latest + scenario["epilogue_us"] * 1000.0 * stretch)

    # both inputs end together, so a stopped direction gets more bits
    for name, d in directions.items():
        stopped = sum(stop["us"] * 1000.0 for stop in d.stops)
        d.length = max(d.length, int((end_ns - stopped) / 2.0) + 1)

    os.makedirs(run_dir, exist_ok=True)
    for name, direction in directions.items():
        direction.build(errors[name], outages[name])
        with open(os.path.join(run_dir, "rx_%s.bin" % name), "wb") as handle:
            handle.write(direction.pins)

    # drive file
    lines = ["seed %d" % scenario["seed"]]
    for name, direction in directions.items():
        low, high = scenario["ppm"][name]
        lines.append("input %s %g %g %g %g" % (name, scenario["start_ps"][name], low, high, scenario["drift_bits"][name]))
    for stop in scenario["stops"]:
        name = stop.get("dir", "ab")
        lines.append("stop %s %d %g" % (name, directions[name].anchor(stop["at"]), stop["us"] * 1000.0))
    lines.append("ref_ppm %g" % scenario["ref_ppm"])
    lines.append("usb_ppm %g" % scenario["usb_ppm"])
    lines.append("usb_tco_ps %g" % scenario["usb_tco_ps"])
    for which in ("rxf", "txe"):
        start, longest = scenario["usb_stall"][which]
        lines.append("usb_stall %s %g %d" % (which, start, longest))
    lines.append("timeout_us %g" % scenario["timeout_us"])
    lines.append("tail_us %g" % scenario["tail_us"])
    lines.append("sample_offset_ps %d" % scenario["sample_offset_ps"])
    lines += script.lines
    with open(os.path.join(run_dir, "drive.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    config = {"marker_period": period,
              "lengths": {name: direction.length for name, direction in directions.items()}}
    with open(os.path.join(run_dir, "config.json"), "w") as handle:
        json.dump(config, handle, indent=1)

    # what the checks need to know
    layout = {name: {"origin": d.origin, "interval_bits": d.interval_bits, "length": d.length,
                     "skew": d.skew, "numbers": d.numbers,
                     "skew_changes": [[list(c) for c in changes] for changes in d.skew_changes],
                     "errors": errors[name], "outages": outages[name]}
              for name, d in directions.items()}
    with open(os.path.join(run_dir, "stimulus.json"), "w") as handle:
        json.dump({"scenario": scenario, "layout": layout, "commands": script.commands}, handle, indent=1)
    return scenario


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: stimulus.py SCENARIO.json RUN_DIR")
        sys.exit(2)
    build(sys.argv[1], sys.argv[2])
