# ============================================================================
# sqm_model.py   Bit-exact reference model of Batten-SQM
# ============================================================================

from dataclasses import dataclass
from fractions import Fraction

try:
    from gen_tables import sine_tables, hann_table, twiddle_table
except ImportError:
    from .gen_tables import sine_tables, hann_table, twiddle_table

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MAX32 = MASK32
MAX40 = (1 << 40) - 1
FRACTION_BITS = 38


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rhu(x, n):
    """Round half up: (x + 2^(n-1)) >>> n."""
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    """Signed saturation to bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def bitrev9(m):
    result = 0
    for _ in range(9):
        result = (result << 1) | (m & 1)
        m >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

COSINE, SINE = sine_tables()
HANN = hann_table()
TWIDDLE_REAL, TWIDDLE_IMAG = twiddle_table()
BITREV9 = [bitrev9(m) for m in range(512)]


# ----------------------------------------------------------------------------
# Carrier wipe-off
# ----------------------------------------------------------------------------

def wipeoff(i, q, phase32):
    k = (phase32 & MASK32) >> 22
    c = COSINE[k]
    s = SINE[k]
    return rhu(i * c + q * s, 6), rhu(q * c - i * s, 6)


def eye_address(in_phase, code_phase48):
    level = (in_phase + 2048) >> 7
    return level * 16 + ((code_phase48 >> 34) & 15)


# ----------------------------------------------------------------------------
# Window, FFT and power
# ----------------------------------------------------------------------------

def window(samples):
    """Hann-windowed frame of 512 (i, q) samples, as (re, im) pairs."""
    if len(samples) != 512:
        raise ValueError("a frame holds 512 samples")
    return [(rhu(i * w, 7), rhu(q * w, 7)) for (i, q), w in zip(samples, HANN)]


def fft512(pairs, saturation=None, saturate=True):
    """In-place radix-2 DIT FFT at 16 bits, output bin k at index k.

    saturation, if a list, collects (stage, address, part, unsaturated value)
    for every clamp. saturate=False gives the same arithmetic without clamps,
    as a reference for the saturation tests.
    """
    if len(pairs) != 512:
        raise ValueError("the FFT takes 512 points")
    real = [0] * 512
    imag = [0] * 512
    for m, (re, im) in enumerate(pairs):
        real[BITREV9[m]] = re
        imag[BITREV9[m]] = im

    def clamp(value, stage, address, part):
        if not saturate:
            return value
        clamped = sat(value, 16)
        if clamped != value and saturation is not None:
            saturation.append((stage, address, part, value))
        return clamped

    for stage in range(1, 10):
        half = 1 << (stage - 1)
        stride = 1 << (9 - stage)
        for group in range(0, 512, 2 * half):
            for j in range(half):
                a = group + j
                b = a + half
                wr = TWIDDLE_REAL[j * stride]
                wi = TWIDDLE_IMAG[j * stride]
                br = real[b]
                bi = imag[b]
                tr = (br * wr - bi * wi + 16384) >> 15
                ti = (br * wi + bi * wr + 16384) >> 15
                ar = real[a]
                ai = imag[a]
                if stage == 1:
                    sum_r, sum_i = ar + tr, ai + ti
                    difference_r, difference_i = ar - tr, ai - ti
                else:
                    sum_r, sum_i = (ar + tr + 1) >> 1, (ai + ti + 1) >> 1
                    difference_r, difference_i = (ar - tr + 1) >> 1, (ai - ti + 1) >> 1
                real[a] = clamp(sum_r, stage, a, 0)
                imag[a] = clamp(sum_i, stage, a, 1)
                real[b] = clamp(difference_r, stage, b, 0)
                imag[b] = clamp(difference_i, stage, b, 1)
    return list(zip(real, imag))


def power(spectrum):
    return [(re * re + im * im + 64) >> 7 for re, im in spectrum]


def frame_power(samples512):
    return power(fft512(window(samples512)))


# ----------------------------------------------------------------------------
# Epoch
# ----------------------------------------------------------------------------

SNAPSHOT_CYCLES = 512


@dataclass
class EpochConfig:
    """Register values of one epoch; at_count only tells how start_index was found."""

    carr_freq: int = 0
    carr_phase: int = 0
    code_rate: int = 0
    code_len: int = 1023
    code_phase: int = 0
    periods: int = 2048
    bfly_mults: int = 4
    at_count: bool = True
    keep: bool = False

    def snapshot_period(self):
        return 11264 if self.bfly_mults == 4 else 19456

    def check(self):
        if not 0 <= self.carr_freq <= MASK32 or not 0 <= self.carr_phase <= MASK32:
            raise ValueError("carrier registers are 32 bits")
        if not 0 <= self.code_rate < (1 << 36):
            raise ValueError("the code rate is 36 bits")
        if not 1 <= self.code_len <= 1023:
            raise ValueError("CODE_LEN is 1 to 1023")
        if not 0 <= self.code_phase <= MASK32:
            raise ValueError("CODE_PHASE is 32 bits")
        if not 1 <= self.periods <= 2048:
            raise ValueError("PERIODS is 1 to 2048")
        if self.bfly_mults not in (2, 3, 4):
            raise ValueError("BFLY_MULTS is 2 to 4")


def pack_snapshot_word(pair):
    i0, q0, i1, q1 = pair
    return ((q1 & 255) << 24) | ((i1 & 255) << 16) | ((q0 & 255) << 8) | (i0 & 255)


def unpack_snapshot_word(word):
    return tuple(to_signed(word >> shift, 8) for shift in (0, 8, 16, 24))


def snapshot_frames(snapshot_pairs):
    """The three frames of one snapshot, as lists of 512 (i, q) samples."""
    samples = []
    for i0, q0, i1, q1 in snapshot_pairs:
        samples.append((i0, q0))
        samples.append((i1, q1))
    return [samples[256 * f:256 * f + 512] for f in range(3)]


def _memories(initial, keep):
    fold_i = [0] * 1024
    fold_q = [0] * 1024
    eye = [[0] * 512, [0] * 512]
    welch = [0] * 512
    snapshot = None
    initial = initial or {}
    if keep:
        if "fold" in initial:
            words = initial["fold"]
            fold_i = [to_signed(words[2 * b], 32) for b in range(1024)]
            fold_q = [to_signed(words[2 * b + 1], 32) for b in range(1024)]
        for lane in (0, 1):
            if f"eye{lane}" in initial:
                eye[lane] = [word & MASK32 for word in initial[f"eye{lane}"]]
        if "welch" in initial:
            words = initial["welch"]
            welch = [(words[2 * k] & MASK32) | ((words[2 * k + 1] & 255) << 32) for k in range(512)]
    if initial.get("snapshot") is not None:
        snapshot = [word & MASK32 for word in initial["snapshot"]]
    return fold_i, fold_q, eye, welch, snapshot


def run_epoch(pairs, start_index, cfg, initial=None, stop_after_periods=None,
              rate_changes=None, stop_at_index=None):
    """Run one epoch from the valid cycle start_index of pairs.

    pairs holds (i0, q0, i1, q1) for every valid cycle since core reset.
    stop_after_periods ends accumulation at the wrap that closes that period
    (a STOP during accumulation). stop_at_index ends it before that valid
    cycle (a second STOP). rate_changes holds (period_index, carr_freq,
    code_rate), applied from the valid cycle after the one that holds wrap
    period_index.

    Memories come back in dump order. accum_start_index is the first cycle
    whose lane 0 sample accumulates, and the snapshot grid starts there.
    accum_end_index is the cycle after the last one with any accumulating
    sample. ended is False where the input ran out first.
    """
    cfg.check()
    fold_i, fold_q, eye, welch, snapshot = _memories(initial, cfg.keep)

    last_period = cfg.periods
    if stop_after_periods is not None:
        if stop_after_periods < 1:
            raise ValueError("a pending STOP ends at a wrap during accumulation")
        last_period = min(last_period, stop_after_periods)
    changes = {}
    for period_index, carr_freq, code_rate in rate_changes or ():
        changes[period_index] = (carr_freq & MASK32, code_rate)

    carr_freq = cfg.carr_freq
    code_rate = cfg.code_rate
    code_len = cfg.code_len
    phi = cfg.carr_phase
    code_phase = (cfg.code_phase << 16) & MASK48
    period = 0
    pending_change = None
    fold_sat = False
    eye_sat = False
    stopped = False

    accum_start = None
    last_lane0 = None
    last_any = None
    whole_periods = 0

    visit_key = None
    presum_i = presum_q = 0
    partial_i = partial_q = 0
    eye0, eye1 = eye

    def commit():
        nonlocal presum_i, presum_q, partial_i, partial_q, fold_sat
        total_i = presum_i + partial_i
        total_q = presum_q + partial_q
        presum_i = sat(total_i, 32)
        presum_q = sat(total_q, 32)
        fold_sat |= presum_i != total_i or presum_q != total_q
        partial_i = partial_q = 0

    def flush():
        nonlocal presum_i, presum_q, fold_sat, visit_key
        commit()
        chip = visit_key & 1023
        total_i = fold_i[chip] + presum_i
        total_q = fold_q[chip] + presum_q
        fold_i[chip] = sat(total_i, 32)
        fold_q[chip] = sat(total_q, 32)
        fold_sat |= fold_i[chip] != total_i or fold_q[chip] != total_q
        presum_i = presum_q = 0
        visit_key = None

    index = start_index
    while index < len(pairs) and period <= last_period:
        if stop_at_index is not None and index >= stop_at_index:
            stopped = True
            break
        if pending_change is not None:
            carr_freq, code_rate = pending_change
            pending_change = None

        i0, q0, i1, q1 = pairs[index]
        for lane, i, q in ((0, i0, q0), (1, i1, q1)):
            if 1 <= period <= last_period:
                in_phase, quadrature = wipeoff(i, q, phi)

                address = eye_address(in_phase, code_phase)
                counts = eye1 if lane else eye0
                if counts[address] == MAX32:
                    eye_sat = True
                else:
                    counts[address] += 1

                key = (period << 10) | (code_phase >> FRACTION_BITS)
                if key != visit_key:
                    if visit_key is not None:
                        flush()
                    visit_key = key
                partial_i += in_phase
                partial_q += quadrature

                last_any = index
                if lane == 0:
                    last_lane0 = index
                    if accum_start is None:
                        accum_start = index

            phi = (phi + carr_freq) & MASK32
            code_phase = (code_phase + code_rate) & MASK48
            if code_phase >> FRACTION_BITS == code_len:
                code_phase &= (1 << FRACTION_BITS) - 1
                if 1 <= period <= last_period:
                    whole_periods += 1
                    if visit_key is not None:
                        flush()
                period += 1
                if period in changes:
                    pending_change = changes[period]
                if period > last_period:
                    break

        # The cycle's samples of a visit enter the pre-sum together.
        if visit_key is not None:
            commit()
        index += 1

    if visit_key is not None:
        flush()

    # Snapshots and frames
    period_cycles = cfg.snapshot_period()
    snapshot_starts = []
    frames = []
    welch_sat = False
    if accum_start is not None:
        start = accum_start
        while start + SNAPSHOT_CYCLES - 1 <= last_lane0:
            snapshot_starts.append(start)
            start += period_cycles
    for start in snapshot_starts:
        cycles = pairs[start:start + SNAPSHOT_CYCLES]
        snapshot = [pack_snapshot_word(pair) for pair in cycles]
        for samples in snapshot_frames(cycles):
            frame = frame_power(samples)
            frames.append(frame)
            for k, value in enumerate(frame):
                total = welch[k] + value
                if total > MAX40:
                    welch[k] = MAX40
                    welch_sat = True
                else:
                    welch[k] = total

    # A capture cut by the end of accumulation has already overwritten the
    # first words of the memory, so the memory holds a mixed snapshot.
    if accum_start is not None:
        start = accum_start + len(snapshot_starts) * period_cycles
        if start <= last_lane0:
            if snapshot is None:
                snapshot = [0] * SNAPSHOT_CYCLES
            for offset, pair in enumerate(pairs[start:last_lane0 + 1]):
                snapshot[offset] = pack_snapshot_word(pair)

    fold_words = []
    for b in range(1024):
        fold_words.append(fold_i[b] & MASK32)
        fold_words.append(fold_q[b] & MASK32)
    welch_words = []
    for value in welch:
        welch_words.append(value & MASK32)
        welch_words.append(value >> 32)

    return {
        "fold": fold_words,
        "eye0": list(eye0),
        "eye1": list(eye1),
        "welch": welch_words,
        "snapshot": snapshot,
        "epoch_start": start_index,
        "epoch_periods": whole_periods,
        "epoch_frames": len(frames),
        "fold_sat": fold_sat,
        "eye_sat": eye_sat,
        "welch_sat": welch_sat,
        "incomplete": stopped,
        "ended": period > last_period or stopped,
        "frames": frames,
        "accum_start_index": accum_start,
        "accum_end_index": None if last_any is None else last_any + 1,
        "snapshot_starts": snapshot_starts,
    }


# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

MEMORY_FOLD = 0
MEMORY_EYE0 = 1
MEMORY_EYE1 = 2
MEMORY_SNAPSHOT = 3
MEMORY_WELCH = 4

MEMORY_NAMES = {0: "fold", 1: "eye0", 2: "eye1", 3: "snapshot", 4: "welch"}
MEMORY_WORDS = {0: 2048, 1: 512, 2: 512, 3: 512, 4: 1024}


def memory_number(memory):
    if isinstance(memory, int):
        return memory
    for number, name in MEMORY_NAMES.items():
        if name == memory:
            return number
    raise ValueError(f"no memory {memory!r}")


def dump_words(memory, result):
    """Payload of a DUMP of memory (name or number) after an epoch."""
    name = MEMORY_NAMES[memory_number(memory)]
    words = result[name]
    if words is None:
        raise ValueError(f"{name} memory content is undefined")
    return list(words)


def apply_load(memories, memory, word, value):
    """LOAD one word into a dict of memories in dump order."""
    number = memory_number(memory)
    name = MEMORY_NAMES[number]
    if name not in memories or memories[name] is None:
        memories[name] = [0] * MEMORY_WORDS[number]
    if number == MEMORY_WELCH and word % 2:
        value &= 255
    memories[name][word] = value & MASK32
    return memories


def fold_sums(result):
    words = result["fold"]
    return [(to_signed(words[2 * b], 32), to_signed(words[2 * b + 1], 32)) for b in range(1024)]


def welch_sums(result):
    words = result["welch"]
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(512)]


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_START = 0x03
OP_STOP = 0x04
OP_DUMP = 0x05
OP_LOAD = 0x06

DATA_BEATS = {OP_REG_WRITE: 1, OP_REG_READ: 0, OP_START: 0, OP_STOP: 0, OP_DUMP: 0, OP_LOAD: 1}

STATUS_OK = 0
STATUS_BAD_OPCODE = 1
STATUS_BUSY = 2
STATUS_MALFORMED = 3
STATUS_BAD_ADDRESS = 4
STATUS_BAD_VALUE = 5
STATUS_NOT_RUNNING = 6
STATUS_ABORTED = 7

TRAILER_OK = 0xFF000000
TRAILER_ABORTED = 0xFF070000


def header(opcode, status, info=0):
    """Response header: opcode with bit 7 set, status, address or count."""
    return ((opcode | 0x80) & 255) << 24 | (status & 255) << 16 | (info & 0xFFFF)


def command_reg_write(address, value):
    return [OP_REG_WRITE << 24 | (address & 0xFFFF), value & MASK32]


def command_reg_read(address):
    return [OP_REG_READ << 24 | (address & 0xFFFF)]


def command_start(at_count=False, keep=False):
    return [OP_START << 24 | (int(keep) << 1) | int(at_count)]


def command_stop():
    return [OP_STOP << 24]


def command_dump(memory):
    return [OP_DUMP << 24 | memory_number(memory)]


def command_load(memory, word, value):
    return [OP_LOAD << 24 | (word & 0xFFF) << 4 | memory_number(memory), value & MASK32]


def response_reg_read(address, value):
    return [header(OP_REG_READ, STATUS_OK, address), value & MASK32, TRAILER_OK]


def response_dump(memory, words):
    return [header(OP_DUMP, STATUS_OK, len(words))] + [word & MASK32 for word in words] + [TRAILER_OK]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID = 0x0000
REG_STATUS = 0x0001
REG_CARR_FREQ = 0x0002
REG_CARR_PHASE = 0x0003
REG_CODE_RATE_LO = 0x0004
REG_CODE_RATE_HI = 0x0005
REG_CODE_LEN = 0x0006
REG_CODE_PHASE = 0x0007
REG_PERIODS = 0x0008
REG_START_COUNT = 0x0009
REG_VALID_COUNT = 0x000A
REG_EPOCH_START = 0x000B
REG_EPOCH_PERIODS = 0x000C
REG_EPOCH_FRAMES = 0x000D

REGISTER_NAMES = {
    REG_ID: "ID",
    REG_STATUS: "STATUS",
    REG_CARR_FREQ: "CARR_FREQ",
    REG_CARR_PHASE: "CARR_PHASE",
    REG_CODE_RATE_LO: "CODE_RATE_LO",
    REG_CODE_RATE_HI: "CODE_RATE_HI",
    REG_CODE_LEN: "CODE_LEN",
    REG_CODE_PHASE: "CODE_PHASE",
    REG_PERIODS: "PERIODS",
    REG_START_COUNT: "START_COUNT",
    REG_VALID_COUNT: "VALID_COUNT",
    REG_EPOCH_START: "EPOCH_START",
    REG_EPOCH_PERIODS: "EPOCH_PERIODS",
    REG_EPOCH_FRAMES: "EPOCH_FRAMES",
}

REGISTER_RESET = {address: 0 for address in REGISTER_NAMES}
REGISTER_RESET[REG_ID] = 0x53514D01
REGISTER_RESET[REG_CODE_LEN] = 1023
REGISTER_RESET[REG_PERIODS] = 2048

READ_ONLY = {REG_ID, REG_STATUS, REG_VALID_COUNT, REG_EPOCH_START, REG_EPOCH_PERIODS, REG_EPOCH_FRAMES}
LOCKED_WHILE_RUNNING = {REG_CODE_LEN, REG_CODE_PHASE, REG_CARR_PHASE, REG_PERIODS, REG_START_COUNT}

STATE_IDLE = 0
STATE_CLEARING = 1
STATE_ARMED = 2
STATE_ALIGNING = 3
STATE_ACCUMULATING = 4
STATE_DRAINING = 5
STATE_DUMPING = 6

STATUS_FOLD_SAT = 1 << 8
STATUS_EYE_SAT = 1 << 9
STATUS_WELCH_SAT = 1 << 10
STATUS_INCOMPLETE = 1 << 11
STATUS_STOP_PENDING = 1 << 12


def write_status(address, value, running=False):
    """Status of a REG_WRITE, checked as address, then epoch, then value."""
    if address not in REGISTER_NAMES or address in READ_ONLY:
        return STATUS_BAD_ADDRESS
    if running and address in LOCKED_WHILE_RUNNING:
        return STATUS_BUSY
    if address == REG_CODE_LEN and not 1 <= value <= 1023:
        return STATUS_BAD_VALUE
    if address == REG_PERIODS and not 1 <= value <= 2048:
        return STATUS_BAD_VALUE
    if address == REG_CODE_RATE_HI and value > 15:
        return STATUS_BAD_VALUE
    return STATUS_OK


def status_register(state, result=None, stop_pending=False):
    value = state & 7
    if result is not None:
        value |= STATUS_FOLD_SAT if result["fold_sat"] else 0
        value |= STATUS_EYE_SAT if result["eye_sat"] else 0
        value |= STATUS_WELCH_SAT if result["welch_sat"] else 0
        value |= STATUS_INCOMPLETE if result["incomplete"] else 0
    value |= STATUS_STOP_PENDING if stop_pending else 0
    return value


def code_rate_registers(code_rate):
    """CODE_RATE_LO and CODE_RATE_HI for a 36-bit rate."""
    return code_rate & MASK32, (code_rate >> 32) & 15


def nearest_code_rate(chip_rate, sample_rate):
    """Nearest 36-bit increment for a chip rate, in 2^-38 chip a sample."""
    exact = Fraction(chip_rate) * (1 << FRACTION_BITS) / Fraction(sample_rate)
    return int(exact + Fraction(1, 2)) if exact >= 0 else -int(-exact + Fraction(1, 2))
