#!/usr/bin/env python3
"""Copy of a netlist whose top module keeps the named output ports as inner wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT... > OUT")
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("drop_ports.py: no module %s in %s" % (top, path))
    names = [name.strip() for name in match.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports.py: %s has no port %s" % (top, ", ".join(sorted(missing))))
    header = "module %s (%s);" % (top, ",\n    ".join(name for name in names if name not in ports))
    end = text.index("endmodule", match.end())
    body = text[match.end():end]
    dropped = 0
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        dropped += count
    if dropped != len(ports):
        sys.exit("drop_ports.py: %d of %d output declarations found" % (dropped, len(ports)))
    sys.stdout.write(text[:match.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
