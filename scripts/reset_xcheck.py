#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
# The RTL instantiates the kit's clock gate. Icarus reads the kit's model of it, with a "sorry" for each ifnone path
# in the file's specify blocks, which carry no function.
CELL_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LEVELS = {
    "trig_channel": ("designs/trig_channel.json", "scripts/reset_xcheck_channel_tb.sv", "reset_xcheck_channel_tb"),
    "trig_top": ("design.json", "scripts/reset_xcheck_top_tb.sv", "reset_xcheck_top_tb"),
}
TIMEOUT = 600


def sources(design, override):
    files = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if override:
        files = [override / path.name if (override / path.name).is_file() else path for path in files]
    return files


def check(level, override, out_dir, cycles, read_address):
    design, bench, top = LEVELS[level]
    files = sources(design, override)
    models = sorted((ROOT / "tb/macros").glob("*.sv"))
    missing = [str(path) for path in files + models + [ROOT / bench, CELL_MODEL] if not path.is_file()]
    if missing:
        return f"missing {', '.join(missing)}"

    image = out_dir / f"{level}.vvp"
    compile_log = out_dir / f"{level}_compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, str(ROOT / bench)]
    command += [str(path) for path in files + models] + [str(CELL_MODEL)]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return f"iverilog exit {result.returncode}, see {compile_log}"

    run_log = out_dir / f"{level}.log"
    command = ["vvp", "-n", str(image)]
    if cycles:
        command.append(f"+cycles={cycles}")
    if read_address is not None and level == "trig_top":
        command.append(f"+read_address={read_address:x}")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return f"simulation timed out after {TIMEOUT} s"
    lines = run_log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    if result.returncode != 0:
        return f"vvp exit {result.returncode}, see {run_log}"
    if any(line.startswith("XCHECK FAIL") for line in lines):
        return f"the testbench reported a failure, see {run_log}"
    if f"XCHECK PASS {level}" not in lines:
        return f"no verdict from the testbench, see {run_log}"
    return None


def hexadecimal(text):
    return int(text, 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["both", *LEVELS], default="both")
    parser.add_argument("--override", help="folder whose RTL files replace those of the same name")
    parser.add_argument("--out", default="build/own/reset_xcheck")
    parser.add_argument("--cycles", type=int, help="clk cycles out of reset, summed over the resets")
    parser.add_argument("--read-address", type=hexadecimal, metavar="HEX",
                        help="spine register that the top's bench reads over the ring instead of CTRL")
    args = parser.parse_args()

    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    override = Path(args.override).resolve() if args.override else None
    levels = list(LEVELS) if args.level == "both" else [args.level]
    failed = 0
    for level in levels:
        problem = check(level, override, out_dir, args.cycles, args.read_address)
        if problem:
            failed += 1
            print(f"RESET XCHECK FAIL {level}: {problem}")
        else:
            print(f"RESET XCHECK PASS {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
