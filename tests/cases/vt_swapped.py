#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--percent", type=float, default=30.0, help="share of logic cells moved to SLVT")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

# SLVT COPY
# Every logic cell whose running count crosses the next step of the share
# becomes SLVT, and so do the first scan flop and the first clock gate.
cell = re.compile(r"^(\s*)(\w+)_ASAP7_75t_L(\s+\S+\s*\()", re.MULTILINE)
state = {"seen": 0, "moved": 0, "flop": False, "gate": False}


def swap(match):
    base = match.group(2)
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return match.group(0)
    state["seen"] += 1
    move = state["moved"] < state["seen"] * arguments.percent / 100.0
    if base.startswith("SDF") and not state["flop"]:
        move = state["flop"] = True
    if base.startswith("ICG") and not state["gate"]:
        move = state["gate"] = True
    if not move:
        return match.group(0)
    state["moved"] += 1
    return f"{match.group(1)}{base}_ASAP7_75t_SL{match.group(3)}"


text = cell.sub(swap, open(arguments.netlist).read())
with open(arguments.output, "w") as output:
    output.write(text)
print(f"{state['moved']} of {state['seen']} logic cells moved to SLVT")
