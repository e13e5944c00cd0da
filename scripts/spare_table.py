#!/usr/bin/env python3
"""Before-and-after tables of both levels for spare cells, one column a release: each level's sign-off figures (from
its report.json), its hold buffers (from the output of make hold-report), its spares by type and their share of its
own cells (from the logs of scripts/spare_cells.py), and the top's event stage paths (from scripts/event_paths.tcl).

    spare_table.py --column NAME CHANNEL_REPORT CHANNEL_HOLD_LOG TOP_REPORT TOP_HOLD_LOG EVENT_LOG SPARE_DIR ...

A hold log is read for the line "LEVEL 6_final HOLD BUFFERS N (stages)" of its level (trig_top may carry a suffix, as
trig_top_eco1 does), so the whole output of make hold-report can serve both levels. SPARE_DIR holds trig_channel.log
and trig_top.log as make spares writes them, or is "none" for a release without spares, whose spare rows read 0.

Cells are sign-off's placed_cells, the level's own standard cells with its spares, and no fill, decap or tap cell,
partition or SRAM. Cells without spares are placed_cells less the spare count, which must equal the own cells that the
spare log gives. The figure logic_cells is not used, since it counts the synthesized netlist, which holds no spare.

Prints one RST list-table for each level. A missing file, figure, log line or spare class, or a report of another
level, stops the script.
"""
import argparse
import json
import re
import sys
from pathlib import Path

from eco_table import event_paths, value
from level_table import ROWS, table

LEVELS = ("trig_channel", "trig_top")
TITLES = {"trig_channel": "Partition (each instance)", "trig_top": "Top"}

# SPARE TYPES
# By the cell classes of scripts/spare_cells.py
TYPES = [
    ("flops", r"SDF\w*|DFF\w*"),
    ("inverters", r"INV"),
    ("buffers", r"BUF"),
    ("NAND and NOR gates", r"NAND\d|NOR\d"),
    ("other gates", r"AND\d|OR\d|XOR\d|XNOR\d|AOI?\d+|OAI?\d+|MAJ\w*"),
    ("delay cells", r"HB"),
    ("tie cells", r"TIELO|TIEHI"),
]


def load(path, level):
    """A report.json's figures and verdict, which must be of the level."""
    result = json.loads(Path(path).read_text())
    for key in ("top", "verdict", "figures"):
        if key not in result:
            sys.exit(f"{path}: no {key}")
    if result["top"] != level:
        sys.exit(f"{path}: a report of {result['top']}, not {level}")
    return result["figures"], result["verdict"]


def hold_buffers(path, level):
    name = r"trig_top(?:_\w+)?" if level == "trig_top" else level
    found = re.findall(rf"^{name} 6_final HOLD BUFFERS (\d+) \((.*)\)$", Path(path).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} final hold counts of {level}, not one")
    total, stages = found[0]
    return f"{int(total):,} ({stages})"


def spares(folder, level):
    """Count, clusters, types, own cells, share and verdict of a level from a log of scripts/spare_cells.py."""
    if folder == "none":
        return None
    path = Path(folder) / f"{level}.log"
    if not path.is_file():
        sys.exit(f"{path}: no spare log")
    text = path.read_text()

    def line(pattern, what):
        match = re.search(rf"^{pattern}$", text, re.M)
        if not match:
            sys.exit(f"{path}: no {what} line")
        return match

    count = line(rf"{level}: (\d+) spares in (\d+) clusters, (.+)", "count")
    classes = line(rf"{level}: by class (.+)", "class")
    own = line(rf"{level}: own cells (\d+) without physical-only cells.*", "own cells")
    share = line(rf"{level}: spares are ([\d.]+)% of the own cells without physical-only cells.*", "share")
    result = line(rf"SPARES (PASS|FAIL) {level}(: .+)?", "verdict")

    total = int(count[1])
    types = dict.fromkeys((name for name, _ in TYPES), 0)
    for item in classes[1].split(", "):
        match = re.fullmatch(r"(\d+) (\S+)", item)
        if not match:
            sys.exit(f"{path}: class {item} not read")
        kind = next((name for name, pattern in TYPES if re.fullmatch(pattern, match[2])), None)
        if kind is None:
            sys.exit(f"{path}: spare class {match[2]} of no known type")
        types[kind] += int(match[1])
    if sum(types.values()) != total:
        sys.exit(f"{path}: classes add to {sum(types.values())}, not {total}")
    own_cells = int(own[1])
    if f"{100.0 * total / own_cells:.2f}" != share[1]:
        sys.exit(f"{path}: share {share[1]}% is not {total} of {own_cells}")
    check = result[1] + (f" ({result[2][2:]})" if result[2] else "")
    return {"count": total, "clusters": f"{int(count[2]):,} ({count[3]})", "types": types, "own": own_cells,
            "share": f"{share[1]}% of {own_cells:,}", "check": check}


def level_rows(level, columns):
    reports = [column[1] if level == "trig_channel" else column[3] for column in columns]
    holds = [column[2] if level == "trig_channel" else column[4] for column in columns]
    loaded = [load(path, level) for path in reports]
    values = [figures for figures, _ in loaded]
    counts = [spares(column[6], level) for column in columns]

    # CELLS AND SPARES
    placed = [value(figures, "placed_cells", path) for figures, path in zip(values, reports)]
    without = []
    for cells, spare, path in zip(placed, counts, reports):
        if spare and cells - spare["count"] != spare["own"]:
            sys.exit(f"{path}: placed_cells {cells:.0f} less {spare['count']} spares is not the spare log's "
                     f"{spare['own']} own cells")
        without.append(cells - spare["count"] if spare else cells)
    rows = [("sign-off verdict", [result for _, result in loaded]),
            ("own cells placed with spares", [f"{cells:,.0f}" for cells in placed]),
            ("own cells placed without spares", [f"{cells:,.0f}" for cells in without]),
            ("spares", [f"{spare['count']:,}" if spare else "0" for spare in counts]),
            ("spare clusters", [spare["clusters"] if spare else "none" for spare in counts])]
    for name, _ in TYPES:
        rows.append((f"spare {name}", [f"{spare['types'][name]:,}" if spare else "0" for spare in counts]))
    rows.append(("spare share of own cells", [spare["share"] if spare else "0" for spare in counts]))
    rows.append(("spare check", [spare["check"] if spare else "none" for spare in counts]))

    # SIGN-OFF FIGURES
    for name, key, show in ROWS:
        if key == "placed_cells":
            continue
        rows.append((name, [show(value(figures, key, path)) for figures, path in zip(values, reports)]))
        if key == "utilisation_pct":
            rows.append(("die area (um2)",
                         [f"{value(figures, 'die_area_um2', path):,.1f}" for figures, path in zip(values, reports)]))
        if key == "power_mw":
            rows.append(("leakage power at TT (uW)", [f"{1000 * value(figures, 'leakage_power_mw', path):,.1f}"
                                                      for figures, path in zip(values, reports)]))
    rows.append(("hold buffers", [hold_buffers(path, level) for path in holds]))

    # EVENT STAGE
    if level == "trig_top":
        paths = [event_paths(column[5]) for column in columns]
        rows.append(("event stage, worst setup path (ps)", [path["max"] for path in paths]))
        rows.append(("event stage, worst hold path (ps)", [path["min"] for path in paths]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=7, action="append", required=True,
                        metavar=("NAME", "CHANNEL_REPORT", "CHANNEL_HOLD_LOG", "TOP_REPORT", "TOP_HOLD_LOG",
                                 "EVENT_LOG", "SPARE_DIR"))
    args = parser.parse_args()
    for column in args.column:
        for path in column[1:6] + ([column[6]] if column[6] != "none" else []):
            if not Path(path).exists():
                sys.exit(f"{column[0]}: no {path}")
    out = [table(TITLES[level], [column[:3] for column in args.column], level_rows(level, args.column))
           for level in LEVELS]
    print("\n\n".join(out))


if __name__ == "__main__":
    main()
