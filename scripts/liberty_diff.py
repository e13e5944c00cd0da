#!/usr/bin/env python3
"""What changes between two releases of the partition's timing model at one corner: the cell's area, the pins and
their capacitance, the clock-tree arcs, and for each port group and arc kind (hold, setup, clock to output, under each
test_mode condition) the largest table entry and how far it moved.

    liberty_diff.py OLD.lib NEW.lib

A pin or arc that is in one model and not the other is printed as such. A file without a cell or a pin stops it.
"""
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUP = re.compile(r"\[.*")


def blocks(text, keyword):
    """(name, body) of every 'keyword("name") { ... }' at any depth, by brace counting."""
    out = []
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth, i = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            i += 1
        out.append((match[1], text[match.end():i - 1]))
    return out


def parse(path):
    text = Path(path).read_text()
    cells = blocks(text, "cell")
    if not cells:
        sys.exit(f"liberty_diff: no cell in {path}")
    name, body = cells[0]
    area = re.search(r"\barea\s*:\s*([\d.]+)", body)
    pins = {}
    arcs = defaultdict(list)  # (group, kind, condition) -> values
    for pin, pin_body in blocks(body, "pin"):
        cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body)
        pins[pin] = float(cap[1]) if cap else None
        for _, timing in blocks(pin_body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            when = re.search(r'when\s*:\s*"([^"]*)"', timing)
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', timing)
            kind = kind[1] if kind else "combinational"
            key = (GROUP.sub("", pin), kind, related[1] if related else "", when[1] if when else "")
            for table in re.findall(r'values\s*\(([^;]*)\)\s*;', timing):
                arcs[key].extend(float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table))
    if not pins:
        sys.exit(f"liberty_diff: no pin in {path}")
    return name, float(area[1]) if area else None, pins, arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_diff.py OLD.lib NEW.lib")
    old_name, old_area, old_pins, old_arcs = parse(sys.argv[1])
    new_name, new_area, new_pins, new_arcs = parse(sys.argv[2])
    print(f"cell {old_name} -> {new_name}, area {old_area} -> {new_area}")
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        print(f"pin {pin} only in {'the old' if pin in old_pins else 'the new'} model")
    moved = [p for p in sorted(set(old_pins) & set(new_pins)) if old_pins[p] != new_pins[p]]
    print(f"pins {len(new_pins)}, capacitance changed on {len(moved)}"
          + (": " + ", ".join(f"{p} {old_pins[p]} -> {new_pins[p]}" for p in moved[:8]) if moved else ""))
    print("group, arc, related pin, condition: largest entry old -> new (ps), largest move of any entry")
    for key in sorted(set(old_arcs) | set(new_arcs)):
        group, kind, related, when = key
        label = f"{group}, {kind}, {related or '-'}, {when or 'always'}"
        if key not in old_arcs or key not in new_arcs:
            print(f"{label}: only in {'the old' if key in old_arcs else 'the new'} model")
            continue
        old, new = old_arcs[key], new_arcs[key]
        shift = max(abs(a - b) for a, b in zip(old, new)) if len(old) == len(new) else float("nan")
        print(f"{label}: {max(old):.1f} -> {max(new):.1f}, {shift:.1f}")


if __name__ == "__main__":
    main()
