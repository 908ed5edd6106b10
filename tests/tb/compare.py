#!/usr/bin/env python3
# ============================================================================
# compare.py - output pins against the reference model
# ============================================================================
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lanes  # noqa: E402

LANES = 8
IO_BITS = 66
PHASE_LIMIT = 35            # hundredths of a bit
LATENCY_SEARCH = 4000       # bit times beyond LAT0 + D


def read_bytes(path):
    with open(path, "rb") as handle:
        return handle.read()


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def lane_int(data, lane, start, stop):
    """Bits of one lane over positions start..stop-1 as an int, first position in bit 0."""
    start = max(start, 0)
    stop = min(stop, len(data))
    if stop <= start:
        return 0
    table = bytes(((b >> lane) & 1) + 0x30 for b in range(256))
    text = data[start:stop].translate(table)[::-1]
    return int(text, 2)


# ----------------------------------------------------------------------------
# Bit comparison
# ----------------------------------------------------------------------------

def compare_direction(run, name, report):
    expect = read_bytes(os.path.join(run, "expect_%s.bin" % name))
    mask = read_bytes(os.path.join(run, "expect_%s.mask" % name))
    actual = read_bytes(os.path.join(run, "tx_%s.bin" % name))
    valid = read_bytes(os.path.join(run, "tx_%s.valid" % name))
    duplicate = read_bytes(os.path.join(run, "tx_%s.dup" % name))
    phase = read_bytes(os.path.join(run, "tx_%s.phase" % name))
    if len(expect) != len(mask):
        raise ValueError("expect_%s.bin and .mask differ in length" % name)

    size = len(mask)
    pad = size - len(actual)
    if pad > 0:
        actual += bytes(pad)
        valid += bytes(pad)
        duplicate += bytes(pad)
        phase += bytes(pad)

    predicted = [0] * LANES
    wrong = [0] * LANES
    first = [None] * LANES
    last = [None] * LANES
    missing = 0
    worst_phase = 0
    for n in range(size):
        m = mask[n]
        if not m:
            continue
        bad = m & ((actual[n] ^ expect[n]) | (valid[n] ^ 0xFF) | duplicate[n])
        if valid[n]:
            p = phase[n] - 256 if phase[n] > 127 else phase[n]
            worst_phase = max(worst_phase, abs(p))
        else:
            missing += 1
        for lane in range(LANES):
            if (m >> lane) & 1:
                predicted[lane] += 1
                if (bad >> lane) & 1:
                    wrong[lane] += 1
                    last[lane] = n
                    if first[lane] is None:
                        first[lane] = n
    report["directions"][name] = {
        "positions": size,
        "predicted": predicted,
        "mismatches": wrong,
        "first_mismatch": first,
        "last_mismatch": last,
        "positions_not_captured": missing,
        "worst_phase_hundredths": worst_phase,
    }
    if sum(predicted) == 0:
        report["failures"].append("%s: the model predicts no output bit" % name)
    for lane in range(LANES):
        if wrong[lane]:
            n = first[lane]
            context = "expected %d got %d" % ((expect[n] >> lane) & 1, (actual[n] >> lane) & 1) \
                if valid[n] else "no bit captured"
            report["failures"].append("%s lane %d: %d of %d predicted bits wrong, positions %d..%d, first %s"
                                      % (name, lane, wrong[lane], predicted[lane], n, last[lane], context))
    if worst_phase > PHASE_LIMIT:
        report["failures"].append("%s: output bit center is %.2f bit from the input grid (limit %.2f)"
                                  % (name, worst_phase / 100.0, PHASE_LIMIT / 100.0))


# ----------------------------------------------------------------------------
# Latency at the pins
# ----------------------------------------------------------------------------

def marker_starts(layout, lane, low, high):
    """Input T of the marker blocks of one lane between low and high."""
    interval = layout["interval_bits"]
    starts = []
    for start, skew in layout["skew_changes"][lane]:
        first = layout["origin"] + skew
        index = max(0, (max(low, start) - first) // interval)
        t = first + index * interval
        while t < high:
            if t >= start and t + 66 > low:
                starts.append(t)
            t += interval
    return starts


def measure_latency(run, name, layout, window, latency_register, report):
    rx = read_bytes(os.path.join(run, "rx_%s.bin" % name))
    tx = read_bytes(os.path.join(run, "tx_%s.bin" % name))
    valid = read_bytes(os.path.join(run, "tx_%s.valid" % name))
    delay = window.get("delay", 0)
    sources = window.get("sources", list(range(LANES)))
    offsets = window.get("offsets", [0] * LANES)
    interval = layout["interval_bits"]
    origin = layout["origin"]
    expected = latency_register + delay

    start = int(origin + window["from"] * interval + expected - IO_BITS)
    stop = int(origin + window["to"] * interval + expected - IO_BITS)
    stop = min(stop, len(tx))
    measured = []
    if stop - start < 1000:
        report["failures"].append("%s: latency window markers %g..%g lies outside the captured output"
                                  % (name, window["from"], window["to"]))
        return
    width = stop - start
    full = (1 << width) - 1
    base = expected
    for lane in window.get("lanes", range(LANES)):
        expected = base + offsets[lane]
        out = lane_int(tx, lane, start, stop)
        seen = lane_int(valid, 0, start, stop)
        if seen != full:
            report["failures"].append("%s lane %d: latency window not fully captured" % (name, lane))
        source = sources[lane]
        low = start + IO_BITS - expected - LATENCY_SEARCH
        high = stop + IO_BITS
        rx_bits = lane_int(rx, source, max(low, 0), high)
        # marker blocks are left out, since their BIP is recomputed after every restart
        markers = 0
        for t in marker_starts(layout, source, max(low, 0), high):
            markers |= ((1 << 66) - 1) << (t - max(low, 0))
        best, best_errors = None, None
        # the register value is tried first, so a good lane costs one compare
        candidates = [expected] + [k for k in range(max(0, expected - LATENCY_SEARCH), expected + LATENCY_SEARCH)
                                   if k != expected]
        for latency in candidates:
            first_t = start + IO_BITS - latency
            if first_t < max(low, 0):
                continue
            shift = first_t - max(low, 0)
            candidate = (rx_bits >> shift) & full
            errors = ((candidate ^ out) & seen & ~(markers >> shift)).bit_count()
            if best is None or errors < best_errors:
                best, best_errors = latency, errors
            if best_errors == 0:
                break
        found = best if best_errors == 0 else None
        measured.append(found)
        if found != expected:
            report["failures"].append("%s lane %d: latency at the pins %s (best fit %s with %s bits differing), "
                                      "register %d + D %d + O %d" % (name, lane, found, best, best_errors,
                                                                     latency_register, delay, offsets[lane]))
    report["latency"].append({"dir": name, "from": window["from"], "to": window["to"], "delay": delay,
                              "register": latency_register, "measured": measured})


# ----------------------------------------------------------------------------
# First block after a relock
# ----------------------------------------------------------------------------

FILL_BITS = [(lanes.fill_block() >> k) & 1 for k in range(66)]
BIP_BITS = set(range(26, 34)) | set(range(58, 66))
RELOCK_SEARCH = 400         # blocks after the outage
RELOCK_BLOCKS = 64          # blocks checked from the first new one


def skew_before(layout, lane, t):
    value = layout["skew_changes"][lane][0][1]
    for start, skew in layout["skew_changes"][lane]:
        if start < t:
            value = skew
    return value


def first_new_block(rx, tx, valid, duplicate, lane, t_to, old_phase, new_phase, shift, stop):
    """T of the first new block at output position T + shift, its wrong bits, how many of them
    are fill, and the wrong bits of the blocks after it counted from T; None if not found."""
    def bit(data, index):
        return (data[index] >> lane) & 1 if index < len(data) else 0

    def captured(n):
        return bit(valid, n) and not bit(duplicate, n)

    def is_fill(t, value):
        return value in (FILL_BITS[(t - old_phase) % 66], FILL_BITS[(t - new_phase) % 66])

    def wrong_bits(x):
        block = sum(bit(rx, x + k) << k for k in range(66))
        skip = BIP_BITS if lanes.is_marker(block) else ()
        return [k for k in range(66) if k not in skip
                and not (captured(x + k + shift) and bit(tx, x + k + shift) == bit(rx, x + k))]

    # A lock needs 64 valid headers of the new framing after the outage, so no
    # earlier block can be the first locked one, and any old lock is lost by then.
    start = t_to + (new_phase - t_to) % 66 + 63 * 66
    stop = min(stop, len(rx), len(tx) - shift) - 66

    # first block with a sent input bit that neither fill alignment explains
    for t in range(start, min(stop, start + 66 * RELOCK_SEARCH), 66):
        if not any(captured(t + k + shift) and bit(tx, t + k + shift) == bit(rx, t + k)
                   and not is_fill(t + k, bit(tx, t + k + shift)) for k in range(66)):
            continue
        first = wrong_bits(t)
        fill = sum(1 for k in first if captured(t + k + shift) and is_fill(t + k, bit(tx, t + k + shift)))
        later = [x - t + k for x in range(t + 66, min(stop, t + 66 * RELOCK_BLOCKS), 66) for k in wrong_bits(x)]
        return t, first, fill, later
    return None


def check_relock(run, name, layout, entry, latency_register, report):
    rx = read_bytes(os.path.join(run, "rx_%s.bin" % name))
    tx = read_bytes(os.path.join(run, "tx_%s.bin" % name))
    valid = read_bytes(os.path.join(run, "tx_%s.valid" % name))
    duplicate = read_bytes(os.path.join(run, "tx_%s.dup" % name))
    lane = entry["lane"]
    delay = entry.get("delay", 0)
    shift = latency_register - IO_BITS + delay
    outages = sorted((o for o in layout["outages"] if o["lane"] == lane), key=lambda o: o["t_from"])
    if not outages:
        report["failures"].append("%s lane %d: relock check without an outage on that lane" % (name, lane))
        return
    origin = layout["origin"]
    for index, outage in enumerate(outages):
        old_phase = (origin + skew_before(layout, lane, outage["t_from"])) % 66
        new_phase = (origin + outage.get("new_skew", skew_before(layout, lane, outage["t_from"]))) % 66
        stop = outages[index + 1]["t_from"] if index + 1 < len(outages) else len(rx)
        result = first_new_block(rx, tx, valid, duplicate, lane, outage["t_to"], old_phase, new_phase, shift, stop)
        item = {"dir": name, "lane": lane, "delay": delay, "outage_end": outage["t_to"],
                "old_phase": old_phase, "new_phase": new_phase}
        report["relock"].append(item)
        if result is None:
            report["failures"].append("%s lane %d: no block of the new framing reaches the output within %d blocks "
                                      "of the outage ending at T %d" % (name, lane, RELOCK_SEARCH, outage["t_to"]))
            continue
        t, wrong, fill, later = result
        item.update({"block_t": t, "position": t + shift, "wrong": len(wrong), "fill": fill,
                     "wrong_bits": wrong, "later_wrong": len(later)})
        if wrong:
            report["failures"].append("%s lane %d: first block after the relock (input T %d, output positions %d..%d) "
                                      "has %d of 66 bits that differ from the input at LAT0 + D, %d of them fill, "
                                      "block bits %d..%d"
                                      % (name, lane, t, t + shift, t + shift + 65, len(wrong), fill, wrong[0],
                                         wrong[-1]))
        if later:
            report["failures"].append("%s lane %d: %d bits of the %d blocks after the first block of the relock differ "
                                      "from the input at LAT0 + D, first at input T %d"
                                      % (name, lane, len(later), RELOCK_BLOCKS - 1, t + later[0]))


# ----------------------------------------------------------------------------
# Fallback output while the input clock is stopped
# ----------------------------------------------------------------------------

def check_fallback_lane(bits, lane, period, result):
    count = len(bits)
    lock = None
    for start in range(0, max(count - 66 * 64, 0)):
        if all(bits[start + 66 * k] != bits[start + 66 * k + 1] for k in range(64)):
            lock = start
            break
    if lock is None:
        result["failures"].append("lane %d: no block lock in %d fallback bits" % (lane, count))
        return 0
    state = None
    bip = None
    markers = []
    bad = 0
    index = 0
    for position in range(lock, count - 65, 66):
        blk = 0
        for k in range(66):
            blk |= bits[position + k] << k
        if not lanes.header_valid(blk):
            bad += 1
        elif lanes.is_marker(blk):
            values = lanes.payload_bytes(blk)
            if values[1] != lane:
                result["failures"].append("lane %d: fallback marker carries lane number %d" % (lane, values[1]))
            if values[7] != values[3] ^ 0xFF:
                result["failures"].append("lane %d: fallback marker BIP7 is not the complement of BIP3" % lane)
            if bip is not None and values[3] != bip:
                result["failures"].append("lane %d: fallback marker BIP3 0x%02x, computed 0x%02x"
                                          % (lane, values[3], bip))
            if markers and index - markers[-1] != period:
                result["failures"].append("lane %d: fallback markers %d blocks apart" % (lane, index - markers[-1]))
            markers.append(index)
            bip = 0
        else:
            payload = blk >> 2
            if state is None:
                state, _ = lanes.descramble(0, payload)
            else:
                state, plain = lanes.descramble(state, payload)
                if (blk & 3) != lanes.SYNC_CTRL or plain != lanes.IDLE_TYPE:
                    bad += 1
        if bip is not None:
            bip ^= lanes.bip_of(blk)
        index += 1
    if bad:
        result["failures"].append("lane %d: %d fallback blocks are not idle blocks" % (lane, bad))
    return len(markers)


def check_fallback(run, name, stops, period, ref_ppm, report):
    path = os.path.join(run, "gap_%s.txt" % name)
    samples = []
    with open(path) as handle:
        for line in handle:
            when, value = line.split()
            samples.append((int(when), int(value)))
    segments = []
    for when, value in samples:
        if segments and when - segments[-1][-1][0] < 10000:
            segments[-1].append((when, value))
        else:
            segments.append([(when, value)])
    for number, stop in enumerate(stops):
        longest = max(segments, key=len) if segments else []
        result = {"dir": name, "bits": len(longest), "failures": []}
        needed = int(stop["us"] * 1e6 / 2000 * 0.5)
        if len(longest) < needed:
            report["failures"].append("%s: only %d output bits seen while the input clock was stopped "
                                      "(need %d)" % (name, len(longest), needed))
        if longest:
            span = longest[-1][0] - longest[0][0]
            period_ps = span / max(len(longest) - 1, 1)
            expected = 2000.0 / (1 + ref_ppm * 1e-6)
            result["bit_ps"] = period_ps
            if abs(period_ps / expected - 1) > 200e-6:
                result["failures"].append("fallback bit time %.4f ps, local reference gives %.4f ps"
                                          % (period_ps, expected))
            marker_counts = []
            for lane in range(LANES):
                bits = [(value >> lane) & 1 for _, value in longest]
                marker_counts.append(check_fallback_lane(bits, lane, period, result))
            result["markers"] = marker_counts
            if len(longest) > 3 * 66 * period and min(marker_counts) < 2:
                result["failures"].append("fewer than two markers on some fallback lane")
        report["fallback"].append(result)
        report["failures"] += ["%s fallback: %s" % (name, text) for text in result["failures"]]
        if segments:
            segments.remove(longest)


# ----------------------------------------------------------------------------
# Transmit restart alignment
# ----------------------------------------------------------------------------

def check_restarts(harness, wanted, report):
    restarts = [r for r in harness.get("tx_restarts", []) if not r["fallback"] and r["ready_cycle"] >= 0]
    counts = {}
    for name in ("ab", "ba"):
        mine = [r for r in restarts if r["dir"] == name]
        counts[name] = {"restarts": len(mine), "other_phase": sum(1 for r in mine if r["alt"] == 1)}
    hits = {}
    for r in restarts:
        if r["alt"] == 1 and r["strobe_cycle"] >= 0:
            offset = r["strobe_cycle"] - r["ready_cycle"]
            hits.setdefault(offset, []).append({"dir": r["dir"], "us": r["us"]})
    report["tx_restarts"] = {"counts": counts, "other_phase_hits": {str(o): hits[o] for o in sorted(hits)
                                                                     if -2 <= o <= 2}}
    if not wanted:
        return
    if not harness.get("restart_probe", False):
        report["failures"].append("restart probe not available in this build, so the restart alignment "
                                  "cannot be checked")
        return
    for offset in wanted["offsets"]:
        found = len(hits.get(offset, []))
        if found < wanted.get("min", 1):
            report["failures"].append("%d transmit restarts in the other CLKDIVF phase had their first strobe "
                                      "%d cycles after phase_ready rose, the scenario needs %d"
                                      % (found, offset, wanted.get("min", 1)))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def check_registers(run, stimulus, harness, events, report):
    results = {c["index"]: c for c in harness["commands"]}
    latency = None
    for command in stimulus["commands"]:
        result = results.get(command["index"])
        if result is None:
            report["failures"].append("command %d has no result" % command["index"])
            continue
        if not command.get("no_response") and result["status"] < 0:
            report["failures"].append("command %d got no response" % command["index"])
            continue
        if result["out_us"] > harness["input_end_us"] and not command.get("no_response"):
            report["failures"].append("command %d was answered after the inputs ended (%.1f us), so the "
                                      "scenario needs more input" % (command["index"], result["out_us"]))
        if command.get("note") == "latency" and result["words"]:
            latency = result["words"][0]
        expect_status = command.get("expect_status")
        if expect_status is not None and result["status"] != expect_status:
            report["failures"].append("%s 0x%04x (command %d): status %d, expected %d"
                                      % (command["op"], command["addr"], command["index"], result["status"],
                                         expect_status))
            continue
        if expect_status:
            if any(result["words"]):
                report["failures"].append("%s 0x%04x (command %d): status %d with read data not 0"
                                          % (command["op"], command["addr"], command["index"], expect_status))
            continue
        expect = command.get("expect")
        if expect is None:
            continue
        if result["status"] != 0 or not result["words"]:
            report["failures"].append("read 0x%04x (command %d): status %d" % (command["addr"], command["index"],
                                                                                result["status"]))
            continue
        if isinstance(expect, dict):
            word = result["words"][0] & expect.get("mask", 0xFFFFFFFF)
            if not expect["min"] <= word <= expect["max"]:
                report["failures"].append("read 0x%04x (command %d): %d, expected %d to %d"
                                          % (command["addr"], command["index"], word, expect["min"],
                                             expect["max"]))
            continue
        mask, value = (expect if isinstance(expect, list) else [0xFFFFFFFF, expect])
        if result["words"][0] & mask != value & mask:
            report["failures"].append("read 0x%04x (command %d): 0x%08x, expected 0x%08x under mask 0x%08x"
                                      % (command["addr"], command["index"], result["words"][0], value, mask))

    predictions = read_json(os.path.join(run, "expect_regs.json"))
    if not stimulus["scenario"]["checks"].get("registers", True):
        predictions = []
    checked = 0
    for item in predictions:
        index = item["index"]
        if index >= len(events) or events[index]["op"] != "read" or events[index]["addr"] != item["addr"]:
            report["failures"].append("register prediction %s does not match a read event" % item)
            continue
        checked += 1
        if events[index]["data"] != item["data"]:
            report["failures"].append("read 0x%04x (event %d): 0x%08x, model predicts 0x%08x"
                                      % (item["addr"], index, events[index]["data"], item["data"]))
    report["register_predictions_checked"] = checked
    return latency


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def compare(run):
    report = {"failures": [], "directions": {}, "latency": [], "fallback": [], "relock": []}
    stimulus = read_json(os.path.join(run, "stimulus.json"))
    harness = read_json(os.path.join(run, "harness.json"))
    events = read_json(os.path.join(run, "events.json"))
    scenario = stimulus["scenario"]

    report["failures"] += ["harness: %s" % text for text in harness["errors"]]
    for name, out in harness["outputs"].items():
        for key in ("min_setup_ps", "min_hold_ps"):
            if 0 <= out[key] < 400:
                report["failures"].append("%s: output data changes %d ps from a clock edge (%s)"
                                          % (name, out[key], key))

    for name in ("ab", "ba"):
        compare_direction(run, name, report)

    latency = check_registers(run, stimulus, harness, events, report)

    # gearing phases seen, for coverage of both CLKDIVF phases
    report["tx_phase"] = [{"us": round(c["in_us"], 1), "txb_phase": c["words"][0] & 1,
                           "txa_phase": (c["words"][0] >> 1) & 1, "txb_restarts": (c["words"][0] >> 16) & 0xFF,
                           "txa_restarts": (c["words"][0] >> 24) & 0xFF}
                          for c in harness["commands"] if c["addr"] == 0x038 and c["op"] == "read" and c["words"]]

    check_restarts(harness, scenario["checks"].get("restart_alignment"), report)

    windows = scenario["checks"].get("latency", [{"dir": "ab", "from": 3, "to": 5}, {"dir": "ba", "from": 3, "to": 5}])
    if windows and latency is None:
        report["failures"].append("LATENCY was not read, so the pin latency cannot be checked")
    elif windows:
        for window in windows:
            measure_latency(run, window["dir"], stimulus["layout"][window["dir"]], window, latency, report)

    relocks = scenario["checks"].get("relock", [])
    if relocks and latency is None:
        report["failures"].append("LATENCY was not read, so the first blocks after the relocks cannot be checked")
    elif relocks:
        for entry in relocks:
            name = entry.get("dir", "ab")
            check_relock(run, name, stimulus["layout"][name], entry, latency, report)

    for name in ("ab", "ba"):
        stops = [s for s in scenario["stops"] if s.get("dir", "ab") == name]
        if stops:
            check_fallback(run, name, stops, scenario["marker_period"], scenario["ref_ppm"], report)

    report["releases"] = harness.get("releases", [])
    if not harness.get("boundary_probe", False):
        report["notes"] = ["boundary probe not available in this build"]

    report["passed"] = not report["failures"]
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    return report


def summary(report, name):
    lines = []
    for direction, result in report["directions"].items():
        lines.append("%s %s: predicted %s" % (name, direction, " ".join("%6d" % c for c in result["predicted"])))
        lines.append("%s %s: wrong     %s" % (name, direction, " ".join("%6d" % c for c in result["mismatches"])))
        firsts = ["%6s" % ("-" if f is None else f) for f in result["first_mismatch"]]
        lines.append("%s %s: first     %s" % (name, direction, " ".join(firsts)))
    for item in report["latency"]:
        lines.append("%s %s: latency markers %g-%g D=%d register %d measured %s"
                     % (name, item["dir"], item["from"], item["to"], item["delay"], item["register"],
                        " ".join(str(m) for m in item["measured"])))
    for item in report.get("relock", []):
        if "block_t" in item:
            lines.append("%s %s lane %d: relock at T %d, phase %d to %d, first new block at T %d, %d bits wrong "
                         "(%d fill), %d wrong in the next %d blocks"
                         % (name, item["dir"], item["lane"], item["outage_end"], item["old_phase"],
                            item["new_phase"], item["block_t"], item["wrong"], item["fill"], item["later_wrong"],
                            RELOCK_BLOCKS - 1))
    for item in report.get("tx_phase", []):
        lines.append("%s tx phase at %.1f us: txb %d (%d restarts), txa %d (%d restarts)"
                     % (name, item["us"], item["txb_phase"], item["txb_restarts"], item["txa_phase"],
                        item["txa_restarts"]))
    restarts = report.get("tx_restarts")
    if restarts and any(c["restarts"] > 1 for c in restarts["counts"].values()):
        for direction, count in restarts["counts"].items():
            lines.append("%s %s: %d transmit restarts, %d in the other phase"
                         % (name, direction, count["restarts"], count["other_phase"]))
        for offset, hits in restarts["other_phase_hits"].items():
            lines.append("%s other phase, first strobe %s cycles after phase_ready: %s"
                         % (name, offset, " ".join("%s %.1f us" % (h["dir"], h["us"]) for h in hits)))
    for item in report.get("releases", []):
        if item["us"] < 2.0:
            continue
        lines.append("%s %s released at %.2f us: first register request in cycle %s, first record in cycle %s"
                     % (name, item["what"], item["us"], item["first_request_cycle"], item["first_record_cycle"]))
    for item in report["fallback"]:
        lines.append("%s %s: fallback %d bits, markers %s" % (name, item["dir"], item["bits"], item.get("markers")))
    for text in report["failures"][:40]:
        lines.append("%s FAIL %s" % (name, text))
    lines.append("%s %s" % (name, "PASS" if report["passed"] else "FAIL"))
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: compare.py RUN_DIR")
        sys.exit(2)
    result = compare(sys.argv[1])
    print(summary(result, os.path.basename(os.path.normpath(sys.argv[1]))))
    sys.exit(0 if result["passed"] else 1)
