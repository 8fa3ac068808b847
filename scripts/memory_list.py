#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_list.py  List the kit's macro views that the flow reads
# ----------------------------------------------------------------------------
"""Write one line per memory macro of the kit: name, LEF and Liberty path.

The list is built from the installed kit on every run, so a kit update is
seen at once. The file is rewritten only when its content changes, which
keeps make from redoing synthesis for nothing.
"""

import argparse
import os
import sys
from pathlib import Path

# The 256x256 single-port shape was withdrawn from the project. Leaving it
# out of the list keeps synthesis from binding it as a cell.
WITHDRAWN = {"fakeram7_256x256"}

MACRO_PREFIXES = ("fakeram", "fakeregfile")


def kit_views(platform):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    for folder in (lef_dir, lib_dir):
        if not folder.is_dir():
            sys.exit(f"memory_list: no folder {folder}")

    views = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        name = lef.stem
        if not name.startswith(MACRO_PREFIXES) or name in WITHDRAWN:
            continue
        lib = lib_dir / f"{name}.lib"
        if lib.is_file():
            views[name] = (lef, lib)
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    parser.add_argument("--need", action="append", default=[],
                        help="a macro that must be in the list")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    views = kit_views(args.platform)
    if not views:
        sys.exit(f"memory_list: no macro with both LEF and Liberty under {args.platform}")

    missing = [name for name in args.need if name not in views]
    if missing:
        sys.exit("memory_list: not in the kit or withdrawn: " + " ".join(missing))

    text = "".join(f"{name} {lef} {lib}\n" for name, (lef, lib) in sorted(views.items()))
    if args.output.is_file() and args.output.read_text() == text:
        return
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"memory_list: {len(views)} macros in {args.output}")


if __name__ == "__main__":
    main()
