# Reference model self-check

import argparse
import math
import os
import sys
import tempfile

import numpy as np

import accuracy
import gen_cases
import irc_model
import schedule

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Error bounds against the double-precision solve
DOMINANT_BOUND = 0.002
NOISE_ONLY_BOUND = 0.002
WEAKEST_LAYER_BOUND = 0.002

# Column of the column-rule checks and its scale of 2^-SCALE_BITS
CHECK_LAYER = 5
SCALE_BITS = 4


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def rshr_half_down(value, shift):
    if shift >= 1:
        return (value + (1 << (shift - 1)) - 1) >> shift
    if shift == 0:
        return value
    return value << -shift


# Narrowing operators

def check_narrowing(checker):
    cases = [
        (5, 1, 3), (-5, 1, -2), (4, 1, 2), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
        (7, 0, 7), (3, -2, 12), (1 << 19, 20, 1), (-(1 << 19), 20, 0), ((1 << 19) - 1, 20, 0),
    ]
    for value, shift, expected in cases:
        got = irc_model.rshr(value, shift)
        checker.expect(f"rshr({value}, {shift}) = {expected}", got == expected, f"got {got}")

    cases = [
        ((65535, -65537), 1, (32767, -32768)),
        (((1 << 35) - 1, -(1 << 35)), 20, (32767, -32768)),
        ((3 << 19, -(3 << 19)), 20, (2, -1)),
        ((65533, -65533), 1, (32767, -32766)),
        ((-32768, 32767), 0, (-32768, 32767)),
    ]
    for value, shift, expected in cases:
        got = irc_model.narrow(value, shift)
        checker.expect(f"narrow({value}, {shift}) = {expected}", got == expected, f"got {got}")


# Group exponents

def check_exponents(checker):
    checker.expect("mag(-1) = 0", irc_model.mag(-1) == 0)
    checker.expect("mag(-32768) = 32767", irc_model.mag(-32768) == 32767)
    cases = [([(0, 0)], 15), ([(-1, 0)], 15), ([(1, 0)], 14), ([(-32768, 0)], 0), ([(16384, 0)], 0),
             ([(16383, -1)], 1), ([(0, -16385)], 0), ([(0, -16384)], 1)]
    for samples, expected in cases:
        got = irc_model.peak_exponent(samples)
        checker.expect(f"epeak{samples} = {expected}", got == expected, f"got {got}")
    cases = [(0, 15), (1, 15), (4, 14), (256, 11), (0xFFFFFFFF, 0), (0x3FFFFFFF, 1), (0x40000000, 0)]
    for noise, expected in cases:
        got = irc_model.noise_exponent(noise)
        checker.expect(f"enoise({noise:#x}) = {expected}", got == expected, f"got {got}")


# Reciprocal square root

def check_rsqrt(checker):
    mismatches = []
    for k in range(16, 64):
        exact = 2 ** 14 / math.sqrt((512 * k + 256) / 2 ** 15)
        if irc_model.RSQRT_TABLE[k] != math.floor(exact + 0.5) or irc_model.RSQRT_TABLE[k] >= 1 << 16:
            mismatches.append(k)
    checker.expect("rsqrt table entries 16 to 63 against floating point", not mismatches, f"entries {mismatches}")
    checker.expect("rsqrt table T(16) = 32268, T(32) = 22992, T(63) = 16448",
                   (irc_model.RSQRT_TABLE[16], irc_model.RSQRT_TABLE[32], irc_model.RSQRT_TABLE[63]) ==
                   (32268, 22992, 16448))

    # Work d = 16384 by hand: t = rshr(16384 * 22992^2, 28) = 32265, y1 = rshr(22992 * 66039, 16) = 23168
    checker.expect("rsqrt(16384) = (23168, 0)", irc_model.rsqrt(16384) == (23168, 0), f"got {irc_model.rsqrt(16384)}")
    checker.expect("rsqrt(16) = (23168, 5)", irc_model.rsqrt(16) == (23168, 5), f"got {irc_model.rsqrt(16)}")

    # Sweep every pivot for relative error and mantissa width
    worst = 0.0
    widest = 0
    for d in range(16, 32768):
        rm, rs = irc_model.rsqrt(d)
        worst = max(worst, abs(rm * 2.0 ** (rs - 14) * math.sqrt(d / 2 ** 15) - 1))
        widest = max(widest, rm.bit_length())
    checker.expect(f"rsqrt relative error {worst:.2e} below 2^-11 over d = 16 to 32767", worst < 2 ** -11)
    checker.expect(f"rsqrt mantissa within 17 bits ({widest})", widest <= 17)


# Beat layout

def check_beats(checker):
    samples = [(1, -2), (-32768, 32767), (0x1234, -0x1234), (-1, 0)]
    beat = irc_model.pack_beat(samples)
    checker.expect("pack and unpack round trip", irc_model.unpack_beat(beat) == samples)
    checker.expect("sample 0 real part in bits [15:0]", beat & 0xFFFF == 1)
    checker.expect("sample 1 imaginary part in bits [63:48]", (beat >> 48) & 0xFFFF == 0x7FFF)


# Weights against double precision

def check_accuracy(checker):
    def dominant(rng):
        residuals, noise = gen_cases.traffic_residuals(rng, [], rng.uniform(0.03, 0.2))
        return residuals, min(10 * noise, 0xFFFFFFFF), gen_cases.random_channel(rng)

    for rule in ("block", "column"):
        for name, kind, bound, seed in [("noise term ten times the residual power", dominant, DOMINANT_BOUND, 31),
                                        ("noise only", gen_cases.group_noise, NOISE_ONLY_BOUND, 32)]:
            rng = np.random.default_rng(seed)
            for index in range(4):
                residuals, noise, channel = kind(rng)
                result = irc_model.run_group(gen_cases.residual_beats(residuals), noise,
                                             gen_cases.channel_beats(channel), solve_exponent=rule)
                _, _, exact = accuracy.reference(residuals, noise, channel)
                weights = accuracy.model_weights(result)
                error = np.linalg.norm(weights - exact) / np.linalg.norm(exact)
                checker.expect(f"{rule} rule, {name} group {index}: error {error:.4f} below {bound}",
                               error < bound and not result["clamp"])

    # Hold the weakest of layers spread over 30 dB to the bound that its own exponent allows
    rng = np.random.default_rng(34)
    for index in range(2):
        residuals, noise, channel = accuracy.group_layer_spread(rng)
        result = irc_model.run_group(gen_cases.residual_beats(residuals), noise, gen_cases.channel_beats(channel))
        _, _, exact = accuracy.reference(residuals, noise, channel)
        worst = max(accuracy.column_errors(accuracy.model_weights(result), exact))
        checker.expect(f"column rule, layers 0 to 30 dB group {index}: worst layer error {worst:.4f} "
                       f"below {WEAKEST_LAYER_BOUND}", worst < WEAKEST_LAYER_BOUND)


# Column rule

def solve_group(residuals, noise, channel, rule):
    return irc_model.run_group(gen_cases.residual_beats(residuals), noise, gen_cases.channel_beats(channel),
                               solve_exponent=rule)


def solve_columns(result, layer):
    # List every y and w column of one layer as (mantissas, exponent)
    columns = []
    for key in ("forward", "blocks"):
        for mantissas, exponents in result[key]:
            columns.append(([mantissas[r][layer] for r in range(4)], exponents[layer]))
    return columns


def beat_fields(result, layer):
    # List the beats and wgt_exponents of one layer, block 7 first
    indices = range(layer, len(result["beats"]), irc_model.LAYERS)
    return [result["beats"][i] for i in indices], [result["exponents"][i] for i in indices]


def others_identical(first, second, layer):
    return all(solve_columns(first, l) == solve_columns(second, l) and beat_fields(first, l) == beat_fields(second, l)
               for l in range(irc_model.LAYERS) if l != layer)


def with_layer(channel, layer, function):
    return [[function(sample) if l == layer else sample for l, sample in enumerate(row)] for row in channel]


def check_column_rule(checker):
    rng = np.random.default_rng(41)
    residuals, noise, channel = gen_cases.group_noise(rng)

    # Clear the low bits of one layer, so that dividing it by 2^SCALE_BITS is exact
    def clear_low_bits(sample):
        return tuple(int(math.copysign(abs(part) >> SCALE_BITS << SCALE_BITS, part)) for part in sample)

    def divide(sample):
        return tuple(part >> SCALE_BITS for part in sample)

    full = with_layer(channel, CHECK_LAYER, clear_low_bits)
    scaled = with_layer(full, CHECK_LAYER, divide)
    zeroed = with_layer(full, CHECK_LAYER, lambda sample: (0, 0))
    results = {}
    for rule in ("column", "block"):
        results[rule] = [solve_group(residuals, noise, variant, rule) for variant in (full, scaled, zeroed)]
    base, smaller, silent = results["column"]
    checker.expect("column checks keep the channel exponent", base["eh"] == smaller["eh"] == silent["eh"],
                   f"eh {base['eh']}, {smaller['eh']}, {silent['eh']}")

    # Scale one layer by 2^-SCALE_BITS
    checker.expect(f"column rule: scaling layer {CHECK_LAYER} by 2^-{SCALE_BITS} leaves every other layer's "
                   "y, w, beats and exponents bit-exact", others_identical(base, smaller, CHECK_LAYER))
    shifts = {a[1] - b[1] for a, b in zip(solve_columns(base, CHECK_LAYER), solve_columns(smaller, CHECK_LAYER))}
    same_mantissas = all(a[0] == b[0] for a, b in zip(solve_columns(base, CHECK_LAYER),
                                                      solve_columns(smaller, CHECK_LAYER)))

    # Expect the same mantissas in this group, though not in every group. A tile's first chain update aligns the
    # scaled layer at its starting exponent 0 rather than SCALE_BITS below, so its product sum rounds at a coarser
    # step, which moved an LSB in 2 of 58 noise-only groups at a scale of 2^-6.
    checker.expect(f"column rule: the scaled layer keeps its mantissas and every exponent falls by {SCALE_BITS}",
                   same_mantissas and shifts == {SCALE_BITS}, f"exponent shifts {sorted(shifts)}")
    checker.expect("block rule: the same scaling moves other layers, since they share the exponent",
                   not others_identical(results["block"][0], results["block"][1], CHECK_LAYER))

    # Zero one layer
    zero_columns = solve_columns(silent, CHECK_LAYER)
    checker.expect(f"column rule: a zero layer gives M = 0 and E = {irc_model.ZERO_EXPONENT} in every y and w",
                   all(m == [(0, 0)] * 4 and e == irc_model.ZERO_EXPONENT for m, e in zero_columns),
                   f"exponents {sorted({e for _, e in zero_columns})}")
    beats, exponents = beat_fields(silent, CHECK_LAYER)
    expected = irc_model.weight_exponent(irc_model.ZERO_EXPONENT, silent["er"], silent["eh"], silent["shift"])
    checker.expect(f"column rule: a zero layer leaves as zero beats with wgt_exponent {expected}",
                   beats == [0] * irc_model.BLOCKS and exponents == [expected] * irc_model.BLOCKS,
                   f"wgt_exponent {exponents}")
    checker.expect("column rule: a zero layer leaves every other layer bit-exact",
                   others_identical(base, silent, CHECK_LAYER))

    # Make all layers equal, where the two rules must agree
    equal = [[row[0]] * irc_model.LAYERS for row in channel]
    column = solve_group(residuals, noise, equal, "column")
    block = solve_group(residuals, noise, equal, "block")
    checker.expect("equal layers: the column rule gives the block rule's beats and exponents",
                   column["beats"] == block["beats"] and column["exponents"] == block["exponents"])


def check_column_operations(checker):
    rng = np.random.default_rng(42)

    def random_block():
        # Draw each column at its own width of 4 to 16 bits, so that the columns' peaks differ
        widths = rng.integers(4, 17, irc_model.LAYERS)
        mantissas = [[tuple(int(v) for v in rng.integers(-(1 << (w - 1)), 1 << (w - 1), 2)) for w in widths]
                     for _ in range(4)]
        return mantissas, [int(e) for e in rng.integers(-20, 21, irc_model.LAYERS)]

    def replace_others(block, layer):
        # Give every other column new mantissas and exponents 40 above or below
        mantissas, exponents = random_block()
        for r in range(4):
            mantissas[r][layer] = block[0][r][layer]
        exponents = [e + (40 if l % 2 else -40) for l, e in enumerate(exponents)]
        exponents[layer] = block[1][layer]
        return mantissas, exponents

    def column(block, layer):
        return [block[0][r][layer] for r in range(4)], block[1][layer]

    pivot_block = [[tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(4)] for _ in range(4)]
    rm, rs = irc_model.rsqrt(1234)
    factors = {r: tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for r in range(1, 4)}
    operations = [
        ("chain update", lambda own, other: irc_model.chain_update(own, other, pivot_block, "column")),
        ("row scale", lambda own, other: irc_model.row_scale(own, 2, rm, rs, "column")),
        ("row elimination", lambda own, other: irc_model.row_eliminate(own, 0, factors, "column")),
    ]

    # Apply each operation with the other columns replaced, one column at a time
    for name, operation in operations:
        own, other = random_block(), random_block()
        reference = operation(own, other)
        alone = all(column(operation(replace_others(own, l), replace_others(other, l)), l) == column(reference, l)
                    for l in range(irc_model.LAYERS))
        checker.expect(f"column rule: a {name} gives each column the same result whatever the other columns hold",
                       alone)


def check_zero_channel_column(checker):
    # Zero layer 3 of tile 1's channel rows and record the forward solve's first steps
    rng = np.random.default_rng(7)
    hn = [[tuple(int(v) for v in rng.integers(-20000, 20000, 2)) for _ in range(irc_model.LAYERS)]
          for _ in range(irc_model.PORTS)]
    for r in range(4, 8):
        hn[r][3] = (0, 0)
    low = [[tuple(int(v) for v in rng.integers(-3000, 3000, 2)) for _ in range(irc_model.PORTS)]
           for _ in range(irc_model.PORTS)]
    pivots = [(0, irc_model.rsqrt(20000)[0], irc_model.rsqrt(20000)[1])] * irc_model.PORTS
    y0 = ([[tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(irc_model.LAYERS)]
           for _ in range(4)], [-14] * irc_model.LAYERS)
    trace = irc_model.Trace()
    irc_model.forward_solve(1, hn, low, pivots, [y0], "column", trace)
    lines = dict(line.rsplit(" ", 1) for line in trace.lines if ".E[" in line)
    checker.expect("column rule: a zero channel column starts at exponent -128",
                   lines.get("fwd.J1.init.E[3]") == "-128" and lines.get("fwd.J1.init.E[2]") == "0")

    # The chain update of that column then keeps the full 15 bits of the product sum
    chained = int(lines.get("fwd.J1.chain0.E[3]", "0"))
    mantissas = [line for line in trace.lines if line.startswith("fwd.J1.chain0.M[") and line.split()[0].endswith("[3]")]
    peak = max(max(abs(int(v)) for v in line.split()[1:]) for line in mantissas)
    checker.expect("column rule: a chain update into a zero column keeps 15 bits", chained < -14 and peak >= 16384)


def check_column_saturation(checker):
    # Fill column 0 near the top, column 1 with one LSB near the bottom, column 2 with zeros
    acc = [[(0, 0)] * irc_model.LAYERS for _ in range(4)]
    acc[0][0] = ((1 << 35) + 12345, -(1 << 34))
    acc[1][1] = (1, 0)
    acc[2][3] = (-(1 << 30), 7)
    acc[3][4] = (3, 0)
    exponents = [125, -120, 125, 5, -20, 0, 0, 0]
    mantissas, renormalized = irc_model.renormalize(acc, exponents, "column")
    expected = [127, -128, -128, 5, -35, -128, -128, -128]
    checker.expect(f"column rule: exponents saturate per column to {expected}", renormalized == expected,
                   f"got {renormalized}")
    checker.expect("column rule: saturated columns keep their own mantissas",
                   mantissas[0][0] == irc_model.narrow(acc[0][0], 21) and mantissas[1][1] == (1, 0)
                   and mantissas[2][3] == irc_model.narrow(acc[2][3], 15) and mantissas[3][4] == (3, 0),
                   f"got {mantissas[0][0]}, {mantissas[1][1]}, {mantissas[2][3]}, {mantissas[3][4]}")
    cases = [((127, 15, 0, 0), 127), ((-128, 0, 15, 20), -128), ((-3, 2, 1, 4), 11)]
    for fields, value in cases:
        got = irc_model.weight_exponent(*fields)
        checker.expect(f"wgt_exponent{fields} = {value}", got == value, f"got {got}")


def check_case_format(checker):
    # Write the smoke case under both rules and read its exponents back
    name, seed, kinds = gen_cases.CASES[0]
    for rule, lines in (("block", irc_model.BLOCKS), ("column", irc_model.BLOCKS * irc_model.LAYERS)):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_case(directory, name, seed, kinds, rule)
            written = irc_model.read_hex_lines(os.path.join(directory, f"{name}.wexp"))
            groups = irc_model.read_case(directory, name)
        expected = []
        for res, noise, chn in groups:
            expected += [e & 0xFF for e in irc_model.case_exponents(irc_model.run_group(res, noise, chn,
                                                                                        solve_exponent=rule))]
        per_beat = irc_model.run_group(*groups[0], solve_exponent=rule)["exponents"]
        checker.expect(f"{rule} rule: {name}.wexp holds {lines} exponents a group in beat order",
                       len(written) == lines * len(groups) and written == expected
                       and written[:lines] == [e & 0xFF for e in per_beat[::len(per_beat) // lines]],
                       f"{len(written)} lines")


# Committed cases

def check_schedule(checker):
    # Run the schedule model's own short workload and MAC table check
    failures = schedule.self_test()
    for failure in failures:
        print(f"  {failure}")
    checker.expect("schedule model: MAC table, products issued and a short workload at N = 1 and 3", not failures)


def check_cases(checker, directory):
    rules = {irc_model.BLOCKS: "block", irc_model.BLOCKS * irc_model.LAYERS: "column"}
    for name, _, _ in gen_cases.CASES:
        stem = os.path.join(directory, name)
        if not os.path.exists(stem + ".groups"):
            checker.expect(f"case {name} present", False, "missing")
            continue
        groups = irc_model.read_case(directory, name)
        weights = irc_model.read_hex_lines(stem + ".wgt")
        exponents = irc_model.read_hex_lines(stem + ".wexp")
        infos = irc_model.read_hex_lines(stem + ".info")

        # Take the rule from the exponents a group: 8 under the block rule, 64 under the column rule
        count = len(exponents) // len(groups)
        if count not in rules or count * len(groups) != len(exponents):
            checker.expect(f"case {name} holds 8 or 64 exponents a group", False, f"{len(exponents)} lines")
            continue
        rule = rules[count]
        for index, (res, noise, chn) in enumerate(groups):
            result = irc_model.run_group(res, noise, chn, solve_exponent=rule)
            info = result["er"] | (result["eh"] << 8) | (int(result["clamp"]) << 16) | (result["shift"] << 24)
            written = exponents[count * index:count * (index + 1)]
            same = (result["beats"] == weights[64 * index:64 * (index + 1)]
                    and [e & 0xFF for e in irc_model.case_exponents(result)] == written
                    and info == infos[index])
            checker.expect(f"case {name} group {index} reproduces under the {rule} rule", same)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--flip-rounding", action="store_true",
                        help="round ties down instead of up, to show that the checks catch it")
    parser.add_argument("--cases-dir", default=CASES_DIR, help="folder of the case files to reproduce")
    arguments = parser.parse_args()
    if arguments.flip_rounding:
        print("rounding flipped: ties go down")
        irc_model.rshr = rshr_half_down

    checker = Checker()
    steps = (check_narrowing, check_exponents, check_rsqrt, check_beats, check_accuracy, check_column_rule,
             check_column_operations, check_zero_channel_column, check_column_saturation, check_case_format,
             check_schedule)
    for step in steps:
        print(f"-- {step.__name__[6:]}")
        step(checker)
    print(f"-- cases in {os.path.normpath(arguments.cases_dir)}")
    check_cases(checker, arguments.cases_dir)
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
