#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import fre_model as model

LANES = model.LANES
OFFSET = model.TILE_LATENCY - 1
DEPTH = 4096
TAIL = 16
TONE_PERIOD = 8

COMMAND = "python3 model/gen_tile_cases.py"

EXTREME_ESTIMATES = (-256, -255, -200, -1, 0, 1, 200, 254, 255)


class Stream:
    def __init__(self, seed):
        self.rng = numpy.random.default_rng(seed)
        self.cycles = []

    def integer(self, low, high):
        return int(self.rng.integers(low, high + 1))

    def random_sample(self):
        kind = self.integer(0, 9)
        if kind < 4:
            return (self.integer(-256, 255), self.integer(-256, 255), self.integer(0, 255))
        if kind < 6:
            return (int(self.rng.choice(EXTREME_ESTIMATES)), int(self.rng.choice(EXTREME_ESTIMATES)),
                    int(self.rng.choice((0, 1, 128, 254, 255))))
        intensity = self.integer(0, 255)
        magnitude = 16 * math.sqrt(intensity) + self.rng.normal(0, 12)
        angle = self.rng.uniform(-0.4, 0.4)
        re = int(numpy.clip(round(magnitude * math.cos(angle)), -256, 255))
        im = int(numpy.clip(round(magnitude * math.sin(angle)), -256, 255))
        return (re, im, intensity)

    def random_config(self):
        enable = int(self.rng.random() < 0.75)
        shift = self.integer(0, 4) if self.rng.random() < 0.5 else self.integer(0, 15)
        return enable, shift

    def add(self, valid, samples=None, enable=None, shift=None, reset=False, scan=False):
        if samples is None:
            samples = [self.random_sample() for _ in range(LANES)]
        random_enable, random_shift = self.random_config()
        self.cycles.append({
            "valid": int(valid),
            "re": [sample[0] for sample in samples],
            "im": [sample[1] for sample in samples],
            "intensity": [sample[2] for sample in samples],
            "enable": random_enable if enable is None else enable,
            "shift": random_shift if shift is None else shift,
            "reset": reset,
            "scan": scan,
            "scan_in": self.integer(0, 15),
            "sustained": False,
        })

    def idle(self, count):
        for _ in range(count):
            self.add(0)

    def reset(self, count=1, valid=None):
        for _ in range(count):
            self.add(self.integer(0, 1) if valid is None else valid, reset=True)

    def block(self, count, enable=None, shift=None):
        for _ in range(count):
            self.add(1, enable=enable, shift=shift)

    def samples(self, samples, enable=None, shift=None):
        for start in range(0, len(samples), LANES):
            chunk = list(samples[start:start + LANES])
            while len(chunk) < LANES:
                chunk.append(self.random_sample())
            self.add(1, chunk, enable, shift)


def to_model(cycle):
    return {key: cycle[key] for key in ("valid", "enable", "shift", "re", "im", "intensity")}


def expected_outputs(cycles):
    results = [None] * len(cycles)
    segment = []

    def run(segment):
        if segment:
            for index, out in zip(segment, model.tile([to_model(cycles[i]) for i in segment])):
                results[index] = out

    for index, cycle in enumerate(cycles):
        if cycle["reset"]:
            run(segment)
            segment = []
        else:
            segment.append(index)
    run(segment)

    zero = {"valid": 0, "re": [0] * LANES, "im": [0] * LANES, "intensity": [0] * LANES}
    expected = []
    for line in range(len(cycles)):
        source = line - OFFSET
        if source < 0 or any(cycle["reset"] for cycle in cycles[source:line]):
            expected.append(zero)
        else:
            expected.append(results[source])
    return expected


def checked_lines(cycles):
    # the tile clears one edge after it samples rst_n low, so the line of that edge is
    # checked only when the state before it was known
    checked = []
    active = False
    for cycle in cycles:
        if cycle["scan"]:
            active = False
        checked.append(active)
        if cycle["reset"]:
            active = True
    return checked


def pack(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


# fields of a line from bit 0 up, as in the vector_t of tb/fre_tile_tb.sv
LINE_FIELDS = (("intensity", 8 * LANES), ("im", 9 * LANES), ("re", 9 * LANES), ("valid", 1), ("enable", 1),
               ("shift", 4), ("rst_n", 1), ("scan_en", 1), ("scan_in", 4), ("check", 1), ("sustained", 1),
               ("last", 1), ("measure", 2), ("present", 1), ("out_int", 8 * LANES), ("out_im", 9 * LANES),
               ("out_re", 9 * LANES), ("out_valid", 1))
LINE_DIGITS = (sum(width for _, width in LINE_FIELDS) + 3) // 4


def encode(cycle, out, check, measure, last):
    values = {
        "intensity": pack(cycle["intensity"], 8),
        "im": pack(cycle["im"], 9),
        "re": pack(cycle["re"], 9),
        "valid": cycle["valid"],
        "enable": cycle["enable"],
        "shift": cycle["shift"],
        "rst_n": int(not cycle["reset"]),
        "scan_en": int(cycle["scan"]),
        "scan_in": cycle["scan_in"],
        "check": int(check),
        "sustained": int(cycle["sustained"]),
        "last": int(last),
        "measure": measure,
        "present": 1,
        "out_int": pack(out["intensity"], 8),
        "out_im": pack(out["im"], 9),
        "out_re": pack(out["re"], 9),
        "out_valid": int(out["valid"]),
    }
    word = 0
    position = 0
    for name, width in LINE_FIELDS:
        assert 0 <= values[name] < 1 << width, name
        word |= values[name] << position
        position += width
    return word


def write(path, stream, measure=None):
    stream.idle(TAIL)
    cycles = stream.cycles
    assert len(cycles) <= DEPTH, path
    assert cycles[0]["reset"], path
    expected = expected_outputs(cycles)
    checked = checked_lines(cycles)
    measure = measure or {}
    lines = [f"// generated by {COMMAND}, do not edit"]
    for line, cycle in enumerate(cycles):
        word = encode(cycle, expected[line], checked[line], measure.get(line, 0), line == len(cycles) - 1)
        lines.append(f"{word:0{LINE_DIGITS}x}")
    path.write_text("\n".join(lines) + "\n")
    valid = sum(1 for out, check in zip(expected, checked) if out["valid"] and check)
    print(f"{path.name}: {len(cycles)} cycles, {valid} valid output cycles checked")


def workload():
    stream = Stream(1)
    stream.reset(2)
    while len(stream.cycles) < 900:
        length = stream.integer(1, 120)
        config_run = stream.integer(1, 30)
        enable, shift = stream.random_config()
        for index in range(length):
            if index % config_run == 0:
                enable, shift = stream.random_config()
            stream.add(1, enable=enable, shift=shift)
        stream.idle(stream.integer(1, 12))
    for index in range(480):
        if index % 23 == 0:
            enable, shift = stream.random_config()
        stream.add(1, enable=enable, shift=shift)
        stream.cycles[-1]["sustained"] = True
    return stream


def corners():
    stream = Stream(2)
    stream.reset(1)
    re_values = (-256, -255, -1, 0, 1, 254, 255)
    im_values = (-256, -1, 0, 255)
    for enable, shift in ((0, 0), (0, 15), (1, 0), (1, 15), (1, 1), (1, 7), (1, 14)):
        samples = [(re, im, intensity) for re in re_values for im in im_values for intensity in (0, 255)]
        order = stream.rng.permutation(len(samples))
        stream.samples([samples[i] for i in order], enable, shift)
        stream.idle(1)
    for enable, shift in ((1, 0), (1, 15)):
        samples = [(re, im, intensity) for re in re_values for im in (-256, 255) for intensity in (1, 254)]
        stream.samples(samples, enable, shift)
    stream.idle(2)

    for re in (-256, 255):
        for im in (-256, 0, 255):
            for intensity in (0, 255):
                for enable, shift in ((0, 0), (1, 0), (1, 15)):
                    stream.samples([(re, im, intensity)] * (LANES * 4), enable, shift)
                    stream.idle(1)

    for enable in (0, 1):
        for first, second in ((255, -256), (-256, 255)):
            for phase in range(LANES):
                samples = [(first, 0, 0)] * (3 * LANES + phase) + [(second, 0, 0)] * (3 * LANES - phase)
                stream.samples(samples, enable, 15)
            stream.idle(3)
        stream.samples([(255, -256, 255)] * (3 * LANES) + [(-256, 255, 0)] * (3 * LANES), enable, 0)
        stream.idle(2)

    for intensity in (255, 254, 0):
        samples = [(sign * re, im, intensity) for re in range(200, 216) for sign in (1, -1) for im in (0, 8)]
        stream.samples(samples, 1, 0)
        stream.idle(1)
    stream.samples([(-256, -256, 0), (255, -256, 0), (-256, 255, 0), (255, 255, 0)] * LANES, 1, 0)
    stream.idle(2)
    return stream


def tone_samples(frequency, count, sign, amplitude=64, carrier=128):
    n = numpy.arange(count)
    re = numpy.round(carrier + amplitude * numpy.cos(2 * numpy.pi * frequency * n)).astype(int)
    im = numpy.round(sign * amplitude * numpy.sin(2 * numpy.pi * frequency * n)).astype(int)
    intensity = numpy.clip(numpy.round((re * re + im * im) / 256), 0, 255).astype(int)
    return [(int(a), int(b), int(c)) for a, b, c in zip(re, im, intensity)]


def tone():
    stream = Stream(3)
    stream.reset(1)
    measure = {}
    length = 160
    skip = 16
    frequency = 1 / TONE_PERIOD
    for sign, flag in ((+1, 2), (-1, 1)):
        start = len(stream.cycles)
        stream.samples(tone_samples(frequency, length * LANES, sign), 0, stream.integer(0, 15))
        for cycle in range(start + skip, start + length - skip):
            measure[cycle + OFFSET] = flag
        stream.idle(4)

    stream.samples([(128, 0, 64)] * (LANES * 40), 1, 3)
    stream.idle(2)
    stream.samples([(128, 0, 64)] * (LANES * 40), 0, 0)
    stream.idle(3)

    for frequency in (0.05, 0.2, 0.3, 0.45):
        for sign in (+1, -1):
            stream.samples(tone_samples(frequency, 48 * LANES, sign), 1, stream.integer(0, 4))
            stream.idle(2)
    stream.samples(tone_samples(0.15, 64 * LANES, -1, amplitude=100, carrier=120), 1, 0)
    stream.idle(2)
    return stream, measure


def config():
    stream = Stream(4)
    stream.reset(1)

    for _ in range(3):
        for _ in range(40):
            stream.add(1)
        stream.idle(1)

    for shift in range(16):
        stream.add(1, enable=1, shift=shift)
    for shift in reversed(range(16)):
        stream.add(1, enable=shift % 2, shift=shift)
    stream.idle(2)

    for change in (1, 17, 30):
        stream.block(change, 1, 3)
        stream.block(40 - change, 1, 4)
        stream.idle(1)
        stream.block(change, 1, 9)
        stream.block(40 - change, 0, 9)
        stream.idle(1)
        stream.block(change, 0, 5)
        stream.block(40 - change, 1, 5)
        stream.idle(2)

    for _ in range(2):
        corners = [(-256, -256, 0), (255, -256, 0), (-256, 255, 0), (255, 255, 0)]
        extreme = [corners[lane % len(corners)] for lane in range(LANES)]
        for shift in range(16):
            stream.add(1, extreme, 1, shift)
            stream.add(1, extreme, 1, 15 - shift)
        stream.idle(1)

    for enable, shift in ((1, 6), (0, 6), (1, 0)):
        stream.add(0, enable=1 - enable, shift=15 - shift)
        stream.block(6, enable, shift)
        stream.add(0, enable=1 - enable, shift=15 - shift)
        stream.idle(1)
    return stream


def gaps():
    stream = Stream(5)
    stream.reset(1)

    for enable in (1, 0):
        stream.block(6, enable)
        for gap in range(1, 7):
            stream.idle(gap)
            stream.block(stream.integer(3, 8), enable)
        stream.idle(3)

    for gap in range(1, 7):
        for _ in range(3):
            stream.block(1)
            stream.idle(gap)
    for gap in range(1, 7):
        stream.block(2)
        stream.idle(gap)
        stream.block(1)
        stream.idle(gap)
    stream.idle(4)

    for _ in range(12):
        stream.block(1, 1)
        stream.idle(1)
    for _ in range(60):
        stream.add(stream.integer(0, 1), enable=1)
    stream.idle(2)
    return stream


def reset():
    stream = Stream(6)
    stream.reset(1, valid=1)
    stream.block(30)
    stream.reset(1, valid=1)
    stream.block(30)
    stream.reset(2, valid=1)
    stream.block(20)
    stream.idle(3)
    stream.reset(3)
    stream.idle(2)
    stream.block(20)

    for delay in range(OFFSET + 3):
        stream.idle(delay)
        stream.reset(1)
        stream.block(12)
    stream.idle(2)
    stream.reset(9)
    stream.block(16)
    stream.idle(1)

    for settle in (0, 3):
        stream.block(10)
        for _ in range(24):
            stream.add(stream.integer(0, 1), scan=True)
        stream.idle(settle)
        stream.reset(1, valid=1)
        stream.block(24)
        stream.idle(2)
    return stream


def updates(re, im, intensity, enable, shift):
    product = (re * re + im * im - intensity * 256) * re
    if not enable:
        return re * 64, product
    return re * 64 - ((product + (1 << (9 + shift))) >> (10 + shift)), product


def candidates(rng, count):
    re = rng.integers(-256, 256, count)
    im = numpy.where(rng.random(count) < 0.5, rng.integers(-256, 256, count), rng.integers(-24, 25, count))
    intensity = rng.integers(0, 256, count)
    return re, im, intensity


def rounding():
    stream = Stream(7)
    stream.reset(1)
    rng = stream.rng

    # exact ties of the update, each placed at a tie of re_out so that one LSB of re' shows
    for shift in range(6):
        found = []
        for _ in range(4):
            re, im, intensity = candidates(rng, 1 << 20)
            value, product = updates(re, im, intensity, 1, shift)
            tie = (product % (1 << (10 + shift))) == (1 << (9 + shift))
            visible = numpy.isin(value % 64, (31, 32))
            for index in numpy.flatnonzero(tie & visible)[:32 - len(found)]:
                found.append((int(re[index]), int(im[index]), int(intensity[index])))
            if len(found) >= 32:
                break
        stream.samples(found, 1, shift)
        stream.idle(1)

    # re_out ties with the filter sum of five samples back at its own tie
    taps = model.HILBERT
    updated = []
    for _ in range(320):
        enable, shift = (1, stream.integer(0, 5)) if rng.random() < 0.9 else (0, stream.integer(0, 15))
        samples = []
        for _ in range(LANES):
            re, im, intensity = candidates(rng, 8192)
            value, _ = updates(re, im, intensity, enable, shift)
            score = numpy.zeros(len(value), dtype=numpy.int64)
            if enable:
                score += numpy.where(numpy.abs(value % 64 - 32) <= 2, 0, 1 << 20)
            target = len(updated) - 5
            if target >= 0:
                partial = 0
                for offset, coeff in taps.items():
                    if target - offset >= 0:
                        partial += coeff * updated[target - offset]
                    if offset < 5:
                        partial -= coeff * updated[target + offset]
                total = partial - taps[5] * value
                score += numpy.abs(total % (1 << 16) - (1 << 15))
            index = int(numpy.argmin(score))
            samples.append((int(re[index]), int(im[index]), int(intensity[index])))
            updated.append(int(value[index]))
        stream.add(1, samples, enable, shift)
    stream.idle(2)
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/tile")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    write(folder / "workload.hex", workload())
    write(folder / "corners.hex", corners())
    stream, measure = tone()
    write(folder / "tone.hex", stream, measure)
    write(folder / "config.hex", config())
    write(folder / "gaps.hex", gaps())
    write(folder / "reset.hex", reset())
    write(folder / "rounding.hex", rounding())


if __name__ == "__main__":
    main()
