#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEFAULT_DATABASE = {"trig_channel": "build/flow/trig_channel/3_1_stitch.odb", "trig_top": "build/flow/trig_top/3_place.odb"}

# CLUSTERS
GENERAL = [("dff0", "SDFHx1"), ("dff1", "SDFHx1"), ("inv0", "INVx1"), ("inv1", "INVx1"), ("buf0", "BUFx2"),
           ("nand0", "NAND2x1"), ("nand1", "NAND2x1"), ("nor0", "NOR2x1"), ("nor1", "NOR2x1"), ("and0", "AND2x2"),
           ("or0", "OR2x2"), ("ao0", "AO21x1"), ("oa0", "OA21x2"), ("xor0", "XOR2x1"), ("hb0", "HB4xp67"),
           ("tielo", "TIELOx1")]
EVENT = [(role, {"nand1": "NAND2x2", "nor1": "NOR2x2"}.get(role, master)) for role, master in GENERAL]
GROUP = [("buf0", "BUFx2"), ("hb0", "HB4xp67"), ("hb1", "HB4xp67"), ("tielo", "TIELOx1")]
REACH = 17.0            # um, cluster centre to a register, below the check's 20 um for the cluster's own size
EVENT_REACH = 7.0
KEEP_CLEAR = 2.1        # um round macros and partitions, above every halo in the settings
EVENT_REGISTERS = ("u_spine.u_event.", "holdoff")

# CASES
# Each bad database or setting must fail with its reason in the final line
CASES = [
    ("good", "good", None, "pass", None),
    ("cover", "cover", None, "fail", "cover"),
    ("open_input", "open_input", None, "fail", "ties"),
    ("incomplete", "incomplete", None, "fail", "mix"),
    ("clocked_flop", "clocked_flop", None, "fail", "ties"),
    ("driven_output", "driven_output", None, "fail", "outputs"),
    ("touchable", "touchable", None, "fail", "dont_touch"),
    ("movable", "movable", None, "fail", "placement"),
    ("keep_out", "keep_out", None, "fail", "keep-out"),
    ("misnamed", "misnamed", None, "fail", "naming"),
    ("crowded", "crowded", None, "fail", "count"),
    ("crowded_with_reason", "crowded", "set spare_count_reason {clusters added for a test}", "pass", None),
    ("unparsed_reason", "good", "set spare_count_reason [join {a b}]", "fail", "settings"),
    ("unparsed_halo", "good", "set macro_halo 1.0um", "fail", "settings"),
    ("absent", "absent", None, "fail", "database"),
    ("unreadable", "unreadable", None, "fail", "openroad ended without a verdict"),
    ("no_spares", "bare", None, "fail", "no spares"),
]
TOP_CASES = [("event_cover", "event_cover", None, "fail", "event cover")]


def destroy(odb, insts):
    # odb refuses to remove a dont_touch cell or to change a dont_touch net
    nets = {iterm.getNet().getId(): iterm.getNet() for inst in insts for iterm in inst.getITerms() if iterm.getNet()}
    kept = [net for net in nets.values() if net.isDoNotTouch()]
    for net in kept:
        net.setDoNotTouch(False)
    for inst in insts:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in kept:
        net.setDoNotTouch(True)


def build(level, source, folder):
    import numpy
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(source))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # OLD SPARES
    old = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    nets = {iterm.getNet().getName() for inst in old for iterm in inst.getITerms() if iterm.getNet()}
    destroy(odb, old)
    for name in nets:
        net = block.findNet(name)
        if net and not list(net.getITerms()) and not list(net.getBTerms()):
            net.setDoNotTouch(False)
            odb.dbNet_destroy(net)
    odb.write_db(db, str(folder / "bare.odb"))
    (folder / "unreadable.odb").write_text("not a database\n")

    # FREE ROW SPANS
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    clear = int(KEEP_CLEAR * dbu)
    zones = [(box.xMin() - clear, box.yMin() - clear, box.xMax() + clear, box.yMax() + clear) for box in macros]
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient(), row.getSite().getWidth()))
    levels = sorted(rows)
    height = levels[1] - levels[0]
    site = rows[levels[0]][0][3]

    def free(x0, y0, x1, y1):
        if any(x0 < z[2] and z[0] < x1 and y0 < z[3] and z[1] < y1 for z in zones):
            return False
        return all(any(span[0] <= x0 and x1 <= span[1] for span in rows.get(y, [])) for y in range(y0, y1, height))

    def layout_of(cells):
        """Cells on three rows, widest first, as offsets from the cluster's lower left corner."""
        widths = [0, 0, 0]
        offsets = []
        for role, master in sorted(cells, key=lambda cell: -db.findMaster(cell[1] + "_ASAP7_75t_L").getWidth()):
            line = widths.index(min(widths))
            offsets.append((role, master, widths[line], line))
            widths[line] += db.findMaster(master + "_ASAP7_75t_L").getWidth()
        return offsets, max(widths)

    def candidates(cells, region=None):
        offsets, width = layout_of(cells)
        width = -(-width // site) * site
        found = []
        for index in range(0, len(levels) - 2, 3):
            y0 = levels[index]
            spans = rows[y0]
            for start, end, _, _ in spans:
                for x0 in range(start, end - width, 20 * site):
                    box = (x0, y0, x0 + width, y0 + 3 * height)
                    inside = not region or (region[0] <= box[0] and box[2] <= region[2]
                                            and region[1] <= box[1] and box[3] <= region[3])
                    if inside and free(*box):
                        found.append(box)
        return found

    def centres(boxes):
        return numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2] for box in boxes]) / dbu

    def distances(boxes, targets):
        middle = centres(boxes)
        return numpy.abs(middle[:, None, 0] - targets[None, :, 0]) + numpy.abs(middle[:, None, 1] - targets[None, :, 1])

    registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
    points = centres([(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (inst.getBBox() for inst in registers)])
    event = numpy.array([any(pattern in inst.getName() for pattern in EVENT_REGISTERS) for inst in registers])

    def greedy(boxes, targets, reach, covered):
        chosen = []
        within = distances(boxes, targets) <= reach
        left = ~covered
        while left.any():
            gains = (within & left[None, :]).sum(axis=1)
            best = int(gains.argmax())
            if gains[best] == 0:
                sys.exit(f"build: {int(left.sum())} registers cannot be covered, first at {targets[left][:3].tolist()}")
            chosen.append(boxes[best])
            left &= ~within[best]
        return chosen

    def reached(boxes, reach):
        if not boxes:
            return numpy.zeros(len(points), dtype=bool)
        return (distances(boxes, points) <= reach).any(axis=0)

    plan = []
    if level == "trig_top":
        boxes = candidates(EVENT)
        chosen = greedy(boxes, points[event], EVENT_REACH, numpy.zeros(int(event.sum()), dtype=bool))
        plan += [("e", box, EVENT) for box in chosen]
    boxes = candidates(GENERAL)
    chosen = greedy(boxes, points, REACH, reached([box for _, box, _ in plan], REACH))
    plan += [("g", box, GENERAL) for box in chosen]
    if level == "trig_top":
        partitions = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "trig_channel"]
        core = block.getCoreArea()
        above = (core.xMin(), max(box.yMax() for box in partitions) + clear, core.xMax(), core.yMax())
        below = (core.xMin(), core.yMin(), core.xMax(), min(box.yMin() for box in partitions) - clear)
        for region in (above, below):
            boxes = candidates(GROUP, region)
            plan += [("b", boxes[len(boxes) * share // 6], GROUP) for share in (1, 3, 5)]

    # INSTANCES
    def place(block, cluster, box, cells):
        offsets, _ = layout_of(cells)
        tie_net = odb.dbNet_create(block, f"spare_{cluster}_tie")
        tie_net.setSigType("SIGNAL")
        created = []
        for role, master, x, line in offsets:
            y = box[1] + line * height
            inst = odb.dbInst_create(block, db.findMaster(master + "_ASAP7_75t_L"), f"spare_{cluster}_{role}")
            orient = next(span[2] for span in rows[y] if span[0] <= box[0] + x < span[1])
            inst.setOrient(orient)
            inst.setLocation(box[0] + x, y)
            inst.setPlacementStatus("FIRM")
            created.append(inst)
        for inst in created:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.getIoType() == "INPUT" or inst.getMaster().getName().startswith("TIELO"):
                    iterm.connect(tie_net)
            inst.setDoNotTouch(True)
        tie_net.setDoNotTouch(True)

    numbers = {}
    for kind, box, cells in plan:
        numbers[kind] = numbers.get(kind, 0) + 1
        place(block, f"{kind}{numbers[kind]:02d}", box, cells)
    print(f"build: {len(plan)} clusters, " + ", ".join(f"{number} {kind}" for kind, number in numbers.items()))
    odb.write_db(db, str(folder / "good.odb"))

    # BAD DATABASES
    def variant(name, change):
        copy = odb.dbDatabase.create()
        odb.read_db(copy, str(folder / "good.odb"))
        change(copy.getChip().getBlock())
        odb.write_db(copy, str(folder / f"{name}.odb"))

    def remove_cluster(block, cluster):
        destroy(odb, [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{cluster}_")])
        net = block.findNet(f"spare_{cluster}_tie")
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)

    def worst_without(kinds, skip, targets, usable):
        kept = [box for kind, box, _ in usable if kind in kinds and box is not skip]
        return distances(kept, targets).min(axis=0).max() if kept else float("inf")

    def loudest(kinds, targets):
        """The cluster whose loss leaves the farthest register, by its index among the clusters of its kind."""
        named = [(f"{kind}{sum(1 for other in plan[:index + 1] if other[0] == kind):02d}", box)
                 for index, (kind, box, _) in enumerate(plan) if kind in kinds]
        return max(named, key=lambda item: worst_without(kinds, item[1], targets, plan))[0]

    def rewire(block, name, pin, net_name):
        # odb refuses to change the pins of a dont_touch cell or net
        inst = block.findInst(name)
        iterm = inst.findITerm(pin)
        nets = [net for net in (iterm.getNet(), block.findNet(net_name) if net_name else None) if net]
        inst.setDoNotTouch(False)
        for net in nets:
            net.setDoNotTouch(False)
        iterm.disconnect()
        if net_name:
            iterm.connect(block.findNet(net_name))
        inst.setDoNotTouch(True)
        for net in nets:
            net.setDoNotTouch(net.getName().startswith("spare_"))

    general = loudest("ge", points)
    variant("cover", lambda block: remove_cluster(block, general))
    variant("open_input", lambda block: rewire(block, "spare_g01_nand0", "B", None))
    variant("incomplete", lambda block: destroy(odb, [block.findInst("spare_g02_oa0")]))
    clock = block.findBTerm("clk").getNet().getName()
    variant("clocked_flop", lambda block: rewire(block, "spare_g01_dff0", "CLK", clock))
    functional = next(net.getName() for net in block.getNets() if net.getSigType() == "SIGNAL"
                      and not net.getName().startswith("spare_") and len(list(net.getITerms())) > 1)
    variant("driven_output", lambda block: rewire(block, "spare_g01_inv0", "Y", functional))
    variant("touchable", lambda block: block.findInst("spare_g01_xor0").setDoNotTouch(False))
    variant("movable", lambda block: block.findInst("spare_g01_hb0").setPlacementStatus("PLACED"))

    def move(block, name, x, y):
        inst = block.findInst(name)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")

    macro = macros[0]
    variant("keep_out", lambda block: move(block, "spare_g01_inv1", macro.xMax(), macro.yMin()))
    variant("misnamed", lambda block: block.findInst("spare_g01_and0").rename("spare_g1_and0"))

    # Clusters added until the spares are 2.7% of the cells without physical-only cells
    physical = ("TAPCELL", "FILLER", "DECAP")
    logic = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getName().startswith("spare_")
                and not inst.getMaster().getName().startswith(physical))
    spares = sum(len(cells) for _, _, cells in plan)
    extra = -(-(int(0.027 * logic) - spares) // len(GENERAL))
    spare_boxes = [box for box in candidates(GENERAL) if all(box[2] <= other[0] or other[2] <= box[0] or box[3] <= other[1]
                                                             or other[3] <= box[1] for _, other, _ in plan)]
    crowd = spare_boxes[::max(1, len(spare_boxes) // max(1, extra))][:extra]

    def crowded(block):
        for index, box in enumerate(crowd):
            place(block, f"g{numbers['g'] + index + 1:02d}", box, GENERAL)

    variant("crowded", crowded)
    if level == "trig_top":
        event_cluster = loudest("e", points[event])
        variant("event_cover", lambda block: remove_cluster(block, event_cluster))


def check_one(level, case, folder):
    name, database, settings, expected, reason = case
    script = ROOT / "scripts" / "spare_cells.py"
    if settings:
        # A copy of the script beside a copy of the settings with the extra line
        copy = folder / f"repo_{name}"
        (copy / "scripts").mkdir(parents=True, exist_ok=True)
        (copy / "flow" / "settings").mkdir(parents=True, exist_ok=True)
        script = copy / "scripts" / "spare_cells.py"
        script.write_text((ROOT / "scripts" / "spare_cells.py").read_text())
        original = (ROOT / "flow" / "settings" / f"{level}.tcl").read_text()
        (copy / "flow" / "settings" / f"{level}.tcl").write_text(original + settings + "\n")
    table = folder / f"{name}.rst"
    command = [sys.executable, str(script), level, str(folder / f"{database}.odb"), "--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    final = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
    outcome = "pass" if result.returncode == 0 and final == f"SPARES PASS {level}" else "fail"
    problems = []
    if outcome != expected:
        problems.append(f"{name} gave {outcome}, expected {expected}")
    reasons = final.split(": ", 1)[1].split(", ") if final.startswith(f"SPARES FAIL {level}: ") else []
    if expected == "fail" and not any(found.startswith(reason) for found in reasons):
        problems.append(f"{name} did not fail on {reason}")
    generated = table.is_file() and table.read_text().startswith(".. Generated by scripts/spare_cells.py from ")
    if expected == "pass" and not generated:
        problems.append(f"{name} wrote no table")
    return f"{name}: {final}", problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default="trig_channel", choices=("trig_channel", "trig_top"))
    parser.add_argument("database", nargs="?", type=Path)
    parser.add_argument("--out", type=Path, help="folder that keeps the databases and logs")
    parser.add_argument("--build", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.build:
        build(args.level, args.database, args.out)
        return
    database = (args.database or ROOT / DEFAULT_DATABASE[args.level]).resolve()
    if not database.is_file():
        sys.exit(f"SPARE TEST FAIL: no placed database {database}")
    with tempfile.TemporaryDirectory() as scratch:
        folder = (args.out or Path(scratch)).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        command = ["openroad", "-python", "-exit", __file__, args.level, str(database), "--out", str(folder), "--build"]
        built = subprocess.run(command, capture_output=True, text=True, timeout=300)
        (folder / "build.log").write_text(built.stdout + built.stderr)
        print(next((line for line in built.stdout.splitlines() if line.startswith("build:")), "build: no clusters"))
        cases = CASES + (TOP_CASES if args.level == "trig_top" else [])
        missing = [stem for _, stem, _, _, _ in cases if stem != "absent" and not (folder / f"{stem}.odb").is_file()]
        if built.returncode != 0 or missing:
            print("\n".join((built.stdout + built.stderr).splitlines()[-10:]))
            sys.exit(f"SPARE TEST FAIL: building the test databases failed (exit {built.returncode})")
        with ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "4"))) as pool:
            results = list(pool.map(lambda case: check_one(args.level, case, folder), cases))
    problems = [problem for _, found in results for problem in found]
    for line, _ in results:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    good = sum(1 for _, found in results if not found)
    print(f"SPARE TEST {'FAIL' if problems else 'PASS'} {args.level}: {good} of {len(cases)} cases as expected")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
