#!/usr/bin/env python3
# ============================================================================
# check_selftest.py - lane helpers, fallback and relock check self-test
# ============================================================================
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare  # noqa: E402
import lanes  # noqa: E402

PERIOD = 128


def idle_stream(lane, blocks, fault=None):
    """Bits of an idle generator lane with markers, optionally with one fault."""
    state = lanes.MASK58
    bip = None
    bits = []
    for index in range(blocks):
        if index % PERIOD == 5:
            number = lane if fault != "lane" else lane ^ 1
            value = bip if bip is not None else 0
            if fault == "bip" and index > PERIOD:
                value ^= 0x10
            blk = lanes.marker(number, value)
            bip = 0
        else:
            payload = lanes.IDLE_TYPE
            if fault == "data" and index == 3 * PERIOD + 40:
                payload |= 1 << 30
            state, payload = lanes.scramble(state, payload)
            blk = lanes.block(lanes.SYNC_CTRL, payload)
        if bip is not None:
            bip ^= lanes.bip_of(blk)
        bits += [(blk >> k) & 1 for k in range(66)]
    # start the capture inside a block, as a real gap does
    return bits[29:]


def run(fault):
    result = {"failures": []}
    markers = compare.check_fallback_lane(idle_stream(3, 5 * PERIOD, fault), 3, PERIOD, result)
    return markers, result["failures"]


def relock_case(fault):
    """A lane that relocks 23 bits later, checked from its first new block."""
    rng = random.Random(5)
    shift, old_phase, new_phase = 726, 11, 34
    t_from, t_to = 66 * 100 + old_phase + 40, 66 * 140
    first = t_to + (new_phase - t_to) % 66 + 66 * 90
    size = first + 66 * 40
    rx = bytearray(rng.getrandbits(1) for _ in range(size))
    rx[t_from:t_to] = bytes(t_to - t_from)
    tx = bytearray(size + shift)
    for t in range(size):
        fill = compare.FILL_BITS[(t - old_phase) % 66]
        tx[t + shift] = rx[t] if t < t_from or t >= first else fill
    if fault == "split":
        for t in range(first, first + 20):
            tx[t + shift] = compare.FILL_BITS[(t - old_phase) % 66]
    if fault == "later":
        tx[first + 66 * 9 + 40 + shift] ^= 1
    valid = bytes([1]) * len(tx)
    return compare.first_new_block(rx, tx, valid, bytes(len(tx)), 0, t_to, old_phase, new_phase, shift,
                                   size), first


def scrambler_agrees():
    rng = random.Random(7)
    state = rng.getrandbits(58)
    for _ in range(300):
        payload = rng.getrandbits(64)
        fast = lanes.scramble(state, payload)
        if fast != lanes.scramble_bitwise(state, payload):
            return False
        if lanes.descramble(state, fast[1]) != (fast[0], payload):
            return False
        state = fast[0]
    return True


def main():
    failed = 0
    if not scrambler_agrees():
        print("block scrambler differs from the bit-serial one")
        failed += 1
    markers, failures = run(None)
    if failures or markers < 4:
        print("clean fallback stream rejected: %s (%d markers)" % (failures, markers))
        failed += 1
    for fault, text in (("bip", "BIP3"), ("lane", "lane number"), ("data", "not idle")):
        _, failures = run(fault)
        if not any(text in message for message in failures):
            print("fault %s not reported (got %s)" % (fault, failures))
            failed += 1
        else:
            print("fault %s reported: %s" % (fault, failures[0]))

    # a stream with no valid headers must not lock
    noise = random.Random(1)
    result = {"failures": []}
    compare.check_fallback_lane([noise.getrandbits(1) for _ in range(66 * 200)], 0, PERIOD, result)
    if not any("no block lock" in message for message in result["failures"]):
        print("random bits were accepted as a fallback stream")
        failed += 1

    # the first block after a relock, whole, with 20 bits of fill, and one later bit flipped
    (found, wrong, _, later), first = relock_case(None)
    if found != first or wrong or later:
        print("clean relock rejected: T %d, first %d, bits %s, later %s" % (found, first, wrong, later))
        failed += 1
    (found, wrong, fill, later), first = relock_case("split")
    if found != first or not wrong or wrong[-1] > 19 or fill != len(wrong) or later:
        print("split first block after a relock not reported: T %d, first %d, bits %s" % (found, first, wrong))
        failed += 1
    else:
        print("fault split reported: %d of the 20 fill bits differ from the input" % len(wrong))
    (found, wrong, _, later), first = relock_case("later")
    if found != first or wrong or later != [66 * 9 + 40]:
        print("bit flipped after a relock not reported: T %d, first %d, later %s" % (found, first, later))
        failed += 1
    else:
        print("fault later reported: bit %d after the first new block" % later[0])

    print("%d passed, %d failed" % (9 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
