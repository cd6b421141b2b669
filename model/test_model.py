import math
import sys

import numpy

import fre_model as model

RIPPLE = 0.103


def disabled_tile(re, im, intensity):
    count = len(re) // model.LANES
    cycles = []
    for cycle in range(count):
        lanes = range(cycle * model.LANES, (cycle + 1) * model.LANES)
        cycles.append({"valid": 1, "enable": 0, "shift": 0,
                       "re": [re[n] for n in lanes],
                       "im": [im[n] for n in lanes],
                       "intensity": [intensity[n] for n in lanes]})
    out = model.tile(cycles)
    out_re = [value for cycle in out for value in cycle["re"]]
    out_im = [value for cycle in out for value in cycle["im"]]
    return numpy.array(out_re, dtype=float), numpy.array(out_im, dtype=float)


def tone(frequency, count, sign):
    n = numpy.arange(count)
    re = numpy.round(8 * 16 + 64 * numpy.cos(2 * numpy.pi * frequency * n)).astype(int)
    im = numpy.round(sign * 64 * numpy.sin(2 * numpy.pi * frequency * n)).astype(int)
    return list(re), list(im)


def sidebands(re, im, frequency):
    n = numpy.arange(len(re))
    field = re + 1j * im
    upper = abs(numpy.mean(field * numpy.exp(-2j * numpy.pi * frequency * n)))
    lower = abs(numpy.mean(field * numpy.exp(2j * numpy.pi * frequency * n)))
    return upper, lower


def test_upper_sideband_passes():
    worst = 0.0
    for frequency in (0.05, 0.1, 0.2, 0.25, 0.3, 0.4, 0.45):
        re, im = tone(frequency, 4096, +1)
        out_re, out_im = disabled_tile(re, im, [0] * len(re))
        upper, lower = sidebands(out_re[64:-64], out_im[64:-64], frequency)
        gain = upper / 64
        worst = max(worst, abs(gain - 1))
        print(f"  upper tone at {frequency:.2f} fs: gain {gain:.4f}, image {lower / 64:.4f}")
    print(f"FIGURE usb_passband_deviation {worst:.4f}")
    assert worst <= RIPPLE / 2 + 0.01


def test_lower_sideband_removed():
    worst = 0.0
    for frequency in (0.05, 0.1, 0.2, 0.3, 0.4, 0.45):
        re, im = tone(frequency, 4096, -1)
        out_re, out_im = disabled_tile(re, im, [0] * len(re))
        upper, lower = sidebands(out_re[64:-64], out_im[64:-64], frequency)
        worst = max(worst, lower / 64)
        print(f"  lower tone at {frequency:.2f} fs: lower left {lower / 64:.4f}, upper image {upper / 64:.4f}")
    print(f"FIGURE lsb_residual {worst:.4f}")
    assert worst <= RIPPLE / 2 + 0.01


def test_carrier_passes():
    count = 256
    re = [128] * count
    out_re, out_im = disabled_tile(re, [0] * count, [64] * count)
    middle = slice(16, -16)
    assert numpy.all(out_re[middle] == 128)
    assert numpy.all(out_im[middle] == 0)


def synthetic_field(count, seed):
    rng = numpy.random.default_rng(seed)
    tones = 40
    frequency = rng.uniform(0.06, 0.44, tones)
    phase = rng.uniform(0, 2 * numpy.pi, tones)
    amplitude = rng.uniform(0.2, 1.0, tones)
    n = numpy.arange(count)
    signal = (amplitude * numpy.exp(1j * (2 * numpy.pi * numpy.outer(n, frequency) + phase))).sum(axis=1)
    signal = signal / signal.std() * 2.5
    return 8 + signal


def test_intensity_error_falls():
    count_cycles = 1024
    field = synthetic_field(count_cycles * model.LANES, 1)
    intensity = numpy.clip(numpy.round(numpy.abs(field) ** 2), 0, 255).astype(int)
    samples = [list(intensity[c * model.LANES:(c + 1) * model.LANES]) for c in range(count_cycles)]
    table = model.sqrt_table()
    cycles = [{"valid": 1, "re": [table[v] for v in s], "im": [0] * model.LANES, "intensity": s} for s in samples]
    errors = []
    inner = slice(64, -64)

    def residual(cycles):
        terms = [model.monitor_term(cycle) for cycle in cycles[inner]]
        return sum(terms) / (len(terms) * model.LANES) / 2 ** 16

    errors.append(residual(cycles))
    for stage in range(model.STAGES):
        for cycle in cycles:
            cycle["enable"] = 1
            cycle["shift"] = 1
        cycles = model.tile(cycles)
        errors.append(residual(cycles))
    print("  mean squared intensity error by stage: " + ", ".join(f"{value:.2f}" for value in errors))
    # the unprojected initial estimate matches the intensity by construction, so the
    # comparison starts at the first tile's projected output
    print(f"FIGURE intensity_error_ratio {errors[-1] / errors[1]:.4f}")
    assert errors[-1] < 0.1 * errors[1]
    assert all(errors[k + 1] < errors[k] for k in range(1, model.STAGES))


def test_update_range():
    worst = 0
    for intensity in (0, 64, 128, 192, 255):
        for re in range(-256, 256):
            for im in (-256, -128, 0, 127, 255):
                value = model.update(re, im, intensity, 1, 0)
                worst = max(worst, abs(value))
    print(f"FIGURE update_magnitude_max {worst / 1024:.3f}")
    assert worst < 2 ** 15
    assert worst <= math.ceil(17.4 * 1024)


def test_initial_estimate():
    for intensity in range(256):
        expected = min(255, math.floor(16 * math.sqrt(intensity) + 0.5))
        assert model.initial_estimate(intensity) == expected, intensity


def test_latency():
    assert model.TOP_LATENCY == 147
    assert model.TILE_LATENCY <= 14
    assert model.TOP_LATENCY <= 180


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
