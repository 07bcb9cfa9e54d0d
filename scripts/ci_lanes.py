#!/usr/bin/env python3
"""Run make targets in parallel lanes."""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path


def run_lane(steps, extra, log_dir, results, lock):
    for step in steps:
        log_path = log_dir / f"{step}.log"
        start = time.monotonic()
        with lock:
            print(f"ci: step {step} started, log in {log_path}", flush=True)
        with open(log_path, "w") as log:
            code = subprocess.call(["make", "--no-print-directory", step, *extra],
                                   stdout=log, stderr=subprocess.STDOUT)
        minutes = (time.monotonic() - start) / 60
        with lock:
            results[step] = code
            verdict = "passed" if code == 0 else f"FAILED (exit {code})"
            print(f"ci: step {step} {verdict} after {minutes:.1f} min", flush=True)
            if code != 0:
                tail = log_path.read_text(errors="replace").splitlines()[-30:]
                print("\n".join(f"  | {line}" for line in tail), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", action="append", required=True,
                        help="space-separated make targets, run one after another")
    parser.add_argument("--make-args", action="append", default=[],
                        help="extra make arguments for the lane of the same position")
    parser.add_argument("--logs", default="build/ci")
    args = parser.parse_args()

    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    lanes = [lane.split() for lane in args.lane]
    extras = [extra.split() for extra in args.make_args] + [[]] * len(lanes)

    # Start every lane at once
    results = {}
    lock = threading.Lock()
    start = time.monotonic()
    threads = [threading.Thread(target=run_lane, args=(steps, extras[index], log_dir, results, lock))
               for index, steps in enumerate(lanes)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Count every step, run or not
    steps = [step for lane in lanes for step in lane]
    failed = [step for step in steps if results.get(step, 1) != 0]
    minutes = (time.monotonic() - start) / 60
    if failed:
        print(f"ci: failed: {' '.join(failed)}")
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed in {minutes:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
