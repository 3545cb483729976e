#!/usr/bin/env python3
"""Copy of a level's netlist with one scan flop cut out of a chain, for the check that the shift bench catches it."""

import argparse
import re
import sys


def members_of(table, chain):
    flops = []
    with open(table) as rows:
        for row in rows:
            words = row.split()
            if len(words) > 3 and words[0] == "member" and words[1] == chain and words[2] == "flop":
                flops.append(words[3])
    return flops


def instance_span(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise ValueError(f"instance {name} not in the netlist")
    end = text.index(");", start)
    return start, end


def scan_input(text, name):
    start, end = instance_span(text, name)
    # The whole connection, with the space that ends an escaped name
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not match:
        raise ValueError(f"instance {name} has no scan input")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("table", help="traced chains of the level")
    parser.add_argument("--chain", default="scan_in[1]")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    flops = members_of(args.table, args.chain)
    if len(flops) < 3:
        sys.exit(f"break chain: chain {args.chain} has {len(flops)} flops")
    cut = len(flops) // 2
    text = open(args.netlist).read()
    try:
        feed = scan_input(text, flops[cut]).group(1)
        follower = scan_input(text, flops[cut + 1])
    except ValueError as error:
        sys.exit(f"break chain: {error}")

    # The flop after the cut takes the scan data that went into the cut flop, so the chain loses one bit
    text = text[:follower.start(1)] + feed + text[follower.end(1):]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"break chain: {args.chain} bypasses {flops[cut]} (flop {cut} of {len(flops)}); "
          f"{flops[cut + 1]} now takes {feed.strip()}")


if __name__ == "__main__":
    main()
