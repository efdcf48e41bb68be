#!/usr/bin/env python3
# Mondego-ACS scenario generator

import argparse
import math
import os
import random
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acs_model as acs

SAMPLE_RATE = 520e3
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TWO_MACS_DIR = os.path.join(CASES_DIR, "two_macs")

PASSBAND_GAIN = 0.9
OFFSET_SHIFT_HZ = (0.0, -10e3, 10e3, 0.0)
OFFSET_ATTENUATION_DB = (60.0, 60.0, 60.0, 40.0)


# Filter design

def passband_half_width(bandwidth):
    return (60e3 + bandwidth * 120e3 / 7) / 2


def kaiser_beta(attenuation):
    if attenuation > 50:
        return 0.1102 * (attenuation - 8.7)
    return 0.5842 * (attenuation - 21) ** 0.4 + 0.07886 * (attenuation - 21)


def minimum_phase(taps, size=1 << 14, floor=1e-6):
    """Return the minimum-phase filter with the magnitude response of taps (folded real cepstrum)."""
    magnitude = np.maximum(np.abs(np.fft.fft(taps, size)), floor)
    cepstrum = np.fft.ifft(np.log(magnitude))
    folded = np.zeros(size, dtype=complex)
    folded[0] = cepstrum[0]
    folded[1:size // 2] = 2 * cepstrum[1:size // 2]
    folded[size // 2] = cepstrum[size // 2]
    return np.fft.ifft(np.exp(np.fft.fft(folded)))[:len(taps)]


def design_filter(bandwidth, offset, filter_length=acs.TAPS):
    attenuation = OFFSET_ATTENUATION_DB[offset]
    transition = (attenuation - 7.95) * SAMPLE_RATE / (14.36 * (filter_length - 1))
    cutoff = (passband_half_width(bandwidth) + transition / 2) / SAMPLE_RATE

    # windowed sinc, then shift the centre
    position = np.arange(filter_length) - (filter_length - 1) / 2
    lowpass = 2 * cutoff * np.sinc(2 * cutoff * position) * np.kaiser(filter_length, kaiser_beta(attenuation))
    lowpass *= PASSBAND_GAIN / lowpass.sum()
    prototype = lowpass * np.exp(2j * np.pi * OFFSET_SHIFT_HZ[offset] / SAMPLE_RATE * position)

    # Convert to minimum phase. Linear-phase taps start with about 30 outputs of a few LSB after every
    # restart, and the deviation tracker reads their random angles as peaks of up to 250 kHz.
    taps = minimum_phase(prototype)

    # quantize to Q1.15
    real = np.clip(np.round(taps.real * 32768), -32768, 32767).astype(int)
    imag = np.clip(np.round(taps.imag * 32768), -32768, 32767).astype(int)
    return [(int(r), int(i)) for r, i in zip(real, imag)]


def design_filters(filter_length=acs.TAPS):
    return [design_filter(index >> 2, index & 3, filter_length) for index in range(acs.NUM_FILTERS)]


def band_edges(taps, level_db=-3.0):
    """Return the lowest and highest frequency (Hz) where the gain is within level_db of its peak."""
    coefficients = np.array([r + 1j * i for r, i in taps]) / 32768
    frequencies = np.linspace(-SAMPLE_RATE / 2, SAMPLE_RATE / 2, 2081)
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequencies / SAMPLE_RATE, np.arange(len(taps)))) @ coefficients)
    inside = frequencies[20 * np.log10(response / response.max()) >= level_db]
    return inside.min(), inside.max(), response.max()


# Test signals

def fm_carrier(length, amplitude, centre_hz, tone_hz, deviation_steps, start=0, ramp=16, phase=0.0):
    """Return complex samples of an FM carrier; deviation_steps lists (first sample, deviation in Hz)."""
    samples = []
    for n in range(length):
        deviation = 0.0
        for first, value in deviation_steps:
            if n >= first:
                deviation = value
        envelope = 0.0 if n < start else min(1.0, (n - start + 1) / ramp)
        samples.append(amplitude * envelope * complex(math.cos(phase), math.sin(phase)))
        frequency = centre_hz + deviation * math.sin(2 * math.pi * tone_hz * n / SAMPLE_RATE)
        phase = math.fmod(phase + 2 * math.pi * frequency / SAMPLE_RATE, 2 * math.pi)
    return samples


def path_signal(length, carriers, noise, seed):
    generator = random.Random(seed)
    total = [0j] * length
    for carrier in carriers:
        for n, value in enumerate(fm_carrier(length, **carrier)):
            total[n] += value
    samples = []
    for value in total:
        real = round(value.real + generator.gauss(0.0, noise))
        imag = round(value.imag + generator.gauss(0.0, noise))
        if not (-32768 <= real <= 32767 and -32768 <= imag <= 32767):
            raise ValueError("test signal clips: %r" % value)
        samples.append((real, imag))
    return samples


def wanted(amplitude, tone_hz, deviation_steps, phase=0.0):
    return dict(amplitude=amplitude, centre_hz=0.0, tone_hz=tone_hz, deviation_steps=deviation_steps, phase=phase)


def neighbour(amplitude, centre_hz, start=0, phase=1.0):
    return dict(amplitude=amplitude, centre_hz=centre_hz, tone_hz=3e3, deviation_steps=[(0, 40e3)],
                start=start, phase=phase)


SCENARIOS = {
    "full_load": dict(
        samples=200, paths=(0, 1, 2, 3), decimation=0, seed=11,
        signals=[
            [wanted(14000, 6.5e3, [(0, 70e3)])],
            [wanted(13000, 4e3, [(0, 22e3)]), neighbour(9000, 150e3)],
            [wanted(13000, 5e3, [(0, 40e3)], 0.5), neighbour(9000, -130e3)],
            [wanted(12000, 9e3, [(0, 50e3)], 2.0), neighbour(6500, 170e3), neighbour(6500, -165e3, phase=2.5)],
        ],
    ),
    "partial_load": dict(
        samples=320, paths=(0,), decimation=2, seed=23,
        signals=[
            [wanted(14000, 7e3, [(0, 45e3)]), neighbour(9000, 120e3)],
            [], [], [],
        ],
    ),
    "switching": dict(
        samples=320, paths=(0, 1, 2, 3), decimation=0, seed=37,
        signals=[
            [wanted(14000, 6.5e3, [(0, 20e3), (96, 60e3), (176, 20e3)])],
            [wanted(13000, 5e3, [(0, 30e3)]), neighbour(10000, 150e3, start=72)],
            [wanted(13000, 4e3, [(0, 30e3)], 0.7), neighbour(10000, -150e3, start=72)],
            [wanted(12000, 5.5e3, [(0, 30e3)], 1.4), neighbour(8000, 160e3, start=72),
             neighbour(8000, -140e3, start=72, phase=2.2)],
        ],
    ),
}

NOISE = 120.0


def delayed(scenario, samples):
    """Return a copy of scenario with every deviation step and neighbour start moved later."""
    signals = []
    for carriers in scenario["signals"]:
        moved = []
        for carrier in carriers:
            carrier = dict(carrier)
            carrier["deviation_steps"] = [(first + samples if first else 0, value)
                                          for first, value in carrier["deviation_steps"]]
            if carrier.get("start"):
                carrier["start"] += samples
            moved.append(carrier)
        signals.append(moved)
    return dict(scenario, signals=signals)


# A 128-tap filter fills 64 samples later than a 64-tap one, and the tracker starts only then, so the
# two-MAC switching scenario moves every event of the one-MAC scenario 64 samples later.
SWITCHING_DELAY = {64: 0, 128: 64}

TWO_MACS_SCENARIOS = {
    "full_load": SCENARIOS["full_load"],
    "partial_load": SCENARIOS["partial_load"],
    "switching": delayed(SCENARIOS["switching"], SWITCHING_DELAY[128]),
}


def scenario_set(filter_length):
    return TWO_MACS_SCENARIOS if filter_length == 128 else SCENARIOS


def scenario_names(filter_length):
    return tuple(scenario_set(filter_length))


def scenario_settings(scenario):
    return acs.Settings(decimation=scenario["decimation"])


def ctrl_value(scenario):
    enable = sum(1 << path for path in scenario["paths"])
    return (acs.DECAY_RESET << 8) | (scenario["decimation"] << 5) | (1 << 4) | enable


def scenario_inputs(scenario):
    inputs = []
    for path in range(acs.NUM_PATHS):
        if path in scenario["paths"]:
            seed = scenario["seed"] * 10 + path
            inputs.append(path_signal(scenario["samples"], scenario["signals"][path], NOISE, seed))
        else:
            inputs.append([])
    return inputs


# Scenario files

def expected_words(scenario, filters, inputs, filter_length=acs.TAPS):
    models, records = acs.run_block(filters, inputs, scenario["paths"], scenario_settings(scenario),
                                    filter_length=filter_length)
    length = scenario["samples"]
    out_words = [0] * (acs.NUM_PATHS * length)
    flt_words = [0] * (acs.NUM_PATHS * length)
    for path in scenario["paths"]:
        for n, record in enumerate(records[path]):
            out_words[4 * n + path] = acs.pack_pair(*record.output)
            flt_words[4 * n + path] = record.flt_word()
    regs_words = []
    for path in range(acs.NUM_PATHS):
        regs_words += models[path].registers() if path in scenario["paths"] else [0, 0, 0, 0]
    return out_words, flt_words, regs_words, records


def input_words(scenario, inputs):
    words = [0] * (acs.NUM_PATHS * scenario["samples"])
    for path in scenario["paths"]:
        for n, sample in enumerate(inputs[path]):
            words[4 * n + path] = acs.pack_pair(*sample)
    return words


def filter_changes(records):
    changes = []
    for n, record in enumerate(records):
        previous = records[n - 1] if n > 0 else None
        if previous and (record.filter_index, record.mute) != (previous.filter_index, previous.mute):
            changes.append((n, record.filter_index, record.mute))
    return changes


def describe_filter(filter_index, mute):
    text = "f%d (b%d o%d)" % (filter_index, filter_index >> 2, filter_index & 3)
    return text + " muted" if mute else text


def report(name, scenario, inputs, records, regs_words):
    print("%s: %d samples, paths %s, CTRL 0x%03x" % (name, scenario["samples"], list(scenario["paths"]),
                                                     ctrl_value(scenario)))
    for path in scenario["paths"]:
        peak_in = max(max(abs(r), abs(i)) for r, i in inputs[path])
        outputs = [value for record in records[path] for value in record.output]
        changes = filter_changes(records[path])
        print("  path %d: input peak %d, output %d..%d, first job %s, %d filter changes" % (
            path, peak_in, min(outputs), max(outputs), describe_filter(records[path][0].filter_index, False),
            len(changes)))
        for n, filter_index, mute in changes:
            print("    sample %3d -> %s" % (n, describe_filter(filter_index, mute)))
        publishes = [n for n, record in enumerate(records[path]) if record.published]
        peak, upper, lower, status = regs_words[4 * path:4 * path + 4]
        print("    publishes at %s; PEAK %d, SIDE_UPPER %d, SIDE_LOWER %d, PATH_STATUS 0x%02x" % (
            publishes, peak, upper, lower, status))


def check_headroom(name, records):
    """Raise if any output of the scenario reaches full scale."""
    for path, path_records in enumerate(records):
        for n, record in enumerate(path_records):
            if any(value in (-32768, 32767) for value in record.output):
                raise AssertionError("%s: path %d output %r at sample %d saturates" % (name, path, record.output, n))


def check_switching(records, delay=0):
    """Raise unless the switching scenario, with its events delay samples later, moves every path as intended."""
    failures = []
    step_up = 96 + delay
    step_down = 176 + delay

    # path 0 widens at the step up and narrows after the step down
    bandwidths = [record.filter_index >> 2 for record in records[0]]
    # allow a quarter period of the 6.5 kHz tone for the deviation to reach its new peak
    if max(bandwidths[step_up:step_up + 20]) <= bandwidths[step_up - 1]:
        failures.append("path 0 did not widen within 20 samples of the deviation step at sample %d" % step_up)
    widest = max(bandwidths[step_up:step_down])
    if min(bandwidths[step_down:]) >= widest:
        failures.append("path 0 never narrowed after the deviation step at sample %d" % step_down)
    for n in range(step_up + 1, step_down):
        if bandwidths[n] < bandwidths[n - 1]:
            failures.append("path 0 narrowed at sample %d during the wide section" % n)
            break

    offsets = {record.filter_index & 3 for record in records[0]}
    if offsets != {0}:
        failures.append("path 0 left offset 0: %s" % sorted(offsets))

    # paths 1 to 3 take the offset of their neighbours
    for path, offset in ((1, 1), (2, 2), (3, 3)):
        offsets = [record.filter_index & 3 for record in records[path]]
        if offsets[80 + delay] != 0:
            failures.append("path %d has offset %d before its neighbours appear" % (path, offsets[80]))
        if offsets[-1] != offset:
            failures.append("path %d ends with offset %d, expected %d" % (path, offsets[-1], offset))
    if failures:
        raise AssertionError("switching scenario: " + "; ".join(failures))
    print("  switching checks passed: path 0 widens and narrows, paths 1 to 3 reach offsets 1, 2 and 3")


def generate(directory, filter_length=acs.TAPS):
    os.makedirs(directory, exist_ok=True)
    started = time.time()

    print("designing %d filters of %d taps" % (acs.NUM_FILTERS, filter_length))
    filters = design_filters(filter_length)
    for index, taps in enumerate(filters):
        low, high, gain = band_edges(taps)
        print("  f%-2d -3 dB band %6.1f .. %6.1f kHz, peak gain %.3f" % (index, low / 1e3, high / 1e3, gain))
    acs.write_coef_file(os.path.join(directory, "coef.hex"), filters, filter_length)
    filters = acs.read_coef_file(os.path.join(directory, "coef.hex"), filter_length)

    for name in scenario_names(filter_length):
        scenario = scenario_set(filter_length)[name]
        print("generating %s" % name)
        inputs = scenario_inputs(scenario)
        out_words, flt_words, regs_words, records = expected_words(scenario, filters, inputs, filter_length)
        acs.write_hex(os.path.join(directory, name + "_in.hex"), input_words(scenario, inputs))
        acs.write_hex(os.path.join(directory, name + "_out.hex"), out_words)
        acs.write_hex(os.path.join(directory, name + "_flt.hex"), flt_words)
        acs.write_hex(os.path.join(directory, name + "_regs.hex"), regs_words)
        report(name, scenario, inputs, records, regs_words)
        check_headroom(name, records)
        if name == "switching":
            check_switching(records, SWITCHING_DELAY[filter_length])

    print("generated in %.1f s" % (time.time() - started))


def unused_slot_errors(directory, filter_length=acs.TAPS):
    words = acs.read_hex(os.path.join(directory, "coef.hex"))
    errors = []
    for filter_index in range(acs.NUM_FILTERS):
        for tap in range(filter_length, acs.TAP_SLOTS):
            line = acs.coef_line(filter_index, tap)
            if words[line]:
                errors.append("coef.hex line %d: tap %d of f%d is beyond the filter length and holds %08x" % (
                    line, tap, filter_index, words[line]))
    return errors


def check(directory, filter_length=acs.TAPS):
    """Rerun the model from the stored inputs and return a list of mismatches with the stored results."""
    filters = acs.read_coef_file(os.path.join(directory, "coef.hex"), filter_length)
    mismatches = unused_slot_errors(directory, filter_length)
    print("  checked coef.hex: %d nonzero taps beyond the filter length" % len(mismatches))
    for name in scenario_names(filter_length):
        scenario = scenario_set(filter_length)[name]
        stored_in = acs.read_hex(os.path.join(directory, name + "_in.hex"))
        inputs = [[] for _ in range(acs.NUM_PATHS)]
        for path in scenario["paths"]:
            inputs[path] = [acs.unpack_pair(stored_in[4 * n + path]) for n in range(scenario["samples"])]
        expected = expected_words(scenario, filters, inputs, filter_length)[:3]
        for suffix, words in zip(("_out", "_flt", "_regs"), expected):
            stored = acs.read_hex(os.path.join(directory, name + suffix + ".hex"))
            if len(stored) != len(words):
                mismatches.append("%s%s.hex: %d lines, model gives %d" % (name, suffix, len(stored), len(words)))
                continue
            for line, (got, want) in enumerate(zip(stored, words)):
                if got != want:
                    mismatches.append("%s%s.hex line %d: %08x, model gives %08x" % (name, suffix, line, got, want))
        print("  checked %s: %d mismatches so far" % (name, len(mismatches)))
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Generate or check the Mondego-ACS scenario files.")
    parser.add_argument("folder", nargs="?",
                        help="scenario folder (default tests/cases, or tests/cases/two_macs for 128 taps)")
    parser.add_argument("--check", action="store_true", help="compare the stored files with the model instead")
    parser.add_argument("--taps", type=int, choices=(64, 128), default=acs.TAPS,
                        help="filter length: 64 for one MAC (default), 128 for two")
    arguments = parser.parse_args()
    default = TWO_MACS_DIR if arguments.taps == 128 else CASES_DIR
    directory = os.path.normpath(arguments.folder or default)

    if arguments.check:
        print("checking %s against the %d-tap model" % (directory, arguments.taps))
        mismatches = check(directory, arguments.taps)
        for text in mismatches[:20]:
            print("  " + text)
        print("%d mismatches" % len(mismatches))
        return 1 if mismatches else 0

    generate(directory, arguments.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
