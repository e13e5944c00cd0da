#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import traceback
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # odb lives in OpenROAD's own Python. A database that OpenROAD cannot read aborts it, so the verdict line is
    # written here when it is missing.
    level = sys.argv[1] if len(sys.argv) > 1 else "level"
    try:
        result = subprocess.run(["openroad", "-python", "-exit", __file__, *sys.argv[1:]], stdout=subprocess.PIPE, text=True)
    except OSError as error:
        print(f"SPARES FAIL {level}: no openroad ({error})")
        sys.exit(1)
    sys.stdout.write(result.stdout)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode == 0 and verdict == f"SPARES PASS {level}":
        sys.exit(0)
    if not verdict.startswith(f"SPARES FAIL {level}"):
        print(f"SPARES FAIL {level}: openroad ended without a verdict (exit {result.returncode})")
    sys.exit(result.returncode if result.returncode > 0 else 1)

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("trig_channel", "trig_top")

# CLUSTER MIX
# Cells of a whole cluster by class, at least
BASE_MIX = {"SDFH": 2, "INV": 2, "BUF": 1, "NAND2": 2, "NOR2": 2, "AND2": 1, "OR2": 1, "AO21": 1, "OA21": 1,
            "XOR2": 1, "HB": 1, "TIELO": 1}
EVENT_STRONG = ("NAND2", "NOR2", "BUF")    # an x2 or stronger of each
EVENT_DRIVE = 2.0
GROUP_CLASSES = ("BUF", "HB", "TIELO")     # all that a buffer group holds
KINDS = {"g": "general", "e": "event", "b": "buffer group"}
LEVEL_KINDS = {"trig_channel": "g", "trig_top": "geb"}

# CELL CLASSES
CLASS_PATTERN = re.compile(r"(SDFH|INV|BUF|NAND2|NOR2|AND2|OR2|AO21|OA21|XOR2|HB\d|TIELO)x(p?)(\d+)")
REGISTER_PATTERN = re.compile(r"SDF|DFF")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
NAME_PATTERN = re.compile(r"spare_(?P<cluster>(?P<kind>[a-z])(?P<number>\d{2,}))_(?P<cell>[a-z][a-z0-9_]*)")
FLOP_INPUTS = ("CLK", "D", "SE", "SI")

# LIMITS
COUNT_MAX = 2.5             # percent of the own cells, more needs spare_count_reason
COUNT_EXPECTED = (1.0, 2.0)
COVER_MAX = 20.0            # um, every register to a whole cluster
EVENT_COVER_MAX = 10.0      # um, event stage and holdoff registers to an event-capable cluster
# The event stage's own flops, its output flops (named after the ports that they drive) and the holdoff registers
EVENT_REGISTERS = ["u_spine.u_event.*", "trg_valid*", "trg_event*", "*holdoff*"]

failures = []
warnings = []


def fail(reason, detail):
    failures.append((reason, detail))


def check(condition, reason, detail):
    if not condition:
        fail(reason, detail)


def settings_of(level):
    """The spare settings and halos of flow/settings/LEVEL.tcl. A line that sets one of them but does not parse is a
    failure, never a default."""
    path = ROOT / "flow" / "settings" / f"{level}.tcl"
    found = {}
    if not path.is_file():
        fail("settings", f"no settings file {path}")
        return found
    text = path.read_text()
    for name in ("spare_count_reason", "macro_halo", "pin_halo"):
        for start in re.finditer(rf"^\s*set\s+{name}\b", text, re.M):
            rest = text[start.end():]
            match = re.match(r"\s+(\{[^{}]*\}|\"[^\"]*\"|[^\s;{}\"]+)[ \t]*(;#[^\n]*)?(\n|$)", rest)
            value = match[1].strip('{}"').strip() if match else ""
            if name == "spare_count_reason":
                parsed = bool(value)
            else:
                try:
                    value = float(value)
                    parsed = True
                except ValueError:
                    parsed = False
            line = text[start.start():].splitlines()[0].strip()
            check(parsed, "settings", f"{path.relative_to(ROOT)} sets {name} in a form this script does not read ({line})")
            if parsed:
                found[name] = " ".join(value.split()) if isinstance(value, str) else value
    return found


def cell_class(master):
    match = CLASS_PATTERN.match(master)
    if match:
        return "HB" if match[1].startswith("HB") else match[1]
    return re.match(r"[A-Z]+\d*", master)[0] if re.match(r"[A-Z]", master) else master


def drive(master):
    match = CLASS_PATTERN.match(master)
    if not match:
        return 0.0
    return float(f"0.{match[3]}") if match[2] else float(match[3])


def short(master):
    return master.removesuffix("_ASAP7_75t_L")


class Cluster:
    def __init__(self, name):
        self.name = name
        self.kind = name[0]
        self.cells = []
        self.registers = 0

    def finish(self, layout):
        self.classes = Counter(cell_class(inst.getMaster().getName()) for inst in self.cells)
        self.masters = Counter(inst.getMaster().getName() for inst in self.cells)
        boxes = [layout.box(inst.getBBox()) for inst in self.cells]
        self.box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
        self.centre = ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)
        self.whole = all(self.classes[name] >= count for name, count in BASE_MIX.items())
        self.event = self.whole and all(
            any(cell_class(master) == name and drive(master) >= EVENT_DRIVE for master in self.masters)
            for name in EVENT_STRONG)
        # Manhattan distance to the farthest cell, from the extremes of x + y and x - y
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
        sums = [x + y for x, y in centres]
        differences = [x - y for x, y in centres]
        self.extremes = (max(sums), min(sums), max(differences), min(differences))

    def reach(self, point):
        """Manhattan distance from a point to the farthest cell of the cluster."""
        x, y = point
        high_sum, low_sum, high_difference, low_difference = self.extremes
        return max(high_sum - (x + y), (x + y) - low_sum, high_difference - (x - y), (x - y) - low_difference)

    def cell_list(self):
        order = {name: index for index, name in enumerate(BASE_MIX)}
        masters = sorted(self.masters, key=lambda master: (order.get(cell_class(master), len(order)), master))
        return ", ".join(f"{self.masters[master]} {short(master)}" for master in masters)


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def centre(self, inst):
        x0, y0, x1, y1 = self.box(inst.getBBox())
        return (x0 + x1) / 2, (y0 + y1) / 2


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def first(names, count=3):
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def collect(layout, level):
    spares = [inst for inst in layout.insts if inst.getName().startswith("spare_")]
    clusters = {}
    misnamed, astray = [], []
    for inst in spares:
        match = NAME_PATTERN.fullmatch(inst.getName())
        if not match:
            misnamed.append(inst.getName())
            continue
        if match["kind"] not in LEVEL_KINDS[level]:
            astray.append(inst.getName())
        clusters.setdefault(match["cluster"], Cluster(match["cluster"])).cells.append(inst)
    check(not misnamed, "naming", f"{len(misnamed)} spares not named spare_<cluster>_<cell> ({first(misnamed)})")
    check(not astray, "naming", f"{len(astray)} spares of a cluster kind that {level} does not hold ({first(astray)})")
    for cluster in clusters.values():
        cluster.finish(layout)
    return spares, dict(sorted(clusters.items()))


def count(layout, level, spares, clusters, settings):
    spare_ids = {inst.getId() for inst in spares}
    own = [inst for inst in layout.insts if inst.getId() not in spare_ids and not inst.getMaster().isBlock()]
    logic = [inst for inst in own if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    masters = Counter(inst.getMaster().getName() for inst in spares)
    classes = Counter(cell_class(name) for name in masters.elements())
    kinds = Counter(cluster.kind for cluster in clusters.values())
    print(f"{level}: {len(spares)} spares in {len(clusters)} clusters, "
          + ", ".join(f"{kinds[kind]} {KINDS[kind]}" for kind in LEVEL_KINDS[level]))
    print(f"{level}: by class " + ", ".join(f"{number} {name}" for name, number in classes.most_common()))
    print(f"{level}: by master " + ", ".join(f"{number} {name}" for name, number in masters.most_common()))
    share = 100.0 * len(spares) / max(1, len(logic))
    share_all = 100.0 * len(spares) / max(1, len(own))
    print(f"{level}: own cells {len(logic)} without physical-only cells, {len(own)} with the "
          f"{len(own) - len(logic)} tap, filler and decap cells (spares, partitions and macros excluded)")
    print(f"{level}: spares are {share:.2f}% of the own cells without physical-only cells ({share_all:.2f}% with them). "
          f"The limits apply to the first figure, since fill cells would dilute the second.")
    reason = settings.get("spare_count_reason")
    if share > COUNT_MAX and reason:
        print(f"{level}: count above {COUNT_MAX}% with the reason given in the settings ({reason})")
    check(share <= COUNT_MAX or bool(reason), "count",
          f"spares are {share:.2f}% of the own cells, above {COUNT_MAX}% with no spare_count_reason in the settings")
    if not COUNT_EXPECTED[0] <= share <= COUNT_EXPECTED[1]:
        warnings.append(f"spares are {share:.2f}% of the own cells, outside the expected {COUNT_EXPECTED[0]:.0f}% "
                        f"to {COUNT_EXPECTED[1]:.0f}%")


def check_mix(level, clusters):
    for cluster in clusters.values():
        tie_cells = cluster.classes["TIELO"]
        check(tie_cells == 1, "tie cell", f"cluster {cluster.name} has {tie_cells} TIELO cells, not one")
        if cluster.kind in "ge":
            missing = [f"{count - cluster.classes[name]} {name}" for name, count in BASE_MIX.items()
                       if cluster.classes[name] < count]
            check(cluster.whole, "mix", f"cluster {cluster.name} is not whole, it lacks {', '.join(missing)}")
        if cluster.kind == "e":
            check(cluster.event, "mix", f"event cluster {cluster.name} lacks an x{EVENT_DRIVE:.0f} "
                  f"{' or '.join(EVENT_STRONG)}")
        if cluster.kind == "b":
            others = sorted(name for name in cluster.classes if name not in GROUP_CLASSES)
            check(not others, "mix", f"buffer group {cluster.name} holds {', '.join(others)}")


def check_ties(layout, clusters):
    """Each cluster's TIELO output drives every spare input of the cluster and nothing else. Outputs are open."""
    for cluster in clusters.values():
        ties = [inst for inst in cluster.cells if cell_class(inst.getMaster().getName()) == "TIELO"]
        outputs = [iterm for iterm in ties[0].getITerms() if iterm.getIoType() == "OUTPUT"] if len(ties) == 1 else []
        tie_pin = outputs[0] if len(outputs) == 1 else None
        tie_net = tie_pin.getNet() if tie_pin else None
        check(len(ties) != 1 or tie_net is not None, "ties", f"cluster {cluster.name}: its TIELO output is open")
        tie_id = tie_net.getId() if tie_net else None
        unconnected, elsewhere, flop_pins, driven = [], [], [], []
        for inst in cluster.cells:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or (tie_pin and iterm.getId() == tie_pin.getId()):
                    continue
                name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.getIoType() == "INPUT" and net is None:
                    unconnected.append(name)
                elif iterm.getIoType() == "INPUT" and net.getId() != tie_id:
                    elsewhere.append(f"{name} on {net.getName()}")
                elif iterm.getIoType() != "INPUT" and net is not None:
                    # An output on a net of its own, with nothing else on it, is still open
                    if len(list(net.getITerms())) > 1 or list(net.getBTerms()):
                        driven.append(f"{name} on {net.getName()}")
            if REGISTER_PATTERN.match(inst.getMaster().getName()):
                for pin in FLOP_INPUTS:
                    iterm = inst.findITerm(pin)
                    net = iterm.getNet() if iterm else None
                    if net is None or net.getId() != tie_id:
                        flop_pins.append(f"{inst.getName()}/{pin}")
        check(not unconnected, "ties", f"cluster {cluster.name}: {len(unconnected)} spare inputs unconnected "
              f"({first(unconnected)})")
        check(not elsewhere, "ties", f"cluster {cluster.name}: {len(elsewhere)} spare inputs not on its tie net "
              f"({first(elsewhere)})")
        check(not flop_pins, "ties", f"cluster {cluster.name}: spare flop pins not on its tie net ({first(flop_pins)})")
        check(not driven, "outputs", f"cluster {cluster.name}: {len(driven)} spare outputs connected ({first(driven)})")
        if tie_net is None:
            continue

        # TIE NET
        members = {inst.getId() for inst in cluster.cells}
        strangers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in tie_net.getITerms()
                     if iterm.getInst().getId() not in members
                     or (iterm.getIoType() != "INPUT" and iterm.getId() != tie_pin.getId())]
        strangers += [f"port {bterm.getName()}" for bterm in tie_net.getBTerms()]
        check(not strangers, "ties", f"tie net {tie_net.getName()} of {cluster.name} also reaches {first(strangers)}")
        check(tie_net.getSigType() == "SIGNAL", "ties", f"tie net {tie_net.getName()} is a {tie_net.getSigType()} net")
        check(tie_net.isDoNotTouch(), "dont_touch", f"tie net {tie_net.getName()} of {cluster.name} is not dont_touch")


def check_cells(layout, level, spares, clusters, settings):
    loose = [inst.getName() for inst in spares if not inst.isDoNotTouch()]
    check(not loose, "dont_touch", f"{len(loose)} spares not dont_touch ({first(loose)})")
    moving = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares
              if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    check(not moving, "placement", f"{len(moving)} spares not fixed ({first(moving)})")

    # KEEP-OUTS
    # The settings' macro halo round every macro and partition, and the pin halo on a register file's pin side. The
    # band kept for the port buffers is not checked here.
    macro_halo = settings.get("macro_halo", 0.0)
    zones = []
    for inst in layout.macros:
        x0, y0, x1, y1 = layout.box(inst.getBBox())
        west = east = macro_halo
        if "pin_halo" in settings:
            pins = [layout.box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            middle = sum((box[0] + box[2]) / 2 for box in pins) / max(1, len(pins))
            if middle - x0 < x1 - middle:
                west = settings["pin_halo"]
            else:
                east = settings["pin_halo"]
        zones.append((inst.getName(), (x0 - west, y0 - macro_halo, x1 + east, y1 + macro_halo)))
    print(f"{level}: keep-outs are the boxes of {len(zones)} macros and partitions with a {macro_halo} um halo"
          + (f" and {settings['pin_halo']} um on the pin side" if "pin_halo" in settings else ""))
    inside = [f"{inst.getName()} in {name}" for inst in spares for name, zone in zones
              if overlaps(layout.box(inst.getBBox()), zone)]
    check(not inside, "keep-out", f"{len(inside)} spares in a keep-out ({first(inside)})")

    # BUFFER GROUPS
    partitions = [layout.box(inst.getBBox()) for inst in layout.macros if inst.getMaster().getName() == "trig_channel"]
    groups = [cluster for cluster in clusters.values() if cluster.kind == "b"]
    if groups:
        check(bool(partitions), "place", "buffer groups in a level without partitions")
    if groups and partitions:
        top = max(box[3] for box in partitions) + macro_halo
        bottom = min(box[1] for box in partitions) - macro_halo
        astray = [cluster.name for cluster in groups if cluster.box[1] < top and cluster.box[3] > bottom]
        check(not astray, "place", f"buffer groups neither in the corridor nor below the partitions ({first(astray)})")


def cover(layout, level, spares, clusters):
    spare_ids = {inst.getId() for inst in spares}
    registers = [inst for inst in layout.insts
                 if inst.getId() not in spare_ids and REGISTER_PATTERN.match(inst.getMaster().getName())]
    whole = [cluster for cluster in clusters.values() if cluster.whole]
    unplaced = [inst.getName() for inst in registers if not inst.isPlaced()]
    check(bool(registers), "cover", f"no registers in {level}")
    check(bool(whole), "cover", "no whole cluster")
    check(not unplaced, "cover", f"{len(unplaced)} registers not placed, so the cover cannot be measured ({first(unplaced)})")
    if not registers or not whole or unplaced:
        return
    distances = []
    for inst in registers:
        distance, nearest = min((cluster.reach(layout.centre(inst)), cluster.name) for cluster in whole)
        clusters[nearest].registers += 1
        distances.append((distance, inst.getName()))
    worst, worst_name = max(distances)
    far = sum(1 for distance, _ in distances if distance > COVER_MAX)
    print(f"{level}: {len(registers)} registers, farthest from a whole cluster {worst_name} at {worst:.2f} um")
    check(worst <= COVER_MAX, "cover", f"{far} registers farther than {COVER_MAX:.0f} um from a whole cluster, "
          f"worst {worst_name} at {worst:.2f} um")
    if level != "trig_top":
        return

    # EVENT STAGE AND HOLDOFF
    event = [inst for inst in registers if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in EVENT_REGISTERS)]
    capable = [cluster for cluster in clusters.values() if cluster.event]
    check(bool(event), "event cover", f"no registers match {' or '.join(EVENT_REGISTERS)}")
    check(bool(capable), "event cover", "no event-capable cluster")
    if not event or not capable:
        return
    reaches = [(min(cluster.reach(layout.centre(inst)) for cluster in capable), inst.getName()) for inst in event]
    worst, worst_name = max(reaches)
    far = sum(1 for distance, _ in reaches if distance > EVENT_COVER_MAX)
    print(f"{level}: {len(event)} event stage and holdoff registers ({' or '.join(EVENT_REGISTERS)}), "
          f"farthest from an event-capable cluster {worst_name} at {worst:.2f} um")
    check(worst <= EVENT_COVER_MAX, "event cover", f"{far} event stage and holdoff registers farther than "
          f"{EVENT_COVER_MAX:.0f} um from an event-capable cluster, worst {worst_name} at {worst:.2f} um")


def report(level, clusters):
    for cluster in clusters.values():
        if cluster.kind == "b":
            state = "serves no register"
        else:
            whole = "event-capable" if cluster.event else "whole" if cluster.whole else "not whole"
            state = f"{whole}, nearest whole cluster of {cluster.registers} registers"
        x0, y0, x1, y1 = cluster.box
        print(f"{level}: cluster {cluster.name} {KINDS.get(cluster.kind, cluster.kind)}, centre ({cluster.centre[0]:.2f}, "
              f"{cluster.centre[1]:.2f}) um, box ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {state}, "
              f"cells {cluster.cell_list()}")


def write_table(path, level, database, clusters):
    try:
        source = database.resolve().relative_to(ROOT)
    except ValueError:
        source = database
    lines = [f".. Generated by scripts/spare_cells.py from {source}", "",
             f".. list-table:: Spare cell clusters of {level}", "   :header-rows: 1", "",
             "   * - Cluster", "     - Kind", "     - Place (x, y centre um)", "     - Cells"]
    for cluster in clusters.values():
        lines += [f"   * - {cluster.name}", f"     - {KINDS.get(cluster.kind, cluster.kind)}",
                  f"     - {cluster.centre[0]:.2f}, {cluster.centre[1]:.2f}", f"     - {cluster.cell_list()}"]
    path.write_text("\n".join(lines) + "\n")


def run(level, database, table):
    settings = settings_of(level)
    if not database.is_file():
        fail("database", f"no database {database}")
        return
    layout = Layout(database)
    spares, clusters = collect(layout, level)
    if not spares:
        fail("no spares", f"no instance named spare_* in {database}")
        return
    count(layout, level, spares, clusters, settings)
    check_mix(level, clusters)
    check_ties(layout, clusters)
    check_cells(layout, level, spares, clusters, settings)
    cover(layout, level, spares, clusters)
    report(level, clusters)
    if table and not failures:
        write_table(table, level, database, clusters)
        print(f"{level}: table written to {table}")
    elif table:
        print(f"{level}: no table written, since checks failed")


def main():
    parser = argparse.ArgumentParser(description="Spare cell count, cover and ties of one level")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("database", type=Path)
    parser.add_argument("--table", type=Path, help="RST list-table of the clusters, written when every check passes")
    args = parser.parse_args()
    try:
        run(args.level, args.database, args.table)
    except Exception as error:
        traceback.print_exc()
        fail("crash", f"{type(error).__name__}: {error}")
    for what in warnings:
        print(f"WARN {what}")
    for reason, detail in failures:
        print(f"FAIL {reason}: {detail}")
    if failures:
        reasons = list(dict.fromkeys(reason for reason, _ in failures))
        print(f"SPARES FAIL {args.level}: {', '.join(reasons)}")
        sys.exit(1)
    print(f"SPARES PASS {args.level}")


if __name__ == "__main__":
    main()
