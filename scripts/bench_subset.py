#!/usr/bin/env python3
"""Write a copy of a design file that runs chosen testbench runs only.

usage: bench_subset.py DESIGN OUT --run NAME [--run NAME ...]
                       [--swap SOURCE REPLACEMENT] [--cut TEXT]

--swap names a source of the design file and the file to read in its
place. --cut removes TEXT from the replacement, so that a check can be run
once on a design without it. Each text must lie on exactly one line, or
the script stops.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--swap", nargs=2, metavar=("SOURCE", "REPLACEMENT"))
    parser.add_argument("--cut", action="append", default=[])
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    known = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    design["bench"]["plusargs"] = [f"+test={name}" for name in args.run]
    print(f"bench_subset: runs {', '.join(args.run)} of {args.design}"
          f" ({len(known)} listed there)")

    # swap one source, with text cut
    if args.swap:
        source, replacement = args.swap
        if source not in design["files"]:
            sys.exit(f"bench_subset: {source} is not a source of {args.design}")
        with open(source) as handle:
            lines = handle.readlines()
        for text in args.cut:
            hits = [number for number, line in enumerate(lines) if text in line]
            if len(hits) != 1:
                sys.exit(f"bench_subset: '{text}' lies on {len(hits)} lines of {source}, not one")
            print(f"bench_subset: cut '{text}' from line {hits[0] + 1} of {source}")
            lines[hits[0]] = lines[hits[0]].replace(text, "")
        os.makedirs(os.path.dirname(os.path.abspath(replacement)), exist_ok=True)
        with open(replacement, "w") as handle:
            handle.writelines(lines)
        design["files"] = [replacement if name == source else name for name in design["files"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"bench_subset: wrote {args.out}")


if __name__ == "__main__":
    main()
