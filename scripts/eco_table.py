#!/usr/bin/env python3
"""Before-and-after table of the top for an ECO: release 1.3's top against the ECO'd top, from each run's
report.json, the output of the hold-buffer report on each, and scripts/event_paths.tcl on each. Also the ECO's own
figures from its [frozen] check.

    eco_table.py --before NAME REPORT_JSON HOLD_LOG EVENT_LOG --after NAME REPORT_JSON HOLD_LOG EVENT_LOG

Prints an RST list-table. A missing figure, hold count or event path stops the script.
"""
import argparse
import json
import re
import sys
from pathlib import Path

from level_table import ROWS, ps, table

FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def report(path):
    return json.loads(Path(path).read_text())["figures"]


def value(figures, key, path):
    if key not in figures:
        sys.exit(f"{path}: no figure {key}")
    return figures[key]


def hold_total(path):
    match = re.search(r"^trig_top\S* 6_final HOLD BUFFERS (\d+) \((.*)\)$", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"{path}: no hold buffer count")
    return f"{int(match[1]):,} ({match[2]})"


def event_paths(path):
    paths = {}
    for kind, corner, slack, start, end in re.findall(r"^EVENT (max|min) (\w+) slack ([-\d.]+) ps from (\S+) to (\S+)$",
                                                      Path(path).read_text(), re.M):
        paths[kind] = f"{float(slack):+.1f} ({corner}, ``{start}`` to ``{end}``)"
    if set(paths) != {"max", "min"}:
        sys.exit(f"{path}: no setup and hold path into the event stage")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=4, required=True, metavar=("NAME", "REPORT_JSON", "HOLD_LOG", "EVENT_LOG"))
    parser.add_argument("--after", nargs=4, required=True, metavar=("NAME", "REPORT_JSON", "HOLD_LOG", "EVENT_LOG"))
    args = parser.parse_args()
    runs = [args.before, args.after]
    figures = [(report(path), path) for _, path, _, _ in runs]

    rows = []
    for name, key, show in ROWS:
        rows.append((name, [show(value(values, key, path)) for values, path in figures]))
    rows.append(("hold buffers", [hold_total(log) for _, _, log, _ in runs]))
    paths = [event_paths(log) for _, _, _, log in runs]
    rows.append(("event stage, worst setup path (ps)", [p["max"] for p in paths]))
    rows.append(("event stage, worst hold path (ps)", [p["min"] for p in paths]))
    after, path = figures[1]
    for key in FROZEN:
        rows.append((key.replace("_", " "), ["", f"{value(after, key, path):,.0f}"]))
    print(table("Top", [run[:3] for run in runs], rows))


if __name__ == "__main__":
    main()
