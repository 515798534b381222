#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the reference models
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sova_lane_model as lane
import sova_top_model as top


def gray_bits(level):
    return {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}[level]


def clean_stream(seed, cycles):
    rng = random.Random(seed)
    levels = [rng.randrange(4) for _ in range(3 * cycles)]
    data = []
    previous = 1
    for cycle in range(cycles):
        word = 0
        for i in range(3):
            level = levels[3 * cycle + i]
            sample = 8 * (2 * level - 3) + 2 * (2 * previous - 3)
            word |= (sample & 63) << (6 * i)
            previous = level
        data.append(word)
    return levels, data


def test_default_map():
    maps = lane.default_maps()
    for level in range(4):
        for bit in (0, 1):
            for rel in range(128):
                magnitude = abs(lane.llr_value(maps, level, bit, rel))
                assert magnitude == rel // 4, (level, bit, rel, magnitude)


def test_clean_decisions():
    cycles = 400
    for depth in (8, 10, 12):
        levels, data = clean_stream(depth, cycles)
        latency = lane.lane_latency(depth)
        valid = [1] * cycles + [0] * latency
        result = lane.run_lane(valid, data + [0] * latency, (), depth)
        for n in range(3 * cycles):
            assert result["decisions"][n][0] == levels[n], (depth, n)
        for cycle in range(cycles):
            llr_valid, word, _, _, _ = result["out"][cycle + latency]
            assert llr_valid == 1
            for i in range(3):
                msb_bit, lsb_bit = gray_bits(levels[3 * cycle + i])
                field = word >> (12 * i)
                for bit_value, llr in ((msb_bit, field >> 6), (lsb_bit, field)):
                    llr = lane.signed(llr, 6)
                    assert llr != 0 and (llr < 0) == (bit_value == 1), (depth, cycle, i)
        for cycle in range(latency):
            assert result["out"][cycle][0] == 0


def test_ties():
    depth = 4
    registers = lane.initial_registers(depth)
    bm = [[[5, 3, 3, 7][p]] * 4 for p in range(4)]
    _, new = lane.sova_step([0, 0, 0, 0], registers, bm, depth)
    sym, rel = new[0]
    assert sym[0] == 1 and rel[1][0] == 0 and rel[0][0] == 2

    registers = [
        ([0] * depth, [[100] * depth, [100] * depth]),
        ([1] * depth, [[100] * depth, [100] * depth]),
        ([3] * depth, [[100] * depth, [100] * depth]),
        ([0] * depth, [[100] * depth, [100] * depth]),
    ]
    bm = [[[4, 9, 6, 6][p]] * 4 for p in range(4)]
    _, new = lane.sova_step([0, 0, 0, 0], registers, bm, depth)
    sym, rel = new[0]
    assert sym[:2] == [0, 0]
    assert rel[1][:2] == [2, 2]
    assert rel[0][:2] == [2, 100]

    erased = [lane.branch_metrics(None, None)] * (72 + depth)
    for decision in lane.detect_block(erased, depth):
        assert decision == (0, 0, 0)


def test_initial_registers():
    rng = random.Random(7)
    targets = lane.default_targets()
    metrics = [lane.branch_metrics(rng.randrange(-32, 32), targets) for _ in range(82)]
    assert lane.detect_block(metrics, 10, 0) == lane.detect_block(metrics, 10, 3)


def test_tap_rotation():
    levels, data = clean_stream(3, 60)
    latency = lane.lane_latency()
    result = lane.run_lane([1] * 60 + [0] * latency, data + [0] * latency)
    marks = [record[2] for record in result["out"][latency:latency + 12]]
    assert marks == [1, 0, 2, 0, 4, 0, 1, 0, 2, 0, 4, 0]
    assert result["taps"][0] >> 14 == levels[0]
    assert result["taps"][1] >> 14 == levels[3 * 2 + 1]


def test_swap_timing():
    latency = lane.lane_latency(10)
    for request, copy in ((1000, 1010), (1006, 1010), (1007, 1032), (0, latency)):
        events = [(request, lane.ADDR_CTRL, 1), (request + 2, lane.ADDR_CTRL, 1)]
        _, _, swaps = lane.register_timeline(events, 1100, 10)
        assert swaps == [copy], (request, swaps)


def test_log():
    assert top.log_step(1) == 0
    assert top.log_step(2) == 16
    assert top.log_step(3) == 24
    assert top.log_step(17) == 65
    assert top.log_step(31) == 79
    assert top.log_step(1 << 32) == 512


def test_fit():
    msb = [(0, 0)] * 64
    lsb = [(0, 0)] * 64
    msb[0] = (255, 0)
    msb[2] = (15, 15)
    msb[16 + 4] = (63, 3)
    msb[16 + 6] = (7, 1)
    lsb[48 + 12] = (1, 30)
    lsb[48 + 13] = (0, 2)
    lsb[48 + 15] = (100, 0)
    result, params = top.fit_lane(msb, lsb, 64, 16, 359)
    assert result == top.RESULT_FITTED
    assert params[0] == lane.map_word(31, -31)
    assert params[8 + 1] == lane.map_word(16, 0)
    assert params[24 + 4 + 3] == lane.map_word(0, 26)
    assert params[2] == lane.map_word(18, 4)
    assert params[4] == lane.map_word(2, 4)
    assert top.fit_lane(msb, lsb, 64, 16, 360) == (top.RESULT_BELOW_MIN, None)


def test_histogram():
    assert top.hist_address(1, 2, 127) == 0x6F
    banks = top.empty_banks()
    top.hist_update(banks, 0, lane.tap_word(2, 40, 9), 0b10)
    assert banks[0][0x20 + 5] == (1, 0)
    assert banks[1][0x20 + 1] == (0, 1)


def lock_sequence(words, failing):
    sequence = []
    for k in range(words):
        corrected = 3 if k in failing else 0
        sequence.append(("word", corrected, k + 1))
    return sequence


def test_lock():
    taps = [0] * 512
    failing = set(range(80, 96)) | set(range(240, 288))
    sequence = lock_sequence(400, failing)
    run = top.run_lock(sequence, taps, window=16, hunt=12, hold=10, fails=3, epoch_words=64)
    records = run["records"]
    assert [records[k]["lag"] for k in (14, 15, 20, 31, 40)] == [0, 1, 1, 2, 2]
    assert records[47]["state"] == top.HUNT and records[48]["state"] == top.HOLD
    assert records[47]["lag"] == 2
    assert records[95]["failed"] and not records[95]["to_hunt"]
    assert records[287]["to_hunt"] and records[288]["state"] == top.HUNT
    assert run["validity"] == {0: False, 1: False, 2: True, 3: False, 4: False}
    counted = sum(1 for record in records if record["counted"])
    assert counted == sum(run["histograms"][e][0][a][0] + run["histograms"][e][0][a][1]
                          for e in run["histograms"] for a in range(128))

    sequence = [("word", 3, 5000 + k) for k in range(2100)]
    run = top.run_lock([("restart", 5000)] + sequence, [0] * 8000, window=1, hunt=1)
    lags = [record["lag"] for record in run["records"]]
    assert max(lags) == 1020
    assert lags[1020] == 1020 and lags[1021] == 0 and lags[1022] == 1


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass  " + test.__name__)
    print("all %d model tests passed" % len(tests))


if __name__ == "__main__":
    main()
