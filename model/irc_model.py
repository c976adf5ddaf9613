# Landler-IRC reference model

import argparse
import math
import os
import sys

PORTS = 32
SNAPSHOTS = 12
LAYERS = 8
BLOCKS = 8
RESIDUAL_BEATS = 96
CHANNEL_BEATS = 64
PIVOT_FLOOR = 16
ZERO_EXPONENT = -128
SOLVE_RULES = ("column", "block")


# Narrowing operators

def rshr(value, shift):
    if shift >= 1:
        return (value + (1 << (shift - 1))) >> shift
    if shift == 0:
        return value
    return value << -shift


def sat16(value):
    return max(-32768, min(32767, value))


def narrow(value, shift):
    return (sat16(rshr(value[0], shift)), sat16(rshr(value[1], shift)))


def rshr_complex(value, shift):
    return (rshr(value[0], shift), rshr(value[1], shift))


def sat8(value):
    return max(-128, min(127, value))


def mag(value):
    return value if value >= 0 else -value - 1


def bitlen(value):
    return value.bit_length()


# Exact complex arithmetic

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, factor):
    return (a[0] * factor, a[1] * factor)


# Beat packing

def signed16(bits):
    bits &= 0xFFFF
    return bits - 0x10000 if bits & 0x8000 else bits


def unpack_beat(beat):
    samples = []
    for k in range(4):
        word = beat >> (32 * k)
        samples.append((signed16(word), signed16(word >> 16)))
    return samples


def pack_beat(samples):
    beat = 0
    for k, (real, imag) in enumerate(samples):
        beat |= ((int(real) & 0xFFFF) | ((int(imag) & 0xFFFF) << 16)) << (32 * k)
    return beat


def residual_samples(res_beats):
    x = [[None] * SNAPSHOTS for _ in range(PORTS)]
    for s in range(SNAPSHOTS):
        for b in range(8):
            for k, sample in enumerate(unpack_beat(res_beats[8 * s + b])):
                x[4 * b + k][s] = sample
    return x


def channel_samples(chn_beats):
    h = [[None] * LAYERS for _ in range(PORTS)]
    for l in range(LAYERS):
        for b in range(8):
            for k, sample in enumerate(unpack_beat(chn_beats[8 * l + b])):
                h[4 * b + k][l] = sample
    return h


# Group exponents

def peak_exponent(samples):
    peak = 0
    for sample in samples:
        peak = max(peak, mag(sample[0]), mag(sample[1]))
    return 15 - bitlen(peak)


def noise_exponent(noise):
    exponent = 15
    while exponent > 0 and (noise << (2 * exponent)) >= (1 << 32):
        exponent -= 1
    return exponent


# Reciprocal square root

def table_entry(k):
    # Find the largest n with (2n - 1)^2 (2k + 1) <= 2^37, which is T(k) without a square root
    limit = 1 << 37
    odd = 2 * k + 1
    n = (math.isqrt(limit // odd) + 1) // 2
    while (2 * n + 1) ** 2 * odd <= limit:
        n += 1
    while (2 * n - 1) ** 2 * odd > limit:
        n -= 1
    return n


RSQRT_TABLE = [table_entry(k) if k >= 16 else 0 for k in range(64)]


def rsqrt(d):
    q = 0
    while (d << (2 * q)) < (1 << 13):
        q += 1
    dn = d << (2 * q)
    y0 = RSQRT_TABLE[dn >> 9]
    t = rshr(dn * y0 * y0, 28)
    y1 = rshr(y0 * (3 * (1 << 15) - t), 16)
    return y1, q


# Trace recording

class Trace:
    def __init__(self):
        self.lines = []

    def value(self, label, value):
        self.lines.append(f"{label} {value}")

    def pair(self, label, value):
        self.lines.append(f"{label} {value[0]} {value[1]}")

    def block(self, label, block, rule):
        mantissas, exponents = block
        if rule == "block":
            self.value(f"{label}.E", exponents[0])
        else:
            for l in range(LAYERS):
                self.value(f"{label}.E[{l}]", exponents[l])
        for r in range(4):
            for l in range(LAYERS):
                self.pair(f"{label}.M[{r}][{l}]", mantissas[r][l])


class NoTrace:
    def value(self, label, value):
        pass

    def pair(self, label, value):
        pass

    def block(self, label, block, rule):
        pass


# Covariance

def covariance(xn, noise_scaled, trace):
    sums = {}
    for c in range(PORTS):
        for i in range(c, PORTS):
            acc_real = 0
            acc_imag = 0
            for s in range(SNAPSHOTS):
                product = cmul_conj(xn[i][s], xn[c][s])
                acc_real += product[0]
                acc_imag += product[1]
            if i == c:
                acc_real += noise_scaled
            sums[(i, c)] = (acc_real, acc_imag)

    # Pick the shift that brings the largest diagonal entry into 16 bits
    peak = max(sums[(c, c)][0] for c in range(PORTS))
    shift = max(0, bitlen(peak) - 15)
    trace.value("cov.shift", shift)

    a = [[None] * PORTS for _ in range(PORTS)]
    for (i, c), acc in sums.items():
        a[i][c] = narrow(acc, shift)
    for c in range(PORTS):
        for i in range(c, PORTS):
            trace.pair(f"cov.A[{i}][{c}]", a[i][c])
    return a, shift


# Factorization

def factor(a, trace):
    low = [[(0, 0)] * PORTS for _ in range(PORTS)]
    pivots = [None] * PORTS
    clamps = [False] * BLOCKS
    for j in range(BLOCKS):
        columns = range(4 * j, 4 * j + 4)

        # Apply pivot blocks of earlier block columns
        for k in range(j):
            for c in columns:
                for i in range(c, PORTS):
                    acc = cscale(a[i][c], 1 << 15)
                    for m in range(4 * k, 4 * k + 4):
                        acc = csub(acc, cmul_conj(low[i][m], low[c][m]))
                    a[i][c] = narrow(acc, 15)
            for c in columns:
                for i in range(c, PORTS):
                    trace.pair(f"fac.J{j}.pivot{k}.A[{i}][{c}]", a[i][c])

        # Factor the diagonal block column by column
        for c in columns:
            d = a[c][c][0]
            clamped = d < PIVOT_FLOOR
            if clamped:
                d = PIVOT_FLOOR
                clamps[j] = True
            rm, rs = rsqrt(d)
            pivots[c] = (d, rm, rs)
            trace.value(f"fac.J{j}.col{c}.d", d)
            trace.value(f"fac.J{j}.col{c}.clamp", int(clamped))
            trace.value(f"fac.J{j}.col{c}.rm", rm)
            trace.value(f"fac.J{j}.col{c}.rs", rs)
            low[c][c] = (sat16(rshr(d * rm, 14 - rs)), 0)
            for i in range(c + 1, PORTS):
                low[i][c] = narrow(cscale(a[i][c], rm), 14 - rs)
            for i in range(c, PORTS):
                trace.pair(f"fac.J{j}.col{c}.L[{i}][{c}]", low[i][c])

            # Update later columns of the block
            for later in range(c + 1, 4 * j + 4):
                for i in range(later, PORTS):
                    acc = csub(cscale(a[i][later], 1 << 15), cmul_conj(low[i][c], low[later][c]))
                    a[i][later] = narrow(acc, 15)
            for later in range(c + 1, 4 * j + 4):
                for i in range(later, PORTS):
                    trace.pair(f"fac.J{j}.col{c}.A[{i}][{later}]", a[i][later])
    return low, pivots, clamps


# Solve blocks

def exponent_groups(rule):
    # Give each 4x1 column its own exponent, or the whole 4x8 block one
    if rule == "column":
        return [[l] for l in range(LAYERS)]
    return [list(range(LAYERS))]


def renormalize(acc, exponents, rule):
    # Leave zero columns at the lowest exponent so that they never shift a nonzero operand away
    mantissas = [[(0, 0)] * LAYERS for _ in range(4)]
    renormalized = [ZERO_EXPONENT] * LAYERS

    # Narrow each group of columns by the peak of its parts
    for columns in exponent_groups(rule):
        peak = max(max(mag(acc[r][l][0]), mag(acc[r][l][1])) for r in range(4) for l in columns)
        if peak == 0:
            continue
        g = max(bitlen(peak) - 30, -15)
        for l in columns:
            for r in range(4):
                mantissas[r][l] = narrow(acc[r][l], 15 + g)

            # Saturate to the 8-bit exponent field
            renormalized[l] = sat8(exponents[l] + g)
    return mantissas, renormalized


def chain_update(block, other, pivot_block, rule):
    mantissas, exponents = block
    other_mantissas, other_exponents = other
    x = [max(exponents[l], other_exponents[l]) for l in range(LAYERS)]
    acc = []
    for r in range(4):
        row = []
        for l in range(LAYERS):
            total = (0, 0)
            for m in range(4):
                product = cmul(pivot_block[r][m], other_mantissas[m][l])
                total = (total[0] + product[0], total[1] + product[1])
            own = rshr_complex(cscale(mantissas[r][l], 1 << 15), x[l] - exponents[l])
            row.append(csub(own, rshr_complex(total, x[l] - other_exponents[l])))
        acc.append(row)
    return renormalize(acc, x, rule)


def row_scale(block, row_index, rm, rs, rule):
    mantissas, exponents = block
    acc = []
    for r in range(4):
        if r == row_index:
            acc.append([cscale(value, rm) for value in mantissas[r]])
        else:
            acc.append([rshr_complex(cscale(value, 1 << 15), rs + 1) for value in mantissas[r]])
    return renormalize(acc, [exponent + rs + 1 for exponent in exponents], rule)


def row_eliminate(block, row_index, factors, rule):
    mantissas, exponents = block
    acc = []
    for r in range(4):
        row = []
        for l in range(LAYERS):
            value = cscale(mantissas[r][l], 1 << 15)
            if r in factors:
                value = csub(value, cmul(factors[r], mantissas[row_index][l]))
            row.append(value)
        acc.append(row)
    return renormalize(acc, exponents, rule)


def forward_solve(j, hn, low, pivots, ys, rule, trace):
    mantissas = [[hn[4 * j + r][l] for l in range(LAYERS)] for r in range(4)]

    # Start a zero column at the lowest exponent under the column rule
    exponents = [0] * LAYERS
    if rule == "column":
        for l in range(LAYERS):
            if all(mantissas[r][l] == (0, 0) for r in range(4)):
                exponents[l] = -128
    block = (mantissas, exponents)
    trace.block(f"fwd.J{j}.init", block, rule)

    # Apply y blocks of earlier tiles
    for k in range(j):
        pivot_block = [[low[4 * j + r][4 * k + m] for m in range(4)] for r in range(4)]
        block = chain_update(block, ys[k], pivot_block, rule)
        trace.block(f"fwd.J{j}.chain{k}", block, rule)

    # Solve with the diagonal block
    for c in range(4):
        _, rm, rs = pivots[4 * j + c]
        block = row_scale(block, c, rm, rs, rule)
        trace.block(f"fwd.J{j}.scale{c}", block, rule)
        if c < 3:
            factors = {r: low[4 * j + r][4 * j + c] for r in range(c + 1, 4)}
            block = row_eliminate(block, c, factors, rule)
            trace.block(f"fwd.J{j}.elim{c}", block, rule)
    trace.block(f"fwd.J{j}.y", block, rule)
    return block


def back_solve(j, y, low, pivots, ws, rule, trace):
    block = y

    # Apply w blocks of later tiles
    for i in range(BLOCKS - 1, j, -1):
        pivot_block = [[conj(low[4 * i + m][4 * j + r]) for m in range(4)] for r in range(4)]
        block = chain_update(block, ws[i], pivot_block, rule)
        trace.block(f"back.J{j}.chain{i}", block, rule)

    # Solve with the conjugate transpose of the diagonal block
    for c in range(3, -1, -1):
        _, rm, rs = pivots[4 * j + c]
        block = row_scale(block, c, rm, rs, rule)
        trace.block(f"back.J{j}.scale{c}", block, rule)
        if c > 0:
            factors = {r: conj(low[4 * j + c][4 * j + r]) for r in range(c)}
            block = row_eliminate(block, c, factors, rule)
            trace.block(f"back.J{j}.elim{c}", block, rule)
    trace.block(f"back.J{j}.w", block, rule)
    return block


def weight_exponent(exponent, er, eh, shift):
    # Saturate to the 8 bits of wgt_exponent, which the text leaves unbounded
    return sat8(exponent + 2 * er - eh - shift + 15)


def case_exponents(result):
    # Give one exponent per block under the block rule and one per beat under the column rule
    if result["rule"] == "block":
        return result["exponents"][::LAYERS]
    return result["exponents"]


# Whole group

def run_group(res_beats, noise, chn_beats, trace=None, solve_exponent="column"):
    if solve_exponent not in SOLVE_RULES:
        raise ValueError(f"solve exponent rule {solve_exponent!r} is not one of {SOLVE_RULES}")
    rule = solve_exponent
    trace = trace or NoTrace()
    x = residual_samples(res_beats)
    h = channel_samples(chn_beats)

    # Pick the group exponents
    epeak = peak_exponent(sample for row in x for sample in row)
    enoise = noise_exponent(noise)
    er = min(epeak, enoise)
    eh = peak_exponent(sample for row in h for sample in row)
    noise_scaled = noise << (2 * er)
    trace.value("exp.epeak", epeak)
    trace.value("exp.enoise", enoise)
    trace.value("exp.er", er)
    trace.value("exp.eh", eh)
    trace.value("exp.noise_scaled", noise_scaled)

    # Normalize the samples
    xn = [[(re << er, im << er) for re, im in row] for row in x]
    hn = [[(re << eh, im << eh) for re, im in row] for row in h]
    for p in range(PORTS):
        for s in range(SNAPSHOTS):
            trace.pair(f"norm.xn[{p}][{s}]", xn[p][s])
    for p in range(PORTS):
        for l in range(LAYERS):
            trace.pair(f"norm.hn[{p}][{l}]", hn[p][l])

    a, shift = covariance(xn, noise_scaled, trace)
    low, pivots, clamps = factor(a, trace)

    # Solve forward down the chain and back up it
    ys = [None] * BLOCKS
    for j in range(BLOCKS):
        ys[j] = forward_solve(j, hn, low, pivots, ys, rule, trace)
    ws = [None] * BLOCKS
    for j in range(BLOCKS - 1, -1, -1):
        ws[j] = back_solve(j, ys[j], low, pivots, ws, rule, trace)

    # Emit weight beats, block 7 first, each with the exponent of its column
    beats = []
    exponents = []
    for j in range(BLOCKS - 1, -1, -1):
        mantissas, block_exponents = ws[j]
        for l in range(LAYERS):
            beats.append(pack_beat([mantissas[r][l] for r in range(4)]))
            exponents.append(weight_exponent(block_exponents[l], er, eh, shift))
    clamp = any(clamps)
    result = {
        "rule": rule,
        "beats": beats,
        "exponents": exponents,
        "er": er,
        "eh": eh,
        "shift": shift,
        "clamp": clamp,
        "tile_clamps": clamps,
        "forward": ys,
        "blocks": ws,
    }
    for index, beat in enumerate(beats):
        trace.value(f"out.wgt[{index}]", f"{beat:032x}")
    for index, exponent in enumerate(case_exponents(result)):
        trace.value(f"out.wexp[{index}]", exponent)
    trace.value("out.clamp", int(clamp))
    return result


# Case files

def read_hex_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(directory, name):
    stem = os.path.join(directory, name)
    groups = read_hex_lines(stem + ".groups")[0]
    res = read_hex_lines(stem + ".res")
    noise = read_hex_lines(stem + ".noise")
    chn = read_hex_lines(stem + ".chn")
    cases = []
    for g in range(groups):
        cases.append((res[RESIDUAL_BEATS * g:RESIDUAL_BEATS * (g + 1)],
                      noise[g],
                      chn[CHANNEL_BEATS * g:CHANNEL_BEATS * (g + 1)]))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Dump every intermediate value of one group")
    parser.add_argument("--case", required=True, help="case name in the cases folder")
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--cases-dir", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--solve-exponent", choices=SOLVE_RULES, default="column",
                        help="one exponent per 4x1 column of a solve block, or one per 4x8 block")
    arguments = parser.parse_args()

    groups = read_case(arguments.cases_dir, arguments.case)
    if not 0 <= arguments.group < len(groups):
        sys.exit(f"group {arguments.group} not in case {arguments.case} ({len(groups)} groups)")
    trace = Trace()
    res, noise, chn = groups[arguments.group]
    run_group(res, noise, chn, trace, arguments.solve_exponent)
    sys.stdout.write("\n".join(trace.lines) + "\n")


if __name__ == "__main__":
    main()
