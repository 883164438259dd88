#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Expected results for the testbench runs
# ============================================================================

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sqm_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# Case file layout (tb/sqm_tb.sv reads the same offsets)
# ----------------------------------------------------------------------------

CASE_MAGIC = 0x53514D43

P_MAGIC = 0
P_CARR_FREQ = 1
P_CARR_PHASE = 2
P_CODE_RATE_LO = 3
P_CODE_RATE_HI = 4
P_CODE_LEN = 5
P_CODE_PHASE = 6
P_PERIODS = 7
P_START_COUNT = 8
P_START_FLAGS = 9
P_STREAM = 10
P_CONSTANT = 11
P_GAP = 12
P_EXP_STATUS = 13
P_EXP_START = 14
P_EXP_PERIODS = 15
P_EXP_FRAMES = 16
P_SNAPSHOT_WORDS = 17
P_ACCUM_START = 18
P_ACCUM_END = 19
P_CHANGE_RATE_LO = 20
P_CHANGE_RATE_HI = 21
P_CHANGE_FREQ = 22
P_EVENT_COUNT = 23
P_EVENTS = 24
P_PRESET_COUNT = 40
P_PATTERN = 41

D_FOLD = 64
D_EYE0 = 2112
D_EYE1 = 2624
D_WELCH = 3136
D_SNAPSHOT = 4160
D_PRESETS = 4672
CASE_WORDS = 8192

EVENT_RATE = 1
EVENT_STOP_WAIT = 2
EVENT_STOP_NOW = 3

STREAM_NOISE = 0
STREAM_TONE = 1
STREAM_CONSTANT = 2
STREAM_PATTERN = 3
STREAM_CYCLES = 8192

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# ----------------------------------------------------------------------------
# Sample streams
# ----------------------------------------------------------------------------

# A quarter chip a sample less a little, so a 63-chip period is 126 cycles
FAST_RATE = 0xF_FFF0_0000
SIGNAL_FREQ = 0x0123_4567
SIGNAL_CHIPS = 63


def clip8(value):
    return max(-128, min(127, int(round(value))))


def m_sequence(length):
    # x^6 + x + 1 gives the 63-chip maximal sequence
    state = 0b111111
    chips = []
    for _ in range(length):
        chips.append(1 if state & 1 else -1)
        feedback = (state ^ (state >> 1)) & 1
        state = (state >> 1) | (feedback << 5)
    return chips


def noise_samples():
    # A spread signal under receiver noise, as at the antenna
    generator = random.Random(1023)
    code = m_sequence(SIGNAL_CHIPS)
    samples = []
    for n in range(2 * STREAM_CYCLES):
        chip = code[((n * FAST_RATE) >> 38) % SIGNAL_CHIPS]
        angle = 2 * math.pi * ((n * SIGNAL_FREQ) & MASK32) / 2**32
        i = generator.gauss(0, 22) + 14 * chip * math.cos(angle)
        q = generator.gauss(0, 22) + 14 * chip * math.sin(angle)
        samples.append((clip8(i), clip8(q)))
    return samples


def tone_samples():
    # Amplitude 400 clipped to 8 bits leaves an almost square tone in bin 37
    samples = []
    for n in range(2 * STREAM_CYCLES):
        angle = 2 * math.pi * 37 * n / 512 + 0.3
        samples.append((clip8(400 * math.cos(angle)), clip8(400 * math.sin(angle))))
    return samples


def pack_stream(samples):
    words = []
    for k in range(STREAM_CYCLES):
        (i0, q0), (i1, q1) = samples[2 * k], samples[2 * k + 1]
        words.append(model.pack_snapshot_word((i0, q0, i1, q1)))
    return words


class Stream:
    """Pairs of every valid cycle since core reset, repeating with the word list."""

    def __init__(self, words):
        self.pairs = [model.unpack_snapshot_word(word) for word in words]

    def __len__(self):
        return 1 << 32

    def __getitem__(self, key):
        period = len(self.pairs)
        if isinstance(key, slice):
            return [self.pairs[k % period] for k in range(*key.indices(len(self)))]
        return self.pairs[key % period]


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def run_epoch(stream, start, cfg, initial=None, **options):
    """The model's epoch, with the count of snapshot words that it wrote.

    Words that the epoch did not write keep whatever the memory held, so
    the model is run from two opposite snapshot images and the words on
    which both agree are counted.
    """
    results = []
    for fill in (0, MASK32):
        image = dict(initial or {})
        image["snapshot"] = [fill] * 512
        results.append(model.run_epoch(stream, start, cfg, initial=image, **options))
    result = model.run_epoch(stream, start, cfg, initial=initial, **options)
    captured = 0
    while captured < 512 and results[0]["snapshot"][captured] == results[1]["snapshot"][captured]:
        captured += 1
    result["captured"] = captured
    return result


def code_wraps(cfg, start, count):
    """Valid indexes of the cycles that hold the first count code wraps."""
    phase = (cfg.code_phase << 16) & MASK48
    wraps = []
    index = start
    while len(wraps) < count:
        for _ in range(2):
            phase = (phase + cfg.code_rate) & MASK48
            if phase >> 38 == cfg.code_len:
                phase &= (1 << 38) - 1
                wraps.append(index)
        index += 1
    return wraps


def code_phase_register(chip, fraction22):
    return (chip << 22) | (fraction22 & 0x3FFFFF)


def signal_code_phase(start_index):
    # Code phase of the noise stream's signal at the epoch's first sample
    phase = (2 * start_index * FAST_RATE) % (SIGNAL_CHIPS << 38)
    return code_phase_register(phase >> 38, (phase >> 16) & 0x3FFFFF)


def start_flags(cfg):
    return int(cfg.at_count) | (int(cfg.keep) << 1)


def write_words(path, words, comments):
    lines = ["// Generated by tests/gen_cases.py from model/sqm_model.py, do not edit"]
    lines += ["// " + comment for comment in comments]
    lines += ["%08x" % (word & MASK32) for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, description, cfg, stream_id, start, result, events=(),
               change=None, presets=(), gap=0, constant=0, pattern=()):
    words = [0] * D_PRESETS
    words[P_MAGIC] = CASE_MAGIC
    words[P_CARR_FREQ] = cfg.carr_freq
    words[P_CARR_PHASE] = cfg.carr_phase
    words[P_CODE_RATE_LO], words[P_CODE_RATE_HI] = model.code_rate_registers(cfg.code_rate)
    words[P_CODE_LEN] = cfg.code_len
    words[P_CODE_PHASE] = cfg.code_phase
    words[P_PERIODS] = cfg.periods
    words[P_START_COUNT] = start
    words[P_START_FLAGS] = start_flags(cfg)
    words[P_STREAM] = stream_id
    words[P_CONSTANT] = constant
    words[P_GAP] = gap
    # A STOP taken while accumulating leaves STOP_PENDING set until START
    stop_pending = any(kind == EVENT_STOP_WAIT for _, kind, _ in events)
    words[P_EXP_STATUS] = model.status_register(model.STATE_IDLE, result, stop_pending)
    words[P_EXP_START] = result["epoch_start"]
    words[P_EXP_PERIODS] = result["epoch_periods"]
    words[P_EXP_FRAMES] = result["epoch_frames"]
    words[P_SNAPSHOT_WORDS] = result["captured"]
    words[P_ACCUM_START] = result["accum_start_index"] or 0
    words[P_ACCUM_END] = result["accum_end_index"] or 0
    if change is not None:
        code_rate, carr_freq = change
        words[P_CHANGE_RATE_LO], words[P_CHANGE_RATE_HI] = model.code_rate_registers(code_rate)
        words[P_CHANGE_FREQ] = carr_freq
    if len(events) > 8:
        raise ValueError("at most eight events")
    words[P_EVENT_COUNT] = len(events)
    for n, (index, kind, state) in enumerate(events):
        words[P_EVENTS + 2 * n] = index
        words[P_EVENTS + 2 * n + 1] = kind | (state << 8)
    words[P_PRESET_COUNT] = len(presets)
    if len(pattern) not in (0, 3):
        raise ValueError("a pattern stream repeats three words")
    words[P_PATTERN:P_PATTERN + len(pattern)] = pattern

    for offset, name_ in ((D_FOLD, "fold"), (D_EYE0, "eye0"), (D_EYE1, "eye1"), (D_WELCH, "welch")):
        block = result[name_]
        words[offset:offset + len(block)] = block
    if result["captured"]:
        words[D_SNAPSHOT:D_SNAPSHOT + result["captured"]] = result["snapshot"][:result["captured"]]
    for memory, index, value in presets:
        words += [memory, index, value]
    if len(words) > CASE_WORDS:
        raise ValueError("too many presets")

    comments = [
        f"Case {name}: {description}",
        "Words 0 to 63 hold settings and expected registers, 64 fold, 2112 eye0,",
        "2624 eye1, 3136 welch, 4160 snapshot and 4672 presets (memory, word, value).",
    ]
    write_words(CASES / f"{name}.hex", words, comments)
    print(f"{name:16s} start {start:6d}  periods {result['epoch_periods']:4d}  "
          f"frames {result['epoch_frames']:2d}  status {words[P_EXP_STATUS]:04x}")


def config(**settings):
    cfg = model.EpochConfig(**settings)
    cfg.check()
    return cfg


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload(noise):
    start = 600
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x3C00_0000, code_rate=FAST_RATE,
                 code_len=SIGNAL_CHIPS, code_phase=signal_code_phase(start), periods=240)
    result = run_epoch(noise, start, cfg)
    assert result["epoch_frames"] == 9
    write_case("workload", "three snapshots of a spread signal, 240 periods of 63 chips",
               cfg, STREAM_NOISE, start, result)


def same_counter():
    start = 400
    pair = (100, -20, 100, -20)
    constant = model.pack_snapshot_word(pair)
    stream = Stream([constant] * STREAM_CYCLES)
    # The first wrap comes after one sample, and the fraction then stays
    # below 2^34 for 8,192 samples, so chip phase 0 holds throughout.
    cfg = config(carr_freq=0, carr_phase=0, code_rate=1 << 21, code_len=31,
                 code_phase=code_phase_register(30, 0x3FFFFF), periods=2048)
    stop = start + 4000
    result = run_epoch(stream, start, cfg, stop_after_periods=1, stop_at_index=stop)
    level_word = 22 * 16
    assert result["eye0"][level_word] == 3999 and result["eye1"][level_word] == 4000
    events = [(stop, EVENT_STOP_WAIT, model.STATE_ACCUMULATING),
              (stop, EVENT_STOP_NOW, model.STATE_ACCUMULATING)]
    write_case("same_counter", "constant samples on one eye word of each lane for 4,000 cycles",
               cfg, STREAM_CONSTANT, start, result, events=events, constant=constant)


def eye_pattern():
    # Lane 0 steps through three levels and lane 1 through A, B, B, so every
    # repeat of an eye word comes at a distance of two or three cycles.
    start = 5000
    pairs = [(100, -20, 60, 30), (-100, 40, -60, -10), (20, 5, -60, -10)]
    pattern = [model.pack_snapshot_word(pair) for pair in pairs]
    stream = Stream(pattern)
    cfg = config(carr_freq=0, carr_phase=0, code_rate=1 << 21, code_len=31,
                 code_phase=code_phase_register(30, 0x3FFFFF), periods=2048)
    stop = start + 2000
    result = run_epoch(stream, start, cfg, stop_after_periods=1, stop_at_index=stop)
    for word in (22 * 16, 9 * 16, 17 * 16):
        assert 660 <= result["eye0"][word] <= 670
    events = [(stop, EVENT_STOP_WAIT, model.STATE_ACCUMULATING),
              (stop, EVENT_STOP_NOW, model.STATE_ACCUMULATING)]
    write_case("eye_pattern", "three-cycle level patterns on both eye lanes",
               cfg, STREAM_PATTERN, start, result, events=events, pattern=pattern)


def fold_nco(noise):
    start = 1500
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x9E37_79B9, code_rate=0xE_6F3A_9C5B,
                 code_len=1023, code_phase=code_phase_register(700, 0x2BCDEF), periods=3)
    wraps = code_wraps(cfg, start, 3)
    change_at = (wraps[1] + wraps[2]) // 2
    new_rate = 0xE_0F1E_2D3C
    new_freq = 0x0120_0000
    # Written during period 2, so the increments change at the wrap that ends it
    result = run_epoch(noise, start, cfg, rate_changes=[(3, new_freq, new_rate)])
    events = [(change_at, EVENT_RATE, model.STATE_ACCUMULATING)]
    write_case("fold_nco", "1,023 chips at a rate with a fraction, new rates written in period 2",
               cfg, STREAM_NOISE, start, result, events=events, change=(new_rate, new_freq),
               gap=100)


def stop_cases(noise):
    rate = 0xF_0000_0000

    start = 700
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x1234_5678, code_rate=rate, code_len=47,
                 code_phase=code_phase_register(20, 0x155555), periods=2048)
    wraps = code_wraps(cfg, start, 4)
    stop = (wraps[2] + wraps[3]) // 2
    result = run_epoch(noise, start, cfg, stop_after_periods=3)
    events = [(stop, EVENT_STOP_WAIT, model.STATE_ACCUMULATING)]
    write_case("stop_pending", "STOP in period 3 ends the epoch at the next wrap",
               cfg, STREAM_NOISE, start, result, events=events, gap=50)

    start = 1800
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x8765_4321, code_rate=rate, code_len=47,
                 code_phase=code_phase_register(3, 0x2AAAAA), periods=2048)
    wraps = code_wraps(cfg, start, 3)
    first_stop = wraps[1] + (wraps[2] - wraps[1]) // 3
    second_stop = wraps[1] + 2 * (wraps[2] - wraps[1]) // 3
    result = run_epoch(noise, start, cfg, stop_after_periods=2, stop_at_index=second_stop)
    events = [(first_stop, EVENT_STOP_WAIT, model.STATE_ACCUMULATING),
              (second_stop, EVENT_STOP_NOW, model.STATE_ACCUMULATING)]
    write_case("stop_twice", "a second STOP in period 2 ends the epoch at once",
               cfg, STREAM_NOISE, start, result, events=events, gap=50)

    start = 3000
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0, code_rate=1 << 32, code_len=47,
                 code_phase=code_phase_register(0, 0), periods=10)
    stop = start + 200
    assert code_wraps(cfg, start, 1)[0] > stop + 100
    result = run_epoch(noise, start, cfg, stop_at_index=stop)
    events = [(stop, EVENT_STOP_NOW, model.STATE_ALIGNING)]
    write_case("stop_aligning", "STOP before the first wrap", cfg, STREAM_NOISE, start, result,
               events=events)

    start = 4000
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0, code_rate=0, code_len=47,
                 code_phase=code_phase_register(46, 0x3FFFFF), periods=10)
    stop = start + 1000
    result = run_epoch(noise, start, cfg, stop_at_index=stop)
    events = [(stop, EVENT_STOP_NOW, model.STATE_ALIGNING)]
    write_case("stop_rate_zero", "code rate 0 never wraps, so STOP ends the epoch",
               cfg, STREAM_NOISE, start, result, events=events)


def reset_fabric(noise):
    start = 400
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x0F0F_0F0F, code_rate=FAST_RATE,
                 code_len=SIGNAL_CHIPS, code_phase=signal_code_phase(start), periods=40)
    result = run_epoch(noise, start, cfg)
    write_case("reset_fabric", "an epoch that fabric resets must leave alone",
               cfg, STREAM_NOISE, start, result)


def dump_start(noise):
    start = 500
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x2468_ACE0, code_rate=FAST_RATE,
                 code_len=SIGNAL_CHIPS, code_phase=signal_code_phase(start), periods=3)
    first = run_epoch(noise, start, cfg)
    write_case("dump_start_first", "fold contents for the DUMP ahead of START",
               cfg, STREAM_NOISE, start, first)
    assert first["accum_end_index"] < 1400

    start = 1500
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x1357_9BDF, code_rate=FAST_RATE,
                 code_len=SIGNAL_CHIPS, code_phase=signal_code_phase(start), periods=3)
    second = run_epoch(noise, start, cfg)
    write_case("dump_start_second", "the epoch started behind the DUMP",
               cfg, STREAM_NOISE, start, second)


def saturation(noise):
    start = 800
    cfg = config(carr_freq=SIGNAL_FREQ, carr_phase=0x5555_AAAA, code_rate=FAST_RATE,
                 code_len=SIGNAL_CHIPS, code_phase=signal_code_phase(start), periods=5,
                 keep=True)
    plain = run_epoch(noise, start, cfg, initial=None)

    # Presets sit half the epoch's increase below each limit, and one word of
    # each memory ends exactly on its limit without saturating.
    memories = {"fold": [0] * 2048, "eye0": [0] * 512, "eye1": [0] * 512, "welch": [0] * 1024}
    presets = []

    def preset(memory, index, value):
        model.apply_load(memories, memory, index, value)
        presets.append((memory, index, value & MASK32))

    fold = model.fold_sums(plain)
    ranked = sorted(range(1024), key=lambda b: -abs(fold[b][0]))
    for n, chip in enumerate(ranked[:9]):
        delta = fold[chip][0]
        if n == 8:
            value = (1 << 31) - 1 - delta if delta > 0 else -(1 << 31) - delta
        elif delta > 0:
            value = (1 << 31) - 1 - delta // 2
        else:
            value = -(1 << 31) - delta // 2
        preset(model.MEMORY_FOLD, 2 * chip, value)
    ranked = sorted(range(1024), key=lambda b: -abs(fold[b][1]))
    for chip in ranked[:4]:
        delta = fold[chip][1]
        value = (1 << 31) - 1 - delta // 2 if delta > 0 else -(1 << 31) - delta // 2
        preset(model.MEMORY_FOLD, 2 * chip + 1, value)

    for lane, memory in ((0, model.MEMORY_EYE0), (1, model.MEMORY_EYE1)):
        counts = plain[f"eye{lane}"]
        ranked = sorted(range(512), key=lambda w: -counts[w])
        for n, word in enumerate(ranked[:6]):
            if n == 5:
                value = model.MAX32 - counts[word]
            else:
                value = model.MAX32 - counts[word] // 2
            preset(memory, word, value)

    sums = model.welch_sums(plain)
    ranked = sorted(range(512), key=lambda k: -sums[k])
    for n, k in enumerate(ranked[:9]):
        if n == 8:
            value = model.MAX40 - sums[k]
        else:
            value = model.MAX40 - sums[k] // 2
        preset(model.MEMORY_WELCH, 2 * k, value & MASK32)
        preset(model.MEMORY_WELCH, 2 * k + 1, value >> 32)

    result = run_epoch(noise, start, cfg, initial=memories)
    assert result["fold_sat"] and result["eye_sat"] and result["welch_sat"]
    write_case("saturation", "presets near every limit, then START with KEEP",
               cfg, STREAM_NOISE, start, result, presets=presets)


def clipped(tone):
    start = 500
    cfg = config(carr_freq=0, carr_phase=0, code_rate=FAST_RATE, code_len=SIGNAL_CHIPS,
                 code_phase=code_phase_register(10, 0), periods=5)
    result = run_epoch(tone, start, cfg)
    assert result["epoch_frames"] == 3
    write_case("clipped", "clipped full-scale tone through the transform",
               cfg, STREAM_TONE, start, result)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    noise_words = pack_stream(noise_samples())
    tone_words = pack_stream(tone_samples())
    write_words(CASES / "stream_noise.hex", noise_words,
                ["Spread signal in noise, valid cycle k at line k, as {Q1, I1, Q0, I0}"])
    write_words(CASES / "stream_tone.hex", tone_words,
                ["Clipped full-scale tone, valid cycle k at line k, as {Q1, I1, Q0, I0}"])
    noise = Stream(noise_words)
    tone = Stream(tone_words)

    workload(noise)
    same_counter()
    eye_pattern()
    fold_nco(noise)
    stop_cases(noise)
    reset_fabric(noise)
    dump_start(noise)
    saturation(noise)
    clipped(tone)


if __name__ == "__main__":
    main()
