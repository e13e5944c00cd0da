#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Environment that changes what a stage builds
FLOW_ENV = ["LEVEL", "BUILD_DIR", "DESIGN_JSON", "LIB_DIR", "FLOW_HOME", "SIGNOFF_MODE", "CORNERS", "TIMING_VIEWS", "CHANNEL_DIR", "CHECKPOINT", "PICTURE"]


def digest(command, inputs):
    sha = hashlib.sha256()
    sha.update(json.dumps(command).encode())
    for name in FLOW_ENV:
        sha.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in inputs:
        sha.update(f"{path}\n".encode())
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def listed_files(json_path):
    return json.loads(Path(json_path).read_text())["files"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--design", action="append", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--forbid", action="append", default=[])
    if "--" not in sys.argv:
        sys.exit("stage.py: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    inputs = list(args.inputs)
    for design in args.design:
        inputs += [design] + listed_files(design)
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        sys.exit(f"{args.name}: missing inputs: {' '.join(missing)}")

    stamp = Path(args.log).with_suffix(".stage.json")
    key = digest(command, inputs)
    if stamp.is_file() and all(Path(path).exists() for path in args.outputs):
        recorded = json.loads(stamp.read_text())
        if recorded.get("hash") == key:
            print(f"{args.name}: up to date ({recorded.get('seconds', 0):.0f} s when built)")
            return

    for path in args.outputs:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        if Path(path).is_file():
            Path(path).unlink()
    stamp.unlink(missing_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)

    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = Path(args.log).read_text(errors="replace")
    with open(args.log, "a") as log:
        log.write(f"\nSTAGE {args.name} exit {process.returncode} after {seconds:.1f} s\n")

    if process.returncode != 0:
        print("\n".join(text.splitlines()[-25:]))
        sys.exit(f"{args.name}: failed with exit code {process.returncode} after {seconds:.0f} s")
    forbidden = [line for line in text.splitlines() for pattern in args.forbid if re.search(pattern, line)]
    if forbidden:
        print("\n".join(forbidden[:20]))
        sys.exit(f"{args.name}: {len(forbidden)} forbidden lines in {args.log}")
    absent = [path for path in args.outputs if not Path(path).exists()]
    if absent:
        sys.exit(f"{args.name}: did not write {' '.join(absent)}")

    stamp.write_text(json.dumps({"hash": key, "seconds": round(seconds, 1), "command": command, "inputs": inputs}, indent=1))
    print(f"{args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
