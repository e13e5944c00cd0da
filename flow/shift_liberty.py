#!/usr/bin/env python3
"""Copies a kit Liberty file for the shift views. The clock gate's clock arc is conditioned on its enables, so the
timer passes no edge where the test enable is held at 1 (shift) and leaves the gated registers untimed; sign-off drops
that condition, and so does this copy."""
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shift_liberty.py SOURCE TARGET")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if "_SEQ_" in source.name:
        count = text.count(CONDITION)
        if not count:
            sys.exit(f"shift_liberty: {source} has no clock gate condition '{CONDITION}'")
        text = text.replace(CONDITION, "")
    part = target.with_name(target.name + ".part")
    part.write_text(text)
    part.replace(target)


if __name__ == "__main__":
    main()
