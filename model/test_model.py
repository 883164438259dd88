#!/usr/bin/env python3
# ============================================================================
# test_model.py   Self-tests of the reference model and tables
# ============================================================================

import cmath
import math
import os
import random
import shlex
import subprocess
import sys
import time
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_tables
import sqm_model as model

REPO = os.path.dirname(HERE)
BUILD = os.path.join(REPO, "build", "model")

# The simulator is a shell template with {top}, {files} and {build}.
DEFAULT_SIMULATOR = "iverilog -g2005 -s {top} -o {build}/tables.vvp {files} && vvp -n {build}/tables.vvp"

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def float_fft(values):
    n = len(values)
    if n == 1:
        return list(values)
    even = float_fft(values[0::2])
    odd = float_fft(values[1::2])
    result = [0j] * n
    for k in range(n // 2):
        twiddle = cmath.exp(-2j * math.pi * k / n) * odd[k]
        result[k] = even[k] + twiddle
        result[k + n // 2] = even[k] - twiddle
    return result


def tone(frequency, phase, amplitude=127):
    samples = []
    for n in range(512):
        angle = 2 * math.pi * frequency * n / 512 + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def clipped_tone(frequency, phase):
    samples = []
    for n in range(512):
        angle = 2 * math.pi * frequency * n / 512 + phase
        samples.append((127 if math.cos(angle) >= 0 else -128, 127 if math.sin(angle) >= 0 else -128))
    return samples


def magnitude(value):
    return math.hypot(value[0], value[1])


def first_sample_reaching(target, start, rate):
    """Index of the first sample whose phase start + n x rate is at or above target."""
    return max(0, -((start - target) // rate))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

@test
def tables_match_formulas():
    cosine, sine = model.sine_tables()
    weight = model.hann_table()
    real, imag = model.twiddle_table()
    check(len(cosine) == len(sine) == 1024 and len(weight) == 512 and len(real) == len(imag) == 256, "table sizes")

    def reference(value, what):
        result = math.floor(value + 0.5)
        distance = abs(value + 0.5 - round(value + 0.5))
        return result, distance < 1e-6

    near = []
    for k in range(1024):
        for table, value, name in ((cosine, 511 * math.cos(2 * math.pi * k / 1024), "C"),
                                   (sine, 511 * math.sin(2 * math.pi * k / 1024), "S")):
            expected, close = reference(value, name)
            if close:
                near.append((name, k))
            else:
                check(table[k] == expected, f"{name}[{k}] = {table[k]}, formula gives {expected}")
    for m in range(512):
        expected, close = reference(32767 * 0.5 * (1 - math.cos(2 * math.pi * m / 512)), "W")
        if close:
            near.append(("W", m))
        else:
            check(weight[m] == expected, f"W[{m}] = {weight[m]}, formula gives {expected}")
    for e in range(256):
        for table, value, name in ((real, 32767 * math.cos(2 * math.pi * e / 512), "Wr"),
                                   (imag, -32767 * math.sin(2 * math.pi * e / 512), "Wi")):
            expected, close = reference(value, name)
            if close:
                near.append((name, e))
            else:
                check(table[e] == expected, f"{name}[{e}] = {table[e]}, formula gives {expected}")

    # The Hann quarter points are exact halves, rounded up.
    check(near == [("W", 128), ("W", 384)], f"values near a rounding boundary: {near}")
    check(weight[128] == weight[384] == 16384, "W[128] and W[384] are 16384")
    check(weight[0] == 0 and weight[256] == 32767, "W[0] and W[256]")
    check(all(weight[m] + weight[m + 256] == 32767 for m in range(256) if m != 128), "W[m] + W[m + 256]")
    check(weight[128] + weight[384] == 32768, "W[128] + W[384]")
    check(gen_tables.smallest_tie_distance() > 1e-3, "a table value lies close to a rounding boundary")

    for name, writer in gen_tables.OUTPUTS.items():
        with open(os.path.join(REPO, "rtl", name)) as handle:
            check(handle.read() == writer(), f"rtl/{name} is not the output of gen_tables.py")


@test
def tables_simulate():
    os.makedirs(BUILD, exist_ok=True)
    bench = os.path.join(BUILD, "tables_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join([
            "module tables_tb;",
            "    reg  [10:0] count;",
            "    wire [9:0]  cosine;",
            "    wire [9:0]  sine;",
            "    wire [15:0] weight;",
            "    wire [15:0] real_part;",
            "    wire [15:0] imag_part;",
            "    sqm_sine_table u_sine (.index(count[9:0]), .cosine(cosine), .sine(sine));",
            "    sqm_hann_table u_hann (.index(count[8:0]), .weight(weight));",
            "    sqm_twiddle_table u_twiddle (.index(count[7:0]), .real_part(real_part), .imag_part(imag_part));",
            "    initial begin",
            "        for (count = 0; count < 1024; count = count + 1) begin",
            "            #1;",
            "            $display(\"TABLE %0d %0d %0d %0d %0d %0d\", count, $signed(cosine), $signed(sine),"
            " weight, $signed(real_part), $signed(imag_part));",
            "        end",
            "        $finish;",
            "    end",
            "endmodule",
            "",
        ]))
    files = [bench] + [os.path.join(REPO, "rtl", name) for name in gen_tables.OUTPUTS]
    template = os.environ.get("SQM_SIMULATOR", DEFAULT_SIMULATOR)
    command = template.format(top="tables_tb", files=" ".join(shlex.quote(f) for f in files), build=shlex.quote(BUILD))
    run = subprocess.run(command, shell=True, cwd=BUILD, capture_output=True, text=True, timeout=120)
    check(run.returncode == 0, f"simulator exit {run.returncode}: {run.stderr.strip()[-300:]}")

    cosine, sine = model.sine_tables()
    weight = model.hann_table()
    real, imag = model.twiddle_table()
    seen = 0
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] != "TABLE":
            continue
        n, c, s, w, wr, wi = map(int, fields[1:])
        expected = (cosine[n], sine[n], weight[n % 512], real[n % 256], imag[n % 256])
        check((c, s, w, wr, wi) == expected, f"index {n}: RTL gives {(c, s, w, wr, wi)}, model {expected}")
        seen += 1
    check(seen == 1024, f"{seen} of 1024 indices simulated")


# ----------------------------------------------------------------------------
# Wipe-off
# ----------------------------------------------------------------------------

@test
def wipeoff_values():
    check(model.wipeoff(10, -3, 0) == (80, -24), "carrier at phase 0")
    check(model.wipeoff(-128, -128, 1 << 29) == (-1444, 0), "carrier at 45 degrees")
    check(model.wipeoff(127, 0, 1 << 30) == (0, -1014), "carrier at 90 degrees")
    # Rounded tables reach |C| + |S| = 723 (k = 899), one LSB above 511 sqrt(2).
    largest = 0
    for k in range(1024):
        for i in (-128, 127):
            for q in (-128, 127):
                in_phase, quadrature = model.wipeoff(i, q, k << 22)
                largest = max(largest, abs(in_phase), abs(quadrature))
    check(largest == 1446, f"wipe-off magnitude reaches {largest}, expected 1446")


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

@test
def fft_full_scale_tone():
    frequencies = [0, 1, 37, 128, 255, 256, 300, 511, 0.5, 17.25, 100.5, 200.75, 389.5, 450.3]
    phases = [0.0, 0.7, 1.9, 3.1, 4.4, 5.5]
    for frequency in frequencies:
        for phase in phases:
            events = []
            spectrum = model.fft512(model.window(tone(frequency, phase)), saturation=events)
            check(not events, f"tone {frequency} phase {phase} saturates at {events[:2]}")
            peak = max(range(512), key=lambda k: magnitude(spectrum[k]))
            value = magnitude(spectrum[peak])
            distance = min((peak - frequency) % 512, (frequency - peak) % 512)
            check(distance <= 0.5, f"tone {frequency} peaks at bin {peak}")
            if frequency == int(frequency):
                check(abs(value - 32511) <= 100, f"tone {frequency} peak {value:.1f}, expected near 32511")
            else:
                check(27000 <= value <= 32600, f"tone {frequency} peak {value:.1f}")


@test
def fft_impulse_and_dc():
    points = [(0, 0)] * 512
    points[0] = (32767, -1000)
    spectrum = model.fft512(points)
    check(all(value == (128, -3) for value in spectrum), f"impulse at 0 gives {spectrum[:2]}")

    points = [(0, 0)] * 512
    points[256] = (32767, 0)
    spectrum = model.fft512(points)
    expected = [(128, 0) if k % 2 == 0 else (-127, 0) for k in range(512)]
    check(spectrum == expected, f"impulse at 256 gives {spectrum[:2]}")

    spectrum = model.fft512([(100, -50)] * 512)
    check(spectrum[0] == (200, -100), f"DC bin {spectrum[0]}")
    check(all(value == (0, 0) for value in spectrum[1:]), "DC leaks into other bins")


@test
def fft_round_off_noise():
    # Uniform rounding adds 0.166 LSB^2 and the halving's +1/4 bias adds
    # 0.366 LSB^2 coherently, 0.532 LSB^2 (0.73 LSB rms) with a mean of 0.50.
    # Small random frames fit that; full-scale tones add twiddle error.
    generator = random.Random(5)

    def noise(frames):
        total = 0.0
        bias = 0.0
        count = 0
        for samples in frames:
            points = model.window(samples)
            spectrum = model.fft512(points)
            ideal = float_fft([complex(re, im) for re, im in points])
            for k in range(512):
                for error in (spectrum[k][0] - ideal[k].real / 256, spectrum[k][1] - ideal[k].imag / 256):
                    total += error * error
                    bias += error
                    count += 1
        return math.sqrt(total / count), bias / count

    small = [[(generator.randint(-16, 16), generator.randint(-16, 16)) for _ in range(512)] for _ in range(12)]
    rms, mean = noise(small)
    check(abs(rms - 0.729) < 0.03, f"round-off noise {rms:.3f} LSB rms, expected 0.73")
    check(abs(mean - 0.498) < 0.03, f"round-off bias {mean:.3f} LSB, expected 0.50")

    tones = [tone(generator.uniform(0, 512), generator.uniform(0, 2 * math.pi)) for _ in range(12)]
    rms, mean = noise(tones)
    check(rms < 0.85, f"full-scale tone noise {rms:.3f} LSB rms")


@test
def fft_clipped_tone():
    clamped_any = False
    for frequency, phase in ((10, 0.3), (37.5, 1.0), (100.25, 2.0), (255, 0.1), (400, 4.0)):
        points = model.window(clipped_tone(frequency, phase))
        events = []
        spectrum = model.fft512(points, saturation=events)
        clamped_any |= bool(events)
        wide = model.fft512(points, saturate=False)
        for stage, address, part, value in events:
            check(stage >= 3, f"clamp in stage {stage}, where no 8-bit input can overflow")
            check(abs(value) > 32767, f"clamp of an in-range value {value}")
        peak = max(range(512), key=lambda k: magnitude(wide[k]))
        got = complex(*spectrum[peak])
        reference = complex(*wide[peak])
        check(abs(got) >= 30000, f"clipped tone {frequency} peak {abs(got):.0f}, wrapped")
        angle = abs(cmath.phase(got / reference))
        check(angle < 0.2, f"clipped tone {frequency} peak turned by {angle:.2f} rad")
        check(max(model.power(spectrum)) < 1 << 24, "power above 24 bits")

    check(clamped_any, "no clipped tone saturated")
    generator = random.Random(13)
    for _ in range(20):
        events = []
        noise = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(512)]
        model.fft512(model.window(noise), saturation=events)
        check(all(stage >= 3 for stage, *_ in events), "clamp in stage 1 or 2")


# ----------------------------------------------------------------------------
# Budgets of the review findings
# ----------------------------------------------------------------------------

@test
def code_rate_drift():
    exact = Fraction(1023 * (1 << 38), 240000)
    rate = model.nearest_code_rate(1023000, 240000000)
    check(rate == 1171667078, f"nearest GPS increment {rate}")
    check(rate < 1 << 36, "GPS increment needs more than 36 bits")
    samples = 2048 * 240000
    drift = abs(samples * (rate - exact)) / (1 << 38)
    check(drift < Fraction(1, 32), f"drift {float(drift):.2e} chip over 2048 periods")

    # One whole period through the model, against the closed form.
    code_phase = (1020 << 22) | 12345
    start = code_phase << 16
    limit = 1023 << 38
    first = first_sample_reaching(limit, start, rate)
    second = first_sample_reaching(2 * limit, start, rate)
    cycles = second // 2 + 4
    cfg = model.EpochConfig(code_rate=rate, code_len=1023, code_phase=code_phase, periods=1)
    result = model.run_epoch([(1, 0, 1, 0)] * cycles, 0, cfg)
    check(result["epoch_periods"] == 1, "one period")
    check(result["accum_start_index"] == (first + 1) // 2, "first accumulating cycle")
    check(result["accum_end_index"] == (second - 1) // 2 + 1, "end of accumulation")
    counts = sum(result["eye0"]) + sum(result["eye1"])
    check(counts == second - first, f"{counts} samples accumulated, {second - first} expected")


@test
def welch_budget():
    generator = random.Random(9)
    worst = 0
    for _ in range(60):
        frequency = generator.uniform(0, 512)
        worst = max(worst, max(model.frame_power(tone(frequency, generator.uniform(0, 2 * math.pi)))))
    for frequency in (0, 64, 200, 511):
        worst = max(worst, max(model.frame_power(tone(frequency, 0.0))))
    check(worst * (1 << 17) < 1 << 40, f"full-scale tone power {worst} saturates 2^17 frames")

    cycles = 2048 * 120000
    for mults, limit in ((4, 11264), (2, 19456)):
        cfg = model.EpochConfig(bfly_mults=mults)
        check(cfg.snapshot_period() == limit, "snapshot period")
        snapshots = (cycles - model.SNAPSHOT_CYCLES) // limit + 1
        check(3 * snapshots < 1 << 17, f"{3 * snapshots} frames in the longest epoch")

    # No twiddle product reaches -32768 (or 32768) in both parts, so the last
    # stage never gives (-32768, -32768) and P stays below 2^24.
    real, imag = model.twiddle_table()
    bound = Fraction(32767 * 32768 + 16384)
    corners = (-32768, 32767)
    for e in range(256):
        wr, wi = real[e], imag[e]
        points = [(Fraction(br), Fraction(bi)) for br in corners for bi in corners]
        for fixed in corners:
            if wr + wi:
                points.append((Fraction(fixed), Fraction(fixed * (wr - wi), wr + wi)))
            if wr - wi:
                points.append((Fraction(fixed * (wi + wr), wr - wi), Fraction(fixed)))
        for br, bi in points:
            if not (-32768 <= br <= 32767 and -32768 <= bi <= 32767):
                continue
            xr = br * wr - bi * wi
            xi = br * wi + bi * wr
            check(min(-xr, -xi) < bound and min(xr, xi) < bound, f"twiddle {e} reaches a corner")


# ----------------------------------------------------------------------------
# Epochs
# ----------------------------------------------------------------------------

@test
def epoch_by_hand():
    # Chip 2 + 3/8 at an eighth of a chip a sample, three chips a period:
    # sample 5 (lane 1 of the third cycle) starts period 1, sample 52 ends it.
    cfg = model.EpochConfig(code_rate=1 << 35, code_len=3, code_phase=(2 << 22) | (3 << 19), periods=2)
    result = model.run_epoch([(10, -3, 10, -3)] * 100, 5, cfg)
    check(result["accum_start_index"] == 8, f"first accumulating cycle {result['accum_start_index']}")
    check(result["accum_end_index"] == 32, f"end of accumulation {result['accum_end_index']}")
    check(result["epoch_periods"] == 2 and result["epoch_frames"] == 0, "periods and frames")
    check(not (result["fold_sat"] or result["eye_sat"] or result["welch_sat"] or result["incomplete"]), "flags")
    sums = model.fold_sums(result)
    check(sums[:3] == [(1280, -384)] * 3, f"fold bins 0 to 2: {sums[:3]}")
    check(all(value == (0, 0) for value in sums[3:]), "fold bins above 2")
    lane0 = {address: count for address, count in enumerate(result["eye0"]) if count}
    lane1 = {address: count for address, count in enumerate(result["eye1"]) if count}
    check(lane0 == {258: 6, 262: 6, 266: 6, 270: 6}, f"lane 0 eye {lane0}")
    check(lane1 == {256: 6, 260: 6, 264: 6, 268: 6}, f"lane 1 eye {lane1}")
    check(model.dump_words("fold", result)[:4] == [1280, 0xFFFFFE80, 1280, 0xFFFFFE80], "fold dump order")


@test
def epoch_rate_change_at_split_wrap():
    # Wrap 2 falls between the lanes of cycle 8, so lane 1 of that cycle
    # still advances at the old rate and chip 0 of period 2 gets 15 samples.
    cfg = model.EpochConfig(code_rate=1 << 35, code_len=2, code_phase=(1 << 22) | (7 << 19), periods=2)
    result = model.run_epoch([(10, 0, 10, 0)] * 40, 0, cfg, rate_changes=[(2, 1 << 31, 1 << 34)])
    sums = model.fold_sums(result)
    check(sums[0] == (720, 0) and sums[1] == (640, 0), f"fold bins 0 and 1: {sums[:2]}")
    check(result["accum_start_index"] == 1 and result["accum_end_index"] == 24, "accumulation range")
    check(result["epoch_periods"] == 2, "periods")
    level15 = sum(result["eye1"][15 * 16:16 * 16])
    check(level15 == 15 and sum(result["eye0"][15 * 16:16 * 16]) == 0, "carrier change in lane 1 only")
    check(sum(result["eye0"]) + sum(result["eye1"]) == 47, "accumulated samples")


@test
def epoch_stops_and_saturation():
    cfg = model.EpochConfig(code_rate=1 << 35, code_len=3, code_phase=(2 << 22) | (3 << 19), periods=5)
    pairs = [(10, -3, 10, -3)] * 100
    result = model.run_epoch(pairs, 5, cfg, stop_after_periods=1)
    check(result["epoch_periods"] == 1 and result["accum_end_index"] == 20, "pending stop at wrap 2")
    check(model.fold_sums(result)[0] == (640, -192), "one period in bin 0")

    result = model.run_epoch(pairs, 5, cfg, stop_at_index=24)
    check(result["incomplete"] and result["epoch_periods"] == 1, "stop in period 2")
    check(result["accum_end_index"] == 24, "accumulation ends at the stop")
    # Samples 5 to 37 of the epoch, one whole period and nine samples.
    counts = sum(result["eye0"]) + sum(result["eye1"])
    check(counts == 33, f"{counts} samples before the stop")

    initial = {"fold": [0] * 2048, "eye0": [0] * 512}
    initial["fold"][0] = (1 << 31) - 100
    initial["eye0"][258] = model.MAX32 - 3
    kept = model.EpochConfig(code_rate=1 << 35, code_len=3, code_phase=(2 << 22) | (3 << 19), periods=2, keep=True)
    result = model.run_epoch(pairs, 5, kept, initial=initial)
    check(model.fold_sums(result)[0] == ((1 << 31) - 1, -384) and result["fold_sat"], "fold sum saturation")
    check(result["eye0"][258] == model.MAX32 and result["eye_sat"], "eye count saturation")
    check(model.fold_sums(result)[1] == (1280, -384), "other bins unchanged by KEEP")
    cleared = model.run_epoch(pairs, 5, model.EpochConfig(**{**kept.__dict__, "keep": False}), initial=initial)
    check(model.fold_sums(cleared)[0] == (1280, -384) and not cleared["fold_sat"], "sweep clears the preset")


@test
def epoch_presum_saturation():
    # One visit of 1.5 million samples at I = -1444: the pre-sum clamps at
    # -2^31, and a bin preset to 2^31 - 1 ends at -1 only if it does.
    cfg = model.EpochConfig(carr_phase=1 << 29, code_rate=1 << 16, code_len=1,
                            code_phase=(1 << 22) - 1, periods=1, keep=True)
    initial = {"fold": [0] * 2048}
    initial["fold"][0] = (1 << 31) - 1
    result = model.run_epoch([(-128, -128, -128, -128)] * 760000, 0, cfg, initial=initial)
    check(not result["ended"], "the visit outlasts the input")
    check(model.fold_sums(result)[0] == (-1, 0), f"bin 0 gives {model.fold_sums(result)[0]}")
    check(result["fold_sat"], "FOLD_SAT")


@test
def epoch_snapshot_grid():
    generator = random.Random(3)
    pairs = [tuple(generator.randint(-128, 127) for _ in range(4)) for _ in range(15000)]
    rate = (1 << 36) - 1
    code_phase = (1000 << 22) | 777
    start = code_phase << 16
    limit = 1023 << 38
    begin = 100
    cfg = model.EpochConfig(carr_freq=0x12345678, carr_phase=0x9ABCDEF0, code_rate=rate,
                            code_len=1023, code_phase=code_phase, periods=6)
    first = first_sample_reaching(limit, start, rate)
    last = first_sample_reaching(7 * limit, start, rate) - 1
    accum_start = begin + (first + 1) // 2
    last_lane0 = begin + last // 2

    welch = {}
    for mults, period in ((4, 11264), (2, 19456)):
        cfg.bfly_mults = mults
        result = model.run_epoch(pairs, begin, cfg)
        expected = [accum_start + period * k for k in range(3) if accum_start + period * k + 511 <= last_lane0]
        check(len(expected) == (2 if mults == 4 else 1), f"the case gives {len(expected)} snapshots")
        check(result["accum_start_index"] == accum_start, "first accumulating cycle")
        check(result["snapshot_starts"] == expected, f"snapshots {result['snapshot_starts']}, expected {expected}")
        check(result["epoch_frames"] == 3 * len(expected), "three frames a snapshot")
        start_cycle = expected[-1]
        words = [model.pack_snapshot_word(pair) for pair in pairs[start_cycle:start_cycle + 512]]
        check(result["snapshot"] == words, "snapshot holds the last snapshot's samples")
        check(model.unpack_snapshot_word(words[0]) == pairs[start_cycle], "snapshot word format")
        sums = [0] * 512
        for snapshot in expected:
            samples = []
            for i0, q0, i1, q1 in pairs[snapshot:snapshot + 512]:
                samples += [(i0, q0), (i1, q1)]
            for frame in range(3):
                power = model.frame_power(samples[256 * frame:256 * frame + 512])
                sums = [total + value for total, value in zip(sums, power)]
        check(model.welch_sums(result) == sums, "Welch sums")
        welch[mults] = sums

    initial = {"welch": [0] * 1024}
    initial["welch"][0] = model.MASK32
    initial["welch"][1] = 0xFFFFFFFF
    initial["welch"][3] = 0xFF
    kept = model.EpochConfig(**{**cfg.__dict__, "keep": True, "bfly_mults": 4})
    result = model.run_epoch(pairs, begin, kept, initial=initial)
    sums = model.welch_sums(result)
    check(sums[0] == model.MAX40 and result["welch_sat"], "Welch saturation")
    check(sums[1] == (0xFF << 32) + welch[4][1], "Welch preset below saturation")
    check(sums[2:] == welch[4][2:], "Welch bins without a preset")


# ----------------------------------------------------------------------------
# Packets and registers
# ----------------------------------------------------------------------------

@test
def packet_formats():
    check(model.header(model.OP_REG_READ, model.STATUS_OK, 0x000A) == 0x8200000A, "REG_READ header")
    check(model.header(model.OP_DUMP, model.STATUS_OK, 2048) == 0x85000800, "DUMP header")
    check(model.header(model.OP_START, model.STATUS_BUSY) == 0x83020000, "BUSY header")
    check(model.command_start(at_count=True, keep=True) == [0x03000003], "START")
    check(model.command_load(model.MEMORY_WELCH, 1023, 0x1FF) == [0x06003FF4, 0x1FF], "LOAD")
    check(model.command_reg_write(model.REG_CODE_LEN, 31) == [0x01000006, 31], "REG_WRITE")
    check(model.response_reg_read(0, model.REGISTER_RESET[model.REG_ID]) == [0x82000000, 0x53514D01, 0xFF000000], "ID")
    check(model.REGISTER_RESET[model.REG_CODE_LEN] == 1023 and model.REGISTER_RESET[model.REG_PERIODS] == 2048, "resets")
    check(model.write_status(model.REG_VALID_COUNT, 0) == model.STATUS_BAD_ADDRESS, "read-only write")
    check(model.write_status(0x000E, 0) == model.STATUS_BAD_ADDRESS, "unlisted address")
    check(model.write_status(model.REG_PERIODS, 2049) == model.STATUS_BAD_VALUE, "PERIODS range")
    check(model.write_status(model.REG_CODE_RATE_HI, 16) == model.STATUS_BAD_VALUE, "CODE_RATE_HI range")
    check(model.write_status(model.REG_CODE_LEN, 5, running=True) == model.STATUS_BUSY, "locked during an epoch")
    check(model.write_status(model.REG_CARR_FREQ, 5, running=True) == model.STATUS_OK, "rate write during an epoch")
    check(model.code_rate_registers((1 << 36) - 1) == (0xFFFFFFFF, 15), "CODE_RATE split")
    memories = model.apply_load({}, model.MEMORY_WELCH, 1, 0x12345678)
    check(memories["welch"][1] == 0x78, "LOAD of a Welch high word keeps bits 7:0")
    check([model.MEMORY_WORDS[n] for n in range(5)] == [2048, 512, 512, 512, 1024], "dump lengths")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        begin = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {function.__name__} ({time.time() - begin:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
