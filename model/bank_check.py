import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field

import formats as catalogue_module
from formats import BANKS, COLUMNS, GROUP_LLRS, ROW_WORDS, WORD_LLRS

QUEUE_DEPTH = 4
BEAT_WORDS = 4
BEATS_PER_GROUP = GROUP_LLRS // (BEAT_WORDS * WORD_LLRS)
SLOT_ROW_BASE = 1024
LATENCY_BASE = 6
LATENCY_LIMIT = 8
FRAMES = 3

# a slot is free once the SRAMs have sampled its last read, two edges after issue
READ_SAMPLE_EDGES = 2


@dataclass
class Entry:
    bank: int
    row: int
    word: int
    mask: int
    slot: int
    frame: int


@dataclass
class Result:
    name: str
    worst_depth: int = 0
    write_waits: int = 0
    overflow_words: int = 0
    merges: int = 0
    split_words: int = 0
    coverage_errors: int = 0
    data_errors: int = 0
    latency_identity: int = 0
    latency_permuted: int = 0
    latency_worst: int = 0
    read_stalls: int = 0
    drain_cycles: int = 0
    slot_margin: int = 0
    lost_frames: int = 0
    failures: list = field(default_factory=list)

    @property
    def passed(self):
        return not self.failures


def location(fmt, slot, word):
    return fmt.bank(word), slot * SLOT_ROW_BASE + word // ROW_WORDS


def beat_words(group, beat):
    base = group * (GROUP_LLRS // WORD_LLRS) + beat * BEAT_WORDS
    return [base + i for i in range(BEAT_WORDS)]


def cached_writes(fmt):
    # the layout alone decides the writes, so keep them per format and skew-free
    key = (fmt.name, fmt.order, fmt.short, fmt.direct, fmt.rows1, fmt.rows2, tuple(fmt.first))
    if key not in WRITE_CACHE:
        WRITE_CACHE[key] = catalogue_module.word_writes(fmt)
    return WRITE_CACHE[key]


WRITE_CACHE = {}


def simulate_writes(fmt, frames=FRAMES, sequence=None):
    # cell t of frame k is captured at edge base_k + t, its words enter the queues one edge later
    sequence = sequence or [(fmt, 0, fmt.cells)] * frames
    schedule = []
    base = 0
    for item, begin, end in sequence:
        pushes = {}
        for t, c, word, mask in cached_writes(item):
            if begin <= t < end:
                pushes.setdefault(base + t - begin + 1, []).append((c, word, mask))
        schedule.append((item, pushes))
        base += end - begin
    last_push = base
    queues = [deque() for _ in range(COLUMNS)]
    pending = [[0] * BANKS for _ in range(2)]
    pointer = [0] * BANKS
    grants = []
    head_masks = []
    pending_masks = [[], []]
    result = Result(fmt.name)
    result.split_words, result.coverage_errors = layout_figures(fmt)

    # cycle n runs from edge n to edge n + 1
    n = 0
    granted = []
    while n <= last_push or any(queues):
        for c in granted:
            entry = queues[c].popleft()
            pending[entry.slot][entry.bank] -= 1
        for frame, (item, pushes) in enumerate(schedule):
            slot = frame % 2
            for c, word, mask in pushes.get(n, ()):
                bank, row = location(item, slot, word)
                if len(queues[c]) >= QUEUE_DEPTH:
                    result.overflow_words += 1
                    continue
                queues[c].append(Entry(bank, row, word, mask, slot, frame))
                pending[slot][bank] += 1
        for queue in queues:
            result.worst_depth = max(result.worst_depth, len(queue))

        # bank arbitration, one head per bank and a merge of a second head on the same row
        requests = [[] for _ in range(BANKS)]
        head_mask = 0
        for c in range(COLUMNS):
            if queues[c]:
                head = queues[c][0]
                requests[head.bank].append(c)
                head_mask |= 1 << head.bank
        granted = []
        for bank in range(BANKS):
            candidates = requests[bank]
            if not candidates:
                continue
            winner = min(candidates, key=lambda c: (c - pointer[bank]) % COLUMNS)
            entry = queues[winner][0]
            chosen = [winner]
            for c in candidates:
                if c != winner and queues[c][0].row == entry.row and len(chosen) < 2:
                    chosen.append(c)
            if len(chosen) == 2:
                result.merges += 1
            mask = 0
            for c in chosen:
                mask |= queues[c][0].mask
            pointer[bank] = (winner + 1) % COLUMNS
            result.write_waits += len(candidates) - len(chosen)
            granted.extend(chosen)
            grants.append((n, bank, entry.row, entry.word, mask, entry.frame))
        head_masks.append(head_mask)
        for slot in range(2):
            pending_masks[slot].append(sum(1 << b for b in range(BANKS) if pending[slot][b]))
        n += 1
    return result, grants, head_masks, pending_masks


def layout_figures(fmt):
    # words closed by two columns, and positions not written exactly once
    writes = cached_writes(fmt)
    owners = {}
    for t, c, word, mask in writes:
        owners.setdefault(word, set()).add(c)
    split = sum(1 for columns in owners.values() if len(columns) > 1)
    covered = bytearray(fmt.length)
    for t, c, word, mask in writes:
        for i in range(WORD_LLRS):
            if mask >> i & 1:
                covered[word * WORD_LLRS + i] += 1
    return split, sum(1 for v in covered if v != 1)


def pair_latency(previous, following, tail=40):
    # first beat of a frame of one format while the next frame, of another, starts
    tail = min(tail, previous.cells)
    head = min(tail, following.cells)
    sequence = [(previous, previous.cells - tail, previous.cells), (following, 0, head)]
    result, grants, head_masks, pending_masks = simulate_writes(previous, sequence=sequence)
    record = (head_masks, pending_masks)
    masks = {group: beat_mask(previous, beat_words(group, 0)) for group in range(previous.groups)}
    worst = 0
    for group in range(previous.groups):
        n = tail
        while blocked(record, n, 0) & masks[group]:
            n += 1
        worst = max(worst, n - tail + LATENCY_BASE)
    return worst, result


def blocked(record, n, slot):
    head_masks, pending_masks = record
    if n >= len(head_masks):
        return 0
    return head_masks[n] | pending_masks[slot][n]


def beat_mask(fmt, words):
    mask = 0
    for w in words:
        mask |= 1 << fmt.bank(w)
    return mask


def drain(fmt, record, table, frames=FRAMES, start_after=0):
    # beats at one per cycle, each waiting until its four banks are free
    cells = fmt.cells
    schedule = []
    next_free = start_after
    masks = {}
    for group in range(fmt.groups):
        for beat in range(BEATS_PER_GROUP):
            words = beat_words(group, beat)
            masks[group, beat] = beat_mask(fmt, words)
    for frame in range(frames):
        slot = frame % 2
        complete = (frame + 1) * cells
        n = max(complete, next_free)
        start = n
        issues = []
        stalls = 0
        for group in table:
            for beat in range(BEATS_PER_GROUP):
                mask = masks[group, beat]
                while blocked(record, n, slot) & mask:
                    n += 1
                    stalls += 1
                issues.append((n, group, beat))
                n += 1
        next_free = n
        schedule.append({"frame": frame, "complete": complete, "start": start,
                         "issues": issues, "stalls": stalls})
    return schedule, masks


def worst_first_beat(fmt, record, masks, frame, start):
    slot = frame % 2
    complete = (frame + 1) * fmt.cells
    worst = 0
    for group in range(fmt.groups):
        n = start
        while blocked(record, n, slot) & masks[group, 0]:
            n += 1
        worst = max(worst, n - complete + LATENCY_BASE)
    return worst


def check_data(fmt, grants, schedule):
    # replay writes and reads in cycle order against a model of the banks
    memory = {}
    events = []
    for n, bank, row, word, mask, frame in grants:
        events.append((n, 0, (bank, row, word, mask, frame)))
    for item in schedule:
        for n, group, beat in item["issues"]:
            events.append((n, 1, (item["frame"], group, beat)))
    events.sort(key=lambda e: (e[0], e[1]))
    errors = 0
    for n, kind, data in events:
        if kind == 0:
            bank, row, word, mask, frame = data
            stored = memory.setdefault((bank, row), [None] * WORD_LLRS)
            for i in range(WORD_LLRS):
                if mask >> i & 1:
                    stored[i] = (frame, word * WORD_LLRS + i)
            continue
        frame, group, beat = data
        banks = set()
        for word in beat_words(group, beat):
            bank, row = location(fmt, frame % 2, word)
            banks.add(bank)
            stored = memory.get((bank, row), [None] * WORD_LLRS)
            expected = [(frame, word * WORD_LLRS + i) for i in range(WORD_LLRS)]
            if stored != expected:
                errors += 1
        if len(banks) != BEAT_WORDS:
            errors += 1
    return errors


def permuted_table(fmt, seed=1):
    table = list(range(fmt.groups))
    random.Random(seed).shuffle(table)
    return table


def check_format(fmt, frames=FRAMES, data=True):
    result, grants, head_masks, pending_masks = simulate_writes(fmt, frames)
    record = (head_masks, pending_masks)
    identity = list(range(fmt.groups))
    for name, table in (("identity", identity), ("permuted", permuted_table(fmt))):
        schedule, masks = drain(fmt, record, table, frames)
        latency = max(item["issues"][0][0] - item["complete"] + LATENCY_BASE for item in schedule)
        worst = max(worst_first_beat(fmt, record, masks, item["frame"], item["start"])
                    for item in schedule)
        result.latency_worst = max(result.latency_worst, worst)
        result.read_stalls = max(result.read_stalls, max(item["stalls"] for item in schedule))
        result.drain_cycles = max(result.drain_cycles,
                                  max(item["issues"][-1][0] - item["start"] + 1
                                      for item in schedule))
        if name == "identity":
            result.latency_identity = latency
        else:
            result.latency_permuted = latency

        # the frame two ahead reuses the slot and must find it free at its start
        margin = None
        for item in schedule:
            frame = item["frame"]
            if frame + 2 >= frames + 1:
                continue
            free_edge = item["issues"][-1][0] + READ_SAMPLE_EDGES
            sof_edge = (frame + 2) * fmt.cells
            gap = sof_edge - free_edge
            margin = gap if margin is None else min(margin, gap)
            if gap < 1:
                result.lost_frames += 1
        result.slot_margin = margin if name == "identity" else min(result.slot_margin, margin)
        if data:
            result.data_errors += check_data(fmt, grants, schedule)

    # verdict
    if result.worst_depth > QUEUE_DEPTH or result.overflow_words:
        result.failures.append("queue overflow")
    if result.latency_worst > LATENCY_LIMIT:
        result.failures.append(f"latency {result.latency_worst}")
    if result.coverage_errors:
        result.failures.append(f"{result.coverage_errors} positions not written exactly once")
    if result.data_errors:
        result.failures.append(f"{result.data_errors} words read wrong")
    if result.lost_frames:
        result.failures.append(f"{result.lost_frames} frames find no free slot")
    return result


def report_line(result):
    verdict = "pass" if result.passed else "FAIL " + ", ".join(result.failures)
    return (f"{result.name:32s} {result.worst_depth:5d} {result.write_waits:6d} "
            f"{result.overflow_words:4d} {result.merges:6d} {result.split_words:6d} "
            f"{result.latency_identity:4d} {result.latency_permuted:4d} {result.latency_worst:5d} "
            f"{result.read_stalls:6d} {result.drain_cycles:6d} {result.slot_margin:7d}  {verdict}")


HEADING = (f"{'format':32s} {'depth':>5s} {'waits':>6s} {'lost':>4s} {'merges':>6s} "
           f"{'split':>6s} {'lat':>4s} {'perm':>4s} {'worst':>5s} {'stalls':>6s} {'drain':>6s} "
           f"{'margin':>7s}  verdict")


def score(result):
    return (len(result.failures), max(0, result.latency_worst - LATENCY_LIMIT),
            result.worst_depth, result.latency_worst, result.write_waits)


def search(fmt, limit=400):
    # hill climb over one skew at a time, starting from the pairwise result
    best = check_format(fmt, frames=2, data=False)
    variables = catalogue_module.skew_variables(fmt)
    tried = 0
    improved = True
    while improved and tried < limit:
        improved = False
        for part, column in variables:
            values = fmt.skew1 if part == 1 else fmt.skew2
            original = values[column]
            for value in range(BANKS):
                if value == original:
                    continue
                values[column] = value
                candidate = check_format(fmt, frames=2, data=False)
                tried += 1
                if score(candidate) < score(best):
                    best = candidate
                    original = value
                    improved = True
                values[column] = original
    return best


def bad_mapping():
    # 12,960 rows is a multiple of 80, so with equal skews all five columns close their
    # words in one bank at the same cycles, the frame's last cycle included
    fmt = catalogue_module.by_name(catalogue_module.catalogue(), "column_long_order5")
    fmt.skew1 = [0] * COLUMNS
    fmt.skew2 = [0] * COLUMNS
    fmt.name += "_equal_skews"
    return fmt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--format", action="append", help="check only these formats")
    parser.add_argument("--bad", action="store_true",
                        help="check a mapping with equal skews that must fail")
    parser.add_argument("--search", action="store_true",
                        help="improve the skews of failing formats by simulation")
    parser.add_argument("--no-pairs", action="store_true",
                        help="skip the boundary check of every ordered pair of formats")
    parser.add_argument("--no-data", action="store_true", help="skip the bank content replay")
    arguments = parser.parse_args()

    if arguments.bad:
        formats = [bad_mapping()]
    else:
        formats = catalogue_module.assign_skews(catalogue_module.catalogue())
        if arguments.format:
            formats = [f for f in formats if f.name in arguments.format]

    print(HEADING)
    failed = 0
    failed_pairs = 0
    began = time.time()
    for fmt in formats:
        result = check_format(fmt, data=not arguments.no_data)
        if not result.passed and arguments.search:
            search(fmt)
            result = check_format(fmt, data=not arguments.no_data)
            print(f"searched {fmt.name}: skew1 {fmt.skew1[:fmt.order]} skew2 {fmt.skew2[:fmt.order]}")
        print(report_line(result), flush=True)
        failed += not result.passed
    # every ordered pair of formats at the frame boundary
    if not arguments.bad and not arguments.no_pairs:
        print()
        print(f"{'previous format':32s} {'worst':>5s} {'depth':>5s}  next format at the worst")
        for previous in formats:
            worst = (0, None, 0)
            for following in formats:
                latency, result = pair_latency(previous, following)
                if latency > worst[0] or worst[1] is None:
                    worst = (latency, following.name, result.worst_depth)
            verdict = "pass" if worst[0] <= LATENCY_LIMIT and worst[2] <= QUEUE_DEPTH else "FAIL"
            print(f"{previous.name:32s} {worst[0]:5d} {worst[2]:5d}  {worst[1]}  {verdict}",
                  flush=True)
            if verdict != "pass":
                failed_pairs += 1

    print(f"{len(formats) - failed} of {len(formats)} formats pass, "
          f"queue depth {QUEUE_DEPTH}, latency bound {LATENCY_LIMIT}, "
          f"{time.time() - began:.0f} s")
    if failed_pairs:
        print(f"{failed_pairs} formats exceed a bound when followed by another format")
    return 1 if failed or failed_pairs else 0


if __name__ == "__main__":
    sys.exit(main())
