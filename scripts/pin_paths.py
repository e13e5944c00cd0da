#!/usr/bin/env python3
"""The view check's comparison read from the worst path through each partition pin in place of the timer's pin
slack. Reads the tables that scripts/pin_paths.tcl writes in the view check's sessions (run the check with
TIMING_PROBE=scripts/pin_paths.tcl and TIMING_PROBE_OUT=FOLDER) and writes FOLDER/paths.csv in the form of the check's
views_flat.csv, for scripts/view_table.py."""
import csv
import sys
from pathlib import Path

from flat_timing import MODES

CHECK_CORNERS = {"setup": "SS", "hold": "FF"}


def read(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 4:
            raise ValueError(f"{path}: cannot read '{line}'")
        instance, port, setup, hold = words
        found[(instance, port)] = {"setup": None if setup == "inf" else float(setup),
                                   "hold": None if hold == "inf" else float(hold)}
    if not found:
        raise ValueError(f"{path}: no pins")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_paths.py FOLDER")
    folder = Path(sys.argv[1])
    rows = []
    try:
        modes = [mode for mode in MODES if (folder / f"{mode}_SS_views.tsv").is_file()]
        if not modes:
            raise ValueError(f"{folder} holds no probe tables")
        for mode in modes:
            for check, corner in CHECK_CORNERS.items():
                views, flat = (read(folder / f"{mode}_{corner}_{side}.tsv") for side in ("views", "flat"))
                if set(views) != set(flat):
                    raise ValueError(f"{mode} {corner}: the readings time different pins")
                for (instance, port), entry in sorted(views.items()):
                    ours, theirs = entry[check], flat[(instance, port)][check]
                    if ours is None and theirs is None:
                        continue
                    difference = (float("inf") if ours is None else float("-inf") if theirs is None else
                                  ours - theirs)
                    rows.append({"mode": mode, "check": check, "corner": corner, "instance": instance, "port": port,
                                 "views_ps": "" if ours is None else f"{ours:.1f}",
                                 "flat_ps": "" if theirs is None else f"{theirs:.1f}",
                                 "difference_ps": f"{difference:.1f}"})
    except (OSError, ValueError) as error:
        sys.exit(f"pin_paths: {error}")
    with open(folder / "paths.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    worst = max(rows, key=lambda row: float(row["difference_ps"]))
    print(f"PIN PATHS {len(rows)} pin readings, largest difference {worst['difference_ps']} ps at {worst['mode']} "
          f"{worst['check']} {worst['instance']}/{worst['port']}")


if __name__ == "__main__":
    main()
