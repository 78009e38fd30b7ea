#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\s*$", re.MULTILINE | re.DOTALL)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.MULTILINE | re.DOTALL)
EMPTY_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def kit_models(kit):
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


# The timing checks drive the delayed_ copies of the inputs, so with the
# checks gone each copy is tied to its input.
def functional(text):
    text = SPECIFY.sub("", text)
    inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", text, re.MULTILINE)))
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs if f"delayed_{name}" in text)
    return re.sub(r"^endmodule", lambda match: ties + "endmodule", text, count=1, flags=re.MULTILINE)


# Flop outputs change a little after the clock edge, so that a flop behind
# more clock buffers or gates than its neighbour, all of them without delay,
# still takes the neighbour's old value.
def delay_outputs(text, delay_ns):
    return re.sub(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf #({delay_ns}) (\2,", text, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--clock-to-q", default="0.02", help="flop output delay in ns")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for netlist in arguments.netlists:
        used.update(CELL.findall(pathlib.Path(netlist).read_text()))
    modules, primitives = kit_models(arguments.kit)

    # CELLS
    missing = []
    needed_primitives = set()
    cells = []
    for base, flavor in sorted(used):
        name = f"{base}_ASAP7_75t_{flavor}"
        if base in EMPTY_CELLS:
            cells.append(f"module {name};\nendmodule\n")
            continue
        if base not in modules:
            missing.append(name)
            continue
        text = functional(modules[base]).replace(f"{base}_ASAP7_75t_R", name, 1)
        if re.match(r"(DFF|SDF)", base):
            text = delay_outputs(text, arguments.clock_to_q)
        needed_primitives.update(word for word in re.findall(r"^\s*(altos_\w+)\s*\(", text, re.MULTILINE))
        cells.append("`celldefine\n" + text + "\n`endcelldefine\n")
    if missing:
        sys.exit("cell_models.py: no kit model for " + ", ".join(missing))

    # OUTPUT
    unknown = needed_primitives - primitives.keys()
    if unknown:
        sys.exit("cell_models.py: no primitive " + ", ".join(sorted(unknown)))
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for name in sorted(needed_primitives):
            output.write(primitives[name] + "\n\n")
        output.write("\n".join(cells))
    print(f"{len(cells)} cell models, {len(needed_primitives)} primitives: {arguments.output}")


if __name__ == "__main__":
    main()
