#!/usr/bin/env python3
"""Run the checks of a landing in order and print one line per check and a closing count."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# name, command, and whether a failure stops the later steps that need its output
STEPS = [
    ("model-tests", "make test-model", False),
    ("cases-current", "python3 model/gen_cases.py --check", False),
    ("signoff-top-function", "make ci-signoff-top", False),
    ("signoff-bank-function", "make ci-signoff-bank", False),
    ("bank-placement", "make place-bank", True),
    ("bank-placement-logs", "make check-place-logs-bank", False),
    ("placement-logs-check-fails-on-bad-input", "make check-place-logs-bad", False),
    ("bank-equivalence", "make eq-bank", False),
    ("bank-floorplan-check", "make check-floorplan-bank", False),
    ("bank-floorplan-check-fails-on-bad-input", "make check-floorplan-bank-bad", False),
    ("signoff-bank-early", "make early-bank", False),
    ("latency", "make check-latency", False),
    ("latency-fails-on-bad-input", "make check-latency-bad", False),
    ("reset-x", "make check-reset-x", False),
    ("reset-x-fails-on-bad-input", "make check-reset-x-bad", False),
    ("top-placement", "make place-top BANK_ABSTRACT_FROM=cts", True),
    ("signoff-top-early", "make early-top BANK_ABSTRACT_FROM=cts", False),
]


def run(name, command):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        done = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    return done.returncode == 0, seconds, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    passed = failed = 0
    stopped = None
    for name, command, needed in STEPS:
        if wanted and name not in wanted:
            continue
        if stopped:
            print(f"FAIL {name}: not run, because {stopped} failed", flush=True)
            failed += 1
            continue
        ok, seconds, log = run(name, command)
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s, {command})", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join(f"    {line}" for line in lines[-40:]), flush=True)
            if needed:
                stopped = name
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
