"""Bit-exact reference model of fre_tile and fre_top.

Values are plain Python integers in units of their LSB.  A stream is a
list of cycles; each cycle carries LANES samples, lane 0 the earliest.
"""

LANES = 5
STAGES = 12

TILE_LATENCY = 12
TOP_LATENCY = 1 + 1 + STAGES * TILE_LATENCY + 1

# hilbert taps at offsets 1, 3, 5 in units of 2^-10; h(-j) = -h(j)
HILBERT = {1: 641, 3: 188, 5: 110}

EST_MIN = -256
EST_MAX = 255


def saturate(value, low=EST_MIN, high=EST_MAX):
    return max(low, min(high, value))


def round_shift(value, shift):
    """Round half-up and drop `shift` fraction bits (floor of x + 1/2)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def initial_estimate(intensity):
    """re = round(16 * sqrt(I)) saturated to 255 LSB, exact in integers."""
    # round(16 sqrt(I)) = floor(sqrt(256 I) + 1/2); compare squares to stay exact
    root = 0
    while (root + 1) * (root + 1) <= 256 * intensity:
        root += 1
    # root = floor(sqrt(256 I)); round up when sqrt(256 I) >= root + 1/2
    if 4 * 256 * intensity >= (2 * root + 1) * (2 * root + 1):
        root += 1
    return min(root, EST_MAX)


def sqrt_table():
    return [initial_estimate(i) for i in range(256)]


def update(re, im, intensity, enable, shift):
    """One descent step of one sample; returns re' in units of 2^-10."""
    power = re * re + im * im
    error = power - (intensity << 8)
    product = error * re
    step = round_shift(product, 10 + shift) if enable else 0
    return (re << 6) - step


def tile(cycles):
    """Run one tile over a list of input cycles.

    Each cycle is a dict with valid, enable, shift and per-lane lists re, im,
    intensity.  Returns the output cycles, one per input cycle, in the same
    order (the pipeline delay is not modelled here).
    """
    count = len(cycles)
    updated = []
    for cycle in cycles:
        for lane in range(LANES):
            if cycle["valid"]:
                value = update(cycle["re"][lane], cycle["im"][lane], cycle["intensity"][lane],
                               cycle["enable"], cycle["shift"])
            else:
                value = 0
            updated.append(value)

    outputs = []
    for index, cycle in enumerate(cycles):
        out = {"valid": cycle["valid"], "re": [], "im": [], "intensity": []}
        for lane in range(LANES):
            if not cycle["valid"]:
                out["re"].append(0)
                out["im"].append(0)
                out["intensity"].append(0)
                continue
            sample = index * LANES + lane
            acc = 0
            for offset, coeff in HILBERT.items():
                before = updated[sample - offset] if sample - offset >= 0 else 0
                after = updated[sample + offset] if sample + offset < count * LANES else 0
                acc += coeff * (before - after)
            out["re"].append(saturate(round_shift(updated[sample], 6)))
            out["im"].append(saturate(round_shift(acc, 16)))
            out["intensity"].append(cycle["intensity"][lane])
        outputs.append(out)
    return outputs


def column(stage):
    """Tile column in the floorplan: south row east-bound, north row west-bound."""
    return stage if stage < STAGES // 2 else STAGES - 1 - stage


def first_cycle_with_change(stage, load_edge):
    """Input cycle (edge at which smp_data is captured) of the first sample
    that tile `stage` processes with a working copy loaded at `load_edge`."""
    return load_edge + column(stage) - TILE_LATENCY * stage


def stage_configs(count, loads):
    """Per-tile, per-input-cycle (enable, shift).

    `loads` is a list of (load_edge, enables, shifts) in time order, the first
    with load_edge None for the configuration in force from the start;
    enables and shifts are lists of STAGES values.
    """
    configs = []
    for stage in range(STAGES):
        row = []
        for cycle in range(count):
            current = None
            for load_edge, enables, shifts in loads:
                if load_edge is None or cycle >= first_cycle_with_change(stage, load_edge):
                    current = (enables[stage], shifts[stage])
            row.append(current)
        configs.append(row)
    return configs


def macro(valids, samples, configs):
    """Run the whole macro.

    valids: one flag per input cycle; samples: LANES intensities per cycle;
    configs: stage_configs() output.  Returns the output cycles aligned to
    the input cycles (fld values, and the intensity beside them).
    """
    table = sqrt_table()
    cycles = []
    for index, valid in enumerate(valids):
        intensity = list(samples[index]) if valid else [0] * LANES
        cycles.append({"valid": valid,
                       "re": [table[value] for value in intensity],
                       "im": [0] * LANES,
                       "intensity": intensity})
    for stage in range(STAGES):
        for index, cycle in enumerate(cycles):
            cycle["enable"], cycle["shift"] = configs[stage][index]
        cycles = tile(cycles)
    return cycles


def monitor_term(cycle):
    """Squared intensity error of one output cycle in units of 2^-16."""
    if not cycle["valid"]:
        return 0
    total = 0
    for lane in range(LANES):
        error = cycle["re"][lane] ** 2 + cycle["im"][lane] ** 2 - (cycle["intensity"][lane] << 8)
        total += error * error
    return total
