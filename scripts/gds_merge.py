#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts in place of the LEF abstracts."""
import argparse
import re
import sys

import klayout.db as db

# the kit's layer numbers, and the datatypes that the kit gives pins and labels
METALS = {"M1": 19, "M2": 20} | {f"M{level}": 10 * level for level in range(3, 10)}
CUTS = {"V0": 18, "V1": 21} | {f"V{level}": 10 * level + 5 for level in range(2, 10)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def layer_map():
    entries = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
    for name, number in METALS.items():
        entries += [f"{name} : {number}/0", f"{name}.PIN : {number}/{PIN_DATATYPE}", f"{name}.LABEL : {number}/{LABEL_DATATYPE}"]
    entries += [f"{name} : {number}/0" for name, number in CUTS.items()]
    return db.LayerMap.from_string("\n".join(entries))


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.00025
    config.layer_map = layer_map()
    config.read_all_layers = False
    # the LEF files are named in full, so the DEF's own folder does not matter
    config.lef_files = lefs
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.pins_suffix = ".PIN"
    config.pins_datatype = PIN_DATATYPE
    config.labels_suffix = ".LABEL"
    config.labels_datatype = LABEL_DATATYPE
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.special_routing_suffix = ""
    config.special_routing_datatype = 0
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 0
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef)
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds_merge: the DEF holds no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # The reader draws each master from its LEF; those cells are emptied and take the kit's layout instead.
    # Via cells stay, since they hold the DEF's own vias.
    masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for cell in masters:
        cell.clear()
    for path in arguments.gds:
        print(f"gds_merge: reading {path}")
        layout.read(path)

    # only the tree below the design is written
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"gds_merge: {name} has no layout" + ("" if name in missing else ", which is allowed"))
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout")

    # no time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"gds_merge: wrote {arguments.output} with {len(list(top.each_inst()))} instances")


main()
