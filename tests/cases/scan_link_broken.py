#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)

parser = argparse.ArgumentParser()
parser.add_argument("--skip", type=int, default=100, help="which stitched flop leaves its chain, in file order")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()
text = open(arguments.netlist).read()

# FLOP TO BYPASS
# The chosen flop drives the next flop's scan input directly. That input is
# moved to the chosen flop's own scan input, so the chain is one shorter and
# the flop is left on no chain.
scan_inputs = {}
for match in INSTANCE.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)))
    if "SI" in pins:
        scan_inputs.setdefault(pins["SI"].strip(), []).append(match)

count = 0
for match in INSTANCE.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)))
    output = pins.get("QN", "").strip()
    if len(scan_inputs.get(output, [])) != 1:
        continue
    count += 1
    if count < arguments.skip:
        continue
    following = scan_inputs[output][0]
    start, end = following.span()
    block = following.group(0).replace(f".SI({output})", f".SI({pins['SI'].strip()})")
    text = text[:start] + block + text[end:]
    print(f"{match.group(2).strip()} bypassed; {following.group(2).strip()} now takes {pins['SI'].strip()}")
    break
else:
    sys.exit("scan_link_broken.py: no flop to bypass")

with open(arguments.output, "w") as output_file:
    output_file.write(text)
