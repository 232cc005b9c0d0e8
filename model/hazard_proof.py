#!/usr/bin/env python3
"""Address map and hazard check of one bank pair for every RU size.

Exits with status 1 when any check fails.
"""

import argparse
import collections
import math
import random
import sys

# RU table of the interface: RU -> (N_SD, D)
RU_TABLE = {
    26: (24, 1),
    52: (48, 3),
    106: (102, 6),
    242: (234, 9),
    484: (468, 12),
    996: (980, 20),
}

BINS = 1024
PAIR_WORDS = 512
BANK_ROWS = 256

# pipeline offsets in cycles
INPUT_LATENCY = 5
READ_START_LATENCY = 4

# (RU, active segments)
CASES = [
    (26, 1),
    (52, 1),
    (106, 1),
    (242, 1),
    (484, 1),
    (996, 1),
    (996, 2),
    (996, 4),
]

PLACEMENTS = ["early", "late", "spread", "standard", "late-early", "random"]


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


def bank_of(word):
    return bin(word).count("1") & 1


def geometry(n_sd, distance):
    check(n_sd % distance == 0, f"D={distance} does not divide N_SD={n_sd}")
    columns = n_sd // distance
    word_columns = (columns + 1) // 2
    words = distance * word_columns
    check(words <= PAIR_WORDS, f"W={words} exceeds the bank pair")
    return columns, word_columns, words


def stride_cycle(distance, modulus, fault):
    steps = [1]
    while True:
        step = next_write_step(steps[-1], distance, modulus, fault)
        if step in steps:
            return steps
        steps.append(step)


def read_step(write_step, distance, modulus, fault):
    if fault == "read":
        return write_step
    return write_step * distance % modulus


def next_write_step(write_step, distance, modulus, fault):
    if fault == "keep":
        return write_step
    return read_step(write_step, distance, modulus, fault)


def physical(position, step, words):
    if position == words - 1:
        return words - 1
    return position * step % (words - 1)


def check_maps(ru, distance, word_columns, words, steps, fault):
    modulus = words - 1
    check(math.gcd(distance, modulus) == 1, f"RU{ru}: gcd(D, W-1) != 1")

    # write position q and logical word j of every word (a, c)
    for a in range(distance):
        for c in range(word_columns):
            q = c * distance + a
            j = a * word_columns + c
            if j < modulus:
                check(q % modulus == j * distance % modulus,
                      f"RU{ru}: q != j*D mod (W-1) at a={a} c={c}")

    # bank and row
    places = {(bank_of(p), p >> 1) for p in range(words)}
    check(len(places) == words, f"RU{ru}: (bank, row) not unique")
    check(max(p >> 1 for p in range(words)) < BANK_ROWS, f"RU{ru}: row out of range")

    for w in steps:
        r = read_step(w, distance, modulus, fault)
        writes = {physical(q, w, words) for q in range(words)}
        reads = {physical(j, r, words) for j in range(words)}
        check(len(writes) == words, f"RU{ru}: write map with step {w} is not a permutation")
        check(len(reads) == words, f"RU{ru}: read map with step {r} is not a permutation")
        for a in range(distance):
            for c in range(word_columns):
                q = c * distance + a
                j = a * word_columns + c
                check(physical(q, w, words) == physical(j, r, words),
                      f"RU{ru}: step {w}: write q={q} and read j={j} of one word differ")


def standard_bins_996():
    pilots = {24, 92, 158, 226, 266, 334, 400, 468}
    bins = []
    for index in list(range(-500, -2)) + list(range(3, 501)):
        if abs(index) not in pilots:
            bins.append(index + BINS // 2)
    return bins


def tone_bins(placement, n_sd, symbol, rng):
    if placement == "early":
        return list(range(n_sd))
    if placement == "late":
        return list(range(BINS - n_sd, BINS))
    if placement == "spread":
        return [t * (BINS - 1) // (n_sd - 1) for t in range(n_sd)]
    if placement == "standard":
        if n_sd == 980:
            return standard_bins_996()
        first = (BINS - n_sd) // 2
        return list(range(first, first + n_sd))
    if placement == "late-early":
        if symbol % 2 == 0:
            return list(range(BINS - n_sd, BINS))
        return list(range(n_sd))
    return sorted(rng.sample(range(BINS), n_sd))


def read_schedule(segments, distance, columns, word_columns, n_sd, dense):
    # (cycle offset, logical word, last read of that word)
    words = distance * word_columns
    padded = columns % 2 == 1
    if segments == 1 and dense:
        # alternative: a word a cycle, a beat every two cycles
        return [[j, j, True] for j in range(words)]

    # the deparser's issue rule: a word every other cycle while no beat is open,
    # and an open beat completed by a read at most two cycles after its first one
    tones_per_beat = {1: 4, 2: 2, 4: 1}[segments]
    reads = []
    tones_issued = 0
    open_age = 0
    issued = False
    cycle = 0
    j = 0
    while j < words:
        single = padded and j % word_columns == word_columns - 1
        next_tones = 1 if single else 2
        open_tones = tones_issued % tones_per_beat
        open_room = n_sd - (tones_issued - open_tones)
        open_size = min(open_room, tones_per_beat)
        missing = open_size - open_tones
        needed_words = (missing + int(single) + 1) >> 1
        must_read = open_tones != 0 and (open_age != 0 or needed_words > 1)
        opens_beat = open_tones == 0 or open_tones + next_tones > open_size
        grant = must_read or (open_tones == 0 and not issued)
        if grant:
            reads.append([cycle, j, True])
            j += 1
            tones_issued += next_tones
        if grant and opens_beat:
            open_age = 0
        elif open_age != 3:
            open_age += 1
        issued = grant
        cycle += 1
    return reads


def word_arrivals(bins, distance, columns, word_columns):
    # a word enters the write queue with its second tone, or alone in the padding column
    arrivals = []
    for c in range(word_columns):
        for a in range(distance):
            last_column = min(2 * c + 1, columns - 1)
            t = distance * last_column + a
            arrivals.append(bins[t])
    return arrivals


def simulate(ru, segments, placement, distance_true, distance, fault, seed, dense=False):
    n_sd = RU_TABLE[ru][0]
    columns, word_columns, words = geometry(n_sd, distance)
    modulus = words - 1
    rng = random.Random(seed)
    steps = stride_cycle(distance, modulus, fault)
    symbols = len(steps) + 3
    columns_true = n_sd // distance_true
    codeword_order = [distance_true * (k % columns_true) + k // columns_true for k in range(n_sd)]
    delivered = []

    write_step = [1]
    for s in range(1, symbols):
        write_step.append(next_write_step(write_step[-1], distance, modulus, fault))

    arrivals = [word_arrivals(tone_bins(placement, n_sd, s, rng), distance, columns, word_columns)
                for s in range(symbols)]

    schedule = read_schedule(segments, distance, columns, word_columns, n_sd, dense)
    memory = [None] * words
    written = [0] * symbols
    read_count = [0] * symbols
    read_done = [None] * symbols
    read_cycle_of = {}
    last_write = [None] * symbols
    beat0 = [None] * symbols
    read_start = [None] * symbols
    read_symbol = 0
    next_read = None
    read_index = 0
    queue = collections.deque()
    queue_worst = 0
    hazard_waits = 0
    bank_waits = 0
    input_waits = 0
    margin = None
    input_symbol = 0
    pending = collections.deque()
    cycle = 0
    limit = symbols * (BINS + 2 * PAIR_WORDS) + 10000

    while read_symbol < symbols:
        check(cycle < limit, f"RU{ru}: schedule does not finish")

        # beat 0 of the next symbol
        if input_symbol < symbols:
            previous = beat0[input_symbol - 1] if input_symbol > 0 else None
            due = previous is None or cycle >= previous + BINS
            older_read = input_symbol < 2 or read_done[input_symbol - 2] is not None
            if due and older_read:
                beat0[input_symbol] = cycle
                for q, arrival in enumerate(arrivals[input_symbol]):
                    pending.append((cycle + INPUT_LATENCY + arrival, input_symbol, q))
                input_symbol += 1
            elif due:
                input_waits += 1

        while pending and pending[0][0] <= cycle:
            _, s, q = pending.popleft()
            queue.append((s, q))
        queue_worst = max(queue_worst, len(queue))

        # read of one word in codeword order
        read_bank = None
        s = read_symbol
        if read_start[s] is None and last_write[s] is not None:
            begin = last_write[s] + READ_START_LATENCY
            if s > 0:
                begin = max(begin, read_done[s - 1] + 1)
            read_start[s] = begin
            next_read = begin
            read_index = 0
        if next_read is not None and cycle == next_read + schedule[read_index][0]:
            _, j, final = schedule[read_index]
            read_index += 1
            p = physical(j, read_step(write_step[s], distance, modulus, fault), words)
            check(memory[p] is not None and memory[p][0] == s,
                  f"RU{ru}: symbol {s} read j={j} finds {memory[p]} in word {p}")
            read_bank = bank_of(p)
            if final:
                first_tone = memory[p][1]
                delivered.append(first_tone)
                if first_tone // distance + 1 < columns:
                    delivered.append(first_tone + distance)
                memory[p] = None
                read_cycle_of[p] = cycle
                read_count[s] += 1
            if read_count[s] == words:
                check(delivered == codeword_order,
                      f"RU{ru}: symbol {s} leaves the banks out of codeword order")
                delivered = []
                read_done[s] = cycle
                read_symbol += 1
                next_read = None
                live = [x for x in range(symbols) if written[x] > 0 and read_done[x] is None]
                check(len(live) <= 2, f"RU{ru}: more than two symbols in the bank pair")

        # in-order write, one a cycle
        if queue:
            s, q = queue[0]
            p = physical(q, write_step[s], words)
            hazard = s > 0 and read_done[s - 1] is None and read_count[s - 1] <= q
            if hazard:
                hazard_waits += 1
            elif bank_of(p) == read_bank:
                bank_waits += 1
            else:
                check(memory[p] is None,
                      f"RU{ru}: symbol {s} write q={q} lands on unread word {p} ({memory[p]})")
                a = q % distance
                c = q // distance
                memory[p] = (s, distance * 2 * c + a)
                if p in read_cycle_of and s > 0:
                    gap = cycle - read_cycle_of[p]
                    margin = gap if margin is None else min(margin, gap)
                written[s] += 1
                queue.popleft()
                if written[s] == words:
                    last_write[s] = cycle
                    check(read_start[s] is None, f"RU{ru}: read started before the last write")

        cycle += 1

    return {
        "strides": len(steps),
        "queue": queue_worst,
        "hazard_waits": hazard_waits,
        "bank_waits": bank_waits,
        "input_waits": input_waits,
        "margin": margin,
        "cycles": (beat0[-1] - beat0[0]) / (symbols - 1),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--distance", action="append", default=[], metavar="RU=D",
                        help="replace the distance of one RU size")
    parser.add_argument("--fault", choices=["none", "keep", "read"], default="none",
                        help="keep: write step never updated; read: read step not multiplied by D")
    parser.add_argument("--dense-one-segment", action="store_true",
                        help="read a word every cycle in 1-segment mode")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    distance = {ru: d for ru, (_, d) in RU_TABLE.items()}
    for item in args.distance:
        ru, d = item.split("=")
        distance[int(ru)] = int(d)

    failures = 0
    print(f"{'RU':>4} {'seg':>3} {'D':>3} {'W':>4} {'W-1':>4} {'strides':>7} "
          f"{'queue':>5} {'hazard':>6} {'bank':>6} {'margin':>6} {'in wait':>7} {'cycles':>7}")
    for ru, segments in CASES:
        n_sd, d_true = RU_TABLE[ru]
        d = distance[ru]
        try:
            columns, word_columns, words = geometry(n_sd, d)
            steps = stride_cycle(d, words - 1, args.fault)
            check_maps(ru, d, word_columns, words, steps, args.fault)
            worst = None
            for placement in PLACEMENTS:
                result = simulate(ru, segments, placement, d_true, d, args.fault, args.seed,
                                  args.dense_one_segment)
                if worst is None:
                    worst = dict(result)
                    continue
                for key in ("queue", "hazard_waits", "bank_waits", "input_waits", "cycles"):
                    worst[key] = max(worst[key], result[key])
                if result["margin"] is not None:
                    worst["margin"] = min(worst["margin"], result["margin"])
            print(f"{ru:>4} {segments:>3} {d:>3} {words:>4} {words - 1:>4} {worst['strides']:>7} "
                  f"{worst['queue']:>5} {worst['hazard_waits']:>6} {worst['bank_waits']:>6} "
                  f"{worst['margin']:>6} {worst['input_waits']:>7} {worst['cycles']:>7.1f}")
        except CheckFailed as error:
            failures += 1
            print(f"{ru:>4} {segments:>3} {d:>3} FAIL {error}")

    print("queue: worst write-queue occupancy in words, in-order issue")
    print("hazard, bank: cycles a write head waited for its read or for the read's bank")
    print("margin: fewest cycles from a read freeing a word to the next symbol's write of it")
    print("in wait: cycles beat 0 waited for the symbol before last to be read")
    print("cycles: mean cycles between beat 0 of consecutive symbols")
    if failures:
        print(f"FAIL {failures} case(s)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
