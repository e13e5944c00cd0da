#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

PORT_SCRIPT = Path(__file__).resolve().parent / "openroad/model_ports.tcl"
# Input transitions of the check arcs, ps. A check's slack bends most at small transitions, where the points lie
# closest, so that the timer's linear interpolation between them stays near the netlist.
SLEWS = [5.0, 10.0, 20.0, 30.0, 40.0, 60.0, 80.0, 120.0, 160.0, 240.0, 320.0]
# The clock pins are driven as the top's trunk drives them, by this cell at these input transitions, ps; the arcs are
# indexed by the transition that the driver then gives the model's pin.
CLOCK_DRIVER = "BUFx12_ASAP7_75t_L"
CLOCK_SLEWS = [20.0, 40.0, 80.0, 160.0, 320.0]
# Loads of the output arcs, fF: the top's wire at u_ch1/scan_out[3] alone held 17.9 fF in the clean run
LOADS = [1.0, 2.0, 4.0, 6.0, 8.0, 12.0, 16.0, 24.0, 32.0, 48.0, 64.0, 96.0]
# The clock pins' drive of the port timing that the view check compares: the model's pins then see 15 to 18 ps at SS
REPORT_CLOCK_DRIVE = 40.0
PERIODS = {"clk": 1000.0, "ring_clk": 10000.0}
# Each mode's arcs hold where test_mode has that mode's value; the timer drops an arc whose condition is false under
# the case analysis of the mode.
MODES = {"func": ("!test_mode", "test_mode == 1'b0"), "shift": ("test_mode", "test_mode == 1'b1")}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CHECK_TEMPLATE = "constraint_grid"
OUTPUT_TEMPLATE = "output_grid"
# write_timing_model gives the inputs no transition limit, so the top's repair left a long reset net at 481 ps on a
# partition pin, which sign-off then did not check. Each input drives one port buffer beside its pin (buffer_ports in
# the partition's repair stage), so the kit's own limit on that buffer's input, 320 ps, stands for the pin.
MAX_TRANSITION = 320.0


# WRAPPER
# The model alone, with its ports wired straight to the wrapper's
def wrapper(netlist, target):
    text = Path(netlist).read_text()
    if re.findall(r"^module\s+(\S+)", text, re.MULTILINE) != ["trig_channel"]:
        raise ValueError(f"{netlist} does not hold the partition alone")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.MULTILINE)
    if not ports:
        raise ValueError(f"{netlist} declares no ports")
    lines = [f"module model_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  trig_channel u_model ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


# PORT TIMING
def port_timing(side, libs, netlist, top, spef, facts, log, slews, derate=True, bounds=True, mode="func",
                clock_slew=0.0, grid=None, cell_derate=None, clock_driver=None):
    env = dict(os.environ)
    env.update({
        "MODEL_SIDE": side,
        "MODEL_MODE": mode,
        "MODEL_LIBS": " ".join(str(lib) for lib in libs),
        "MODEL_NETLIST": str(netlist),
        "MODEL_TOP": top,
        "MODEL_SPEF": str(spef),
        "MODEL_FACTS": str(facts),
        "MODEL_DERATE": "1" if derate else "0",
        "MODEL_BOUNDS": "1" if bounds else "0",
        "MODEL_SLEWS": " ".join(f"{slew:g}" for slew in slews),
        "MODEL_CLOCK_SLEW": f"{clock_slew:g}",
        "MODEL_GRID": "1" if grid else "0",
    })
    if grid:
        clock_slews, loads = grid
        env["MODEL_CLOCK_SLEWS"] = " ".join(f"{slew:g}" for slew in clock_slews)
        env["MODEL_LOADS"] = " ".join(f"{load:g}" for load in loads)
    if clock_driver:
        env["MODEL_CLOCK_DRIVER"] = clock_driver
    if cell_derate:
        env["MODEL_CELL_DERATE"] = " ".join(f"{value:g}" for value in cell_derate)
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(PORT_SCRIPT)], env=env,
                              stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    problems = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if code != 0 or problems or f"MODEL PORTS DONE {side}" not in text:
        raise RuntimeError(f"{log}: exit {code}; " + "; ".join(problems[:5]))


def as_number(value):
    return None if value == "inf" else float(value)


def read_facts(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "time_unit":
            if words[1] != "ps":
                raise ValueError(f"{path}: time unit {words[1]}")
        elif words[0] == "port" and len(words) == 7:
            port, direction, clock, slew, setup, hold = words[1:]
            facts[(port, clock, float(slew))] = {"direction": direction, "setup": as_number(setup),
                                                 "hold": as_number(hold)}
        elif words[0] in ("check", "output"):
            continue
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not facts:
        raise ValueError(f"{path}: no ports")
    return facts


CHECK_FIELDS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
OUTPUT_FIELDS = ["slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall",
                 "slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall"]


def read_grid(path):
    checks, outputs, clocks = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock" and len(words) == 4:
            clocks[(words[1], float(words[2]))] = as_number(words[3])
        elif words[0] == "check" and len(words) == 5 + len(CHECK_FIELDS):
            port, clock, slew, clock_slew = words[1:5]
            checks[(port, clock, float(slew), float(clock_slew))] = dict(
                zip(CHECK_FIELDS, (as_number(value) for value in words[5:])))
        elif words[0] == "output" and len(words) == 5 + len(OUTPUT_FIELDS):
            port, clock, clock_slew, load = words[1:5]
            outputs[(port, clock, float(clock_slew), float(load))] = dict(
                zip(OUTPUT_FIELDS, (as_number(value) for value in words[5:])))
        elif words[0] not in ("time_unit", "port"):
            raise ValueError(f"{path}: cannot read '{line}'")
    if not checks or not outputs or not clocks:
        raise ValueError(f"{path}: no port grid")
    return checks, outputs, clocks


# LIBERTY
def block_end(lines, start):
    depth = 0
    for at in range(start, len(lines)):
        depth += lines[at].count("{") - lines[at].count("}")
        if depth == 0:
            return at
    raise ValueError(f"unclosed group at line {start + 1}")


def parse_timing(lines):
    arc = {"tables": {}}
    at = 0
    while at < len(lines):
        line = lines[at]
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            arc["related"] = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            arc["type"] = match.group(1)
        if re.match(r"\s*when\s*:", line):
            raise ValueError("the written model already has a conditional arc")
        match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
        if match and at > 0:
            end = block_end(lines, at)
            body = " ".join(lines[at + 1:end])
            values = re.search(r'values\(([^)]*)\)', body)
            if not values:
                raise ValueError(f"table {match.group(1)} has no values")
            arc["tables"][match.group(1)] = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                                   values.group(1))]
            at = end
        at += 1
    if "type" not in arc:
        raise ValueError("timing group without timing_type")
    return arc


def read_model(path):
    """Pins of the written model in order, each with its attribute lines and timing groups."""
    lines = Path(path).read_text().splitlines()
    pins = {}
    at = 0
    while at < len(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[at])
        if match:
            end = block_end(lines, at)
            arcs, raw = [], []
            inner = at + 1
            while inner < end:
                if re.match(r"\s*timing\(\)\s*\{", lines[inner]):
                    close = block_end(lines, inner)
                    group = lines[inner:close + 1]
                    arcs.append(parse_timing(group))
                    raw.append(group)
                    inner = close + 1
                    continue
                inner += 1
            pins[match.group(1)] = {"arcs": arcs, "raw": raw, "span": (at, end)}
            at = end
        at += 1
    if not pins:
        raise ValueError(f"{path}: no pins")
    return lines, pins


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(indent, name, template, index_1, index_2, rows):
    text = [f"{indent}{name}({template}) {{", f'{indent}  index_1("{numbers(index_1)}");',
            f'{indent}  index_2("{numbers(index_2)}");']
    text.append(f"{indent}  values(" + ", ".join(f'"{numbers(row)}"' for row in rows) + ");")
    text.append(f"{indent}}}")
    return text


# CHECK ARCS
# A check arc is moved, for a rising and a falling input at each input transition and clock pin drive, by the amount
# that the model alone reads more slack than the routed netlist, so that the model reads the netlist's own slack in
# this context. Raised only, the written model's single hold value stayed up to 30 ps pessimistic at large
# transitions. The written model's rise and fall values of the reset arcs lay 11 ps apart where the netlist's lie
# 5 ps apart, so one correction for both left u_ch3/rst_n 4.9 ps optimistic at the top.
def check_arc(pin, arc, model, netlist, slews, clock_slews, clock_index, indent, when):
    check = CHECKS.get(arc["type"])
    if check is None:
        raise ValueError(f"{pin}: check arc of type {arc['type']}")
    text = [f"{indent}timing() {{", f'{indent}  related_pin : "{arc["related"]}";',
            f"{indent}  timing_type : {arc['type']};", f'{indent}  when : "{when[0]}";',
            f'{indent}  sdf_cond : "{when[1]}";']
    largest = 0.0
    for edge in ("rise", "fall"):
        name = f"{edge}_constraint"
        field = f"{check}_{edge}"
        values = arc["tables"].get(name)
        if values is None or len(values) != 1:
            raise ValueError(f"{pin}: {name} to {arc['related']} is not scalar")
        rows = []
        for slew in slews:
            row = []
            for clock_slew in clock_slews:
                ours = model.get((pin, arc["related"], slew, clock_slew))
                theirs = netlist.get((pin, arc["related"], slew, clock_slew))
                if ours is None or theirs is None:
                    side = "model" if ours is None else "netlist"
                    raise ValueError(f"{pin} to {arc['related']} at {slew:g}/{clock_slew:g} ps is not timed on the {side}")
                if (ours[field] is None) != (theirs[field] is None):
                    raise ValueError(f"{pin} {field} to {arc['related']} at {slew:g}/{clock_slew:g} ps is timed on one "
                                     "side only")
                added = 0.0 if ours[field] is None else ours[field] - theirs[field]
                largest = max(largest, abs(added))
                row.append(values[0] + added)
            rows.append(row)
        text += table(indent + "  ", name, CHECK_TEMPLATE, slews, clock_index[arc["related"]], rows)
    text.append(f"{indent}}}")
    return text, (pin, arc["related"], check, largest)


# OUTPUT ARCS
# Each clock-to-output arc is the routed netlist's own arrival at the port, with the partition's derates, over the
# clock pin's drive and the load, counted from the model's pin: the netlist's arrival less the clock's arrival at the
# model's pin in the same drive, divided by the top's late derate, for the delay, and the larger transition for the
# slew. The clock's arrival at the model's pin is the model alone's output arrival in that drive less its arrival on an
# ideal clock, since the written model's arcs do not follow the clock's transition. The top's one early figure on the
# model must bound the netlist's earliest arrival everywhere.
def output_arc(pin, arc, outputs, clock_slews, loads, clock_index, late_derate, indent, when, ratios):
    if arc["type"] != "rising_edge":
        raise ValueError(f"{pin}: output arc of type {arc['type']}")
    netlist, model, ideal = outputs
    clock = arc["related"]
    period = PERIODS[clock]
    tables = {"cell_rise": [], "rise_transition": [], "cell_fall": [], "fall_transition": []}
    reference = ideal.get((pin, clock, 0.0, loads[0]))
    if reference is None:
        raise ValueError(f"{pin} from {clock} is not timed on the model alone with an ideal clock")
    for clock_slew in clock_slews:
        driven = model.get((pin, clock, clock_slew, loads[0]))
        if driven is None:
            raise ValueError(f"{pin} from {clock} at {clock_slew:g} ps is not timed on the model alone")
        rows = {name: [] for name in tables}
        for load in loads:
            found = netlist.get((pin, clock, clock_slew, load))
            if found is None or any(found[field] is None for field in OUTPUT_FIELDS):
                raise ValueError(f"{pin} from {clock} at {clock_slew:g} ps and {load:g} fF is not timed on the netlist")
            for edge in ("rise", "fall"):
                late = period - found[f"slack_max_{edge}"] - (reference[f"slack_max_{edge}"] -
                                                              driven[f"slack_max_{edge}"])
                early = found[f"slack_min_{edge}"] - (driven[f"slack_min_{edge}"] - reference[f"slack_min_{edge}"])
                if late <= 0 or early <= 0:
                    raise ValueError(f"{pin} from {clock}: arrival {late:.1f}/{early:.1f} ps")
                ratios.append((early / late, pin, clock, edge, clock_slew, load))
                rows[f"cell_{edge}"].append(late / late_derate)
                rows[f"{edge}_transition"].append(max(found[f"slew_max_{edge}"], found[f"slew_min_{edge}"]))
        for name in tables:
            tables[name].append(rows[name])
    text = [f"{indent}timing() {{", f'{indent}  related_pin : "{clock}";', f"{indent}  timing_type : rising_edge;",
            f'{indent}  when : "{when[0]}";', f'{indent}  sdf_cond : "{when[1]}";']
    for name, rows in tables.items():
        text += table(indent + "  ", name, OUTPUT_TEMPLATE, clock_index[clock], loads, rows)
    text.append(f"{indent}}}")
    return text


def clock_index(clocks, clock_slews):
    """The transition at each clock pin of the model alone, at each drive of the grid."""
    index = {}
    for clock in PERIODS:
        values = [clocks.get((clock, slew)) for slew in clock_slews]
        if any(value is None for value in values) or any(b <= a for a, b in zip(values, values[1:])):
            raise ValueError(f"the model's {clock} pin transitions {values} do not rise with the drive")
        index[clock] = values
    return index


def write_model(raws, facts, out, slews, clock_slews, loads, derates, max_transition):
    """The functional model's pins, each with its arcs for both modes, from the tables measured in each mode."""
    lines, pins = raws["func"]
    found, ratios = [], []
    result = []
    at = 0
    spans = sorted((info["span"], name) for name, info in pins.items())
    for (start, end), name in spans:
        result += lines[at:start]
        info = pins[name]
        head = []
        inner = start
        direction = None
        indent = re.match(r"(\s*)", lines[start]).group(1) + "  "
        while inner < end:
            line = lines[inner]
            if re.match(r"\s*timing\(\)\s*\{", line):
                inner = block_end(lines, inner) + 1
                continue
            match = re.match(r"(\s*)direction\s*:\s*(\w+)\s*;", line)
            if match:
                direction = match.group(2)
            if inner > start and direction == "output" and re.match(r"\s*capacitance\s*:", line):
                # The output tables are timed with the load at the port and the partition's own wire inside them.
                line = re.sub(r":\s*[-\d.]+", ": 0.0000", line)
            head.append(line)
            if match and direction == "input":
                head.append(f"{match.group(1)}max_transition : {max_transition:.1f};")
            inner += 1
        arcs_text = []
        for mode, when in MODES.items():
            mode_pins = raws[mode][1]
            if name not in mode_pins:
                raise ValueError(f"{mode} model has no pin {name}")
            model_checks, model_outputs, clocks = facts[mode]["model"]
            checks, outputs, _ = facts[mode]["netlist"]
            ideal_outputs = facts[mode]["ideal"][1]
            index = clock_index(clocks, clock_slews)
            for arc, raw in zip(mode_pins[name]["arcs"], mode_pins[name]["raw"]):
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    if mode == "func":
                        arcs_text += raw
                elif direction == "input":
                    text, largest = check_arc(name, arc, model_checks, checks, slews, clock_slews, index, indent,
                                              when)
                    arcs_text += text
                    found.append((mode,) + largest)
                elif direction == "output":
                    arcs_text += output_arc(name, arc, (outputs, model_outputs, ideal_outputs), clock_slews, loads,
                                            index, derates[1], indent, when, ratios)
                else:
                    raise ValueError(f"{name}: arc on a pin of direction {direction}")
        result += head + arcs_text + [lines[end]]
        at = end + 1
    result += lines[at:]
    if not ratios:
        raise ValueError("no output arc")
    # Templates after the written one
    template_at = next(index for index, line in enumerate(result) if line.strip().startswith("lu_table_template"))
    closing = next(index for index in range(template_at, len(result)) if result[index].strip() == "}")
    result[closing + 1:closing + 1] = [
        f"  lu_table_template({CHECK_TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;", f'    index_1("{numbers(slews)}");',
        f'    index_2("{numbers(clock_slews)}");', "  }",
        f"  lu_table_template({OUTPUT_TEMPLATE}) {{", "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;", f'    index_1("{numbers(clock_slews)}");',
        f'    index_2("{numbers(loads)}");', "  }"]
    Path(out).write_text("\n".join(result) + "\n")
    return found, ratios


def early_bound(ratios, derates):
    """The least early-over-late ratio, and the early derate that it allows; stops where the top's is above it."""
    least = min(ratios)
    needed = least[0] * derates[1]
    if needed < derates[0]:
        raise ValueError(f"the top's early derate on the model, {derates[0]:g}, is above the netlist's earliest "
                         f"arrival over the late one times the late derate, {needed:.4f}, at {least[1]} {least[3]} "
                         f"from {least[2]} ({least[4]:g} ps, {least[5]:g} fF)")
    return least, needed


def sdc_figure(sdc, name):
    found = re.findall(rf"^set {name} ([0-9.]+)\s*$", Path(sdc).read_text(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{sdc} sets {name} {len(found)} times")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model from write_timing_model with the flow constraints")
    parser.add_argument("--raw-shift", required=True, help="model from write_timing_model in shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, which set the model's early derate")
    parser.add_argument("--slews", nargs="+", type=float, default=SLEWS, help="input transitions of the check arcs, ps")
    parser.add_argument("--clock-slews", nargs="+", type=float, default=CLOCK_SLEWS,
                        help="input transitions of the clock pins' driver, ps")
    parser.add_argument("--clock-driver", default=CLOCK_DRIVER, help="cell that drives the clock pins")
    parser.add_argument("--loads", nargs="+", type=float, default=LOADS, help="loads of the output arcs, fF")
    parser.add_argument("--max-transition", type=float, default=MAX_TRANSITION,
                        help="transition limit written on every input pin, ps")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    derates = (sdc_figure(args.top_sdc, "partition_early_derate"), sdc_figure(args.top_sdc, "cell_late_derate"))
    raws = {"func": read_model(args.raw), "shift": read_model(args.raw_shift)}
    loads = args.loads
    wrapper(args.netlist, work / "model_wrapper.v")
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        for mode, raw in (("func", args.raw), ("shift", args.raw_shift)):
            model = (args.libs + [raw], work / "model_wrapper.v", "model_wrapper")
            sides = {
                "netlist": ((args.libs, args.netlist, "trig_channel"), (args.clock_slews, loads), args.clock_driver),
                "model": (model, (args.clock_slews, loads[:1]), args.clock_driver),
                "ideal": (model, ([0.0], loads[:1]), None),
            }
            for side, ((libs, netlist, top), grid, driver) in sides.items():
                jobs[(mode, side)] = pool.submit(
                    port_timing, "netlist" if side == "netlist" else "model", libs, netlist, top, args.spef,
                    work / f"{side}_{mode}.tsv", work / f"{side}_{mode}.log", args.slews, mode=mode, grid=grid,
                    clock_driver=driver)
        for job in jobs.values():
            job.result()
    facts = {mode: {side: read_grid(work / f"{side}_{mode}.tsv") for side in ("netlist", "model", "ideal")}
             for mode in MODES}
    found, ratios = write_model(raws, facts, args.out, args.slews, args.clock_slews, loads, derates,
                                args.max_transition)
    with open(work / "corrections.tsv", "w") as table_file:
        table_file.write("mode\tport\tclock\tcheck\tlargest_move_ps\n")
        for mode, port, clock, check, added in sorted(found):
            table_file.write(f"{mode}\t{port}\t{clock}\t{check}\t{added:.2f}\n")
    ratios.sort()
    with open(work / "early_ratio.tsv", "w") as table_file:
        table_file.write("early_over_late\tport\tclock\tedge\tclock_drive_ps\tload_ff\n")
        for ratio, port, clock, edge, clock_slew, load in ratios:
            table_file.write(f"{ratio:.4f}\t{port}\t{clock}\t{edge}\t{clock_slew:g}\t{load:g}\n")
    least, needed = early_bound(ratios, derates)
    largest = max(found, key=lambda item: item[4])
    print(f"MODEL CALIBRATED {len(found)} check arcs in func and shift, moved at most {largest[4]:.1f} ps at "
          f"{largest[0]} {largest[1]}/{largest[2]}/{largest[3]}; output arcs from the netlist, early over late at "
          f"least {least[0]:.4f} ({least[1]} {least[3]}), early derate needed {needed:.4f}, given {derates[0]:g}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"model_calibrate: {error}")
