#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="the top's view at one corner")
parser.add_argument("--shifted", required=True, help="copy with one input's setup moved")
parser.add_argument("--dropped", required=True, help="copy without one output's arcs")
parser.add_argument("--input", default="rec3_data[17]")
parser.add_argument("--output", default="spec_valid")
parser.add_argument("--shift", type=float, default=50.0, help="ps")
arguments = parser.parse_args()
text = open(arguments.liberty).read()


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"{arguments.liberty}: group at {start} never closes")


def pin_span(name):
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"{arguments.liberty}: no pin {name}")
    return match.start(), group_end(text, match.start())


def timing_groups(start, end):
    spans = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        spans.append((start + match.start(), group_end(text, start + match.start())))
    return spans


# SHIFTED SETUP
# Every value of the input's setup groups grows by the shift, so the view
# asks for that much more setup than the design needs.
start, end = pin_span(arguments.input)
pieces, cursor, changed = [], 0, 0
for group_start, group_end_position in timing_groups(start, end):
    group = text[group_start:group_end_position]
    if "timing_type : setup_rising;" not in group:
        continue
    shifted = re.sub(r'values\(([^)]*)\)',
                     lambda match: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                      lambda number: f"{float(number.group(0)) + arguments.shift:g}",
                                                      match.group(1)) + ")",
                     group)
    pieces += [text[cursor:group_start], shifted]
    cursor = group_end_position
    changed += 1
if not changed:
    sys.exit(f"{arguments.liberty}: {arguments.input} has no setup group")
with open(arguments.shifted, "w") as output:
    output.write("".join(pieces) + text[cursor:])
print(f"{arguments.shifted}: {changed} setup groups of {arguments.input} moved by {arguments.shift:g} ps")

# DROPPED ARCS
start, end = pin_span(arguments.output)
spans = timing_groups(start, end)
if not spans:
    sys.exit(f"{arguments.liberty}: {arguments.output} has no arc")
pieces, cursor = [], 0
for group_start, group_end_position in spans:
    pieces.append(text[cursor:group_start])
    cursor = group_end_position
with open(arguments.dropped, "w") as output:
    output.write("".join(pieces) + text[cursor:])
print(f"{arguments.dropped}: {len(spans)} arcs of {arguments.output} deleted")
