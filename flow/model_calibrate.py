#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

PORT_SCRIPT = Path(__file__).resolve().parent / "openroad/model_ports.tcl"
SLEWS = [5.0, 40.0, 80.0, 160.0, 320.0]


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
def port_timing(side, libs, netlist, top, spef, facts, log, slews, derate=True, bounds=True):
    env = dict(os.environ)
    env.update({
        "MODEL_SIDE": side,
        "MODEL_LIBS": " ".join(str(lib) for lib in libs),
        "MODEL_NETLIST": str(netlist),
        "MODEL_TOP": top,
        "MODEL_SPEF": str(spef),
        "MODEL_FACTS": str(facts),
        "MODEL_DERATE": "1" if derate else "0",
        "MODEL_BOUNDS": "1" if bounds else "0",
        "MODEL_SLEWS": " ".join(f"{slew:g}" for slew in slews),
    })
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(PORT_SCRIPT)], env=env,
                              stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    problems = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if code != 0 or problems or f"MODEL PORTS DONE {side}" not in text:
        raise RuntimeError(f"{log}: exit {code}; " + "; ".join(problems[:5]))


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
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not facts:
        raise ValueError(f"{path}: no ports")
    return facts


def as_number(value):
    return None if value == "inf" else float(value)


# CORRECTIONS
# An input check arc is raised at each transition by the amount that the model alone reads more slack than the
# routed netlist, never lowered, so the model is nowhere optimistic in this context.
def corrections(model, netlist, slews):
    if set(model) != set(netlist):
        raise ValueError("the model and the netlist time different ports: " +
                         " ".join(f"{port}/{clock}" for port, clock, _ in sorted(set(model) ^ set(netlist))))
    found = {}
    for port, clock in sorted({(port, clock) for port, clock, _ in model}):
        if model[(port, clock, slews[0])]["direction"] != "input":
            continue
        for check in ("setup", "hold"):
            added = []
            for slew in slews:
                ours, theirs = model[(port, clock, slew)][check], netlist[(port, clock, slew)][check]
                if (ours is None) != (theirs is None):
                    raise ValueError(f"{port} {check} to {clock} at {slew:g} ps is timed on one side only")
                added.append(0.0 if ours is None else max(0.0, ours - theirs))
            if any(added):
                found[(port, clock, check)] = added
    return found


TEMPLATE = "constraint_transition"
# write_timing_model gives the inputs no transition limit, so the top's repair left a long reset net at 481 ps on a
# partition pin, which sign-off then did not check. Each input drives one port buffer beside its pin (buffer_ports in
# the partition's repair stage), so the kit's own limit on that buffer's input, 320 ps, stands for the pin.
MAX_TRANSITION = 320.0


def calibrate(raw, out, found, slews, max_transition):
    limited = 0
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    pin = direction = related = kind = None
    key = None
    applied = set()
    lines = []
    for line in Path(raw).read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, direction, related, kind = match.group(1), None, None, None
        if re.match(r'\s*bus\("[^"]+"\)\s*\{', line):
            pin = None
        match = re.match(r"(\s*)direction\s*:\s*(\w+)\s*;", line)
        if match:
            direction = match.group(2)
            if pin and direction == "input":
                lines.append(line)
                line = f"{match.group(1)}max_transition : {max_transition:.1f};"
                limited += 1
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        match = re.match(r"(\s*)(rise|fall)_constraint\((\w+)\)(.*)", line)
        if match and direction == "input" and kind:
            check = "setup" if kind.startswith("setup") else "hold" if kind.startswith("hold") else None
            key = (pin, related, check) if (pin, related, check) in found else None
            if key:
                if match.group(3) != "scalar":
                    raise ValueError(f"{pin}: check arc to {related} is not scalar")
                line = f"{match.group(1)}{match.group(2)}_constraint({TEMPLATE}){match.group(4)}"
        match = re.match(r'(\s*)values\("([^"]*)"\);', line)
        if match and key:
            value = float(match.group(2))
            lines.append(f'{match.group(1)}index_1("{index}");')
            line = f'{match.group(1)}values("' + ", ".join(f"{value + added:.5f}" for added in found[key]) + '");'
            applied.add(key)
            key = None
        lines.append(line)
        if line.strip().startswith("lu_table_template(template_1)"):
            template_at = len(lines) - 1
    missing = sorted(set(found) - applied)
    if missing:
        raise ValueError("no check arc for " + " ".join("/".join(key) for key in missing))
    closing = next(at for at in range(template_at, len(lines)) if lines[at].strip() == "}")
    lines[closing + 1:closing + 1] = [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                                      f'    index_1("{index}");', "  }"]
    if not limited:
        raise ValueError("no input pin found for the transition limit")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model from write_timing_model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--slews", nargs="+", type=float, default=SLEWS, help="input transitions of the check arcs, ps")
    parser.add_argument("--max-transition", type=float, default=MAX_TRANSITION,
                        help="transition limit written on every input pin, ps")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper(args.netlist, work / "model_wrapper.v")
    sides = {
        "netlist": (args.libs, args.netlist, "trig_channel"),
        "model": (args.libs + [args.raw], work / "model_wrapper.v", "model_wrapper"),
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(port_timing, side, libs, netlist, top, args.spef, work / f"{side}.tsv",
                            work / f"{side}.log", args.slews) for side, (libs, netlist, top) in sides.items()]
        for job in jobs:
            job.result()
    found = corrections(read_facts(work / "model.tsv"), read_facts(work / "netlist.tsv"), args.slews)
    calibrate(args.raw, args.out, found, args.slews, args.max_transition)
    with open(work / "corrections.tsv", "w") as table:
        table.write("port\tclock\tcheck\t" + "\t".join(f"added_at_{slew:g}_ps" for slew in args.slews) + "\n")
        for (port, clock, check), added in sorted(found.items()):
            table.write(f"{port}\t{clock}\t{check}\t" + "\t".join(f"{value:.2f}" for value in added) + "\n")
    largest = max(found.items(), key=lambda item: max(item[1])) if found else None
    print(f"MODEL CALIBRATED {len(found)} check arcs raised" +
          (f", most {max(largest[1]):.1f} ps at {'/'.join(largest[0])}" if largest else ""))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"model_calibrate: {error}")
