# Reference model self-check

import argparse
import math
import os
import sys

import numpy as np

import accuracy
import gen_cases
import irc_model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Error bounds against the double-precision solve
DOMINANT_BOUND = 0.002
NOISE_ONLY_BOUND = 0.002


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

    for name, kind, bound, seed in [("noise term ten times the residual power", dominant, DOMINANT_BOUND, 31),
                                    ("noise only", gen_cases.group_noise, NOISE_ONLY_BOUND, 32)]:
        rng = np.random.default_rng(seed)
        for index in range(4):
            residuals, noise, channel = kind(rng)
            result = irc_model.run_group(gen_cases.residual_beats(residuals), noise,
                                         gen_cases.channel_beats(channel))
            _, _, exact = accuracy.reference(residuals, noise, channel)
            weights = accuracy.model_weights(result)
            error = np.linalg.norm(weights - exact) / np.linalg.norm(exact)
            checker.expect(f"{name} group {index}: error {error:.4f} below {bound}",
                           error < bound and not result["clamp"])


# Committed cases

def check_cases(checker):
    for name, _, _ in gen_cases.CASES:
        stem = os.path.join(CASES_DIR, name)
        if not os.path.exists(stem + ".groups"):
            checker.expect(f"case {name} present", False, "missing")
            continue
        groups = irc_model.read_case(CASES_DIR, name)
        weights = irc_model.read_hex_lines(stem + ".wgt")
        exponents = irc_model.read_hex_lines(stem + ".wexp")
        infos = irc_model.read_hex_lines(stem + ".info")
        for index, (res, noise, chn) in enumerate(groups):
            result = irc_model.run_group(res, noise, chn, solve_exponent="block")
            info = result["er"] | (result["eh"] << 8) | (int(result["clamp"]) << 16) | (result["shift"] << 24)
            same = (result["beats"] == weights[64 * index:64 * (index + 1)]
                    and [e & 0xFF for e in irc_model.case_exponents(result)] == exponents[8 * index:8 * (index + 1)]
                    and info == infos[index])
            checker.expect(f"case {name} group {index} reproduces", same)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--flip-rounding", action="store_true",
                        help="round ties down instead of up, to show that the checks catch it")
    arguments = parser.parse_args()
    if arguments.flip_rounding:
        print("rounding flipped: ties go down")
        irc_model.rshr = rshr_half_down

    checker = Checker()
    for step in (check_narrowing, check_exponents, check_rsqrt, check_beats, check_accuracy, check_cases):
        print(f"-- {step.__name__[6:]}")
        step(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
