#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = FLOW_HOME / "platforms/asap7/lib/NLDM"
LEVELS = ["trig_channel", "trig_top"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)")
MARGIN = 64                      # cycles compared after the longest chain is full
TIMEOUT = 1800


class NetlistError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def parse(path):
    modules = {}
    stream = list(tokens(Path(path).read_text()))
    at = 0

    def take(expected=None):
        nonlocal at
        word = stream[at]
        if expected is not None and word != expected:
            raise NetlistError(f"{path}: expected '{expected}' at token {at}, found '{word}'")
        at += 1
        return word

    def bits(widths):
        word = take()
        if word == "{":
            found = []
            while True:
                found += bits(widths)
                if take() == "}":
                    return found
        if re.match(r"\d+'", word):
            value = word.split("'")[1][1:].replace("_", "")
            width = int(word.split("'")[0])
            binary = bin(int(value, 16 if word.split("'")[1][0] in "hH" else 2))[2:].zfill(width)
            return [f"const{bit}" for bit in binary[-width:]]
        if stream[at] == "[":
            take("[")
            high = int(take())
            if stream[at] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{word}[{high}]"]
        if word in widths and widths[word] is not None:
            high, low = widths[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    while at < len(stream):
        if take() != "module":
            continue
        name = take()
        module = {"ports": [], "directions": {}, "widths": {}, "instances": []}
        while take() != ";":
            pass
        while stream[at] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if stream[at] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    net = take()
                    module["widths"][net] = width
                    if word != "wire":
                        module["ports"].append(net)
                        module["directions"][net] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = bits(module["widths"])
                take("=")
                right = bits(module["widths"])
                take(";")
                module["instances"].append(("assign", f"assign{len(module['instances'])}", {"Y": left, "A": right}))
            else:
                cell = word
                instance = take()
                take("(")
                pins = {}
                while stream[at] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if stream[at] == ")" else bits(module["widths"])
                    take(")")
                    if stream[at] == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"].append((cell, instance, pins))
        take("endmodule")
        modules[name] = module
    return modules


def port_bits(module, port):
    width = module["widths"].get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = {}
        self.loads = {}
        self.top = modules[top]
        self.physical = set()
        self.flatten(modules, top, "", {})
        self.physical -= {cell for cell, _ in self.cells.values()}
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other

    def flatten(self, modules, name, prefix, outside):
        module = modules[name]
        for port in module["ports"]:
            for bit, net in zip(port_bits(module, port), outside.get(port, [])):
                self.join(prefix + bit, net)
        for cell, instance, pins in module["instances"]:
            local = {pin: [net if net.startswith("const") else prefix + net for net in nets] for pin, nets in pins.items()}
            if cell in modules:
                self.flatten(modules, cell, f"{prefix}{instance}/", local)
            elif cell == "assign":
                for left, right in zip(local["Y"], local["A"]):
                    self.join(left, right)
            elif not pins:
                self.physical.add(cell)
            else:
                self.cells[prefix + instance] = (cell, local)

    def net(self, instance, pin):
        return self.find(self.cells[instance][1][pin][0])


# CHAINS
def trace(design, scan_in, outputs):
    chain = []
    seen = set()
    net = design.find(scan_in)
    inversions = 0
    while True:
        flops = []
        ports = []
        waiting = [(net, 0)]
        visited = set()
        while waiting:
            current, parity = waiting.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                ports.append((outputs[current], parity))
            for instance, pin in design.loads.get(current, []):
                cell = design.cells[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    flops.append((instance, parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    waiting.append((design.net(instance, "Y"), parity ^ bool(INVERTER.match(cell))))
        where = chain[-1] if chain else scan_in
        if len(flops) + len(ports) == 0:
            raise NetlistError(f"chain from {scan_in} ends at {where}, which reaches no scan input and no scan_out")
        if len(flops) + len(ports) > 1:
            names = [name for name, _ in flops] + [name for name, _ in ports]
            raise NetlistError(f"chain from {scan_in} forks after {where} into {', '.join(names[:4])}")
        if ports:
            port, parity = ports[0]
            return chain, (inversions + parity) % 2, port
        instance, parity = flops[0]
        if instance in seen:
            raise NetlistError(f"chain from {scan_in} loops at {instance}")
        seen.add(instance)
        chain.append(instance)
        # SDFH has only QN, so every stage inverts.
        inversions += parity + 1
        net = design.net(instance, "QN")


# MODELS
def cell_models(netlists, physical, out_dir):
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:SL|R|L))\s", Path(netlist).read_text(), flags=re.M))
    used -= physical
    flavours = {name.rsplit("_", 1)[1] for name in used}
    libs = []
    for short in sorted(flavours):
        for group, date in GROUPS.items():
            libs.append(KIT_LIB / f"asap7sc7p5t_{group}_{FLAVOURS[short]}_TT_nldm_{date}.lib")
    commands = []
    for lib in libs:
        source = lib if lib.is_file() else lib.with_name(lib.name + ".gz")
        if not source.is_file():
            raise NetlistError(f"missing {lib}")
        if source.suffix == ".gz":
            plain = out_dir.parent / "lib" / lib.name
            plain.parent.mkdir(parents=True, exist_ok=True)
            if not plain.is_file():
                plain.write_bytes(subprocess.run(["gzip", "-dc", str(source)], check=True, capture_output=True).stdout)
            source = plain
        commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {source}")
    models = out_dir / "cells.v"
    script = "; ".join(commands + [f"write_verilog -noattr {models}.part"])
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not read the cell Liberty: {result.stderr[-500:]}")

    # Liberty gives the clock gates no function, so they come from the project's latch model.
    text = Path(f"{models}.part").read_text()
    blocks = re.findall(r"^module .*?^endmodule\n", text, flags=re.S | re.M)
    kept = [block for block in blocks if not re.match(r"module ICG", block)]
    gate = (ROOT / "scripts/scan_shift_icg.v").read_text()
    for name in sorted(cell for cell in used if cell.startswith("ICG")):
        kept.append(gate.replace("ICGx1_ASAP7_75t_R", name))
    missing = sorted(cell for cell in used if not any(re.search(rf"^module {cell}\b", block, flags=re.M) for block in kept))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    # Taps and fillers have no signal pins and no Liberty view.
    kept += [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
    models.write_text("".join(kept))
    return models


# BENCH
def bench(level, design, chains, hold, capture, out_dir):
    module = design.top
    inputs = [port for port in module["ports"] if module["directions"][port] == "input"]
    outputs = [port for port in module["ports"] if module["directions"][port] == "output"]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    longest = max(length for _, _, length, _ in chains)
    cycles = longest + MARGIN
    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int HOLD = {hold};")
    lines.append(f"  localparam int CAPTURE = {capture};")
    lines.append("")
    lines.append("  logic shift_clk = 1'b0;")
    for port in inputs:
        if port in ("clk", "ring_clk"):
            continue
        width = module["widths"][port]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port} = {held.get(port, chr(39) + '0')};")
    for port in outputs:
        width = module["widths"][port]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  wire {declared}{port};")
    lines.append("")
    connections = [f"    .{port}({'shift_clk' if port in ('clk', 'ring_clk') else port})" for port in module["ports"]]
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Both clocks shift at 100 MHz, as in the shift mode.")
    lines.append("  always #5 shift_clk = ~shift_clk;")
    lines.append("")
    lines += """  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit pattern [CHAINS][2][CYCLES + 1];
  int errors [CHAINS][2];
  int early [CHAINS];
  int load = 0;
  int cycle = 0;
  bit done = 1'b0;
  int chain;
  int seed;

  initial begin
""".splitlines()
    for index, (bit_in, bit_out, length, invert) in enumerate(chains):
        lines.append(f"    chain_in[{index}] = {bit_in}; chain_out[{index}] = {bit_out}; "
                     f"chain_length[{index}] = {length}; chain_invert[{index}] = {invert};")
    lines += f"""    for (chain = 0; chain < CHAINS; chain++) begin
      for (int pass = 0; pass < 2; pass++) begin
        seed = (pass ? 32'h8765_4321 : 32'h1234_5678) + chain;
        for (int step = 0; step <= CYCLES; step++) begin
          seed = seed * 1103515245 + 12345;
          pattern[chain][pass][step] = seed[16];
        end
      end
      scan_in[chain_in[chain]] = pattern[chain][0][1];
    end
  end

  // SCAN SEQUENCE
  // A first load fills every chain from an unknown state, scan_en is then low for CAPTURE cycles, and a second load
  // shifts out what was captured and compares its own pattern. Bit c of a pattern is applied before shift edge c and
  // reaches scan_out after edge c + length - 1.
  always @(negedge shift_clk) begin
    if (scan_en) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] && cycle <= CYCLES) begin
          if (scan_out[chain_out[chain]] !== (pattern[chain][load][cycle - chain_length[chain] + 1] ^ chain_invert[chain])) begin
            errors[chain][load]++;
          end
        end else if (load == 0 && cycle == chain_length[chain] - 1 && !$isunknown(scan_out[chain_out[chain]])) begin
          early[chain]++;
        end
      end
      if (cycle < CYCLES) begin
        for (chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain_in[chain]] = pattern[chain][load][cycle + 1];
        end
      end else if (load == 0) begin
        scan_en = 1'b0;
        cycle = 0;
      end else begin
        done = 1'b1;
      end
    end else if (cycle == CAPTURE) begin
      load = 1;
      cycle = 0;
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_in[chain]] = pattern[chain][1][1];
      end
      scan_en = 1'b1;
    end
  end

  always @(posedge shift_clk) begin
    cycle <= cycle + 1;
  end

  // SCAN ENABLE HOLD
  // The flow's constraints give scan_en a multicycle of HOLD clk cycles, so every value it takes must last that long.
  int since_change = 0;
  int edges = 0;
  int changes = 0;
  int shortest = 0;

  always @(posedge shift_clk) begin
    since_change <= since_change + 1;
    edges <= edges + 1;
  end

  always @(scan_en) begin
    if ($time > 0) begin
      changes++;
      if (changes == 1 || since_change < shortest) begin
        shortest = since_change;
      end
      if (since_change < HOLD) begin
        $display("SCAN_EN HOLD VIOLATION after clk edge %0d: scan_en went to %b after %0d clk cycles, fewer than its multicycle of %0d",
                 edges, scan_en, since_change, HOLD);
      end
      since_change = 0;
    end
  end

  initial begin
    wait (done);
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT {level} scan_in[%0d] to scan_out[%0d]: %0d flops, %0d bits compared, %0d wrong, %0s, after capture %0d wrong",
               chain_in[chain], chain_out[chain], chain_length[chain], CYCLES - chain_length[chain] + 1,
               errors[chain][0], early[chain] ? "known before the pattern arrived" : "unknown until the pattern arrived",
               errors[chain][1]);
    end
    $display("SCAN_EN %0d changes, shortest hold %0d clk cycles, multicycle %0d", changes, shortest, HOLD);
    $display("SHIFT DONE");
    $finish;
  end

endmodule""".splitlines()
    path = out_dir / f"{level}_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def check(level, netlists, out_dir):
    modules = {}
    for netlist in netlists:
        modules.update(parse(netlist))
    if level not in modules:
        raise NetlistError(f"no module {level} in {', '.join(str(path) for path in netlists)}")
    design = Design(modules, level)
    module = design.top
    if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
        raise NetlistError(f"{level} has no scan_in or scan_out port")
    outputs = {design.find(bit): bit for bit in port_bits(module, "scan_out")}
    chains = []
    problems = []
    chained = set()
    for bit in reversed(port_bits(module, "scan_in")):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        try:
            chain, invert, port = trace(design, bit, outputs)
        except NetlistError as error:
            problems.append(str(error))
            continue
        out_index = int(re.search(r"\[(\d+)\]", port).group(1))
        if out_index != index:
            problems.append(f"chain from {bit} ends at {port}")
        if not chain:
            problems.append(f"{bit} reaches {port} through no flop")
            continue
        chained |= set(chain)
        chains.append((index, out_index, len(chain), invert))
        print(f"chain {bit} to {port}: {len(chain)} flops, first {chain[0]}, last {chain[-1]}, "
              f"{'inverted' if invert else 'not inverted'} at the end")
    # Full scan's two exceptions: the synchronizers' first stages stay plain flops, and the spare flops hang on no
    # clock and join no chain until a metal fix takes one into use, stitching it in.
    scan = sorted(name for name, (cell, _) in design.cells.items() if SCAN_FLOP.match(cell))
    # By the instance's own name, since the top reads the partitions' spares as u_chN/spare_*
    spares = [name for name in scan if name.rsplit("/", 1)[-1].startswith("spare_") and name not in chained]
    scan = [name for name in scan if name not in spares]
    other = sorted(name for name, (cell, _) in design.cells.items() if OTHER_FLOP.match(cell))
    unchained = [name for name in scan if name not in chained]
    print(f"{level}: {len(scan)} scan flops, {len(chained)} in chains, {len(spares)} spare flops outside them, "
          f"{len(other)} other flops ({sum('stage1_q' in name for name in other)} of them synchronizer first stages)")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {', '.join(unchained[:3])}")
    return chains, problems, design


def simulate(level, netlists, design, chains, capture, out_dir):
    hold = scan_enable_multicycle(level)
    models = cell_models(netlists, design.physical, out_dir)
    tb = bench(level, design, chains, hold, hold if capture is None else capture, out_dir)
    image = out_dir / f"{level}.vvp"
    macros = sorted((ROOT / "tb/macros").glob("*.sv"))
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(tb), str(models)]
    command += [str(path) for path in macros + list(netlists)]
    compile_log = out_dir / f"{level}_compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if result.returncode != 0:
        return [f"iverilog exit {result.returncode}, see {compile_log}"]
    run_log = out_dir / f"{level}.log"
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {TIMEOUT} s"]
    lines = run_log.read_text(errors="replace").splitlines()
    problems = []
    reported = 0
    for line in lines:
        if line.startswith("SHIFT ") and line != "SHIFT DONE":
            print(line)
            reported += 1
            wrong = sum(int(count) for count in re.findall(r"(\d+) wrong", line))
            if wrong or "known before" in line:
                problems.append(line[len("SHIFT "):])
        elif line.startswith("SCAN_EN HOLD VIOLATION"):
            problems.append(line)
        elif line.startswith("SCAN_EN "):
            print(line)
            changes = int(re.search(r"(\d+) changes", line).group(1))
            # The sequence lowers scan_en after the first load and raises it for the second
            if changes < 2:
                problems.append(f"scan_en changed {changes} times, so its hold was judged on fewer than two edges")
    if result.returncode != 0 or "SHIFT DONE" not in lines or reported != len(chains):
        problems.append(f"simulation did not finish with every chain reported, see {run_log}")
    if not any(line.startswith("SCAN_EN ") and "changes" in line for line in lines):
        problems.append(f"no scan_en hold summary, see {run_log}")
    return problems


def scan_enable_multicycle(level):
    path = ROOT / f"constraints/{level}.sdc"
    if not path.is_file():
        raise NetlistError(f"missing {path}")
    found = re.search(r"set_multicycle_path\s+(\d+)\s+-setup\s+-from\s+\[get_ports scan_en\]", path.read_text())
    if found is None:
        raise NetlistError(f"{path.name} sets no setup multicycle from scan_en")
    return int(found.group(1))


def placed_views(out_root):
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing

    if not hasattr(placed_views, "views"):
        failures = []
        placed_views.views = flat_timing.placed_inputs(out_root, failures)
        if failures:
            raise NetlistError("; ".join(failures))
    return placed_views.views


def netlists_for(level, args, out_dir):
    if args.netlist:
        return [Path(path).resolve() for path in args.netlist]
    if args.placed:
        views = placed_views(out_dir.parent)
        names = ["trig_channel"] + (["trig_top"] if level == "trig_top" else [])
        return [views[name]["netlist"] for name in names]
    signoff = ROOT / args.signoff
    paths = [signoff / "trig_channel/layout/final.v"]
    if level == "trig_top":
        paths.append(signoff / f"{args.top}/layout/final.v")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["both", *LEVELS], default="both")
    parser.add_argument("--placed", action="store_true", help="netlists that flat_timing.py --placed wrote")
    parser.add_argument("--netlist", nargs="+", help="netlists to read instead, the partition's first")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top", default="trig_top", help="folder in it of the top's sign-off, such as an ECO's")
    parser.add_argument("--out", default="build/own/scan_shift")
    parser.add_argument("--bad-scan-en-hold", type=int, metavar="CYCLES",
                        help="hold scan_en low for this many clk cycles at capture instead of its multicycle")
    args = parser.parse_args()
    if args.bad_scan_en_hold is not None and args.bad_scan_en_hold < 1:
        parser.error("--bad-scan-en-hold needs at least one cycle")
    if args.top != "trig_top" and (args.placed or args.netlist):
        parser.error("--top names a sign-off folder, so it goes with neither --placed nor --netlist")

    out_root = ROOT / args.out
    levels = LEVELS if args.level == "both" else [args.level]
    failed = 0
    for level in levels:
        # Verdicts name the top's sign-off folder, so an ECO's result reads as its own
        name = args.top if level == "trig_top" else level
        out_dir = out_root / level
        out_dir.mkdir(parents=True, exist_ok=True)
        try:
            netlists = netlists_for(level, args, out_dir)
        except NetlistError as error:
            print(f"SCAN SHIFT FAIL {name}: {error}")
            failed += 1
            continue
        missing = [str(path) for path in netlists if not path.is_file()]
        if missing:
            print(f"SCAN SHIFT FAIL {name}: missing {', '.join(missing)}")
            failed += 1
            continue
        try:
            chains, problems, design = check(level, netlists, out_dir)
            if chains:
                problems += simulate(level, netlists, design, chains, args.bad_scan_en_hold, out_dir)
            else:
                problems.append("no chain to simulate")
        except NetlistError as error:
            problems = [str(error)]
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL: {problem}")
            print(f"SCAN SHIFT FAIL {name}")
        else:
            print(f"SCAN SHIFT PASS {name}: {len(chains)} chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
