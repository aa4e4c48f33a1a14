#!/usr/bin/env python3
"""Data-phase figures of the AHB-Lite slave, gathered from the bench runs of sign-off folders.

Each bench run prints, before BENCH PASS, how many transfers of each kind had each count of data-phase cycles with
ahb_readyout low. This adds the runs of each folder together and prints one table row per kind, with each count
and its number of transfers for every folder side by side.

usage: scripts/bench/ahb_figures.py LABEL=SIGNOFF_FOLDER [LABEL=SIGNOFF_FOLDER ...]
"""
import pathlib
import re
import sys

LINE = re.compile(r"^ahb data phase: (.+): (\d+) cycles with ahb_readyout low in (\d+) transfers$")


def gather(folder):
    logs = sorted(pathlib.Path(folder, "bench").glob("run.*.log"))
    if not logs:
        sys.exit(f"ahb_figures: no bench run logs in {folder}/bench")
    figures = {}
    for log in logs:
        lines = [LINE.match(line) for line in log.read_text().splitlines() if line.startswith("ahb data phase:")]
        if not lines:
            sys.exit(f"ahb_figures: {log} has no data-phase figures")
        for match in lines:
            if match is None:
                sys.exit(f"ahb_figures: unread data-phase line in {log}")
            kind, cycles, count = match.group(1), int(match.group(2)), int(match.group(3))
            counts = figures.setdefault(kind, {})
            counts[cycles] = counts.get(cycles, 0) + count
    return figures


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    columns = [argument.split("=", 1) for argument in sys.argv[1:]]
    tables = [(label, gather(folder)) for label, folder in columns]
    kinds = sorted(set().union(*(figures.keys() for _, figures in tables)))
    print("| Transfer | " + " | ".join(f"{label}: cycles (transfers)" for label, _ in tables) + " |")
    print("|---" * (len(tables) + 1) + "|")
    for kind in kinds:
        cells = []
        for _, figures in tables:
            if kind in figures:
                cells.append(", ".join(f"{cycles} ({count})" for cycles, count in sorted(figures[kind].items())))
            else:
                cells.append("none")
        print(f"| {kind} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
