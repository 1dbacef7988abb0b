#!/usr/bin/env python3
"""Design file of a probe's copy of the sources."""

import argparse
import json
import sys

# The copy holds these trees, so every source of the design must lie in one.
TREES = ("rtl", "tb", "tests", "model")


def moved(path, root):
    if path.split("/", 1)[0] not in TREES:
        sys.exit(f"probe design: {path} lies outside the copied trees {', '.join(TREES)}")
    return f"{root}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the top, with paths from the repository's root")
    parser.add_argument("root", help="folder of the copy")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    root = args.root.rstrip("/")

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    design["files"] = [moved(path, root) for path in design["files"]]
    design["model"] = moved(design["model"], root)
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, root) for path in bench.get(key, [])]

    # The testbench reads tests/cases/ from the working folder unless a run names
    # another folder, so each run is pointed at the copy's cases.
    runs = []
    for run in bench.get("plusargs", []):
        if "+cases=" in run:
            sys.exit(f"probe design: run '{run}' names its own cases")
        runs.append(f"{run} +cases={root}/tests/cases/")
    bench["plusargs"] = runs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
