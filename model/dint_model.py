import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import formats as catalogue_module
from formats import COLUMNS, GROUP_LLRS, ROW_WORDS, WORD_LLRS, Format, column_positions

LLR_BITS = 6
LANES = 8
PROFILES = 4
GROUP_TABLES = 2
BEAT_LLRS = 40
BEATS_PER_GROUP = GROUP_LLRS // BEAT_LLRS
SLOT_ROW_BASE = 1024
FREE, WRITING, FULL, READING = "free", "writing", "full", "reading"


@dataclass
class Cell:
    data: list
    sof: bool = False
    mode: int = 0
    poison: bool = False

    @property
    def packed(self):
        value = 0
        for j, llr in enumerate(self.data):
            value |= (llr & 0x3F) << (LLR_BITS * j)
        return value


@dataclass
class Beat:
    data: list
    index: int
    first: bool
    last: bool

    @property
    def packed(self):
        value = 0
        for i, llr in enumerate(self.data):
            value |= (llr & 0x3F) << (LLR_BITS * i)
        return value


@dataclass
class Frame:
    fmt: Format
    profile: int
    tag: int
    slot: int
    cells: list = field(default_factory=list)
    poisoned: bool = False


def position_from_register(value):
    return (value & 0x1FFF) * WORD_LLRS + (value >> 16 & 0xF)


def format_from_registers(words, name="programmed"):
    # inverse of the register encoding in formats.registers
    control = words[0]
    order = control >> 4 & 0xF
    lane_map = [control >> (8 + 3 * c) & 7 for c in range(COLUMNS)]
    fmt = Format(name, order, bool(control >> 2 & 1), bool(control >> 1 & 1),
                 words[1] & 0x7FFF, words[1] >> 16 & 0x3FF, position_from_register(words[2]),
                 lane_map,
                 [position_from_register(words[8 + c]) for c in range(COLUMNS)],
                 [position_from_register(words[16 + c]) for c in range(COLUMNS)],
                 [position_from_register(words[24 + c]) for c in range(COLUMNS)],
                 "registers")
    fmt.skew1 = [words[3] >> (3 * c) & 7 for c in range(COLUMNS)]
    fmt.skew2 = [words[4] >> (3 * c) & 7 for c in range(COLUMNS)]
    return fmt, bool(control & 1)


def bank_location(fmt, slot, word):
    return fmt.bank(word), slot * SLOT_ROW_BASE + word // ROW_WORDS


def deinterleave(fmt, cells):
    # codeword positions of a complete frame; padding positions are dropped
    positions = [None] * fmt.length
    for t, cell in enumerate(cells):
        for column, lane, p in column_positions(fmt, t):
            if p is not None:
                positions[p] = cell.data[lane]
    return positions


def frame_beats(fmt, positions, table):
    beats = []
    for k, group in enumerate(table):
        for j in range(BEATS_PER_GROUP):
            base = group * GROUP_LLRS + j * BEAT_LLRS
            first = k == 0 and j == 0
            last = k == len(table) - 1 and j == BEATS_PER_GROUP - 1
            beats.append(Beat(positions[base:base + BEAT_LLRS], k, first, last))
    return beats


def delivery_slot(rows, n):
    # output n of the convolutional deinterleaver reads input slot s(n); negative is poisoned
    return n - (rows - 1 - n % rows) * rows


class TimeDeinterleaver:
    def __init__(self, rows):
        assert 1 <= rows <= 1024
        self.rows = rows
        self.slots = []
        self.synced = False
        self.delivered = 0
        self.events = {"sync_drop": 0, "sync_error": 0, "cell_lost": 0, "read_error": 0}

    def push(self, cell, lost=False, read_error=False):
        # a lost cell still takes its slot, written with valid low
        marker = bool(cell.mode >> 7 & 1)
        if not self.synced:
            if not marker:
                self.events["sync_drop"] += 1
                return
            self.synced = True
        elif marker and len(self.slots) % self.rows != 0:
            self.events["sync_error"] += 1
        if lost:
            self.events["cell_lost"] += 1
        valid = not lost
        stored = Cell(list(cell.data), cell.sof, cell.mode & 0x7F)
        self.slots.append((stored, valid, read_error))

    def pop_all(self):
        # s(n) <= n, so every output up to the last slot written is known
        result = []
        while self.delivered < len(self.slots):
            source = delivery_slot(self.rows, self.delivered)
            self.delivered += 1
            if source < 0:
                result.append(Cell([0] * LANES, poison=True))
                continue
            stored, valid, read_error = self.slots[source]
            if read_error:
                self.events["read_error"] += 1
            if not valid or read_error:
                result.append(Cell([0] * LANES, poison=True))
                continue
            result.append(Cell(list(stored.data), stored.sof, stored.mode))
        return result


class DeinterleaverModel:
    def __init__(self, group_tables=GROUP_TABLES):
        self.formats = [None] * PROFILES
        self.enabled = [False] * PROFILES
        self.tables = [{"valid": False, "tag": 0, "entries": [0] * 180}
                       for _ in range(group_tables)]
        self.slots = [FREE, FREE]
        self.write_pointer = 0
        self.read_pointer = 0
        self.current = None
        self.dropping = None
        self.completed = []
        self.events = {name: 0 for name in (
            "frame_accepted", "frame_written", "drop_no_slot", "drop_format", "truncated",
            "stray_cell", "bad_frame", "frame_delivered")}

    # configuration
    def set_format(self, profile, fmt, enable=True):
        self.formats[profile] = fmt
        self.enabled[profile] = enable

    def set_table(self, index, entries, tag, valid=True):
        self.tables[index] = {"valid": valid, "tag": tag, "entries": list(entries)}

    def table_for(self, tag, groups):
        # rate 0 needs no table; otherwise the lowest matching table, or None to wait
        if tag >> 2 == 0:
            return list(range(groups))
        for table in self.tables:
            if table["valid"] and table["tag"] == tag:
                return table["entries"][:groups]
        return None

    # west port
    def cell(self, cell):
        if cell.sof:
            self.start(cell)
            return
        if self.current is not None:
            self.append(cell)
            return
        if self.dropping is not None:
            self.dropping["cells"] += 1
            limit = self.dropping["limit"]
            if limit is not None and self.dropping["cells"] >= limit:
                self.dropping = None
            return
        self.events["stray_cell"] += 1

    def start(self, cell):
        if self.current is not None:
            self.events["truncated"] += 1
            self.slots[self.current.slot] = FREE
            self.current = None
        self.dropping = None
        profile = cell.mode & 3
        if not self.enabled[profile]:
            self.events["drop_format"] += 1
            self.dropping = {"cells": 1, "limit": None}
            return
        fmt = self.formats[profile]
        if self.slots[self.write_pointer] != FREE:
            self.events["drop_no_slot"] += 1
            self.dropping = {"cells": 1, "limit": fmt.cells}
            if fmt.cells <= 1:
                self.dropping = None
            return
        self.events["frame_accepted"] += 1
        self.slots[self.write_pointer] = WRITING
        self.current = Frame(fmt, profile, cell.mode & 0x7F, self.write_pointer)
        self.append(cell)

    def append(self, cell):
        frame = self.current
        frame.cells.append(cell)
        frame.poisoned |= cell.poison
        if len(frame.cells) < frame.fmt.cells:
            return
        self.current = None
        if frame.poisoned:
            self.events["bad_frame"] += 1
            self.slots[frame.slot] = FREE
            return
        self.events["frame_written"] += 1
        self.slots[frame.slot] = FULL
        self.write_pointer ^= 1
        self.completed.append(frame)

    # east port
    def deliver(self):
        # beats of the oldest complete frame, or None while it waits for a table
        if not self.completed:
            return None
        frame = self.completed[0]
        table = self.table_for(frame.tag, frame.fmt.groups)
        if table is None:
            return None
        self.completed.pop(0)
        self.slots[frame.slot] = READING
        self.read_pointer ^= 1
        beats = frame_beats(frame.fmt, deinterleave(frame.fmt, frame.cells), table)
        self.slots[frame.slot] = FREE
        self.events["frame_delivered"] += 1
        return beats


def random_frame(fmt, rng, profile=0, rate=0, marker=False):
    cells = []
    for t in range(fmt.cells):
        data = [rng.randrange(64) if j < fmt.order else 0 for j in range(LANES)]
        mode = rate << 2 | profile | (int(marker and t == 0) << 7)
        cells.append(Cell(data, sof=t == 0, mode=mode))
    return cells


def bank_level_beats(fmt, cells, table, slot=0):
    # rebuild the frame through the combiners' words and the banks, as the bank check does
    memory = {}
    lane_values = {}
    for t, cell in enumerate(cells):
        for column, lane, p in column_positions(fmt, t):
            if p is not None:
                lane_values[p] = cell.data[lane]
    for t, column, word, mask in catalogue_module.word_writes(fmt):
        stored = memory.setdefault(bank_location(fmt, slot, word), [None] * WORD_LLRS)
        for i in range(WORD_LLRS):
            if mask >> i & 1:
                stored[i] = lane_values[word * WORD_LLRS + i]
    positions = []
    for word in range(fmt.words):
        positions.extend(memory.get(bank_location(fmt, slot, word), [None] * WORD_LLRS))
    return frame_beats(fmt, positions, table)


def self_test(formats, seed):
    rng = random.Random(seed)
    failures = 0
    for fmt in formats:
        model = DeinterleaverModel()
        model.set_format(1, fmt)
        table = list(range(fmt.groups))
        rng.shuffle(table)
        model.set_table(1, table + [0] * (180 - fmt.groups), tag=5 << 2 | 1)
        cells = random_frame(fmt, rng, profile=1, rate=5)
        for cell in cells:
            model.cell(cell)
        beats = model.deliver()
        expected = bank_level_beats(fmt, cells, table, slot=1)
        complete = all(llr is not None for beat in beats for llr in beat.data)
        same = [b.packed for b in beats] == [b.packed for b in expected]
        ok = complete and same and len(beats) == 9 * fmt.groups
        failures += not ok
        print(f"{fmt.name:32s} {len(beats):5d} beats  {'pass' if ok else 'FAIL'}")

    # frame tracking and the convolutional rule
    failures += not tracking_test(formats[0], rng)
    failures += not convolution_test(rng)
    return failures


def tracking_test(fmt, rng):
    model = DeinterleaverModel()
    model.set_format(0, fmt)
    short = catalogue_module.by_name(catalogue_module.catalogue(), "column_short_order8")
    short.skew1 = list(fmt.skew1)
    model.set_format(2, short)
    frame = random_frame(fmt, rng)
    for cell in frame[:100]:
        model.cell(cell)
    for cell in frame:
        model.cell(cell)
    model.cell(Cell([0] * LANES))
    model.cell(Cell([0] * LANES, sof=True, mode=3))
    model.cell(Cell([0] * LANES))
    for cell in random_frame(short, rng, profile=2):
        model.cell(cell)
    delivered = model.deliver()
    poisoned = random_frame(short, rng, profile=2)
    poisoned[7].poison = True
    for cell in poisoned:
        model.cell(cell)
    for _ in range(2):
        for cell in random_frame(short, rng, profile=2):
            model.cell(cell)
    model.cell(Cell([0] * LANES))
    expected = {"frame_accepted": 5, "frame_written": 3, "truncated": 1, "stray_cell": 2,
                "drop_format": 1, "drop_no_slot": 1, "bad_frame": 1, "frame_delivered": 1}
    ok = (model.events == expected and model.slots == [FULL, FULL]
          and len(delivered) == 9 * fmt.groups)
    print(f"{'frame tracking':32s} {'pass' if ok else 'FAIL ' + str(model.events)}")
    return ok


def convolution_test(rng):
    # with three rows, output n = 3, 4, 5 reads slots -3, 1, 5
    rows = 3
    tdi = TimeDeinterleaver(rows)
    tdi.push(Cell([1] * LANES, mode=0))
    cells = [Cell([i % 64] * LANES, sof=i == 0, mode=int(i == 0) << 7) for i in range(30)]
    for cell in cells:
        tdi.push(cell)
    outputs = tdi.pop_all()
    sources = [delivery_slot(rows, n) for n in range(30)]
    ok = tdi.events["sync_drop"] == 1 and sources[3:6] == [-3, 1, 5]
    for n, cell in enumerate(outputs):
        if sources[n] < 0:
            ok &= cell.poison
        else:
            ok &= not cell.poison and cell.data == cells[sources[n]].data
    print(f"{'convolutional rule':32s} {'pass' if ok else 'FAIL'}")
    return ok


def write_vectors(fmt, frames, seed, directory):
    # cells.hex: sof mode data per cell; beats.hex: first last index data per beat
    rng = random.Random(seed)
    model = DeinterleaverModel()
    model.set_format(0, fmt)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "cells.hex", "w") as cells_file, \
            open(directory / "beats.hex", "w") as beats_file:
        for _ in range(frames):
            for cell in random_frame(fmt, rng):
                cells_file.write(f"{int(cell.sof)} {cell.mode:02x} {cell.packed:012x}\n")
                model.cell(cell)
            for beat in model.deliver():
                beats_file.write(f"{int(beat.first)} {int(beat.last)} {beat.index:02x} "
                                 f"{beat.packed:060x}\n")
    print(f"wrote {frames} frames of {fmt.name} to {directory}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true",
                        help="compare the model with the bank-level rebuild for every format")
    parser.add_argument("--vectors", type=Path, help="write cells.hex and beats.hex here")
    parser.add_argument("--format", default="column_long_order8")
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    formats = catalogue_module.assign_skews(catalogue_module.catalogue())
    if arguments.vectors:
        write_vectors(catalogue_module.by_name(formats, arguments.format), arguments.frames,
                      arguments.seed, arguments.vectors)
    if arguments.self_test:
        failures = self_test(formats, arguments.seed)
        print(f"{failures} failures")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
