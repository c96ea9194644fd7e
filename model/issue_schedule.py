#!/usr/bin/env python3
"""Issue rate of the tone sequencer with the input FIFO never empty: issue slots by phase, the
interlock on a line and tone, and the bank rules of a single-port bank (no read at a commit
write's edge, and with the two-cycle read no read at the edge after a read of the same bank)."""

import argparse
import random

# releases: edges from issue to commit write, and whether a bank read blocks the next edge
RELEASES = {"1.2": (16, False), "1.3": (18, True)}
SLOT_PHASES = {8: (0, 2), 12: (0, 1, 2)}


def rate(order, write_edge, read_blocks_next, mult_count, frequency_mhz, words=2000):
    """Updates per us for a stream that repeats order, a list of (line, tone) pairs."""
    writes = {}
    reads = {}
    last_issue = {}
    issued = 0
    cycle = 0
    position = 0
    while issued < words:
        if cycle % 4 in SLOT_PHASES[mult_count]:
            line, tone = order[position % len(order)]
            read_edge = cycle + 1
            free = line not in writes.get(read_edge, ())
            if read_blocks_next:
                free = free and line not in reads.get(read_edge - 1, ())
            if (line, tone) in last_issue and cycle < last_issue[(line, tone)] + write_edge:
                free = False
            if free:
                reads.setdefault(read_edge, set()).add(line)
                writes.setdefault(cycle + write_edge, set()).add(line)
                last_issue[(line, tone)] = cycle
                issued += 1
                position += 1
        cycle += 1
    return issued / cycle * frequency_mhz


def symbol_order(lines, tones, generator):
    """One symbol: every line's tones in increasing order, the lines interleaved at random."""
    next_tone = [0] * lines
    order = []
    picks = [line for line in range(lines) for _ in range(tones)]
    generator.shuffle(picks)
    for line in picks:
        order.append((line, next_tone[line]))
        next_tone[line] += 1
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mult-count", type=int, default=12, choices=sorted(SLOT_PHASES))
    parser.add_argument("--mhz", type=float, default=85.0)
    parser.add_argument("--orders", type=int, default=300, help="random orders per stream shape")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    fixed = {
        "four lines in rotation": [(line, tone) for tone in range(64) for line in range(4)],
        "one line": [(0, tone) for tone in range(64)],
    }
    shapes = {"8 pairs": [(4, 2), (2, 4), (1, 8)], "9 to 12 pairs": [(3, 3), (2, 5), (4, 3)]}

    print(f"MULT_COUNT {args.mult_count}, clk_core {args.mhz} MHz, updates per us")
    print(f"{'stream':34s}" + "".join(f"{'release ' + name:>14s}" for name in RELEASES))
    for name, order in fixed.items():
        print(f"{name:34s}" + "".join(f"{rate(order, *RELEASES[r], args.mult_count, args.mhz):14.2f}"
                                     for r in RELEASES))
    for name, sizes in shapes.items():
        row = []
        for release in RELEASES:
            generator = random.Random(args.seed)
            worst = min(rate(symbol_order(lines, tones, generator), *RELEASES[release], args.mult_count,
                             args.mhz, words=600)
                        for lines, tones in sizes for _ in range(args.orders))
            row.append(worst)
        print(f"{name + ', worst order found':34s}" + "".join(f"{value:14.2f}" for value in row))


if __name__ == "__main__":
    main()
