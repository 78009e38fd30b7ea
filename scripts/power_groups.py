#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUPS = ["SRAM macros", "SRAM fixed addition", "lanes", "clock tree", "clock gates", "hold repair",
          "flops", "port buffers", "other logic", "fill and tap"]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_PINS = {"CLK", "clk", "ring_clk"}
TOLERANCE_MW = 1e-3


class MeasureError(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise MeasureError(f"{path}: header is {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise MeasureError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise MeasureError(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
            if not all(math.isfinite(value) for value in values):
                raise MeasureError(f"{path}:{number}: power is not a finite number")
            rows.append((fields[0], fields[1], *[value * 1e3 for value in values]))
    if not rows:
        raise MeasureError(f"{path}: no instance")
    return rows


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise MeasureError(f"{path}: no figures section")
    missing = [name for name in FIGURES if name not in report["figures"]]
    if missing:
        raise MeasureError(f"{path}: figures lack {', '.join(missing)}")
    return report.get("name", path), report["figures"]


def read_macro_additions(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
    except KeyError:
        raise MeasureError(f"{path}: no [power.macro_mw] table")


# NETLIST
# Each instance with its scalar pin connections. Bus connections are
# skipped, because no clock pin is a bus.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w$\[\].]+)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s.*?;(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise MeasureError(f"{path}: no module")
    instances = {}
    for cell, name, pins in INSTANCE.findall(body.group(1)):
        if cell in {"input", "output", "inout", "wire", "assign"}:
            continue
        name = name.lstrip("\\").strip()
        instances[name] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    if not instances:
        raise MeasureError(f"{path}: no instance")
    return instances


# The clock network is walked back from every clock pin through single-input
# cells and clock gates, so that buffers which the tree builder did not name
# (the lane's SRAM clock buffers) are counted with the tree.
def clock_tree_cells(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    nets = [net for cell, pins in instances.values() for pin, net in pins.items() if pin in CLOCK_PINS]
    tree = set()
    while nets:
        name = drivers.get(nets.pop())
        if name is None or name in tree:
            continue
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            nets.append(pins.get("CLK", ""))
        elif set(pins) == {"A", "Y"}:
            tree.add(name)
            nets.append(pins["A"])
    return tree


def group_of(name, cell, tree, additions, blocks):
    leaf = name.rsplit("/", 1)[-1]
    if cell in additions:
        return "SRAM macros"
    if cell in blocks:
        return "lanes"
    if PHYSICAL.match(cell):
        return "fill and tap"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in tree:
        return "clock tree"
    if HOLD.match(leaf):
        return "hold repair"
    if FLOP.match(cell):
        return "flops"
    if PORT_BUFFER.match(leaf):
        return "port buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the sign-off run read")
    parser.add_argument("--limits", required=True, help="the limits file with the [power.macro_mw] table")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block counted with the power of its own sign-off run")
    parser.add_argument("--out", help="file for the table")
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        level, figures = read_figures(arguments.report)
        additions = read_macro_additions(arguments.limits)
        blocks = {}
        for item in arguments.block:
            cell, _, path = item.partition("=")
            if not path:
                raise MeasureError(f"--block {item}: not CELL=REPORT")
            blocks[cell] = read_figures(path)[1]["power_mw"]
        instances = read_netlist(arguments.netlist)
    except (OSError, ValueError, MeasureError) as error:
        sys.exit(f"power_groups.py: {error}")

    names = {row[0] for row in rows}
    unlisted = [name for name in instances if name not in names]
    unknown = [name for name in names if name not in instances]
    if unlisted or unknown:
        sys.exit(f"power_groups.py: {len(unlisted)} netlist instances have no power row "
                 f"(first {unlisted[:1]}), {len(unknown)} rows name no instance (first {unknown[:1]})")
    tree = clock_tree_cells(instances)

    # GROUPS
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell, tree, additions, blocks)
        entry = totals[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
        if group == "SRAM macros":
            totals["SRAM fixed addition"][4] += additions[cell]
        if group == "lanes":
            totals["lanes"][4] += blocks[cell]

    # CHECKS AGAINST THE REPORT
    failures = []
    checks = []

    def compare(label, ours, theirs, required=True):
        difference = ours - theirs
        status = "same" if abs(difference) <= TOLERANCE_MW else f"differs by {difference:+.4f} mW"
        checks.append(f"{label}: {ours:.4f} mW against the report's {theirs:.4f} mW, {status}")
        if required and abs(difference) > TOLERANCE_MW:
            failures.append(label)

    for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"], start=1):
        compare(f"instances' {figure[:-9]} power", sum(entry[index] for entry in totals.values()), figures[figure])
    macro = totals["SRAM macros"][4] + totals["SRAM fixed addition"][4] + totals["lanes"][4]
    compare("macros (SRAM instances, their fixed addition, lanes)", macro, figures["macro_power_mw"])
    compare("all groups", sum(entry[4] for entry in totals.values()), figures["power_mw"])
    compare("clock tree and clock gates", totals["clock tree"][4] + totals["clock gates"][4],
            figures["clock_power_mw"], required=False)
    compare("flops", totals["flops"][4], figures["sequential_power_mw"], required=False)

    lines = [f"power by group of {level} (sign-off run, mW)", ""]
    lines.append(f"{'group':<22}{'cells':>10}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}")
    for group in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        if count == 0 and total == 0.0:
            continue
        share = 100.0 * total / figures["power_mw"] if figures["power_mw"] else 0.0
        lines.append(f"{group:<22}{count:>10,}{internal:>11.4f}{switching:>11.4f}{leakage:>11.4f}{total:>11.4f}{share:>7.2f}%")
    lines.append(f"{'total':<22}{sum(entry[0] for entry in totals.values()):>10,}"
                 f"{sum(entry[1] for entry in totals.values()):>11.4f}{sum(entry[2] for entry in totals.values()):>11.4f}"
                 f"{sum(entry[3] for entry in totals.values()):>11.4f}{sum(entry[4] for entry in totals.values()):>11.4f}")
    lines.append("")
    lines.append("report figures: " + ", ".join(f"{name} {figures[name]:.4f}" for name in FIGURES))
    for cell, power in blocks.items():
        lines.append(f"each {cell} counts with {power:.4f} mW, the power_mw of its own run")
    for cell, power in additions.items():
        count = sum(1 for row in rows if row[1] == cell)
        if count:
            lines.append(f"each {cell} adds {power} mW to its instance power ({count} instances)")
    lines.extend(checks)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    if failures:
        sys.exit("power_groups.py: FAIL " + ", ".join(failures))


if __name__ == "__main__":
    main()
