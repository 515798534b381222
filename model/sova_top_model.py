# =============================================================================
# sova_top_model.py : calibration functions of sova_top
# =============================================================================

import sova_lane_model as lane

COUNT_MAX = (1 << 32) - 1
LAG_MAX = 1020
DELAY_WORDS = 256
TAPS_PER_WORD = 4

DEFAULT_SCALE = 64
DEFAULT_MIN_BIN = 16
DEFAULT_MIN_LANE = 1024
DEFAULT_WINDOW = 256
DEFAULT_HUNT = 240
DEFAULT_HOLD = 192
DEFAULT_FAILS = 3

RESULT_FITTED = 1
RESULT_INVALID = 2
RESULT_BELOW_MIN = 3

HUNT = 0
HOLD = 1


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def log_step(x):
    exponent = x.bit_length() - 1
    if exponent >= 4:
        fraction = (x >> (exponent - 4)) & 15
    else:
        fraction = (x << (4 - exponent)) & 15
    return 16 * exponent + fraction


def half_value(agree, error, scale):
    value = ((log_step(agree + 1) - log_step(error + 1)) * scale) >> 8
    return min(max(value, 0), 31)


def half_sums(entries, level, bins, min_bin):
    agree = 0
    error = 0
    used = 0
    for bin_index in bins:
        bin_agree, bin_error = entries[16 * level + bin_index]
        if bin_agree + bin_error < min_bin:
            continue
        agree += bin_agree
        error += bin_error
        used += 1
    if used == 0:
        return None
    return agree, error


def fit_segment(entries, level, seg, scale, min_bin):
    lower = half_sums(entries, level, (4 * seg, 4 * seg + 1), min_bin)
    upper = half_sums(entries, level, (4 * seg + 2, 4 * seg + 3), min_bin)
    if lower is not None and upper is not None:
        y_lower = half_value(*lower, scale)
        y_upper = half_value(*upper, scale)
        return lane.map_word(y_lower, y_upper - y_lower)
    if lower is not None:
        return lane.map_word(half_value(*lower, scale), 0)
    if upper is not None:
        return lane.map_word(half_value(*upper, scale), 0)
    return lane.map_word(8 * seg + 2, 4)


def lane_total(entries):
    return sum(agree + error for agree, error in entries)


def fit_lane(msb_entries, lsb_entries, scale=DEFAULT_SCALE, min_bin=DEFAULT_MIN_BIN,
             min_lane=DEFAULT_MIN_LANE):
    if lane_total(msb_entries) < min_lane:
        return RESULT_BELOW_MIN, None
    params = [0] * 32
    for level in range(4):
        for bit, entries in ((1, msb_entries), (0, lsb_entries)):
            for seg in range(4):
                params[lane.map_index(level, bit, seg)] = fit_segment(entries, level, seg,
                                                                      scale, min_bin)
    return RESULT_FITTED, params


def pack_entry(agree, error):
    return (error << 32) | agree


def unpack_entry(word):
    return word & COUNT_MAX, (word >> 32) & COUNT_MAX


# -----------------------------------------------------------------------------
# Histogram
# -----------------------------------------------------------------------------

def hist_address(half, level, rel):
    return (half << 6) | (level << 4) | (rel >> 3)


def tap_fields(word):
    return (word >> 14) & 3, (word >> 7) & 127, word & 127


def hist_update(banks, half, tap, corrected):
    level, rel_msb, rel_lsb = tap_fields(tap)
    for bank, bit, rel in ((0, 1, rel_msb), (1, 0, rel_lsb)):
        address = hist_address(half, level, rel)
        agree, error = banks[bank][address]
        if lane.gray_bit(level, bit) == (corrected >> bit) & 1:
            agree = min(agree + 1, COUNT_MAX)
        else:
            error = min(error + 1, COUNT_MAX)
        banks[bank][address] = (agree, error)


def empty_banks():
    return [[(0, 0)] * 128, [(0, 0)] * 128]


def bank_half(bank, half):
    return bank[64 * half:64 * half + 64]


# -----------------------------------------------------------------------------
# Alignment lock
# -----------------------------------------------------------------------------

def tap_available(index, next_tap):
    written = next_tap // TAPS_PER_WORD
    word = index // TAPS_PER_WORD
    return index >= 0 and word < written and word >= written - DELAY_WORDS


def tap_matches(tap, corrected):
    level = tap >> 14
    return corrected == (lane.gray_bit(level, 1) << 1) | lane.gray_bit(level, 0)


class AlignmentLock:

    def __init__(self, window=DEFAULT_WINDOW, hunt=DEFAULT_HUNT, hold=DEFAULT_HOLD,
                 fails=DEFAULT_FAILS):
        self.window = window
        self.hunt = hunt
        self.hold = hold
        self.fails = fails
        self.restart(0)

    def restart(self, next_tap):
        self.state = HUNT
        self.read = next_tap
        self.words = 0
        self.matches = 0
        self.fail_count = 0
        self.last_matches = 0

    def compare(self, corrected, next_tap, taps):
        index = self.read
        available = tap_available(index, next_tap) and index < len(taps)
        match = available and tap_matches(taps[index], corrected)
        record = {
            "state": self.state,
            "index": index,
            "available": available,
            "match": match,
            "counted": self.state == HOLD and available,
            "window_end": False,
            "failed": False,
            "to_hunt": False,
        }
        self.read += 1
        self.words += 1
        self.matches += int(match)
        if self.words == self.window:
            record["window_end"] = True
            self.close_window(record, next_tap)
        record["lag"] = next_tap - self.read
        return record

    def close_window(self, record, next_tap):
        matches = self.matches
        self.last_matches = matches
        self.words = 0
        self.matches = 0
        if self.state == HUNT:
            if matches >= self.hunt:
                self.state = HOLD
                self.fail_count = 0
            else:
                self.read -= 1
                if next_tap - self.read > LAG_MAX:
                    self.read = next_tap
        elif matches >= self.hold:
            self.fail_count = 0
        else:
            record["failed"] = True
            self.fail_count += 1
            if self.fail_count >= self.fails:
                self.state = HUNT
                record["to_hunt"] = True


def run_lock(sequence, taps, window=DEFAULT_WINDOW, hunt=DEFAULT_HUNT, hold=DEFAULT_HOLD,
             fails=DEFAULT_FAILS, epoch_words=1 << 16, count_enable=None):
    lock = AlignmentLock(window, hunt, hold, fails)
    records = []
    window_ends = []
    invalidating = []
    histograms = {}
    word = 0
    for item in sequence:
        if item[0] == "restart":
            lock.restart(item[1])
            if len(item) > 2:
                taps = item[2]
            invalidating.append(word)
            continue
        corrected, next_tap = item[1], item[2]
        record = lock.compare(corrected, next_tap, taps)
        epoch = word // epoch_words
        record["word"] = word
        record["epoch"] = epoch
        if count_enable is not None and not count_enable[word]:
            record["counted"] = False
        if record["counted"]:
            banks = histograms.setdefault(epoch, empty_banks())
            hist_update(banks, epoch & 1, taps[record["index"]], corrected)
        if record["window_end"]:
            window_ends.append(word)
        if record["failed"] or record["to_hunt"]:
            invalidating.append(word)
        records.append(record)
        word += 1

    validity = {}
    for epoch in range(word // epoch_words):
        first = epoch * epoch_words
        boundary = first + epoch_words - 1
        later = [end for end in window_ends if end > boundary]
        if len(later) < 2:
            continue
        last = later[1]
        validity[epoch] = not any(first <= event <= last for event in invalidating)
    return {"records": records, "validity": validity, "histograms": histograms}


# -----------------------------------------------------------------------------
# Fit cases
# -----------------------------------------------------------------------------

def shaped_bank(seed, total):
    entries = []
    for level in range(4):
        for bin_index in range(16):
            weight = (bin_index + 1) * (16 - bin_index) * (level + 3 + seed % 3)
            agree = total * weight // 2000
            error = agree >> (bin_index // 2 + 1)
            entries.append((agree, error))
    return entries


def fit_cases():
    cases = []

    msb = shaped_bank(1, 4000)
    lsb = shaped_bank(2, 3000)
    msb[16 * 0 + 13] = (500, 0)
    msb[16 * 1 + 2] = (10, 5)
    msb[16 * 2 + 14] = (9, 0)
    msb[16 * 2 + 15] = (3, 2)
    msb[16 * 2 + 12] = (1, 1)
    msb[16 * 2 + 13] = (0, 0)
    lsb[16 * 3 + 0] = (0, 0)
    lsb[16 * 3 + 1] = (15, 0)
    lsb[16 * 3 + 7] = (2, 40)
    cases.append(("mixed", {"msb": msb, "lsb": lsb, "scale": DEFAULT_SCALE,
                            "min_bin": DEFAULT_MIN_BIN, "min_lane": DEFAULT_MIN_LANE}))

    msb = [(COUNT_MAX, 0)] * 8 + [(COUNT_MAX, COUNT_MAX)] * 8 + shaped_bank(3, 90000)[16:]
    lsb = [(0, COUNT_MAX)] * 16 + shaped_bank(4, 90000)[16:]
    cases.append(("saturated", {"msb": msb, "lsb": lsb, "scale": 255,
                                "min_bin": 100, "min_lane": DEFAULT_MIN_LANE}))

    msb = [(0, 0)] * 64
    lsb = shaped_bank(5, 4000)
    msb[16 * 2 + 5] = (20, 3)
    msb[16 * 3 + 9] = (16, 0)
    cases.append(("sparse", {"msb": msb, "lsb": lsb, "scale": 40,
                             "min_bin": 16, "min_lane": 39}))

    msb = shaped_bank(6, 400)
    lsb = shaped_bank(7, 4000)
    cases.append(("below_lane", {"msb": msb, "lsb": lsb, "scale": DEFAULT_SCALE,
                                 "min_bin": DEFAULT_MIN_BIN,
                                 "min_lane": lane_total(msb) + 1}))
    return cases
