#!/usr/bin/env python3
"""Bit-exact reference model of the Wacke-DPD engine and generator of the bench's vectors."""

import argparse
import math
import os
import sys

SAMPLES = 2048
WORDS = 256
LANES = 12
HISTORY = 16
ACC_BITS = 48
EXP_BITS = 10

ORDER_OFF = 0
ORDER_X1 = 1
ORDER_X3 = 2
ORDER_X5 = 3


# FIXED-POINT PRIMITIVES

def rne(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def bitlen(value):
    return abs(value).bit_length()


def inverted(value):
    return value if value >= 0 else -value - 1


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise AssertionError(f"{name} = {value} does not fit {bits} bits")


def clamp_shift(shift, scalar_mantissa, flags):
    if scalar_mantissa == 0:
        return max(0, min(47, shift))
    if shift < 0:
        flags["range"] = True
        return 0
    return min(47, shift)


def divide(numerator, denominator, exp_numerator, exp_denominator, flags):
    if denominator == 0:
        flags["zero"] = True
        return 0, 0
    if numerator == 0:
        return 0, 0
    assert numerator > 0 and denominator > 0
    ln = bitlen(numerator)
    ld = bitlen(denominator)
    n_norm = numerator << (48 - ln)
    d_norm = denominator << (48 - ld)
    quotient, remainder = divmod(n_norm << 19, d_norm)
    assert (1 << 18) <= quotient < (1 << 20)
    mantissa = quotient >> 1
    round_bit = quotient & 1
    sticky = remainder != 0
    if round_bit and (sticky or (mantissa & 1)):
        mantissa += 1
    if mantissa == (1 << 19):
        mantissa = (1 << 19) - 1
    exponent = ln - ld - 18 + exp_numerator - exp_denominator
    check_width(exponent, EXP_BITS, "scalar exponent")
    return mantissa, exponent


def normalise(values):
    mask = 0
    for value in values:
        mask |= inverted(value)
    shift = max(0, mask.bit_length() - 19)
    result = []
    for value in values:
        rounded, _ = saturate(rne(value, shift), 20)
        result.append(rounded)
    return result, shift


# BASIS

def monitor_value(code):
    return (2 * code + 1) * 8


def powers(x):
    p2 = rne(x * x, 15)
    p3 = rne(p2 * x, 15)
    p4 = rne(p2 * p2, 15)
    p5 = rne(p4 * x, 15)
    return {ORDER_X1: x, ORDER_X3: p3, ORDER_X5: p5}


def basis(mon_codes, lanes, offset):
    x = [monitor_value(mon_codes[(n + 8 * offset) % SAMPLES]) for n in range(SAMPLES)]
    table = [powers(value) for value in x]
    columns = []
    for order, delay in lanes:
        if order == ORDER_OFF:
            columns.append([0] * SAMPLES)
        else:
            columns.append([table[(n - delay) % SAMPLES][order] for n in range(SAMPLES)])
    return columns


# ENGINE

def run_engine(ref, mon_codes, lanes, offset, iterations, w_start, trace=None):
    """Returns the coefficient vectors after initialisation and each iteration, and the flags."""
    flags = {"saturation": False, "range": False, "zero": False}
    phi = basis(mon_codes, lanes, offset)
    w = list(w_start)

    def forward(operand):
        return [sum(phi[k][n] * operand[k] for k in range(LANES)) for n in range(SAMPLES)]

    def adjoint(residual):
        acc = [sum(phi[k][n] * residual[n] for n in range(SAMPLES)) for k in range(LANES)]
        for value in acc:
            check_width(value, ACC_BITS, "accumulator")
        return acc

    # INITIALISATION
    v = forward(w)
    residual = []
    for n in range(SAMPLES):
        value, clipped = saturate(rne(ref[n] * (1 << 16) - v[n], 16), 16)
        flags["saturation"] |= clipped
        residual.append(value)
    acc = adjoint(residual)
    s, shift_s = normalise(acc)
    exp_s = shift_s - 30
    gamma = sum(value * value for value in s)
    exp_gamma = 2 * exp_s
    p = list(s)
    exp_p = exp_s
    if trace is not None:
        trace.append({"step": "init", "r0": list(residual), "acc": acc, "s": s, "exp_s": exp_s,
                      "gamma": gamma})

    history = [list(w)]
    for iteration in range(iterations):
        record = {"step": f"iteration {iteration + 1}"}

        # FORWARD PASS
        q_shift = bitlen(sum(abs(value) for value in p))
        exp_q = exp_p - 15 + q_shift
        v = forward(p)
        q = []
        for n in range(SAMPLES):
            value, _ = saturate(rne(v[n], q_shift), 16)
            q.append(value)
        qq = sum(value * value for value in q)

        # ALPHA
        alpha, exp_alpha = divide(gamma, qq, exp_gamma, 2 * exp_q, flags)
        shift_r = clamp_shift(-(exp_alpha + exp_q + 15), alpha, flags)
        shift_x = clamp_shift(-(exp_alpha + exp_p + 16), alpha, flags)

        # ADJOINT PASS
        for n in range(SAMPLES):
            value, clipped = saturate(residual[n] - rne(alpha * q[n], shift_r), 16)
            flags["saturation"] |= clipped
            residual[n] = value
        acc = adjoint(residual)
        s_new, shift_s = normalise(acc)
        exp_s_new = shift_s - 30
        gamma_new = sum(value * value for value in s_new)
        exp_gamma_new = 2 * exp_s_new

        # BETA AND COEFFICIENTS
        beta, exp_beta = divide(gamma_new, gamma, exp_gamma_new, exp_gamma, flags)
        for k in range(LANES):
            value, clipped = saturate(w[k] + rne(alpha * p[k], shift_x), 20)
            flags["saturation"] |= clipped
            w[k] = value

        # DIRECTION
        shift_b = clamp_shift(-(exp_beta + exp_p - exp_s_new + 8), beta, flags)
        y = [s_new[k] * 256 + rne(beta * p[k], shift_b) for k in range(LANES)]
        for value in y:
            check_width(value, 41, "direction sum")
        p, shift_p = normalise(y)
        exp_p = exp_s_new - 8 + shift_p
        check_width(exp_p, EXP_BITS, "direction exponent")
        gamma = gamma_new
        exp_gamma = exp_gamma_new

        history.append(list(w))
        if trace is not None:
            record.update({"q_shift": q_shift, "exp_q": exp_q, "q": q, "qq": qq,
                           "alpha": alpha, "exp_alpha": exp_alpha, "shift_r": shift_r,
                           "shift_x": shift_x, "r": list(residual), "acc": acc, "s": s_new,
                           "exp_s": exp_s_new, "gamma": gamma_new, "beta": beta,
                           "exp_beta": exp_beta, "shift_b": shift_b, "y": y, "p": list(p),
                           "exp_p": exp_p, "w": list(w)})
            trace.append(record)
    return history, flags


# FLOATING-POINT REFERENCE

def float_cgls(ref, mon_codes, lanes, offset, iterations, w_start):
    phi = basis(mon_codes, lanes, offset)
    a = [[phi[k][n] / 32768.0 for k in range(LANES)] for n in range(SAMPLES)]
    b = [value / 32768.0 for value in ref]
    w = [value / 65536.0 for value in w_start]

    def mat_vec(vector):
        return [sum(row[k] * vector[k] for k in range(LANES)) for row in a]

    def mat_t_vec(vector):
        return [sum(a[n][k] * vector[n] for n in range(SAMPLES)) for k in range(LANES)]

    r = [b[n] - value for n, value in enumerate(mat_vec(w))]
    s = mat_t_vec(r)
    p = list(s)
    gamma = sum(value * value for value in s)
    residuals = [math.sqrt(sum(value * value for value in r) / sum(value * value for value in b))]
    for _ in range(iterations):
        q = mat_vec(p)
        qq = sum(value * value for value in q)
        alpha = gamma / qq if qq else 0.0
        w = [w[k] + alpha * p[k] for k in range(LANES)]
        r = [r[n] - alpha * q[n] for n in range(SAMPLES)]
        s = mat_t_vec(r)
        gamma_new = sum(value * value for value in s)
        beta = gamma_new / gamma if gamma else 0.0
        p = [s[k] + beta * p[k] for k in range(LANES)]
        gamma = gamma_new
        residuals.append(math.sqrt(sum(value * value for value in r) / sum(value * value for value in b)))
    return w, residuals


def relative_residual(ref, mon_codes, lanes, offset, w):
    phi = basis(mon_codes, lanes, offset)
    error = 0.0
    power = 0.0
    for n in range(SAMPLES):
        fit = sum(phi[k][n] * w[k] for k in range(LANES)) / 2.0 ** 31
        target = ref[n] / 32768.0
        error += (target - fit) ** 2
        power += target * target
    return math.sqrt(error / power)


# TRAINING FIXTURES

class Generator:
    """xorshift64* so the fixtures do not depend on a library's random stream."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & (2 ** 64 - 1)

    def next(self):
        x = self.state
        x ^= (x >> 12)
        x ^= (x << 25) & (2 ** 64 - 1)
        x ^= (x >> 27)
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & (2 ** 64 - 1)

    def uniform(self):
        return self.next() / 2.0 ** 64


def training_pattern(seed, peak):
    generator = Generator(seed)
    tones = []
    for _ in range(24):
        bin_index = 1 + int(generator.uniform() * 300)
        phase = 2 * math.pi * generator.uniform()
        amplitude = 0.3 + generator.uniform()
        tones.append((bin_index, phase, amplitude))
    signal = []
    for n in range(SAMPLES):
        signal.append(sum(a * math.cos(2 * math.pi * k * n / SAMPLES + ph) for k, ph, a in tones))
    scale = peak / max(abs(value) for value in signal)
    return [int(round(value * scale)) for value in signal]


def amplifier(reference, gain, third, fifth, memory, loop_delay, seed):
    """Compressing amplifier with memory, then the monitor's 12-bit mid-rise ADC."""
    generator = Generator(seed)
    u = [value / 32768.0 for value in reference]
    out = []
    for n in range(SAMPLES):
        mixed = u[n] + memory[0] * u[(n - 1) % SAMPLES] + memory[1] * u[(n - 2) % SAMPLES]
        y = gain * (mixed + third * mixed ** 3 + fifth * mixed ** 5)
        y += (generator.uniform() - 0.5) * 2.0 ** -12
        out.append(y)
    codes = []
    for n in range(SAMPLES):
        y = out[(n - loop_delay) % SAMPLES]
        code = math.floor(y * 2048.0)
        codes.append(max(-2048, min(2047, code)))
    return codes


DEFAULT_LANES = [
    (ORDER_X1, 1), (ORDER_X1, 2), (ORDER_X1, 3), (ORDER_X1, 4), (ORDER_X1, 5),
    (ORDER_X3, 2), (ORDER_X3, 3), (ORDER_X3, 4), (ORDER_X3, 5),
    (ORDER_X5, 2), (ORDER_X5, 3), (ORDER_X5, 4),
]

TRIBUTARIES = [
    {"seed": 11, "gain": 0.92, "third": -0.16, "fifth": 0.03, "memory": (0.12, -0.05), "delay": 21},
    {"seed": 23, "gain": 0.85, "third": -0.12, "fifth": 0.02, "memory": (0.08, 0.03), "delay": 22},
    {"seed": 37, "gain": 0.97, "third": -0.20, "fifth": 0.05, "memory": (-0.10, 0.04), "delay": 20},
    {"seed": 41, "gain": 0.88, "third": -0.14, "fifth": 0.01, "memory": (0.15, -0.07), "delay": 23},
]

MONITOR_OFFSET = 3


def tributary(index, peak=23000):
    setting = TRIBUTARIES[index]
    ref = training_pattern(setting["seed"], peak)
    mon = amplifier(ref, setting["gain"], setting["third"], setting["fifth"], setting["memory"],
                    setting["delay"], setting["seed"] + 1000)
    return ref, mon


def outlier_pattern(seed, amplitude, gain, outliers):
    """Small random monitor codes and a reference that follows them, except for a few
    full-scale reference samples, each in sample 6 of its word and against the most negative
    monitor code."""
    generator = Generator(seed)
    codes = [int(generator.uniform() * 2 * amplitude) - amplitude for _ in range(SAMPLES)]
    spots = set()
    for i in range(outliers):
        word = i * (WORDS // outliers) + int(generator.uniform() * 4)
        spots.add(8 * word + 6)
    ref = []
    for n in range(SAMPLES):
        if n in spots:
            codes[n] = -amplitude
            ref.append(32000)
        else:
            ref.append(gain * monitor_value(codes[n]) + int(generator.uniform() * 64) - 32)
    return ref, codes


def cancelling_pattern(spot, weight, offset):
    """Monitor codes of 63 and -64, whose x^3 is +1 and -1 and whose x^5 is 0, with one
    full-scale code at the spot. The reference holds the weight at the spot and spreads the
    opposite correlation with x^3 over every other sample, so that the first direction of an
    x^3 and an x^5 lane on delay 0 nearly cancels in the forward product. The offset moves
    that correlation by a few units, which sets the product at the spot."""
    codes = [63 if n % 2 == 0 else -64 for n in range(SAMPLES)]
    codes[spot] = 2047
    cubes = [powers(monitor_value(code))[ORDER_X3] for code in codes]
    fifths = [powers(monitor_value(code))[ORDER_X5] for code in codes]
    target = -((cubes[spot] ** 2 + fifths[spot] ** 2) * weight) // cubes[spot] + offset
    base, extra = divmod(target, SAMPLES - 1)
    ref = [0] * SAMPLES
    others = [n for n in range(SAMPLES) if n != spot]
    for index, n in enumerate(others):
        ref[n] = (base + (1 if index < extra else 0)) * cubes[n]
    ref[spot] = weight
    return ref, codes


def sparse_pattern(code, refs, spacing=509):
    """Monitor code 0, whose x^3 is 0, except for a few spots with the given code and reference
    samples, so that an x^3 lane on delay 0 sees only the spots and every scalar is exact."""
    mon = [0] * SAMPLES
    ref = [0] * SAMPLES
    for index, value in enumerate(refs):
        n = (100 + spacing * index) % SAMPLES
        mon[n] = code
        ref[n] = value
    return ref, mon


def level_for_direction_sum(index, lanes, low, high):
    """The first level below full scale, in steps of 0.0005, at which the sum of |P| of the
    initial direction of a tributary lies in [low, high)."""
    ref_full, mon = tributary(index)
    for step in range(2000):
        level = 1.0 - step / 2000.0
        ref = [int(round(value * level)) for value in ref_full]
        trace = []
        run_engine(ref, mon, lanes, MONITOR_OFFSET, 0, [0] * LANES, trace)
        total = sum(abs(value) for value in trace[0]["s"])
        if low <= total < high:
            return level, ref, mon, total
    raise AssertionError("no level puts the direction sum in the range")


# VECTOR FILES

def header(opcode, address=0, data=0):
    return (1 << 31) | (opcode << 24) | (address << 16) | (data & 0xFFFF)


def setup_words(lanes, offset, iterations, tag, w_start):
    words = []
    for k, (order, delay) in enumerate(lanes):
        words.append(header(1, k, (order << 4) | delay))
    words.append(header(1, 0x10, offset))
    words.append(header(1, 0x11, iterations))
    words.append(header(1, 0x12, tag))
    if any(w_start):
        words.append(header(5))
        words.extend(value & 0xFFFFF for value in w_start)
    words.append(0)
    return words


def pack_words(samples, width, mask):
    words = []
    for j in range(WORDS):
        word = 0
        for i in range(8):
            word |= (samples[8 * j + i] & mask) << (width * i)
        words.append(word)
    return words


def write_case(out_dir, name, ref, mon, lanes, offset, iterations, tag, w_start, note):
    history, flags = run_engine(ref, mon, lanes, offset, iterations, w_start)
    with open(os.path.join(out_dir, f"{name}.ref.hex"), "w") as f:
        for word in pack_words(ref, 16, 0xFFFF):
            f.write(f"{word:032x}\n")
    with open(os.path.join(out_dir, f"{name}.mon.hex"), "w") as f:
        for word in pack_words(mon, 12, 0xFFF):
            f.write(f"{word:024x}\n")
    with open(os.path.join(out_dir, f"{name}.req.hex"), "w") as f:
        for word in setup_words(lanes, offset, iterations, tag, w_start):
            f.write(f"{word:08x}\n")
    with open(os.path.join(out_dir, f"{name}.coef.hex"), "w") as f:
        for vector in history:
            for value in vector:
                f.write(f"{value & 0xFFFFF:05x}\n")
    flag_bits = (flags["saturation"] << 0) | (flags["range"] << 1) | (flags["zero"] << 2)
    with open(os.path.join(out_dir, f"{name}.flags.hex"), "w") as f:
        f.write(f"{flag_bits:03x}\n")
    fixed = relative_residual(ref, mon, lanes, offset, history[-1])
    float_w, float_residuals = float_cgls(ref, mon, lanes, offset, iterations, w_start)
    with open(os.path.join(out_dir, f"{name}.info.txt"), "w") as f:
        f.write(f"Generated by model/dpd_model.py; do not edit.\n")
        f.write(f"case {name}: {note}\n")
        f.write(f"lanes (order code, delay): {lanes}\n")
        f.write(f"monitor offset {offset} words, {iterations} iterations, tag {tag}\n")
        f.write(f"flags: saturation {int(flags['saturation'])}, range {int(flags['range'])}, "
                f"zero divisor {int(flags['zero'])}\n")
        f.write(f"relative residual, fixed point after the last iteration: {fixed:.5f}\n")
        f.write(f"relative residual, floating point CGLS: "
                + " ".join(f"{value:.5f}" for value in float_residuals) + "\n")
        f.write("final coefficients, fixed point: "
                + " ".join(f"{value / 65536.0:.5f}" for value in history[-1]) + "\n")
        f.write("final coefficients, floating point: "
                + " ".join(f"{value:.5f}" for value in float_w) + "\n")
    return history, flags, fixed, float_residuals


def build_cases(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    summary = []
    zero_start = [0] * LANES

    ref, mon = tributary(0)
    history, flags, fixed, floating = write_case(
        out_dir, "train", ref, mon, DEFAULT_LANES, MONITOR_OFFSET, 10, 0, zero_start,
        "tributary 0, cold start")
    summary.append(("train", flags, fixed, floating[-1]))
    trained = history[-1]

    ref, mon = tributary(1)
    _, flags, fixed, floating = write_case(
        out_dir, "warm", ref, mon, DEFAULT_LANES, MONITOR_OFFSET, 10, 1, trained,
        "tributary 1, warm start from the train case's coefficients")
    summary.append(("warm", flags, fixed, floating[-1]))

    for index in range(4):
        ref, mon = tributary(index)
        _, flags, fixed, floating = write_case(
            out_dir, f"trib{index}", ref, mon, DEFAULT_LANES, MONITOR_OFFSET, 3, index, zero_start,
            f"tributary {index}, cold start")
        summary.append((f"trib{index}", flags, fixed, floating[-1]))

    ref = [32767 if (n // 64) % 2 == 0 else -32768 for n in range(SAMPLES)]
    mon = [2047 if (n // 64) % 2 == 0 else -2048 for n in range(SAMPLES)]
    large = [(1 << 19) - 1 if order == ORDER_X1 else -(1 << 19) for order, _ in DEFAULT_LANES]
    _, flags, fixed, floating = write_case(
        out_dir, "fullscale", ref, mon, DEFAULT_LANES, 0, 2, 2, large,
        "full-scale square wave with extreme starting coefficients")
    summary.append(("fullscale", flags, fixed, floating[-1]))

    ref, mon = tributary(2)
    off = [(ORDER_OFF, 0)] * LANES
    _, flags, fixed, floating = write_case(
        out_dir, "zero", ref, mon, off, MONITOR_OFFSET, 1, 3, zero_start,
        "every lane off, so both divides meet a zero divisor")
    summary.append(("zero", flags, fixed, floating[-1]))

    ref, mon = tributary(1)
    mixed = [(1 + (k + 1) % 3, (5 * k + 3) % 16) for k in range(LANES)]
    _, flags, fixed, floating = write_case(
        out_dir, "mixed", ref, mon, mixed, MONITOR_OFFSET - 1, 3, 1, zero_start,
        "every lane on another order than in train, delays 0 to 15")
    summary.append(("mixed", flags, fixed, floating[-1]))

    ref, mon = tributary(2)
    high = [0] * LANES
    high[2] = 3 << 16
    _, flags, fixed, floating = write_case(
        out_dir, "clip", ref, mon, DEFAULT_LANES, MONITOR_OFFSET, 2, 2, high,
        "starting coefficients that clip only the initial residual")
    summary.append(("clip", flags, fixed, floating[-1]))

    ref, mon = outlier_pattern(5, 128, 4, 16)
    last = [(ORDER_OFF, 0)] * (LANES - 1) + [(ORDER_X1, 0)]
    _, flags, fixed, floating = write_case(
        out_dir, "outlier", ref, mon, last, 0, 3, 3, zero_start,
        "only the last lane on, and outliers that clip the updated residual in sample 6 of a word alone")
    summary.append(("outlier", flags, fixed, floating[-1]))

    ref, mon = tributary(3)
    two = [(ORDER_X1, 1), (ORDER_X5, 1)] + [(ORDER_OFF, 0)] * (LANES - 2)
    _, flags, fixed, floating = write_case(
        out_dir, "twolane", ref, mon, two, MONITOR_OFFSET, 4, 0, zero_start,
        "two correlated lanes, where beta exceeds 1")
    summary.append(("twolane", flags, fixed, floating[-1]))

    # Every product sample but the one at the spot rounds to zero, so the first qq is 1 and
    # alpha is far too large. With a weight of 900 the shifts that apply alpha fall below 0,
    # and with a weight of 1 the gradient grows so much that the shift that applies beta does.
    pair = [(ORDER_X3, 0), (ORDER_X5, 0)] + [(ORDER_OFF, 0)] * (LANES - 2)
    ref, mon = cancelling_pattern(1000, 900, 2000)
    _, flags, fixed, floating = write_case(
        out_dir, "range", ref, mon, pair, 0, 2, 1, zero_start,
        "x^3 and x^5 lanes that nearly cancel, where alpha clamps the residual and coefficient shifts")
    summary.append(("range", flags, fixed, floating[-1]))

    ref, mon = cancelling_pattern(1000, 1, -2)
    _, flags, fixed, floating = write_case(
        out_dir, "range_direction", ref, mon, pair, 0, 3, 2, zero_start,
        "the same lanes with a small residual at the spot, where beta clamps the direction shift")
    summary.append(("range_direction", flags, fixed, floating[-1]))

    # The sum of |P| is kept in carry-save form and resolved before QSH is taken. With lane 0
    # alone, the first direction lies less than 2^14 below 2^19, so that a carry into bit 15 or
    # above of the sum would move QSH from 19 to 20.
    first = [(ORDER_X1, 1)] + [(ORDER_OFF, 0)] * (LANES - 1)
    level, ref, mon, total = level_for_direction_sum(0, first, (1 << 19) - (1 << 14), 1 << 19)
    _, flags, fixed, floating = write_case(
        out_dir, "level", ref, mon, first, MONITOR_OFFSET, 2, 0, zero_start,
        f"tributary 0 at {level:.4f} of its level on lane 0 alone, where the first direction is "
        f"{total}, {(1 << 19) - total} below 2^19")
    summary.append(("level", flags, fixed, floating[-1]))

    # Four spots with x^3 = 1 and references of 5: gamma is 400, so alpha's numerator has only
    # nine bits and each of them sets the step.
    single = [(ORDER_X3, 0)] + [(ORDER_OFF, 0)] * (LANES - 1)
    ref, mon = sparse_pattern(51, [5, 5, 5, 5])
    _, flags, fixed, floating = write_case(
        out_dir, "small", ref, mon, single, 0, 2, 1, zero_start,
        "one x^3 lane that sees four spots with x^3 = 1, so that gamma is 400")
    summary.append(("small", flags, fixed, floating[-1]))

    # Four spots with x^3 = 16384 and references summing to 19. S is 19 * 2^14, Q is 19 * 2^9 at
    # each spot, qq is 4 * Q^2 and alpha's mantissa is exactly 2^18. The residual update is then
    # 19 * 2^27 shifted right by 29, so its rounding rests on the single sticky bit 27.
    ref, mon = sparse_pattern(1625, [5, 5, 5, 4])
    _, flags, fixed, floating = write_case(
        out_dir, "sticky", ref, mon, single, 0, 2, 2, zero_start,
        "one x^3 lane that sees four spots with x^3 = 2^14, where the residual update is 4.75 "
        "and rounds up on its lowest sticky bit alone")
    summary.append(("sticky", flags, fixed, floating[-1]))

    write_unit_vectors(out_dir)
    return summary


# UNIT VECTORS
# Operands and results of the divider and of two scalar paths, for the unit testbench.

def random_bits(generator, length):
    """A random value of exactly the given bit length."""
    if length == 0:
        return 0
    return (1 << (length - 1)) | (generator.next() & ((1 << (length - 1)) - 1))


def signed_hex(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def write_unit_vectors(out_dir):
    generator = Generator(97)
    note = "# Generated by model/dpd_model.py; do not edit.\n"

    # numerator, denominator, exponents, then mantissa, exponent, zero divisor
    operands = []
    for length in range(9, 33):
        for bit8 in (0, 1):
            numerator = random_bits(generator, length) & ~(1 << 8) | (bit8 << 8)
            operands.append((numerator, random_bits(generator, 1 + generator.next() % 48)))
    for length in range(20, 49):
        operands.append(((1 << length) - 1, 1 << (generator.next() % 48)))
        operands.append(((1 << length) - 1 - (generator.next() & 1), 1 << (generator.next() % 48)))
    for _ in range(200):
        operands.append((random_bits(generator, 1 + generator.next() % 48),
                         random_bits(generator, 1 + generator.next() % 48)))
    operands += [(0, 12345), (0, 0), (987654321, 0), (1, 1), (1 << 47, 1), (1, (1 << 48) - 1)]
    with open(os.path.join(out_dir, "unit_divider.txt"), "w") as f:
        f.write(note)
        for numerator, denominator in operands:
            exp_numerator = int(generator.uniform() * 400) - 200
            exp_denominator = int(generator.uniform() * 400) - 200
            flags = {"saturation": False, "range": False, "zero": False}
            mantissa, exponent = divide(numerator, denominator, exp_numerator, exp_denominator, flags)
            f.write(f"{numerator:012x} {denominator:012x} {signed_hex(exp_numerator, EXP_BITS)} "
                    f"{signed_hex(exp_denominator, EXP_BITS)} {mantissa:05x} {signed_hex(exponent, EXP_BITS)} "
                    f"{int(flags['zero'])}\n")

    # twelve accumulators, then the shift of S
    sets = []
    for lane in range(LANES):
        for length in range(17, 49):
            values = [random_bits(generator, generator.next() % 17) for _ in range(LANES)]
            values[lane] = random_bits(generator, length) if length < 48 else -(1 << 47)
            if generator.next() & 1 and length < 48:
                values[lane] = -values[lane]
            sets.append(values)
    with open(os.path.join(out_dir, "unit_normalise.txt"), "w") as f:
        f.write(note)
        for values in sets:
            _, shift = normalise(values)
            f.write(" ".join(signed_hex(value, ACC_BITS) for value in values) + f" {shift:02x}\n")

    # twelve direction values, a forward sum, then QSH and the rounded sum
    sets = []
    for _ in range(48):
        sets.append([random_bits(generator, generator.next() % 20) * (1 if generator.next() & 1 else -1)
                     for _ in range(LANES)])
    for length in range(16, 24):
        for _ in range(4):
            values = [random_bits(generator, generator.next() % 19) * (1 if generator.next() & 1 else -1)
                      for _ in range(LANES)]
            lane = generator.next() % LANES
            rest = sum(abs(value) for index, value in enumerate(values) if index != lane)
            magnitude = (1 << length) - 1 - (generator.next() & 0x3FFF) - rest
            if 0 <= magnitude < (1 << 19):
                values[lane] = magnitude if values[lane] >= 0 else -magnitude
                sets.append(values)
    for length in range(16, 20):
        for lane in (0, 5, 11):
            values = [0] * LANES
            values[lane] = (1 << length) - 1 - (generator.next() & 0x3FFF)
            sets.append(values)
    with open(os.path.join(out_dir, "unit_qsh.txt"), "w") as f:
        f.write(note)
        for values in sets:
            q_shift = bitlen(sum(abs(value) for value in values))
            forward = random_bits(generator, 1 + generator.next() % min(47, 24 + q_shift))
            if generator.next() & 1:
                forward = -forward
            rounded = rne(forward, q_shift) & ((1 << 25) - 1)
            f.write(" ".join(signed_hex(value, 20) for value in values)
                    + f" {signed_hex(forward, ACC_BITS)} {q_shift:02x} {rounded:07x}\n")


def write_trace(case_dir, name, out_dir):
    ref = []
    for line in open(os.path.join(case_dir, f"{name}.ref.hex")):
        word = int(line, 16)
        ref.extend(((word >> (16 * i)) & 0xFFFF) for i in range(8))
    ref = [value - 0x10000 if value & 0x8000 else value for value in ref]
    mon = []
    for line in open(os.path.join(case_dir, f"{name}.mon.hex")):
        word = int(line, 16)
        mon.extend(((word >> (12 * i)) & 0xFFF) for i in range(8))
    mon = [value - 0x1000 if value & 0x800 else value for value in mon]
    requests = [int(line, 16) for line in open(os.path.join(case_dir, f"{name}.req.hex"))]
    lanes = [(ORDER_OFF, 0)] * LANES
    offset = 0
    iterations = 10
    w_start = [0] * LANES
    index = 0
    while requests[index] != 0:
        word = requests[index]
        opcode = (word >> 24) & 0xF
        address = (word >> 16) & 0xFF
        data = word & 0xFFFF
        index += 1
        if opcode == 1 and address < LANES:
            lanes[address] = ((data >> 4) & 3, data & 15)
        elif opcode == 1 and address == 0x10:
            offset = data & 0xFF
        elif opcode == 1 and address == 0x11:
            iterations = data & 0xFF
        elif opcode == 5:
            for k in range(LANES):
                value = requests[index] & 0xFFFFF
                w_start[k] = value - (1 << 20) if value & (1 << 19) else value
                index += 1
    trace = []
    run_engine(ref, mon, lanes, offset, iterations, w_start, trace)
    os.makedirs(out_dir, exist_ok=True)
    for number, record in enumerate(trace):
        with open(os.path.join(out_dir, f"{name}.{number:02d}.txt"), "w") as f:
            for key, value in record.items():
                if isinstance(value, list):
                    f.write(f"{key} " + " ".join(str(item) for item in value) + "\n")
                else:
                    f.write(f"{key} {value}\n")


def range_search(trials, seed):
    """Random captures, lane settings and starting coefficients, looking for a clamped shift."""
    generator = Generator(seed)
    hits = 0
    for trial in range(trials):
        ref, mon = tributary(int(generator.uniform() * 4))
        scale = [1.0, 1 / 8, 1 / 64, 1 / 300][int(generator.uniform() * 4)]
        mon = [max(-2048, min(2047, int(code * scale))) for code in mon]
        active = 1 + int(generator.uniform() * LANES)
        lanes = [(1 + int(generator.uniform() * 3), int(generator.uniform() * 16)) for _ in range(active)]
        lanes += [(ORDER_OFF, 0)] * (LANES - active)
        w_start = []
        for _ in range(LANES):
            if generator.uniform() < 0.5:
                w_start.append(0)
            else:
                w_start.append(int(generator.uniform() * (1 << 20)) - (1 << 19))
        offset = int(generator.uniform() * 8)
        _, flags = run_engine(ref, mon, lanes, offset, 3, w_start)
        if flags["range"]:
            hits += 1
            print(f"trial {trial}: out of range with lanes {lanes}")
    print(f"{trials} trials, {hits} reached the out-of-range clamp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--trace", metavar="CASE")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--range-search", type=int, metavar="TRIALS")
    arguments = parser.parse_args()
    if arguments.range_search:
        range_search(arguments.range_search, 7)
        return 0
    if arguments.trace:
        write_trace(arguments.cases, arguments.trace, arguments.out)
        return 0
    for name, flags, fixed, floating in build_cases(arguments.out):
        print(f"{name:10s} flags {flags}  residual fixed {fixed:.5f}  float {floating:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
