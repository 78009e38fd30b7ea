#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
BUFFERS = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTERS = re.compile(r"(INV|CKINV)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(rf"^module\s+{module}\b", text, re.MULTILINE)
        if not start:
            sys.exit(f"scan_trace.py: no module {module} in {path}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        self.sinks = collections.defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net_name(net)
            self.instances[net_name(name)] = (master, connections)
            for pin, net in connections.items():
                self.sinks[net].append((net_name(name), pin))


# CHAIN WALK
# From a chain's input net, each step takes the one scan input reached
# through buffers and inverters, and goes on from that element's output.
def walk(netlist, chain, lane_chains):
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    elements = []
    seen = set()
    while True:
        found = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if current == f"scan_out[{chain}]":
                found.append(("port", None, inverted))
            for name, pin in netlist.sinks.get(current, []):
                master, connections = netlist.instances[name]
                if pin == "SI":
                    found.append((name, "QN", inverted))
                elif re.fullmatch(r"scan_in\[\d+\]", pin) and master in lane_chains:
                    found.append((name, pin.replace("scan_in", "scan_out"), inverted))
                elif pin == "A" and BUFFERS.match(master):
                    frontier.append((connections["Y"], inverted ^ bool(INVERTERS.match(master))))
        if len(found) != 1:
            sys.exit(f"scan_trace.py: chain {chain} branches or stops at net {net} ({len(found)} scan loads)")
        name, output, inverted = found[0]
        inversions += inverted
        if name == "port":
            return flops, inversions, elements
        if (name, output) in seen:
            sys.exit(f"scan_trace.py: chain {chain} loops at {name}")
        seen.add((name, output))
        master, connections = netlist.instances[name]
        if output == "QN":
            flops += 1
            inversions += 1
        else:
            index = int(re.search(r"\d+", output).group())
            length, parity = lane_chains[master][index]
            flops += length
            inversions += parity
        elements.append((name, output))
        net = connections.get(output)
        if net is None:
            sys.exit(f"scan_trace.py: {name} has no net on {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a macro's own netlist, whose chains are walked first")
    parser.add_argument("--report", help="the flow's chain report, whose flop counts must match")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    lane_chains = {}
    for module, path in arguments.macro:
        macro = Netlist(path, module)
        width = macro.ports["scan_in"][1] + 1
        lane_chains[module] = [walk(macro, chain, {})[:2] for chain in range(width)]

    netlist = Netlist(arguments.netlist, arguments.module)
    width = netlist.ports["scan_in"][1] + 1

    # Every scan flop and every macro chain is on exactly one chain.
    expected = set()
    for name, (master, connections) in netlist.instances.items():
        if "SI" in connections:
            expected.add((name, "QN"))
        if master in lane_chains:
            expected.update((name, f"scan_out[{index}]") for index in range(len(lane_chains[master])))

    reported = {}
    if arguments.report:
        for line in open(arguments.report).readlines()[1:]:
            fields = line.split()
            reported[int(fields[0])] = int(fields[2])
        if len(reported) != width:
            sys.exit(f"scan_trace.py: {len(reported)} chains in {arguments.report}, {width} in the netlist")

    on_chains = []
    print("chain flops inversions elements")
    for chain in range(width):
        flops, inversions, elements = walk(netlist, chain, lane_chains)
        on_chains.extend(elements)
        print(f"{chain} {flops} {inversions % 2} {len(elements)}")
        if reported and reported[chain] != flops:
            sys.exit(f"scan_trace.py: chain {chain} has {flops} flops, the report {reported[chain]}")
    if len(on_chains) != len(set(on_chains)):
        sys.exit("scan_trace.py: an element is on two chains")
    missing = expected - set(on_chains)
    if missing:
        sys.exit(f"scan_trace.py: {len(missing)} scan elements on no chain, such as {sorted(missing)[0]}")


if __name__ == "__main__":
    main()
