#!/usr/bin/env python3
# Hold report sessions

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CLASSES = ["port", "register_file", "crossing", "scan", "register_to_register"]
CLASS_TITLES = {
    "port": "Port",
    "register_file": "Register file",
    "crossing": "Crossing",
    "scan": "Scan",
    "register_to_register": "Register to register",
}


def say(text):
    print(f"hold_report: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run_session(database, out_dir, mode, corner, threads):
    log_path = out_dir / "sessions" / f"{mode}_{corner}.log"
    environment = dict(os.environ, HOLD_REPORT_ODB=str(database), HOLD_REPORT_MODE=mode,
                       HOLD_REPORT_CORNER=corner, HOLD_REPORT_DIR=str(out_dir),
                       HOLD_REPORT_THREADS=str(threads))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "scripts/hold_report.tcl"]
    say(f"{mode} {corner}: session started, log {log_path}")
    started = time.monotonic()
    with open(log_path, "w") as log:
        code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    say(f"{mode} {corner}: session ended with code {code} after {seconds:.0f} s")
    return mode, corner, code, seconds, log_path


def read_session(path, mode, corner):
    if not path.exists():
        fail(f"{path} was not written")
    figures = {"masters": {}, "classes": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "session" and len(words) == 4 and words[1:3] == [mode, corner]:
            figures["seconds"] = int(words[3])
        elif kind == "buffers" and len(words) == 4:
            figures["buffers"] = (int(words[1]), float(words[2]), float(words[3]))
        elif kind == "master" and len(words) == 3:
            figures["masters"][words[1]] = int(words[2])
        elif kind == "class" and len(words) == 3 and words[1] == "scan" and words[2] == "none" and mode == "func":
            figures["classes"]["scan"] = None
        elif kind == "class" and len(words) == 6 and words[1] in CLASSES:
            figures["classes"][words[1]] = (float(words[2]), int(words[3]), words[4], words[5])
        else:
            fail(f"{path}:{number} cannot be read: {line}")
    for key in ["seconds", "buffers"]:
        if key not in figures:
            fail(f"{path} has no {key} line")
    if not figures["masters"]:
        fail(f"{path} lists no hold buffer cell")
    missing = [name for name in CLASSES if name not in figures["classes"]]
    if missing:
        fail(f"{path} has no figures for {', '.join(missing)}")
    return figures


def simple_table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Hold margins of a routed rtmr database")
    parser.add_argument("database", nargs="?", default="build/rtmr/final.odb")
    parser.add_argument("--out", default="build/h-rpt")
    parser.add_argument("--corners", nargs="+", default=["FF", "TT"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--near", type=float, default=10.0)
    parser.add_argument("--views-sdc", action="store_true",
                        help="time with the views' constraints, which leave set_driving_cell out")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    out_dir = Path(arguments.out)
    if not database.exists():
        fail(f"{database} does not exist")
    if arguments.jobs * arguments.threads > 8:
        fail(f"{arguments.jobs} sessions of {arguments.threads} threads exceed 8 threads")
    (out_dir / "sessions").mkdir(parents=True, exist_ok=True)
    os.environ["HOLD_NEAR_PS"] = str(arguments.near)
    os.environ["HOLD_REPORT_VIEWS_SDC"] = "1" if arguments.views_sdc else "0"
    constraints = ("the views' constraints, which leave ``set_driving_cell`` out"
                   if arguments.views_sdc else "the sign-off constraints")

    # Run one session per mode and corner
    sessions = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    for mode, corner in sessions:
        stale = out_dir / "sessions" / f"{mode}_{corner}.txt"
        if stale.exists():
            stale.unlink()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(database, out_dir, *session, arguments.threads), sessions))
    failed = [run for run in runs if run[2] != 0]
    for mode, corner, code, seconds, log_path in failed:
        tail = log_path.read_text().splitlines()[-5:]
        say(f"{mode} {corner} failed:\n  " + "\n  ".join(tail))
    if failed:
        fail(f"{len(failed)} of {len(runs)} sessions failed")

    # Gather the figures
    results = {}
    for mode, corner, code, seconds, log_path in runs:
        results[mode, corner] = read_session(out_dir / "sessions" / f"{mode}_{corner}.txt", mode, corner)
        results[mode, corner]["wall"] = seconds
    first = results[sessions[0]]
    for key, figures in results.items():
        if figures["buffers"] != first["buffers"] or figures["masters"] != first["masters"]:
            fail(f"the hold buffers counted in the {' '.join(key)} session differ from the others")

    # Write the report
    count, area, cell_area = first["buffers"]
    buffer_table = simple_table(
        ["Hold buffers", "Area (um2)", "Standard-cell area (um2)", "Share"],
        [[count, f"{area:.1f}", f"{cell_area:.1f}", f"{100 * area / cell_area:.2f}%"]])
    master_table = simple_table(
        ["Cell", "Count"],
        [[f"``{name}``", number] for name, number in sorted(first["masters"].items(), key=lambda item: -item[1])])
    slack_rows = []
    for mode, corner in sessions:
        for name in CLASSES:
            figures = results[mode, corner]["classes"][name]
            if figures is None:
                slack_rows.append([mode, corner, CLASS_TITLES[name], "n/a", "n/a", "not timed in func", ""])
                continue
            slack, near, start, end = figures
            slack_rows.append([mode, corner, CLASS_TITLES[name], f"{slack:.2f}", near, f"``{start}``", f"``{end}``"])
    slack_table = simple_table(
        ["Mode", "Corner", "Class", "Worst (ps)", f"Under {arguments.near:g} ps", "Start point", "End point"],
        slack_rows)
    time_table = simple_table(
        ["Mode", "Corner", "Session (s)"],
        [[mode, corner, f"{results[mode, corner]['wall']:.0f}"] for mode, corner in sessions])
    text = f""".. Generated by scripts/hold_report.py and scripts/hold_report.tcl from {database}. Do not edit by hand.

Hold report
===========

This report is generated by ``scripts/hold_report.py`` from ``{database}``.
Each mode and corner is timed in its own OpenROAD session under
{constraints}, read after the parasitics extracted from the routed wires,
with the clocks propagated. In shift mode ``scan_en`` is held at the scan
flip-flops' SE pins instead of the port, so that the clock gates pass the
clock: OpenSTA passes no rising edge through an ICG whose SE is held at 1.

Hold buffers
------------

The hold buffers are the instances named ``hold<N>`` by ``repair_timing``.
The standard-cell area leaves out the register files and the fill, tap and
decap cells.

{buffer_table}

{master_table}

Worst hold slack by class
-------------------------

A path is put in the first class that fits it:

* Port: it starts at an input port or ends at an output port.
* Register file: it starts or ends at a ``fakeregfile_128x64`` pin.
* Crossing: its launch and capture clocks differ, or it ends at the D pin of
  a reset synchronizer stage.
* Scan: in shift mode, it ends at the SI pin of a scan flip-flop.
* Register to register: every other path.

The count is the number of endpoints whose worst path in the class has less
than {arguments.near:g} ps of hold slack.

{slack_table}

Sessions
--------

Sessions ran {arguments.jobs} at a time with {arguments.threads} threads each.

{time_table}
"""
    report_path = out_dir / "hold_report.rst"
    report_path.write_text(text)
    say(f"wrote {report_path}")


if __name__ == "__main__":
    main()
