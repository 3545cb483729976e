#!/usr/bin/env python3
"""Chain file of the decoder from the traced chains of both levels, and what is made from it: the scan bench's flop
probes and the chain tables of the chain document."""

import argparse
import difflib
import re
import sys
from dataclasses import dataclass, field

CHAINS = 20
MAX_BITS = 4096
SLICE_GROUPS = {"u_slice0": 1, "u_slice1": 2, "u_slice2": 3, "u_slice3": 4}
DOC_BEGIN = ".. begin generated chain tables"
DOC_END = ".. end generated chain tables"


@dataclass
class Element:
    kind: str
    name: str
    tree: str
    position: int
    inversion: int


@dataclass
class Chain:
    scan_in: int
    scan_out: int
    group: int
    block: str
    elements: list = field(default_factory=list)

    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    def lockups(self):
        return [element for element in self.elements if element.kind == "lockup"]


def bit_of(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise ValueError(f"not a scan port: {port}")
    return int(match.group(1))


# Traced tables of the two levels (tests/scan/chains.tcl)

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


def group_number(name):
    match = re.fullmatch(r"g([0-4])", name or "")
    if not match:
        raise ValueError(f"no stagger group: {name!r}")
    return int(match.group(1))


def trace_chains(slice_path, top_path):
    block = read_level(slice_path)
    top = read_level(top_path)
    chains = []

    def add(chain, scan_in, scan_out, group, block_name, tree_group, out_inversion):
        entry = Chain(bit_of(scan_in), bit_of(scan_out), group, block_name)
        count = 0
        tree = ""
        for member in chain["members"]:
            kind, name, detail, inversion = member[0], member[1], member[2], int(member[3])
            if kind == "flop":
                count += 1
                tree = detail
                if tree_group(tree) != group:
                    raise ValueError(f"chain {scan_in}: {name} shifts on {tree_group(tree)}, not g{group}")
                entry.elements.append(Element("flop", name, tree, count, inversion))
            else:
                entry.elements.append(Element("lockup", name, tree, count, inversion))
        if count != chain["flops"]:
            raise ValueError(f"chain {scan_in}: {count} members, {chain['flops']} flops in its header")
        entry.elements.append(Element("port", scan_out, "-", count, out_inversion))
        chains.append(entry)

    for chain in top["chains"]:
        trees = {member[2] for member in chain["members"] if member[0] == "flop"}
        groups = {group_number(top["groups"].get(tree)) for tree in trees}
        if len(groups) != 1:
            raise ValueError(f"chain {chain['in']} crosses stagger groups {sorted(groups)}")
        group = groups.pop()
        add(chain, chain["in"], chain["out"], group, "-", lambda tree: group_number(top["groups"].get(tree)),
            chain["inverted"])

    for instance, group_name in sorted(top["block_clock"].items()):
        group = group_number(group_name)
        if SLICE_GROUPS.get(instance) != group:
            raise ValueError(f"{instance} shifts on {group_name}")
        for chain in block["chains"]:
            pin_in, pin_out = chain["in"], chain["out"]
            if (instance, pin_in) not in top["block_in"] or (instance, pin_out) not in top["block_out"]:
                raise ValueError(f"{instance}: chain {pin_in} is not wired to the top's scan ports")
            scan_in = top["block_in"][(instance, pin_in)]
            scan_out, inverted = top["block_out"][(instance, pin_out)]
            add(chain, scan_in, scan_out, group, instance, lambda tree: group, chain["inverted"] ^ inverted)

    chains.sort(key=lambda entry: entry.scan_in)
    return chains, [top["source"], block["source"]]


# Chain file: one line a flop, lockup latch and scan output, in shift order from each scan input

def write_chain_file(chains, sources, out):
    out.write("# Scan chains of ldpc_dec, one line a chain element in shift order, written by tests/scan/scan_table.py\n")
    out.write(f"# from the chains traced in {' and '.join(sources)}\n")
    out.write("# scan_in scan_out group block tree position kind inversion name\n")
    for chain in chains:
        for element in chain.elements:
            out.write(f"{chain.scan_in} {chain.scan_out} {chain.group} {chain.block} {element.tree} "
                      f"{element.position} {element.kind} {element.inversion} {element.name}\n")


def read_chain_file(path):
    chains = {}
    sources = ""
    with open(path) as rows:
        for number, row in enumerate(rows, 1):
            if row.startswith("# from "):
                sources = row[len("# from the chains traced in "):].strip()
            if row.startswith("#") or not row.strip():
                continue
            words = row.split()
            if len(words) != 9:
                raise ValueError(f"{path}:{number}: {len(words)} fields, 9 expected")
            scan_in, scan_out, group = int(words[0]), int(words[1]), int(words[2])
            chain = chains.setdefault(scan_in, Chain(scan_in, scan_out, group, words[3]))
            if (chain.scan_out, chain.group, chain.block) != (scan_out, group, words[3]):
                raise ValueError(f"{path}:{number}: chain {scan_in} changes its port, group or block")
            chain.elements.append(Element(words[6], words[8], words[4], int(words[5]), int(words[7])))
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    for chain in chains.values():
        positions = [element.position for element in chain.flops()]
        if positions != list(range(1, len(positions) + 1)):
            raise ValueError(f"{path}: chain {chain.scan_in} has its flops out of order")
        if chain.elements[-1].kind != "port" or [e.kind for e in chain.elements].count("port") != 1:
            raise ValueError(f"{path}: chain {chain.scan_in} does not end on one scan output")
        if len(positions) >= MAX_BITS:
            raise ValueError(f"{path}: chain {chain.scan_in} has {len(positions)} flops")
    return [chains[bit] for bit in range(CHAINS)], sources


# Flop probes for the shift bench: the output of every chain flop by its netlist name

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_probes(chains, path, out):
    out.write(f"// Generated by tests/scan/scan_table.py from {path}; do not edit.\n")
    out.write("// Output of each chain flop, indexed by its position from the scan input less one\n")
    out.write("module scan_chain_probes;\n")
    out.write(f"    wire [{MAX_BITS - 1}:0] q [{CHAINS}];\n")
    for chain in chains:
        scope = "scan_tb.dut" if chain.block == "-" else f"scan_tb.dut.{chain.block}"
        for flop in chain.flops():
            out.write(f"    assign q[{chain.scan_in}][{flop.position - 1}] = {scope}.{escaped(flop.name)}.Q;\n")
    out.write("endmodule\n")


# A wrong copy of the chain file for the check that the shift bench finds the damage: a run of flops of the first
# top chain in reverse order, and every end latch left out

def write_damaged(path, out, first=100, count=32):
    rows = open(path).read().splitlines(True)
    chain = None
    picked = []
    for index, row in enumerate(rows):
        words = row.split()
        if row.startswith("#") or len(words) != 9 or words[6] != "flop" or words[3] != "-":
            continue
        chain = chain or words[0]
        if words[0] == chain and first <= int(words[5]) < first + count:
            picked.append(index)
    if len(picked) != count:
        raise ValueError(f"{path}: chain {chain} has no flops {first} to {first + count - 1}")
    names = [rows[index].split()[8] for index in picked]
    for index, name in zip(picked, reversed(names)):
        words = rows[index].split()
        rows[index] = " ".join(words[:8] + [name]) + "\n"
    for row in rows:
        words = row.split()
        if len(words) == 9 and words[6] == "lockup" and words[8].startswith("scan_lockup_end_"):
            continue
        out.write(row)


# Chain tables of the chain document

def literal(text):
    return f"``{text}``"


def full_name(chain, name):
    return name if chain.block == "-" else f"{chain.block}/{name}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def lockup_kind(chain, lockup):
    if lockup.position == len(chain.flops()):
        return "chain end"
    after = chain.flops()[lockup.position]
    return f"{lockup.tree} tree to {after.tree} tree"


def doc_tables(chains):
    lines = [DOC_BEGIN, "", ".. Written by tests/scan/scan_table.py (make scan-doc) from the chain file. make scan-shift "
                            "fails where they differ.", ""]
    lines += ["Chains", "------", "",
              "Lengths count scan flops, which is the number of shift cycles from scan input to scan output. The first "
              "flop takes the scan input, and the last flop drives the scan output, through the end latch where the "
              "chain has one. The three chains of every slice are the same, under the slice's instance name.", ""]
    rows = []
    for chain in chains:
        flops = chain.flops()
        trees = sorted({flop.tree for flop in flops})
        level = "top" if chain.block == "-" else chain.block
        lockups = ", ".join(literal(lockup.name) for lockup in chain.lockups()) or "none"
        inverted = " (inverted)" if chain.elements[-1].inversion else ""
        rows.append([f"scan_in[{chain.scan_in}]", f"scan_out[{chain.scan_out}]{inverted}",
                     f"g{chain.group}, shift_clk_g{chain.group}", f"{level} ({', '.join(trees)})", f"{len(flops)}",
                     literal(full_name(chain, flops[0].name)), literal(full_name(chain, flops[-1].name)), lockups])
    lines += table(["scan input", "scan output", "group, shift clock", "level (clock tree)", "length",
                    "first flop", "last flop", "lockup latches"], rows)

    lines += ["Lockup latch instances", "----------------------", ""]
    rows = []
    for chain in chains:
        for lockup in chain.lockups():
            rows.append([literal(full_name(chain, lockup.name)), f"scan_in[{chain.scan_in}]",
                         f"{lockup.position}", lockup_kind(chain, lockup), f"{lockup.tree} tree of g{chain.group}"])
    if rows:
        lines += table(["instance", "chain", "after flop", "between", "gate (GATE_N)"], rows)
    else:
        lines += ["No chain has a lockup latch.", ""]
    lines.append(DOC_END)
    return "\n".join(lines) + "\n"


def split_doc(text, path):
    begin = text.find(DOC_BEGIN)
    end = text.find(DOC_END)
    if begin < 0 or end < begin:
        raise ValueError(f"{path} has no generated chain tables between '{DOC_BEGIN}' and '{DOC_END}'")
    end = text.index("\n", end) + 1 if "\n" in text[end:] else len(text)
    return text[:begin], text[begin:end], text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("chains", help="chain file from the traced tables of both levels")
    trace.add_argument("slice_table")
    trace.add_argument("top_table")
    trace.add_argument("-o", "--output", required=True)
    probes = commands.add_parser("probes", help="flop probes of the shift bench")
    probes.add_argument("chain_file")
    probes.add_argument("-o", "--output", required=True)
    damage = commands.add_parser("damage", help="wrong copy of a chain file, which the shift bench must fail")
    damage.add_argument("chain_file")
    damage.add_argument("-o", "--output", required=True)
    for name, text in (("doc", "write the chain tables into the document"),
                       ("check", "fail where the document's chain tables differ from the chain file")):
        command = commands.add_parser(name, help=text)
        command.add_argument("chain_file")
        command.add_argument("--doc", required=True)
    args = parser.parse_args()

    try:
        if args.command == "chains":
            chains, sources = trace_chains(args.slice_table, args.top_table)
            if len(chains) != CHAINS:
                raise ValueError(f"{len(chains)} chains, {CHAINS} expected")
            with open(args.output, "w") as out:
                write_chain_file(chains, sources, out)
            return
        if args.command == "damage":
            with open(args.output, "w") as out:
                write_damaged(args.chain_file, out)
            return
        chains, sources = read_chain_file(args.chain_file)
        if args.command == "probes":
            with open(args.output, "w") as out:
                write_probes(chains, args.chain_file, out)
            return
        with open(args.doc) as document:
            text = document.read()
        before, current, after = split_doc(text, args.doc)
        wanted = doc_tables(chains)
        if args.command == "doc":
            with open(args.doc, "w") as document:
                document.write(before + wanted + after)
        elif current != wanted:
            sys.stdout.writelines(difflib.unified_diff(current.splitlines(True), wanted.splitlines(True),
                                                       args.doc, args.chain_file, n=1))
            sys.exit(f"scan table: the chain tables of {args.doc} differ from {args.chain_file} (make scan-doc)")
        else:
            print(f"scan table: the chain tables of {args.doc} match {args.chain_file}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan table: {error}")


if __name__ == "__main__":
    main()
