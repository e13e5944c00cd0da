#!/usr/bin/env python3
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # odb lives in OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

SCAN_FLOP_AREA = 0.36
MAX_REGION_DENSITY = 75.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EAST_PINS = ["rec_*", "ring_*", "scan_*", "rst_n", "ring_rst_n", "timebase_align", "test_mode"]
NORTH_TOP_PINS = ["trg_*", "timebase_sync", "ring_*", "scan_*", "clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode"]

failures = []
passes = []


def check(condition, what):
    (passes if condition else failures).append(what)


def settings_of(level):
    found = {}
    for line in Path(f"flow/settings/{level}.tcl").read_text().splitlines():
        match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
        if match:
            value = match[2].strip("{}")
            try:
                found[match[1]] = float(value)
            except ValueError:
                found[match[1]] = value
    return found


def layer_index(name):
    return LAYERS.index(name)


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return tuple(self.um(value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def area(self, inst):
        master = inst.getMaster()
        return self.um(master.getWidth()) * self.um(master.getHeight())

    def macro(self, master, pattern):
        found = [inst for inst in self.macros if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)]
        check(len(found) == 1, f"one {master} matches {pattern} (found {len(found)})")
        return found[0] if found else None

    def pins(self):
        found = {}
        for bterm in self.block.getBTerms():
            boxes = [(box.getTechLayer().getName(), self.box(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            found[bterm.getName()] = boxes
        return found

    def edge(self, box):
        x0, y0, x1, y1 = box
        dx0, dy0, dx1, dy1 = self.die
        sides = {"west": abs(x0 - dx0), "east": abs(x1 - dx1), "south": abs(y0 - dy0), "north": abs(y1 - dy1)}
        side = min(sides, key=sides.get)
        return side if sides[side] < 0.01 else "inside"

    def signal_pin_side(self, inst):
        """The edge of the placed macro on which its signal pins lie."""
        xs = [(self.box(iterm.getBBox())[0] + self.box(iterm.getBBox())[2]) / 2 for iterm in inst.getITerms()
              if iterm.getMTerm().getSigType() == "SIGNAL"]
        x0, _, x1, _ = self.box(inst.getBBox())
        middle = sum(xs) / len(xs)
        return "west" if middle - x0 < x1 - middle else "east"

    def utilization(self, scan_room):
        cells = sum(max(self.area(inst), SCAN_FLOP_AREA) if scan_room and inst.getMaster().getName().startswith("DFF")
                    else self.area(inst) for inst in self.cells)
        macros = sum(self.area(inst) for inst in self.macros)
        x0, y0, x1, y1 = self.core
        return 100.0 * (cells + macros) / ((x1 - x0) * (y1 - y0))

    def legalized(self):
        """Whether every cell stands on a row, as after legalization."""
        rows = {round(self.um(row.getOrigin()[1]), 3) for row in self.block.getRows()}
        return all(round(self.um(cell.getLocation()[1]), 3) in rows for cell in self.cells)

    def slvt_share(self):
        logic = [inst for inst in self.cells if inst.getMaster().getType() == "CORE"]
        slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
        return 100.0 * len(slvt) / max(1, len(logic))

    def supply_layers(self):
        layers = set()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for wire in swire.getWires():
                        if not wire.isVia():
                            layers.add(wire.getTechLayer().getName())
        return layers


def keep_outs(layout, macros, settings):
    """No row, and once legalized no cell, within the halo of a macro: the pin halo on the pin side, the macro halo
    elsewhere. Global placement alone leaves cells off the rows, so only the rows are judged then."""
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    legal = layout.legalized()
    for inst in macros:
        x0, y0, x1, y1 = layout.box(inst.getBBox())
        pin_side = layout.signal_pin_side(inst)
        west = settings["pin_halo"] if pin_side == "west" else settings["macro_halo"]
        east = settings["pin_halo"] if pin_side == "east" else settings["macro_halo"]
        zone = (x0 - west, y0 - settings["macro_halo"], x1 + east, y1 + settings["macro_halo"])
        crossing = [row for row in rows if overlaps(row, zone)]
        check(not crossing, f"no row in the keep-out of {inst.getName()} ({len(crossing)} rows inside)")
        if legal:
            inside = [cell.getName() for cell in layout.cells if overlaps(layout.box(cell.getBBox()), zone)]
            check(not inside, f"keep-out of {inst.getName()} is free ({len(inside)} cells inside, first {inside[:3]})")


def region_density(layout, region):
    """Cell area over the free area of a region, in percent."""
    def clipped(box):
        return max(0.0, min(box[2], region[2]) - max(box[0], region[0])) * max(0.0, min(box[3], region[3]) - max(box[1], region[1]))
    cells = sum(clipped(layout.box(inst.getBBox())) for inst in layout.cells)
    macros = sum(clipped(layout.box(inst.getBBox())) for inst in layout.macros)
    return 100.0 * cells / max(1e-9, clipped(region) - macros)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def common(layout, level, settings):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    routing = limits.get("routing", {})

    # ROUTING LAYERS
    check(settings["max_layer"] == routing.get("top_layer"), f"flow's top layer {settings['max_layer']} is the limit's {routing.get('top_layer')}")
    top_signal = layer_index(settings["max_layer"])
    pins = layout.pins()
    for name, boxes in pins.items():
        for layer, _ in boxes:
            if name in ("VDD", "VSS"):
                check(layer == routing.get("top_supply_layer"), f"supply pin {name} on {layer}, the limit's supply layer")
            else:
                check(layer_index(layer) <= top_signal, f"pin {name} on {layer}, at most {settings['max_layer']}")
    supply = layout.supply_layers()
    check(bool(supply) and max(map(layer_index, supply)) <= layer_index(routing.get("top_supply_layer")),
          f"supply wires on {sorted(supply)}, none above {routing.get('top_supply_layer')}")

    # THRESHOLD FLAVOURS
    share = layout.slvt_share()
    check(settings["slvt_max_pct"] <= 25.0, f"flow holds SLVT to {settings['slvt_max_pct']:.0f}%, at most 25%")
    check(share <= 25.0, f"SLVT is {share:.1f}% of the cells, at most 25%")

    # MACROS
    for inst in layout.macros:
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED"), f"macro {inst.getName()} placed")
        check(overlaps(layout.box(inst.getBBox()), layout.die) and all(
            a >= b - 1e-6 for a, b in zip(layout.box(inst.getBBox())[:2], layout.die[:2])) and all(
            a <= b + 1e-6 for a, b in zip(layout.box(inst.getBBox())[2:], layout.die[2:])), f"macro {inst.getName()} inside the die")
    for index, first in enumerate(layout.macros):
        for second in layout.macros[index + 1:]:
            check(not overlaps(layout.box(first.getBBox()), layout.box(second.getBBox())),
                  f"macros {first.getName()} and {second.getName()} apart")
    return pins, share


def check_channel(layout, settings):
    pins, share = common(layout, "trig_channel", settings)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    core_x0, core_y0, core_x1, core_y1 = layout.core
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # OUTLINE AND UTILIZATION
    check(3.5 <= width / height <= 4.5, f"outline {width:.2f} x {height:.2f} um is about 4:1, long side horizontal")
    room = layout.utilization(scan_room=True)
    check(abs(room - 100 * settings["utilization"]) <= 5.0,
          f"utilization with scan room {room:.1f}% within 5 points of {100 * settings['utilization']:.0f}%")
    placed = layout.utilization(scan_room=False)
    check(placed <= 70.0, f"placed utilization {placed:.1f}% at most 70%")

    # MACROS
    bank0 = layout.macro("fakeregfile_128x64", "*u_bank0*")
    bank1 = layout.macro("fakeregfile_128x64", "*u_bank1*")
    queue = layout.macro("fakeregfile_64x64", "*")
    if not (bank0 and bank1 and queue):
        return
    b0, b1, q = (layout.box(inst.getBBox()) for inst in (bank0, bank1, queue))
    check(bank0.getOrient() == "MY" and layout.signal_pin_side(bank0) == "east", f"bank 0 is MY with its pins east ({bank0.getOrient()})")
    check(bank1.getOrient() == "R0" and layout.signal_pin_side(bank1) == "west", f"bank 1 is R0 with its pins west ({bank1.getOrient()})")
    check(queue.getOrient() == "R0" and layout.signal_pin_side(queue) == "west", f"queue is R0 with its pins west ({queue.getOrient()})")
    check(abs(b0[0] - core_x0) < 1e-3, "bank 0 stands against the west edge of the core")
    check(b0[2] < b1[0] < q[0], "west to east: bank 0, bank 1, queue")
    column = b1[0] - b0[2]
    check(abs(column - settings["histogram_column"]) <= 0.06, f"histogram column {column:.2f} um, planned {settings['histogram_column']:.0f}")
    ports = core_x1 - q[2]
    check(settings["port_column"] <= ports <= settings["port_column"] + 0.06, f"port column {ports:.2f} um, planned {settings['port_column']:.0f}")
    for box, name in ((b0, "bank 0"), (b1, "bank 1"), (q, "queue")):
        check(-0.05 < box[3] - core_y1 < 1e-3, f"{name} against the north edge of the core")
    keep_outs(layout, (bank0, bank1, queue), settings)

    # REGION DENSITY
    regions = {"histogram column": (b0[2], b1[0]), "lane datapath": (b1[2], q[0] - settings["record_column"]),
               "record builder": (q[0] - settings["record_column"], q[0]), "port column": (q[2], core_x1)}
    densities = {}
    for name, (x0, x1) in regions.items():
        densities[name] = region_density(layout, (x0, core_y0, x1, core_y1))
        check(densities[name] <= MAX_REGION_DENSITY, f"{name} {densities[name]:.0f}% full, at most {MAX_REGION_DENSITY:.0f}%")

    # PINS
    samples = ["smp_valid"] + [f"smp_data[{bit}]" for bit in range(192)]
    xs = []
    for name in samples:
        layer, box = pins[name][0]
        xs.append((box[0] + box[2]) / 2)
        check(layout.edge(box) == "south" and layer == "M5", f"{name} on the south edge on M5")
        check(b1[2] <= xs[-1] <= q[0], f"{name} over the lane datapath")
    check(all(a < b for a, b in zip(xs, xs[1:])), "sample pins run west to east from smp_valid and lane 0")
    layer, box = pins["clk"][0]
    check(layout.edge(box) == "north" and abs((box[0] + box[2]) / 2 - (die_x0 + die_x1) / 2) < 2.0, "clk at the middle of the north edge")
    for name, boxes in pins.items():
        if any(fnmatch.fnmatch(name, pattern) for pattern in EAST_PINS):
            check(layout.edge(boxes[0][1]) == "east" and boxes[0][0] == "M4", f"{name} on the east edge on M4")
    for name in [f"scan_in[{bit}]" for bit in range(5)] + [f"scan_out[{bit}]" for bit in range(5)]:
        check(name in pins, f"scan port {name} present")
    for name in ("VDD", "VSS"):
        straps = [box for layer, box in pins.get(name, []) if layer == settings["pin_layer"]]
        check(len(straps) >= 2 and all(box[2] - box[0] >= 0.9 * (core_x1 - core_x0) for box in straps),
              f"{name} pins are {len(straps)} {settings['pin_layer']} straps along the long side")
    print(f"trig_channel: outline {width:.2f} x {height:.2f} um, utilization {placed:.1f}% ({room:.1f}% with scan room), "
          f"histogram column {column:.2f} um, port column {ports:.2f} um, SLVT {share:.1f}%")
    print("trig_channel: region density " + ", ".join(f"{name} {value:.0f}%" for name, value in densities.items()))


def check_top(layout, settings):
    pins, share = common(layout, "trig_top", settings)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    partitions = sorted((inst for inst in layout.macros if inst.getMaster().getName() == "trig_channel"),
                        key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    check(names == ["u_ch0", "u_ch1", "u_ch2", "u_ch3"], f"partitions west to east are u_ch0 to u_ch3 ({names})")
    if len(partitions) != 4:
        return
    boxes = [layout.box(inst.getBBox()) for inst in partitions]
    orients = [inst.getOrient() for inst in partitions]
    check(orients == ["R0", "R0", "MY", "MY"], f"u_ch2 and u_ch3 are mirrored ({orients})")
    outer = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
    check(all(0 <= gap <= 12.0 for gap in outer), f"channels between partitions {outer[0]:.2f} and {outer[1]:.2f} um, at most 12")
    spine = boxes[2][0] - boxes[1][2]
    check(spine > 0, f"spine region {spine:.2f} um wide between u_ch1 and u_ch2")
    keep_outs(layout, partitions, dict(settings, pin_halo=settings["macro_halo"]))
    corridor = die_y1 - max(box[3] for box in boxes)
    check(corridor >= settings["corridor"] - 0.3, f"corridor {corridor:.2f} um above the partitions, planned {settings['corridor']:.0f}")

    # REGION DENSITY
    top_of_partitions = max(box[3] for box in boxes)
    regions = {"spine region": (boxes[1][2], layout.core[1], boxes[2][0], layout.core[3]),
               "west channel": (boxes[0][2], layout.core[1], boxes[1][0], top_of_partitions),
               "east channel": (boxes[2][2], layout.core[1], boxes[3][0], top_of_partitions),
               "corridor": (layout.core[0], top_of_partitions, layout.core[2], layout.core[3])}
    densities = {name: region_density(layout, region) for name, region in regions.items()}
    for name, value in densities.items():
        check(value <= MAX_REGION_DENSITY, f"{name} {value:.0f}% full, at most {MAX_REGION_DENSITY:.0f}%")

    # PINS
    for number, inst in enumerate(partitions):
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("smp_"):
                continue
            top = f"ch{number}_{name}"
            layer, box = pins[top][0]
            inner = layout.box(iterm.getBBox())
            check(layout.edge(box) == "south" and abs((box[0] + box[2]) / 2 - (inner[0] + inner[2]) / 2) < 0.05,
                  f"{top} on the south edge straight below {inst.getName()}/{name}")
    for name, boxes_of_pin in pins.items():
        if any(fnmatch.fnmatch(name, pattern) for pattern in NORTH_TOP_PINS) or name == "scan_en":
            box = boxes_of_pin[0][1]
            check(layout.edge(box) == "north" and boxes[1][2] <= box[0] and box[2] <= boxes[2][0],
                  f"{name} on the spine's north edge")
    for name in [f"scan_in[{bit}]" for bit in range(23)] + [f"scan_out[{bit}]" for bit in range(23)]:
        check(name in pins, f"scan port {name} present")
    placed = layout.utilization(scan_room=False)
    print(f"trig_top: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, spine {spine:.2f} um, channels {outer[0]:.2f} "
          f"and {outer[1]:.2f} um, corridor {corridor:.2f} um, utilization {placed:.1f}%, SLVT {share:.1f}%")
    print("trig_top: region density " + ", ".join(f"{name} {value:.0f}%" for name, value in densities.items()))


def expected_chains(level):
    text = Path(f"flow/settings/{level}.tcl").read_text()
    match = re.search(r"^set scan_chains \{(.*)\}", text, re.M)
    found = {}
    for clock, bits in re.findall(r"(\w+) \{([\d ]+)\}", match[1] if match else ""):
        found[clock] = [int(bit) for bit in bits.split()]
    return found


def loads_through_buffers(net, depth=12):
    pins, ports, pending = [], [], [(net, 0)]
    while pending:
        current, level = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, name = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if re.match(r"(BUF|HB)\w*", master) and level < depth:
                pending.append((inst.findITerm("Y").getNet(), level + 1))
            else:
                pins.append((inst, name))
    return pins, ports


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(40):
        if net is None:
            return None
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        if bterms:
            return bterms[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") if driver.getMaster().getName().startswith("ICG") else driver.findITerm("A")
        net = source.getNet() if source else None
    return None


def check_chains(layout, level):
    expected = expected_chains(level)
    check(bool(expected), f"flow settings give the {level} scan chains by clock")
    # Full scan has two exceptions: the synchronizers' first stages, which stay plain flops, and the spare flops,
    # which hang on no clock and join no chain until a metal fix takes one into use.
    scan_flops = {inst.getName(): inst for inst in layout.cells
                  if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")}
    spare_flops = [inst for inst in layout.cells
                   if inst.getMaster().getName().startswith("SDFH") and inst.getName().startswith("spare_")]
    if not scan_flops:
        return
    chained, lengths = {}, {}
    for clock, bits in expected.items():
        for bit in bits:
            net = layout.block.findBTerm(f"scan_in[{bit}]").getNet()
            order, end = [], None
            while net is not None and len(order) <= len(scan_flops):
                pins, ports = loads_through_buffers(net)
                nxt = [inst for inst, name in pins if name == "SI"]
                if len(nxt) != 1:
                    end = ports
                    break
                order.append(nxt[0])
                net = nxt[0].findITerm("QN").getNet()
            domains = {clock_source(inst) for inst in order}
            check(len(order) > 0, f"chain {bit} has flops")
            check(end == [f"scan_out[{bit}]"], f"chain {bit} ends at scan_out[{bit}]")
            check(domains == {clock}, f"chain {bit} holds only flops on {clock} ({sorted(map(str, domains))})")
            check(not any("stage1_q" in inst.getName() for inst in order), f"chain {bit} holds no synchronizer first stage")
            for inst in order:
                chained[inst.getName()] = chained.get(inst.getName(), 0) + 1
            lengths.setdefault(clock, []).append(len(order))
            print(f"{level}: chain {bit} on {clock}, {len(order)} flops")
    check(all(chained.get(name) == 1 for name in scan_flops), f"every scan flop on exactly one chain "
          f"({sum(1 for name in scan_flops if chained.get(name) != 1)} are not)")
    for clock, counts in lengths.items():
        check(max(counts) - min(counts) <= 1, f"chains on {clock} balanced ({counts})")
    # A spare flop taken into use is stitched into a chain; every other one stays on its tie net.
    in_use = [inst for inst in spare_flops if chained.get(inst.getName()) == 1]
    unused = [inst for inst in spare_flops if inst.getName() not in chained]
    unhung = [inst for inst in unused
              if all(inst.findITerm(pin).getNet() is None or inst.findITerm(pin).getNet().getName().startswith("spare_")
                     for pin in ("CLK", "SI", "SE"))]
    check(len(in_use) + len(unused) == len(spare_flops), f"spare flops on one chain at most")
    check(len(unhung) == len(unused), f"unused spare flops on their tie nets, off every clock "
          f"({len(unused) - len(unhung)} of {len(unused)} are not)")
    print(f"{level}: {len(unused)} spare flops outside the chains, {len(in_use)} stitched into one")
    plain = [inst.getName() for inst in layout.cells if inst.getMaster().getName().startswith("DFF")]
    check(all("stage1_q" in name for name in plain), f"only synchronizer first stages stay plain flops ({len(plain)})")


def main():
    # With --chains only the scan chains are checked, as on a database after the tree, where the top's chains are
    # stitched again along the clock tree.
    args = sys.argv[1:]
    chains_only = "--chains" in args
    args = [arg for arg in args if arg != "--chains"]
    if len(args) != 2 or args[0] not in ("trig_channel", "trig_top"):
        sys.exit("usage: check_floorplan.py trig_channel|trig_top DATABASE [--chains]")
    level, path = args[0], Path(args[1])
    if not path.is_file():
        sys.exit(f"FAIL {level}: no database {path}")
    layout = Layout(path)
    if not chains_only:
        settings = settings_of(level)
        (check_channel if level == "trig_channel" else check_top)(layout, settings)
    check_chains(layout, level)
    for what in failures:
        print(f"FAIL {what}")
    print(f"{level}: {len(passes)} checks passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
