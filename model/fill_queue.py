#!/usr/bin/env python3
"""Cycle model of the fill's write queue against the bank reads of workload pairs.

It bounds the last write over every fill order, runs the fixed orders, searches for a
bad order, and writes orders as n_addr files for the RTL harness (fill_queue_tb.sv).
The queue holds words by the bank that stores them (stored_bank), and the read
schedule is the RTL's, so the bound and the search cover every order of the
interface's addresses."""

import argparse
import multiprocessing
import os
import random
import time

import numpy

from kfme_model import CANDIDATES, CHROMA_WINDOW, FILL_DATA_BEATS, FILL_HEADER_BANK, WINDOW, chroma_words, luma_words

BANKS = 6
BANK_WORDS = (99, 99, 99, 99, 120, 120)
FILL_BEATS = FILL_DATA_BEATS + 1
HEADER = FILL_HEADER_BANK
QUEUE_ENTRIES = 4

# pass schedule that the bench's bank-following order assumes
PASS_CYCLES = 64
LUMA_CYCLES = 12 * PASS_CYCLES
CHROMA_END = LUMA_CYCLES + 4 * 36

BOUND_ENTRIES = (3, 4, 8)
BOUND_OFFSETS = (0, 20, 40)
SWEEP_OFFSETS = range(0, 321, 4)
REPLAY_OFFSETS = (0, 20)

SEARCH_OFFSETS = (0, 20)
SEARCH_EVALUATIONS = 60000
SEARCH_SEED = 1
SEGMENT = 16
SEARCH_CYCLES = 1120
SEARCH_CLASSES = ((0, 1), (2, 3), (4,), (5,), (4, 5), ())

# A group counts as read when either of its banks is read.
GROUPS = ((0, 1), (2, 3), (4,), (5,))
INFINITE = 1 << 20


# stored placement (plan, Reference store)

def stored_bank(bank, word):
    """Bank that stores the fill's word at (bank, word): a field candidate's odd window
    line (luma words 33 to 98 on an odd bank line) goes to the other parity."""
    index = 2 * word + (bank & 1)
    if bank < 4 and 66 <= index < 198 and (index // 3) % 2 == 1:
        return bank ^ 2
    return bank


# read schedule

def load_reads(path):
    """Read enables by cycle from each pair's start, keyed by pair number, in file order."""
    pairs = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or len(fields[2]) != BANKS or set(fields[2]) - {"0", "1"} or not fields[1].isdigit():
                raise SystemExit(f"{path}:{line_number}: cannot read {line.strip()!r}")
            pair, cycle, banks = fields
            reads = pairs.setdefault(pair, [])
            if int(cycle) != len(reads):
                raise SystemExit(f"{path}:{line_number}: cycle {cycle} out of sequence for pair {pair}")
            reads.append(sum(1 << bank for bank, bit in enumerate(banks) if bit == "1"))
    if not pairs:
        raise SystemExit(f"{path}: no read schedule")
    return pairs


def read_end(reads):
    return max(t for t, busy in enumerate(reads) if busy) + 1


def longest_run(reads, mask):
    run = longest = 0
    for busy in reads:
        run = run + 1 if busy & mask == mask else 0
        longest = max(longest, run)
    return longest


def busiest_window(reads, masks, width):
    hits = [any(busy & mask == mask for mask in masks) for busy in reads]
    return max(sum(hits[t:t + width]) for t in range(len(hits) - width + 1))


# fill at full rate

def run_fill(reads, entries, offset, choose):
    """One fill offered at full rate with its header at cycle offset of a pair.

    choose(t, left) gives the bank of the data beat offered from cycle t, where left is
    the count of words not yet sent by bank. Returns the banks in the order taken, the
    cycle of the last beat taken and the cycle of the last write."""
    queue = []
    buffer = []
    ready = True
    space = True
    left = list(BANK_WORDS)
    order = []
    offer = HEADER
    taken = 0
    last_beat = None
    last_write = None
    t = offset
    while offer is not None or buffer or queue:
        busy = reads[t] if t < len(reads) else 0

        # oldest entry whose bank is free
        wrote = False
        for index, bank in enumerate(queue):
            if not busy >> bank & 1:
                del queue[index]
                wrote = True
                last_write = t
                break

        # The buffer head moves on the space seen at the last edge, and an entry
        # written in this cycle is offered again one cycle later.
        if buffer and (buffer[0] == HEADER or space):
            head = buffer.pop(0)
            if head != HEADER:
                queue.append(head)

        # port, with n_ready from the last edge
        if offer is not None and ready:
            buffer.append(offer)
            taken += 1
            if offer != HEADER:
                left[offer] -= 1
                order.append(offer)
            if taken == FILL_BEATS:
                offer = None
                last_beat = t
            else:
                offer = choose(t + 1, left)
                if left[offer] <= 0:
                    raise RuntimeError(f"order offers bank {offer} with no word left")

        space = len(queue) + wrote < entries
        ready = len(buffer) < 2
        t += 1
        if t > offset + 10 * FILL_BEATS:
            raise RuntimeError("fill made no progress")
    return order, last_beat, last_write


def first_left(left, banks=range(BANKS)):
    for bank in banks:
        if left[bank] > 0:
            return bank
    return None


def fixed_order(banks):
    beats = iter(banks)
    return lambda t, left: next(beats)


def follow_reads(reads):
    """The order that offers, in each cycle, a word stored in a bank read in that cycle,
    else in the next cycle with a read, else the first word left."""
    def choose(t, left):
        for cycle in range(max(t, 0), len(reads)):
            if reads[cycle]:
                bank = first_left(left, [bank for bank in range(BANKS) if reads[cycle] >> bank & 1])
                if bank is not None:
                    return bank
                break
        return first_left(left)
    return choose


# window layout and fixed orders

def layout():
    """Luma and chroma (bank, word) lists of each candidate, in the order of the fetch engine."""
    luma_window = [[0] * WINDOW for _ in range(WINDOW)]
    chroma_window = [[0] * CHROMA_WINDOW for _ in range(CHROMA_WINDOW)]
    words = []
    for cand in range(CANDIDATES):
        luma = [(bank, word) for bank, word, _ in luma_words(cand, luma_window)]
        chroma = [(bank, word) for plane in range(2) for bank, word, _ in chroma_words(cand, plane, chroma_window)]
        words.append((luma, chroma))
    return words


def fixed_orders(words):
    """(bank, word) sequences of the fixed fill orders."""
    by_candidate = [word for luma, chroma in words for word in luma + chroma]
    field_first = [word for cand in (2, 3, 4, 5, 0, 1) for word in words[cand][0] + words[cand][1]]

    # luma lines hold 3 words, chroma lines 2 words in each of two planes
    by_line = [luma[3 * line + column] for line in range(WINDOW) for luma, _ in words for column in range(3)]
    by_line += [chroma[20 * plane + 2 * line + column] for line in range(CHROMA_WINDOW) for _, chroma in words
                for plane in range(2) for column in range(2)]
    by_column = [luma[3 * line + column] for column in range(3) for luma, _ in words for line in range(WINDOW)]
    by_column += [chroma[20 * plane + 2 * line + column] for column in range(2) for _, chroma in words
                  for plane in range(2) for line in range(CHROMA_WINDOW)]

    return {
        "candidate": by_candidate,
        "bank": sorted(by_candidate),
        "line": by_line,
        "column": by_column,
        "field first": field_first,
    }


def write_order(path, banks, words):
    """Writes a sequence of stored banks as n_addr lines, each stored bank's words in layout order."""
    waiting = {bank: [(word_bank, word) for word_bank, word in words if stored_bank(word_bank, word) == bank]
               for bank in range(BANKS)}
    with open(path, "w") as handle:
        for bank in banks:
            word_bank, word = waiting[bank].pop(0)
            handle.write(f"{word_bank << 7 | word:03x}\n")
    if any(waiting.values()) or len(banks) != FILL_DATA_BEATS:
        raise SystemExit(f"{path}: order does not cover the fill")


# bound over every order

def bound(reads, entries, offset):
    """Latest last write of a fill from cycle offset over every order, with no limit on the words of a bank.

    The queue is held as a count of entries by bank group, and each cycle may write any
    writable group, which covers the oldest-first choice. The value of a state is the
    fewest beats taken to reach it. After the last read one write a cycle is counted for
    every beat still held or to come, and the header counts as a data beat."""
    side = entries + 1
    grid = numpy.indices((side,) * 4).reshape(4, -1).T
    counts = grid[grid.sum(axis=1) <= entries]
    size = len(counts)
    total = counts.sum(axis=1)
    stride = numpy.array([side ** 3, side ** 2, side, 1])
    code = counts @ stride
    rank = numpy.full(side ** 4, size)
    rank[code] = numpy.arange(size)
    plus = [numpy.where(total < entries, rank[numpy.minimum(code + stride[k], side ** 4 - 1)], size) for k in range(4)]
    minus = [numpy.where(counts[:, k] > 0, rank[numpy.maximum(code - stride[k], 0)], size) for k in range(4)]

    # buffer codes: 0 empty, 1 + h one beat, 5 + 4h + x two beats with h first
    buffer_length = numpy.array([0] + [1] * 4 + [2] * 16)
    popped_room = [numpy.stack([total - 1 + wrote + w < entries for w in (0, 1)]) for wrote in (0, 1)]
    kept_full = [numpy.stack([total + wrote + w >= entries for w in (0, 1)]) for wrote in (0, 1)]

    values = numpy.full((21, 2, size + 1), INFINITE, dtype=numpy.int32)
    values[0, 0, rank[0]] = 0
    end = read_end(reads)
    for t in range(offset, end):
        busy = [any(reads[t] >> bank & 1 for bank in group) for group in GROUPS]

        # write any writable group, or none when no group is writable
        written = numpy.full_like(values, INFINITE)
        for k in range(4):
            if not busy[k]:
                numpy.minimum(written[:, :, :size], values[:, :, plus[k]], out=written[:, :, :size])
        blocked = numpy.all([(counts[:, k] == 0) | busy[k] for k in range(4)], axis=0)
        idle = numpy.full_like(values, INFINITE)
        idle[:, :, :size] = numpy.where(blocked, values[:, :, :size], INFINITE)

        # buffer head into the queue, then the offer of any group while n_ready
        following = numpy.full_like(values, INFINITE)
        for wrote, held in ((0, idle), (1, written)):
            room = popped_room[wrote]
            full = kept_full[wrote]
            offered = held[0, :, :size].min(axis=0)
            for head in range(4):
                one = held[1 + head]
                offered = numpy.minimum(offered, numpy.where(room, one[:, minus[head]], INFINITE).min(axis=0))
                kept = numpy.where(full, one[:, :size], INFINITE).min(axis=0) + 1
                for second in range(4):
                    two = held[5 + 4 * head + second]
                    following[5 + 4 * head + second, wrote, :size] = numpy.minimum(
                        kept, numpy.where(full, two[:, :size], INFINITE).min(axis=0))
                    numpy.minimum(following[1 + second, wrote, :size],
                                  numpy.where(room, two[:, minus[head]], INFINITE).min(axis=0),
                                  out=following[1 + second, wrote, :size])
            for second in range(4):
                numpy.minimum(following[1 + second, wrote, :size], offered + 1, out=following[1 + second, wrote, :size])
        numpy.minimum(following, INFINITE, out=following)
        values = following

    taken = values[:, :, :size]
    reached = taken < INFINITE
    tail = FILL_BEATS - taken + total[None, None, :] + buffer_length[:, None, None]
    return end + int(tail[reached].max())


# local search for a bad order

def plan_order(plan):
    def choose(t, left):
        segment = t // SEGMENT
        banks = SEARCH_CLASSES[plan[segment]] if segment < len(plan) else ()
        bank = first_left(left, banks)
        return first_left(left) if bank is None else bank
    return choose


def guided_plan(reads):
    """Starting plan, with the class read most in each segment."""
    plan = []
    for segment in range(SEARCH_CYCLES // SEGMENT):
        hits = [0] * (len(SEARCH_CLASSES) - 1)
        for busy in reads[segment * SEGMENT:(segment + 1) * SEGMENT]:
            hits[0] += busy & 1
            hits[1] += busy >> 2 & 1
            if busy >> 4 & 3 == 3:
                hits[4] += 1
            elif busy >> 4 & 1:
                hits[2] += 1
            elif busy >> 5 & 1:
                hits[3] += 1
        most = max(range(len(hits)), key=lambda index: hits[index])
        plan.append(most if hits[most] > 0 else len(SEARCH_CLASSES) - 1)
    return plan


def search(reads, entries, offset, evaluations, seed):
    """Iterated local search over the class offered in each segment, for the longest fill.

    A climb tries every class in every segment and keeps each gain until none is left.
    Between climbs a few segments are changed at random, and the new plan is kept when
    its fill is no shorter than the best."""
    def fill_cycles(plan):
        _, last_beat, _ = run_fill(reads, entries, offset, plan_order(plan))
        return last_beat - offset + 1

    def climb(plan, cycles):
        nonlocal count
        better = True
        while better and count < evaluations:
            better = False
            for segment in range(len(plan)):
                for index in range(len(SEARCH_CLASSES)):
                    if index == plan[segment]:
                        continue
                    trial = list(plan)
                    trial[segment] = index
                    trial_cycles = fill_cycles(trial)
                    count += 1
                    if trial_cycles > cycles:
                        plan, cycles, better = trial, trial_cycles, True
        return plan, cycles

    generator = random.Random(seed)
    count = 1
    plan = guided_plan(reads)
    plan, best = climb(plan, fill_cycles(plan))
    while count < evaluations:
        trial = list(plan)
        for _ in range(generator.randint(2, 6)):
            trial[generator.randrange(len(trial))] = generator.randrange(len(SEARCH_CLASSES))
        count += 1
        trial, cycles = climb(trial, fill_cycles(trial))
        if cycles >= best:
            plan, best = trial, cycles
    return plan


# jobs for the worker pool

def sweep_job(name, banks, schedules):
    """Longest fill of a fixed order over every header cycle and schedule."""
    worst = None
    for pair, reads in schedules.items():
        for offset in SWEEP_OFFSETS:
            _, last_beat, last_write = run_fill(reads, QUEUE_ENTRIES, offset, fixed_order(banks))
            cycles = last_beat - offset + 1
            if worst is None or cycles > worst[1]:
                worst = (name, cycles, offset, pair, last_write)
    return worst


def bound_job(reads, entries, offset):
    start = time.time()
    return entries, bound(reads, entries, offset), time.time() - start


def search_job(reads, entries, offset, evaluations, seed):
    start = time.time()
    plan = search(reads, entries, offset, evaluations, seed)
    order, last_beat, last_write = run_fill(reads, entries, offset, plan_order(plan))
    return offset, order, last_beat, last_write, time.time() - start


def write_replay(folder, name, order, offset, words):
    """Order file and harness arguments for a replay on the RTL."""
    path = os.path.join(folder, f"{name}.hex")
    write_order(path, order, words)
    with open(os.path.join(folder, f"{name}.args"), "w") as handle:
        handle.write(f"+order={path} +offset={offset}\n")
    return path


def report(arguments, pool):
    schedules = load_reads(arguments.reads)
    first_pair, reads = next(iter(schedules.items()))
    distinct = {}
    for pair, schedule in schedules.items():
        distinct.setdefault(tuple(schedule[:read_end(schedule)]), pair)
    distinct = {pair: list(schedule) for schedule, pair in distinct.items()}
    candidates = layout()
    words = [word for luma, chroma in candidates for word in luma + chroma]

    # longest jobs first
    sweeps = [pool.apply_async(sweep_job, (name, [stored_bank(bank, word) for bank, word in sequence], distinct))
              for name, sequence in fixed_orders(candidates).items()]
    bounds = {(entries, offset): pool.apply_async(bound_job, (reads, entries, offset))
              for entries in BOUND_ENTRIES for offset in BOUND_OFFSETS}
    searches = [pool.apply_async(search_job, (reads, QUEUE_ENTRIES, offset, arguments.evaluations, SEARCH_SEED))
                for offset in SEARCH_OFFSETS]

    first_read = next(t for t, busy in enumerate(reads) if busy)
    print(f"read schedule {arguments.reads}: {len(schedules)} pairs, {len(distinct)} distinct")
    print(f"pair {first_pair}: reads from cycle {first_read} to {read_end(reads) - 1}, "
          f"both banks of one luma parity read in at most {busiest_window(reads, (0x3, 0xC), PASS_CYCLES)} "
          f"of any {PASS_CYCLES} cycles, both chroma banks for at most {longest_run(reads, 0x30)} cycles in a row")
    print()

    print(f"fixed orders, {QUEUE_ENTRIES} entries, header at cycle {SWEEP_OFFSETS[0]} to {SWEEP_OFFSETS[-1]} "
          f"of a pair in steps of {SWEEP_OFFSETS.step}, pairs {', '.join(distinct)}")
    print(f"  {'order':<12} {'fill cycles':>11} {'header at':>9} {'pair':>6} {'last write':>10}")
    longest = 0
    for job in sweeps:
        name, cycles, offset, pair, last_write = job.get()
        longest = max(longest, cycles)
        print(f"  {name:<12} {cycles:>11} {offset:>9} {pair:>6} {last_write:>10}")
    print(f"  longest fill of a fixed order: {longest} cycles from its header to its last beat")
    print()

    print(f"bank-following order, {QUEUE_ENTRIES} entries, pair {first_pair}")
    print(f"  {'header at':>9} {'fill cycles':>11} {'last beat':>9} {'last write':>10}  order file")
    for offset in REPLAY_OFFSETS:
        order, last_beat, last_write = run_fill(reads, QUEUE_ENTRIES, offset, follow_reads(reads))
        path = write_replay(arguments.out, f"follow_{offset}", order, offset, words)
        print(f"  {offset:>9} {last_beat - offset + 1:>11} {last_beat:>9} {last_write:>10}  {path}")
    print()

    # worst by the cycle of the last beat, which sets the pair period
    print(f"local search, {QUEUE_ENTRIES} entries, pair {first_pair}, {arguments.evaluations} fills, "
          f"seed {SEARCH_SEED}, one bank class a {SEGMENT}-cycle segment")
    print(f"  {'header at':>9} {'fill cycles':>11} {'last beat':>9} {'last write':>10} {'seconds':>8}")
    worst = None
    for job in searches:
        offset, order, last_beat, last_write, seconds = job.get()
        print(f"  {offset:>9} {last_beat - offset + 1:>11} {last_beat:>9} {last_write:>10} {seconds:>8.0f}")
        if worst is None or last_beat > worst[2]:
            worst = (offset, order, last_beat)
    offset, order, _ = worst
    path = write_replay(arguments.out, "worst", order, offset, words)
    print(f"  worst order, header at cycle {offset}: {path}")
    print()

    print(f"bound on the last write, cycles from the start of pair {first_pair}, over every order, "
          f"no limit on words by bank")
    print(f"  {'entries':>7} " + " ".join(f"{f'header at {offset}':>13}" for offset in BOUND_OFFSETS) + f" {'seconds':>8}")
    for entries in BOUND_ENTRIES:
        results = [bounds[(entries, offset)].get() for offset in BOUND_OFFSETS]
        print(f"  {entries:>7} " + " ".join(f"{last_write:>13}" for _, last_write, _ in results)
              + f" {sum(seconds for _, _, seconds in results):>8.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reads", required=True, help="read schedule written by fill_queue_tb")
    parser.add_argument("--out", required=True, help="folder for the order files")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--evaluations", type=int, default=SEARCH_EVALUATIONS, help="fills run by each search")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        report(arguments, pool)
    print()
    print(f"model run time {time.time() - start:.0f} s with {arguments.jobs} jobs")


if __name__ == "__main__":
    main()
