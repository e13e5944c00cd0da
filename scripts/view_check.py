#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import sys
import time
from pathlib import Path

from flat_timing import (CORNERS, INSTANCES, MODES, ROOT, SCRIPTS, bad_lines, budget_env, budgets, bus, fail,
                         flavours_of, grid, group_label, group_of, liberty, routed_inputs, run, timing_env)

sys.path.insert(0, str(ROOT / "flow"))
from model_calibrate import (CLOCK_DRIVER, REPORT_CLOCK_DRIVE, SLEWS, port_timing, sdc_figure,  # noqa: E402
                             wrapper)
from model_calibrate import read_facts as read_port_facts  # noqa: E402

# Setup is judged at the slow corner and hold at the fast one, as in sign-off and flat timing
CHECK_CORNERS = {"setup": "SS", "hold": "FF"}
MARGIN_PS = 2.0
SESSION_SETUP = ["libs", "odb", "spef", "sdc", "vars", "root"]


def picoseconds(value):
    return "inf" if value is None else f"{value:+.1f}"


def number(value, scale, where):
    if value == "inf":
        return None
    try:
        return float(value) * scale
    except ValueError:
        raise ValueError(f"{where}: cannot read '{value}'")


# SIGN-OFF SESSIONS
def signoff_session(path):
    text = Path(path).read_text()
    setup = {}
    for key in SESSION_SETUP:
        found = re.search(rf"^set ::so::{key} (.*)$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path} sets no ::so::{key}")
        setup[key] = re.findall(r'"([^"]*)"', found.group(1))
    for key in ("odb", "spef", "root"):
        if len(setup[key]) != 1 or not setup[key][0]:
            raise ValueError(f"{path} has no single {key}")
        setup[key] = setup[key][0]
    if len(setup["vars"]) % 2:
        raise ValueError(f"{path} has an odd list of variables")
    # Sign-off reads the SDC from its own checkout, which a moved build no longer has. Both readings take it from
    # this checkout instead.
    root = Path(setup["root"])
    setup["sdc"] = [str(Path(sdc).relative_to(root)) if Path(sdc).is_relative_to(root) else sdc for sdc in setup["sdc"]]
    if len(setup["sdc"]) != 1:
        raise ValueError(f"{path} reads {len(setup['sdc'])} SDC files, and flat timing reads one")
    return setup


def with_views(setup, corner, views):
    name = f"trig_channel_{corner}.lib"
    places = [index for index, lib in enumerate(setup["libs"]) if Path(lib).name == name]
    if len(places) != 1:
        raise ValueError(f"sign-off's session names {len(places)} libraries called {name}")
    if views is not None:
        setup["libs"][places[0]] = str(views / name)
    setup["model"] = setup["libs"][places[0]]
    return setup


def read_facts(path, where):
    facts = {}
    references = {}
    scale = None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "time_unit":
            scale = float(words[1]) * 1e12
        elif words[0] == "reference" and len(words) == 3:
            references.setdefault(words[1], []).append(words[2])
        elif words[0] == "port" and scale is not None:
            *instance, port, direction, setup, hold = words[1:]
            key = (instance[0], port) if instance else port
            facts[key] = {
                "direction": direction,
                "setup": number(setup, scale, f"{where} {port} setup"),
                "hold": number(hold, scale, f"{where} {port} hold"),
            }
        else:
            raise ValueError(f"{where}: cannot read '{line}'")
    if not facts:
        raise ValueError(f"{where}: no ports")
    return facts, references


# Lines that flat_timing.tcl writes and this check does not use
FLAT_OTHER = {"unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "mean_arrival", "level_arrival"}


def read_flat_facts(path, where):
    facts = {}
    directions = {}
    scale = None
    annotation = None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "time_unit" and len(words) == 2:
            scale = float(words[1]) * 1e12
        elif words[0] == "annotation" and len(words) == 3:
            annotation = int(words[1])
        elif words[0] == "port" and len(words) == 7 and scale is not None:
            instance, port, direction, setup, hold = words[1:6]
            values = {}
            for check, value in (("setup", setup), ("hold", hold)):
                where_value = f"{where} {instance}/{port} {check}"
                values[check] = None if value == "unloaded" else number(value, scale, where_value)
            facts[(instance, port)] = values
            directions[port] = direction
        elif words[0] not in FLAT_OTHER:
            raise ValueError(f"{where}: cannot read '{line}'")
    if annotation is None:
        raise ValueError(f"{where}: no annotation count")
    if annotation:
        raise ValueError(f"{where}: {annotation} loaded nets have no parasitics")
    if not facts:
        raise ValueError(f"{where}: no ports")
    return facts, directions


# FORCED REFERENCE
# Each at_mean_arrival call of the top's SDC is wrapped so that flat timing counts every port delay from the register
# that the views' session chose for that clock. The call itself stays, because the timer update that it makes is what
# lets flat_timing.tcl read the parasitics a second time without counting them twice.
FIXED_REFERENCE = """proc fixed_reference {clock pin} {
  lassign [at_mean_arrival $clock] option name
  return [list -clock $name -reference_pin [sta::get_port_pin_error reference_pin $pin]]
}
"""


def forced_reference_sdc(text, references):
    calls = re.findall(r"\[at_mean_arrival (\S+)\]", text)
    named = len(re.findall(r"\bat_mean_arrival\b", text))
    if named != len(calls):
        raise ValueError(f"the SDC names at_mean_arrival {named} times, of which {len(calls)} are plain calls")
    for clock in sorted(set(calls)):
        if calls.count(clock) != 1:
            raise ValueError(f"the SDC calls at_mean_arrival {calls.count(clock)} times for {clock}, expected once")
    if sorted(calls) != sorted(references):
        raise ValueError(f"the SDC calls at_mean_arrival for {', '.join(sorted(calls)) or 'no clock'}, and the views "
                         f"chose registers for {', '.join(sorted(references)) or 'no clock'}")
    for clock, pins in sorted(references.items()):
        if len(pins) != 1:
            raise ValueError(f"the views chose {len(pins)} registers for {clock}: {', '.join(pins)}")
        if not pins[0] or re.search(r"[\s{}]|\\$", pins[0]):
            raise ValueError(f"cannot write the reference pin '{pins[0]}' of {clock} in braces")
        text = text.replace(f"[at_mean_arrival {clock}]", f"[fixed_reference {clock} {{{pins[0]}}}]")
    return FIXED_REFERENCE + text


# MODEL HARNESS
# COMPARISON
def compare_top(facts, flat, clocks, mode, failures):
    compared = []
    for check, corner in CHECK_CORNERS.items():
        timed = facts[(mode, corner)]
        flat_timed = flat[(mode, corner)]
        ports = {port for (instance, port) in timed}
        flat_ports = {port for (instance, port) in flat_timed}
        for port in sorted(ports ^ flat_ports):
            side = "the views" if port in ports else "flat timing"
            fail(failures, f"{mode} {corner}: {port} is timed by {side} only")
        for port in sorted(ports & flat_ports, key=lambda name: (bus(name), len(name), name)):
            for instance in INSTANCES:
                entry = timed.get((instance, port))
                reference = flat_timed.get((instance, port))
                if entry is None or reference is None:
                    side = "the views" if entry is None else "flat timing"
                    fail(failures, f"{mode} {corner}: {instance}/{port} missing from {side}")
                    continue
                compared.append({
                    "mode": mode, "check": check, "corner": corner, "instance": instance, "port": port,
                    "clock": clocks[mode][port], "views_ps": entry[check], "flat_ps": reference[check],
                })
    for entry in compared:
        views, reference = entry["views_ps"], entry["flat_ps"]
        if views is None and reference is None:
            entry["difference_ps"] = None
        elif views is None:
            entry["difference_ps"] = float("inf")
        elif reference is None:
            entry["difference_ps"] = float("-inf")
        else:
            entry["difference_ps"] = views - reference
    return compared


def compare_model(model, netlist, mode, corner, failures):
    compared = []
    for port, clock, slew in sorted(set(model) ^ set(netlist)):
        side = "the model" if (port, clock, slew) in model else "the netlist"
        fail(failures, f"model check {mode} {corner}: {port} to {clock} at {slew:g} ps is timed in {side} only")
    for key in sorted(set(model) & set(netlist), key=lambda key: (bus(key[0]), len(key[0]), key)):
        port, clock, slew = key
        for check in ("setup", "hold"):
            ours, theirs = model[key][check], netlist[key][check]
            if ours is None and theirs is None:
                continue
            elif ours is None:
                difference = float("inf")
            elif theirs is None:
                difference = float("-inf")
            else:
                difference = ours - theirs
            compared.append({
                "mode": mode, "corner": corner, "check": check, "port": port, "clock": clock, "slew_ps": slew,
                "direction": model[key]["direction"], "model_ps": ours, "netlist_ps": theirs,
                "difference_ps": difference,
            })
    return compared


def extreme(values, pick):
    found = [value for value in values if value is not None]
    return pick(found) if found else None


def cell(value, bold=False):
    if value is None:
        return "not timed"
    if value == float("inf"):
        text = "untimed in views"
    elif value == float("-inf"):
        text = "untimed in flat"
    else:
        text = f"{value:+.1f}"
    return f"**{text}**" if bold else text


# TABLES
def top_table(compared, mode, pick=max):
    ports = {}
    for entry in compared:
        if entry["mode"] == mode:
            ports.setdefault(entry["port"], []).append(entry)
    groups = {}
    for port, entries in ports.items():
        groups.setdefault(group_of({"port": port, "clock": entries[0]["clock"]}), []).append(port)
    owners = {}
    for key, members in groups.items():
        for port in members:
            owners.setdefault(bus(port), set()).add(key)
    split = {name for name, keys in owners.items() if len(keys) > 1}
    header = ["Ports", "Clock"] + [f"``{instance}``" for instance in INSTANCES]
    spans = [("SS setup", "FF hold")] * len(INSTANCES)
    table = []
    for key in sorted(groups):
        members = groups[key]
        clocks = dict.fromkeys(ports[port][0]["clock"] for port in members)
        cells = [group_label(key, members, split), ", ".join(clocks)]
        for instance in INSTANCES:
            for check in CHECK_CORNERS:
                values = [entry["difference_ps"] for port in members for entry in ports[port]
                          if entry["instance"] == instance and entry["check"] == check]
                worst = extreme(values, pick)
                cells.append(cell(worst, worst is not None and worst > MARGIN_PS))
        table.append(cells)
    return grid(header, spans, table)


def model_table(compared):
    groups = {}
    for entry in compared:
        name = bus(entry["port"])
        for prefix in ("ring_in_", "ring_out_"):
            if name.startswith(prefix):
                name = prefix + "*"
        groups.setdefault(name, []).append(entry)
    header = ["Ports", "Direction"] + [f"{corner} {check}" for corner in CORNERS for check in ("setup", "hold")]
    spans = [("least", "most")] * (len(CORNERS) * 2)
    table = []
    for name in sorted(groups, key=lambda name: min(entry["port"] for entry in groups[name])):
        entries = groups[name]
        directions = ", ".join(sorted({entry["direction"] for entry in entries}))
        cells = [f"``{name}``", directions]
        for corner in CORNERS:
            for check in ("setup", "hold"):
                values = [entry["difference_ps"] for entry in entries
                          if entry["corner"] == corner and entry["check"] == check]
                cells += [cell(extreme(values, min)), cell(extreme(values, max))]
        table.append(cells)
    return grid(header, spans, table)


def reference_table(references):
    header = ["Mode", "Corner", "Clock", "Register clock pin"]
    rows = [[mode, corner, clock, f"``{pin}``"] for mode, corner, clock, pin in references]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_csv(path, entries, fields):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        for entry in entries:
            writer.writerow({field: (f"{entry[field]:.1f}" if isinstance(entry[field], float) else
                                     "" if entry[field] is None else entry[field]) for field in fields})


# The views' session of the top, then flat timing with the same reference registers
def top_pair(mode, corner, setup, flat_libs, routed, out_dir):
    views = f"top_{mode}_{corner}"
    env = dict(os.environ)
    env.update({
        "VIEW_MODE": mode,
        "VIEW_CORNER": corner,
        "VIEW_INSTANCES": " ".join(INSTANCES),
        "VIEW_LIBS": " ".join(setup["libs"]),
        "VIEW_ODB": setup["odb"],
        "VIEW_SPEF": setup["spef"],
        "VIEW_SDC": " ".join(setup["sdc"]),
        "VIEW_VARS": " ".join(setup["vars"]),
        "VIEW_FACTS": str(out_dir / f"{views}.tsv"),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "view_check_top.tcl")]
    code = run(command, out_dir / f"{views}.log", env)
    bad = bad_lines(out_dir / f"{views}.log", f"VIEW TIMING DONE {mode} {corner}")
    if code != 0 or bad:
        return [f"{views}.log: exit {code}; " + "; ".join(str(line) for line in bad[:5])], None
    try:
        facts, references = read_facts(out_dir / f"{views}.tsv", views)
        sdc = out_dir / f"flat_{mode}_{corner}.sdc"
        source = ROOT / setup["sdc"][0]
        sdc.write_text(forced_reference_sdc(source.read_text(), references))
    except (OSError, ValueError) as error:
        return [f"{views}: {error}"], None

    flat = f"flat_{mode}_{corner}"
    env = timing_env(mode, corner, flat_libs[corner], routed, sdc, out_dir / flat, True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "flat_timing.tcl")]
    code = run(command, out_dir / f"{flat}.log", env)
    bad = bad_lines(out_dir / f"{flat}.log", f"FLAT TIMING DONE {mode} {corner}")
    if code != 0 or bad:
        return [f"{flat}.log: exit {code}; " + "; ".join(str(line) for line in bad[:5])], None
    try:
        flat_facts, directions = read_flat_facts(out_dir / f"{flat}.tsv", flat)
    except (OSError, ValueError) as error:
        return [str(error)], None
    return [], {"views": facts, "references": references, "flat": flat_facts, "directions": directions}


def budget_job(mode, libs, routed, out_dir):
    env = budget_env(mode, libs, routed, out_dir / f"budget_{mode}.sdc")
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "flat_budget.tcl")]
    return run(command, out_dir / f"budget_{mode}.log", env)


# The model's own port timing, in the context of its calibration
def port_job(side, libs, netlist, top, spef, facts, log, mode, derates):
    try:
        port_timing(side, libs, netlist, top, spef, facts, log, SLEWS, mode=mode, clock_slew=REPORT_CLOCK_DRIVE,
                    clock_driver=CLOCK_DRIVER, cell_derate=derates if side == "model" else None)
    except RuntimeError as error:
        print(error)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder of both levels")
    parser.add_argument("--top", default="trig_top", help="folder in it of the top's sign-off, such as an ECO's")
    parser.add_argument("--views", help="folder with trig_channel_{SS,FF}.lib to time in place of those that "
                                        "sign-off's sessions of the top read")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--out", default="build/own/view_check")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    signoff_dir = ROOT / args.signoff
    views = None if args.views is None else (ROOT / args.views).resolve()

    # INPUTS
    sessions = {}
    try:
        for mode in args.modes:
            for corner in CORNERS:
                setup = signoff_session(signoff_dir / f"{args.top}/timing/{mode}/{corner}/sta.tcl")
                sessions[(mode, corner)] = with_views(setup, corner, views)
    except (OSError, ValueError) as error:
        fail(failures, str(error))
        return finish(failures, started)
    channel = signoff_dir / "trig_channel"
    netlist = channel / "layout/final.v"
    routed = routed_inputs(signoff_dir, args.top)
    needed = [netlist] + [channel / f"parasitics/{corner}.spef" for corner in CORNERS]
    needed += [routed[level]["netlist"] for level in routed] + [spef for level in routed
                                                                 for spef in routed[level]["spef"].values()]
    needed += [ROOT / "constraints/trig_channel.sdc", ROOT / "signoff/trig_channel.toml"]
    for setup in sessions.values():
        needed += [setup["odb"], setup["spef"]] + setup["libs"] + [ROOT / sdc for sdc in setup["sdc"]]
    missing = sorted({str(path) for path in needed if not Path(path).is_file()})
    if missing:
        fail(failures, "missing " + ", ".join(missing))
        return finish(failures, started)
    flat_flavours = flavours_of([routed[level]["netlist"] for level in routed])
    try:
        flat_libs = {corner: liberty(corner, flat_flavours, out_dir) for corner in CORNERS}
    except OSError as error:
        fail(failures, str(error))
        return finish(failures, started)
    models = {corner: sessions[(args.modes[0], corner)]["model"] for corner in CORNERS}
    # The top's derates on the model, from the constraints that its sessions read
    try:
        top_sdc = ROOT / sessions[(args.modes[0], "SS")]["sdc"][0]
        derates = (sdc_figure(top_sdc, "partition_early_derate"), sdc_figure(top_sdc, "cell_late_derate"))
    except (OSError, ValueError) as error:
        fail(failures, str(error))
        return finish(failures, started)
    for (mode, corner), setup in sessions.items():
        if setup["model"] != models[corner]:
            fail(failures, f"sign-off's {mode} {corner} session reads {setup['model']}, not {models[corner]}")
    for corner in CORNERS:
        print(f"partition model {corner}: {models[corner]}")
    print(f"top: {sessions[(args.modes[0], 'SS')]['odb']}")
    print(f"partition: {netlist}")
    print(f"flat timing: {routed['trig_top']['netlist']}, {routed['trig_channel']['netlist']}")
    try:
        wrapper(netlist, out_dir / "model_wrapper.v")
    except ValueError as error:
        fail(failures, str(error))
    if failures:
        return finish(failures, started)

    # SESSIONS
    # Each mode and corner times the views first and then flat timing, one session at a time, so at most --jobs
    # sessions run at once.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (mode, corner), setup in sessions.items():
            jobs[("top", mode, corner)] = pool.submit(top_pair, mode, corner, setup, flat_libs, routed, out_dir)
        for mode in args.modes:
            jobs[("budget", mode)] = pool.submit(budget_job, mode, flat_libs["SS"], routed, out_dir)
        for mode in args.modes:
            for corner in CORNERS:
                for side in ("model", "netlist"):
                    name = f"{side}_{mode}_{corner}"
                    libs = flat_libs[corner] + ([models[corner]] if side == "model" else [])
                    design = ((out_dir / "model_wrapper.v", "model_wrapper") if side == "model" else
                              (netlist, "trig_channel"))
                    spef = channel / f"parasitics/{corner}.spef"
                    jobs[("port", name)] = pool.submit(port_job, side, libs, *design, spef, out_dir / f"{name}.tsv",
                                                       out_dir / f"{name}.log", mode, derates)

    top = {}
    facts = {}
    for key, job in jobs.items():
        if key[0] == "top":
            problems, result = job.result()
            for problem in problems:
                fail(failures, problem)
            if result is not None:
                top[key[1:]] = result
            continue
        name = f"budget_{key[1]}" if key[0] == "budget" else key[1]
        code = job.result()
        marker = f"BUDGET WRITTEN {key[1]}" if key[0] == "budget" else None
        problems = bad_lines(out_dir / f"{name}.log", marker) if marker else []
        if code != 0 or problems:
            fail(failures, f"{name}.log: exit {code}; " + "; ".join(str(problem) for problem in problems[:5]))
            continue
        if key[0] == "port":
            try:
                facts[name] = read_port_facts(out_dir / f"{name}.tsv")
            except (OSError, ValueError) as error:
                fail(failures, str(error))
    if failures:
        return finish(failures, started)

    # REFERENCE REGISTERS
    references = []
    for (mode, corner), result in sorted(top.items()):
        for clock, pins in sorted(result["references"].items()):
            references.append((mode, corner, clock, pins[0]))
            print(f"reference {mode} {corner} {clock}: {pins[0]}")
    print("Both readings count each port delay from these registers, and the difference is the model's error alone.")

    # PORT CLOCKS
    clocks = {}
    for mode in args.modes:
        directions = {}
        for corner in CORNERS:
            directions.update(top[(mode, corner)]["directions"])
        table = budgets(mode, out_dir / f"budget_{mode}.sdc", directions)
        clocks[mode] = {}
        for port, budget in table.items():
            if budget is None:
                fail(failures, f"{mode}: port {port} has no budget in the partition constraints")
            else:
                clocks[mode][port] = budget["clock"]
    if failures:
        return finish(failures, started)

    # VIEWS AGAINST FLAT TIMING
    compared = []
    for mode in args.modes:
        timed = {(mode, corner): top[(mode, corner)]["views"] for corner in CORNERS}
        flat = {(mode, corner): top[(mode, corner)]["flat"] for corner in CORNERS}
        compared += compare_top(timed, flat, clocks, mode, failures)
    optimistic = [entry for entry in compared
                  if entry["difference_ps"] is not None and entry["difference_ps"] > MARGIN_PS]
    optimistic.sort(key=lambda entry: -entry["difference_ps"])
    for entry in optimistic[:10]:
        print(f"optimistic: {entry['mode']} {entry['check']} {entry['corner']} {entry['instance']}/{entry['port']} "
              f"views {picoseconds(entry['views_ps'])} flat {picoseconds(entry['flat_ps'])} ps")
    if optimistic:
        fail(failures, f"{len(optimistic)} boundary paths on the views more than {MARGIN_PS:g} ps optimistic against "
                       f"flat timing")
    write_csv(out_dir / "views_flat.csv", compared,
              ["mode", "check", "corner", "instance", "port", "views_ps", "flat_ps", "difference_ps"])

    # MODEL AGAINST THE PARTITION'S OWN TIMING
    arcs = []
    for mode in args.modes:
        for corner in CORNERS:
            arcs += compare_model(facts[f"model_{mode}_{corner}"], facts[f"netlist_{mode}_{corner}"], mode, corner,
                                  failures)
    write_csv(out_dir / "model_netlist.csv", arcs,
              ["mode", "corner", "check", "port", "clock", "slew_ps", "direction", "model_ps", "netlist_ps",
               "difference_ps"])

    # REPORT
    differences = [entry for entry in compared if entry["difference_ps"] is not None]
    worst = max(differences, key=lambda entry: entry["difference_ps"]) if differences else None
    lines = [f".. Generated by scripts/view_check.py from {args.signoff}/{args.top} and {args.signoff}/trig_channel.", ""]
    lines.append("Partition models: " + ", ".join(f"``{models[corner]}``" for corner in CORNERS) + ".")
    lines.append("")
    lines.append("Top on the views against flat timing")
    lines.append("-------------------------------------")
    lines.append("")
    lines.append("Slack of the top timed on the partition's views minus flat slack, for the paths through each")
    lines.append("partition pin, in ps. The largest difference over the bits of each group is shown, and a positive one")
    lines.append(f"means the views are optimistic. More than {MARGIN_PS:g} ps fails. Both slacks are read to 0.1 ps.")
    lines.append("")
    lines.append("Flat timing here is the check's own, with both levels' routed netlists and parasitics. Its port")
    lines.append("delays count from the register that ``at_mean_arrival`` chose on the views, in place of the register")
    lines.append("nearest the mean over both levels, so the difference is the model's error alone. The reference")
    lines.append("registers are:")
    lines.append("")
    lines += reference_table(references)
    lines.append("")
    for mode in args.modes:
        lines.append(f"Mode ``{mode}``, the largest difference.")
        lines.append("")
        lines += top_table(compared, mode)
        lines.append("")
    lines.append("The least difference over the bits of each group, the views' largest pessimism:")
    lines.append("")
    for mode in args.modes:
        lines.append(f"Mode ``{mode}``, the least difference.")
        lines.append("")
        lines += top_table(compared, mode, min)
        lines.append("")
    if worst is not None:
        lines.append(f"Largest difference {cell(worst['difference_ps'])} ps: {worst['mode']} {worst['check']} at "
                     f"{worst['corner']}, ``{worst['instance']}/{worst['port']}``, views "
                     f"{picoseconds(worst['views_ps'])} ps, flat {picoseconds(worst['flat_ps'])} ps.")
        lines.append("")
    lines.append("Model against the partition's own timing")
    lines.append("----------------------------------------")
    lines.append("")
    lines.append("Port slack of the model alone minus that of the routed netlist with its parasitics, both with the")
    lines.append("partition's derates and reset bounds and the model with the top's derates on it, every port at 0 ps")
    lines.append(f"from its clock, 10 fF on each output, input transitions of {', '.join(f'{slew:g}' for slew in SLEWS)} ps")
    lines.append(f"and the clock pins driven by {CLOCK_DRIVER} at {REPORT_CLOCK_DRIVE:g} ps, in each mode. Least and most")
    lines.append("over the bits of each group and the transitions, in ps. A positive difference means the model is")
    lines.append("optimistic.")
    lines.append("")
    for mode in args.modes:
        lines.append(f"Mode ``{mode}``.")
        lines.append("")
        lines += model_table([entry for entry in arcs if entry["mode"] == mode])
        lines.append("")
    text = "\n".join(lines)
    (out_dir / "view_check.rst").write_text(text)
    print(text)
    return finish(failures, started)


def finish(failures, started):
    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"VIEW CHECK FAIL ({len(failures)} problems)")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
