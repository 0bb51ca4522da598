#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

root = Path(__file__).resolve().parent.parent

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
# the kit update bans AOI33, OAI33, AOI333 and OAI333 in every flavour
BANNED = re.compile(r"^(AOI|OAI)(33|333)x")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

parser = argparse.ArgumentParser(description="cell count by threshold voltage flavour")
parser.add_argument("design", help="database (.odb, run under openroad -python) or netlist (.v)")
parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of counted cells")
parser.add_argument("--banned", help="do-not-use list of the kit update, one cell a line")
parser.add_argument("--clocks", nargs="+", default=["clk_a", "clk_b", "pclk"], help="clock ports whose trees are checked")
parser.add_argument("--clock-vt-limit", type=float, default=25.0, help="percent of clock buffers outside LVT")
args = parser.parse_args()

design = (root / args.design).resolve()
if not design.exists():
    print(f"vt-mix: MISS {design} does not exist")
    sys.exit(1)

if design.suffix == ".odb":
    try:
        import odb
    except ImportError:
        print("vt-mix: MISS a database can only be read under openroad -python")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(design))
    block = database.getChip().getBlock()
    instances = {}
    for inst in block.getInsts():
        pins = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()}
        instances[inst.getName()] = (inst.getMaster().getName(), pins)
    ports = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet()}
else:
    text = design.read_text()
    instances = {}
    for cell, name, body in re.findall(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", text, re.M | re.S):
        if cell in KEYWORDS:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", body))
        instances[name] = (cell, pins)
    ports = {port: port for port in re.findall(r"^[ \t]*input[ \t]+(?:\[[^]]*\][ \t]*)?(\w+)", text, re.M)}
masters = [master for master, _ in instances.values()]

excluded = Counter()
flavours = Counter()
unknown = Counter()
slvt_sequential = Counter()
banned = Counter()
for master in masters:
    kind = next((kind for kind, pattern in PHYSICAL if pattern.match(master)), None)
    if kind:
        excluded[kind] += 1
        continue
    if "_ASAP7_75t_" not in master:
        excluded["macro"] += 1
        continue
    base, flavour = master.rsplit("_ASAP7_75t_", 1)
    if flavour not in FLAVOURS:
        unknown[master] += 1
        continue
    flavours[flavour] += 1
    if flavour == "SL" and SEQUENTIAL.match(base):
        slvt_sequential[master] += 1
    if BANNED.match(base):
        banned[master] += 1

counted = sum(flavours.values())
misses = []
print(f"vt-mix: {design.name}, {counted} cells counted")
print(f"vt-mix: excluded {excluded['tap']} tap, {excluded['fill']} fill and {excluded['decap']} decap cells, "
      f"and {excluded['macro']} macros")
for flavour, name in FLAVOURS.items():
    share = 100.0 * flavours[flavour] / counted if counted else 0.0
    print(f"vt-mix:   {name:5} {flavours[flavour]:7d} {share:5.1f}%")
if counted == 0:
    misses.append("no standard cell to count")
slvt_share = 100.0 * flavours["SL"] / counted if counted else 0.0
if slvt_share > args.slvt_limit:
    misses.append(f"SLVT is {slvt_share:.1f}% of cells, limit {args.slvt_limit:g}%")
for master, count in sorted(unknown.items()):
    misses.append(f"{count} cells of unknown flavour ({master})")

print(f"vt-mix: SLVT flops, latches and clock gates: {sum(slvt_sequential.values())}")
for master, count in sorted(slvt_sequential.items()):
    misses.append(f"{count} SLVT sequential {master}")

print(f"vt-mix: kit update, banned three-by-three AOI and OAI cells: {sum(banned.values())}")
for master, count in sorted(banned.items()):
    misses.append(f"{count} banned {master}")

if args.banned:
    listed = set((root / args.banned).read_text().split())
    if not listed:
        misses.append(f"the do-not-use list {args.banned} is empty")
    found = Counter(master for master in masters if master in listed)
    print(f"vt-mix: instances of the {len(listed)} cells on {args.banned}: {sum(found.values())}")
    for master, count in sorted(found.items()):
        misses.append(f"{count} listed {master}")

# clock trees
# Gates stay LVT. A clock buffer may leave LVT where the tree builder or the routed clock balancing picks another
# Vt, and at most the limit's share of them does.
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if CLOCK_BUFFER.match(master) and pin == "A" or CLOCK_GATE.match(master) and pin == "CLK":
            loads.setdefault(net, []).append(name)
clock_buffers = Counter()
clock_gates = Counter()
for clock in args.clocks:
    if clock not in ports:
        misses.append(f"no clock port {clock}")
        continue
    nets = [ports[clock]]
    seen = set()
    while nets:
        for name in loads.get(nets.pop(), []):
            if name in seen:
                continue
            seen.add(name)
            master, pins = instances[name]
            flavour = master.rsplit("_ASAP7_75t_", 1)[-1]
            if CLOCK_GATE.match(master):
                clock_gates[flavour] += 1
                if flavour != "L":
                    misses.append(f"clock gate {name} is {master}, not LVT")
                output = pins.get("GCLK")
            else:
                clock_buffers[flavour] += 1
                output = pins.get("Y")
            if output:
                nets.append(output)
buffers = sum(clock_buffers.values())
outside = buffers - clock_buffers["L"]
share = 100.0 * outside / buffers if buffers else 0.0
print(f"vt-mix: clock trees of {', '.join(args.clocks)}: {sum(clock_gates.values())} gates, {buffers} buffers "
      f"({clock_buffers['L']} LVT, {clock_buffers['R']} RVT, {clock_buffers['SL']} SLVT, {share:.1f}% outside LVT)")
if buffers == 0:
    misses.append("no clock buffer found")
if share > args.clock_vt_limit:
    misses.append(f"{share:.1f}% of clock buffers are outside LVT, limit {args.clock_vt_limit:g}%")

for text in misses:
    print(f"vt-mix: MISS {text}")
print(f"vt-mix: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
