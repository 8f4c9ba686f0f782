import argparse
import bisect
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from multiprocessing import Pool

import formats as catalogue_module
from formats import BANKS, COLUMNS, GROUP_LLRS, ROW_WORDS, WORD_LLRS

QUEUE_DEPTH = 4
BEAT_WORDS = 4
BEATS_PER_GROUP = GROUP_LLRS // (BEAT_WORDS * WORD_LLRS)
SLOT_ROW_BASE = 1024
LATENCY_BASE = 6
LATENCY_LIMIT = 8
FRAMES = 3
PAIR_TAIL = 64
PAIR_MARGIN = 256

# output credits with grp_ready high: a beat issued in cycle n enters the output register in
# cycle n + 4 and its credit is usable again in cycle n + 5
CREDITS = 5
CREDIT_CYCLES = 5

# the sequencer reloads its walk between frames, so a frame's first beat comes at least two
# cycles after the previous frame's last beat
FRAME_GAP = 2

# a slot is free at the third edge after its last read is issued, and an accepted start cell
# needs the slot free at its own capture edge
SLOT_FREE_EDGES = 3

# cycles after the last cell without a finished drain that count as a deadlock
STALL_LIMIT = 100000


@dataclass
class Entry:
    bank: int
    row: int
    word: int
    mask: int
    slot: int
    frame: int


@dataclass
class Piece:
    fmt: object
    begin: int
    end: int
    table: list = None


@dataclass
class Result:
    name: str
    worst_depth: int = 0
    write_waits: int = 0
    worst_wait: int = 0
    merges: int = 0
    split_words: int = 0
    coverage_errors: int = 0
    data_errors: int = 0
    latency_identity: int = 0
    latency_permuted: int = 0
    latency_worst: int = 0
    read_stalls: int = 0
    credit_stalls: int = 0
    drain_cycles: int = 0
    drain_rate: float = 1.0
    slot_margin: int = None
    lost_frames: int = 0
    failures: list = field(default_factory=list)

    @property
    def passed(self):
        return not self.failures

    def merge(self, other):
        self.worst_depth = max(self.worst_depth, other.worst_depth)
        self.write_waits = max(self.write_waits, other.write_waits)
        self.worst_wait = max(self.worst_wait, other.worst_wait)
        self.merges = max(self.merges, other.merges)
        self.data_errors += other.data_errors
        self.latency_worst = max(self.latency_worst, other.latency_worst)
        self.read_stalls = max(self.read_stalls, other.read_stalls)
        self.credit_stalls = max(self.credit_stalls, other.credit_stalls)
        self.drain_cycles = max(self.drain_cycles, other.drain_cycles)
        self.drain_rate = min(self.drain_rate, other.drain_rate)
        if other.slot_margin is not None:
            self.slot_margin = (other.slot_margin if self.slot_margin is None
                                else min(self.slot_margin, other.slot_margin))
        self.lost_frames += other.lost_frames


def location(fmt, slot, word):
    return fmt.bank(word), slot * SLOT_ROW_BASE + word // ROW_WORDS


def beat_words(group, beat):
    base = group * (GROUP_LLRS // WORD_LLRS) + beat * BEAT_WORDS
    return [base + i for i in range(BEAT_WORDS)]


def beat_mask(fmt, words):
    mask = 0
    for w in words:
        mask |= 1 << fmt.bank(w)
    return mask


WRITE_CACHE = {}


def cached_writes(fmt):
    # the layout alone decides the writes, so keep them per format and skew-free
    key = (fmt.name, fmt.order, fmt.short, fmt.direct, fmt.rows1, fmt.rows2, tuple(fmt.first))
    if key not in WRITE_CACHE:
        WRITE_CACHE[key] = catalogue_module.word_writes(fmt)
    return WRITE_CACHE[key]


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


def permuted_table(fmt, seed=1):
    table = list(range(fmt.groups))
    random.Random(seed).shuffle(table)
    return table


class Banks:
    # combiner queues and bank ports, as in bank_port.sv

    def __init__(self, pushes):
        self.pushes = pushes
        self.queues = [deque() for _ in range(COLUMNS)]
        self.pending = [[0] * BANKS for _ in range(2)]
        self.pointer = [0] * BANKS
        self.owed = 0
        self.granted = []
        self.head_wait = [0] * COLUMNS
        self.worst_depth = 0
        self.write_waits = 0
        self.worst_wait = 0
        self.merges = 0
        self.grants = None

    def copy(self):
        other = Banks(self.pushes)
        other.queues = [deque(q) for q in self.queues]
        other.pending = [list(p) for p in self.pending]
        other.pointer = list(self.pointer)
        other.owed = self.owed
        other.granted = list(self.granted)
        other.head_wait = list(self.head_wait)
        return other

    def edge(self, n):
        # pops granted in the last cycle, then the words of the cell captured one edge ago
        for c in self.granted:
            entry = self.queues[c].popleft()
            self.pending[entry.slot][entry.bank] -= 1
            self.worst_wait = max(self.worst_wait, self.head_wait[c])
            self.head_wait[c] = 0
        self.granted = []
        for c, entry in self.pushes.get(n, ()):
            self.queues[c].append(entry)
            self.pending[entry.slot][entry.bank] += 1
            if len(self.queues[c]) > self.worst_depth:
                self.worst_depth = len(self.queues[c])

    def busy(self):
        return any(self.queues)

    def heads(self):
        targets = {}
        for c in range(COLUMNS):
            queue = self.queues[c]
            if queue:
                targets.setdefault(queue[0].bank, []).append(c)
        return targets

    def pending_mask(self, slot):
        counts = self.pending[slot]
        return sum(1 << b for b in range(BANKS) if counts[b])

    def arbitrate(self, n, targets, read_mask):
        # reads take their banks; a head that lost to a read is owed its bank next cycle
        owed = 0
        for bank, candidates in targets.items():
            if read_mask >> bank & 1:
                owed |= 1 << bank
                for c in candidates:
                    self.head_wait[c] += 1
                self.write_waits += len(candidates)
                continue
            pointer = self.pointer[bank]
            winner = min(candidates, key=lambda c: (c - pointer) % COLUMNS)
            head = self.queues[winner][0]
            chosen = [c for c in candidates if self.queues[c][0].row == head.row]
            if len(chosen) > 1:
                self.merges += 1
            self.pointer[bank] = (winner + 1) % COLUMNS
            for c in candidates:
                if c not in chosen:
                    self.head_wait[c] += 1
            self.write_waits += len(candidates) - len(chosen)
            self.granted.extend(chosen)
            if self.grants is not None:
                mask = 0
                for c in chosen:
                    mask |= self.queues[c][0].mask
                self.grants.append((n, bank, head.row, head.word, mask, head.frame))
        self.owed = owed


def build_pushes(sequence):
    # cell t of a piece is captured at edge base + t - begin, its words enter the queues one
    # edge later; frames alternate between the two slots
    pushes = {}
    frames = []
    base = 0
    for index, piece in enumerate(sequence):
        slot = index % 2
        fmt = piece.fmt
        for t, c, word, mask in cached_writes(fmt):
            if piece.begin <= t < piece.end:
                bank, row = location(fmt, slot, word)
                entry = Entry(bank, row, word, mask, slot, index)
                pushes.setdefault(base + t - piece.begin + 1, []).append((c, entry))
        length = piece.end - piece.begin
        frames.append({"index": index, "slot": slot, "fmt": fmt, "base": base,
                       "complete": base + length if piece.end == fmt.cells else None,
                       "table": piece.table})
        base += length
    for k, frame in enumerate(frames):
        # start edge of the frame that reuses this slot, back to back after the next one
        if k + 2 < len(frames):
            frame["reuse"] = frames[k + 2]["base"]
        elif k + 1 < len(frames) and frames[k + 1]["complete"] is not None:
            frame["reuse"] = frames[k + 1]["complete"]
        else:
            frame["reuse"] = None
    return pushes, frames, base


def first_beat_wait(banks, n, slot, masks):
    # earliest issue of every candidate first beat when no read has been issued yet
    probe = banks.copy()
    blocked = []
    m = n
    while True:
        targets = probe.heads()
        head_mask = sum(1 << b for b in targets)
        mask = (head_mask & probe.owed) | probe.pending_mask(slot)
        blocked.append(mask)
        if not mask:
            break
        probe.arbitrate(m, targets, 0)
        m += 1
        probe.edge(m)
    worst = 0
    for beat_mask_value in masks:
        k = 0
        while blocked[k] & beat_mask_value:
            k += 1
        worst = max(worst, k)
    return worst


def simulate(sequence, name, data=False, stop_after_reads=None):
    # cycle n runs from edge n to edge n + 1; both sides decide on the state at edge n
    pushes, frames, last_push = build_pushes(sequence)
    push_edges = sorted(pushes)
    banks = Banks(pushes)
    if data:
        banks.grants = []
    result = Result(name)
    readers = [f for f in frames if f["table"] is not None and f["complete"] is not None]
    for frame in readers:
        fmt = frame["fmt"]
        frame["masks"] = [beat_mask(fmt, beat_words(group, beat))
                          for group in frame["table"] for beat in range(BEATS_PER_GROUP)]
        frame["issues"] = []
        frame["stalls"] = 0
        frame["credit_stalls"] = 0
    first_masks = {}

    reader = 0
    beat = 0
    earliest = 0
    credits = CREDITS
    returns = deque()
    finished_at = None
    n = 0
    while True:
        banks.edge(n)
        while returns and returns[0] <= n:
            returns.popleft()
            credits += 1

        # read issue
        targets = banks.heads()
        head_mask = 0
        for bank in targets:
            head_mask |= 1 << bank
        write_busy = head_mask & banks.owed
        read_mask = 0
        frame = readers[reader] if reader < len(readers) else None
        if frame is not None and n >= frame["complete"] and n >= earliest:
            slot = frame["slot"]
            if beat == 0 and "latency" not in frame:
                fmt = frame["fmt"]
                key = fmt.name
                if key not in first_masks:
                    first_masks[key] = [beat_mask(fmt, beat_words(g, 0)) for g in range(fmt.groups)]
                frame["latency"] = (first_beat_wait(banks, n, slot, first_masks[key])
                                    + n - frame["complete"] + LATENCY_BASE)
            mask = frame["masks"][beat]
            blocked = (write_busy | banks.pending_mask(slot)) & mask
            if blocked or credits == 0:
                if beat > 0:
                    frame["stalls"] += 1
                    if not blocked:
                        frame["credit_stalls"] += 1
            else:
                read_mask = mask
                credits -= 1
                returns.append(n + CREDIT_CYCLES)
                frame["issues"].append(n)
                beat += 1
                if beat == len(frame["masks"]):
                    reader += 1
                    beat = 0
                    earliest = n + FRAME_GAP
                    if reader == len(readers):
                        finished_at = n

        # bank ports
        banks.arbitrate(n, targets, read_mask)
        n += 1

        # end, or skip cycles in which nothing can happen
        if finished_at is not None or not readers:
            done = n > last_push and not banks.busy() and not banks.granted
            if stop_after_reads is not None and finished_at is not None:
                done = done or n > finished_at + stop_after_reads
            if done:
                break
        if n > last_push + STALL_LIMIT:
            raise RuntimeError(f"{name}: reads stopped at cycle {n}")
        if not banks.busy() and not banks.granted and not returns:
            upcoming = []
            position = bisect.bisect_left(push_edges, n)
            if position < len(push_edges):
                upcoming.append(push_edges[position])
            if reader < len(readers):
                upcoming.append(max(readers[reader]["complete"], earliest))
            if upcoming and min(upcoming) > n:
                n = min(upcoming)

    # figures
    result.worst_depth = banks.worst_depth
    result.write_waits = banks.write_waits
    result.worst_wait = banks.worst_wait
    result.merges = banks.merges
    for frame in readers:
        issues = frame["issues"]
        cycles = issues[-1] - issues[0] + 1
        result.drain_cycles = max(result.drain_cycles, cycles)
        result.drain_rate = min(result.drain_rate, len(issues) / cycles)
        result.read_stalls = max(result.read_stalls, frame["stalls"])
        result.credit_stalls = max(result.credit_stalls, frame["credit_stalls"])
        result.latency_worst = max(result.latency_worst, frame["latency"])
        frame["first_latency"] = issues[0] - frame["complete"] + LATENCY_BASE
        if frame["reuse"] is not None:
            gap = frame["reuse"] - (issues[-1] + SLOT_FREE_EDGES) + 1
            result.slot_margin = gap if result.slot_margin is None else min(result.slot_margin, gap)
            if gap < 1:
                result.lost_frames += 1
    if data:
        result.data_errors = check_data(frames, banks.grants, readers)
    return result, readers


def check_data(frames, grants, readers):
    # replay writes and reads in cycle order against a model of the banks
    memory = {}
    events = []
    for n, bank, row, word, mask, frame in grants:
        events.append((n, 0, (bank, row, mask, frame, word)))
    for frame in readers:
        beats = [(group, beat) for group in frame["table"] for beat in range(BEATS_PER_GROUP)]
        for n, (group, beat) in zip(frame["issues"], beats):
            events.append((n, 1, (frame["index"], group, beat)))
    events.sort(key=lambda e: (e[0], e[1]))
    errors = 0
    for n, kind, item in events:
        if kind == 0:
            bank, row, mask, frame, word = item
            stored = memory.setdefault((bank, row), [None] * WORD_LLRS)
            for i in range(WORD_LLRS):
                if mask >> i & 1:
                    stored[i] = (frame, word * WORD_LLRS + i)
            continue
        index, group, beat = item
        fmt = frames[index]["fmt"]
        slot = frames[index]["slot"]
        banks = set()
        for word in beat_words(group, beat):
            bank, row = location(fmt, slot, word)
            banks.add(bank)
            stored = memory.get((bank, row), [None] * WORD_LLRS)
            if stored != [(index, word * WORD_LLRS + i) for i in range(WORD_LLRS)]:
                errors += 1
        if len(banks) != BEAT_WORDS:
            errors += 1
    return errors


def verdict(result, queue_depth):
    if result.worst_depth > queue_depth:
        result.failures.append(f"queue depth {result.worst_depth}")
    if result.latency_worst > LATENCY_LIMIT:
        result.failures.append(f"latency {result.latency_worst}")
    if result.coverage_errors:
        result.failures.append(f"{result.coverage_errors} positions not written exactly once")
    if result.data_errors:
        result.failures.append(f"{result.data_errors} words read wrong")
    if result.lost_frames:
        result.failures.append(f"{result.lost_frames} frames find their slot taken")
    if result.credit_stalls:
        result.failures.append(f"{result.credit_stalls} credit stalls")
    return result


def check_format(fmt, frames=FRAMES, data=True, queue_depth=QUEUE_DEPTH):
    result = Result(fmt.name)
    result.split_words, result.coverage_errors = layout_figures(fmt)
    for label, table in (("identity", list(range(fmt.groups))), ("permuted", permuted_table(fmt))):
        sequence = [Piece(fmt, 0, fmt.cells, table) for _ in range(frames)]
        run, readers = simulate(sequence, fmt.name, data=data)
        latency = max(frame["first_latency"] for frame in readers)
        if label == "identity":
            result.latency_identity = latency
        else:
            result.latency_permuted = latency
        result.merge(run)
    return verdict(result, queue_depth)


def check_pair(previous, following, queue_depth=QUEUE_DEPTH):
    # the end of one frame, its drain while the next frame is written, and the slot it frees
    result = Result(f"{previous.name} > {following.name}")
    tail = min(PAIR_TAIL, previous.cells)
    for table in (list(range(previous.groups)), permuted_table(previous)):
        sequence = [Piece(previous, previous.cells - tail, previous.cells, table),
                    Piece(following, 0, following.cells)]
        run, readers = simulate(sequence, result.name, stop_after_reads=PAIR_MARGIN)
        result.merge(run)
    return verdict(result, queue_depth)


def report_line(result):
    state = "pass" if result.passed else "FAIL " + ", ".join(result.failures)
    return (f"{result.name:32s} {result.worst_depth:5d} {result.write_waits:6d} "
            f"{result.worst_wait:5d} {result.merges:6d} {result.split_words:5d} "
            f"{result.latency_identity:4d} {result.latency_permuted:4d} {result.latency_worst:5d} "
            f"{result.read_stalls:6d} {result.drain_cycles:6d} {result.drain_rate:6.3f} "
            f"{result.slot_margin:7d}  {state}")


HEADING = (f"{'format':32s} {'depth':>5s} {'waits':>6s} {'wait':>5s} {'merges':>6s} "
           f"{'split':>5s} {'lat':>4s} {'perm':>4s} {'worst':>5s} {'stalls':>6s} {'drain':>6s} "
           f"{'rate':>6s} {'margin':>7s}  verdict")

PAIR_HEADING = (f"{'previous format':32s} {'depth':>5s} {'wait':>5s} {'worst':>5s} "
                f"{'stalls':>6s} {'rate':>6s} {'margin':>7s}  verdict")


def score(result):
    return (len(result.failures), max(0, result.latency_worst - LATENCY_LIMIT),
            result.worst_depth, result.latency_worst, result.write_waits)


def search(fmt, queue_depth=QUEUE_DEPTH, limit=400):
    # hill climb over one skew at a time, starting from the pairwise result
    best = check_format(fmt, frames=2, data=False, queue_depth=queue_depth)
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
                candidate = check_format(fmt, frames=2, data=False, queue_depth=queue_depth)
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


# worker processes rebuild the catalogue once and share nothing else
WORKER = {}


def start_worker(names, queue_depth, data):
    catalogue = catalogue_module.assign_skews(catalogue_module.catalogue())
    WORKER["formats"] = {f.name: f for f in catalogue}
    WORKER["queue_depth"] = queue_depth
    WORKER["data"] = data


def format_job(name):
    return check_format(WORKER["formats"][name], data=WORKER["data"],
                        queue_depth=WORKER["queue_depth"])


def pair_job(names):
    previous, following = (WORKER["formats"][name] for name in names)
    return check_pair(previous, following, WORKER["queue_depth"])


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
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH,
                        help="queue entries per combiner to check against")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes")
    arguments = parser.parse_args()
    depth = arguments.queue_depth
    data = not arguments.no_data
    began = time.time()

    if arguments.bad:
        formats = [bad_mapping()]
    else:
        formats = catalogue_module.assign_skews(catalogue_module.catalogue())
        if arguments.format:
            formats = [f for f in formats if f.name in arguments.format]
    names = [f.name for f in formats]

    # one format at a time, three frames back to back
    print(HEADING)
    if arguments.bad or arguments.search or arguments.jobs < 2:
        results = [check_format(f, data=data, queue_depth=depth) for f in formats]
        pool = None
    else:
        pool = Pool(arguments.jobs, start_worker, (names, depth, data))
        results = pool.map(format_job, names)
    failed = 0
    for fmt, result in zip(formats, results):
        if not result.passed and arguments.search:
            search(fmt, depth)
            result = check_format(fmt, data=data, queue_depth=depth)
            print(f"searched {fmt.name}: skew1 {fmt.skew1[:fmt.order]} skew2 {fmt.skew2[:fmt.order]}")
        print(report_line(result), flush=True)
        failed += not result.passed

    # every ordered pair of formats at the frame boundary
    failed_pairs = 0
    pair_depth = 0
    if not arguments.bad and not arguments.no_pairs:
        print()
        print(PAIR_HEADING + ", next format at the worst")
        jobs = [(a, b) for a in names for b in names]
        if pool is not None:
            pair_results = pool.map(pair_job, jobs, chunksize=8)
        else:
            by_name = {f.name: f for f in formats}
            pair_results = [check_pair(by_name[a], by_name[b], depth) for a, b in jobs]
        for index, previous in enumerate(names):
            row = pair_results[index * len(names):(index + 1) * len(names)]
            total = Result(previous)
            for item in row:
                total.merge(item)
            worst = max(row, key=lambda r: (len(r.failures), r.latency_worst, -r.drain_rate,
                                            r.worst_depth))
            bad = [r for r in row if not r.passed]
            state = "pass" if not bad else f"FAIL {len(bad)} pairs: " + ", ".join(bad[0].failures)
            pair_depth = max(pair_depth, total.worst_depth)
            print(f"{previous:32s} {total.worst_depth:5d} {total.worst_wait:5d} "
                  f"{total.latency_worst:5d} {total.read_stalls:6d} {total.drain_rate:6.3f} "
                  f"{total.slot_margin:7d}  {state}, {worst.name.split(' > ')[1]}", flush=True)
            failed_pairs += len(bad)
    if pool is not None:
        pool.close()

    worst_depth = max([r.worst_depth for r in results] + [pair_depth])
    print(f"{len(formats) - failed} of {len(formats)} formats pass, worst queue depth "
          f"{worst_depth} against {depth}, latency bound {LATENCY_LIMIT}, "
          f"{time.time() - began:.0f} s")
    if failed_pairs:
        print(f"{failed_pairs} ordered pairs of formats exceed a bound")
    return 1 if failed or failed_pairs else 0


if __name__ == "__main__":
    sys.exit(main())
