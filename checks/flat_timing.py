#!/usr/bin/env python3
"""Flat timing of the top with its eight tiles, both modes at SS and FF."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
KEYS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_signal_drivers"]


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


def session(views, out, mode, corner, threads):
    result = out / f"{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, VIEWS=str(views), MODE=mode, CORNER=corner, RESULT=str(result))
    with open(out / f"{mode}_{corner}.log", "w") as log:
        subprocess.run(["sta", "-threads", str(threads), "-no_splash", "-exit", "checks/flat_timing.tcl"],
                       env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result


def parse(path):
    if not path.exists():
        fail(f"no figures from the session, see {path.with_suffix('.log')}")
    figures = {"registers": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "registers":
            figures["registers"][words[1]] = int(words[2])
        elif words[0] != "clock":
            figures[words[0]] = words[1]
    missing = [key for key in KEYS if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Two sessions at a time, each about 1.3 GB
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda key: session(arguments.views, arguments.out, *key, arguments.threads),
                                SESSIONS))
    problems = []
    stage = None
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}  ps")
    for (mode, corner), path in zip(SESSIONS, results):
        figures = parse(path)
        stage = figures["stage"]
        print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:>10} {figures['setup_tns_ps']:>11} "
              f"{figures['hold_wns_ps']:>9} {figures['hold_tns_ps']:>10}")
        for side in ("setup", "hold"):
            if float(figures[f"{side}_wns_ps"]) < 0:
                problems.append(f"{side} {figures[f'{side}_wns_ps']} ps in {mode} at {corner}")
        if int(figures["unannotated_signal_drivers"]):
            problems.append(f"{figures['unannotated_signal_drivers']} signal drivers without parasitics in {mode} at {corner}")
        tiles = {name: count for name, count in figures["registers"].items() if name != "top"}
        if len(tiles) != 8 or len(set(tiles.values())) != 1 or min(tiles.values(), default=0) == 0:
            problems.append(f"tile registers {tiles} in {mode} at {corner}")
    clocks = "placed databases, estimated parasitics, ideal clocks" if stage == "place" else \
        "final databases, extracted parasitics, propagated clocks"
    if problems:
        fail(f"{clocks}: " + "; ".join(problems))
    print(f"PASS flat_timing: {clocks}; setup and hold met in func and shift at SS and FF")


if __name__ == "__main__":
    main()
