#!/usr/bin/env python3
"""Port vectors for the check-node slice unit test, with expected outputs from the slice golden."""

import argparse
import os
import random

import slice_golden as golden

ROWS = golden.ROWS
MAX_DEGREE = 34
SIGN_DEPTH = 1024
BIST_WAIT = 6000


class Timeline:
    """Per-cycle port values; cycle k is sampled by the slice at its k-th clock edge after reset."""

    def __init__(self):
        self.ctl = {}
        self.post = {}
        self.squash = set()
        self.bist_start = set()
        self.writes = {}
        self.stats = {}
        self.bist_checks = {}
        self.clipped_reads = 0
        self.clipped_writes = 0
        self.end = 0

    def mark(self, cycle):
        self.end = max(self.end, cycle + 1)

    def add_slot(self, cycle, fields, posterior):
        assert cycle not in self.ctl and cycle not in self.squash, f"slot collision at {cycle}"
        assert cycle + 2 not in self.post
        self.ctl[cycle] = fields
        self.post[cycle + 2] = posterior
        self.mark(cycle + 2)

    def add_write(self, cycle, word):
        assert cycle not in self.writes, f"write collision at {cycle}"
        self.writes[cycle] = word
        self.mark(cycle)

    def add_stat(self, cycle, unsat, changed):
        assert cycle not in self.stats and cycle not in self.writes
        self.stats[cycle] = (unsat, changed)
        self.mark(cycle)


def random_posteriors(rng, mode, count):
    words = []
    for _ in range(count):
        if mode == "strong":
            word = [rng.choice((-1, 1)) * rng.randint(18, 31) for _ in range(ROWS)]
        elif mode == "weak":
            word = [rng.randint(-6, 6) for _ in range(ROWS)]
        elif mode == "extreme":
            word = [rng.choice((-31, 31, rng.randint(-3, 3))) for _ in range(ROWS)]
        else:
            word = [rng.randint(-31, 31) for _ in range(ROWS)]
        words.append(word)
    return words


def balance_parity(rng, posteriors, mask):
    """Even hard-decision parity on the rows in use and odd parity on masked rows, by flipping one sign a row."""
    for lane in range(ROWS):
        parity = sum(int(word[lane] < 0) for word in posteriors) % 2
        if parity != int(not mask[lane]):
            word = rng.choice(posteriors)
            word[lane] = -word[lane] if word[lane] != 0 else -1


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.timeline = Timeline()
        self.memories = golden.SliceMemories()
        self.cycle = 4
        self.last_read = None
        self.last_degree = None
        self.last_write_end = -1

    def next_first_read(self, degree, extra):
        """Earliest post_in edge of a layer's first slot after the previous layer's last one."""
        if self.last_read is None:
            return self.cycle + 2
        gap = max(8, 2 * (self.last_degree - degree) + 2) + extra
        return max(self.last_read + gap, self.cycle + 2)

    def gap_extra(self):
        return 0 if self.rng.random() < 0.6 else self.rng.randint(1, 12)

    def layer(self, code, layer, iteration, stop_after=None, squash_delay=None):
        """Issue one layer; stop_after drops the slots from that index on and squashes at the next free cycle."""
        rng = self.rng
        degree = code["degrees"][layer]
        edges = code["edges"][layer]
        limits = code["limits"][layer]
        mode = rng.choice(("uniform", "uniform", "strong", "weak", "extreme"))
        posteriors = random_posteriors(rng, mode, degree)
        mask = code["mask"]
        first_iteration = iteration == 1
        if rng.random() < 0.3:
            balance_parity(rng, posteriors, mask)

        first_read = self.next_first_read(degree, self.gap_extra())
        if squash_delay is not None:
            # the squash must also come after the last write of the layer before
            first_read = max(first_read, self.last_write_end + 3 - squash_delay - 2 * (degree - 1))
        slot_cycle = first_read - 2
        issued = degree if stop_after is None else stop_after
        cycles = []
        for slot in range(issued):
            fields = {
                "layer": layer,
                "next_layer": (layer + 1) % len(code["degrees"]),
                "edge": edges[slot],
                "slot": slot,
                "first": int(slot == 0),
                "last": int(slot == degree - 1),
                "first_iteration": int(first_iteration),
                "mask": mask,
                "beta": code["beta"],
                "limit": limits[slot],
            }
            word = [value if mask[lane] or not code["masked_x"] else None
                    for lane, value in enumerate(posteriors[slot])]
            self.timeline.add_slot(slot_cycle, fields, word)
            cycles.append(slot_cycle)
            if slot < issued - 1:
                slot_cycle += 2 if rng.random() < 0.85 else rng.choice((4, 6))

        if stop_after is not None or squash_delay is not None:
            # a squash comes in a cycle of its own, after the last write of the layer before
            squash = max(cycles[-1] + (squash_delay if squash_delay is not None else 1), self.last_write_end + 1)
            while squash in self.timeline.ctl:
                squash += 1
            if squash_delay is not None:
                assert squash == cycles[-1] + squash_delay, "squash would come after the first write"
            self.timeline.squash.add(squash)
            self.timeline.mark(squash)
            self.cycle = squash + 1 + rng.randint(0, 3)
            self.last_read = None
            self.last_degree = None
            return

        result = golden.run_layer(self.memories, layer, edges, limits, posteriors, mask, code["beta"],
                                  first_iteration)
        golden.commit_layer(self.memories, layer, edges, result)
        self.timeline.clipped_reads += result.clipped_reads
        self.timeline.clipped_writes += result.clipped_writes
        last_read = cycles[-1] + 2
        assert last_read + 2 > self.last_write_end, "write streams meet"
        for slot, word in enumerate(result.writes):
            self.timeline.add_write(last_read + 2 + 2 * slot, word)
        self.timeline.add_stat(last_read + 2 * degree + 1, result.unsat, result.changed)
        self.last_write_end = last_read + 2 * degree
        self.last_read = last_read
        self.last_degree = degree
        self.cycle = cycles[-1] + 2

    def codeword(self, code, iterations):
        for iteration in range(1, iterations + 1):
            for layer in range(len(code["degrees"])):
                self.layer(code, layer, iteration)

    def make_code(self, degrees, mask, beta, masked_x=False, limits=golden.LIMITS):
        """Each edge keeps one message limit, drawn from limits, in every iteration, as a block column does."""
        total = sum(degrees)
        addresses = self.rng.sample(range(SIGN_DEPTH), total)
        edges = []
        edge_limits = []
        for degree in degrees:
            edges.append(addresses[:degree])
            addresses = addresses[degree:]
            edge_limits.append([self.rng.choice(limits) for _ in range(degree)])
        return {"degrees": degrees, "edges": edges, "limits": edge_limits, "mask": mask, "beta": beta,
                "masked_x": masked_x}

    def bist(self):
        start = max(self.cycle, self.last_write_end + 2 * MAX_DEGREE + 4)
        self.timeline.bist_start.add(start)
        self.timeline.bist_checks[start + 2] = 0
        self.timeline.bist_checks[start + BIST_WAIT] = 1
        self.timeline.mark(start + BIST_WAIT)
        self.cycle = start + BIST_WAIT + 2
        self.last_read = None
        self.last_degree = None


def datapath_scenario(seed):
    scenario = Scenario(seed)
    rng = scenario.rng
    full = [1] * ROWS

    # long-like code: 30 layers, a short last layer ahead of a long first one for a squash inside the layer
    degrees = [rng.randint(15, 34) for _ in range(30)]
    degrees[0] = 34
    degrees[29] = 15
    code_a = scenario.make_code(degrees, full, 1)
    scenario.codeword(code_a, 2)
    scenario.layer(code_a, 0, 3, stop_after=13)

    # short-like code: lanes 11 to 14 masked and undriven; the squash lands after the layer's last read
    code_b = scenario.make_code([15, 16, 16, 16, 16], [1] * 11 + [0] * 4, 2, masked_x=True)
    scenario.codeword(code_b, 3)
    scenario.layer(code_b, 0, 4, squash_delay=3)

    # medium-like code with a scattered mask
    mask_c = [int(rng.random() < 0.8) for _ in range(ROWS)]
    mask_c[0] = 1
    code_c = scenario.make_code([rng.choice((26, 27)) for _ in range(15)], mask_c, 0)
    scenario.codeword(code_c, 2)

    # squash right after a layer's last read, the earliest case; limits of 6 and 7 only, so the clip bites often
    code_d = scenario.make_code([rng.randint(15, 34) for _ in range(6)], full, 3, limits=(6, 7))
    scenario.codeword(code_d, 3)
    scenario.layer(code_d, 0, 4, squash_delay=1)

    # memory test, then a codeword on the cleared memories
    scenario.bist()
    code_e = scenario.make_code([rng.randint(15, 34) for _ in range(5)], full, 1)
    scenario.codeword(code_e, 2)
    return scenario.timeline


def hex_field(value, nibbles):
    if value is None:
        return "x" * nibbles
    return format(value, f"0{nibbles}x")


def pack_word(word):
    if any(value is None for value in word):
        text = ""
        for lane in reversed(range(ROWS)):
            text += "x" * 6 if word[lane] is None else format(word[lane] & 0x3F, "06b")
        return text
    value = 0
    for lane, item in enumerate(word):
        value |= (item & 0x3F) << (6 * lane)
    return format(value, "090b")


def binary_to_hex(bits, nibbles):
    """Binary string, MSB first, with x for unknown bits, padded to whole nibbles."""
    bits = bits.rjust(4 * nibbles, "0")
    text = ""
    for index in range(0, len(bits), 4):
        group = bits[index:index + 4]
        text += "x" if "x" in group else format(int(group, 2), "x")
    return text


def write_vectors(timeline, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "ctl.hex"), "w") as ctl_file, \
            open(os.path.join(out, "post.bin"), "w") as post_file, \
            open(os.path.join(out, "expect.hex"), "w") as expect_file:
        for cycle in range(timeline.end):
            fields = timeline.ctl.get(cycle)
            posterior = timeline.post.get(cycle)
            flags = (int(cycle in timeline.bist_start) << 3) | (int(cycle in timeline.squash) << 2) \
                | (int(fields is not None) << 1) | int(posterior is not None)
            if fields is None:
                ctl_file.write(format(flags, "x") + "x" * 17 + "\n")
            else:
                mask = sum(bit << lane for lane, bit in enumerate(fields["mask"]))
                control = (fields["first"] << 2) | (fields["last"] << 1) | fields["first_iteration"]
                ctl_file.write(format(flags, "x") + hex_field(fields["layer"], 2) + hex_field(fields["next_layer"], 2)
                               + hex_field(fields["edge"], 3) + hex_field(fields["slot"], 2) + format(control, "x")
                               + hex_field(mask, 4) + format(fields["beta"], "x") + hex_field(fields["limit"], 2)
                               + "\n")
            post_file.write(("x" * 6 * ROWS if posterior is None else pack_word(posterior)) + "\n")

            write = timeline.writes.get(cycle)
            stat = timeline.stats.get(cycle)
            flags = int(write is not None)
            if stat is not None:
                flags |= 0x8 | (int(stat[0]) << 2) | (int(stat[1]) << 1)
            check = timeline.bist_checks.get(cycle)
            bist = 0 if check is None else 0x8 | (check << 2)
            data = binary_to_hex(pack_word(write), 23) if write is not None else "0" * 23
            expect_file.write(format(flags, "x") + format(bist, "x") + data + "\n")
    with open(os.path.join(out, "length.txt"), "w") as length_file:
        length_file.write(f"{timeline.end}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for ctl.hex, post.bin, expect.hex and length.txt")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    timeline = datapath_scenario(args.seed)
    write_vectors(timeline, args.out)
    print(f"{timeline.end} cycles, {len(timeline.ctl)} read slots, {len(timeline.writes)} writes, "
          f"{len(timeline.stats)} layer stats, {len(timeline.squash)} squashes, "
          f"{timeline.clipped_reads} old and {timeline.clipped_writes} new messages clipped")


if __name__ == "__main__":
    main()
