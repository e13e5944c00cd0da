#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import sys
import time
from pathlib import Path

from flat_timing import (CORNERS, FLAVOURS, GROUPS, INSTANCES, KIT_LIB, MACROS, MODES, ROOT, SCRIPTS, bad_lines, bus,
                         fail, flavours_of, grid, group_label, group_of, read_boundary, run)

sys.path.insert(0, str(ROOT / "flow"))
from model_calibrate import SLEWS, port_timing, wrapper  # noqa: E402
from model_calibrate import read_facts as read_port_facts  # noqa: E402

# Setup is judged at the slow corner and hold at the fast one, as in sign-off and flat timing
CHECK_CORNERS = {"setup": "SS", "hold": "FF"}
MARGIN_PS = 2.0
SESSION_SETUP = ["libs", "odb", "spef", "sdc", "vars"]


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
    for key in ("odb", "spef"):
        if len(setup[key]) != 1 or not setup[key][0]:
            raise ValueError(f"{path} has no single {key}")
        setup[key] = setup[key][0]
    if len(setup["vars"]) % 2:
        raise ValueError(f"{path} has an odd list of variables")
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
    scale = None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "time_unit":
            scale = float(words[1]) * 1e12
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
    return facts


# MODEL HARNESS
# The model was written on the kit's own Liberty, so the clock gate keeps its conditioned arc here.
def kit_liberty(corner, flavours):
    libs = []
    for short in sorted(flavours):
        flavour = FLAVOURS[short]
        for group, date in GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            libs.append(KIT_LIB / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}{suffix}")
    return libs + [KIT_LIB / f"{macro}.lib" for macro in MACROS]


# COMPARISON
def compare_top(facts, rows, mode, failures):
    flat = {}
    for row in rows:
        if row["mode"] == mode:
            flat[(row["corner"], row["port"])] = row
    compared = []
    for check, corner in CHECK_CORNERS.items():
        timed = facts[(mode, corner)]
        ports = {port for (instance, port) in timed}
        flat_ports = {port for (at, port) in flat if at == corner}
        for port in sorted(ports ^ flat_ports):
            side = "the views" if port in ports else "flat timing"
            fail(failures, f"{mode} {corner}: {port} is timed by {side} only")
        for port in sorted(ports & flat_ports, key=lambda name: (bus(name), len(name), name)):
            row = flat[(corner, port)]
            for instance in INSTANCES:
                entry = timed.get((instance, port))
                if entry is None:
                    fail(failures, f"{mode} {corner}: {instance}/{port} missing from the views' timing")
                    continue
                value = row[f"{instance}_{check}_ns"]
                reference = None if value in ("inf", "unloaded") else float(value) * 1000
                compared.append({
                    "mode": mode, "check": check, "corner": corner, "instance": instance, "port": port,
                    "clock": row["clock"], "views_ps": entry[check], "flat_ps": reference,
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


def compare_model(model, netlist, corner, failures):
    compared = []
    for port, clock, slew in sorted(set(model) ^ set(netlist)):
        side = "the model" if (port, clock, slew) in model else "the netlist"
        fail(failures, f"model check {corner}: {port} to {clock} at {slew:g} ps is timed in {side} only")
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
                "corner": corner, "check": check, "port": port, "clock": clock, "slew_ps": slew,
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
def top_table(compared, mode):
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
                worst = extreme(values, max)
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


def write_csv(path, entries, fields):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        for entry in entries:
            writer.writerow({field: (f"{entry[field]:.1f}" if isinstance(entry[field], float) else
                                     "" if entry[field] is None else entry[field]) for field in fields})


# The model's own port timing, in the context of its calibration
def port_job(side, libs, netlist, top, spef, facts, log):
    try:
        port_timing(side, libs, netlist, top, spef, facts, log, SLEWS)
    except RuntimeError as error:
        print(error)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder of both levels")
    parser.add_argument("--flat", default="build/own/flat_timing/boundary.csv", help="flat timing's boundary table")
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
        rows = read_boundary(ROOT / args.flat)
        for mode in args.modes:
            for corner in CORNERS:
                setup = signoff_session(signoff_dir / f"trig_top/timing/{mode}/{corner}/sta.tcl")
                sessions[(mode, corner)] = with_views(setup, corner, views)
    except (OSError, ValueError) as error:
        fail(failures, str(error))
        return finish(failures, started)
    channel = signoff_dir / "trig_channel"
    netlist = channel / "layout/final.v"
    needed = [netlist] + [channel / f"parasitics/{corner}.spef" for corner in CORNERS]
    for setup in sessions.values():
        needed += [setup["odb"], setup["spef"]] + setup["libs"] + [ROOT / sdc for sdc in setup["sdc"]]
    flavours = set()
    if netlist.is_file():
        flavours = flavours_of([netlist])
        needed += [lib for corner in CORNERS for lib in kit_liberty(corner, flavours)]
    missing = sorted({str(path) for path in needed if not Path(path).is_file()})
    if missing:
        fail(failures, "missing " + ", ".join(missing))
        return finish(failures, started)
    models = {corner: sessions[(args.modes[0], corner)]["model"] for corner in CORNERS}
    for (mode, corner), setup in sessions.items():
        if setup["model"] != models[corner]:
            fail(failures, f"sign-off's {mode} {corner} session reads {setup['model']}, not {models[corner]}")
    for corner in CORNERS:
        print(f"partition model {corner}: {models[corner]}")
    print(f"top: {sessions[(args.modes[0], 'SS')]['odb']}")
    print(f"partition: {netlist}")
    try:
        wrapper(netlist, out_dir / "model_wrapper.v")
    except ValueError as error:
        fail(failures, str(error))
    if failures:
        return finish(failures, started)

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (mode, corner), setup in sessions.items():
            name = f"top_{mode}_{corner}"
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
                "VIEW_FACTS": str(out_dir / f"{name}.tsv"),
            })
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                       str(SCRIPTS / "view_check_top.tcl")]
            marker = f"VIEW TIMING DONE {mode} {corner}"
            jobs[name] = (pool.submit(run, command, out_dir / f"{name}.log", env), marker)
        for corner in CORNERS:
            for side in ("model", "netlist"):
                name = f"{side}_{corner}"
                libs = kit_liberty(corner, flavours) + ([models[corner]] if side == "model" else [])
                design = (out_dir / "model_wrapper.v", "model_wrapper") if side == "model" else (netlist, "trig_channel")
                jobs[name] = (pool.submit(port_job, side, libs, *design, channel / f"parasitics/{corner}.spef",
                                          out_dir / f"{name}.tsv", out_dir / f"{name}.log"), None)

    facts = {}
    for name, (job, marker) in jobs.items():
        code = job.result()
        problems = bad_lines(out_dir / f"{name}.log", marker) if marker else []
        if code != 0 or problems:
            fail(failures, f"{name}.log: exit {code}; " + "; ".join(str(problem) for problem in problems[:5]))
            continue
        try:
            facts[name] = read_facts(out_dir / f"{name}.tsv", name) if marker else read_port_facts(out_dir / f"{name}.tsv")
        except (OSError, ValueError) as error:
            fail(failures, str(error))
    if failures:
        return finish(failures, started)

    # VIEWS AGAINST FLAT TIMING
    compared = []
    for mode in args.modes:
        top = {(mode, corner): facts[f"top_{mode}_{corner}"] for corner in CORNERS}
        compared += compare_top(top, rows, mode, failures)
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
    for corner in CORNERS:
        arcs += compare_model(facts[f"model_{corner}"], facts[f"netlist_{corner}"], corner, failures)
    write_csv(out_dir / "model_netlist.csv", arcs,
              ["corner", "check", "port", "clock", "slew_ps", "direction", "model_ps", "netlist_ps", "difference_ps"])

    # REPORT
    differences = [entry for entry in compared if entry["difference_ps"] is not None]
    worst = max(differences, key=lambda entry: entry["difference_ps"]) if differences else None
    lines = [f".. Generated by scripts/view_check.py from {args.signoff}/trig_top, {args.signoff}/trig_channel and "
             f"{args.flat}.", ""]
    lines.append("Partition models: " + ", ".join(f"``{models[corner]}``" for corner in CORNERS) + ".")
    lines.append("")
    lines.append("Top on the views against flat timing")
    lines.append("-------------------------------------")
    lines.append("")
    lines.append("Slack of the top timed on the partition's views minus flat slack, for the paths through each")
    lines.append("partition pin, in ps. The largest difference over the bits of each group is shown, and a positive one")
    lines.append(f"means the views are optimistic. More than {MARGIN_PS:g} ps fails. Flat slack is read to 1 ps.")
    lines.append("")
    for mode in args.modes:
        lines.append(f"Mode ``{mode}``.")
        lines.append("")
        lines += top_table(compared, mode)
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
    lines.append("partition's derates and reset bounds, every port at 0 ps from its clock, 10 fF on each output and")
    lines.append(f"input transitions of {', '.join(f'{slew:g}' for slew in SLEWS)} ps and ``test_mode`` at 0.")
    lines.append("Least and most over the bits of each group and the transitions, in ps. A positive difference means")
    lines.append("the model is optimistic.")
    lines.append("")
    lines += model_table(arcs)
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
