#!/usr/bin/env python3
# =============================================================================
# check_core.py : compares a core testbench log with the reference model
# =============================================================================

import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import sova_top_model as top

FIELDS = ("index", "available", "match", "state", "window_end", "failed", "to_hunt", "counted")


class Checker:

    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, what, seen, want):
        self.checks += 1
        if seen != want:
            self.failures += 1
            if self.failures <= 30:
                print("ERROR %s: %s, expected %s" % (what, seen, want))


def read_log(path):
    log = {"L": [[], [], [], []], "W": [], "R": [], "F": [], "D": [], "B": [], "C": [],
           "H": {}, "S": {}, "G": [], "E": [], "QUEUE": []}
    with open(path) as handle:
        for line in handle:
            item = line.split()
            if not item:
                continue
            kind = item[0]
            if kind == "L":
                values = [int(v) for v in item[1:]]
                log["L"][values[0]].append(values[1:])
            elif kind == "W":
                log["W"].append((int(item[1]), int(item[2], 16), int(item[3], 16), int(item[4]), int(item[5])))
            elif kind == "R":
                log["R"].append(tuple(int(v) for v in item[1:]))
            elif kind == "H":
                bank, entry, agree, error = (int(v) for v in item[1:])
                log["H"][(bank, entry)] = (agree, error)
            elif kind == "S" and item[1] == "QUEUE":
                log["QUEUE"] = item[2:]
            elif kind == "S":
                log["S"][tuple(item[1:-1])] = item[-1]
            else:
                log[kind].append(tuple(int(v) for v in item[1:]))
    return log


def expected_fits(expected):
    # per retired epoch, per lane: result code and parameters
    settings = expected["settings"]
    fits = []
    epochs = expected["words"] // settings["epoch_words"]
    for epoch in range(epochs):
        lanes = []
        for data in expected["lanes"]:
            validity = data["validity"].get(str(epoch))
            if validity is None:
                lanes = None
                break
            if not validity:
                lanes.append((2, None))
                continue
            banks = data["histograms"].get(str(epoch))
            if banks is None:
                banks = [[[0, 0]] * 128, [[0, 0]] * 128]
            half = epoch & 1
            msb = [tuple(e) for e in banks[0][64 * half:64 * half + 64]]
            lsb = [tuple(e) for e in banks[1][64 * half:64 * half + 64]]
            lanes.append(top.fit_lane(msb, lsb, settings["scale"], settings["min_bin"],
                                      settings["min_lane"]))
        if lanes is None:
            break
        fits.append(lanes)
    return fits


def main():
    directory = sys.argv[1]
    expected = json.load(open(os.path.join(directory, "expected.json")))
    log = read_log(os.path.join(directory, "log.txt"))
    settings = expected["settings"]
    check = Checker()

    # lock records, word by word
    for n, data in enumerate(expected["lanes"]):
        seen = log["L"][n]
        want = data["records"]
        check.expect("lane %d compared words" % n, len(seen), len(want))
        for k, (got, ref) in enumerate(zip(seen, want)):
            check.checks += 1
            if got != ref:
                names = [FIELDS[i] for i in range(len(FIELDS)) if got[i] != ref[i]]
                check.expect("lane %d word %d %s" % (n, k, ",".join(names)), got, ref)

    # epoch boundaries fall exactly every EPOCH_WORDS words
    boundaries = expected["words"] // settings["epoch_words"]
    check.expect("boundaries", len(log["B"]), boundaries)
    for _, count in log["B"]:
        check.expect("words in epoch", count, settings["epoch_words"])

    # fits: result per lane, and the writes of fitted lanes
    fits = expected_fits(expected)
    starts = [cycle for (cycle,) in log["F"]]
    if settings["ctrl"] & 2:
        check.expect("fit runs", len(starts), len(fits))
    else:
        check.expect("fit runs", len(starts), 0)
    dones = [cycle for (cycle,) in log["D"]]
    for run, lanes in enumerate(fits[:len(starts)]):
        begin = starts[run]
        end = dones[run] if run < len(dones) else 1 << 62
        results = [(lane_index, code) for lane_index, code, cycle in log["R"] if begin <= cycle <= end]
        writes = [w for w in log["W"] if begin <= w[4] <= end]
        check.expect("fit %d result order" % run, [r[0] for r in results], [0, 1, 2, 3])
        for lane_index, (code, params) in enumerate(lanes):
            reset = any(n == lane_index and begin <= when <= end for n, when in expected["resets"])
            want_code = code
            if code == 1 and reset:
                want_code = 4
            got = dict(results).get(lane_index)
            check.expect("fit %d lane %d result" % (run, lane_index), got, want_code)
            lane_writes = [(addr, data) for n, addr, data, _, _ in writes if n == lane_index]
            if want_code == 1:
                want_writes = [(0x40 + k, params[k]) for k in range(32)] + [(0x00, 1)]
                check.expect("fit %d lane %d writes" % (run, lane_index), lane_writes, want_writes)
            elif want_code in (2, 3):
                check.expect("fit %d lane %d writes" % (run, lane_index), lane_writes, [])

    # counters at the end: the counting half holds the last epoch
    last = boundaries
    half = last & 1
    for n, data in enumerate(expected["lanes"]):
        banks = data["histograms"].get(str(last), [[[0, 0]] * 128, [[0, 0]] * 128])
        for b in range(2):
            for entry in range(128):
                want = tuple(banks[b][entry]) if (entry >> 6) == half else (0, 0)
                got = log["H"].get((2 * n + b, entry))
                check.expect("bank %d entry %d" % (2 * n + b, entry), got, want)

    # status at the end
    for n, data in enumerate(expected["lanes"]):
        value = int(log["S"][("LOCK", str(n))], 16)
        taps = int(log["S"][("TAPS", str(n))])
        check.expect("lane %d taps" % n, taps, data["taps"])
        check.expect("lane %d HOLD" % n, value & 1, data["final_state"])
        check.expect("lane %d lag" % n, (value >> 4) & 0xFFF, (data["taps"] - data["final_read"]) & 0xFFF)
        check.expect("lane %d matches" % n, value >> 16, data["final_matches"])
        first = last * settings["epoch_words"]
        valid = not any(word >= first for word in data["invalid_words"])
        check.expect("lane %d EPOCH_VALID" % n, (value >> 1) & 1, int(valid))
        if settings["ctrl"] & 2 and fits:
            results = [code for lane_index, code, _ in log["R"] if lane_index == n]
            fit_status = int(log["S"][("FIT", str(n))], 16)
            check.expect("lane %d FIT_STATUS result" % n, fit_status & 7, results[-1] if results else 0)
            check.expect("lane %d FIT_STATUS fits" % n, (fit_status >> 8) & 0xFF,
                         sum(1 for code in results if code == 1))
    core = int(log["S"][("CORE",)], 16)
    check.expect("CORE_STATUS epoch", (core >> 8) & 0xFF, boundaries & 0xFF)
    check.expect("CORE_STATUS half", (core >> 2) & 1, half)

    # what the stream exercised
    for n, data in enumerate(expected["lanes"]):
        records = data["records"]
        jumps = sum(1 for a, b in zip(records, records[1:]) if b[0] > a[0] + 1)
        print("lane %d: words %d, unavailable %d, counted %d, windows %d, hold fails %d, "
              "returns to hunt %d, jumps %d" % (n, len(records), sum(1 - r[1] for r in records),
              sum(r[7] for r in records), sum(r[4] for r in records), sum(r[5] for r in records),
              sum(r[6] for r in records), jumps))

    print("word queue peaks " + " ".join(log["QUEUE"]))
    codes = [code for _, code, _ in log["R"]]
    summary = ", ".join("%d x%d" % (code, codes.count(code)) for code in sorted(set(codes)))
    print("%s: %d words, %d boundaries, %d fits, results %s" % (os.path.basename(directory),
          expected["words"], len(log["B"]), len(starts), summary or "none"))
    if check.failures:
        print("FAIL %s: %d of %d checks" % (os.path.basename(directory), check.failures, check.checks))
        return 1
    print("PASS %s: %d checks" % (os.path.basename(directory), check.checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
