#!/usr/bin/env python3
"""Causes of a level's hold misses, from what scripts/hold_paths.tcl wrote for one database and corner.

Each path under the flow's hold margin is split into the parts of its hold check: the launch and capture clock leaves,
their nominal skew, the share of the 5% early and late derates on the clock paths below the common point (what
reconvergence pessimism removal leaves), the data delay, the library hold time, the uncertainty and the slack. A path
whose data delay covers its hold time, uncertainty and the flow's hold margin would pass with no skew and no derate on
its clock: it fails from its clocks. One that doesn't fails from the hop itself.

    hold_causes.py FOLDER [--margin 5] [--chain 20] [--csv OUT.csv] [--max-hop-pct 10]

With --chain, it counts the chains' hops whose data path passes a hold buffer, and with --max-hop-pct it fails where
their share is higher.

Skew is counted between the midpoints of each clock pin's early and late arrival, as the port budgets count latency,
and the derate share is the rest of the gap between the capture's late and the launch's early arrival, less the
pessimism removed above the common point. A folder without its files, or a path that can't be read, stops the script.
"""
import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PS = 1e12


def load_clock(folder, corner):
    pins = {}
    with open(folder / f"clock_{corner}.csv") as f:
        for row in csv.DictReader(f):
            # The database escapes brackets; the timer's report does not
            pins[row["pin"].replace("\\", "")] = (row["net"], float(row["early"]), float(row["late"]))
    if not pins:
        sys.exit(f"{folder}: no clock pins")
    return pins


def load_tree(folder):
    driver = {}  # output net -> (inst, input net)
    with open(folder / "tree.csv") as f:
        for row in csv.DictReader(f):
            driver[row["output"]] = (row["inst"], row["input"])
    if not driver:
        sys.exit(f"{folder}: empty clock tree")
    return driver


def ancestry(net, driver):
    """Buffers from the clock port down to the net's driver, root first."""
    chain = []
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        inst, net = driver[net]
        chain.append(inst)
    return list(reversed(chain))


def split_checks(text):
    """report_checks writes one JSON document a call; the chain files separate them with //."""
    docs = []
    for part in text.split("\n//\n"):
        part = part.strip()
        if part:
            docs.extend(json.loads(part)["checks"])
    return docs


PARTITION = re.compile(r"^(u_ch\d)/")
HOLD_CELL = re.compile(r"^hold\d+/")


def launch_clock_pin(start, clock):
    """The clock pin of a path's launch register or partition, or None for a port."""
    if "/" not in start:
        return None
    inst, pin = start.rsplit("/", 1)
    if pin.startswith("rdata_out"):
        # An SRAM's read data counts from its read clock
        return f"{inst}/rclk"
    if PARTITION.match(start):
        # A model output starts its path; its arc counts from the partition's clock pin
        return f"{inst}/{'ring_clk' if clock == 'ring_clk' else 'clk'}"
    return f"{inst}/CLK"


SRAM_INPUTS = {"raddr_in", "ren_in", "waddr_in", "wdata_in", "wen_in", "wmask_in"}


def group(pin):
    return re.sub(r"\[.*", "", pin)


def classify(start, end):
    """By endpoint (scan input, partition pin, SRAM pin, clock-gate enable), else by startpoint."""
    if end.endswith("/SI"):
        return "scan input" if "/" in start else "scan input from port"
    if PARTITION.match(end):
        return "partition input"
    end_pin = end.rsplit("/", 1)[-1]
    if "/" in end and group(end_pin) in SRAM_INPUTS:
        return "SRAM pin"
    if end_pin == "ENA":
        return "clock-gate enable"
    if PARTITION.match(start):
        return "other logic from partition"
    if "/" not in start:
        return f"port {group(start)}"
    if start.rsplit("/", 1)[-1].startswith("rdata_out"):
        return "other logic from SRAM"
    return "other logic"


def analyse(path, pins, driver, margin):
    start, end = path["startpoint"], path["endpoint"]
    target = path["target_clock_path"]
    if not target:
        raise ValueError(f"{end}: no capture clock path")
    capture_pin = target[-1]["pin"]
    late = target[-1]["arrival"] * PS
    launch_pin = launch_clock_pin(start, path["source_clock"])
    crpr = path["crpr"] * PS
    hold = path["margin"] * PS
    required = path["required_time"] * PS
    arrival = path["data_arrival_time"] * PS
    uncertainty = required - late - crpr - hold
    row = {
        "start": start, "end": end, "class": classify(start, end), "slack": path["slack"] * PS,
        "hold_time": hold, "uncertainty": uncertainty, "crpr": crpr, "capture_late": late,
    }
    capture_net = pins[capture_pin][0] if capture_pin in pins else target[-1].get("net", "")
    row["capture_leaf"] = driver.get(capture_net, ("port", ""))[0]
    if launch_pin is None or launch_pin not in pins:
        # A port launches: its input delay counts from the registers' mean arrival.
        row.update(launch_leaf="port", skew=None, ocv=None, data=None, common="", below_common=None, fails_from="")
        return row
    net, early, launch_late = pins[launch_pin]
    row["launch_leaf"] = driver.get(net, ("?", ""))[0]
    # Skew between the midpoints of each pin's early and late arrival, as the port budgets count latency
    capture_early = pins[capture_pin][1] if capture_pin in pins else late
    capture_late = pins[capture_pin][2] if capture_pin in pins else late
    skew = (capture_early + capture_late) / 2 - (early + launch_late) / 2
    row["skew"] = skew
    row["ocv"] = (late - early - skew) + crpr
    row["data"] = arrival - early
    # Common point: the deepest buffer on both clock paths
    launch_chain = ancestry(net, driver)
    capture_chain = ancestry(capture_net, driver)
    common = ""
    for a, b in zip(launch_chain, capture_chain):
        if a != b:
            break
        common = a
    row["common"] = common
    row["common_depth"] = launch_chain.index(common) + 1 if common else 0
    row["tree_depth"] = len(capture_chain)
    common_late = None
    for point in target:
        if common and point["pin"] == f"{common}/Y":
            common_late = point["arrival"] * PS
    row["below_common"] = late - common_late if common_late is not None else None
    # Without skew and derate the check would read data - hold - uncertainty
    row["fails_from"] = "hop" if row["data"] - hold - uncertainty < margin else "clocks"
    return row


def summary(rows, title, what="endpoints under the margin"):
    lines = [f"{title}: {len(rows)} {what}"]
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    for name, group in sorted(by_class.items()):
        timed = [r for r in group if r["skew"] is not None]
        line = f"  {name}: {len(group)}"
        if timed:
            same = sum(1 for r in timed if r["launch_leaf"] == r["capture_leaf"])
            hop = sum(1 for r in timed if r["fails_from"] == "hop")
            line += (f"; same leaf {same}, fail from the hop {hop}, from the clocks {len(timed) - hop}; median skew"
                     f" {statistics.median(r['skew'] for r in timed):+.1f} ps, OCV {statistics.median(r['ocv'] for r in timed):.1f} ps,"
                     f" data {statistics.median(r['data'] for r in timed):.1f} ps, hold time"
                     f" {statistics.median(r['hold_time'] for r in timed):.1f} ps, slack"
                     f" {statistics.median(r['slack'] for r in timed):+.1f} ps")
            depths = Counter(r["common_depth"] for r in timed)
            line += "; common point depth " + ", ".join(f"{d}: {n}" for d, n in sorted(depths.items()))
        else:
            line += f"; median slack {statistics.median(r['slack'] for r in group):+.1f} ps"
        lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--chain", action="append", default=[])
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--label", help="what the folder was read from, for the chain files' first line")
    parser.add_argument("--max-hop-pct", type=float, help="fail where more of the chains' hops carry a hold buffer")
    args = parser.parse_args()

    pins = load_clock(args.folder, args.corner)
    driver = load_tree(args.folder)
    paths = json.loads((args.folder / f"paths_{args.corner}.json").read_text())["checks"]
    rows = [analyse(p, pins, driver, args.margin) for p in paths]
    print(summary(rows, f"{args.folder.name} {args.corner}"))
    if args.csv:
        fields = ["class", "start", "end", "launch_leaf", "capture_leaf", "common", "common_depth", "tree_depth",
                  "skew", "ocv", "below_common", "crpr", "data", "hold_time", "uncertainty", "slack", "fails_from"]
        with open(args.csv, "w", newline="") as f:
            writer = csv.DictWriter(f, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
    all_hops = buffered_hops = 0
    for bit in args.chain:
        raw = split_checks((args.folder / f"chain_{bit}.json").read_text())
        hops = [analyse(p, pins, driver, args.margin) for p in raw]
        under = [h for h in hops if h["slack"] < args.margin]
        # A hop carries a hold buffer where its data path passes a cell named holdN, as repair_timing names them
        buffered = sum(1 for p in raw if any(HOLD_CELL.match(point["pin"]) for point in p["source_path"]))
        all_hops += len(hops)
        buffered_hops += buffered
        print(f"chain {bit}: {len(hops)} hops, {len(under)} under the margin, {buffered} with a hold buffer")
        print(summary(hops, f"  chain {bit}", "hops"))
        if args.csv:
            out = args.csv.with_name(f"{args.csv.stem}_chain_{bit}.csv")
            chain_fields = ["hop", "end", "launch_leaf", "capture_leaf", "common", "levels_up", "skew", "ocv",
                            "below_common", "crpr", "data", "hold_time", "uncertainty", "slack"]
            with open(out, "w", newline="") as f:
                f.write(f"# Every hop of scan chain {bit} in shift order, from {args.label or args.folder}, at {args.corner}. Generated"
                        f" by scripts/hold_causes.py from what scripts/hold_paths.tcl wrote; times in ps; levels_up"
                        f" counts the buffers from the capture leaf up to the common buffer; ocv is the derates' share"
                        f" left after pessimism removal\n")
                writer = csv.DictWriter(f, fieldnames=chain_fields, extrasaction="ignore")
                writer.writeheader()
                for number, hop in enumerate(hops, 1):
                    row = {key: (round(value, 2) if isinstance(value, float) else value) for key, value in hop.items()}
                    row["hop"] = number
                    if hop.get("skew") is not None:
                        row["levels_up"] = hop["tree_depth"] - hop["common_depth"]
                    writer.writerow(row)
    if args.chain:
        share = 100.0 * buffered_hops / all_hops
        print(f"SCAN HOPS {all_hops}, {buffered_hops} with a hold buffer ({share:.1f}%)")
        if args.max_hop_pct is not None and share > args.max_hop_pct:
            print(f"SCAN HOPS FAIL: {share:.1f}% carry a hold buffer, over {args.max_hop_pct:g}%")
            sys.exit(1)
    elif args.max_hop_pct is not None:
        sys.exit("--max-hop-pct needs --chain")


if __name__ == "__main__":
    main()
