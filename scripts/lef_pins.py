#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts of one macro: the outline (SIZE, ORIGIN, CLASS, SYMMETRY) and every pin's
direction, use and port shapes (layer and rectangle) must be the same. The obstructions may differ: each layer's
shapes are compared and the change printed, since the chip sees it, but it does not fail the comparison.

    lef_pins.py OLD.lef NEW.lef

Prints LEF PINS UNCHANGED or each difference, then LEF PINS FAIL (exit 1). A file without a macro or a pin stops it.
"""
import re
import sys
from collections import defaultdict
from pathlib import Path


def parse(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    macro = None
    header = {}
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    section = None
    layer = None
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
            section = "macro"
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
            section = "pin"
            continue
        if section == "pin" and words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = "macro"
            pin = None
            continue
        if words[0] == "OBS":
            section = "obs"
            continue
        if section == "obs" and words == ["END"]:
            section = "macro"
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] in ("RECT", "POLYGON"):
            shape = (layer, words[0], tuple(words[1:]))
            if section == "pin":
                pins[pin]["shapes"].append(shape)
            elif section == "obs":
                obstructions[layer].append(shape[1:])
            continue
        if section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = " ".join(words[1:])
        elif section == "macro" and words[0] in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN", "SITE"):
            header[words[0]] = " ".join(words[1:])
    if macro is None or not pins:
        sys.exit(f"lef_pins: no macro with pins in {path}")
    for value in pins.values():
        value["shapes"].sort()
    return macro, header, pins, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py OLD.lef NEW.lef")
    old_macro, old_header, old_pins, old_obs = parse(sys.argv[1])
    new_macro, new_header, new_pins, new_obs = parse(sys.argv[2])
    faults = []
    if old_macro != new_macro:
        faults.append(f"macro {old_macro} became {new_macro}")
    for key in sorted(set(old_header) | set(new_header)):
        if old_header.get(key) != new_header.get(key):
            faults.append(f"{key} {old_header.get(key)} became {new_header.get(key)}")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            faults.append(f"pin {name} changed: {old_pins[name]} became {new_pins[name]}")
    shapes = sum(len(value["shapes"]) for value in new_pins.values())
    layers = sorted(set(old_obs) | set(new_obs))
    changed = [l for l in layers if sorted(old_obs[l]) != sorted(new_obs[l])]
    if changed:
        for l in changed:
            print(f"LEF OBSTRUCTIONS on {l}: {len(old_obs[l])} shapes {sorted(old_obs[l])[:2]} became {len(new_obs[l])}"
                  f" shapes {sorted(new_obs[l])[:2]}")
    else:
        print(f"LEF OBSTRUCTIONS unchanged on {len(layers)} layers ({', '.join(layers)})")
    if faults:
        for fault in faults:
            print(f"LEF PINS: {fault}")
        print(f"LEF PINS FAIL: {len(faults)} differences")
        sys.exit(1)
    print(f"LEF PINS UNCHANGED: {new_macro}, {len(new_pins)} pins, {shapes} shapes, outline {new_header.get('SIZE')}")


if __name__ == "__main__":
    main()
