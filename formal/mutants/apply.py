#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each change names its file, the exact text it replaces and the new text. The text must occur exactly once
# after the clock gates are modelled, so a change that no longer matches the RTL stops the run.
MUTANTS = {
    # u_buf.read_priority stuck at 1 in '!read_priority' of read_bank_go
    10: [("ilkb_buf.sv",
          "read_bank_go[bank] = read_here[bank] & !(write_here[bank] & !read_priority);",
          "read_bank_go[bank] = read_here[bank] & !(write_here[bank] & !1'b1);")],
    # read_accept: 'read_zero | !collide | read_wins' inverted
    90: [("ilkb_buf.sv",
          "assign read_accept = read_valid & (read_zero | !collide | read_wins);",
          "assign read_accept = read_valid & !(read_zero | !collide | read_wins);")],
    # bit 1 of pin A of the remap_state OR stuck at 0, in the OR that adds channel 2
    29: [("ilkb_rx.sv",
          "remap_state = remap_state | (check_remap_hot[index] ? channel_state[index] : CLOSED);",
          "remap_state = ((index == 2) ? (remap_state & 2'b01) : remap_state)"
          " | (check_remap_hot[index] ? channel_state[index] : CLOSED);")],
    # u_rx.check_remap stuck at 0 at every read
    4: [("ilkb_rx.sv", "if (check_remap) begin", "if (1'b0) begin"),
        ("ilkb_rx.sv", "after_fail(state_read[slot], check_remap && check_remap_match[slot])",
         "after_fail(state_read[slot], 1'b0 && check_remap_match[slot])"),
        ("ilkb_rx.sv", "after_fail(channel_state[index], check_remap && check_remap_hot[index])",
         "after_fail(channel_state[index], 1'b0 && check_remap_hot[index])")],
    # u_qtab.link_open[20] stuck at 0 in 'drop_decision ? link_open[queue] : !tail_eop[queue]'
    105: [("ilkb_qtab.sv",
           "link_open_after_grant = drop_decision ? link_open[queue] : !tail_eop[queue];",
           "link_open_after_grant = drop_decision ? ((queue == 20) ? 1'b0 : link_open[queue]) : !tail_eop[queue];")],
    # u_qtab.g_row[10].row_link_open inverted
    99: [("ilkb_qtab.sv",
          "assign link_open[queue] = row_link_open;",
          "assign link_open[queue] = (queue == 10) ? !row_link_open : row_link_open;")],
    # row 4's clock gate: enable stuck at 1 in 'enable | reset_active'
    108: [("ilkb_qtab.sv",
           "((row_update) | (reset_active))",
           "(((queue == 4) ? 1'b1 : row_update) | (reset_active))")],
    # row 18's clock gate: open_request inverted
    96: [("ilkb_qtab.sv",
          "((row_update) | (reset_active))",
          "((queue == 18) ? !((row_update) | (reset_active)) : ((row_update) | (reset_active)))")],
}


def balanced(text, start):
    """Index just past the parenthesis group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def strip_assertions(text):
    # the RTL's own concurrent assertions speak of the full chip's inputs, which are free here
    while True:
        match = re.search(r"\bassert\s+property\s*\(", text)
        if not match:
            return text
        end = balanced(text, match.end() - 1)
        end = text.index(";", end) + 1
        text = text[:match.start()] + text[end:]


def model_clock_gates(text, name):
    # Each ilkb_cg opens on enable | reset_active, and its cell also on scan_en. A register on the gated
    # clock is rewritten onto the ungated clock with that expression as its enable.
    gates = {}
    for match in re.finditer(r"\bilkb_cg\s+(\w+)\s*\(", text):
        end = balanced(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", text[match.start():end]):
            pin_start = match.start() + pin.end() - 1
            pins[pin.group(1)] = text[pin_start + 1:balanced(text, pin_start) - 1].strip()
        gates[pins["gclk"]] = pins
    for gclk, pins in gates.items():
        pattern = r"always_ff\s*@\(posedge\s+" + re.escape(gclk) + r"\)"
        if len(re.findall(pattern, text)) != 1:
            sys.exit(f"{name}: gated clock {gclk} is not used by exactly one always_ff")
        enable = f"if ((({pins['enable']}) | ({pins['reset_active']})) | ({pins['scan_en']}))"
        text = re.sub(pattern, lambda _: f"always_ff @(posedge {pins['clk']}) {enable}", text)
        if len(re.findall(r"\b" + re.escape(gclk) + r"\b", text)) != 2:
            sys.exit(f"{name}: gated clock {gclk} has a load besides its register")
    return text, len(gates)


def apply_change(files, name, old, new):
    count = files[name].count(old)
    if count != 1:
        sys.exit(f"{name}: '{old}' occurs {count} times, not once")
    files[name] = files[name].replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    sources = {Path(path).name: (ROOT / path).read_text() for path in design["files"]}

    shutil.rmtree(args.out, ignore_errors=True)
    gated = 0
    for side in ("gold", "gate"):
        files = {}
        for name, text in sources.items():
            text = strip_assertions(text)
            if name != "ilkb_cg.sv":
                text, count = model_clock_gates(text, name)
                gated += count
            files[name] = text
        if side == "gate":
            for name, old, new in MUTANTS[args.mutant]:
                apply_change(files, name, old, new)
        (args.out / side).mkdir(parents=True)
        for name, text in files.items():
            (args.out / side / name).write_text(text)
    print(f"mutant {args.mutant}: {gated // 2} clock gates modelled as enables, copies in {args.out}")


if __name__ == "__main__":
    main()
