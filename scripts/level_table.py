#!/usr/bin/env python3
"""Before-and-after tables of both levels for a release: each level's hold buffers by class and by stage and the share
of its scan hops that carry one (from the output of make hold-report), its sign-off figures (from each level's
report.json), and the cells of the whole design against the plan's estimate with their hold-buffer share.

    level_table.py --before NAME SIGNOFF_DIR HOLD_LOG --after NAME SIGNOFF_DIR HOLD_LOG

SIGNOFF_DIR holds trig_channel/report.json and trig_top/report.json. Prints RST list-tables. A missing figure, a
hold log without a level's counts, or a hold class that it does not know stops the script.
"""
import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

LEVELS = ("trig_channel", "trig_top")
INSTANCES = 4
ESTIMATE = 97000

CLASSES = {
    "trig_channel": ["scan inputs", "sample inputs", "other input ports", "SRAM pins", "clock-gate enables",
                     "from SRAM outputs", "other logic, flop to flop"],
    "trig_top": ["scan inputs", "partition sample pins", "partition scan pins", "from partition outputs", "input ports",
                 "other logic, flop to flop"],
}


def class_of(level, kind):
    if kind == "scan input":
        return "scan inputs"
    if kind == "other logic":
        return "other logic, flop to flop"
    if level == "trig_channel":
        if re.match(r"port smp_", kind):
            return "sample inputs"
        if kind.startswith("port "):
            return "other input ports"
        if kind.startswith("SRAM "):
            return "SRAM pins"
        if kind == "clock-gate enable":
            return "clock-gate enables"
        if kind == "from SRAM output":
            return "from SRAM outputs"
    else:
        if re.match(r"u_ch\d smp_", kind):
            return "partition sample pins"
        if re.match(r"u_ch\d scan_", kind):
            return "partition scan pins"
        if re.match(r"from u_ch\d ", kind):
            return "from partition outputs"
        if kind.startswith("port "):
            return "input ports"
    return None


def ps(value, sign=False):
    """A figure in ns as ps to 0.1, rounded half up from its decimal form, as the run records write it."""
    rounded = (Decimal(str(value)) * 1000).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP)
    return f"{rounded:+}" if sign else f"{rounded}"


def hold_counts(path, level):
    text = Path(path).read_text()
    classes = dict.fromkeys(CLASSES[level], 0)
    total = stages = None
    for line in text.splitlines():
        match = re.match(rf"^{level} 6_final HOLD BUFFERS (\d+) \((.*)\)$", line)
        if match:
            total, stages = int(match[1]), match[2]
            continue
        match = re.match(rf"^{level} 6_final HOLD (.+): (\d+) \(.*\)$", line)
        if not match:
            continue
        name = class_of(level, match[1])
        if name is None:
            sys.exit(f"{path}: unknown hold class {match[1]} in {level}")
        classes[name] += int(match[2])
    hops = re.search(rf"^{level} SCAN HOPS (\d+), (\d+) with a hold buffer \(([\d.]+)%\)$", text, re.M)
    if total is None or hops is None:
        sys.exit(f"{path}: no final hold count or scan hop count for {level}")
    if sum(classes.values()) != total:
        sys.exit(f"{path}: {level} classes add to {sum(classes.values())}, not {total}")
    return total, stages, classes, (int(hops[1]), int(hops[2]), float(hops[3]))


def figures(folder, level):
    path = Path(folder) / level / "report.json"
    return json.loads(path.read_text())["figures"], path


def figure(folder, level, key):
    values, path = figures(folder, level)
    if key not in values:
        sys.exit(f"{path}: no figure {key}")
    return values[key]


ROWS = [
    ("cells", "placed_cells", lambda v: f"{v:,.0f}"),
    ("cell area (um2)", "cell_area_um2", lambda v: f"{v:,.1f}"),
    ("utilization (%)", "utilisation_pct", lambda v: f"{v:.1f}"),
    ("wire length (um)", "wire_length_um", lambda v: f"{v:,.0f}"),
    ("power at TT (mW)", "power_mw", lambda v: f"{v:.1f}"),
    ("clock skew (ps)", "clock_skew_ns", ps),
    ("clock insertion delay at SS (ps)", "clock_latency_ns", ps),
]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"setup, {mode}, {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", lambda v: ps(v, True)))
        ROWS.append((f"hold, {mode}, {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", lambda v: ps(v, True)))


def table(title, runs, rows):
    lines = [".. list-table::", "   :header-rows: 1", "", f"   * - {title}"]
    lines.extend(f"     - {name}" for name, _, _ in runs)
    for name, values in rows:
        lines.append(f"   * - {name}")
        lines.extend(f"     - {value}" for value in values)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=3, required=True, metavar=("NAME", "SIGNOFF_DIR", "HOLD_LOG"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("NAME", "SIGNOFF_DIR", "HOLD_LOG"))
    args = parser.parse_args()
    runs = [args.before, args.after]
    out = []
    holds = {level: [hold_counts(log, level) for _, _, log in runs] for level in LEVELS}
    for level, title in (("trig_channel", "Partition (each instance)"), ("trig_top", "Top")):
        rows = [("hold buffers", [f"{total:,}" for total, _, _, _ in holds[level]]),
                ("hold buffers by stage", [stages for _, stages, _, _ in holds[level]])]
        for kind in CLASSES[level]:
            where = kind if kind.startswith("from ") else f"at {kind}"
            rows.append((f"hold buffers {where}", [f"{classes[kind]:,}" for _, _, classes, _ in holds[level]]))
        rows.append(("scan hops with a hold buffer",
                     [f"{h[1]:,} of {h[0]:,} ({h[2]:.1f}%)" for _, _, _, h in holds[level]]))
        for name, key, show in ROWS:
            rows.append((name, [show(figure(folder, level, key)) for _, folder, _ in runs]))
        out.append(table(title, runs, rows))
    # The whole design: the top's own cells and four partition instances
    totals = []
    for index, (_, folder, _) in enumerate(runs):
        cells = figure(folder, "trig_top", "placed_cells") + INSTANCES * figure(folder, "trig_channel", "placed_cells")
        buffers = holds["trig_top"][index][0] + INSTANCES * holds["trig_channel"][index][0]
        totals.append((cells, buffers))
    rows = [(f"cells placed (plan's estimate about {ESTIMATE:,})",
             [f"{cells:,.0f} ({100.0 * cells / ESTIMATE:.1f}% of it)" for cells, _ in totals]),
            ("hold buffers among them", [f"{buffers:,} ({100.0 * buffers / cells:.1f}%)" for cells, buffers in totals])]
    out.append(table("Whole design", runs, rows))
    print("\n\n".join(out))


if __name__ == "__main__":
    main()
