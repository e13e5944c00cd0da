#!/usr/bin/env python3
"""Before-and-after table of the top for a release: hold buffers by class and the share of scan hops that carry one
(from the output of make hold-report), and the sign-off figures (from each run's report.json).

    release_table.py --before NAME REPORT_JSON HOLD_LOG --after NAME REPORT_JSON HOLD_LOG

Prints an RST list-table. A missing figure or a hold log without its counts stops the script.
"""
import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path


def ps(value, sign=False):
    """A figure in ns as ps to 0.1, rounded half up from its decimal form, as the run records write it."""
    rounded = (Decimal(str(value)) * 1000).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP)
    return f"{rounded:+}" if sign else f"{rounded}"


def hold_counts(path):
    text = Path(path).read_text()
    classes = {"scan inputs": 0, "sample inputs": 0, "partition scan pins": 0, "other logic": 0}
    total = None
    for line in text.splitlines():
        match = re.match(r"^6_final HOLD BUFFERS (\d+)$", line)
        if match:
            total = int(match[1])
            continue
        match = re.match(r"^6_final HOLD (.+): (\d+)$", line)
        if not match:
            continue
        kind, count = match[1], int(match[2])
        if kind == "scan input":
            classes["scan inputs"] += count
        elif re.match(r"u_ch\d smp_", kind):
            classes["sample inputs"] += count
        elif re.match(r"u_ch\d scan_", kind):
            classes["partition scan pins"] += count
        elif kind == "other logic":
            classes["other logic"] += count
        else:
            sys.exit(f"{path}: unknown hold class {kind}")
    hops = re.search(r"^SCAN HOPS (\d+), (\d+) with a hold buffer \(([\d.]+)%\)$", text, re.M)
    if total is None or hops is None:
        sys.exit(f"{path}: no final hold count or scan hop count")
    if sum(classes.values()) != total:
        sys.exit(f"{path}: classes add to {sum(classes.values())}, not {total}")
    return total, classes, (int(hops[1]), int(hops[2]), float(hops[3]))


def figure(report, key):
    figures = json.loads(Path(report).read_text())["figures"]
    if key not in figures:
        sys.exit(f"{report}: no figure {key}")
    return figures[key]


ROWS = [
    ("top cells", "placed_cells", lambda v: f"{v:,.0f}"),
    ("cell area (um2)", "cell_area_um2", lambda v: f"{v:,.1f}"),
    ("utilization (%)", "utilisation_pct", lambda v: f"{v:.1f}"),
    ("wire length (um)", "wire_length_um", lambda v: f"{v:,.0f}"),
    ("power at TT (mW)", "power_mw", lambda v: f"{v:.1f}"),
    ("clock skew (ps)", "clock_skew_ns", ps),
]
for corner in ("SS", "TT", "FF"):
    ROWS.append((f"setup at {corner} (ps)", f"setup_slack_func_{corner}_ns", lambda v: ps(v, True)))
    ROWS.append((f"hold at {corner} (ps)", f"hold_slack_func_{corner}_ns", lambda v: ps(v, True)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=3, required=True, metavar=("NAME", "REPORT", "HOLD_LOG"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("NAME", "REPORT", "HOLD_LOG"))
    args = parser.parse_args()
    runs = [args.before, args.after]
    holds = [hold_counts(log) for _, _, log in runs]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Top", f"     - {runs[0][0]}", f"     - {runs[1][0]}"]

    def row(name, values):
        lines.append(f"   * - {name}")
        lines.extend(f"     - {value}" for value in values)

    row("hold buffers", [f"{total:,}" for total, _, _ in holds])
    for kind in holds[0][1]:
        row(f"hold buffers at {kind}", [f"{classes[kind]:,}" for _, classes, _ in holds])
    row("scan hops with a hold buffer", [f"{hops[1]:,} of {hops[0]:,} ({hops[2]:.1f}%)" for _, _, hops in holds])
    for name, key, show in ROWS:
        row(name, [show(figure(report, key)) for _, report, _ in runs])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
