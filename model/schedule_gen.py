#!/usr/bin/env python3
"""Edge order of every layer, its stall count, and the scheduler ROM generated from it."""

import argparse
import os
import sys
from dataclasses import dataclass
from functools import lru_cache

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ldpc_codes import CODES, get_code  # noqa: E402

SLICES = 4
ROWS_PER_SLICE = 15
LANES = SLICES * ROWS_PER_SLICE
MAX_DEGREE = 34
ROM_CODES = ("long", "medium", "short")

# the messages of one block column add up to at most this, so a saturated +31 never changes sign in an iteration
COLUMN_MESSAGE_TOTAL = 30

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROM_PATH = os.path.join(REPOSITORY, "rtl", "ldpc_sched_rom.sv")
PACKAGE_PATH = os.path.join(REPOSITORY, "rtl", "ldpc_sched_pkg.sv")
REPORT_PATH = os.path.join(REPOSITORY, "model", "schedule_report.txt")


@dataclass(frozen=True)
class Edge:
    """One circulant of a layer: block column, shift, posterior word and rotation (rho)."""

    column: int
    shift: int
    word: int
    rotation: int


@dataclass(frozen=True)
class Layer:
    """Chunk `chunk` of block row `block_row`, with its edges in read order."""

    block_row: int
    chunk: int
    edges: tuple


@dataclass(frozen=True)
class Schedule:
    """Layers of one code at one lane count, in iteration order, with the stall of every consecutive pair."""

    code: object
    lanes: int
    code_lanes: int
    zc: int
    layers: tuple
    stalls: tuple

    @property
    def edges(self):
        return sum(len(layer.edges) for layer in self.layers)

    @property
    def stall_cycles(self):
        return sum(self.stalls)

    def worst_pair(self):
        """(stall cycles, layer) of the worst pair layer -> layer + 1, the earliest one on a tie."""
        worst = max(range(len(self.stalls)), key=lambda index: (self.stalls[index], -index))
        return self.stalls[worst], worst


def lane_count(rows_per_slice=None):
    """Lanes P for a slice size (module default when None)."""
    return SLICES * (ROWS_PER_SLICE if rows_per_slice is None else rows_per_slice)


def code_lanes(code, lanes):
    """Lanes a code uses: the largest divisor of Z that is at most P."""
    code = get_code(code)
    return max(divisor for divisor in range(1, lanes + 1) if code.z % divisor == 0)


def message_limits(code):
    """Limit of the check-to-variable magnitude for every block column: floor(30 / column degree)."""
    return tuple(COLUMN_MESSAGE_TOTAL // degree for degree in get_code(code).column_degrees())


def natural_layers(code, lanes):
    """Layers in iteration order (block row major), edges in column order."""
    code = get_code(code)
    used = code_lanes(code, lanes)
    zc = code.z // used
    layers = []
    for block_row, entries in enumerate(code.base):
        for chunk in range(zc):
            edges = []
            for column, shift in enumerate(entries):
                if shift is None:
                    continue
                word = (chunk + shift) % zc
                rotation = ((chunk + shift) // zc) % used
                edges.append(Edge(column, shift, word, rotation))
            layers.append(Layer(block_row, chunk, tuple(edges)))
    return layers


def pair_stall(first, second):
    """Stall cycles between consecutive layers given as lists of (column, word) keys in read order.

    Writes replay the read order, and with the 8-cycle turnaround write k of a layer lands before read m of the
    next exactly when k <= m. A word read too early holds the next layer back by two cycles per slot.
    """
    later = {key: position for position, key in enumerate(second)}
    shortfall = 0
    for position, key in enumerate(first):
        if key in later:
            shortfall = max(shortfall, position - later[key])
    return 2 * shortfall


class Xorshift:
    """Small fixed generator; with integer costs the search gives the same order on any platform."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit


def initial_orders(keys):
    """Words shared with the next layer first, words shared with the previous layer last."""
    count = len(keys)
    orders = []
    for index, layer in enumerate(keys):
        following = set(keys[(index + 1) % count]) if count > 1 else set()
        preceding = set(keys[index - 1]) if count > 1 else set()

        def rank(key):
            group = 1
            if key in following and key not in preceding:
                group = 0
            elif key in preceding and key not in following:
                group = 2
            return (group, key)

        orders.append(sorted(layer, key=rank))
    return orders


def search_orders(keys, seed=1, steps=400000):
    """Local search over the layers' orders that drives the summed stall to zero where it can.

    A move swaps or shifts one edge within a layer and is kept unless it raises the cost, so the search can drift
    across plateaus. The cost weights the worst shortfall of a pair above the sum of its shortfalls.
    """
    count = len(keys)
    orders = initial_orders(keys)
    if count < 2:
        return orders

    def pair_cost(index):
        first = orders[index]
        second = orders[(index + 1) % count]
        later = {key: position for position, key in enumerate(second)}
        worst = 0
        total = 0
        for position, key in enumerate(first):
            if key in later:
                shortfall = position - later[key]
                if shortfall > 0:
                    worst = max(worst, shortfall)
                    total += shortfall
        return 64 * worst + total

    costs = [pair_cost(index) for index in range(count)]
    best = sum(costs)
    best_orders = [list(order) for order in orders]
    current = best
    random = Xorshift(seed)

    for step in range(steps):
        if best == 0:
            break
        index = random.below(count)
        order = orders[index]
        first = random.below(len(order))
        second = random.below(len(order))
        if first == second:
            continue
        saved = list(order)
        if random.below(2):
            order[first], order[second] = order[second], order[first]
        else:
            order.insert(second, order.pop(first))
        affected = {(index - 1) % count, index}
        old = sum(costs[pair] for pair in affected)
        new_costs = {pair: pair_cost(pair) for pair in affected}
        delta = sum(new_costs.values()) - old
        if delta <= 0:
            for pair, value in new_costs.items():
                costs[pair] = value
            current += delta
            if current < best:
                best = current
                best_orders = [list(item) for item in orders]
        else:
            orders[index] = saved

    return best_orders


@lru_cache(maxsize=None)
def build_schedule(code_name, rows_per_slice=None):
    """Generated schedule of a code ("long", "medium", "short") for a slice size (module default when None)."""
    code = get_code(code_name)
    lanes = lane_count(rows_per_slice)
    used = code_lanes(code, lanes)
    layers = natural_layers(code, lanes)
    keys = [[(edge.column, edge.word) for edge in layer.edges] for layer in layers]
    orders = search_orders(keys)

    ordered = []
    for layer, order in zip(layers, orders):
        by_key = {(edge.column, edge.word): edge for edge in layer.edges}
        ordered.append(Layer(layer.block_row, layer.chunk, tuple(by_key[key] for key in order)))

    if max(len(layer.edges) for layer in ordered) > MAX_DEGREE:
        raise ValueError(f"{code.name} code has a layer longer than MAX_DEGREE")

    count = len(ordered)
    stalls = tuple(
        pair_stall(orders[index], orders[(index + 1) % count]) if count > 1 else 0 for index in range(count)
    )
    return Schedule(code, lanes, used, code.z // used, tuple(ordered), stalls)


def rom_entries(rows_per_slice=None):
    """ROM rows (column, word, rotation, last, limit) of all codes in ROM order, and each code's base index."""
    entries = []
    bases = {}
    for name in ROM_CODES:
        bases[name] = len(entries)
        limits = message_limits(name)
        for layer in build_schedule(name, rows_per_slice).layers:
            for position, edge in enumerate(layer.edges):
                last = position == len(layer.edges) - 1
                entries.append((edge.column, edge.word, edge.rotation, last, limits[edge.column]))
    return entries, bases


def bits_for(count):
    """Bits of an index that takes `count` values (at least 1)."""
    return max(1, (count - 1).bit_length())


def rom_widths(rows_per_slice=None):
    """Widths of the ROM's index, column, word and rotation fields at a slice size."""
    entries, _ = rom_entries(rows_per_slice)
    zc = max(build_schedule(name, rows_per_slice).zc for name in ROM_CODES)
    lanes = lane_count(rows_per_slice)
    return {"index": bits_for(len(entries)), "word": bits_for(zc), "rotation": bits_for(lanes)}


def rom_text(rows_per_slice=None):
    entries, _ = rom_entries(rows_per_slice)
    widths = rom_widths(rows_per_slice)
    index_bits = widths["index"]
    word_bits = widths["word"]
    rotation_bits = widths["rotation"]
    entry_bits = 6 + word_bits + rotation_bits + 1 + 5
    lines = [
        "// Generated by model/schedule_gen.py; do not edit.",
        "`default_nettype none",
        "",
        "module ldpc_sched_rom (",
        f"    input  wire [{index_bits - 1}:0] index,",
        "    output reg  [5:0]  column,",
        f"    output reg  [{word_bits - 1}:0]  word,",
        f"    output reg  [{rotation_bits - 1}:0]  rotation,",
        "    output reg         last,",
        "    output reg  [4:0]  limit",
        ");",
        "",
        "    always @(*) begin",
        "        case (index)",
    ]
    for index, (column, word, rotation, last, limit) in enumerate(entries):
        lines.append(
            f"            {index_bits}'d{index}: {{column, word, rotation, last, limit}} = "
            f"{{6'd{column}, {word_bits}'d{word}, {rotation_bits}'d{rotation}, 1'b{int(last)}, 5'd{limit}}};"
        )
    lines += [
        f"            default: {{column, word, rotation, last, limit}} = {entry_bits}'d0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def package_text(rows_per_slice=None):
    _, bases = rom_entries(rows_per_slice)
    widths = rom_widths(rows_per_slice)
    lines = [
        "// Generated by model/schedule_gen.py; do not edit.",
        "package ldpc_sched_pkg;",
        "",
        f"    localparam int SCHEDULE_LANES = {lane_count(rows_per_slice)};",
        f"    localparam int MAX_DEGREE = {MAX_DEGREE};",
        "",
        f"    localparam int ROM_INDEX_BITS = {widths['index']};",
        f"    localparam int ROM_WORD_BITS = {widths['word']};",
        f"    localparam int ROM_ROTATION_BITS = {widths['rotation']};",
    ]
    for name in ROM_CODES:
        schedule = build_schedule(name, rows_per_slice)
        code = schedule.code
        suffix = name.upper()
        lines += [
            "",
            f"    localparam int EDGE_BASE_{suffix} = {bases[name]};",
            f"    localparam int EDGES_{suffix} = {schedule.edges};",
            f"    localparam int FIRST_EDGES_{suffix} = {len(schedule.layers[0].edges)};",
            f"    localparam int LAYERS_{suffix} = {len(schedule.layers)};",
            f"    localparam int ZC_{suffix} = {schedule.zc};",
            f"    localparam int LANES_{suffix} = {schedule.code_lanes};",
            f"    localparam int INFO_COLUMNS_{suffix} = {code.info_columns};",
            f"    localparam int COLUMNS_{suffix} = {code.columns};",
        ]
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def pair_margin(first, second):
    """Smallest m - k over words read at m in `second` and written at k in `first` (None if none shared)."""
    later = {(edge.column, edge.word): position for position, edge in enumerate(second.edges)}
    margins = [
        later[(edge.column, edge.word)] - position
        for position, edge in enumerate(first.edges)
        if (edge.column, edge.word) in later
    ]
    return min(margins) if margins else None


def describe(schedule, full=True):
    count = len(schedule.layers)
    lines = [
        f"{schedule.code.name}: P {schedule.lanes}, lanes {schedule.code_lanes}, Zc {schedule.zc}, "
        f"layers {count}, edges per iteration {schedule.edges}",
        f"  stall cycles per iteration: {schedule.stall_cycles}",
    ]
    margins = [pair_margin(schedule.layers[index], schedule.layers[(index + 1) % count]) for index in range(count)]
    shared = [index for index in range(count) if margins[index] is not None]
    if shared:
        worst = min(shared, key=lambda index: (margins[index], index))
        lines.append(
            f"  worst pair: layer {worst} -> layer {(worst + 1) % count}, {schedule.stalls[worst]} stall cycles, "
            f"smallest read position minus write position of a shared word {margins[worst]}"
        )
    else:
        lines.append("  worst pair: no consecutive layers share a word")
    if full:
        lines.append(f"  pairs sharing words: {len(shared)} of {count}")
    return lines


def describe_limits(name):
    code = get_code(name)
    degrees = code.column_degrees()
    limits = message_limits(code)
    groups = []
    for degree in sorted(set(degrees)):
        columns = [column for column in range(code.columns) if degrees[column] == degree]
        noun = "column" if len(columns) == 1 else "columns"
        groups.append(f"degree {degree}: {len(columns)} {noun}, limit {limits[columns[0]]}")
    return [f"{name}: " + "; ".join(groups)]


def report_text():
    lines = ["Generated by model/schedule_gen.py; do not edit.", ""]
    lines.append(f"Schedule at P = {LANES} (ROWS_PER_SLICE {ROWS_PER_SLICE}), as in the scheduler ROM")
    for name in ROM_CODES:
        lines += describe(build_schedule(name))
    lines += ["", f"Message limit per block column, floor({COLUMN_MESSAGE_TOTAL} / column degree), as in the ROM"]
    for name in ROM_CODES:
        lines += describe_limits(name)
    for rows in (9, 5):
        lines += ["", f"Schedule at P = {lane_count(rows)} (ROWS_PER_SLICE {rows}), for the record"]
        for name in ROM_CODES:
            lines += describe(build_schedule(name, rows), full=False)
    lines.append("")
    return "\n".join(lines)


def generated_files():
    return {ROM_PATH: rom_text(), PACKAGE_PATH: package_text(), REPORT_PATH: report_text()}


def main():
    parser = argparse.ArgumentParser(description="Generate the layer schedule, the scheduler ROM and the report.")
    parser.add_argument("--check", action="store_true", help="compare the committed files with a fresh generation")
    parser.add_argument("--rows-per-slice", type=int, help="print the stalls at this slice size and write nothing")
    parser.add_argument("--out", help="with --rows-per-slice: write that size's ROM and package into this folder")
    arguments = parser.parse_args()

    if arguments.out is not None:
        if arguments.rows_per_slice is None:
            parser.error("--out needs --rows-per-slice")
        os.makedirs(arguments.out, exist_ok=True)
        outputs = {"ldpc_sched_rom.sv": rom_text(arguments.rows_per_slice),
                   "ldpc_sched_pkg.sv": package_text(arguments.rows_per_slice)}
        for name, text in outputs.items():
            with open(os.path.join(arguments.out, name), "w") as handle:
                handle.write(text)
        return 0

    if arguments.rows_per_slice is not None:
        for name in ROM_CODES:
            print("\n".join(describe(build_schedule(name, arguments.rows_per_slice), full=False)))
        return 0

    files = generated_files()
    if arguments.check:
        stale = []
        for path, text in files.items():
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(os.path.relpath(path, REPOSITORY))
        for path in stale:
            print(f"out of date: {path}")
        return 1 if stale else 0

    for path, text in files.items():
        with open(path, "w") as handle:
            handle.write(text)
    print(files[REPORT_PATH], end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
