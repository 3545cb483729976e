#!/usr/bin/env python3
"""Test vectors of the banks and scheduler testbench, from the reference model."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import schedule_gen  # noqa: E402
import ldpc_model  # noqa: E402
from ldpc_codes import get_code  # noqa: E402

CODE_NUMBERS = {"long": 0, "medium": 1, "short": 2}

# code, K', max_iterations (as written to CONTROL), beta, Eb/N0 in dB, wanted outcome
# Outcomes: "stop" decodes before the limit, "limit" runs to the limit.
MIXED = [
    ("short", 840, 8, 1, 4.0, "stop"),
    ("long", 14400, 2, 1, 2.6, "limit"),
    ("short", 700, 3, 1, 2.0, "limit"),
    ("medium", 5040, 2, 1, 2.0, "limit"),
    ("short", 840, 8, 2, 4.0, "stop"),
    ("medium", 4000, 8, 1, 3.5, "stop"),
    ("long", 12000, 0, 1, 4.5, "stop"),
    ("short", 840, 1, 0, 3.0, "limit"),
    ("long", 14400, 8, 1, 2.0, "limit"),
    ("medium", 5040, 9, 3, 5.0, "stop"),
    ("short", 840, 8, 1, 4.0, "stop"),
]

HAZARD = [
    ("short", 840, 8, 1, 4.0, "stop"),
    ("short", 840, 4, 1, 2.0, "limit"),
    ("short", 600, 8, 1, 3.5, "stop"),
]


def hazard_schedule():
    """Short schedule whose layer 1 starts with the word that layer 0 writes last among the words they share."""
    original = schedule_gen.build_schedule("short")
    layers = list(original.layers)
    first, second = layers[0], layers[1]
    shared = {(edge.column, edge.word) for edge in second.edges}
    late = max((position for position, edge in enumerate(first.edges) if (edge.column, edge.word) in shared))
    key = (first.edges[late].column, first.edges[late].word)
    moved = [edge for edge in second.edges if (edge.column, edge.word) == key]
    rest = [edge for edge in second.edges if (edge.column, edge.word) != key]
    layers[1] = schedule_gen.Layer(second.block_row, second.chunk, tuple(moved + rest))
    keys = [[(edge.column, edge.word) for edge in layer.edges] for layer in layers]
    count = len(layers)
    stalls = tuple(schedule_gen.pair_stall(keys[index], keys[(index + 1) % count]) for index in range(count))
    return schedule_gen.Schedule(original.code, original.lanes, original.code_lanes, original.zc, tuple(layers),
                                 stalls)


def use_schedule(name, schedule):
    """Make the generator and the model use a changed schedule for one code at the planned slice size."""
    original = schedule_gen.build_schedule

    def patched(code_name, rows_per_slice=None):
        if code_name == name and rows_per_slice in (None, schedule_gen.ROWS_PER_SLICE):
            return schedule
        return original(code_name, rows_per_slice)

    schedule_gen.build_schedule = patched


def word_hex(values):
    number = 0
    for lane, value in enumerate(values):
        number |= (int(value) & 0x3F) << (6 * lane)
    return f"{number:090x}"


def image_lines(code, image):
    """Lines "bank offset data" of a posterior image of shape (columns, Zc, lanes)."""
    zc = image.shape[1]
    lines = []
    for column in range(code.columns):
        for word in range(zc):
            offset = (column // 2) * zc + word
            lines.append(f"{column % 2:x} {offset:02x} {word_hex(image[column, word])}")
    return lines


def bit_lines(code, image):
    """Lines "offset data" of the decoded-bit buffer for the information columns, hard decisions by lane."""
    zc = image.shape[1]
    lines = []
    for column in range(code.info_columns):
        for word in range(zc):
            number = 0
            for lane, value in enumerate(image[column, word]):
                number |= int(value < 0) << lane
            lines.append(f"{column * zc + word:02x} {number:015x}")
    return lines


def natural_bits(code, image, k_prime):
    """Information bits 0 to K' - 1 from the hard decisions of a posterior image."""
    zc = image.shape[1]
    bits = np.zeros(k_prime, dtype=np.uint8)
    for index in range(k_prime):
        column, variable = divmod(index, code.z)
        bits[index] = image[column, variable % zc, variable // zc] < 0
    return bits


def find_codeword(name, k_prime, limit, beta, ebn0, outcome, seed):
    """First seed from `seed` on whose decoding has the wanted outcome; returns the stream and the model result."""
    code = get_code(name)
    effective = limit if 1 <= limit <= 8 else 8
    for attempt in range(seed, seed + 400):
        _, codeword = ldpc_model.random_codeword(code, k_prime, seed=attempt)
        llrs = ldpc_model.channel_llrs(code, codeword, k_prime, ebn0_db=ebn0, seed=attempt + 7919)
        result = ldpc_model.decode(code, llrs, k_prime, max_iter=limit, beta=beta, trace=True)
        stopped = result["iterations"] < effective and not result["fail"]
        if (outcome == "stop") == stopped and (outcome == "stop" or result["iterations"] == effective):
            if outcome == "stop" and result["iterations"] < 2:
                continue
            return llrs, result
    raise RuntimeError(f"no {outcome} codeword found for {name} at {ebn0} dB")


def write_vectors(directory, plan, seed):
    """Per codeword: the image the ingest writes, the model's final image and decoded bits, and list.txt."""
    os.makedirs(directory, exist_ok=True)
    listing = [str(len(plan))]
    for index, (name, k_prime, limit, beta, ebn0, outcome) in enumerate(plan):
        code = get_code(name)
        llrs, result = find_codeword(name, k_prime, limit, beta, ebn0, outcome, seed + 1000 * index)
        layout = ldpc_model.layout(code)
        values = np.maximum(np.asarray(llrs, dtype=np.int32), -ldpc_model.LLR_MAX)[None, :]
        start = ldpc_model._posterior_init(layout, values, k_prime, ldpc_model.LLR_MAX)[0]
        start = start.reshape(code.columns, layout.zc, layout.lanes)
        final = result["trace"][-1]["posterior"]
        if not np.array_equal(natural_bits(code, final, k_prime), result["bits"]):
            raise RuntimeError("hard decisions of the final image differ from the model's bits")
        with open(os.path.join(directory, f"cw{index}_init.hex"), "w") as handle:
            handle.write("\n".join(image_lines(code, start)) + "\n")
        with open(os.path.join(directory, f"cw{index}_final.hex"), "w") as handle:
            handle.write("\n".join(image_lines(code, final)) + "\n")
        with open(os.path.join(directory, f"cw{index}_bits.hex"), "w") as handle:
            handle.write("\n".join(bit_lines(code, final)) + "\n")
        listing.append(f"{CODE_NUMBERS[name]} {limit} {beta} {result['iterations']} {int(result['fail'])} "
                       f"{code.columns * layout.zc} {code.info_columns * layout.zc}")
        print(f"codeword {index}: {name} K' {k_prime} limit {limit} beta {beta}: "
              f"{result['iterations']} iterations, fail {int(result['fail'])}")
    with open(os.path.join(directory, "list.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write test vectors for the banks and scheduler testbench.")
    parser.add_argument("directory", help="output folder")
    parser.add_argument("--hazard", action="store_true", help="short code with a read that overtakes a write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    plan = MIXED
    if arguments.hazard:
        schedule = hazard_schedule()
        use_schedule("short", schedule)
        os.makedirs(arguments.directory, exist_ok=True)
        with open(os.path.join(arguments.directory, "ldpc_sched_rom.sv"), "w") as handle:
            handle.write(schedule_gen.rom_text())
        with open(os.path.join(arguments.directory, "ldpc_sched_pkg.sv"), "w") as handle:
            handle.write(schedule_gen.package_text())
        print(f"short schedule with stalls per layer pair {schedule.stalls}")
        plan = HAZARD

    write_vectors(arguments.directory, plan, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
