#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flop", default="u_node.ring_out[3]", help="part of the name of a ring_clk flop")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()
text = open(arguments.netlist).read()

# One ring_clk flop is moved onto the core clock, in place on its chain.
pattern = re.compile(r"(SDFH\w+\s+\\" + re.escape(arguments.flop) + r"\S*\s*\(\.CLK\()([^()]*)\)")
match = pattern.search(text)
if not match:
    sys.exit(f"scan_wrong_clock.py: no scan flop {arguments.flop}")
text = text[:match.start()] + match.group(1) + "clk)" + text[match.end():]
print(f"{arguments.flop} moved from {match.group(2)} to clk")
with open(arguments.output, "w") as output:
    output.write(text)
