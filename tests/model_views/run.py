#!/usr/bin/env python3
"""Small checks of the partition model's writing, each on its own input:
- the timer honours a timing arc's condition on test_mode under each mode's case analysis;
- the shift Liberty copy drops the clock gate's condition, and stops on a SEQ file without it;
- the calibration writes both modes' arcs with their conditions and grids, from a small written model, and the timer
  reads them; it stops where the top's early derate is above the measured ratio."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "flow"))
import model_calibrate  # noqa: E402

failures = []


def check(name, good, detail=""):
    print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not good:
        failures.append(name)


def sta(script):
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# CONDITIONS
code, text = sta(HERE / "conditions.tcl")
found = dict(re.findall(r"SLACK test_mode=(\S+) (\S+)", text))
check("conditional arcs follow the case analysis", code == 0 and found == {"0": "390.0", "1": "100.0", "free": "100.0"},
      str(found))

# SHIFT LIBERTY
work = Path(tempfile.mkdtemp())
seq = work / "kit_SEQ_test.lib"
seq.write_text('cell (ICG) { pin (GCLK) { timing () { when : "(ENA) + (!ENA * SE)"; } } }\n')
result = subprocess.run([sys.executable, str(ROOT / "flow/shift_liberty.py"), str(seq), str(work / "out_SEQ.lib")],
                        capture_output=True, text=True)
copied = (work / "out_SEQ.lib").read_text() if (work / "out_SEQ.lib").is_file() else ""
check("shift Liberty drops the clock gate's condition", result.returncode == 0 and "when" not in copied)
plain = work / "plain_SEQ_x.lib"
plain.write_text(copied)
result = subprocess.run([sys.executable, str(ROOT / "flow/shift_liberty.py"), str(plain),
                         str(work / "again_SEQ_x.lib")], capture_output=True, text=True)
check("shift Liberty stops on a SEQ file without the condition", result.returncode != 0, result.stderr.strip())

# CALIBRATION
RAW = """library (small) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell ("trig_channel") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("SETUP");
        }
        fall_constraint(scalar) {
          values("SETUP");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("100.0, 110.0");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0");
          values("10.0, 20.0");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0");
          values("100.0, 110.0");
        }
        fall_transition(template_1) {
          index_1("1.0, 2.0");
          values("10.0, 20.0");
        }
      }
    }
  }
}
"""
slews, clock_slews, loads = [5.0, 40.0], [5.0, 20.0], [1.0, 2.0]
raws = {}
for mode, setup in (("func", "20.0"), ("shift", "50.0")):
    path = work / f"raw_{mode}.lib"
    path.write_text(RAW.replace("SETUP", setup))
    raws[mode] = model_calibrate.read_model(path)


def facts(shift):
    # The model alone reads 900 ps of setup slack at d; the netlist 2 ps less at the larger clock drive. The clock
    # drive puts the clock 1 ps (first drive) and 3 ps (second) later at the model's pin than an ideal clock.
    def edges(setup):
        return {"setup_rise": setup, "setup_fall": setup, "hold_rise": None, "hold_fall": None}

    def output(late, early, slew):
        return {"slack_max_rise": 1000.0 - late, "slack_max_fall": 1000.0 - late, "slack_min_rise": early,
                "slack_min_fall": early, "slew_max_rise": slew, "slew_max_fall": slew, "slew_min_rise": slew - 1.0,
                "slew_min_fall": slew - 1.0}
    later = {5.0: 1.0, 20.0: 3.0}
    model = {("d", "clk", slew, clock_slew): edges(900.0 - shift) for slew in slews for clock_slew in clock_slews}
    checks = {("d", "clk", slew, clock_slew): edges(900.0 - shift - (2.0 if clock_slew == 20.0 else 0.0))
              for slew in slews for clock_slew in clock_slews}
    netlist = {("q", "clk", clock_slew, load): output(105.0 * load + later[clock_slew], 90.0 * load + later[clock_slew],
                                                      10.0 * load) for clock_slew in clock_slews for load in loads}
    alone = {("q", "clk", clock_slew, loads[0]): output(100.0 + later[clock_slew], 90.0 + later[clock_slew], 10.0)
             for clock_slew in clock_slews}
    ideal = {("q", "clk", 0.0, loads[0]): output(100.0, 90.0, 10.0)}
    clocks = {(clock, clock_slew): clock_slew + 2.0 for clock in ("clk", "ring_clk") for clock_slew in clock_slews}
    return {"model": (model, alone, clocks), "netlist": (checks, netlist, clocks), "ideal": ({}, ideal, clocks)}


out = work / "model.lib"
found, ratios = model_calibrate.write_model(raws, {"func": facts(0.0), "shift": facts(30.0)}, out, slews,
                                            clock_slews, loads, (0.89, 1.05), 320.0)
written = out.read_text()
check("both modes' arcs with their conditions", written.count('when : "!test_mode";') == 2 and
      written.count('when : "test_mode";') == 2)
check("check arcs raised at the larger clock drive only",
      sorted({added for *_, added in found}) == [2.0] and '"20.00000, 22.00000"' in written, str(found))
check("check and output arcs indexed by the transition at the model's pin", 'index_2("7.00000, 22.00000");' in written
      and 'index_1("7.00000, 22.00000");' in written)
check("output arcs from the netlist's late arrival over the late derate", '"100.00000, 200.00000"' in written)
check("output pin without its own capacitance", re.search(r'pin\("q"\)\s*\{\s*direction : output;\s*capacitance : 0\.0000;',
                                                          written) is not None)
check("early over late measured", min(ratio for ratio, *_ in ratios) == 90.0 / 105.0)
try:
    model_calibrate.early_bound(ratios, (0.91, 1.05))
    check("calibration stops where the early derate is above the ratio", False)
except ValueError as error:
    check("calibration stops where the early derate is above the ratio", True, str(error))
check("calibration takes an early derate below the ratio", model_calibrate.early_bound(ratios, (0.89, 1.05))[1] > 0.89)
reader = work / "read.tcl"
reader.write_text(f"read_liberty {out}\nputs \"READ [llength [get_lib_cells */trig_channel]]\"\n")
code, text = sta(reader)
check("the timer reads the written model", code == 0 and "READ 1" in text and "Error" not in text,
      text.strip().splitlines()[-1] if text.strip() else "")

if failures:
    print(f"MODEL VIEWS TESTS FAIL ({len(failures)})")
    sys.exit(1)
print("MODEL VIEWS TESTS PASS")
