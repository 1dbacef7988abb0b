#!/usr/bin/env python3
"""Run the checks of a landing in two lanes side by side and print one line per check and a closing count."""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# The simulation lane runs the sign-off function checks on 6 cores, the layout
# lane the flow on 8 threads. In each lane a step marked True stops the later
# steps of that lane when it fails, since they need its output.
SIMULATION = [
    ("model-tests", "make test-model", False),
    ("cases-current", "python3 model/gen_cases.py --check", False),
    ("signoff-top-function", "make ci-signoff-top SIGNOFF_CORES=6", False),
    ("signoff-bank-function", "make ci-signoff-bank SIGNOFF_CORES=6", False),
    ("latency", "make check-latency", False),
    ("latency-fails-on-bad-input", "make check-latency-bad", False),
    ("reset-x", "make check-reset-x", False),
    ("reset-x-fails-on-bad-input", "make check-reset-x-bad", False),
]
LAYOUT = [
    ("bank-placement", "make place-bank THREADS=8", True),
    ("bank-placement-logs", "make check-place-logs-bank", False),
    ("placement-logs-check-fails-on-bad-input", "make check-place-logs-bad", False),
    ("bank-equivalence", "make eq-bank THREADS=8", False),
    ("bank-floorplan-check", "make check-floorplan-bank", False),
    ("bank-floorplan-check-fails-on-bad-input", "make check-floorplan-bank-bad", False),
    ("signoff-bank-early", "make early-bank SIGNOFF_CORES=4", False),
    ("top-placement", "make place-top BANK_ABSTRACT_FROM=cts THREADS=8", True),
    ("signoff-top-early", "make early-top BANK_ABSTRACT_FROM=cts SIGNOFF_CORES=4", False),
]

lock = threading.Lock()
results = {}


def run(name, command):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        done = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return done.returncode == 0, time.time() - start, log


def lane(steps, wanted):
    stopped = None
    for name, command, needed in steps:
        if wanted and name not in wanted:
            continue
        if stopped:
            with lock:
                results[name] = False
                print(f"FAIL {name}: not run, because {stopped} failed", flush=True)
            continue
        ok, seconds, log = run(name, command)
        with lock:
            results[name] = ok
            print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s, {command})", flush=True)
            if not ok:
                lines = log.read_text(errors="replace").splitlines()
                print("\n".join(f"    {line}" for line in lines[-40:]), flush=True)
        if not ok and needed:
            stopped = name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    LOGS.mkdir(parents=True, exist_ok=True)
    lanes = [threading.Thread(target=lane, args=(steps, wanted)) for steps in (SIMULATION, LAYOUT)]
    for thread in lanes:
        thread.start()
    for thread in lanes:
        thread.join()
    passed = sum(results.values())
    failed = len(results) - passed
    if not results:
        print("FAIL no step matched")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
