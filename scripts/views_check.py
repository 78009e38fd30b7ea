#!/usr/bin/env python3
import argparse
import re
import sys

# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            sys.exit(f"FAIL {path} line {line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    stream = list(tokens(open(path).read(), path))
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(stream) or stream[index] != token:
            found = stream[index] if index < len(stream) else "the end of the file"
            sys.exit(f"FAIL {path}: expected '{token}' at token {index}, found '{found}'")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if index < len(stream) and stream[index] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value).strip('"')
                continue
            expect("(")
            args = []
            while index < len(stream) and stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index].strip('"'))
                index += 1
            expect(")")
            if index < len(stream) and stream[index] == "{":
                index += 1
                child = Group(name, args)
                statements(child)
                expect("}")
                group.children.append(child)
            else:
                expect(";")

    top = Group("file", [])
    statements(top)
    if index != len(stream):
        sys.exit(f"FAIL {path}: stray '{stream[index]}' at token {index}")
    libraries = top.find("library")
    if len(libraries) != 1:
        sys.exit(f"FAIL {path}: {len(libraries)} library groups, not one")
    return libraries[0]


def view_ports(path, cell_name):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        sys.exit(f"FAIL {path}: no cell {cell_name}")
    ports = {}
    for pin in cells[0].find("pin"):
        ports[pin.args[0]] = pin.attributes.get("direction")
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            ports[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
    for name, direction in ports.items():
        if direction not in ("input", "output"):
            sys.exit(f"FAIL {path}: port {name} has direction {direction}")
    return ports


# HARNESS
# One instance of the view, every port brought out under its own name.
def write_harness(arguments):
    ports = view_ports(arguments.liberty, arguments.cell)
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            sys.exit(f"FAIL {arguments.liberty}: bus {base} mixes directions")
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {arguments.cell}_view ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {arguments.cell} view (\n    {connections});", "endmodule", ""]
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines))
    print(f"harness of {arguments.cell}: {len(ports)} ports in {len(buses)} names")


# TIMING
# Each side's report from the timer, as lines of port, clock, check, edge
# and time in ps. A report without its last line was cut short.
def read_timing(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        sys.exit(f"FAIL {path}: the report is incomplete")
    ports, arcs = {}, {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("arc", "through") and len(fields) == 6:
                arcs[tuple(fields[:5])] = float(fields[5])
            elif fields[0] not in ("side", "end") or len(fields) > 2:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"FAIL {path} line {number}: cannot read '{line}'")
    return ports, arcs


def allowed(arguments, flat):
    return arguments.tolerance_ps + arguments.tolerance_percent / 100.0 * abs(flat)


def compare(arguments):
    flat_ports, flat_arcs = read_timing(arguments.flat)
    view_ports, view_arcs = read_timing(arguments.view)
    faults = []

    # PORTS
    for port in sorted(set(flat_ports) | set(view_ports)):
        if port not in view_ports:
            faults.append(f"port {port} is missing from the view")
        elif port not in flat_ports:
            faults.append(f"port {port} of the view is not in the design")
        elif flat_ports[port] != view_ports[port]:
            faults.append(f"port {port} is {flat_ports[port]} in the design, {view_ports[port]} in the view")

    # ARCS
    worst = {}
    compared = 0
    for key in sorted(set(flat_arcs) | set(view_arcs)):
        label = " ".join(key[1:])
        if key not in view_arcs:
            faults.append(f"{label}: {flat_arcs[key]:.2f} ps in the design, no arc in the view")
            continue
        if key not in flat_arcs:
            faults.append(f"{label}: {view_arcs[key]:.2f} ps in the view, no path in the design")
            continue
        compared += 1
        difference = view_arcs[key] - flat_arcs[key]
        limit = allowed(arguments, flat_arcs[key])
        if abs(difference) > limit:
            faults.append(f"{label}: view {view_arcs[key]:.2f}, design {flat_arcs[key]:.2f}, "
                          f"difference {difference:+.2f} ps beyond {limit:.2f} ps")
        group = (key[0], key[2], key[3])
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[1], flat_arcs[key], view_arcs[key], limit)

    # REPORT
    lines = [f"views {arguments.name}: {compared} arcs compared, tolerance "
             f"{arguments.tolerance_ps:g} ps + {arguments.tolerance_percent:g}% of the design's time",
             "",
             f"{'clock':9} {'check':13} {'arcs':>5} {'worst difference':>17} {'design':>8} {'view':>8} {'allowed':>8}  port"]
    order = {"setup": 0, "hold": 1, "max": 2, "min": 3}
    for group in sorted(worst, key=lambda group: (group[1], group[0], order[group[2]])):
        kind, clock, check = group
        count = sum(1 for key in flat_arcs if key in view_arcs and (key[0], key[2], key[3]) == group)
        difference, port, flat, view, limit = worst[group]
        check = check if kind == "arc" else f"{check} through"
        lines.append(f"{clock:9} {check:13} {count:5} {difference:+17.2f} {flat:8.2f} {view:8.2f} {limit:8.2f}  {port}")
    lines.append("")
    lines += faults[:arguments.listed]
    if len(faults) > arguments.listed:
        lines.append(f"... {len(faults) - arguments.listed} more")
    verdict = "FAIL" if faults or not compared else "PASS"
    lines.append(f"{verdict} views {arguments.name}: {len(faults)} faults in {compared} arcs and {len(flat_ports)} ports")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
harness = commands.add_parser("harness", help="Verilog harness around the view's cell")
harness.add_argument("--liberty", required=True)
harness.add_argument("--cell", default="spb_top")
harness.add_argument("--out", required=True)
checker = commands.add_parser("compare", help="the view's arcs against the flat design's")
checker.add_argument("--flat", required=True)
checker.add_argument("--view", required=True)
checker.add_argument("--name", default="spb_top")
checker.add_argument("--tolerance-ps", type=float, required=True)
checker.add_argument("--tolerance-percent", type=float, required=True)
checker.add_argument("--listed", type=int, default=40, help="faults printed")
checker.add_argument("--report")
arguments = parser.parse_args()
if arguments.command == "harness":
    write_harness(arguments)
else:
    sys.exit(compare(arguments))
