#!/usr/bin/env python3
"""Issue rate of the tone sequencer with the input FIFO never empty: issue slots by phase, the
interlock on a line and tone, and the bank rules of a single-port bank (no read at a commit
write's edge, and with the two-cycle read no read at the edge after a read of the same bank)."""

import argparse
import random
import sys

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


def min_repeat(order):
    """Fewest words between two words of one line and tone, the stream repeating order."""
    last = {}
    shortest = len(order)
    for index, pair in enumerate(order + order):
        if pair in last:
            shortest = min(shortest, index - last[pair])
        last[pair] = index
    return shortest


def check_repeat_bound(distance, mhz, mult_count, orders, seed):
    """Worst rate of streams of 2 to 4 lines whose line order changes from symbol to symbol and in
    which every line and tone recurs at least distance words later; 0 when the input is kept up."""
    generator = random.Random(seed)
    input_rate = 1000.0 / 28.306
    worst = None
    tried = 0
    while tried < orders:
        lines = generator.choice((2, 3, 4))
        tones = generator.randint(1, 6)
        order = []
        for _ in range(generator.randint(2, 4)):
            order += symbol_order(lines, tones, generator)
        if min_repeat(order) < distance:
            continue
        tried += 1
        value = rate(order, *RELEASES["1.3"], mult_count, mhz, words=600)
        if worst is None or value < worst[0]:
            worst = (value, lines, tones, order)
    value, lines, tones, order = worst
    print(f"repeat distance {distance} words at {mhz} MHz: worst of {orders} streams {value:.2f} M/s "
          f"({lines} lines x {tones} tones), fastest input {input_rate:.2f} M/s")
    return 0 if value >= input_rate else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mult-count", type=int, default=12, choices=sorted(SLOT_PHASES))
    parser.add_argument("--mhz", type=float, default=85.0)
    parser.add_argument("--orders", type=int, default=300, help="random orders per stream shape")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeat", type=int, help="check the bound of this repeat distance in words instead")
    args = parser.parse_args()

    if args.repeat is not None:
        return check_repeat_bound(args.repeat, args.mhz, args.mult_count, args.orders, args.seed)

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
    sys.exit(main())
