#!/usr/bin/env python3
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fre_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases", "top")
COMMAND = "python3 model/gen_top_cases.py"

LANES = model.LANES
STAGES = model.STAGES
LATENCY = model.TOP_LATENCY - 1
# a sample reaches 5 samples further at each stage, 60 samples in all
REACH = (5 * STAGES + LANES - 1) // LANES + 1
SPAN = model.TILE_LATENCY * (STAGES - 1)

# hex digits of a stimulus line (valid and intensities) and of an expected line (valid, re, im)
STIMULUS_DIGITS = (8 * LANES + 1 + 3) // 4
EXPECTED_DIGITS = (18 * LANES + 1 + 3) // 4

# step kinds, as read by tb/fre_top_tb.sv
APPLY = 1
APPLY_BUSY = 2
APPLY_FABRIC_RESET = 3
APPLY_CORE_RESET = 4
CORE_RESET = 5
FABRIC_RESET = 6
CORE_RESET_APPLY = 7
REGISTERS = 8
RESULT_READS = 9
WINDOW_LOW = 10
FABRIC_CLOCK_PAUSE = 11
END = 255

# candidate kinds
LOAD = 1
NONE = 2
ACCEPT_FROM = 3

# record kinds of the plan file
HEADER = 1
STEP = 2
EVENT = 3
CANDIDATE = 4
FIGURES = 5

# first traffic comes well after the power-up reset released at this edge
POWER_UP_RELEASE = 30


class Config:
    def __init__(self, enables, shifts, monitor=0, window=1024):
        self.enables = [int(value) for value in enables]
        self.shifts = [int(value) for value in shifts]
        self.monitor = int(monitor)
        self.window = int(window)

    def word(self):
        enables = sum(bit << stage for stage, bit in enumerate(self.enables))
        shift_lo = sum(self.shifts[stage] << (4 * stage) for stage in range(8))
        shift_hi = sum(self.shifts[stage] << (4 * (stage - 8)) for stage in range(8, STAGES))
        return (enables << 65) | (shift_hi << 49) | (shift_lo << 17) | (self.monitor << 16) | self.window

    def load(self, edge):
        return (edge, list(self.enables), list(self.shifts))

    def datapath(self):
        return (tuple(self.enables), tuple(self.shifts))


RESET_CONFIG = Config([0] * STAGES, [0] * STAGES, 0, 1024)


def random_config(rng, monitor=0, window=1024):
    return Config(rng.integers(0, 2, STAGES), rng.integers(0, 16, STAGES), monitor, window)


def field_intensity(rng, count):
    tones = 40
    frequency = rng.uniform(0.06, 0.44, tones)
    phase = rng.uniform(0, 2 * numpy.pi, tones)
    amplitude = rng.uniform(0.2, 1.0, tones)
    n = numpy.arange(count)
    signal = (amplitude * numpy.exp(1j * (2 * numpy.pi * numpy.outer(n, frequency) + phase))).sum(axis=1)
    signal = signal / signal.std() * 2.5
    return numpy.clip(numpy.round(numpy.abs(8 + signal) ** 2), 0, 255).astype(int)


def intensities(rng, kind, count):
    if kind == "field":
        return field_intensity(rng, count)
    if kind == "random":
        return rng.integers(0, 256, count)
    if kind == "extreme":
        return rng.choice([0, 1, 2, 127, 128, 253, 254, 255], count)
    if kind == "bright":
        return rng.integers(200, 256, count)
    raise ValueError(kind)


class Scenario:
    def __init__(self, name, length, seed):
        self.name = name
        self.length = length
        self.rng = numpy.random.default_rng(seed)
        self.valid = numpy.zeros(length, dtype=int)
        # data of cycles that are not valid is noise, which the macro must ignore
        self.data = self.rng.integers(0, 256, (length, LANES))
        self.steps = []
        self.loads = []
        self.resets = [(0, POWER_UP_RELEASE)]
        self.events = []
        self.quiet = []
        self.sustain = (0, 0)
        self.background = 0
        self.end = 0

    def block(self, start, count, kind="field"):
        assert start + count <= self.length
        values = intensities(self.rng, kind, count * LANES).reshape(count, LANES)
        self.valid[start:start + count] = 1
        self.data[start:start + count] = values

    def step(self, kind, cycle, arg=0, arg2=0, config=RESET_CONFIG):
        assert not self.steps or cycle > self.steps[-1]["cycle"], (self.name, cycle)
        self.steps.append({"kind": kind, "cycle": cycle, "arg": arg, "arg2": arg2, "config": config})
        return len(self.steps) - 1

    def add_event(self, step, candidates, low, high):
        self.events.append({"step": step, "candidates": candidates, "low": low, "high": high})

    # a transfer requested from the bus after edge `first` and no later than edge `last`
    def load_candidates(self, first, last, config):
        return [{"kind": LOAD, "value": edge, "loads": [config.load(edge)], "drop": []}
                for edge in range(first + 2, last + 8)]

    def apply(self, cycle, config, skip_write=False):
        index = self.step(APPLY, cycle, int(skip_write), 0, config)
        candidates = self.load_candidates(cycle + 2, cycle + 9, config)
        self.add_event(index, candidates, candidates[0]["value"], candidates[-1]["value"])
        return index

    # stretch: clk stops for 6 ns after the request, so the core loads after the refused APPLY
    def apply_busy(self, cycle, config, stretch=True):
        index = self.step(APPLY_BUSY, cycle, int(stretch), 0, config)
        candidates = self.load_candidates(cycle + 2, cycle + 9, config)
        self.add_event(index, candidates, candidates[0]["value"], candidates[-1]["value"])

    def apply_fabric_reset(self, cycle, config, delay, length=4):
        index = self.step(APPLY_FABRIC_RESET, cycle, delay, length, config)
        loads = self.load_candidates(cycle + 2, cycle + 9, config)
        candidates = [{"kind": NONE, "value": 0, "loads": [], "drop": []}] + loads
        self.add_event(index, candidates, loads[0]["value"], loads[-1]["value"])

    def apply_core_reset(self, cycle, config, offset_ps, length_ns=20):
        # the reset falls at a time the bench takes from the request, so no traffic may be near
        self.step(APPLY_CORE_RESET, cycle, offset_ps // 10, length_ns, config)
        self.quiet.append((cycle - SPAN - REACH - 10, cycle + 80))
        self.loads.append(RESET_CONFIG.load(cycle + 60))

    def core_reset(self, cycle, length, fabric_length=0):
        index = self.step(CORE_RESET, cycle, length, fabric_length)
        self.resets.append((cycle, cycle + length))
        self.loads.append(RESET_CONFIG.load(cycle + 1))
        release = cycle + length
        candidates = [{"kind": ACCEPT_FROM, "value": release + 4, "loads": [], "drop": []},
                      {"kind": ACCEPT_FROM, "value": release + 5, "loads": [], "drop": [release + 4]}]
        self.add_event(index, candidates, release + 4, release + 5)

    def fabric_reset(self, cycle, length, first_access=0):
        index = self.step(FABRIC_RESET, cycle, length, first_access)
        if first_access == 1:
            # the first access applies the shadows, which hold their reset values
            earliest = cycle + (length + 2) * 5 // 2
            candidates = self.load_candidates(earliest - 2, earliest + 6, RESET_CONFIG)
            self.add_event(index, candidates, candidates[0]["value"], candidates[-1]["value"])

    def core_reset_apply(self, cycle, length, config, latest=80):
        self.step(CORE_RESET_APPLY, cycle, length, latest, config)
        self.resets.append((cycle, cycle + length))
        self.loads.append(RESET_CONFIG.load(cycle + 1))
        self.loads.append(config.load(cycle + length + latest // 2))
        self.quiet.append((cycle + length - SPAN - REACH, cycle + length + latest + 10))

    # expected outputs

    def timeline(self, choice):
        loads = list(self.loads)
        drop = set()
        for fall, release in self.resets:
            drop.update(range(fall + 2, release + 4))
        for number, event in enumerate(self.events):
            candidate = event["candidates"][choice.get(number, 0)]
            loads += candidate["loads"]
            drop.update(candidate["drop"])
        loads.sort(key=lambda load: load[0])
        return [(None, list(RESET_CONFIG.enables), list(RESET_CONFIG.shifts))] + loads, drop

    def effective_valid(self, drop):
        valid = self.valid.copy()
        for cycle in drop:
            if cycle < self.length:
                valid[cycle] = 0
        return valid

    # expected words at the output edges of the input edges low to high - 1
    def outputs(self, loads, drop, low, high):
        low = max(low, 0)
        high = min(high, self.length)
        valid = self.effective_valid(drop)
        configs = [row[low:high] for row in model.stage_configs(high, loads)]
        cycles = model.macro([int(value) for value in valid[low:high]],
                             [[int(value) for value in self.data[cycle]] for cycle in range(low, high)], configs)
        words = {}
        for index, cycle in enumerate(cycles):
            words[low + index + LATENCY] = word(cycle)
        for fall, _ in self.resets:
            for edge in range(fall + 2, fall + 2 + LATENCY):
                if edge in words:
                    words[edge] = 0
        return words

    def visible(self, drop):
        valid = self.effective_valid(drop)
        for fall, _ in self.resets:
            valid[max(fall + 2 - LATENCY, 0):fall + 2] = 0
        return valid

    def check_quiet(self, valid):
        for low, high in self.quiet:
            busy = numpy.nonzero(valid[max(low, 0):high])[0]
            assert len(busy) == 0, f"{self.name}: traffic at {low + busy[0]} near a transfer of unknown time"

    def event_window(self, number):
        event = self.events[number]
        if event["candidates"][0]["kind"] == ACCEPT_FROM:
            return event["low"] - 2 * REACH, event["high"] + 2 * REACH
        low = event["low"] - SPAN - 2 * REACH
        high = event["high"] + 5 + 2 * REACH
        if any(candidate["kind"] == NONE for candidate in event["candidates"]):
            # old and new differ until the next transfer, which must find no traffic in flight
            later = [step["cycle"] for step in self.steps if step["cycle"] > self.steps[event["step"]]["cycle"]
                     and step["kind"] in (APPLY, APPLY_BUSY, APPLY_FABRIC_RESET, APPLY_CORE_RESET, CORE_RESET,
                                          CORE_RESET_APPLY)]
            high = later[0] + 4 - SPAN if later else self.length
        return low, high

    def compute(self):
        loads, drop = self.timeline({})
        self.windows = [self.event_window(number) for number in range(len(self.events))]
        for number, event in enumerate(self.events):
            if any(candidate["kind"] == NONE for candidate in event["candidates"]):
                self.quiet.append((self.windows[number][1] - 2 * REACH, self.windows[number][1] + SPAN + 2 * REACH + 10))
        self.check_quiet(self.visible(drop))
        base = self.outputs(loads, drop, 0, self.length)
        self.base = [base.get(edge, 0) for edge in range(self.length + LATENCY)]
        # each event's candidates are computed with the others at their first, so no traffic may depend on two
        visible = self.visible(drop)
        for first in range(len(self.events)):
            for second in range(first + 1, len(self.events)):
                low = max(self.windows[first][0], self.windows[second][0]) + REACH
                high = min(self.windows[first][1], self.windows[second][1]) - REACH
                assert high <= low or not visible[low:high].any(), \
                    f"{self.name}: events at steps {self.events[first]['step']} and {self.events[second]['step']} overlap"
        with ProcessPoolExecutor(max_workers=4) as pool:
            results = list(pool.map(event_outputs, [(self, number) for number in range(len(self.events))]))
        self.regions = []
        for number, (low, high, blocks) in enumerate(results):
            if low is not None:
                self.regions.append((low, high, number, blocks))
        self.regions.sort()

    def write(self):
        os.makedirs(OUTPUT, exist_ok=True)
        with open(os.path.join(OUTPUT, f"{self.name}.stimulus.hex"), "w") as stimulus:
            stimulus.write(f"// generated by {COMMAND}: valid and {LANES} intensities for each clk edge\n")
            for cycle in range(self.length):
                value = int(self.valid[cycle]) << (8 * LANES)
                for lane in range(LANES):
                    value |= int(self.data[cycle][lane]) << (8 * lane)
                stimulus.write(f"{value:0{STIMULUS_DIGITS}x}\n")
        expected = list(self.base)
        records = []
        candidates = []
        for low, high, number, blocks in self.regions:
            event = self.events[number]
            first = len(candidates)
            for candidate, block in zip(event["candidates"], blocks):
                candidates.append((candidate, len(expected)))
                expected += block
            records.append((EVENT, (low << 112) | (high << 80) | (event["step"] << 64) | (first << 48)
                            | (len(event["candidates"]) << 32)))
        with open(os.path.join(OUTPUT, f"{self.name}.expected.hex"), "w") as output:
            output.write(f"// generated by {COMMAND}: valid, real and imaginary parts for each output edge\n")
            for value in expected:
                output.write(f"{value:0{EXPECTED_DIGITS}x}\n")
        plan = [(HEADER, (self.length << 112) | (len(self.base) << 80) | (self.end << 48) | (len(self.steps) << 32)
                 | (len(records) << 16) | len(candidates)),
                (FIGURES, (self.sustain[0] << 112) | (self.sustain[1] << 80) | (self.background << 72))]
        for step in self.steps:
            plan.append((STEP, (step["kind"] << 144) | (step["cycle"] << 112) | (step["arg"] << 96)
                         | (step["arg2"] << 80) | step["config"].word()))
        plan += records
        for candidate, offset in candidates:
            plan.append((CANDIDATE, (candidate["kind"] << 144) | (candidate["value"] << 112) | (offset << 80)))
        with open(os.path.join(OUTPUT, f"{self.name}.plan.hex"), "w") as output:
            output.write(f"// generated by {COMMAND}: header, steps, events and candidates\n")
            for kind, value in plan:
                output.write(f"{(kind << 152) | value:040x}\n")


def word(cycle):
    if not cycle["valid"]:
        return 0
    real = sum((value & 0x1FF) << (9 * lane) for lane, value in enumerate(cycle["re"]))
    imaginary = sum((value & 0x1FF) << (9 * lane) for lane, value in enumerate(cycle["im"]))
    return (1 << (18 * LANES)) | (real << (9 * LANES)) | imaginary


# the output edges where the candidates of one event differ, and each candidate's words there
def event_outputs(arguments):
    scenario, number = arguments
    event = scenario.events[number]
    low, high = scenario.windows[number]
    words = []
    for index in range(len(event["candidates"])):
        loads, drop = scenario.timeline({number: index})
        words.append(scenario.outputs(loads, drop, low - REACH, high + REACH))
    edges = sorted(edge for edge in words[0] if low + LATENCY <= edge < high + LATENCY)
    for edge in edges:
        assert words[0][edge] == scenario.base[edge], f"{scenario.name}: window of event {number} is too narrow"
    differing = [edge for edge in edges if len({candidate[edge] for candidate in words}) > 1]
    if not differing:
        return None, None, []
    first, last = differing[0], differing[-1]
    assert low + LATENCY + REACH <= first and last < high + LATENCY - REACH, f"{scenario.name}: event {number}"
    return first, last, [[candidate[edge] for edge in range(first, last + 1)] for candidate in words]


# scenarios

def workload():
    scenario = Scenario("workload", 8300, 1)
    first = Config([1] * STAGES, [0, 1, 1, 1, 2, 2, 2, 2, 1, 1, 2, 2], 1, 256)
    scenario.apply(110, first)
    scenario.block(200, 600, "field")
    scenario.block(817, 1600, "field")
    scenario.sustain = (817, 817 + 1600 - 1)
    scenario.background = 1
    scenario.block(2423, 700, "field")
    second = Config([1] * 4 + [0] + [1] * 7, [0, 1, 3, 1, 2, 2, 5, 2, 1, 15, 2, 3], 1, 200)
    scenario.apply_busy(2700, second)
    scenario.block(3163, 900, "random")
    scenario.block(4066, 250, "extreme")
    scenario.block(4319, 200, "bright")
    scenario.block(4530, 3500, "random")
    # at shift 0 the update keeps the most product bits
    scenario.apply_busy(5200, Config([1] * STAGES, [0] * STAGES, 1, 256))
    scenario.end = 8030 + LATENCY + 20
    scenario.step(END, scenario.end)
    return scenario


def registers():
    scenario = Scenario("ahb", 400, 2)
    scenario.step(REGISTERS, 60)
    scenario.end = 300
    scenario.step(END, scenario.end)
    return scenario


def collisions():
    scenario = Scenario("collisions", 7600, 3)
    rng = scenario.rng
    first = random_config(rng)
    scenario.apply(110, first)
    scenario.block(140, 40, "random")

    busy = random_config(rng)
    scenario.apply_busy(380, busy)
    scenario.block(440, 40, "random")

    # the shadows written during the transfer reach the core with the next APPLY
    inverted = Config([1 - bit for bit in busy.enables], [15 - shift for shift in busy.shifts], 0, 1024)
    scenario.apply(700, inverted, skip_write=True)
    scenario.block(760, 40, "random")

    cycle = 1020
    for delay in range(7):
        old = random_config(rng)
        new = random_config(rng)
        while new.datapath() == old.datapath():
            new = random_config(rng)
        scenario.apply(cycle, old)
        scenario.apply_fabric_reset(cycle + 100, new, delay, 4 + delay % 2)
        scenario.block(cycle + 125, 24, "random")
        cycle += 320

    for case in range(8):
        new = random_config(rng)
        new.enables[case % STAGES] = 1
        scenario.apply_core_reset(cycle, new, 300 + 2000 * case)
        scenario.block(cycle + 80, 30, "random")
        cycle += 290

    scenario.end = cycle + LATENCY
    scenario.step(END, scenario.end)
    assert scenario.end < scenario.length
    return scenario


def core_reset():
    scenario = Scenario("core_reset", 1700, 4)
    rng = scenario.rng
    scenario.apply(110, random_config(rng))
    scenario.block(140, 40, "random")
    scenario.block(410, 90, "random")
    scenario.core_reset_apply(400, 120, random_config(rng))
    scenario.block(700, 60, "random")
    scenario.block(1050, 10, "random")
    scenario.core_reset_apply(1050, 20, Config([1] * STAGES, [0] * STAGES))
    scenario.block(1250, 60, "field")
    scenario.end = 1310 + LATENCY + 20
    scenario.step(END, scenario.end)
    return scenario


def resets():
    scenario = Scenario("resets", 3000, 5)
    full = Config([1] * STAGES, [1, 2, 1, 3, 1, 2, 1, 2, 1, 2, 3, 1], 1, 128)
    scenario.apply(110, full)
    scenario.block(150, 700, "field")
    scenario.block(858, 600, "field")
    scenario.block(1461, 1300, "field")
    scenario.core_reset(500, 20)
    scenario.apply(700, full)
    scenario.fabric_reset(1000, 4, 0)
    scenario.fabric_reset(1150, 11, 1)
    scenario.apply(1400, full)
    scenario.core_reset(1600, 20, 4)
    scenario.apply(1800, full)
    scenario.core_reset(2050, 47, 13)
    scenario.core_reset(2300, 33)
    scenario.apply(2550, full)
    scenario.end = 2761 + LATENCY + 20
    scenario.step(END, scenario.end)
    return scenario


def monitor():
    scenario = Scenario("monitor", 11000, 6)
    datapath = ([1] * STAGES, [2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1])
    scenario.apply(110, Config(*datapath, 1, 300))
    start = 150
    for length, gap in ((403, 37), (250, 29), (512, 3), (1000, 41), (300, 20), (400, 60), (200, 5)) + ((900, 23),) * 8:
        scenario.block(start, length, "field" if start < 4000 else ("random", "extreme", "bright")[start % 3])
        start += length + gap
    scenario.apply(800, Config(*datapath, 1, 16))
    scenario.step(RESULT_READS, 1100, 120)
    scenario.apply(1400, Config(*datapath, 0, 16))
    scenario.apply(2000, Config(*datapath, 1, 100))
    scenario.step(WINDOW_LOW, 2250)
    scenario.apply(2480, Config(*datapath, 1, 16), skip_write=True)
    # hclk stops for 1.5 us and then 6 us, so OVERRUNS counts past 64 and then saturates
    scenario.step(FABRIC_CLOCK_PAUSE, 2700, 150)
    # with every stage off the residuals are large, which reaches the top bits of the squares
    scenario.apply(4400, Config([0] * STAGES, [0] * STAGES, 1, 16))
    scenario.step(FABRIC_CLOCK_PAUSE, 4600, 600)
    scenario.end = start + LATENCY + 40
    scenario.step(END, scenario.end)
    return scenario


def midblock():
    scenario = Scenario("midblock", 2600, 7)
    rng = scenario.rng
    # tile 0 sees the exact initial estimate, so its enable shows only at shift 0
    configs = [Config([1] * STAGES, [0] + [1] * (STAGES - 1))]
    scenario.apply(110, configs[0])
    scenario.block(150, 600, "field")
    scenario.block(750, 400, "random")
    scenario.block(1153, 1200, "random")

    changed = Config(configs[0].enables, configs[0].shifts[:11] + [6])
    only_first = Config([0] + configs[0].enables[1:], changed.shifts)
    turn = Config(only_first.enables[:5] + [0, 0] + only_first.enables[7:],
                  only_first.shifts[:5] + [9, 4] + only_first.shifts[7:])
    sequence = [random_config(rng), changed, only_first, turn, RESET_CONFIG,
                Config([1] * STAGES, [0] * STAGES), random_config(rng)]
    # a shadow write lands in every transfer, which must carry the values of its own APPLY
    cycle = 430
    for config in sequence:
        scenario.apply_busy(cycle, config)
        cycle += 260
    scenario.end = 2353 + LATENCY + 20
    scenario.step(END, scenario.end)
    return scenario


def main():
    for build in (workload, registers, collisions, core_reset, resets, monitor, midblock):
        scenario = build()
        scenario.compute()
        scenario.write()
        print(f"{scenario.name}: {scenario.length} cycles, {len(scenario.steps)} steps, "
              f"{len(scenario.regions)} checked events")
    with open(os.path.join(OUTPUT, "README"), "w") as readme:
        readme.write(f"Every file in this folder is generated by '{COMMAND}', run from the project root.\n"
                     "Each run of tb/fre_top_tb.sv reads NAME.plan.hex, NAME.stimulus.hex and NAME.expected.hex,\n"
                     "where NAME is the run's +test plusarg.\n")


if __name__ == "__main__":
    main()
