#!/usr/bin/env python3
# Four-state reset check

import argparse
import sys
from pathlib import Path

from scan_shift import ROOT, CheckError, compile_bench, run_bench, say, write_netlist

TOOL = "reset_xcheck"


def check(source, work):
    # Write the netlist of a database, then reset it in Icarus
    work.mkdir(parents=True, exist_ok=True)
    if not source.exists():
        raise CheckError(f"{source} does not exist")
    netlist = write_netlist(source, work, TOOL) if source.suffix == ".odb" else source
    image = compile_bench(work, ROOT / "sim/reset_xcheck_tb.sv", netlist, "reset_xcheck_tb", TOOL)
    code, lines = run_bench(image, [[]], TOOL)[0]
    if code != 0 or "reset_xcheck: PASS" not in lines:
        raise CheckError(f"the reset simulation of {source.name} failed")


def main():
    parser = argparse.ArgumentParser(description="Reset a gate-level netlist in Icarus and look for unknown control outputs.")
    parser.add_argument("sources", nargs="*",
                        default=[str(ROOT / "build/rtmr/synth.v"), str(ROOT / "build/rtmr/final.odb")],
                        help="netlists (.v) or databases (.odb), default build/rtmr/synth.v and build/rtmr/final.odb")
    parser.add_argument("--work", default=str(ROOT / "build/reset_xcheck"), help="folder for the run's files")
    options = parser.parse_args()

    failed = []
    for number, source in enumerate(options.sources):
        source = Path(source).absolute()
        say(TOOL, f"checking {source}")
        try:
            check(source, Path(options.work).absolute() / f"{number}_{source.stem}")
            say(TOOL, f"{source.name}: PASS")
        except CheckError as error:
            say(TOOL, f"{source.name}: FAIL {error}")
            failed.append(source.name)
    if failed:
        say(TOOL, f"FAIL on {', '.join(failed)}")
        return 1
    count = len(options.sources)
    say(TOOL, f"PASS on {count} netlist{'s' if count > 1 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
