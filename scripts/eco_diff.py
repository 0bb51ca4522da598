#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="instances added, removed, resized, swapped and moved between two databases")
parser.add_argument("before", help="database before the ECO (.odb, run under openroad -python)")
parser.add_argument("after", help="database after the ECO")
parser.add_argument("--list", type=int, default=10, help="instances named for each kind")
args = parser.parse_args()

try:
    import odb
except ImportError:
    print("eco-diff: MISS a database can only be read under openroad -python")
    sys.exit(1)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def instances(path):
    if not Path(path).exists():
        print(f"eco-diff: MISS {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    if not found:
        print(f"eco-diff: MISS {path} holds no instance")
        sys.exit(1)
    return found


before = instances(args.before)
after = instances(args.after)
changes = {kind: [] for kind in ("added", "removed", "resized", "swapped", "moved")}
swaps = Counter()
physical = Counter()
for name in sorted(set(before) | set(after)):
    master = (after.get(name) or before.get(name))[0]
    if PHYSICAL.match(master):
        physical["added" if name not in before else "removed" if name not in after else "kept"] += 1
        continue
    if name not in before:
        changes["added"].append(f"{name} {after[name][0]}")
        continue
    if name not in after:
        changes["removed"].append(f"{name} {before[name][0]}")
        continue
    old_master, old_place, old_orient = before[name]
    new_master, new_place, new_orient = after[name]
    if old_master != new_master:
        old_vt = VT.match(old_master)
        new_vt = VT.match(new_master)
        if old_vt and new_vt and old_vt.group(1) == new_vt.group(1):
            changes["swapped"].append(f"{name} {old_master} to {new_master}")
            swaps[f"{FLAVOURS[old_vt.group(2)]} to {FLAVOURS[new_vt.group(2)]}"] += 1
        else:
            changes["resized"].append(f"{name} {old_master} to {new_master}")
    if old_place != new_place or old_orient != new_orient:
        changes["moved"].append(f"{name} from {old_place} {old_orient} to {new_place} {new_orient}")

print(f"eco-diff: {args.before} to {args.after}")
print(f"eco-diff: {len(before)} and {len(after)} instances, fill, tap and decap cells counted apart")
for kind, entries in changes.items():
    print(f"eco-diff: {kind:8} {len(entries):6d}")
print("eco-diff: swaps by Vt " + (", ".join(f"{count} {step}" for step, count in sorted(swaps.items())) or "none"))
print(f"eco-diff: fill, tap and decap cells {physical['kept']} kept, {physical['added']} added, {physical['removed']} removed")
for kind, entries in changes.items():
    for entry in entries[:args.list]:
        print(f"eco-diff:   {kind} {entry}")
    if len(entries) > args.list:
        print(f"eco-diff:   {kind} and {len(entries) - args.list} more")
