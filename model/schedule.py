# Per-tile work and cycle estimate

import argparse

BLOCKS = 8
PORTS = 32
SNAPSHOTS = 12
LAYERS = 8
PLAN = [2820, 3012, 3076, 3012, 2820, 2500, 2052, 1476]
INTERVAL = 3600

# Pipeline latencies in cycles, from the operand register to a narrowed result
MAC_LATENCY = 5
RENORMALIZE_LATENCY = 2
RSQRT_LATENCY = 6


def block_entries(j):
    return sum(PORTS - c for c in range(4 * j, 4 * j + 4))


def mac_counts(j):
    entries = block_entries(j)

    # Count the covariance and the pivot block updates
    covariance = SNAPSHOTS * entries
    pivots = 4 * j * entries

    # Count the diagonal block: column scaling plus the in-block updates
    scaling = entries
    updates = sum(PORTS - later for c in range(4 * j, 4 * j + 4) for later in range(c + 1, 4 * j + 4))

    # Count the solves: chain updates of 4 rows by 8 columns by 4, then row scales and eliminations
    triangle = 4 * LAYERS + 6 * LAYERS
    forward = j * 4 * LAYERS * 4 + triangle
    back = (BLOCKS - 1 - j) * 4 * LAYERS * 4 + triangle
    return {"covariance": covariance, "pivots": pivots, "diagonal": scaling + updates,
            "forward": forward, "back": back}


def bank_accesses(j):
    entries = block_entries(j)
    updates = sum(PORTS - later for c in range(4 * j, 4 * j + 4) for later in range(c + 1, 4 * j + 4))

    # Count 64-bit words, two complex entries each
    covariance_writes = entries // 2
    channel_writes = 16
    pivot_traffic = j * entries
    diagonal_traffic = entries + updates
    forward_traffic = 16 + 16
    back_traffic = 16 + 8 * (BLOCKS - 1 - j)
    return covariance_writes + channel_writes + pivot_traffic + diagonal_traffic + forward_traffic + back_traffic


def dependent_stalls(j):
    # Wait out each dependent block operation of the solves, and each pivot of the diagonal block
    solve_operations = j + 7 + (BLOCKS - 1 - j) + 7
    pivot_wait = 4 * (RSQRT_LATENCY + MAC_LATENCY)
    return solve_operations * (MAC_LATENCY + RENORMALIZE_LATENCY) + pivot_wait


def main():
    parser = argparse.ArgumentParser(description="Print the per-tile MAC counts and a cycle estimate")
    parser.add_argument("--cells", type=int, default=2, help="MAC cells per tile")
    arguments = parser.parse_args()
    cells = arguments.cells
    interval = INTERVAL // cells

    print(f"per-tile schedule of one group, N = {cells}, interval {interval} cycles")
    header = (f"{'tile':>4} {'cov':>5} {'pivot':>5} {'diag':>5} {'fwd':>5} {'back':>5} {'MACs':>5} {'plan':>5} "
              f"{'match':>5} {'MAC cyc':>7} {'bank':>5} {'stall':>5} {'alone':>5} {'busy %':>6}")
    print(header)
    mismatches = 0
    for j in range(BLOCKS):
        counts = mac_counts(j)
        total = sum(counts.values())
        mac_cycles = -(-total // cells)
        bank = bank_accesses(j)
        stalls = dependent_stalls(j)
        alone = mac_cycles + stalls
        busy = 100.0 * max(mac_cycles, bank) / interval
        match = "yes" if total == PLAN[j] else "no"
        mismatches += int(total != PLAN[j])
        print(f"{j:>4} {counts['covariance']:>5} {counts['pivots']:>5} {counts['diagonal']:>5} "
              f"{counts['forward']:>5} {counts['back']:>5} {total:>5} {PLAN[j]:>5} {match:>5} "
              f"{mac_cycles:>7} {bank:>5} {stalls:>5} {alone:>5} {busy:>6.1f}")
    print("MAC cyc: MACs / N; bank: words read and written at the tile's bank; "
          "stall: dependent latency of the solves and pivots; alone: MAC cyc + stall without a second group; "
          "busy: the larger of MAC cyc and bank against the interval")
    print(f"{BLOCKS - mismatches} of {BLOCKS} tiles match the plan's MAC table")


if __name__ == "__main__":
    main()
