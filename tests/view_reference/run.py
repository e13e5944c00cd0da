#!/usr/bin/env python3
import os
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import GROUPS, KIT_LIB, bad_lines, run  # noqa: E402
from view_check import forced_reference_sdc  # noqa: E402

failures = []


def outcome_of(name, expected, outcome, detail):
    print(f"{name}: {outcome}{', ' + detail if detail else ''}")
    if outcome != expected:
        failures.append(f"{name} gave {outcome}, expected {expected}")


# THE TOP'S SDC
# Every at_mean_arrival call must be replaced, once for each clock, or the derivation stops.
top = (ROOT / "constraints/trig_top.sdc").read_text()
good = {"clk": ["u_spine.core_q$_DFF_P_/CLK"], "ring_clk": ["u_spine.ring_q$_DFF_P_/CLK"]}
cases = [
    ("top SDC", top, good, "pass"),
    ("second call for clk", top + "\nset late_clock [at_mean_arrival clk]\n", good, "fail"),
    ("call in another form", top + "\nset late_clock [eval at_mean_arrival clk]\n", good, "fail"),
    ("no register for ring_clk", top, {"clk": good["clk"]}, "fail"),
    ("two registers for clk", top, {**good, "clk": good["clk"] * 2}, "fail"),
    ("pin name with a brace", top, {**good, "clk": ["u_spine.core_q}/CLK"]}, "fail"),
]
for name, text, references, expected in cases:
    try:
        derived = forced_reference_sdc(text, references)
    except ValueError as error:
        outcome_of(name, expected, "fail", str(error))
        continue
    calls = derived.count("[fixed_reference ")
    left = len(re.findall(r"\[at_mean_arrival \w", derived))
    outcome_of(name, expected, "pass" if calls == 2 and left == 0 else "fail", f"{calls} calls replaced, {left} left")

# SESSIONS
# The reference pin is looked up when the SDC is read, so a name that the netlist lacks stops the session.
library = KIT_LIB / f"asap7sc7p5t_SEQ_RVT_TT_nldm_{GROUPS['SEQ']}.lib"
with tempfile.TemporaryDirectory() as folder:
    for name, pin, expected in [("existing register", "second/CLK", "pass"), ("missing register", "third/CLK", "fail")]:
        stem = Path(folder) / name.replace(" ", "_")
        stem.with_suffix(".sdc").write_text(forced_reference_sdc((HERE / "pair.sdc").read_text(), {"clk": [pin]}))
        env = dict(os.environ, REFERENCE_LIB=str(library), REFERENCE_SDC=str(stem.with_suffix(".sdc")))
        try:
            code = run(["sta", "-no_splash", "-exit", str(HERE / "session.tcl")], stem.with_suffix(".log"), env, 120)
        except OSError as error:
            failures.append(f"{name}: {error}")
            continue
        problems = bad_lines(stem.with_suffix(".log"), "REFERENCE SESSION DONE")
        outcome = "pass" if code == 0 and not problems else "fail"
        outcome_of(name, expected, outcome, f"exit {code}; " + "; ".join(problems[:2]))

if failures:
    print("VIEW REFERENCE TEST FAIL: " + "; ".join(failures))
    sys.exit(1)
print("VIEW REFERENCE TEST PASS")
