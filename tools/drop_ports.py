#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py  Turn output ports of a flat netlist into wires
# ----------------------------------------------------------------------------
"""Read a netlist on stdin and write it with the named outputs made wires.

The proof tool compares both designs port by port; outputs that only one
side drives (scan chains stitched in layout) are taken off the netlist
here and off the reference by its own option.
"""

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    if not names:
        sys.exit("drop_ports: no port named")

    head = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit("drop_ports: no module header")
    ports = [p.strip() for p in head.group(1).split(",")]
    kept = [p for p in ports if p not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit("drop_ports: not all of %s are ports" % " ".join(names))
    text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]

    for name in names:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {name} is no output")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
