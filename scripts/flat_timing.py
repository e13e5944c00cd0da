#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
INSTANCES = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
LEVELS = ["trig_channel", "trig_top"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
# Lines that make a session's result unusable: errors, and names in the SDC, SPEF or netlist that match nothing
FORBIDDEN = re.compile(r"^(Error|\[ERROR)|not found|unknown|black box", re.IGNORECASE)
SESSION_TIMEOUT = 1800


def fail(failures, text):
    failures.append(text)
    print(f"FAIL: {text}")


def run(command, log, env=None, timeout=SESSION_TIMEOUT):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timed out"
    return result.returncode


def bad_lines(log, marker):
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if FORBIDDEN.search(line)]
    if marker not in text:
        lines.append(f"no '{marker}' line")
    return lines


# INPUTS
def routed_inputs(signoff_dir, top="trig_top"):
    views = {}
    for level in LEVELS:
        # The top may come from another sign-off folder, such as an ECO's, and the partition always from its own
        out = signoff_dir / (top if level == "trig_top" else level)
        views[level] = {
            "netlist": out / "layout/final.v",
            "spef": {corner: out / f"parasitics/{corner}.spef" for corner in CORNERS},
        }
    return views


def placed_inputs(out_dir, failures):
    placed = out_dir / "placed"
    placed.mkdir(parents=True, exist_ok=True)
    flow = ROOT / "build/flow"
    needed = [flow / f"{level}/3_place.odb" for level in LEVELS] + [flow / "trig_channel/trig_channel.lef"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(failures, "missing " + ", ".join(missing))
        return None
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for level in LEVELS:
            env = dict(os.environ)
            env.update({
                "LEVEL": level,
                "PLACED_ODB": str(flow / f"{level}/3_place.odb"),
                "OUT_DIR": str(placed),
                "THREADS": "2",
                "CHANNEL_LEF": str(flow / "trig_channel/trig_channel.lef"),
                "LIBERTY": " ".join(str(path) for path in liberty("SS", {"L", "SL", "R"}, out_dir)),
            })
            command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "flat_placed_views.tcl")]
            jobs[level] = pool.submit(run, command, placed / f"{level}.log", env)
    for level, job in jobs.items():
        code = job.result()
        problems = bad_lines(placed / f"{level}.log", f"VIEWS WRITTEN {level}")
        if code != 0 or problems:
            fail(failures, f"placed views of {level}: exit {code}; " + "; ".join(problems[:5]))
    return {
        level: {"netlist": placed / f"{level}.v", "spef": {corner: placed / f"{level}.spef" for corner in CORNERS}}
        for level in LEVELS
    }


# LIBRARIES
def patched_seq(flavour, corner, out_dir):
    # The clock gate's clock arc is conditioned on its enables, so the timer passes no edge where the test enable is
    # held at 1 (shift) and leaves the gated registers untimed. Drop the condition, as sign-off does.
    source = KIT_LIB / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_{GROUPS['SEQ']}.lib"
    target = out_dir / "lib" / source.name
    if not target.is_file() or target.stat().st_mtime < source.stat().st_mtime:
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        text = text.replace('when : "(ENA) + (!ENA * SE)";', "")
        target.write_text(text)
    return target


def liberty(corner, flavours, out_dir):
    libs = []
    for short in sorted(flavours):
        flavour = FLAVOURS[short]
        for group, date in GROUPS.items():
            if group == "SEQ":
                libs.append(patched_seq(flavour, corner, out_dir))
            else:
                libs.append(KIT_LIB / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz")
    libs += [KIT_LIB / f"{macro}.lib" for macro in MACROS]
    return libs


def flavours_of(netlists):
    found = set()
    for netlist in netlists:
        found |= set(re.findall(r"_ASAP7_75t_(SL|R|L)\b", Path(netlist).read_text()))
    return found


# BUDGETS
def port_shares(mode):
    config = tomllib.loads((ROOT / "signoff/trig_channel.toml").read_text())
    entries = [entry for entry in config.get("timing", {}).get("port", []) if mode in entry.get("modes", [mode])]

    def share(port, key):
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if key in entry and any(name != "*" and fnmatch.fnmatchcase(port, name) for name in names):
                return entry[key][1]
        for entry in entries:
            if key in entry:
                return entry[key][1]
        return None

    return share


def sdc_budgets(path):
    text = Path(path).read_text().replace("\\\n", " ")
    periods = {}
    delays = {}
    bounds = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            periods[name] = float(re.search(r"-period (\S+)", line).group(1)) / 1000
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]", line).group(1).split()
            for port in ports:
                delays.setdefault(port, {})[clock] = float(words[1]) / 1000
        elif words[0] == "set_max_delay":
            found = re.search(r"-from \[get_ports \{([^}]*)\}\]\s+-to \[get_clocks \{(\S+)\}\]\s+(\S+)", line)
            if found:
                for port in found.group(1).split():
                    bounds.setdefault(port, {})[found.group(2)] = float(found.group(3)) / 1000
    return periods, delays, bounds


def budgets(mode, sdc, direction_of):
    periods, delays, bounds = sdc_budgets(sdc)
    share = port_shares(mode)
    table = {}
    for port, direction in direction_of.items():
        key = "input_pct" if direction == "input" else "output_pct"
        if port in bounds:
            clocks = sorted(bounds[port])
            table[port] = {
                "clock": "+".join(clocks),
                "period_ns": "+".join(f"{periods[clock]:g}" for clock in clocks),
                "share_pct": "",
                "sdc_matches_share": "",
                "outside_ns": "bound " + "+".join(f"{bounds[port][clock]:g}" for clock in clocks),
                "inside_ns": "",
                "clocks": clocks,
            }
            continue
        if port not in delays:
            table[port] = None
            continue
        clock = sorted(delays[port])[0]
        outside = delays[port][clock]
        pct = share(port, key)
        table[port] = {
            "clock": clock,
            "period_ns": f"{periods[clock]:g}",
            "share_pct": pct,
            "sdc_matches_share": "" if pct is None else ("yes" if abs(outside - pct / 100 * periods[clock]) < 0.0005 else "no"),
            "outside_ns": f"{outside:.3f}",
            "inside_ns": f"{periods[clock] - outside:.3f}",
            "clocks": [clock],
        }
    return table


# SESSIONS
def budget_env(mode, libs, views, target):
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_LIBS": " ".join(str(path) for path in libs),
        "FLAT_CHANNEL_NETLIST": str(views["trig_channel"]["netlist"]),
        "FLAT_CHANNEL_SDC": "constraints/trig_channel.sdc",
        "FLAT_BUDGET_SDC": str(target),
    })
    return env


def timing_env(mode, corner, libs, views, sdc, stem, propagated):
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_INSTANCES": " ".join(INSTANCES),
        "FLAT_LIBS": " ".join(str(path) for path in libs),
        "FLAT_TOP_NETLIST": str(views["trig_top"]["netlist"]),
        "FLAT_CHANNEL_NETLIST": str(views["trig_channel"]["netlist"]),
        "FLAT_TOP_SPEF": str(views["trig_top"]["spef"][corner]),
        "FLAT_CHANNEL_SPEF": str(views["trig_channel"]["spef"][corner]),
        "FLAT_PROPAGATED": "1" if propagated else "0",
        "FLAT_SDC": str(sdc),
        "FLAT_FACTS": f"{stem}.tsv",
        "FLAT_REPORTS": str(stem),
    })
    return env


def read_facts(path):
    facts = {"ports": {}, "unannotated": []}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "port":
            instance, port, direction, setup, hold, arrival = words[1:7]
            facts["ports"][(instance, port)] = {"direction": direction, "setup": setup, "hold": hold, "arrival": arrival}
        elif words[0] == "unannotated":
            facts["unannotated"].append(words[1])
        elif words[0] == "mean_arrival":
            facts.setdefault("mean", {})[words[1]] = words[2]
        elif words[0] == "level_arrival":
            facts.setdefault("levels", []).append(words[1:])
        else:
            facts[words[0]] = words[1:]
    return facts


def to_ns(value, scale):
    if value in ("inf", "unloaded", ""):
        return value
    return f"{float(value) * scale:.3f}"


def negative(value):
    return value not in ("inf", "unloaded", "") and float(value) < 0


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", action="store_true", help="placed databases with estimated parasitics")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder of both levels")
    parser.add_argument("--top", default="trig_top", help="folder in it of the top's sign-off, such as an ECO's")
    parser.add_argument("--out", default="build/own/flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--table-only", action="store_true",
                        help="write boundary_table.rst from the boundary.csv of an earlier run and time nothing")
    args = parser.parse_args()
    if args.placed and args.top != "trig_top":
        parser.error("--top names a routed sign-off folder, and --placed reads the release's placed databases")

    out_dir = ROOT / args.out
    if args.table_only:
        try:
            target = write_table(out_dir, args.top)
        except (OSError, ValueError) as error:
            print(f"BOUNDARY TABLE FAIL: {error}")
            return 1
        print(f"BOUNDARY TABLE WRITTEN {target}")
        return 0
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    print(f"FLAT TIMING {'placed, estimated parasitics' if args.placed else 'routed, extracted parasitics'}")

    # INPUTS
    views = placed_inputs(out_dir, failures) if args.placed else routed_inputs(ROOT / args.signoff, args.top)
    if views is None:
        return finish(failures)
    needed = [views[level]["netlist"] for level in LEVELS]
    needed += [views[level]["spef"][corner] for level in LEVELS for corner in CORNERS]
    needed += [ROOT / "constraints/trig_top.sdc", ROOT / "constraints/trig_channel.sdc", ROOT / "signoff/trig_channel.toml"]
    missing = sorted({str(path) for path in needed if not Path(path).is_file()})
    if missing:
        fail(failures, "missing " + ", ".join(missing))
        return finish(failures)
    for level in LEVELS:
        print(f"netlist {level}: {views[level]['netlist']}")
        for corner in CORNERS:
            print(f"parasitics {level} {corner}: {views[level]['spef'][corner]}")
    flavours = flavours_of(needed[:2])

    # SESSIONS
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        for mode in MODES:
            env = budget_env(mode, liberty("SS", flavours, out_dir), views, out_dir / f"budget_{mode}.sdc")
            command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "flat_budget.tcl")]
            sessions[("budget", mode)] = pool.submit(run, command, out_dir / f"budget_{mode}.log", env)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                env = timing_env(mode, corner, liberty(corner, flavours, out_dir), views, "constraints/trig_top.sdc",
                                 out_dir / name, not args.placed)
                command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "flat_timing.tcl")]
                sessions[("flat", mode, corner)] = pool.submit(run, command, out_dir / f"{name}.log", env)

    for key, job in sessions.items():
        code = job.result()
        if key[0] == "budget":
            log, marker = out_dir / f"budget_{key[1]}.log", f"BUDGET WRITTEN {key[1]}"
        else:
            log, marker = out_dir / f"{key[1]}_{key[2]}.log", f"FLAT TIMING DONE {key[1]} {key[2]}"
        problems = bad_lines(log, marker)
        if code != 0 or problems:
            fail(failures, f"{log.name}: exit {code}; " + "; ".join(problems[:5]))
    if failures:
        return finish(failures)

    # SUMMARY
    rows = []
    negative_ports = []
    summary = []
    arrivals = []
    for mode in MODES:
        for corner in CORNERS:
            facts = read_facts(out_dir / f"{mode}_{corner}.tsv")
            scale = float(facts["time_unit"][0]) * 1e9
            loaded, unloaded = facts["annotation"]
            result = {key: to_ns(facts[key][0], scale) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            summary.append((mode, corner, result, int(loaded), int(unloaded)))
            for clock, level, count, earliest, mean_time, latest in facts.get("levels", []):
                arrivals.append((mode, corner, clock, level, count, to_ns(earliest, scale), to_ns(mean_time, scale),
                                 to_ns(latest, scale)))
            if int(loaded):
                fail(failures, f"{mode} {corner}: {loaded} loaded nets unannotated, e.g. {facts['unannotated'][:3]}")
            for key in ("setup_wns", "hold_wns"):
                if negative(result[key]):
                    fail(failures, f"{mode} {corner}: {key} {result[key]} ns")
            mean = {clock: float(value) * scale for clock, value in facts["mean"].items()}

            directions = {port: entry["direction"] for (instance, port), entry in facts["ports"].items()}
            table = budgets(mode, out_dir / f"budget_{mode}.sdc", directions)
            for port in sorted(directions, key=lambda name: (bus(name), len(name), name)):
                budget = table[port]
                if budget is None:
                    fail(failures, f"{mode}: port {port} has no budget in the partition constraints")
                    continue
                row = {
                    "mode": mode, "corner": corner, "port": port, "direction": directions[port],
                    "clock": budget["clock"], "period_ns": budget["period_ns"], "share_pct": budget["share_pct"],
                    "sdc_matches_share": budget["sdc_matches_share"],
                    "outside_ns": budget["outside_ns"], "inside_ns": budget["inside_ns"],
                }
                for instance in INSTANCES:
                    entry = facts["ports"].get((instance, port))
                    if entry is None:
                        fail(failures, f"{mode} {corner}: {instance}/{port} missing from the boundary")
                        continue
                    setup = to_ns(entry["setup"], scale)
                    hold = to_ns(entry["hold"], scale)
                    arrival = to_ns(entry["arrival"], scale)
                    if arrival not in ("inf", "unloaded", "") and len(budget["clocks"]) == 1:
                        arrival = f"{float(arrival) - mean.get(budget['clock'], 0.0):.3f}"
                    row[f"{instance}_setup_ns"] = setup
                    row[f"{instance}_hold_ns"] = hold
                    row[f"{instance}_arrival_ns"] = arrival
                    if negative(setup) or negative(hold):
                        negative_ports.append(f"{mode} {corner}: {instance}/{port} slack setup {setup} hold {hold} ns")
                rows.append(row)

    disagreeing = sorted({row["port"] for row in rows if row["sdc_matches_share"] == "no"})
    if disagreeing:
        print(f"note: the partition SDC's port delay differs from the configuration's share at {', '.join(disagreeing[:8])}")
    for line in negative_ports[:10]:
        print(f"negative: {line}")
    if negative_ports:
        fail(failures, f"{len(negative_ports)} partition port bits with negative slack")

    # BOUNDARY TABLE
    fields = ["mode", "corner", "port", "direction", "clock", "period_ns", "share_pct", "sdc_matches_share", "outside_ns",
              "inside_ns"]
    for instance in INSTANCES:
        fields += [f"{instance}_setup_ns", f"{instance}_hold_ns", f"{instance}_arrival_ns"]
    with open(out_dir / "boundary.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    text = boundary_text(rows, summary, arrivals, args.placed, args.top)
    (out_dir / "boundary.txt").write_text(text)
    print(text)
    print(f"boundary table: {out_dir / 'boundary.csv'}, {out_dir / 'boundary.txt'}")
    # The reStructuredText table is a view of the CSV and does not decide the result
    try:
        print(f"budget table: {write_table(out_dir, args.top)}")
    except ValueError as error:
        print(f"note: no budget table, {error}")
    return finish(failures)


def worst(values):
    numbers = [float(value) for value in values if value not in ("inf", "unloaded", "")]
    if numbers:
        return f"{min(numbers):.3f}"
    return "unloaded" if all(value == "unloaded" for value in values) else "inf"


def boundary_text(rows, summary, arrivals, placed, top):
    title = "Flat timing" if top == "trig_top" else f"Flat timing with the top of {top}"
    lines = [title + ", " + ("placed, estimated parasitics, ideal clocks" if placed else "routed, extracted parasitics, propagated clocks"), ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>12}")
    for mode, corner, result, loaded, unloaded in summary:
        lines.append(f"{mode:6} {corner:6} {result['setup_wns']:>10} {result['setup_tns']:>10} {result['hold_wns']:>10} "
                     f"{result['hold_tns']:>10} {loaded:>12}")
    if arrivals:
        lines.append("")
        lines.append("Register clock arrival by level, ns: count, earliest, mean, latest")
        for mode, corner, clock, level, count, earliest, mean_time, latest in arrivals:
            lines.append(f"{mode:6} {corner:6} {clock:9} {level:6} {count:>6} {earliest:>8} {mean_time:>8} {latest:>8}")
    lines.append("")
    lines.append("Times in ns. Outside is the partition constraints' delay at the port, inside the rest of the period, and")
    lines.append("each instance shows the flat setup / hold slack, the worst over the bits of the port.")
    header = f"{'mode':6} {'corner':6} {'port':16} {'dir':4} {'clock':13} {'outside':>13} {'inside':>7}"
    header += "".join(f" {instance:>17}" for instance in INSTANCES)
    lines.append(header)
    groups = {}
    for row in rows:
        groups.setdefault((row["mode"], row["corner"], bus(row["port"])), []).append(row)
    for (mode, corner, port), members in groups.items():
        first = members[0]
        line = f"{mode:6} {corner:6} {port:16} {first['direction'][:3]:4} {first['clock']:13} {first['outside_ns']:>13} {first['inside_ns']:>7}"
        for instance in INSTANCES:
            setup = worst([row.get(f"{instance}_setup_ns", "") for row in members])
            hold = worst([row.get(f"{instance}_hold_ns", "") for row in members])
            line += f" {setup + ' / ' + hold:>17}"
        lines.append(line)
    return "\n".join(lines) + "\n"


# BUDGET TABLE
def compress(indices):
    indices = sorted(indices)
    ranges = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return ",".join(reversed(ranges))


def group_of(row):
    name = bus(row["port"])
    if name in ("smp_data", "smp_valid"):
        return (0, "smp")
    if name == "timebase_align":
        return (1, name)
    if name == "rec_credit":
        return (2, name)
    if name in ("rec_valid", "rec_data"):
        return (3, "rec_out")
    if name.startswith("ring_in_"):
        return (4, "ring_in")
    if name.startswith("ring_out_"):
        return (5, "ring_out")
    if name in ("scan_in", "scan_out"):
        # Chains on clk get a row for each direction and the ring chain one row for both
        if row["clock"] == "clk":
            return (6, name)
        return (7, f"scan_{row['clock']}")
    if name in ("scan_en", "test_mode"):
        return (8, "test")
    if name in ("rst_n", "ring_rst_n"):
        return (10, name)
    return (9, name)


def group_label(key, members, split):
    if key[1] in ("ring_in", "ring_out"):
        return f"``{key[1]}_*``"
    bits = {}
    for port in members:
        found = re.match(r"(.*)\[(\d+)\]$", port)
        if found:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            bits.setdefault(port, [])
    names = []
    for name, indices in bits.items():
        if indices and name in split:
            names.append(f"``{name}[{compress(indices)}]``")
        else:
            names.append(f"``{name}``")
    return ", ".join(names)


def picoseconds(value):
    if value == "inf":
        return "not timed"
    if value in ("unloaded", ""):
        return value or "missing"
    number = round(float(value) * 1000)
    text = f"{number:+,d}"
    return f"**{text}**" if number < 0 else text


def budget_cells(members):
    shares = []
    delays = []
    for row in members:
        if row["outside_ns"].startswith("bound"):
            bounds = row["outside_ns"].split()[1].split("+")
            shares.append("bound")
            delays.append(" and ".join(f"{float(bound) * 1000:,.0f}" for bound in bounds))
        else:
            differs = " (SDC differs)" if row.get("sdc_matches_share") == "no" else ""
            shares.append(f"{float(row['share_pct']):g}%{differs}")
            delays.append(f"{float(row['outside_ns']) * 1000:,.0f} / {float(row['inside_ns']) * 1000:,.0f}")
    return [" or ".join(dict.fromkeys(shares)), " or ".join(dict.fromkeys(delays))]


def grid(header, spans, rows):
    # The leading columns span both header rows and each later title spans two columns
    lead = len(header) - len(spans)
    columns = lead + 2 * len(spans)
    widths = [0] * columns
    for row in [header[:lead] + [""] * (2 * len(spans))] + rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    for index, (title, (first, second)) in enumerate(zip(header[lead:], spans)):
        left, right = lead + 2 * index, lead + 2 * index + 1
        widths[left] = max(widths[left], len(first))
        widths[right] = max(widths[right], len(second))
        spare = len(title) - (widths[left] + widths[right] + 3)
        if spare > 0:
            widths[right] += spare

    def rule(character, start=0):
        line = "+" + "+".join(character * (width + 2) for width in widths) + "+"
        if start:
            cut = sum(width + 3 for width in widths[:start])
            line = "|" + "|".join(" " * (width + 2) for width in widths[:start]) + line[cut:]
        return line

    def line(cells, cell_widths):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(cells, cell_widths)) + " |"

    group_widths = widths[:lead] + [widths[lead + 2 * index] + widths[lead + 2 * index + 1] + 3
                                    for index in range(len(spans))]
    lines = [rule("-"), line(header, group_widths), rule("-", lead)]
    lines.append(line([""] * lead + [cell for pair in spans for cell in pair], widths))
    lines.append(rule("="))
    for row in rows:
        lines.append(line(row, widths))
        lines.append(rule("-"))
    return lines


def read_boundary(path):
    needed = ["mode", "corner", "port", "direction", "clock", "period_ns", "share_pct", "outside_ns", "inside_ns"]
    needed += [f"{instance}_{kind}_ns" for instance in INSTANCES for kind in ("setup", "hold")]
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        absent = [field for field in needed if field not in (reader.fieldnames or [])]
        if absent:
            raise ValueError(f"{path} has no column {', '.join(absent)}")
        rows = list(reader)
    for mode in MODES:
        for corner in CORNERS:
            if not any(row["mode"] == mode and row["corner"] == corner for row in rows):
                raise ValueError(f"{path} has no rows for {mode} {corner}")
    corners = {}
    for row in rows:
        corners.setdefault((row["mode"], row["port"]), set()).add(row["corner"])
    for (mode, port), found in corners.items():
        if found != set(CORNERS):
            raise ValueError(f"{path} has {port} in {mode} at {', '.join(sorted(found))} only")
    for row in rows:
        for field in needed[9:]:
            value = row[field]
            if value not in ("inf", "unloaded") and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                raise ValueError(f"{path} has '{value}' as {field} of {row['mode']} {row['corner']} {row['port']}")
    return rows


def boundary_table(rows, source):
    lines = [f".. Generated by scripts/flat_timing.py from {source}.", ""]
    header = ["Ports", "Clock", "Share", "Outside / inside (ps)"] + [f"``{instance}``" for instance in INSTANCES]
    spans = [("SS setup", "FF hold")] * len(INSTANCES)
    for mode in MODES:
        ports = {}
        for row in rows:
            if row["mode"] == mode:
                ports.setdefault(row["port"], {})[row["corner"]] = row
        groups = {}
        for port, corners in ports.items():
            groups.setdefault(group_of(corners[CORNERS[0]]), []).append(port)
        owners = {}
        for key, members in groups.items():
            for port in members:
                owners.setdefault(bus(port), set()).add(key)
        split = {name for name, keys in owners.items() if len(keys) > 1}
        table = []
        for key in sorted(groups):
            members = groups[key]
            first = [ports[port][CORNERS[0]] for port in members]
            clocks = dict.fromkeys(clock for row in first for clock in row["clock"].split("+"))
            cells = [group_label(key, members, split), ", ".join(clocks)] + budget_cells(first)
            for instance in INSTANCES:
                setup = worst([ports[port]["SS"][f"{instance}_setup_ns"] for port in members])
                hold = worst([ports[port]["FF"][f"{instance}_hold_ns"] for port in members])
                cells += [picoseconds(setup), picoseconds(hold)]
            table.append(cells)
        periods = {}
        for row in rows:
            if row["mode"] == mode and "+" not in row["clock"]:
                periods[row["clock"]] = row["period_ns"]
        clocks = ", ".join(f"``{clock}`` {float(period):g} ns" for clock, period in sorted(periods.items()))
        lines.append(f"Mode ``{mode}`` ({clocks}). Worst slack over the bits of each group, in ps.")
        lines.append("")
        lines += grid(header, spans, table)
        lines.append("")
    return "\n".join(lines)


def write_table(out_dir, top):
    source = out_dir / "boundary.csv"
    rows = read_boundary(source)
    target = out_dir / "boundary_table.rst"
    name = source.name if top == "trig_top" else f"{source.name} with the top of {top}"
    target.write_text(boundary_table(rows, name))
    return target


def finish(failures):
    if failures:
        print(f"FLAT TIMING FAIL ({len(failures)} problems)")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
