#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="clock sink arrivals of two stages, by gated group and by leaf")
parser.add_argument("before", help="sink file of make check-clock (ILKB_CLOCK_SINKS), for example at the tree stage")
parser.add_argument("after", help="sink file of the same clock at a later stage, for example routed")
parser.add_argument("--clock", default="clk_a")
parser.add_argument("--share", type=float, default=5.0, help="percent of sinks in the latest and earliest sets")
parser.add_argument("--leaves", type=int, default=8, help="leaves listed that move most each way")
args = parser.parse_args()


def read(path):
    if not Path(path).exists():
        print(f"clock-compare: MISS {path} does not exist")
        sys.exit(1)
    sinks = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["clock"] == args.clock:
                sinks[row["sink"]] = row
    if not sinks:
        print(f"clock-compare: MISS no {args.clock} sink in {path}")
        sys.exit(1)
    return sinks


def group(row):
    if "/" in row["sink"] and not re.search(r"/CLK$", row["sink"]):
        return "SRAM clock pins"
    if not row["gate"]:
        return "ungated registers"
    return re.sub(r"\[\d+\]", "[*]", row["gate"].replace("\\", "")).removesuffix(".u_icg")


before = read(args.before)
after = read(args.after)
common = sorted(set(before) & set(after))
if len(common) != len(after) or len(common) != len(before):
    print(f"clock-compare: MISS {len(before)} and {len(after)} sinks, {len(common)} in both")
    sys.exit(1)
shift = {name: float(after[name]["arrival_ps"]) - float(before[name]["arrival_ps"]) for name in common}
late = {name: float(after[name]["arrival_ps"]) for name in common}


def line(label, names):
    old = [float(before[name]["arrival_ps"]) for name in names]
    new = [late[name] for name in names]
    moved = [shift[name] for name in names]
    return (f"| {label} | {len(names)} | {min(old):.1f} / {statistics.median(old):.1f} / {max(old):.1f} "
            f"| {min(new):.1f} / {statistics.median(new):.1f} / {max(new):.1f} | {statistics.median(moved):+.1f} "
            f"| {min(moved):+.1f} to {max(moved):+.1f} |")


print(f"{args.clock}: {args.before} against {args.after}, arrivals in ps (min / median / max)")
print()
print("| Group | Sinks | Before | After | Median shift | Shift range |")
print("|---|---|---|---|---|---|")
groups = defaultdict(list)
for name in common:
    groups[group(after[name])].append(name)
count = max(1, round(len(common) * args.share / 100.0))
ranked = sorted(common, key=lambda name: late[name])
print(line(f"latest {args.share:g}% after", ranked[-count:]))
print(line(f"earliest {args.share:g}% after", ranked[:count]))
for label, names in sorted(groups.items(), key=lambda item: -statistics.median(late[name] for name in item[1])):
    print(line(label, names))

print()
print("| Leaf | Gate | Sinks | Before (median) | After (median) | Shift |")
print("|---|---|---|---|---|---|")
leaves = defaultdict(list)
for name in common:
    leaves[after[name]["leaf"]].append(name)
moves = sorted(leaves, key=lambda leaf: statistics.median(shift[name] for name in leaves[leaf]))
for leaf in moves[:args.leaves] + moves[-args.leaves:]:
    names = leaves[leaf]
    print(f"| {leaf.replace(chr(92), '')} | {after[names[0]]['gate'].replace(chr(92), '') or 'none'} | {len(names)} "
          f"| {statistics.median(float(before[n]['arrival_ps']) for n in names):.1f} "
          f"| {statistics.median(late[n] for n in names):.1f} | {statistics.median(shift[n] for n in names):+.1f} |")
