#!/usr/bin/env python3
# Mondego-ACS reference model self-checks

import argparse
import cmath
import math
import os
import random
import shutil
import sys
import tempfile
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acs_model as acs
import gen_cases

SAMPLE_RATE = 520e3
cases_directory = gen_cases.CASES_DIR


def tone(length, amplitude, bin_index):
    return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / 64)),
             round(amplitude * math.sin(2 * math.pi * bin_index * n / 64))) for n in range(length)]


def assert_peak_bin(power, expected):
    strongest = max(range(len(power)), key=lambda k: power[k])
    assert strongest == expected, "strongest bin %d, expected %d" % (strongest, expected)


def manual_path(taps, bandwidth=0, offset=0, **settings):
    filters = [taps] * acs.NUM_FILTERS
    config = acs.Settings(auto_mode=(False,) * 4, manual_bandwidth=(bandwidth,) * 4,
                          manual_offset=(offset,) * 4, **settings)
    return acs.PathModel(0, filters, config, len(taps))


def random_taps(seed, filter_length=acs.TAPS):
    generator = random.Random(seed)
    taps = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(filter_length)]
    taps[5] = (-32768, -32768)
    taps[6] = (32767, -32768)
    return taps


# Tables

def test_tables_match_their_functions():
    for j, weight in enumerate(acs.WIN):
        assert abs(weight - 32767 * (1 - math.cos(2 * math.pi * j / 64)) / 2) <= 1, j
    for k in range(32):
        assert abs(acs.WR[k] - 32767 * math.cos(2 * math.pi * k / 64)) <= 1, k
        assert abs(acs.WI[k] + 32767 * math.sin(2 * math.pi * k / 64)) <= 1, k
    for step, angle in enumerate(acs.ATAN):
        assert abs(angle - math.atan(2.0 ** -step) * 32768 / math.pi) <= 1, step


def test_bit_reverse():
    assert [acs.bit_reverse6(j) for j in (0, 1, 2, 3, 32, 63)] == [0, 32, 16, 48, 1, 63]
    assert sorted(acs.bit_reverse6(j) for j in range(64)) == list(range(64))


def test_word_formats():
    assert acs.pack_pair(-1, 2) == 0xFFFF0002
    assert acs.unpack_pair(0x80007FFF) == (-32768, 32767)
    assert acs.pack_job(True, False, 29) == 0x9D
    assert acs.unpack_job(0xDF) == (1, 1, 31)
    assert acs.coef_line(29, 5) == 7 * 512 + 1 * 128 + 5


def test_coefficient_file_layout():
    filters = [random_taps(10 + index) for index in range(acs.NUM_FILTERS)]
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "coef.hex")
        acs.write_coef_file(path, filters)
        words = acs.read_hex(path)
        assert len(words) == 4096
        assert words[acs.coef_line(29, 5)] == acs.pack_pair(filters[29][5][1], filters[29][5][0])
        unused = [acs.coef_line(f, t) for f in range(acs.NUM_FILTERS) for t in range(acs.TAPS, acs.TAP_SLOTS)]
        assert len(unused) == 2048 and not any(words[line] for line in unused)
        assert acs.read_coef_file(path) == filters

        # fill the unused slots, which the engine never reads
        for line in unused:
            words[line] = 0xDEADBEEF
        acs.write_hex(path, words)
        assert acs.read_coef_file(path) == filters

        try:
            acs.write_coef_file(path, [random_taps(1) * 2] * acs.NUM_FILTERS)
        except ValueError as error:
            print("    negative test: a 128-tap filter set was refused (%s)" % error)
        else:
            raise AssertionError("a 128-tap filter set was written")


# FIR engine

def test_impulse_response_is_the_coefficient_set():
    taps = random_taps(1)
    path = manual_path(taps)
    records = [path.step((-32768, 0) if n == 0 else (0, 0)) for n in range(2 * acs.TAPS)]
    for t, (hr, hi) in enumerate(taps):
        assert records[t].output == (acs.saturate16(-hr), acs.saturate16(-hi)), t
    assert all(record.output == (0, 0) for record in records[acs.TAPS:])

    path = manual_path(taps)
    records = [path.step((0, -32768) if n == 0 else (0, 0)) for n in range(acs.TAPS)]
    for t, (hr, hi) in enumerate(taps):
        assert records[t].output == (acs.saturate16(hi), acs.saturate16(-hr)), t


def test_fir_matches_a_plain_sum():
    generator = random.Random(7)
    taps = random_taps(7)
    for fill in (1, 2, 37, 63, 64, 65, 128):
        history = [(generator.choice((-32768, 32767, generator.randint(-32768, 32767))),
                    generator.randint(-32768, 32767)) for _ in range(acs.TAPS)]
        real = sum(hr * xr - hi * xi for (hr, hi), (xr, xi) in zip(taps[:fill], history))
        imag = sum(hr * xi + hi * xr for (hr, hi), (xr, xi) in zip(taps[:fill], history))
        expected = acs.saturate16((real + 16384) >> 15), acs.saturate16((imag + 16384) >> 15)
        assert acs.fir_output(taps, history, fill) == expected, fill


def test_saturation_with_full_scale_operands():
    # Both sums come within 2^21 of 2^37 or reach it, and the 40-bit accumulator must not wrap.
    path = manual_path([(-32768, -32768)] * acs.TAPS)
    records = [path.step((-32768, -32768)) for _ in range(acs.TAPS + 2)]
    assert records[0].output == (0, 32767)
    assert records[-1].output == (0, 32767)

    path = manual_path([(-32768, -32768)] * acs.TAPS)
    records = [path.step((-32768, 32767)) for _ in range(acs.TAPS)]
    assert records[0].output == (32767, 1)
    assert records[-1].output == (32767, 64)

    path = manual_path([(32767, 0)] * acs.TAPS)
    records = [path.step((-32768, 32767)) for _ in range(acs.TAPS)]
    assert records[-1].output == (-32768, 32767)
    assert records[0].output == (-32767, 32766)


def test_rounding_is_half_up():
    taps = [(1, 0)] + [(0, 0)] * (acs.TAPS - 1)
    cases = {16384: 1, 16383: 0, -16384: 0, -16385: -1, 32767: 1, -32768: -1}
    for value, expected in cases.items():
        assert acs.fir_output(taps, [(value, value)], 1) == (expected, expected), value


def test_fill_count_ignores_history_before_restart():
    taps = random_taps(2)
    path = manual_path(taps)
    records = [path.step((1000 + n, -n)) for n in range(200)]
    assert [record.fill for record in records] == list(range(1, 129)) + [128] * 72
    path.restart()
    record = path.step((300, -200))
    assert record.fill == 1
    assert record.output == acs.fir_output(taps[:1], [(300, -200)], 1)
    assert record.changed


def test_two_mac_length_response_and_changed_flag():
    taps = random_taps(8, 128)
    path = manual_path(taps)
    records = [path.step((-32768, 0) if n == 0 else (0, 0)) for n in range(260)]
    for t, (hr, hi) in enumerate(taps):
        assert records[t].output == (acs.saturate16(-hr), acs.saturate16(-hi)), t
    assert all(record.output == (0, 0) for record in records[128:])

    # flag the 128 outputs of the filling filter only, as the fill count stops at 129
    assert [record.changed for record in records] == [True] * 128 + [False] * 132
    assert records[127].fill == 128 and records[128].fill == records[200].fill == 129


def test_two_mac_coefficient_file():
    filters = [random_taps(40 + index, 128) for index in range(acs.NUM_FILTERS)]
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "coef.hex")
        acs.write_coef_file(path, filters, 128)
        words = acs.read_hex(path)
        assert words[acs.coef_line(29, 100)] == acs.pack_pair(filters[29][100][1], filters[29][100][0])
        assert acs.read_coef_file(path, 128) == filters
        assert acs.read_coef_file(path) == [taps[:acs.TAPS] for taps in filters]


def test_two_mac_switching_is_the_one_mac_scenario_delayed():
    one_mac = gen_cases.SCENARIOS["switching"]
    two_macs = gen_cases.TWO_MACS_SCENARIOS["switching"]
    delay = gen_cases.SWITCHING_DELAY[128]
    assert delay == 128 - acs.TAPS and two_macs["samples"] == one_mac["samples"]
    for carriers, moved in zip(one_mac["signals"], two_macs["signals"]):
        for carrier, later in zip(carriers, moved):
            assert [first + delay if first else 0 for first, _ in carrier["deviation_steps"]] == \
                [first for first, _ in later["deviation_steps"]]
            assert later.get("start", 0) == (carrier["start"] + delay if carrier.get("start") else 0)
    assert gen_cases.scenario_names(128) == gen_cases.scenario_names(64)


# Deviation tracker

def test_cordic_matches_atan2():
    generator = random.Random(3)
    worst = 0.0
    for _ in range(5000):
        magnitude = 2 ** generator.uniform(12, 31.4)
        angle = generator.uniform(-math.pi, math.pi)
        dr, di = int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))
        reference = math.atan2(di, dr) * 32768 / math.pi
        error = (acs.cordic_angle(dr, di) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    print("    worst CORDIC error %.2f LSB (%.0f Hz)" % (worst, worst * SAMPLE_RATE / 65536))
    assert worst <= 10


def test_cordic_of_a_zero_vector():
    assert acs.cordic_angle(0, 0) == sum(acs.ATAN)
    assert acs.deviation_code((0, 0), (0, 0)) == 18177


def test_tracker_reads_a_constant_frequency():
    for frequency in (-60e3, 15e3, 50e3, 120e3):
        step = 2 * math.pi * frequency / SAMPLE_RATE
        outputs = [(round(12000 * math.cos(step * n)), round(12000 * math.sin(step * n))) for n in range(3)]
        expected = abs(frequency) / SAMPLE_RATE * 65536
        for n in (1, 2):
            assert abs(acs.deviation_code(outputs[n], outputs[n - 1]) - expected) <= 8, frequency


def test_peak_hold_and_decay():
    peak = acs.update_peak(0, 4000, 8)
    assert peak == 4000 << 8
    assert acs.update_peak(peak, 100, 8) == peak - (peak >> 8)
    assert acs.update_peak(peak, 4001, 8) == 4001 << 8
    assert acs.update_peak(0, 32767, 4) == 32767 << 8
    assert acs.clamp_decay_shift(2) == 4 and acs.clamp_decay_shift(15) == 15


# Bandwidth controller

def test_controller_hysteresis():
    settings = acs.Settings()
    controller = acs.BandwidthController()
    trace = []
    for peak in [2000] * 7 + [5000, 4500, 3700, 3700, 12000]:
        controller.peak_strobe(peak, settings, 0)
        trace.append(controller.bandwidth)
    assert trace == [6, 5, 4, 3, 2, 1, 1, 3, 3, 2, 2, 7], trace


def test_offset_rule():
    emin = acs.EMIN_RESET
    assert acs.offset_rule(emin + 1, 0, emin) == 1
    assert acs.offset_rule(0, emin + 1, emin) == 2
    assert acs.offset_rule(emin + 1, emin + 1, emin) == 3
    assert acs.offset_rule(emin, 0, emin) == 0
    assert acs.offset_rule(8 * emin, 2 * emin, emin) == 3
    assert acs.offset_rule(8 * emin + 1, 2 * emin, emin) == 1


def test_lock_rule():
    assert acs.lock_rule(3, 0x00) == (3, False)
    assert acs.lock_rule(3, 0x08) == (4, False)
    assert acs.lock_rule(3, 0xF8) == (2, False)
    assert acs.lock_rule(7, 0x80) == (6, False)
    assert acs.lock_rule(0, 0x7F) == (7, False)
    assert acs.lock_rule(5, 0xFF) == (5, True)


def test_manual_mode_and_mute():
    taps = random_taps(4)
    path = manual_path(taps, bandwidth=3, offset=2)
    records = [path.step((1000, 1000)) for _ in range(acs.TAPS + 4)]
    assert [record.filter_index for record in records] == [14] * (acs.TAPS + 4)
    assert [record.changed for record in records] == [True] * acs.TAPS + [False] * 4

    path = manual_path(taps, bandwidth=3, offset=2, lock=0xFF)
    records = [path.step((1000, 1000)) for _ in range(4)]
    assert all(record.mute and record.output == (0, 0) for record in records)
    assert path.registers()[3] == 0x40 | 14


# Spectrum monitor

def test_fft_of_a_tone_peaks_in_its_bin():
    for bin_index in (3, 12, 20, 40, 57):
        averages, upper, lower = acs.monitor_frame(tone(64, 20000, bin_index), None)
        assert_peak_bin(averages, bin_index)
        if bin_index in acs.UPPER_BINS:
            assert upper > 1000 * (lower + 1)
        if bin_index in acs.LOWER_BINS:
            assert lower > 1000 * (upper + 1)


def test_fft_matches_a_float_dft():
    generator = random.Random(6)
    frame = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(64)]
    result = acs.fft64(acs.window_load(frame))
    windowed = [complex(r, i) * acs.WIN[n] / 65536 for n, (r, i) in enumerate(frame)]
    worst = 0.0
    for k in range(64):
        reference = sum(windowed[n] * cmath.exp(-2j * math.pi * k * n / 64) for n in range(64)) / 64
        worst = max(worst, abs(complex(*result[k]) - reference))
    print("    worst FFT error %.2f LSB" % worst)
    assert worst <= 3


def test_first_frame_and_average():
    first = tone(64, 20000, 20)
    second = tone(64, 5000, 20)
    averages, _, _ = acs.monitor_frame(first, None)
    power_first = acs.power_spectrum(acs.fft64(acs.window_load(first)))
    power_second = acs.power_spectrum(acs.fft64(acs.window_load(second)))
    assert averages == power_first
    updated, upper, _ = acs.monitor_frame(second, averages)
    assert updated == [old + ((new - old) >> 3) for new, old in zip(power_second, power_first)]
    assert upper == sum(updated[12:29]) >> 4


def test_publish_is_first_seen_by_the_next_job():
    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
    settings = acs.Settings(auto_mode=(True,) * 4)
    path = acs.PathModel(0, filters, settings)
    samples = tone(200, 20000, 20)
    records = [path.step(sample) for sample in samples]
    assert [n for n, record in enumerate(records) if record.published] == [80, 144]
    assert records[80].filter_index & 3 == 0
    assert records[81].filter_index & 3 == 1


def test_decimation_and_monitor_disable():
    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
    path = acs.PathModel(0, filters, acs.Settings(decimation=2))
    records = [path.step(sample) for sample in tone(400, 20000, 20)]
    assert [n for n, record in enumerate(records) if record.published] == [80, 336]

    settings = acs.Settings()
    path = acs.PathModel(0, filters, settings)
    published = []
    for n, sample in enumerate(tone(300, 20000, 20)):
        settings.monitor_enable = not (70 <= n < 100)
        published.append(path.step(sample).published)
    assert [n for n, flag in enumerate(published) if flag] == [208, 272]


# Stored scenario files

def test_stored_scenarios_match_the_model():
    if not os.path.exists(os.path.join(cases_directory, "coef.hex")):
        raise AssertionError("no scenario files in %s: run model/gen_cases.py" % cases_directory)
    print("    checking %s" % cases_directory)
    mismatches = gen_cases.check(cases_directory)
    assert not mismatches, mismatches[:5]


def test_stored_two_mac_scenarios_match_the_model():
    if not os.path.exists(os.path.join(gen_cases.TWO_MACS_DIR, "coef.hex")):
        raise AssertionError("no scenario files in %s: run model/gen_cases.py --taps 128" % gen_cases.TWO_MACS_DIR)
    print("    checking %s at 128 taps" % os.path.normpath(gen_cases.TWO_MACS_DIR))
    mismatches = gen_cases.check(gen_cases.TWO_MACS_DIR, 128)
    assert not mismatches, mismatches[:5]


# Negative tests

def test_negative_wrong_bin_is_rejected():
    averages, _, _ = acs.monitor_frame(tone(64, 20000, 5), None)
    try:
        assert_peak_bin(averages, 6)
    except AssertionError as error:
        print("    negative test: bin check rejected a tone in the wrong bin (%s)" % error)
        return
    raise AssertionError("bin check accepted a tone in the wrong bin")


def corrupted_copy_mismatches(directory, name, line):
    for file_name in os.listdir(cases_directory):
        if file_name.endswith(".hex"):
            shutil.copy(os.path.join(cases_directory, file_name), directory)
    path = os.path.join(directory, name)
    lines = open(path).read().split()
    lines[line] = "%08x" % (int(lines[line], 16) ^ 0x00010000)
    open(path, "w").write("\n".join(lines) + "\n")
    return gen_cases.check(directory)


def test_negative_corrupted_scenario_is_rejected():
    with tempfile.TemporaryDirectory() as directory:
        mismatches = corrupted_copy_mismatches(directory, "switching_out.hex", 1001)
    assert len(mismatches) == 1 and "switching_out.hex line 1001" in mismatches[0], mismatches
    print("    negative test: corrupted line reported (%s)" % mismatches[0])


def test_negative_generator_checks_reject_bad_runs():
    records = [[acs.JobRecord((100, -100), 4, False, n == 0, min(n + 1, 128)) for n in range(320)]
               for _ in range(acs.NUM_PATHS)]
    try:
        gen_cases.check_switching(records)
    except AssertionError as error:
        print("    negative test: a run without switches was rejected (%s)" % str(error)[:60])
    else:
        raise AssertionError("switching check accepted a run without switches")

    records[2][150].output = (-32768, 12)
    try:
        gen_cases.check_headroom("switching", records)
    except AssertionError as error:
        print("    negative test: a saturated output was rejected (%s)" % error)
    else:
        raise AssertionError("headroom check accepted a saturated output")


def test_negative_tap_beyond_the_filter_length_is_rejected():
    line = acs.coef_line(17, acs.TAPS + 3)
    with tempfile.TemporaryDirectory() as directory:
        mismatches = corrupted_copy_mismatches(directory, "coef.hex", line)
    assert len(mismatches) == 1 and "coef.hex line %d" % line in mismatches[0], mismatches
    print("    negative test: unused tap reported (%s)" % mismatches[0])


def main():
    global cases_directory
    parser = argparse.ArgumentParser(description="Run the Mondego-ACS reference model self-checks.")
    parser.add_argument("folder", nargs="?", default=gen_cases.CASES_DIR,
                        help="scenario folder to check against the model (default tests/cases)")
    cases_directory = os.path.normpath(parser.parse_args().folder)

    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    started = time.time()
    for name, test in tests:
        print("running %s" % name)
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
    print("finished in %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
