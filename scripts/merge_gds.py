import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def lefdef_settings(technology):
    """The DEF layer map and database unit of a KLayout technology file."""
    lefdef = tree.parse(technology).getroot().find("reader-options/lefdef")
    text = lefdef.findtext("layer-map") if lefdef is not None else None
    unit = lefdef.findtext("dbu") if lefdef is not None else None
    if not text or not unit:
        sys.exit(f"merge_gds: {technology} has no LEF/DEF layer map or database unit")
    entries = re.findall(r"'([^']+)'", text)
    return db.LayerMap.from_string("\n".join(entries)), float(unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF
    # Every LEF is named by its full path. KLayout would otherwise look for
    # the technology's LEF files beside the DEF, and a DEF from another
    # folder then streams without its vias, with a warning only.
    # The DEF is read at the cells' database unit, since a later read of
    # the cell GDS changes the unit without scaling what is there.
    layer_map, unit = lefdef_settings(arguments.technology)
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.dbu = unit
    config.create_other_layers = False
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = unit
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: {arguments.def_file} has no cell {arguments.top}")

    # CELLS
    # The LEF views of the cells are emptied and filled again from the
    # kit's GDS. Vias that the DEF reader made keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)
        if abs(layout.dbu - unit) > 1e-12:
            sys.exit(f"merge_gds: {gds} has a database unit of {layout.dbu} um, not {unit} um")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} stays empty, as allowed")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults, no GDS written")

    # No time stamps, so that the same DEF gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(arguments.out, save)
    print(f"merge_gds: wrote {arguments.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
