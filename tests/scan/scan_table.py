#!/usr/bin/env python3
"""Chain table of the decoder from the traced chains of both levels: the scan benches' table, or the chain document."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field


@dataclass
class Segment:
    group: str
    tree: str
    flops: int = 0


@dataclass
class Chain:
    scan_in: str
    scan_out: str
    level: str
    instance: str
    flops: int
    inverted: int
    segments: list = field(default_factory=list)
    lockups: list = field(default_factory=list)


def bit_of(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise ValueError(f"not a scan port: {port}")
    return int(match.group(1))


def read_level(path):
    """Rows of one level's trace: groups, block ports and clocks, chains with their members in order."""
    level = {"source": "", "groups": {}, "block_in": {}, "block_out": {}, "block_clock": {}, "chains": []}
    chains = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                level["source"] = line.split(" from ", 1)[-1].strip()
            elif words[0] == "group":
                level["groups"][words[1]] = words[2] if len(words) > 2 else ""
            elif words[0] == "block_in":
                level["block_in"][(words[1], words[2])] = words[3]
            elif words[0] == "block_out":
                level["block_out"][(words[1], words[2])] = (words[3], int(words[4]))
            elif words[0] == "block_clock":
                level["block_clock"][words[1]] = words[2] if len(words) > 2 else ""
            elif words[0] == "chain":
                chain = {"in": words[1], "out": words[2], "flops": int(words[3]), "inverted": int(words[4]),
                         "members": []}
                chains[words[1]] = chain
                level["chains"].append(chain)
            elif words[0] == "member":
                chains[words[1]]["members"].append(words[2:])
    return level


def build_chains(slice_path, top_path):
    block = read_level(slice_path)
    top = read_level(top_path)
    chains = []

    def add(level_name, instance, chain, scan_in, scan_out, inverted, group_of):
        entry = Chain(scan_in, scan_out, level_name, instance, chain["flops"], inverted)
        for member in chain["members"]:
            kind, name = member[0], member[1]
            if kind == "flop":
                tree = member[2]
                group = group_of(tree)
                if not group:
                    raise ValueError(f"{instance or level_name}: no stagger group for the clock tree {tree}")
                if not entry.segments or entry.segments[-1].tree != tree:
                    entry.segments.append(Segment(group, tree))
                entry.segments[-1].flops += 1
            else:
                entry.lockups.append((name, member[2], len(entry.segments)))
        chains.append(entry)

    for chain in top["chains"]:
        add("ldpc_dec", "", chain, chain["in"], chain["out"], chain["inverted"], lambda tree: top["groups"].get(tree))

    for instance, group in sorted(top["block_clock"].items()):
        for chain in block["chains"]:
            pin_in, pin_out = chain["in"], chain["out"]
            if (instance, pin_in) not in top["block_in"] or (instance, pin_out) not in top["block_out"]:
                raise ValueError(f"{instance}: chain {pin_in} is not wired to the top's scan ports")
            scan_in = top["block_in"][(instance, pin_in)]
            scan_out, inverted = top["block_out"][(instance, pin_out)]
            add("cn_slice", instance, chain, scan_in, scan_out, chain["inverted"] ^ inverted, lambda tree: group)

    chains.sort(key=lambda entry: bit_of(entry.scan_in))
    return chains, block["source"], top["source"]


def write_bench(chains, out):
    for chain in chains:
        groups = {segment.group for segment in chain.segments}
        if len(groups) != 1:
            raise ValueError(f"chain {chain.scan_in} crosses stagger groups {sorted(groups)}")
        out.write(f"{bit_of(chain.scan_in)} {bit_of(chain.scan_out)} {chain.flops} {groups.pop()[1:]} "
                  f"{chain.inverted}\n")

# Stagger of the shift clocks as the RTL makes it; the shift bench holds the netlist to every figure here
TCK_PERIOD_NS = 50
START_EDGES = 7
GROUP_USERS = {"g0": "top (core and host clock trees)", "g1": "u_slice0", "g2": "u_slice1", "g3": "u_slice2",
               "g4": "u_slice3"}


def table(out, header, rows):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.write(f"   {'* -' if index == 0 else '  -'} {cell}\n".rstrip() + "\n")
    out.write("\n")


def segment_text(chain):
    parts = []
    for index, segment in enumerate(chain.segments):
        for name, gate, position in chain.lockups:
            if position == index and index > 0:
                parts.append(f"lockup {name}")
        tree = f" ({segment.tree})" if chain.level == "ldpc_dec" else ""
        parts.append(f"{segment.group}{tree} {segment.flops}")
    return ", ".join(parts)


def lockup_count(count):
    words = {0: "No lockup latch", 1: "One lockup latch"}
    return words.get(count, f"{count} lockup latches")


def write_doc(chains, slice_source, top_source, out):
    stage = os.path.splitext(os.path.basename(top_source))[0]
    out.write(".. Generated by tests/scan/scan_table.py (make scan-doc) from the scan chains traced in the layout; "
              "do not edit.\n\n")
    out.write("Scan chains and shift stagger\n=============================\n\n")
    total = sum(chain.flops for chain in chains)
    lockups = sum(len(chain.lockups) for chain in chains)
    out.write(f"The decoder has {len(chains)} scan chains with {total:,} scan flops in all: three in each slice and "
              f"eight in the top level. The chains were traced from scan input to scan output through the layout "
              f"database of each level ({stage}), so lengths and groups are those of the stitched design. Shift mode "
              f"is test_mode = 1 and scan_en = 1. Every flop shifts on the clock of its group, and a chain never "
              f"leaves its group. {lockup_count(lockups)} (sg13g2_dllrq_1, transparent while the launching clock is "
              f"low) {'joins' if lockups == 1 else 'join'} the two clock trees of group 0 where a top chain passes "
              f"from one to the other.\n\n")

    out.write("Chains\n------\n\n")
    out.write("Lengths count scan flops, which is the number of shift cycles from scan input to scan output. "
              "Segments are listed from the scan input.\n\n")
    rows = []
    for chain in chains:
        where = chain.instance if chain.instance else "top"
        rows.append([chain.scan_in, chain.scan_out, where, f"{chain.flops}",
                     segment_text(chain) + (", inverted" if chain.inverted else "")])
    table(out, ["scan input", "scan output", "level", "length", "segments (group, flops)"], rows)

    if lockups:
        out.write("Lockup latches\n--------------\n\n")
        rows = []
        for chain in chains:
            for name, gate, position in chain.lockups:
                before = chain.segments[position - 1]
                after = chain.segments[position]
                rows.append([name, chain.scan_in, f"{before.group} ({before.tree}) to {after.group} ({after.tree})",
                             f"{gate} (launching clock)"])
        table(out, ["instance", "chain", "between", "gate"], rows)

    out.write("Shift clocks\n------------\n\n")
    out.write(f"In shift the stagger sequencer makes the five group clocks from tck ({TCK_PERIOD_NS} ns). Each has a "
              f"period of three tck periods ({3 * TCK_PERIOD_NS} ns) and is high for {TCK_PERIOD_NS} ns, and their "
              f"rising edges follow {TCK_PERIOD_NS // 2} ns apart in the order g0 to g4. Groups 0, 2 and 4 are "
              f"launched by rising edges of tck and groups 1 and 3 by falling edges. Numbering the edges of tck "
              f"from 1 at the rising edge on which g0 rises, group k rises on edge k + 1, falls on edge k + 3 "
              f"and rises again on edge k + 7. Each clock is defined on the output X of its stagger buffer.\n\n")
    rows = []
    for group in range(5):
        edge = "rising" if group % 2 == 0 else "falling"
        rise = group * TCK_PERIOD_NS // 2
        rows.append([f"g{group}", GROUP_USERS[f"g{group}"], f"u_clock/u_stagger/u_shift_buf{group}/u_cell",
                     edge, f"{rise}", f"{rise + TCK_PERIOD_NS}"])
    table(out, ["group", "flops", "clock point", "tck edge", "rises (ns)", "falls (ns)"], rows)
    out.write("Times are from the rise of g0 and repeat every 150 ns.\n\n")

    out.write("A tester drives each scan input within 25 ns after the rise of its chain's group clock and samples "
              "each scan output in the 25 ns before the next rise, as the shift constraints assume.\n\n")

    out.write("Start and stop\n--------------\n\n")
    out.write(f"A stopped sequencer holds every group clock low, which is phase 0. scan_en is synchronized to the "
              f"rising edge of tck. When scan_en rises at least 15 ns before a rising edge of tck, g0 first rises on "
              f"the {START_EDGES}th rising edge of tck after it, provided that clk_core and hclk run, because the "
              f"capture controllers must first hand the group clock muxes to the shift clocks.\n\n")
    out.write("When scan_en falls, the sequencer goes on for the two or three rising edges of tck that its "
              "synchronizers take, and then stops at phase 0. scan_en must fall after the last rise of g4 and before "
              "the next rise of g0. Because the flops see scan_en directly, the shift clock edges that follow are "
              "captures: every group takes one more rising edge with scan_en low, and g4 takes it or not depending "
              "on the phase of scan_en against tck and hclk. The capture controllers then give two pulses of "
              "clk_core and hclk, so a capture has three edges in groups 0 to 3 and two or three in group 4. "
              "This departs from the two-pulse rule of the specification and is an open item of the design.\n\n")
    out.write("The SRAM macros are clocked in shift and capture, and their enables come from scan flops, so the "
              "shift writes them. The read registers of the SRAM wrappers therefore capture memory contents that "
              "a pattern generator must treat as unknown.\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["bench", "doc"])
    parser.add_argument("slice_table")
    parser.add_argument("top_table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        chains, slice_source, top_source = build_chains(args.slice_table, args.top_table)
    except (ValueError, KeyError) as error:
        sys.exit(f"scan table: {error}")
    if len(chains) != 20:
        sys.exit(f"scan table: {len(chains)} chains, 20 expected")
    with open(args.output, "w") as out:
        if args.kind == "bench":
            write_bench(chains, out)
        else:
            write_doc(chains, slice_source, top_source, out)


if __name__ == "__main__":
    main()
