#!/usr/bin/env python3
"""Writes the numeric vectors and the sustained-workload data used by the testbench.

The expected values are computed here with exact rational arithmetic, directly from the
rules of the Numerics section of the specification, and not through the reference model.
Run from the repository root: python3 tests/cases/gen_cases.py
"""

import random
from fractions import Fraction
from pathlib import Path

OUT = Path(__file__).resolve().parent

E4M3, E5M2, E2M1 = 0, 1, 2
NAN = "nan"


def decode(fmt, code):
    """Returns ('nan',), ('inf', sign) or ('num', Fraction)."""
    if fmt == E2M1:
        sign = (code >> 3) & 1
        exp = (code >> 1) & 3
        man = code & 1
        value = Fraction(man, 2) if exp == 0 else Fraction(2 + man, 2) * Fraction(2) ** (exp - 1)
    elif fmt == E4M3:
        sign = code >> 7
        exp = (code >> 3) & 15
        man = code & 7
        if exp == 15 and man == 7:
            return (NAN,)
        value = Fraction(man, 2 ** 9) if exp == 0 else Fraction(8 + man, 8) * Fraction(2) ** (exp - 7)
    else:
        sign = code >> 7
        exp = (code >> 2) & 31
        man = code & 3
        if exp == 31:
            return (NAN,) if man else ("inf", sign)
        value = Fraction(man, 2 ** 16) if exp == 0 else Fraction(4 + man, 4) * Fraction(2) ** (exp - 15)
    return ("num", -value if sign else value)


def decode_acc(bits, bf16):
    if bf16:
        bits = (bits & 0xFFFF) << 16
    sign = bits >> 31
    exp = (bits >> 23) & 0xFF
    man = bits & 0x7FFFFF
    if exp == 0xFF:
        return (NAN,) if man else ("inf", sign)
    if exp == 0:
        return ("num", Fraction(0))
    value = Fraction(0x800000 + man, 2 ** 23) * Fraction(2) ** (exp - 127)
    return ("num", -value if sign else value)


def encode(sign, exponent, significand, bf16):
    """significand has 24 (FP32) or 8 (BF16) bits with the leading one."""
    if bf16:
        return (sign << 15) | ((exponent + 127) << 7) | (significand & 0x7F)
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def mx_dot_acc(fmt, bf16, a, b, scale_a, scale_b, acc):
    nan = 0x7FC0 if bf16 else 0x7FC00000
    inf = (0x7F80, 0xFF80) if bf16 else (0x7F800000, 0xFF800000)
    count = 8 if fmt == E2M1 else 4
    width = 4 if fmt == E2M1 else 8
    mask = (1 << width) - 1
    elements_a = [decode(fmt, (a >> (width * j)) & mask) for j in range(count)]
    elements_b = [decode(fmt, (b >> (width * j)) & mask) for j in range(count)]
    accumulator = decode_acc(acc, bf16)

    # rule 1
    if scale_a == 0xFF or scale_b == 0xFF or accumulator[0] == NAN:
        return nan
    if any(e[0] == NAN for e in elements_a + elements_b):
        return nan

    # rule 2
    infinities = set()
    for x, y in zip(elements_a, elements_b):
        if x[0] == "inf" or y[0] == "inf":
            if (x[0] == "num" and x[1] == 0) or (y[0] == "num" and y[1] == 0):
                return nan
            sign_x = x[1] if x[0] == "inf" else int(x[1] < 0)
            sign_y = y[1] if y[0] == "inf" else int(y[1] < 0)
            infinities.add(sign_x ^ sign_y)
    if accumulator[0] == "inf":
        infinities.add(accumulator[1])
    if len(infinities) == 2:
        return nan
    if infinities:
        return inf[infinities.pop()]

    # rules 3 and 4
    dot = sum(x[1] * y[1] for x, y in zip(elements_a, elements_b))
    total = accumulator[1] + Fraction(2) ** (scale_a + scale_b - 254) * dot
    if total == 0:
        return 0
    sign = int(total < 0)
    magnitude = abs(total)
    precision = 8 if bf16 else 24
    exponent = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - precision + 1)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << precision:
        kept >>= 1
        exponent += 1
    if exponent >= 128:
        return inf[sign]
    if exponent < -126:
        return (sign << 15) if bf16 else (sign << 31)
    return encode(sign, exponent, kept, bf16)


def pack(codes, width):
    word = 0
    for j, code in enumerate(codes):
        word |= (code & ((1 << width) - 1)) << (width * j)
    return word


def numeric_vectors(rng):
    """(format, bf16, a, b, scale_a, scale_b, acc) tuples."""
    vectors = []
    one = {E4M3: 0x38, E5M2: 0x3C, E2M1: 0x2}
    neg_one = {E4M3: 0xB8, E5M2: 0xBC, E2M1: 0xA}
    largest = {E4M3: 0x7E, E5M2: 0x7B, E2M1: 0x7}
    smallest = {E4M3: 0x01, E5M2: 0x01, E2M1: 0x1}
    nan_codes = {E4M3: [0x7F, 0xFF], E5M2: [0x7D, 0xFE], E2M1: []}
    fp1 = 0x3F800000

    for fmt in (E4M3, E5M2, E2M1):
        count = 8 if fmt == E2M1 else 4
        width = 4 if fmt == E2M1 else 8

        def word(codes):
            return pack(codes, width)

        ones = word([one[fmt]] * count)
        for bf16 in (0, 1):
            acc_one = 0x3F80 if bf16 else fp1

            # ordinary values
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0))
            vectors.append((fmt, bf16, ones, ones, 127, 127, acc_one))
            vectors.append((fmt, bf16, ones, word([neg_one[fmt]] * count), 130, 120, acc_one))
            vectors.append((fmt, bf16, word([largest[fmt]] * count), word([largest[fmt]] * count), 127, 127, 0))

            # cancellation to an exact zero gives +0
            half = count // 2
            mixed = word([one[fmt]] * half + [neg_one[fmt]] * half)
            vectors.append((fmt, bf16, ones, mixed, 127, 127, 0))
            vectors.append((fmt, bf16, ones, word([neg_one[fmt]] * count), 127, 127,
                            0x4080 if bf16 else 0x40800000))
            vectors.append((fmt, bf16, 0, 0, 127, 127, 0x8000 if bf16 else 0x80000000))

            # subnormal elements and a subnormal accumulator
            vectors.append((fmt, bf16, word([smallest[fmt]] * count), ones, 127, 127, 0))
            vectors.append((fmt, bf16, word([smallest[fmt]] * count), word([smallest[fmt]] * count), 127, 127, 0))
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0x0001 if bf16 else 0x00000001))
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0x807F if bf16 else 0x807FFFFF))

            # NaN elements, scales and accumulators
            for code in nan_codes[fmt]:
                vectors.append((fmt, bf16, word([code] + [one[fmt]] * (count - 1)), ones, 127, 127, 0))
                vectors.append((fmt, bf16, ones, word([one[fmt]] * (count - 1) + [code]), 127, 127, 0))
            vectors.append((fmt, bf16, 0, 0, 0xFF, 127, 0))
            vectors.append((fmt, bf16, 0, 0, 127, 0xFF, 0))
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0x7FC1 if bf16 else 0x7F800001))
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0xFFC0 if bf16 else 0xFFC00000))

            # infinite accumulators
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0x7F80 if bf16 else 0x7F800000))
            vectors.append((fmt, bf16, ones, ones, 127, 127, 0xFF80 if bf16 else 0xFF800000))

            # overflow
            vectors.append((fmt, bf16, word([largest[fmt]] * count), word([largest[fmt]] * count), 254, 254, 0))
            vectors.append((fmt, bf16, word([largest[fmt]] * count), word([largest[fmt] | (0x80 if fmt != E2M1 else 0x8)] * count), 200, 200, 0))
            vectors.append((fmt, bf16, ones, ones, 254, 0, 0x7F7F if bf16 else 0x7F7FFFFF))

            # flush to zero after rounding, keeping the sign
            vectors.append((fmt, bf16, word([smallest[fmt]] * count), ones, 0, 0, 0))
            vectors.append((fmt, bf16, word([smallest[fmt]] * count), word([neg_one[fmt]] * count), 0, 0, 0))

            # random values
            for _ in range(12):
                a = rng.getrandbits(32)
                b = rng.getrandbits(32)
                scale_a = rng.randint(115, 139)
                scale_b = rng.randint(115, 139)
                acc = rng.getrandbits(16 if bf16 else 32)
                if (acc >> (7 if bf16 else 23)) & 0xFF == 0xFF:
                    acc ^= 1 << (8 if bf16 else 24)
                vectors.append((fmt, bf16, a, b, scale_a, scale_b, acc))

    # E5M2 infinities: inf * x, inf * 0, +inf and -inf, inf against an accumulator
    inf, neg_inf, e5_one = 0x7C, 0xFC, 0x3C
    for bf16 in (0, 1):
        vectors.append((E5M2, bf16, pack([inf, e5_one, e5_one, e5_one], 8), pack([e5_one] * 4, 8), 127, 127, 0))
        vectors.append((E5M2, bf16, pack([inf, e5_one, e5_one, e5_one], 8), pack([0xBC] * 4, 8), 127, 127, 0))
        vectors.append((E5M2, bf16, pack([inf, e5_one, e5_one, e5_one], 8), pack([0x00] + [e5_one] * 3, 8), 127, 127, 0))
        vectors.append((E5M2, bf16, pack([inf, neg_inf, e5_one, e5_one], 8), pack([e5_one] * 4, 8), 127, 127, 0))
        vectors.append((E5M2, bf16, pack([inf, e5_one, e5_one, e5_one], 8), pack([e5_one] * 4, 8), 127, 127,
                        0xFF80 if bf16 else 0xFF800000))
        vectors.append((E5M2, bf16, pack([inf, e5_one, e5_one, e5_one], 8), pack([e5_one] * 4, 8), 0, 0,
                        0x7F80 if bf16 else 0x7F800000))

    # FP32 rounding edges with E4M3: ties, the carry into a new binade, and the flush limit
    minus_tiny = pack([0x81, 0, 0, 0], 8)
    one_word = pack([0x38, 0, 0, 0], 8)
    three_tiny = pack([0x03, 0, 0, 0], 8)
    plus_tiny = pack([0x01, 0, 0, 0], 8)
    # 1.0 + 2^-24 ties to even, 1.0 + 3*2^-24 rounds up
    vectors.append((E4M3, 0, plus_tiny, one_word, 127, 112, 0x3F800000))
    vectors.append((E4M3, 0, three_tiny, one_word, 127, 112, 0x3F800000))
    vectors.append((E4M3, 0, minus_tiny, one_word, 127, 113, 0x3F800000))
    # 2^-126 - 2^-151 rounds up to 2^-126, 2^-126 - 2^-150 flushes
    vectors.append((E4M3, 0, minus_tiny, one_word, 56, 56, 0x00800000))
    vectors.append((E4M3, 0, minus_tiny, one_word, 57, 56, 0x00800000))
    # (2 - 2^-24) * 2^127 and above round to infinity, 2^127 * (2 - 2^-23) stays finite
    vectors.append((E4M3, 0, plus_tiny, one_word, 127, 115, 0x7F7FFFFF))
    vectors.append((E4M3, 0, plus_tiny, one_word, 127, 114, 0x7F7FFFFF))
    # BF16: 1.0 + 2^-8 ties to even, 1.0 + 3 * 2^-8 rounds up
    vectors.append((E4M3, 1, plus_tiny, one_word, 127, 128, 0x3F80))
    vectors.append((E4M3, 1, three_tiny, one_word, 127, 128, 0x3F80))
    vectors.append((E4M3, 1, plus_tiny, one_word, 127, 229, 0x7F7F))
    return vectors


def write_numeric(rng):
    lines = ["// generated by tests/cases/gen_cases.py: format, bf16, a, b, scale_a, scale_b, acc, expected"]
    for fmt, bf16, a, b, scale_a, scale_b, acc in numeric_vectors(rng):
        expected = mx_dot_acc(fmt, bf16, a, b, scale_a, scale_b, acc)
        lines.append(f"{fmt:02x}{bf16:02x}{a:08x}{b:08x}{scale_a:02x}{scale_b:02x}{acc:08x}{expected:08x}")
    count = len(lines) - 1
    # all ones is no vector (format 3 is reserved), so it marks the end for the testbench
    lines.append("f" * 40)
    (OUT / "mx_numeric.hex").write_text("\n".join(lines) + "\n")
    return count


def e4m3_code(rng):
    while True:
        code = rng.getrandbits(8)
        if code & 0x7F != 0x7F:
            return code


def write_workload(rng):
    rows, columns, depth = 64, 64, 128
    a = [[e4m3_code(rng) for _ in range(depth)] for _ in range(rows)]
    b = [[e4m3_code(rng) for _ in range(columns)] for _ in range(depth)]
    a_scale = [[rng.randint(120, 134) for _ in range(depth // 32)] for _ in range(rows)]
    b_scale = [[rng.randint(120, 134) for _ in range(columns)] for _ in range(depth // 32)]

    # each vmxdotp rounds once, so the chain over the 32 hardware blocks is kept
    c = [[0] * columns for _ in range(rows)]
    for m in range(rows):
        for n in range(columns):
            acc = 0
            for k in range(depth // 4):
                a_word = pack(a[m][4 * k:4 * k + 4], 8)
                b_word = pack([b[4 * k + j][n] for j in range(4)], 8)
                acc = mx_dot_acc(E4M3, 0, a_word, b_word, a_scale[m][k // 8], b_scale[k // 8][n], acc)
            c[m][n] = acc

    lines = ["// generated by tests/cases/gen_cases.py",
             "// A[m][k] (row-major bytes), A scales [m][q], B[k][n] (row-major bytes), B scales [q][n], C[m][n] (FP32)"]
    lines += [f"{x:02x}" for row in a for x in row]
    lines += [f"{x:02x}" for row in a_scale for x in row]
    lines += [f"{x:02x}" for row in b for x in row]
    lines += [f"{x:02x}" for row in b_scale for x in row]
    lines += [f"{(word >> (8 * i)) & 0xFF:02x}" for row in c for word in row for i in range(4)]
    (OUT / "workload.hex").write_text("\n".join(lines) + "\n")


def main():
    rng = random.Random(20260)
    count = write_numeric(rng)
    write_workload(rng)
    print(f"mx_numeric.hex: {count} vectors, workload.hex written")


if __name__ == "__main__":
    main()
