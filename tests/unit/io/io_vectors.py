#!/usr/bin/env python3
"""Stimulus and expected results for the ingest and release testbench (tb_io.sv).

The bursts, their codewords and the error cases of the interface description are drawn from a seed. The lookup rules
(open bursts first, then the next descriptor, at most four open) are replayed here to decide which codewords are
decoded. For each of them we write the half image that the ingest must leave in the banks and the output beats that
the release must send when the decoder's hard decisions are the signs of the stored LLRs.
"""

import argparse
import os
import random

CODES = {
    # code: (Z, Zc, K, N)
    0: (360, 6, 14400, 16200),
    1: (180, 3, 5040, 5940),
    2: (56, 1, 840, 1120),
}
LANES = 60
BURSTS_OPEN = 4


def clamp(value):
    return -31 if value == -32 else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def descriptor(tag, code, count, info_length, last_info_length):
    return tag | code << 8 | count << 10 | info_length << 20 | last_info_length << 34


class Writer:
    def __init__(self):
        self.descriptors = []
        self.beats = []
        self.images = []
        self.records = []
        self.out_beats = []
        self.errors = {"tag": 0, "open": 0, "length": 0, "descriptor": 0}

    def add_beats(self, tag, llrs, rng):
        """Beats of a codeword: llrs in stream order, llr_last on the final beat, random LLRs after the end."""
        count = (len(llrs) + 7) // 8
        for beat in range(count):
            values = llrs[8 * beat:8 * beat + 8]
            values = values + [rng.randint(-32, 31) for _ in range(8 - len(values))]
            data = 0
            for i, value in enumerate(values):
                data |= to_field(value, 6) << (6 * i)
            self.beats.append((int(beat == count - 1), tag, data))


def codeword(writer, rng, tag, code, k_prime, burst_last, length_case, decoded_index):
    """Beats, half image, record and output beats of one decoded codeword."""
    z, zc, k, n = CODES[code]
    parity = n - k
    stream = [rng.choice([-32, -31, -1, 0, 1, 31]) if rng.random() < 0.1 else rng.randint(-32, 31)
              for _ in range(k_prime + parity)]
    expected_beats = (len(stream) + 7) // 8

    received = list(stream)
    if length_case == "short":
        # llr_last arrives early; the missing LLRs are taken as 0
        sent = rng.randint(1, expected_beats - 1)
        writer.add_beats(tag, stream[:8 * sent], rng)
        received = stream[:8 * sent] + [0] * (len(stream) - 8 * sent)
        writer.errors["length"] += 1
    elif length_case == "long":
        # no llr_last on the expected last beat; the beats after it up to llr_last are dropped
        extra = rng.randint(1, 3)
        tail = [rng.randint(-32, 31) for _ in range(8 * extra)]
        padded = stream + [rng.randint(-32, 31) for _ in range(8 * expected_beats - len(stream))]
        writer.add_beats(tag, padded + tail, rng)
        writer.errors["length"] += 1
    else:
        writer.add_beats(tag, stream, rng)

    received = [clamp(value) for value in received]
    natural = received[:k_prime] + [31] * (k - k_prime) + received[k_prime:]
    lanes_used = z // zc
    for column in range(n // z):
        for word in range(zc):
            image = 0
            for lane in range(lanes_used):
                image |= to_field(natural[column * z + lane * zc + word], 6) << (6 * lane)
            writer.images.append(image)

    fail = int(decoded_index % 3 == 1)
    iterations = decoded_index % 8 + 1
    writer.records.append(code | k_prime << 2 | fail << 16 | iterations << 17)
    status = fail | iterations << 1 | int(burst_last) << 5 | code << 6
    bits = [int(value < 0) for value in natural[:k_prime]]
    beats = (k_prime + 63) // 64
    for beat in range(beats):
        data = 0
        for i, bit in enumerate(bits[64 * beat:64 * beat + 64]):
            data |= bit << i
        writer.out_beats.append(data | int(beat == beats - 1) << 64 | tag << 65 | status << 73)


def dropped(writer, rng, tag):
    """A codeword that the ingest must drop: a few beats under the tag, the last with llr_last."""
    llrs = [rng.randint(-32, 31) for _ in range(8 * rng.randint(1, 6))]
    writer.add_beats(tag, llrs, rng)


def build(seed, codewords_target, codes, error_rate=0.04, open_rate=0.45):
    """Bursts, descriptors and codewords of one run, with the expected results."""
    rng = random.Random(seed)
    writer = Writer()

    # Bursts in descriptor order
    bursts = []
    used_tags = set()
    tag_pool = list(range(1, 250))
    rng.shuffle(tag_pool)
    while sum(len(b["lengths"]) for b in bursts) < codewords_target:
        code = rng.choice(codes)
        z, zc, k, n = CODES[code]
        count = rng.choice([1, 1, 2, 3, 4])
        choices = [1, k, rng.randint(1, k), rng.randint(1, k), 8 * rng.randint(1, k // 8), z * rng.randint(1, k // z),
                   rng.randint(1, 64), k - rng.randint(0, 7)]
        info_length = rng.choice(choices)
        last_info_length = rng.choice(choices)
        tag = tag_pool.pop()
        used_tags.add(tag)
        lengths = [info_length] * (count - 1) + [last_info_length]
        bursts.append({"tag": tag, "code": code, "count": count, "info": info_length, "last": last_info_length,
                       "lengths": lengths})

    # Descriptor stream with invalid descriptors in between
    for burst in bursts:
        if rng.random() < 0.15:
            bad = rng.choice(["code", "count", "zero", "above"])
            z, zc, k, n = CODES[burst["code"]]
            if bad == "code":
                writer.descriptors.append(descriptor(burst["tag"], 3, 1, 1, 1))
            elif bad == "count":
                writer.descriptors.append(descriptor(burst["tag"], burst["code"], 0, 1, 1))
            elif bad == "zero":
                writer.descriptors.append(descriptor(burst["tag"], burst["code"], 1, 0, 1) if rng.random() < 0.5 else
                                          descriptor(burst["tag"], burst["code"], 1, 1, 0))
            else:
                writer.descriptors.append(descriptor(burst["tag"], burst["code"], 1, k + rng.randint(1, 100), 1))
            writer.errors["descriptor"] += 1
        reserved = rng.getrandbits(16) << 48
        writer.descriptors.append(descriptor(burst["tag"], burst["code"], burst["count"], burst["info"],
                                             burst["last"]) | reserved)

    # Codeword order: interleave the open bursts, open the next one now and then, add error cases
    open_bursts = []
    next_burst = 0
    decoded = 0
    unused_tags = [tag for tag in range(1, 256) if tag not in used_tags]
    while next_burst < len(bursts) or open_bursts:
        roll = rng.random()
        if roll < error_rate and next_burst < len(bursts):
            # tag of no open burst and not the next descriptor; a later descriptor must exist, or the lookup waits
            dropped(writer, rng, rng.choice(unused_tags))
            writer.errors["tag"] += 1
            continue
        if roll < 2.5 * error_rate and next_burst < len(bursts) and len(open_bursts) == BURSTS_OPEN:
            # the next burst would be a fifth one
            dropped(writer, rng, bursts[next_burst]["tag"])
            writer.errors["open"] += 1
            continue
        if next_burst < len(bursts) and len(open_bursts) < BURSTS_OPEN and (not open_bursts or rng.random() < open_rate):
            # a burst opens with its first codeword
            entry = {"burst": bursts[next_burst], "done": 0}
            next_burst += 1
            open_bursts.append(entry)
        elif open_bursts:
            entry = rng.choice(open_bursts)
        else:
            continue
        burst = entry["burst"]
        k_prime = burst["lengths"][entry["done"]]
        entry["done"] += 1
        last = entry["done"] == burst["count"]
        if last:
            open_bursts.remove(entry)
        case = rng.choices(["normal", "short", "long"], [0.9, 0.05, 0.05])[0]
        codeword(writer, rng, burst["tag"], burst["code"], k_prime, last, case, decoded)
        decoded += 1
    return writer


def write_files(writer, folder):
    os.makedirs(folder, exist_ok=True)

    def dump(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    dump("desc.hex", writer.descriptors, 16)
    dump("beats.hex", [last << 56 | tag << 48 | data for last, tag, data in writer.beats], 15)
    dump("images.hex", writer.images, 90)
    dump("records.hex", writer.records, 6)
    dump("out.hex", writer.out_beats, 21)
    counts = [len(writer.descriptors), len(writer.beats), len(writer.images), len(writer.records),
              len(writer.out_beats), writer.errors["tag"], writer.errors["open"], writer.errors["length"],
              writer.errors["descriptor"]]
    dump("counts.hex", counts, 8)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=24)
    parser.add_argument("--codes", default="0,1,2", help="comma-separated code numbers to draw from")
    parser.add_argument("--error-rate", type=float, default=0.04, help="chance of a TAG case per codeword")
    parser.add_argument("--open-rate", type=float, default=0.45, help="chance of opening the next burst")
    args = parser.parse_args()
    writer = build(args.seed, args.codewords, [int(code) for code in args.codes.split(",")], args.error_rate,
                   args.open_rate)
    counts = write_files(writer, args.folder)
    names = ["descriptors", "beats", "image words", "codewords", "output beats", "TAG", "OPEN", "LENGTH",
             "DESCRIPTOR"]
    print(", ".join(f"{name} {value}" for name, value in zip(names, counts)))


if __name__ == "__main__":
    main()
