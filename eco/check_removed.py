#!/usr/bin/env python3
"""The start cells that the ECO took off, against the frozen check's exceptions."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--removed", required=True)
    args = parser.parse_args()
    with open(args.toml, "rb") as stream:
        listed = {name for name in tomllib.load(stream)["frozen"]["except"] if "*" not in name}
    with open(args.removed) as stream:
        removed = set(stream.read().split())
    if not removed:
        print("FAIL eco-removed: the ECO's record of removed cells is empty")
        return 1
    missing = sorted(removed - listed)
    extra = sorted(listed - removed)
    for name in missing:
        print(f"removed but not listed: {name}")
    for name in extra:
        print(f"listed but not removed: {name}")
    if missing or extra:
        print("FAIL eco-removed")
        return 1
    print(f"PASS eco-removed: the {len(removed)} cells taken off are listed under [frozen] except")
    return 0


if __name__ == "__main__":
    sys.exit(main())
