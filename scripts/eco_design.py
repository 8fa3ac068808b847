#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py  Design description and file list of the patched RTL
# ----------------------------------------------------------------------------
"""Write the design description and the synthesis file list of the ECO.

Every path under a copied folder, RTL and testbench, is taken from the
patched copy instead. A path that the copy lacks fails the run.
"""

import argparse
import json
import os
import sys


def moved(path, copies):
    for folder, copy_folder in copies.items():
        if path.startswith(folder + "/"):
            copy = os.path.join(copy_folder, path[len(folder) + 1:])
            if not os.path.isfile(copy):
                sys.exit(f"eco_design: {copy} is not in the patched copy")
            return copy
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", action="append", required=True, metavar="FOLDER=COPY")
    parser.add_argument("--list", required=True)
    parser.add_argument("--out-design", required=True)
    parser.add_argument("--out-list", required=True)
    args = parser.parse_args()

    copies = dict(entry.split("=", 1) for entry in args.copy)
    design = json.load(open(args.design))
    design["files"] = [moved(path, copies) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copies) for path in design["bench"]["files"]]
    with open(args.out_design, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")

    lines = []
    for line in open(args.list):
        path = line.split("//")[0].split("#")[0].strip()
        if path:
            lines.append(moved(path, copies))
    if not lines:
        sys.exit(f"eco_design: {args.list} names no file")
    with open(args.out_list, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
