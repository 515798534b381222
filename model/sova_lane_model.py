# =============================================================================
# sova_lane_model.py : bit-accurate model of sova_lane
# =============================================================================

DEFAULT_DEPTH = 8
HEAD = 6
PAYLOAD = 66
BLOCK_CYCLES = PAYLOAD // 3
REL_MAX = 127
SWAP_MARGIN = 4

ADDR_CTRL = 0x00
ADDR_TARGET = 0x10
ADDR_SHADOW = 0x40

GRAY = (
    (0, 1, 1, 0),
    (0, 0, 1, 1),
)


def lane_latency(depth=DEFAULT_DEPTH):
    return 2 * depth + 132


def gray_bit(level, bit):
    return GRAY[bit][level]


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def default_targets():
    return [[8 * (2 * s - 3) + 2 * (2 * p - 3) for s in range(4)] for p in range(4)]


def map_index(level, bit, seg):
    return 8 * level + 4 * (1 - bit) + seg


def map_word(base, slope):
    return ((slope & 0xFF) << 8) | (base & 0xFF)


def default_maps():
    return [map_word(8 * (k & 3) + 2, 4) for k in range(32)]


def map_magnitude(word, rel):
    seg = rel >> 5
    base = signed(word, 8)
    slope = signed(word >> 8, 8)
    magnitude = base + ((slope * (rel - 32 * seg - 8)) >> 4)
    return min(max(magnitude, 0), 31)


def llr_value(maps, level, bit, rel):
    magnitude = map_magnitude(maps[map_index(level, bit, rel >> 5)], rel)
    if gray_bit(level, bit):
        return -magnitude
    return magnitude


def llr_symbol(maps, level, rel_msb, rel_lsb):
    msb = llr_value(maps, level, 1, rel_msb) & 63
    lsb = llr_value(maps, level, 0, rel_lsb) & 63
    return (msb << 6) | lsb


def tap_word(level, rel_msb, rel_lsb):
    return (level << 14) | (rel_msb << 7) | rel_lsb


def branch_metrics(sample, targets):
    if sample is None:
        return [[0] * 4 for _ in range(4)]
    return [[abs(sample - targets[p][s]) for s in range(4)] for p in range(4)]


# -----------------------------------------------------------------------------
# SOVA
# -----------------------------------------------------------------------------

def lowest_min(values, indices):
    best = indices[0]
    for index in indices[1:]:
        if values[index] < values[best]:
            best = index
    return best


def sova_step(metrics, registers, bm, depth):
    new_metrics = []
    new_registers = []
    for s in range(4):
        cand = [metrics[p] + bm[p][s] for p in range(4)]
        survivor = lowest_min(cand, (0, 1, 2, 3))
        sym, rel = registers[survivor]
        new_sym = [survivor] + sym[:depth - 1]
        new_rel = [None, None]
        for bit in (0, 1):
            others = [p for p in range(4) if gray_bit(p, bit) != gray_bit(survivor, bit)]
            rival = lowest_min(cand, others)
            delta = min(cand[rival] - cand[survivor], REL_MAX)
            rival_sym = registers[rival][0]
            column = [delta]
            for i in range(depth - 1):
                if gray_bit(sym[i], bit) != gray_bit(rival_sym[i], bit):
                    column.append(min(rel[bit][i], delta))
                else:
                    column.append(rel[bit][i])
            new_rel[bit] = column
        new_metrics.append(cand[survivor])
        new_registers.append((new_sym, new_rel))
    return new_metrics, new_registers


def initial_registers(depth, fill=0):
    return [([fill] * depth, [[fill] * depth, [fill] * depth]) for _ in range(4)]


def detect_block(block_metrics, depth, fill=0):
    metrics = [0, 0, 0, 0]
    registers = initial_registers(depth, fill)
    decisions = []
    for j, bm in enumerate(block_metrics):
        metrics, registers = sova_step(metrics, registers, bm, depth)
        best = lowest_min(metrics, (0, 1, 2, 3))
        if j >= HEAD + depth:
            sym, rel = registers[best]
            decisions.append((sym[depth - 1], rel[1][depth - 1], rel[0][depth - 1]))
    return decisions


# -----------------------------------------------------------------------------
# Register timeline
# -----------------------------------------------------------------------------

def register_timeline(events, cycles, depth):
    latency = lane_latency(depth)
    by_cycle = {}
    for cycle, addr, data in events:
        by_cycle.setdefault(cycle, []).append((addr, data))

    targets = default_targets()
    shadow = default_maps()
    active = list(shadow)
    pending = None
    target_log = []
    active_log = []
    swap_cycles = []
    for cycle in range(cycles):
        for addr, data in by_cycle.get(cycle - 1, ()):
            if addr == ADDR_CTRL and data & 1:
                if pending is None:
                    pending = cycle - 1
            elif ADDR_TARGET <= addr < ADDR_TARGET + 16:
                m = addr - ADDR_TARGET
                targets = [list(row) for row in targets]
                targets[m >> 2][m & 3] = signed(data, 6)
            elif ADDR_SHADOW <= addr < ADDR_SHADOW + 32:
                shadow[addr - ADDR_SHADOW] = data & 0xFFFF

        block_start = cycle >= latency and (cycle - latency) % BLOCK_CYCLES == 0
        if pending is not None and block_start and cycle >= pending + SWAP_MARGIN:
            active = list(shadow)
            pending = None
            swap_cycles.append(cycle)

        target_log.append(targets)
        active_log.append(active)
    return target_log, active_log, swap_cycles


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

def split_samples(valid, data):
    samples = []
    for cycle_valid, word in zip(valid, data):
        for i in range(3):
            if cycle_valid:
                samples.append(signed(word >> (6 * i), 6))
            else:
                samples.append(None)
    return samples


def detect_stream(samples, target_log, depth):
    count = len(samples)
    decisions = [None] * count
    erased = branch_metrics(None, None)
    block = 0
    while PAYLOAD * block < count:
        start = PAYLOAD * block - HEAD
        block_metrics = []
        for j in range(HEAD + PAYLOAD + depth):
            n = start + j
            if 0 <= n < count and samples[n] is not None:
                block_metrics.append(branch_metrics(samples[n], target_log[n // 3]))
            else:
                block_metrics.append(erased)
        for offset, decision in enumerate(detect_block(block_metrics, depth)):
            n = PAYLOAD * block + offset
            if n < count:
                decisions[n] = decision
        block += 1
    return decisions


def run_lane(valid, data, events=(), depth=DEFAULT_DEPTH):
    cycles = len(valid)
    latency = lane_latency(depth)
    samples = split_samples(valid, data)
    target_log, active_log, swap_cycles = register_timeline(events, cycles, depth)
    decisions = detect_stream(samples, target_log, depth)

    out = []
    taps = []
    tap_count = 0
    for cycle in range(cycles):
        source = cycle - latency
        if source < 0 or not valid[source]:
            out.append((0, 0, 0, 0, 0))
            continue
        maps = active_log[cycle]
        word = 0
        for i in range(3):
            level, rel_msb, rel_lsb = decisions[3 * source + i]
            word |= llr_symbol(maps, level, rel_msb, rel_lsb) << (12 * i)
        tap_mark = 0
        tap_valid = 0
        tap_data = 0
        if tap_count % 2 == 0:
            i = (tap_count // 2) % 3
            tap_mark = 1 << i
            tap_valid = 1
            tap_data = tap_word(*decisions[3 * source + i])
            taps.append(tap_data)
        tap_count += 1
        out.append((1, word, tap_mark, tap_valid, tap_data))
    return {
        "out": out,
        "taps": taps,
        "decisions": decisions,
        "swap_cycles": swap_cycles,
        "latency": latency,
    }
