#!/usr/bin/env python3
"""Fail on messages in layout logs that show a constraint matching nothing."""

import re
import sys
from pathlib import Path

# OpenSTA's warnings for an object that an SDC command names and the design lacks,
# and for a command left with nothing to act on
UNMATCHED = re.compile(r"\[WARNING STA-(0366|0363|0364|0365|0367|0368|0471)\]|not found\.|does nothing")


def main(paths):
    if not paths:
        sys.exit("usage: check_log.py LOG..")
    found = []
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: no such log")
            return 1
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                found.append(f"{name}:{number}: {line.strip()}")
    for line in found[:20]:
        print(line)
    if found:
        print(f"FAIL {len(found)} constraints match nothing")
        return 1
    print(f"PASS no unmatched constraint in {len(paths)} logs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
