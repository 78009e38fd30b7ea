#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import itertools
import json
import math
import pathlib
import re
import sys

SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(.+?)(xp\d+|x\d+(?:p\d+)?)([A-Za-z]*)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
WEAKEST = "xp33"


def fail(message):
    sys.exit(f"kit_update.py: {message}")


def drive_value(token):
    if token.startswith("xp"):
        return float("0." + token[2:])
    return float(token[1:].replace("p", "."))


# LIBERTY
def liberty_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        yield from handle


def read_liberty(path, cells):
    depth = 0
    cell = pin = None
    for line in liberty_lines(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
        elif depth == 2 and cell is not None:
            group = re.match(r"(\w+)\s*\(", text)
            if group and group.group(1) in SEQUENTIAL_GROUPS or text.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin = cell["pins"].setdefault(match.group(1), {})
        elif depth == 3 and pin is not None:
            match = re.match(r'(direction|function|capacitance)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                pin[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"{path}: unbalanced braces")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")


# Liberty Boolean functions: ! and ' invert, * & and juxtaposition are AND,
# + | are OR, ^ is XOR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unknown characters in function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {text!r}")
        return ("var", token)

    tree = alternatives()
    if position != len(tokens):
        raise ValueError(f"trailing {tokens[position:]} in {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def truth_table(cell):
    inputs = tuple(sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input"))
    outputs = {}
    for name, pin in sorted(cell["pins"].items()):
        if pin.get("direction") == "output" and "function" in pin:
            tree = parse_function(pin["function"])
            outputs[name] = tuple(evaluate(tree, dict(zip(inputs, bits)))
                                  for bits in itertools.product((0, 1), repeat=len(inputs)))
    return inputs, tuple(sorted(outputs.items()))


def kit_cells(liberty_dir):
    files = sorted(p for p in pathlib.Path(liberty_dir).rglob("*") if p.name.endswith((".lib", ".lib.gz")))
    if not files:
        fail(f"no Liberty file under {liberty_dir}")
    cells = {}
    for path in files:
        read_liberty(path, cells)
    standard = {}
    for name, cell in cells.items():
        match = SUFFIX.match(name)
        if not match:
            continue
        base, flavor = match.groups()
        drive = DRIVE.match(base)
        cell.update(name=name, base=base, flavor=flavor,
                    function_name=drive.group(1) + drive.group(3) if drive else base,
                    drive=drive.group(2) if drive else None)
        standard[name] = cell
    if not standard:
        fail(f"no standard cell of the kit in the Liberty files under {liberty_dir}")
    return standard, files


def cell_widths(lefs):
    widths = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                widths[macro] = float(words[1])
                macro = None
    if not widths:
        fail(f"no cell size in {' '.join(map(str, lefs))}")
    return widths


# Summed over the input pins, in fF.
def input_capacitance(cell):
    try:
        return sum(float(pin["capacitance"]) for pin in cell["pins"].values() if pin.get("direction") == "input")
    except KeyError:
        fail(f"{cell['name']}: an input pin without capacitance")


def derive_cells(liberty_dir, lefs, out, expect_weakest, expect_stronger):
    cells, files = kit_cells(liberty_dir)
    widths = cell_widths(lefs)
    weakest = {name for name, cell in cells.items() if cell["drive"] == WEAKEST}
    slvt_sequential = {name for name, cell in cells.items() if cell["flavor"] == "SL" and cell["sequential"]}
    if not weakest:
        fail("no xp33 cell found")
    if not slvt_sequential:
        fail("no SLVT flop, latch or clock gate found")
    banned = weakest | slvt_sequential
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))

    # STRONGER DRIVES
    # A stronger drive must have the same input pins and the same truth table
    # on every output, in the same Vt flavor, so that it can be swapped in
    # place without rewiring.
    by_flavor = collections.defaultdict(list)
    for cell in cells.values():
        if cell["sequential"] or cell["name"] in banned or cell["drive"] is None:
            continue
        try:
            cell["table"] = truth_table(cell)
        except ValueError as error:
            fail(f"{cell['name']}: {error}")
        by_flavor[cell["flavor"]].append(cell)

    rows = {}
    for name in sorted(weakest):
        cell = cells[name]
        try:
            table = truth_table(cell)
        except ValueError as error:
            fail(f"{name}: {error}")
        if not table[1]:
            fail(f"{name} has no output function")
        stronger = sorted((other for other in by_flavor[cell["flavor"]]
                           if other["table"] == table and drive_value(other["drive"]) > drive_value(WEAKEST)),
                          key=lambda other: (other["function_name"] != cell["function_name"], drive_value(other["drive"]), other["base"]))
        # A function without a stronger drive can be rebuilt from its
        # complement and an inverter.
        inverted = (table[0], tuple((pin, tuple(1 - bit for bit in bits)) for pin, bits in table[1]))
        complements = sorted((other for other in by_flavor[cell["flavor"]] if other["table"] == inverted),
                             key=lambda other: (drive_value(other["drive"]), other["base"]))
        row = rows.setdefault(cell["base"], {"flavors": [], "stronger": {}, "inverted": {}, "function": "; ".join(
            f"{pin} = {cell['pins'][pin]['function']}" for pin, _ in table[1])})
        row["flavors"].append(FLAVORS[cell["flavor"]])
        row["stronger"][FLAVORS[cell["flavor"]]] = [other["base"] for other in stronger]
        row["inverted"][FLAVORS[cell["flavor"]]] = [other["base"] for other in complements]
        if cell["flavor"] == "L" or "widths" not in row:
            row["widths"] = [widths.get(name), widths.get(stronger[0]["name"]) if stronger else None]
            row["loads"] = [input_capacitance(cell), input_capacitance(stronger[0]) if stronger else None]

    with open(out / "xp33_functions.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "function", "flavors", "stronger_drive", "same_function_cells",
                         "width_um", "stronger_width_um", "input_capacitance_ff", "stronger_input_capacitance_ff",
                         "inverted_function_cells"])
        for base, row in sorted(rows.items()):
            choices = {tuple(names) for names in row["stronger"].values()}
            complements = {tuple(names) for names in row["inverted"].values()}
            if len(choices) != 1 or len(complements) != 1:
                fail(f"{base}: the Vt flavors offer different cells: {row['stronger']} {row['inverted']}")
            names = list(choices.pop())
            row["choices"] = names
            width, stronger_width = row["widths"]
            load, stronger_load = row["loads"]
            if width is None or (names and stronger_width is None):
                fail(f"{base}: no size in the cell LEFs")
            writer.writerow([base, row["function"], " ".join(row["flavors"]), "yes" if names else "no", " ".join(names),
                             f"{width:g}", f"{stronger_width:g}" if names else "", f"{load:.4f}",
                             f"{stronger_load:.4f}" if names else "", " ".join(complements.pop())])

    per_flavor = collections.Counter(cells[name]["flavor"] for name in weakest)
    with_stronger = sorted(base for base, row in rows.items() if row["choices"])
    only_weakest = sorted(base for base, row in rows.items() if not row["choices"])
    lines = [f"Liberty files read: {len(files)}, standard cells: {len(cells)}",
             "xp33 cells per Vt flavor: " + ", ".join(f"{FLAVORS[flavor]} {count}" for flavor, count in sorted(per_flavor.items())),
             f"SLVT flops, latches and clock gates: {len(slvt_sequential)}",
             f"banned cells: {len(banned)}",
             f"xp33 functions with a stronger drive: {len(with_stronger)} ({' '.join(with_stronger)})",
             f"xp33 functions without one: {len(only_weakest)} ({' '.join(only_weakest)})"]
    if set(per_flavor.values()) != {expect_weakest}:
        lines.append(f"DIFFERS from the specification: {expect_weakest} xp33 cells per Vt flavor expected")
    if len(with_stronger) != expect_stronger or len(only_weakest) != expect_weakest - expect_stronger:
        lines.append(f"DIFFERS from the specification: {expect_stronger} with a stronger drive and "
                     f"{expect_weakest - expect_stronger} without expected")
    return lines


# LAYER RC
def scale_map(arguments):
    factors = {}
    for argument in arguments:
        match = re.fullmatch(r"M(\d+)-M(\d+)=([0-9.]+)", argument)
        if not match:
            fail(f"--scale {argument}: expected M<first>-M<last>=FACTOR")
        for index in range(int(match.group(1)), int(match.group(2)) + 1):
            if f"M{index}" in factors:
                fail(f"--scale names M{index} twice")
            factors[f"M{index}"] = float(match.group(3))
    return factors


def derive_layer_rc(set_rc, factors, out):
    layer_line = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    via_line = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$")
    wire_line = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    parsed = []
    for number, line in enumerate(pathlib.Path(set_rc).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        for kind, pattern in (("layer", layer_line), ("via", via_line), ("wire", wire_line)):
            match = pattern.match(text)
            if match:
                parsed.append((kind, match.groups()))
                break
        else:
            fail(f"{set_rc}:{number}: unexpected line: {text}")

    layers = {groups[0]: (float(groups[1]), float(groups[2])) for kind, groups in parsed if kind == "layer"}
    missing = sorted(set(factors) - set(layers), key=lambda name: int(name[1:]))
    if missing:
        fail(f"{set_rc} sets no capacitance for {' '.join(missing)}")

    # The wire values are averages over the layers, so they take the
    # capacitance-weighted mean of the layers' factors.
    kit_total = sum(capacitance for _, capacitance in layers.values())
    new_total = sum(capacitance * factors.get(name, 1.0) for name, (_, capacitance) in layers.items())
    wire_factor = new_total / kit_total

    lines = []
    for kind, groups in parsed:
        if kind == "layer":
            name, resistance, capacitance = groups
            lines.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance "
                         f"{float(capacitance) * factors.get(name, 1.0):.6E}")
        elif kind == "via":
            lines.append(f"set_layer_rc -via {groups[0]} -resistance {groups[1]}")
        else:
            lines.append(f"set_wire_rc -{groups[0]} -resistance {groups[1]} -capacitance {float(groups[2]) * wire_factor:.6E}")
    (out / "layer_rc.tcl").write_text("\n".join(lines) + "\n")

    # Vias for extraction, in ohms, as the LEF gives none.
    vias = [groups for kind, groups in parsed if kind == "via"]
    (out / "via_resistance.tcl").write_text(
        "set via_resistance {" + " ".join(f"{name} {float(resistance) * 1000:g}" for name, resistance in vias) + "}\n")
    return [f"layer RC: {len(layers)} layers, {len(vias)} vias, wire estimates x{wire_factor:.4f}"]


# EXTRACTION RULES
def routing_layers(tech_lef):
    layers = []
    current = None
    kind = None
    for line in pathlib.Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and current is None:
            current, kind, width = words[1], None, None
        elif current and words[:1] == ["TYPE"]:
            kind = words[1]
        elif current and words[:1] == ["WIDTH"] and width is None and words[2:3] == [";"]:
            width = float(words[1])
        elif current and words == ["END", current]:
            if kind == "ROUTING":
                layers.append((current, width))
            current = None
    if not layers:
        fail(f"no routing layer in {tech_lef}")
    return layers


NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULE_LINES = [
    ("title", re.compile(r"^Extraction Rules for OpenRCX$")),
    ("diagmodel", re.compile(r"^DIAGMODEL (ON|OFF)$")),
    ("layercount", re.compile(r"^LayerCount (\d+)$")),
    ("densityrate", re.compile(rf"^DensityRate (\d+)((?:\s+{NUMBER})+)$")),
    ("model", re.compile(r"^DensityModel (\d+)$")),
    ("model_end", re.compile(r"^END DensityModel (\d+)$")),
    ("section", re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")),
    ("widths", re.compile(rf"^WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)$")),
    ("table", re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")),
    ("dist", re.compile(rf"^DIST count (\d+) width ({NUMBER})$")),
    ("dist_end", re.compile(r"^END DIST$")),
    ("row", re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")),
]


def parse_rules(path):
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            entries.append((number, "blank", None, line))
            continue
        for kind, pattern in RULE_LINES:
            match = pattern.match(text)
            if match:
                entries.append((number, kind, match.groups(), line))
                break
        else:
            fail(f"{path}:{number}: line not understood: {text}")
    return entries


def format_value(value):
    return "0" if value == 0 else f"{value:.6g}"


# Rows of RESOVER tables hold two spacings, a third spacing and the
# resistance per length; they carry no capacitance and stay as they are.
# Rows of the other tables hold spacing, coupling capacitance, fringe (or
# diagonal) capacitance and resistance; both capacitances are scaled.
def scale_rules(path, tech_lef, factors, out):
    layers = routing_layers(tech_lef)
    entries = parse_rules(path)
    kinds = [kind for _, kind, _, _ in entries]
    if kinds.count("title") != 1 or kinds.count("layercount") != 1:
        fail(f"{path}: expected one title and one LayerCount line")
    layer_count = int(next(groups[0] for _, kind, groups, _ in entries if kind == "layercount"))
    if layer_count != len(layers):
        fail(f"{path}: LayerCount {layer_count}, but {tech_lef} has {len(layers)} routing layers")
    names = {index + 1: name for index, (name, _) in enumerate(layers)}
    unknown = set(factors) - set(names.values())
    if unknown:
        fail(f"layers to scale that {tech_lef} lacks: {' '.join(sorted(unknown))}")

    output = []
    metal = table = None
    rows_left = 0
    models = 0
    scaled = collections.Counter()
    tables = collections.Counter()
    seen_metals = set()
    for number, kind, groups, line in entries:
        where = f"{path}:{number}"
        if kind == "model":
            models += 1
        elif kind == "section":
            metal = int(groups[0])
            if metal not in names:
                fail(f"{where}: Metal {metal} is outside LayerCount {layer_count}")
            seen_metals.add(metal)
        elif kind == "widths":
            count = int(groups[0])
            widths = [float(value) for value in groups[1].split()]
            if len(widths) != count:
                fail(f"{where}: WIDTH Table says {count} entries and gives {len(widths)}")
            lef_width = layers[metal - 1][1]
            if widths and lef_width is not None and not math.isclose(widths[0], lef_width, abs_tol=1e-6):
                fail(f"{where}: Metal {metal} width {widths[0]} is not the width {lef_width} of {names[metal]}")
        elif kind == "table":
            if int(groups[0]) != metal:
                fail(f"{where}: table of Metal {groups[0]} inside the section of Metal {metal}")
            table = groups[1]
        elif kind == "dist":
            if table is None or rows_left:
                fail(f"{where}: DIST outside a table")
            rows_left = int(groups[0])
            if table != "RESOVER":
                tables[names[metal]] += 1
        elif kind == "row":
            if rows_left <= 0:
                fail(f"{where}: more rows than the DIST count")
            rows_left -= 1
            factor = factors.get(names[metal], 1.0)
            if table != "RESOVER" and factor != 1.0:
                spacing, coupling, fringe, resistance = groups
                values = [float(coupling) * factor, float(fringe) * factor]
                scaled[names[metal]] += sum(1 for value in values if value != 0)
                line = " ".join([spacing, *(format_value(value) for value in values), resistance])
        elif kind == "dist_end":
            if rows_left:
                fail(f"{where}: {rows_left} rows fewer than the DIST count")
        output.append(line)
    if rows_left:
        fail(f"{path}: the file ends inside a table")
    if models != 1:
        fail(f"{path}: {models} density models, one expected")
    if seen_metals != set(names):
        fail(f"{path}: sections for metals {sorted(seen_metals)}, expected 1 to {layer_count}")
    target = out / "rcx_patterns.rules"
    target.write_text("\n".join(output) + "\n")
    return check_scaled_rules(path, target, names, factors, scaled, tables)


# The written file is read back, and each capacitance must be the kit's
# times its layer's factor, each resistance and spacing unchanged.
def check_scaled_rules(kit_path, new_path, names, factors, scaled, tables):
    kit_entries = parse_rules(kit_path)
    new_entries = parse_rules(new_path)
    if [kind for _, kind, _, _ in kit_entries] != [kind for _, kind, _, _ in new_entries]:
        fail(f"{new_path} differs in structure from {kit_path}")
    metal = table = None
    ratios = collections.defaultdict(list)
    for (number, kind, kit_groups, _), (_, _, new_groups, _) in zip(kit_entries, new_entries):
        if kind == "section":
            metal = int(kit_groups[0])
        elif kind == "table":
            table = kit_groups[1]
        elif kind == "row":
            kit_values = [float(value) for value in kit_groups]
            new_values = [float(value) for value in new_groups]
            if kit_values[0] != new_values[0] or kit_values[3] != new_values[3]:
                fail(f"{new_path}:{number}: spacing or resistance changed")
            if table == "RESOVER":
                if kit_values != new_values:
                    fail(f"{new_path}:{number}: a resistance table changed")
                continue
            for column in (1, 2):
                if kit_values[column] != 0:
                    ratio = new_values[column] / kit_values[column]
                    expected = factors.get(names[metal], 1.0)
                    if not math.isclose(ratio, expected, rel_tol=1e-5):
                        fail(f"{new_path}:{number}: capacitance scaled x{ratio:.6f}, expected x{expected}")
                    ratios[names[metal]].append(ratio)
    lines = ["extraction rules, capacitance entries scaled per layer:"]
    for index in sorted(names):
        name = names[index]
        factor = factors.get(name, 1.0)
        lines.append(f"  {name:4s} x{factor:.2f}  {tables[name]:4d} tables  {scaled[name]:5d} entries scaled  "
                     f"{len(ratios[name]):5d} entries read back")
        if factor != 1.0 and (scaled[name] == 0 or scaled[name] != len(ratios[name])):
            fail(f"{name}: {scaled[name]} entries scaled, {len(ratios[name])} read back")
    return lines


def derive(arguments):
    platform = pathlib.Path(arguments.platform_dir)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    factors = scale_map(arguments.scale)
    lines = derive_cells(platform / "lib", arguments.cell_lef, out, arguments.expect_weakest, arguments.expect_stronger)
    lines += derive_layer_rc(platform / "setRC.tcl", factors, out)
    lines += scale_rules(platform / "rcx_patterns.rules", arguments.tech_lef, factors, out)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def rules(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print("\n".join(scale_rules(arguments.rules, arguments.tech_lef, scale_map(arguments.scale), out)))


# PARASITICS CHECK
def spef_nets(path):
    names = {}
    capacitance = {}
    resistance = 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                capacitance[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
                section = None
            elif words[0] == "*RES":
                section = "resistors"
            elif words[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "resistors":
                if len(words) != 4:
                    fail(f"{path}: resistor line not understood: {line.strip()}")
                resistance += float(words[3])
            elif section == "names" and words[0].startswith("*") and not re.fullmatch(r"\*\d+", words[0]):
                section = None
    if not capacitance:
        fail(f"{path}: no net")
    return capacitance, resistance


def def_net_layers(path):
    layers = collections.defaultdict(set)
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", text):
                    layers[net].add(match.group(1))
    if not layers:
        fail(f"{path}: no routed net")
    return layers


# Nets whose wires all lie on layers of one factor must grow by exactly that
# factor, every other net by a factor between the smallest and the largest,
# and no resistance may change.
def check_spef(arguments):
    factors = scale_map(arguments.scale)
    kit, kit_resistance = spef_nets(arguments.kit)
    updated, updated_resistance = spef_nets(arguments.updated)
    if set(kit) != set(updated):
        fail(f"{arguments.kit} and {arguments.updated} hold different nets")
    layers = def_net_layers(arguments.def_file)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net, capacitance in kit.items():
        metals = {layer for layer in layers.get(net, ()) if re.fullmatch(r"M\d+", layer)}
        if not metals:
            group = "no wire"
        else:
            group = " ".join(sorted({f"x{factors.get(layer, 1.0):.2f}" for layer in metals}))
        groups[group][0] += 1
        groups[group][1] += capacitance
        groups[group][2] += updated[net]

    low, high = min(factors.values()), max(factors.values())
    failures = []
    lines = [f"{arguments.label}: nets by the factors of their wires' layers"]
    for group, (count, before, after) in sorted(groups.items()):
        ratio = after / before if before else 1.0
        lines.append(f"  {group:12s} {count:6d} nets  {before:9.4f} pF to {after:9.4f} pF  x{ratio:.4f}")
        if group == "no wire":
            continue
        wanted = [float(value[1:]) for value in group.split()]
        if len(wanted) == 1 and not math.isclose(ratio, wanted[0], rel_tol=2e-3):
            failures.append(f"nets on x{wanted[0]:.2f} layers alone grew x{ratio:.4f}")
        if not low * 0.999 <= ratio <= high * 1.001:
            failures.append(f"nets on {group} layers grew x{ratio:.4f}, outside x{low:.2f} to x{high:.2f}")
    total = sum(updated.values()) / sum(kit.values())
    lines.append(f"  all          {len(kit):6d} nets  x{total:.4f}, resistance x{updated_resistance / kit_resistance:.6f}")
    if groups["no wire"][0] > 0.01 * len(kit):
        failures.append(f"{groups['no wire'][0]} nets have no wire in {arguments.def_file}")
    if not low * 0.999 <= total <= high * 1.001:
        failures.append(f"the total capacitance grew x{total:.4f}, outside x{low:.2f} to x{high:.2f}")
    if not math.isclose(updated_resistance, kit_resistance, rel_tol=1e-6):
        failures.append(f"the resistance changed x{updated_resistance / kit_resistance:.6f}")
    lines += [f"  FAIL {failure}" for failure in failures]
    if not failures:
        lines.append("  PASS")
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


# MEASUREMENT REPORT
LEVELS = {"lane": "spb_lane", "top": "spb_top alone", "flat": "spb_top flat"}
CLASSES = ("register", "sram", "merge_tree", "lane_boundary", "record_port", "port", "scan")


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def key_value(arguments, what):
    pairs = {}
    for argument in arguments:
        name, _, value = argument.partition("=")
        if not value:
            fail(f"--{what} {argument}: expected LEVEL=PATH")
        pairs[name] = pathlib.Path(value)
    return pairs


def banned_instances(netlist, banned):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.MULTILINE)
    for cell in pattern.findall(pathlib.Path(netlist).read_text()):
        if cell in banned:
            counts[cell] += 1
    return counts


def signed(value):
    return f"{value:+.1f}"


def report(arguments):
    timing = pathlib.Path(arguments.timing)
    results = {}
    for path in sorted(timing.glob("*.summary.tsv")):
        for row in read_table(path):
            results[(row["level"], row["mode"], row["corner"], row["rules"], row["extraction"])] = row
    cases = [(level, mode, corner, rules, extraction) for level in LEVELS for mode in ("func", "shift")
             for corner in ("SS", "FF") for rules in ("kit", "updated") for extraction in ("rcx", "layout")]
    missing = [case for case in cases if case not in results]
    if missing:
        fail(f"{len(missing)} timing runs missing from {timing}, such as {' '.join(missing[0])}")

    lines = []

    # AGREEMENT WITH SIGN-OFF
    signoff = key_value(arguments.signoff, "signoff")
    lines += ["Kit rules against the sign-off run (ps)", ""]
    header = f"{'level':9s} {'mode':6s} {'check':9s} {'sign-off':>9s} {'rcx':>8s} {'diff':>6s} {'layout':>8s} {'diff':>6s}"
    lines += [header, "-" * len(header)]
    for level, design in (("lane", "spb_lane"), ("top", "spb_top")):
        path = signoff.get(design)
        if path is None or not path.exists():
            lines.append(f"{design}: no sign-off report at {path}, so its figures are not compared")
            continue
        figures = json.loads(path.read_text())["figures"]
        for mode in ("func", "shift"):
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                reference = figures[f"{check}_slack_{mode}_{corner}_ns"] * 1000
                own = [float(results[(level, mode, corner, "kit", extraction)][f"{check}_ps"]) for extraction in ("rcx", "layout")]
                lines.append(f"{design:9s} {mode:6s} {check + ' ' + corner:9s} {signed(reference):>9s} {signed(own[0]):>8s} "
                             f"{signed(own[0] - reference):>6s} {signed(own[1]):>8s} {signed(own[1] - reference):>6s}")
    lines.append("")

    # BEFORE AND AFTER
    for extraction, title in (("rcx", "OpenRCX on the DEF, as sign-off extracts"), ("layout", "the layout tool's extraction")):
        lines += [f"Worst slack before and after the update, {title} (ps)", ""]
        header = (f"{'level':14s} {'mode':6s} {'corner':6s} {'setup kit':>10s} {'updated':>8s} {'hold kit':>9s} "
                  f"{'updated':>8s} {'TNS':>9s} {'failing':>8s}")
        lines += [header, "-" * len(header)]
        for level, name in LEVELS.items():
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    kit = results[(level, mode, corner, "kit", extraction)]
                    updated = results[(level, mode, corner, "updated", extraction)]
                    failing = [row for row in read_table(timing / f"{level}_{mode}_{corner}_updated_{extraction}.paths.tsv")
                               if level != "flat" or row["ports"] == "0"]
                    tns = sum(float(row["slack_ps"]) for row in failing if row["check"] == "setup")
                    lines.append(f"{name:14s} {mode:6s} {corner:6s} {signed(float(kit['setup_ps'])):>10s} "
                                 f"{signed(float(updated['setup_ps'])):>8s} {signed(float(kit['hold_ps'])):>9s} "
                                 f"{signed(float(updated['hold_ps'])):>8s} {tns:9.1f} {len(failing):8d}")
        lines.append("")
    lines += ["Each level alone counts every path, as sign-off does; read flat, only paths between registers count.",
              "TNS and failing endpoints are those of the updated rules, on the same paths.", ""]

    # ELECTRICAL LIMITS
    lines += ["Slew, capacitance and fanout limits with the updated rules, OpenRCX extraction", ""]
    header = (f"{'level':14s} {'corner':6s} {'slew':>5s} {'cap':>5s} {'fanout':>6s} {'slew margin (ps)':>17s} "
              f"{'cap margin (fF)':>16s}")
    lines += [header, "-" * len(header)]
    for level, name in LEVELS.items():
        for corner in ("SS", "FF"):
            kit = results[(level, "func", corner, "kit", "rcx")]
            row = results[(level, "func", corner, "updated", "rcx")]
            lines.append(f"{name:14s} {corner:6s} {row['slew_violations']:>5s} {row['capacitance_violations']:>5s} "
                         f"{row['fanout_violations']:>6s} {kit['slew_margin_ps'] + ' to ' + row['slew_margin_ps']:>17s} "
                         f"{kit['capacitance_margin_ff'] + ' to ' + row['capacitance_margin_ff']:>16s}")
    lines += ["Violations are counted with the updated rules; the margins, smallest over all pins, go from the kit's",
              "rules to the updated ones. The limits do not depend on the mode.", ""]

    # FLAT CHECK
    flat = pathlib.Path(arguments.flat)
    lines += ["The project's flat timing on the sign-off extraction", ""]
    for rules in ("kit", "updated"):
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                path = flat / rules / f"{mode}_{corner}.log"
                if not path.exists():
                    fail(f"no flat timing result {path}")
                lines.append(f"  {rules:8s} {path.read_text().strip()}")
    lines.append("")

    # FAILING PATHS
    banned = set(pathlib.Path(arguments.banned).read_text().split())
    for extraction in ("rcx", "layout"):
        lines += [f"Failing paths with the updated rules, {extraction} extraction, worst path to each endpoint", ""]
        header = f"{'level':14s} {'mode':6s} {'corner':6s} {'check':6s} {'class':14s} {'paths':>6s} {'worst':>8s} {'xp33 on them':>13s}"
        lines += [header, "-" * len(header)]
        on_failing = collections.defaultdict(set)
        for level, name in LEVELS.items():
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    path = timing / f"{level}_{mode}_{corner}_updated_{extraction}.paths.tsv"
                    groups = collections.defaultdict(list)
                    for row in read_table(path):
                        if level == "flat" and row["ports"] == "1":
                            continue
                        if row["class"] not in CLASSES:
                            fail(f"{path}: unknown class {row['class']}")
                        groups[(row["check"], row["class"])].append(row)
                    for (check, path_class), rows in sorted(groups.items(), key=lambda item: (item[0][0], CLASSES.index(item[0][1]))):
                        cells = {cell for row in rows for cell in row["banned_instances"].split()}
                        on_failing[level] |= cells
                        worst = min(float(row["slack_ps"]) for row in rows)
                        lines.append(f"{name:14s} {mode:6s} {corner:6s} {check:6s} {path_class:14s} {len(rows):6d} "
                                     f"{signed(worst):>8s} {len(cells):13d}")
        lines.append("")
        for level, name in LEVELS.items():
            lines.append(f"  {name}: {len(on_failing[level])} distinct xp33 instances on failing paths over both modes and corners")
        lines += ["  Read flat, paths that start or end at a port are left out, as their budgets are judged at each level.", ""]

    # BANNED INSTANCES
    functions = {}
    with open(arguments.functions) as handle:
        for row in csv.DictReader(handle):
            functions[row["cell"]] = row
    netlists = key_value(arguments.netlist, "netlist")
    counts = {design: banned_instances(path, banned) for design, path in netlists.items()}

    def remedy(cell):
        base = SUFFIX.match(cell).group(1)
        if base not in functions:
            fail(f"{cell} is banned but not an xp33 function of {arguments.functions}")
        row = functions[base]
        if row["stronger_drive"] != "yes":
            return "rebuild"
        first = row["same_function_cells"].split()[0]
        return f"{first}, same width" if row["width_um"] == row["stronger_width_um"] else f"{first}, wider"

    lines += ["Banned instances in the frozen netlists", ""]
    cells = sorted({cell for count in counts.values() for cell in count})
    header = f"{'cell':28s} {'next drive':22s} " + " ".join(f"{design:>9s}" for design in counts)
    lines += [header, "-" * len(header)]
    for cell in cells:
        lines.append(f"{cell:28s} {remedy(cell):22s} " + " ".join(f"{count[cell]:9d}" for count in counts.values()))
    lines.append("-" * len(header))
    for label, test in (("stronger drive, same width", lambda text: text.endswith("same width")),
                        ("stronger drive, wider", lambda text: text.endswith("wider")),
                        ("xp33 only, to be rebuilt", lambda text: text == "rebuild"),
                        ("all banned instances", lambda text: True)):
        lines.append(f"{label:51s} " + " ".join(
            f"{sum(n for cell, n in count.items() if test(remedy(cell))):9d}" for count in counts.values()))

    def added_load(cell):
        row = functions[SUFFIX.match(cell).group(1)]
        return float(row["stronger_input_capacitance_ff"]) - float(row["input_capacitance_ff"]) if row["stronger_drive"] == "yes" else 0.0

    lines.append(f"{'input capacitance added by the swaps (pF, SS)':51s} " + " ".join(
        f"{sum(n * added_load(cell) for cell, n in count.items()) / 1000:9.2f}" for count in counts.values()))
    lines.append("")

    # PARASITICS CHECKS
    for path in arguments.spef_checks:
        lines += pathlib.Path(path).read_text().splitlines()
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")

# REBUILDS
# Each xp33-only function's rebuild from two cells must have the xp33
# cell's truth table, use every one of its inputs and wire every input pin
# of both new cells.
def rebuild_table(path):
    table = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.match(r"^(\w+)\s+(\w+)\s+([^/]*)/\s*(\w+)\s+(.*)$", text)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        function, first, first_pins, second, second_pins = match.groups()
        maps = []
        for pins in (first_pins, second_pins):
            pairs = [pair.split("=") for pair in pins.split()]
            if any(len(pair) != 2 for pair in pairs):
                fail(f"{path}:{number}: a pin is not given as PIN=SOURCE: {line}")
            maps.append(dict(pairs))
        table[function] = (first, maps[0], second, maps[1])
    return table


def check_rebuilds(arguments):
    cells, _ = kit_cells(arguments.liberty_dir)
    table = rebuild_table(arguments.table)
    faults = []
    for function, (first, first_map, second, second_map) in sorted(table.items()):
        old = cells.get(f"{function}xp33_ASAP7_75t_{arguments.flavor}")
        parts = [cells.get(f"{name}_ASAP7_75t_{arguments.flavor}") for name in (first, second)]
        if old is None or None in parts:
            faults.append(f"{function}: a cell is missing from the kit")
            continue
        old_inputs, old_outputs = truth_table(old)
        used = set()
        tables = []
        for part, pin_map, label in zip(parts, (first_map, second_map), ("first", "second")):
            inputs, outputs = truth_table(part)
            if set(pin_map) != set(inputs):
                faults.append(f"{function}: the {label} cell {part['name']} has inputs {list(inputs)}, the table wires {sorted(pin_map)}")
            sources = set(pin_map.values()) - {"mid"}
            if not sources <= set(old_inputs):
                faults.append(f"{function}: {sorted(sources - set(old_inputs))} are no inputs of {old['name']}")
            used |= sources
            tables.append((part, inputs, dict(outputs)))
        if used != set(old_inputs):
            faults.append(f"{function}: inputs {sorted(set(old_inputs) - used)} of {old['name']} are left open")
        if any(f.startswith(function + ":") for f in faults):
            continue
        expected = dict(old_outputs)["Y"]
        for index, bits in enumerate(itertools.product((0, 1), repeat=len(old_inputs))):
            values = dict(zip(old_inputs, bits))
            (_, first_inputs, first_out), (_, second_inputs, second_out) = tables
            mid = first_out["Y"][int("".join(str(values[first_map[pin]]) for pin in first_inputs), 2)]
            values["mid"] = mid
            result = second_out["Y"][int("".join(str(values[second_map[pin]]) for pin in second_inputs), 2)]
            if result != expected[index]:
                faults.append(f"{function}: differs from {old['name']} at {dict(zip(old_inputs, bits))}")
                break
        else:
            print(f"{function:8} {first} into {second} equals {old['name']} over {2 ** len(old_inputs)} input values")
    if len(table) != arguments.expect:
        faults.append(f"{len(table)} functions in {arguments.table}, expected {arguments.expect}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {len(table)} rebuilds")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("derive")
    command.add_argument("--platform-dir", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--cell-lef", action="append", required=True)
    command.add_argument("--scale", action="append", required=True, help="M1-M3=1.12")
    command.add_argument("--expect-weakest", type=int, required=True, help="xp33 cells per Vt flavor in the specification")
    command.add_argument("--expect-stronger", type=int, required=True, help="of which have a stronger drive")
    command.add_argument("--out", required=True)
    command.set_defaults(run=derive)

    command = commands.add_parser("rules")
    command.add_argument("--rules", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--scale", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=rules)

    command = commands.add_parser("spef")
    command.add_argument("--label", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--updated", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--scale", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=check_spef)

    command = commands.add_parser("rebuilds")
    command.add_argument("--table", required=True)
    command.add_argument("--liberty-dir", required=True)
    command.add_argument("--flavor", default="L")
    command.add_argument("--expect", type=int, default=18)
    command.set_defaults(run=check_rebuilds)

    command = commands.add_parser("report")
    command.add_argument("--timing", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--spef-checks", nargs="+", required=True)
    command.add_argument("--functions", required=True)
    command.add_argument("--banned", required=True)
    command.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST")
    command.add_argument("--signoff", action="append", default=[], help="LEVEL=report.json of a sign-off run")
    command.add_argument("--out", required=True)
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
