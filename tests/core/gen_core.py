#!/usr/bin/env python3
# =============================================================================
# gen_core.py : stimulus and expected results for the core testbench
# =============================================================================

import json
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import sova_lane_model as lane
import sova_top_model as top

REG_CTRL = 0x000
REG_EPOCH_WORDS = 0x008
REG_WINDOW = 0x00C
REG_HUNT = 0x010
REG_HOLD = 0x014
REG_FAILS = 0x018
REG_SCALE = 0x01C
REG_MIN_BIN = 0x020
REG_MIN_LANE = 0x024


def gray(level):
    return (lane.gray_bit(level, 1) << 1) | lane.gray_bit(level, 0)


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

class Lane:

    def __init__(self, shift, latency):
        self.segments = [[]]
        self.arrival = []
        self.shift = shift
        self.latency = latency
        self.sequence = []
        self.reset_start = -1
        self.reset_end = -1
        self.noise = []

    @property
    def taps(self):
        return self.segments[-1]


def make_stream(seed, cycles, settings, events):
    rng = random.Random(seed)
    lanes = [Lane(shift, latency) for shift, latency in settings["lanes"]]
    lines = []
    word = 0
    resets = []
    slips = {}
    for kind, when, n, value in events:
        if kind == "reset":
            resets.append((n, when, value))
        elif kind == "slip":
            slips[when] = (n, value)
        elif kind == "noise":
            lanes[n].noise.append((when, when + value))

    for cycle in range(cycles):
        reset_bits = 0xF
        tap_valid = 0
        tap_data = 0
        for n, when, length in resets:
            if cycle == when:
                lanes[n].reset_start = cycle
                lanes[n].reset_end = cycle + length
                lanes[n].segments.append([])
                lanes[n].arrival = []
                lanes[n].sequence.append(("restart",))
                lanes[n].shift = None

        for n, state in enumerate(lanes):
            if state.reset_start <= cycle < state.reset_end:
                reset_bits &= ~(1 << n)
            if state.reset_start - 8 <= cycle < state.reset_end + 8:
                continue
            if rng.random() < settings["tap_rate"]:
                tap = lane.tap_word(rng.randrange(4), rng.randrange(128), rng.randrange(128))
                state.taps.append(tap)
                state.arrival.append(cycle)
                tap_valid |= 1 << n
                tap_data |= tap << (16 * n)

        fec_valid = 0
        fec_dec = 0
        quiet = any(when - 8 <= cycle < when + length + 8 for _, when, length in resets)
        if not quiet and rng.random() < settings["word_rate"]:
            if word in slips:
                n, value = slips.pop(word)
                lanes[n].shift += value
            ready = True
            for state in lanes:
                if state.shift is None:
                    state.shift = word
                index = word - state.shift
                if index >= 0 and (index >= len(state.taps) or state.arrival[index] > cycle - state.latency):
                    ready = False
            if ready:
                fec_valid = 1
                for n, state in enumerate(lanes):
                    index = word - state.shift
                    noisy = any(first <= word < last for first, last in state.noise)
                    if index < 0 or noisy:
                        bits = rng.randrange(4)
                    else:
                        level, rel_msb, rel_lsb = top.tap_fields(state.taps[index])
                        bits = gray(level)
                        if rng.random() < settings["error"] * (1.0 - rel_msb / 128.0) ** 2:
                            bits ^= 2
                        if rng.random() < settings["error"] * (1.0 - rel_lsb / 128.0) ** 2:
                            bits ^= 1
                    fec_dec |= bits << (2 * n)
                    state.sequence.append(("word", bits, len(state.taps)))
                word += 1
        lines.append("%x %016x %x %02x %x" % (tap_valid, tap_data, fec_valid, fec_dec, reset_bits))
    return lanes, lines, word, [(n, when) for n, when, _ in resets]


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

def run_model(lanes, settings, epoch_words):
    result = []
    for state in lanes:
        segments = list(state.segments)
        first = segments.pop(0)
        sequence = []
        for item in state.sequence:
            if item[0] == "restart":
                sequence.append(("restart", 0, segments.pop(0)))
            else:
                sequence.append(item)
        run = top.run_lock(sequence, first, settings["window"], settings["hunt"], settings["hold"],
                           settings["fails"], epoch_words)

        # replay for the final lock state and the invalidating words
        lock = top.AlignmentLock(settings["window"], settings["hunt"], settings["hold"],
                                 settings["fails"])
        taps = first
        invalid_words = []
        word = 0
        for item in sequence:
            if item[0] == "restart":
                lock.restart(0)
                taps = item[2]
                invalid_words.append(word)
                continue
            record = lock.compare(item[1], item[2], taps)
            if record["failed"] or record["to_hunt"]:
                invalid_words.append(word)
            word += 1
        result.append({"run": run, "lock": lock, "invalid_words": invalid_words})
    return result


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def scenario_settings(name):
    # a tap and a word in every cycle: lags move by exactly one per window
    if name == "edge":
        return {
            "seed": 5,
            "cycles": 12000,
            "lanes": [(0, 3), (1, 2), (2, 9), (0, 1)],
            "tap_rate": 1.0,
            "word_rate": 1.0,
            "error": 0.02,
            "window": 4,
            "hunt": 4,
            "hold": 3,
            "fails": 1,
            "epoch_words": 1 << 24,
            "ctrl": 1,
            "scale": 64,
            "min_bin": 16,
            "min_lane": 1024,
            "events": [("noise", 0, 3, 12000)],
        }
    if name == "lock":
        return {
            "seed": 11,
            "cycles": 40000,
            "lanes": [(0, 12), (5, 30), (17, 8), (2, 20)],
            "tap_rate": 0.6,
            "word_rate": 0.95,
            "error": 0.08,
            "window": 8,
            "hunt": 7,
            "hold": 5,
            "fails": 2,
            "epoch_words": 1 << 24,
            "ctrl": 1,
            "scale": 64,
            "min_bin": 16,
            "min_lane": 1024,
            "events": [("slip", 6000, 1, 1), ("reset", 20000, 2, 10), ("noise", 0, 3, 9000),
                       ("slip", 12000, 0, 1), ("noise", 14000, 0, 40)],
        }
    if name != "epoch":
        raise SystemExit("unknown scenario %s" % name)
    return {
        "seed": 23,
        "cycles": 60000,
        "lanes": [(0, 10), (3, 25), (9, 6), (1, 14)],
        "tap_rate": 0.55,
        "word_rate": 0.9,
        "error": 0.06,
        "window": 16,
        "hunt": 14,
        "hold": 10,
        "fails": 2,
        "epoch_words": 6000,
        "ctrl": 3,
        "scale": 80,
        "min_bin": 4,
        "min_lane": 2500,
        "events": [("noise", 0, 3, 7000), ("slip", 8500, 1, 1), ("reset", 30000, 2, 12),
                   ("noise", 19000, 0, 30), ("slip", 12005, 0, 1)],
    }


def main():
    name = sys.argv[1]
    out = sys.argv[2]
    os.makedirs(out, exist_ok=True)
    settings = scenario_settings(name)
    lanes, lines, words_total, resets = make_stream(settings["seed"], settings["cycles"], settings,
                                                    list(settings["events"]))
    models = run_model(lanes, settings, settings["epoch_words"])

    with open(os.path.join(out, "stim.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "cfg.txt"), "w") as handle:
        for addr, value in ((REG_EPOCH_WORDS, settings["epoch_words"]), (REG_WINDOW, settings["window"]),
                            (REG_HUNT, settings["hunt"]), (REG_HOLD, settings["hold"]),
                            (REG_FAILS, settings["fails"]), (REG_SCALE, settings["scale"]),
                            (REG_MIN_BIN, settings["min_bin"]), (REG_MIN_LANE, settings["min_lane"]),
                            (REG_CTRL, settings["ctrl"])):
            handle.write("%04x %08x\n" % (addr, value))

    expected = {"settings": {k: v for k, v in settings.items() if k != "events"},
                "words": words_total, "resets": resets, "lanes": []}
    for n, (state, model) in enumerate(zip(lanes, models)):
        run = model["run"]
        lock = model["lock"]
        records = [[r["index"], int(r["available"]), int(r["match"]), r["state"],
                    int(r["window_end"]), int(r["failed"]), int(r["to_hunt"]), int(r["counted"])]
                   for r in run["records"]]
        histograms = {str(e): [[list(entry) for entry in bank] for bank in banks]
                      for e, banks in run["histograms"].items()}
        expected["lanes"].append({
            "records": records,
            "validity": {str(e): v for e, v in run["validity"].items()},
            "histograms": histograms,
            "final_read": lock.read,
            "final_state": lock.state,
            "final_matches": lock.last_matches,
            "taps": len(state.taps),
            "invalid_words": model["invalid_words"],
        })
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump(expected, handle)
    print("%s: %d cycles, %d words, resets %s" % (name, settings["cycles"], words_total, resets))


if __name__ == "__main__":
    main()
