#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_withdrawn.py  Fail on netlists that name a withdrawn macro
# ----------------------------------------------------------------------------
"""Scan Verilog netlists for the withdrawn 256x256 single-port macro.

Exit 0 if no file names it, 1 if one does, and 2 if there is nothing to
read, so that an empty run never passes.
"""

import re
import sys
from pathlib import Path

WITHDRAWN = ("fakeram7_256x256",)
PATTERN = re.compile(r"\b(" + "|".join(WITHDRAWN) + r")\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    files = [Path(name) for name in sys.argv[1:]]
    if not files:
        print("check_withdrawn: no netlist given", file=sys.stderr)
        return 2

    found = 0
    for path in files:
        if not path.is_file():
            print(f"check_withdrawn: cannot read {path}", file=sys.stderr)
            return 2
        text = COMMENT.sub(lambda m: "\n" * m.group(0).count("\n"), path.read_text(errors="replace"))
        for number, line in enumerate(text.splitlines(), 1):
            if PATTERN.search(line):
                print(f"{path}:{number}: names withdrawn macro: {line.strip()}")
                found += 1

    print(f"check_withdrawn: {len(files)} files, {found} uses of {', '.join(WITHDRAWN)}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
