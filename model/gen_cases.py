# Bench case generator

import argparse
import math
import os

import numpy as np

import irc_model

PORTS = irc_model.PORTS
SNAPSHOTS = irc_model.SNAPSHOTS
LAYERS = irc_model.LAYERS
FULL_SCALE = 32767


# Sample helpers

def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [[(int(real[p, n]), int(imag[p, n])) for n in range(values.shape[1])] for p in range(PORTS)]


def gaussian(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)


def random_channel(rng):
    # Use about a fifth of full scale as the rms of each part, so peaks reach most of 16 bits
    rms = rng.uniform(0.17, 0.21) * FULL_SCALE
    return quantize(gaussian(rng, (PORTS, LAYERS)) * rms * np.sqrt(2))


def traffic_residuals(rng, interferers_db, rms_fraction=None):
    # Build unit-power noise plus interferers with random spatial signatures
    noise = gaussian(rng, (PORTS, SNAPSHOTS))
    total = noise.copy()
    for inr_db in interferers_db:
        signature = gaussian(rng, PORTS)
        symbols = gaussian(rng, SNAPSHOTS)
        total += np.sqrt(10 ** (inr_db / 10)) * np.outer(signature, symbols)

    # Scale the sum to a per-part rms of a few thousand LSB
    if rms_fraction is None:
        rms_fraction = rng.uniform(0.08, 0.2)
    power = 1 + sum(10 ** (inr_db / 10) for inr_db in interferers_db)
    scale = rms_fraction * FULL_SCALE * np.sqrt(2) / np.sqrt(power)
    # Give the noise term of the summed covariance, twelve snapshots of noise power
    noise_term = int(round(SNAPSHOTS * scale * scale))
    return quantize(total * scale), noise_term


# Group kinds

def group_noise(rng):
    residuals, noise = traffic_residuals(rng, [])
    return residuals, noise, random_channel(rng)


def group_interferers(rng):
    count = int(rng.integers(1, 4))
    residuals, noise = traffic_residuals(rng, list(rng.uniform(0, 15, count)))
    return residuals, noise, random_channel(rng)


def group_strong(rng):
    residuals, noise = traffic_residuals(rng, [20.0])
    return residuals, noise, random_channel(rng)


def group_traffic(rng):
    kind = int(rng.integers(0, 3))
    return (group_noise, group_interferers, group_strong)[kind](rng)


def group_all_zero(rng):
    zero = [[(0, 0)] * SNAPSHOTS for _ in range(PORTS)]
    return zero, 0, [[(0, 0)] * LAYERS for _ in range(PORTS)]


def group_zero_noise_term(rng):
    residuals, _ = traffic_residuals(rng, [])
    return residuals, 0, random_channel(rng)


def group_full_noise_term(rng):
    residuals, _ = traffic_residuals(rng, [])
    return residuals, 0xFFFFFFFF, random_channel(rng)


def group_full_scale_interferer(rng):
    # Scale one interferer so its largest part just reaches full scale, with noise 40 dB down
    signature = gaussian(rng, PORTS)
    symbols = gaussian(rng, SNAPSHOTS)
    interferer = np.outer(signature, symbols)
    peak = max(np.abs(interferer.real).max(), np.abs(interferer.imag).max())
    interferer *= FULL_SCALE / peak
    noise_rms = np.sqrt(np.mean(np.abs(interferer) ** 2)) / 100
    total = interferer + gaussian(rng, (PORTS, SNAPSHOTS)) * noise_rms
    noise_term = int(round(SNAPSHOTS * noise_rms * noise_rms))
    return quantize(total), noise_term, random_channel(rng)


def group_saturating(rng):
    real = np.where(rng.integers(0, 2, (PORTS, SNAPSHOTS)) == 1, 32767, -32768)
    imag = np.where(rng.integers(0, 2, (PORTS, SNAPSHOTS)) == 1, 32767, -32768)
    channel_real = np.where(rng.integers(0, 2, (PORTS, LAYERS)) == 1, 32767, -32768)
    channel_imag = np.where(rng.integers(0, 2, (PORTS, LAYERS)) == 1, 32767, -32768)
    residuals = quantize(real + 1j * imag)
    channel = quantize(channel_real + 1j * channel_imag)
    return residuals, 1 << 30, channel


def group_muted(rng):
    # Keep every part at 0 or +-1 LSB, so a noise term of 2^8 alone sets er to 11
    real = rng.integers(-1, 2, (PORTS, SNAPSHOTS))
    imag = rng.integers(-1, 2, (PORTS, SNAPSHOTS))
    return quantize(real + 1j * imag), 1 << 8, random_channel(rng)


def tie_pivots():
    # Take every pivot of [2^14, 2^15) whose 28 bits below t lie within 2^21 above the rounding tie
    # and whose rm moves when t does, so that a carry lost while t is formed shows in the weights
    pivots = []
    for d in range(1 << 14, 1 << 15):
        rm, rs = irc_model.rsqrt(d)
        y0 = irc_model.RSQRT_TABLE[d >> 9]
        square = d * y0 * y0
        above = square % (1 << 28) - (1 << 27)
        t = irc_model.rshr(square, 28)
        if rs == 0 and 0 <= above < (1 << 21) and irc_model.rshr(y0 * (3 * (1 << 15) - t + 1), 16) != rm:
            pivots.append(d)
    return pivots


def group_pivots(rng, pivots):
    # Put chosen pivots on a diagonal covariance: ports 0 to 11 each sound in one snapshot of their
    # own, and a noise term of the lowest pivot times 2^16 sets er = 0 and cs = 16
    lowest = min(pivots)
    noise = lowest << 16
    residuals = [[(0, 0)] * SNAPSHOTS for _ in range(PORTS)]
    for port, pivot in enumerate(sorted(pivots)[1:]):
        power = (pivot - lowest) << 16
        real = math.isqrt(power)
        imag = math.isqrt(power - real * real)
        signs = rng.choice([-1, 1], 2)
        residuals[port] = [(0, 0)] * SNAPSHOTS
        residuals[port][port] = (int(signs[0]) * real, int(signs[1]) * imag)
    return residuals, noise, random_channel(rng)


def pivot_groups(count):
    # Spread the tie pivots over groups of one noise pivot and 12 port pivots
    pivots = tie_pivots()
    chunks = [pivots[index:index + 13] for index in range(0, len(pivots), 13)]
    kinds = []
    for chunk in chunks[:count]:
        def group_tie_pivots(rng, chunk=chunk):
            return group_pivots(rng, chunk)
        kinds.append(group_tie_pivots)
    return kinds


def group_layer_spread(rng):
    # Take the layers from 0 dB down to 30 dB, as the accuracy record does
    import accuracy
    return accuracy.group_layer_spread(rng)


# Case list

CASES = [
    ("smoke", 101, [group_interferers]),
    ("random", 202, [group_noise, group_interferers, group_strong, group_traffic, group_layer_spread,
                     group_layer_spread]),
    ("inflight", 303, [group_traffic] * 4),
    ("edges", 404, [group_all_zero, group_zero_noise_term, group_full_noise_term, group_full_scale_interferer,
                    group_saturating, group_strong] + pivot_groups(4)),
    ("muted", 505, [group_muted, group_muted]),
    ("workload", 606, [group_traffic] * 8),
    ("resets", 707, [group_traffic] * 6),
]


# Beat streams

def residual_beats(residuals):
    return [irc_model.pack_beat([residuals[4 * b + k][s] for k in range(4)])
            for s in range(SNAPSHOTS) for b in range(8)]


def channel_beats(channel):
    return [irc_model.pack_beat([channel[4 * b + k][l] for k in range(4)])
            for l in range(LAYERS) for b in range(8)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, name, seed, kinds, rule):
    rng = np.random.default_rng(seed)
    files = {suffix: [] for suffix in ("res", "noise", "chn", "wgt", "wexp", "info", "clamps")}
    for index, kind in enumerate(kinds):
        residuals, noise, channel = kind(rng)
        res = residual_beats(residuals)
        chn = channel_beats(channel)
        result = irc_model.run_group(res, noise, chn, solve_exponent=rule)
        exponents = irc_model.case_exponents(result)

        # Collect the stream lines of the group
        files["res"] += [f"{beat:032x}" for beat in res]
        files["noise"].append(f"{noise:08x}")
        files["chn"] += [f"{beat:032x}" for beat in chn]
        files["wgt"] += [f"{beat:032x}" for beat in result["beats"]]
        files["wexp"] += [f"{exponent & 0xFF:02x}" for exponent in exponents]
        info = result["er"] | (result["eh"] << 8) | (int(result["clamp"]) << 16) | (result["shift"] << 24)
        files["info"].append(f"{info:08x}")
        files["clamps"].append(f"{sum(int(flag) << tile for tile, flag in enumerate(result['tile_clamps'])):02x}")
        print(f"{name} group {index}: {kind.__name__[6:]}, er {result['er']}, eh {result['eh']}, "
              f"clamp {int(result['clamp'])}, wgt_exponent {exponents}")

    # Write the case files
    write_lines(os.path.join(directory, f"{name}.groups"), [f"{len(kinds):x}"])
    for suffix, lines in files.items():
        write_lines(os.path.join(directory, f"{name}.{suffix}"), lines)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases")
    parser.add_argument("--out", help="folder for the case files (default tests/cases)")
    parser.add_argument("--solve-exponent", choices=irc_model.SOLVE_RULES, default="column",
                        help="column: one wgt_exponent per beat, as the bench checks; "
                             "block: one per block, as the first structure's RTL gives")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()
    if arguments.out is None:
        arguments.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    os.makedirs(arguments.out, exist_ok=True)
    print(f"writing {arguments.solve_exponent}-rule cases")
    for name, seed, kinds in CASES:
        if arguments.only and name not in arguments.only:
            continue
        write_case(arguments.out, name, seed, kinds, arguments.solve_exponent)
    print(f"wrote cases to {os.path.normpath(arguments.out)}")


if __name__ == "__main__":
    main()
