#!/usr/bin/env python3
# Correction latency over the full-rate run

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Worst correction latency of the full-rate bench run.")
    parser.add_argument("--limit", type=int, default=24, help="largest latency that passes, in core cycles")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "latency"), help="build folder")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    core_period = design["clocks"][0]["period_ns"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += [os.path.join(ROOT, "sim", "fakeregfile_128x64.v"), cells]
    sources += [os.path.join(ROOT, name) for name in bench["files"]]
    sources.append(os.path.join(ROOT, "tb", "rtmr_latency_probe.sv"))

    # Build the bench with the probes bound in
    os.makedirs(args.build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", bench["top"],
               "-j", "2", "--build-jobs", "2", "--Mdir", os.path.join(args.build, "obj_dir"), "-o", "bench"]
    print("corr_latency: building in %s" % args.build, flush=True)
    with open(os.path.join(args.build, "build.log"), "w") as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("corr_latency: the build failed, see %s" % os.path.join(args.build, "build.log"))
        return 1

    # Run the full-rate test from the project root
    print("corr_latency: running +test=fullrate", flush=True)
    run = subprocess.run([os.path.join(args.build, "obj_dir", "bench"), "+test=fullrate",
                          "+period_ns=%g" % core_period], cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(run.stdout)
        log.write(run.stderr)

    worst = {}
    blocks = 0
    unmatched = 0
    for line in run.stdout.splitlines():
        match = re.match(r"LATENCY (\S+) (\S+)$", line)
        if not match:
            continue
        if match.group(2) == "unmatched":
            unmatched += 1
            continue
        cycles = int(match.group(2))
        worst[match.group(1)] = max(worst.get(match.group(1), 0), cycles)
        blocks += 1
    for lane in sorted(worst):
        print("corr_latency: %s worst %d cycles" % (lane, worst[lane]))
    passed = "BENCH PASS" in run.stdout.splitlines()[-8:] and "BENCH FAIL" not in run.stdout

    if blocks == 0:
        print("corr_latency: no block left the corrector")
        return 1
    figure = max(worst.values())
    print("corr_latency: %d blocks measured" % blocks)
    print("FIGURE correction_latency_cycles %d" % figure)
    failed = False
    if unmatched:
        print("corr_latency: %d corrected blocks had no last write before them" % unmatched)
        failed = True
    if not passed:
        print("corr_latency: the full-rate run did not pass, see %s" % os.path.join(args.build, "run.log"))
        failed = True
    if figure > args.limit:
        print("corr_latency: %d cycles is over the limit of %d" % (figure, args.limit))
        failed = True
    print("corr_latency: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
