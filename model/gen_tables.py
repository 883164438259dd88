#!/usr/bin/env python3
# ============================================================================
# gen_tables.py   Sine, Hann and twiddle tables for model and RTL
# ============================================================================

import argparse
import functools
import os
import sys
import math
from decimal import Decimal, ROUND_FLOOR, localcontext
from fractions import Fraction

PRECISION = 70
TIE_MARGIN = Decimal("1e-9")

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ----------------------------------------------------------------------------
# Exact trigonometry
# ----------------------------------------------------------------------------

def _arctan_inverse(x):
    total = Decimal(0)
    power = Decimal(1) / x
    square = x * x
    n = 0
    while True:
        term = power / (2 * n + 1)
        if term < Decimal(10) ** (-PRECISION - 5):
            return total
        total += -term if n % 2 else term
        power /= square
        n += 1


@functools.lru_cache(maxsize=None)
def _pi():
    with localcontext() as context:
        context.prec = PRECISION + 10
        return 16 * _arctan_inverse(Decimal(5)) - 4 * _arctan_inverse(Decimal(239))


def _series(x, start):
    total = Decimal(0)
    term = Decimal(1) if start == 0 else x
    n = start
    square = x * x
    while abs(term) > Decimal(10) ** (-PRECISION - 5):
        total += term
        term = -term * square / ((n + 1) * (n + 2))
        n += 2
    return total


@functools.lru_cache(maxsize=None)
def cos_sin_turn(k, n):
    """Cosine and sine of 2 pi k / n at PRECISION digits.

    Quarter turns are returned exactly, because their scaled values can sit
    exactly on a rounding boundary (the Hann window at m = 128 and 384).
    """
    k %= n
    if (4 * k) % n == 0:
        quarter = (4 * k) // n
        return [(1, 0), (0, 1), (-1, 0), (0, -1)][quarter]
    with localcontext() as context:
        context.prec = PRECISION + 10
        angle = 2 * _pi() * k / n
        return (+_series(angle, 0), +_series(angle, 1))


def round_half_up(value, what):
    """floor(value + 1/2) of an exact or high-precision value.

    Every value that is not exact must lie at least TIE_MARGIN from a
    rounding boundary, so that the result cannot depend on the precision.
    """
    if isinstance(value, (int, Fraction)):
        return math.floor(value + Fraction(1, 2))
    with localcontext() as context:
        context.prec = PRECISION
        shifted = value + Decimal("0.5")
        result = int(shifted.to_integral_value(rounding=ROUND_FLOOR))
        fraction = shifted - result
        distance = min(fraction, 1 - fraction)
    if distance < TIE_MARGIN:
        raise ArithmeticError(f"{what} lies within {TIE_MARGIN} of a rounding boundary")
    return result


def _scaled(scale, value):
    if isinstance(value, int):
        return scale * value
    return Decimal(scale) * value


def _hann_value(m):
    cosine = cos_sin_turn(m, 512)[0]
    if isinstance(cosine, int):
        return Fraction(32767 * (1 - cosine), 2)
    return Decimal(32767) * (1 - cosine) / 2


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def _sine_tables():
    cosine = []
    sine = []
    for k in range(1024):
        c, s = cos_sin_turn(k, 1024)
        cosine.append(round_half_up(_scaled(511, c), f"C[{k}]"))
        sine.append(round_half_up(_scaled(511, s), f"S[{k}]"))
    return tuple(cosine), tuple(sine)


@functools.lru_cache(maxsize=None)
def _hann_table():
    return tuple(round_half_up(_hann_value(m), f"W[{m}]") for m in range(512))


@functools.lru_cache(maxsize=None)
def _twiddle_table():
    real = []
    imag = []
    for e in range(256):
        c, s = cos_sin_turn(e, 512)
        real.append(round_half_up(_scaled(32767, c), f"Wr[{e}]"))
        imag.append(round_half_up(_scaled(-32767, s), f"Wi[{e}]"))
    return tuple(real), tuple(imag)


def sine_tables():
    cosine, sine = _sine_tables()
    return list(cosine), list(sine)


def hann_table():
    return list(_hann_table())


def twiddle_table():
    real, imag = _twiddle_table()
    return list(real), list(imag)


def smallest_tie_distance():
    """Closest approach of any non-exact table value to a rounding boundary."""
    values = []
    for k in range(1024):
        for scale, part in ((511, 0), (511, 1)):
            values.append(_scaled(scale, cos_sin_turn(k, 1024)[part]))
    for m in range(512):
        values.append(_hann_value(m))
    for e in range(256):
        values.append(_scaled(32767, cos_sin_turn(e, 512)[0]))
        values.append(_scaled(-32767, cos_sin_turn(e, 512)[1]))
    smallest = Decimal(1)
    with localcontext() as context:
        context.prec = PRECISION
        for value in values:
            if isinstance(value, (int, Fraction)):
                continue
            shifted = value + Decimal("0.5")
            fraction = shifted - shifted.to_integral_value(rounding=ROUND_FLOOR)
            smallest = min(smallest, fraction, 1 - fraction)
    return smallest


# ----------------------------------------------------------------------------
# Quarter-wave forms used by the RTL
# ----------------------------------------------------------------------------

def sine_quarters():
    cosine, sine = sine_tables()
    quarter_cosine = cosine[:256]
    quarter_sine = sine[:256]
    for k in range(1024):
        r = k & 255
        swap = (k >> 8) & 1
        cosine_negative = ((k >> 9) ^ (k >> 8)) & 1
        sine_negative = (k >> 9) & 1
        c = quarter_sine[r] if swap else quarter_cosine[r]
        s = quarter_cosine[r] if swap else quarter_sine[r]
        if cosine_negative:
            c = -c
        if sine_negative:
            s = -s
        if (c, s) != (cosine[k], sine[k]):
            raise ArithmeticError(f"sine quarter symmetry fails at k = {k}")
    return quarter_cosine, quarter_sine


def hann_half():
    weight = hann_table()
    for m in range(512):
        folded = (-m) % 512 if m >= 256 else m
        if weight[folded] != weight[m]:
            raise ArithmeticError(f"Hann symmetry fails at m = {m}")
    return weight[:257]


def twiddle_quarters():
    real, imag = twiddle_table()
    quarter_cosine = real[:128]
    quarter_sine = [-value for value in imag[:128]]
    for e in range(256):
        r = e & 127
        if e >> 7:
            expected = (-quarter_sine[r], -quarter_cosine[r])
        else:
            expected = (quarter_cosine[r], -quarter_sine[r])
        if expected != (real[e], imag[e]):
            raise ArithmeticError(f"twiddle quarter symmetry fails at e = {e}")
    return quarter_cosine, quarter_sine


# ----------------------------------------------------------------------------
# Verilog writers
# ----------------------------------------------------------------------------

RULE = "// " + "=" * 76


def _banner(name, description):
    return [RULE, f"// {name}   {description}", RULE, ""]


def _case(indent, selector, target, index_bits, value_bits, values, default=None):
    lines = [f"{indent}always @(*) begin", f"{indent}    case ({selector})"]
    label_width = max(len(f"{index_bits}'d{len(values) - 1}:"), len("default:") if default is not None else 0)
    for index, value in enumerate(values):
        label = f"{index_bits}'d{index}:".ljust(label_width)
        lines.append(f"{indent}        {label} {target} = {value_bits}'d{value};")
    if default is not None:
        label = "default:".ljust(label_width)
        lines.append(f"{indent}        {label} {target} = {value_bits}'d{default};")
    lines += [f"{indent}    endcase", f"{indent}end", ""]
    return lines


def sine_verilog():
    quarter_cosine, quarter_sine = sine_quarters()
    lines = _banner("sqm_sine_table.v", "Carrier sine table, generated by model/gen_tables.py, do not edit")
    lines += [
        "module sqm_sine_table (",
        "    input  wire [9:0] index,",
        "    output wire [9:0] cosine,",
        "    output wire [9:0] sine",
        ");",
        "",
        "    // First quadrant",
        "    reg [8:0] quarter_cosine;",
        "    reg [8:0] quarter_sine;",
        "",
    ]
    lines += _case("    ", "index[7:0]", "quarter_cosine", 8, 9, quarter_cosine)
    lines += _case("    ", "index[7:0]", "quarter_sine", 8, 9, quarter_sine)
    lines += [
        "    // Quadrant symmetry",
        "    wire       swap             = index[8];",
        "    wire       cosine_negative  = index[9] ^ index[8];",
        "    wire       sine_negative    = index[9];",
        "    wire [9:0] cosine_magnitude = {1'b0, swap ? quarter_sine : quarter_cosine};",
        "    wire [9:0] sine_magnitude   = {1'b0, swap ? quarter_cosine : quarter_sine};",
        "",
        "    assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;",
        "    assign sine   = sine_negative ? -sine_magnitude : sine_magnitude;",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def hann_verilog():
    half = hann_half()
    lines = _banner("sqm_hann_table.v", "Hann window table, generated by model/gen_tables.py, do not edit")
    lines += [
        "module sqm_hann_table (",
        "    input  wire [8:0]  index,",
        "    output reg  [15:0] weight",
        ");",
        "",
        "    // Mirror the second half onto 1 to 256",
        "    wire [8:0] folded = index[8] ? 9'd0 - index : index;",
        "",
    ]
    lines += _case("    ", "folded", "weight", 9, 16, half, default=0)
    lines += ["endmodule"]
    return "\n".join(lines) + "\n"


def twiddle_verilog():
    quarter_cosine, quarter_sine = twiddle_quarters()
    lines = _banner("sqm_twiddle_table.v", "FFT twiddle table, generated by model/gen_tables.py, do not edit")
    lines += [
        "module sqm_twiddle_table (",
        "    input  wire [7:0]  index,",
        "    output wire [15:0] real_part,",
        "    output wire [15:0] imag_part",
        ");",
        "",
        "    // First quadrant",
        "    reg [14:0] quarter_cosine;",
        "    reg [14:0] quarter_sine;",
        "",
    ]
    lines += _case("    ", "index[6:0]", "quarter_cosine", 7, 15, quarter_cosine)
    lines += _case("    ", "index[6:0]", "quarter_sine", 7, 15, quarter_sine)
    lines += [
        "    // Second quadrant by symmetry",
        "    wire [15:0] real_magnitude = {1'b0, index[7] ? quarter_sine : quarter_cosine};",
        "    wire [15:0] imag_magnitude = {1'b0, index[7] ? quarter_cosine : quarter_sine};",
        "",
        "    assign real_part = index[7] ? -real_magnitude : real_magnitude;",
        "    assign imag_part = -imag_magnitude;",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


OUTPUTS = {
    "sqm_sine_table.v": sine_verilog,
    "sqm_hann_table.v": hann_verilog,
    "sqm_twiddle_table.v": twiddle_verilog,
}


def main():
    parser = argparse.ArgumentParser(description="Write the generated RTL tables.")
    parser.add_argument("--out", default=os.path.join(REPO, "rtl"), help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()

    stale = []
    for name, writer in OUTPUTS.items():
        text = writer()
        path = os.path.join(args.out, name)
        if args.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(path)
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {path}")

    if stale:
        for path in stale:
            print(f"out of date: {path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
