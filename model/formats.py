import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

LONG_LLRS = 64800
SHORT_LLRS = 16200
GROUP_LLRS = 360
WORD_LLRS = 10
BANKS = 8
COLUMNS = 8
ROW_WORDS = 8


@dataclass
class Format:
    name: str
    order: int
    short: bool
    direct: bool
    rows1: int
    rows2: int
    end1: int
    lane_map: list
    first: list
    start1: list
    start2: list
    source: str
    skew1: list = field(default_factory=lambda: [0] * COLUMNS)
    skew2: list = field(default_factory=lambda: [0] * COLUMNS)

    @property
    def length(self):
        return SHORT_LLRS if self.short else LONG_LLRS

    @property
    def cells(self):
        return self.rows1 + self.rows2

    @property
    def groups(self):
        return self.length // GROUP_LLRS

    @property
    def words(self):
        return self.length // WORD_LLRS

    def segments(self):
        # (start position, part, column) in codeword order
        result = []
        if self.direct:
            return [(0, 1, 0)]
        for c in range(self.order):
            result.append((self.start1[c], 1, c))
        if self.rows2:
            for c in range(self.order):
                result.append((self.start2[c], 2, c))
        return result

    def skew(self, part, column):
        return self.skew1[column] if part == 1 else self.skew2[column]

    def row_segment(self, word):
        position = (word & ~(ROW_WORDS - 1)) * WORD_LLRS
        chosen = None
        for start, part, column in self.segments():
            if start <= position:
                chosen = (part, column)
        return chosen

    def bank(self, word):
        part, column = self.row_segment(word)
        return (word % BANKS + self.skew(part, column)) % BANKS

    def check(self):
        m = self.order
        assert 2 <= m <= 8
        assert 0 < self.rows1 < 1 << 15
        assert 0 <= self.rows2 < 1 << 10
        assert sorted(self.lane_map[:m]) == sorted(set(self.lane_map[:m]))
        if self.direct:
            assert self.rows2 == 0
            assert self.rows1 * m >= self.length
            return
        assert self.end1 == m * self.rows1
        assert self.start1[0] == 0
        for c in range(m):
            end = self.start1[c + 1] if c + 1 < m else self.end1
            assert self.start1[c] < end
            assert self.start1[c] <= self.first[c] < end
        if self.rows2:
            assert self.end1 == self.start2[0]
            assert self.start2[m - 1] + self.rows2 == self.length
        else:
            assert self.end1 >= self.length


def column_row(name, order, short, twists=None, lane_map=None, source="column-row layout"):
    length = SHORT_LLRS if short else LONG_LLRS
    rows = -(-length // order)
    twists = twists or [0] * order
    start1 = [c * rows if c < order else 0 for c in range(COLUMNS)]
    first = [start1[c] + twists[c] if c < order else 0 for c in range(COLUMNS)]
    lanes = lane_map or list(range(COLUMNS))
    return Format(name, order, short, False, rows, 0, order * rows, lanes, first,
                  start1, [0] * COLUMNS, source)


def two_part(name, order, short):
    length = SHORT_LLRS if short else LONG_LLRS
    groups = length // GROUP_LLRS
    rows1 = groups // order * GROUP_LLRS
    rows2 = groups % order * GROUP_LLRS // order
    assert order * (rows1 + rows2) == length
    end1 = order * rows1
    start1 = [c * rows1 if c < order else 0 for c in range(COLUMNS)]
    start2 = [end1 + c * rows2 if c < order and rows2 else 0 for c in range(COLUMNS)]
    return Format(name, order, short, False, rows1, rows2, end1, list(range(COLUMNS)),
                  list(start1), start1, start2, "two-part block interleaver")


def direct(name, order, short):
    length = SHORT_LLRS if short else LONG_LLRS
    rows = -(-length // order)
    zeros = [0] * COLUMNS
    return Format(name, order, short, True, rows, 0, length, list(range(COLUMNS)),
                  list(zeros), list(zeros), list(zeros), "direct mapping")


def catalogue():
    formats = []

    # column-row at every order, 128apsk padded at order 7
    for short in (False, True):
        size = "short" if short else "long"
        for order in range(2, 9):
            name = f"apsk128_{size}_padded" if order == 7 else f"column_{size}_order{order}"
            formats.append(column_row(name, order, short))

    # reversed column order
    formats.append(column_row("column_long_order3_reversed", 3, False,
                              lane_map=[2, 1, 0, 3, 4, 5, 6, 7],
                              source="column-row layout, columns read in reverse"))

    # twisted variants, twists chosen for test
    twist16 = [0, 0, 2, 4, 4, 5, 7, 7]
    formats.append(column_row("twist_long_order8", 8, False, twist16, source="chosen for test"))
    formats.append(column_row("twist_short_order8", 8, True, twist16, source="chosen for test"))
    formats.append(column_row("twist_long_order6", 6, False, [0, 0, 2, 2, 3, 4],
                              source="chosen for test"))
    formats.append(column_row("twist_short_order4", 4, True, [0, 0, 2, 4],
                              source="chosen for test"))
    formats.append(column_row("twist_long_order8_wide", 8, False,
                              [0, 13, 26, 39, 57, 73, 88, 101],
                              lane_map=[7, 6, 5, 4, 3, 2, 1, 0], source="chosen for test"))
    formats.append(column_row("twist_long_order7_padded", 7, False, [0, 3, 5, 8, 11, 14, 17],
                              source="chosen for test"))

    # two halves of word 202 complete together at t = 2024
    formats.append(column_row("split_word_short_order8", 8, True, [0, 5, 0, 0, 0, 0, 0, 0],
                              source="chosen for test"))

    # two-part layouts
    formats.append(two_part("two_part_long_order8", 8, False))
    for order in (2, 4, 6, 8):
        formats.append(two_part(f"two_part_short_order{order}", order, True))

    # not bit-interleaved
    formats.append(direct("direct_long_order2", 2, False))
    formats.append(direct("direct_short_order2", 2, True))

    for item in formats:
        item.check()
    return formats


def column_positions(fmt, t):
    # (column, lane, position or None) of cell t; positions past the frame are padding
    result = []
    m = fmt.order
    if fmt.direct:
        for j in range(m):
            p = m * t + j
            result.append((0, j, p if p < fmt.length else None))
        return result
    for c in range(m):
        if t < fmt.rows1:
            end = fmt.start1[c + 1] if c + 1 < m else fmt.end1
            span = end - fmt.start1[c]
            p = fmt.start1[c] + (fmt.first[c] - fmt.start1[c] + t) % span
        else:
            p = fmt.start2[c] + t - fmt.rows1
        result.append((c, fmt.lane_map[c], p if p < fmt.length else None))
    return result


def word_writes(fmt):
    # (cell index, combiner, word, mask) of every word closed, in cell order
    streams = {}
    for t in range(fmt.cells):
        for c, lane, p in column_positions(fmt, t):
            streams.setdefault(c, [])
            if p is not None:
                streams[c].append((t, p))
    writes = []
    for c, items in streams.items():
        mask = 0
        for k, (t, p) in enumerate(items):
            word = p // WORD_LLRS
            mask |= 1 << (p % WORD_LLRS)
            last = k + 1 == len(items)
            if last or items[k + 1][1] // WORD_LLRS != word:
                writes.append((t, c, word, mask))
                mask = 0
    writes.sort()
    return writes


def skew_variables(fmt):
    part2 = [(2, c) for c in range(fmt.order)] if fmt.rows2 else []
    return [(1, c) for c in range(fmt.order)] + part2


def conflict_weights(fmt, writes=None):
    # forbidden skew differences between segment pairs, weighted by cycles
    writes = writes if writes is not None else word_writes(fmt)
    variables = skew_variables(fmt)
    index = {v: i for i, v in enumerate(variables)}
    weights = {}
    fixed = 0
    by_cycle = {}
    for t, c, word, mask in writes:
        by_cycle.setdefault(t, set()).add(word)
    final = fmt.cells - 1
    for t, words in by_cycle.items():
        words = sorted(words)
        weight = 64 if t == final else 1
        for i in range(len(words)):
            for j in range(i + 1, len(words)):
                a = index[fmt.row_segment(words[i])] if not fmt.direct else 0
                b = index[fmt.row_segment(words[j])] if not fmt.direct else 0
                difference = (words[j] - words[i]) % BANKS
                if a == b:
                    if difference == 0:
                        fixed += weight
                    continue
                if a > b:
                    a, b = b, a
                    difference = (-difference) % BANKS
                key = (a, b)
                weights.setdefault(key, [0] * BANKS)
                weights[key][difference] += weight

    # the banks closed by cells 0 and 1 must lie four apart, or a first beat waiting on the
    # previous frame's flush waits on both of them in turn
    opening = [[], []]
    for t, c, word, mask in writes:
        if t < 2:
            opening[t].append(word)
    for w0 in opening[0]:
        for w1 in opening[1]:
            a = index[fmt.row_segment(w0)] if not fmt.direct else 0
            b = index[fmt.row_segment(w1)] if not fmt.direct else 0
            allowed = (w1 - w0 - 4) % BANKS
            if a == b:
                fixed += 0 if allowed == 0 else 64
                continue
            if a > b:
                a, b = b, a
                allowed = (-allowed) % BANKS
            weights.setdefault((a, b), [0] * BANKS)
            for difference in range(BANKS):
                if difference != allowed:
                    weights[(a, b)][difference] += 64
    return variables, weights, fixed


def find_skews(fmt, writes=None, budget=200000):
    # skew[a] - skew[b] must avoid (w_b - w_a) mod 8 for words closed in one cycle
    variables, weights, fixed = conflict_weights(fmt, writes)
    count = len(variables)
    neighbours = [[] for _ in range(count)]
    for (a, b), table in weights.items():
        neighbours[b].append((a, table))
    best = {"cost": None, "values": None}
    values = [0] * count
    steps = [0]

    def visit(i, cost):
        if best["cost"] is not None and cost >= best["cost"]:
            return
        steps[0] += 1
        if steps[0] > budget:
            return
        if i == count:
            best["cost"] = cost
            best["values"] = list(values)
            return
        options = [0] if i == 0 else range(BANKS)
        ranked = []
        for value in options:
            added = 0
            for a, table in neighbours[i]:
                added += table[(values[a] - value) % BANKS]
            ranked.append((added, value))
        ranked.sort()
        for added, value in ranked:
            values[i] = value
            visit(i + 1, cost + added)
            if best["cost"] == 0:
                return

    visit(0, 0)
    skew1 = [0] * COLUMNS
    skew2 = [0] * COLUMNS
    for (part, column), value in zip(variables, best["values"]):
        if part == 1:
            skew1[column] = value
        else:
            skew2[column] = value
    return skew1, skew2, best["cost"] + fixed


def assign_skews(formats, verbose=False):
    for fmt in formats:
        fmt.skew1, fmt.skew2, cost = find_skews(fmt)
        if verbose:
            print(f"{fmt.name:32s} skew1 {fmt.skew1[:fmt.order]} skew2 {fmt.skew2[:fmt.order]} "
                  f"same-cycle conflicts {cost}")
    return formats


def position_register(p):
    return (p % WORD_LLRS) << 16 | p // WORD_LLRS


def packed(values, bits):
    result = 0
    for i, value in enumerate(values):
        result |= value << (bits * i)
    return result


def registers(fmt, enable=True):
    # format space words 0..31 in the register map's encoding
    words = [0] * 32
    words[0] = (int(enable) | fmt.direct << 1 | fmt.short << 2 | fmt.order << 4
                | packed(fmt.lane_map, 3) << 8)
    words[1] = fmt.rows1 | fmt.rows2 << 16
    words[2] = position_register(fmt.end1)
    words[3] = packed(fmt.skew1, 3)
    words[4] = packed(fmt.skew2, 3)
    for c in range(COLUMNS):
        words[8 + c] = position_register(fmt.first[c])
        words[16 + c] = position_register(fmt.start1[c])
        words[24 + c] = position_register(fmt.start2[c])
    return words


def case_function(lines, kind, name, values, argument="input int index"):
    lines.append(f"function automatic {kind} {name}({argument});")
    lines.append("  case (index)")
    for i, value in enumerate(values):
        lines.append(f"    {i}: return {value};")
    default = '""' if kind == "string" else "0"
    lines.append(f"    default: return {default};")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")


def shifted_function(lines, name, argument, select, width, rows):
    lines.append(f"function automatic logic [31:0] {name}(input int index, {argument});")
    lines.append(f"  logic [{width - 1}:0] values;")
    lines.append("  case (index)")
    for i, row in enumerate(rows):
        lines.append(f"    {i}: values = {{{row}}};")
    lines.append("    default: values = '0;")
    lines.append("  endcase")
    lines.append(f"  values = values >> (32 * {select});")
    lines.append("  return values[31:0];")
    lines.append("endfunction")
    lines.append("")


def render_svh(formats):
    lines = ["// generated by model/formats.py (python3 model/formats.py --svh), do not edit", ""]
    lines.append(f"localparam int FORMAT_COUNT = {len(formats)};")
    lines.append("")

    # per-format fields
    case_function(lines, "string", "format_name", [f'"{f.name}"' for f in formats])
    case_function(lines, "string", "format_source", [f'"{f.source}"' for f in formats])
    case_function(lines, "int", "format_order", [f.order for f in formats])
    case_function(lines, "bit", "format_short", [int(f.short) for f in formats])
    case_function(lines, "bit", "format_direct", [int(f.direct) for f in formats])
    case_function(lines, "int", "format_length", [f.length for f in formats])
    case_function(lines, "int", "format_rows1", [f.rows1 for f in formats])
    case_function(lines, "int", "format_rows2", [f.rows2 for f in formats])
    case_function(lines, "int", "format_cells", [f.cells for f in formats])
    case_function(lines, "logic [23:0]", "format_lane_map",
                  [f"24'h{packed(f.lane_map, 3):06x}" for f in formats])
    case_function(lines, "logic [31:0]", "format_end1",
                  [f"32'h{position_register(f.end1):08x}" for f in formats])
    case_function(lines, "logic [23:0]", "format_skew1",
                  [f"24'h{packed(f.skew1, 3):06x}" for f in formats])
    case_function(lines, "logic [23:0]", "format_skew2",
                  [f"24'h{packed(f.skew2, 3):06x}" for f in formats])

    # per-column positions in the register encoding, {offset, word}
    for field_name in ("first", "start1", "start2"):
        rows = []
        for f in formats:
            rows.append(", ".join(f"32'h{position_register(p):08x}"
                                  for p in reversed(getattr(f, field_name))))
        shifted_function(lines, f"format_{field_name}", "input int column", "column", 256, rows)

    # whole format space, word 0 last because it enables the format
    rows = [", ".join(f"32'h{v:08x}" for v in reversed(registers(f))) for f in formats]
    shifted_function(lines, "format_register", "input int word", "word", 1024, rows)
    return "\n".join(lines) + "\n"


def by_name(formats, name):
    for f in formats:
        if f.name == name:
            return f
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--svh", action="store_true", help="write tests/cases/formats.svh")
    parser.add_argument("--list", action="store_true", help="print formats and skews")
    arguments = parser.parse_args()
    formats = assign_skews(catalogue(), verbose=arguments.list)
    if arguments.svh:
        path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "formats.svh"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(render_svh(formats))
        print(f"wrote {path} with {len(formats)} formats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
