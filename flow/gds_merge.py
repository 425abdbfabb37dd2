#!/usr/bin/env python3
# ==============================================================
# gds_merge.py   Routed DEF and cell layouts into one GDS
# ==============================================================
"""Usage: gds_merge.py TECH.lyt DESIGN.def OUT.gds TOP LEF... -- GDS...

Reads the DEF with the platform's layer map, takes every standard
cell from the kit's GDS files as an instance, and leaves cells that
have no layout (the SRAMs) as their LEF pins. Exits 1 when a
standard cell has no layout.
"""
import sys

import klayout.db as db

# Masters without a drawn layout in the kit
ABSTRACT_ONLY = ("fakeram",)


def main():
    if "--" not in sys.argv or len(sys.argv) < 7:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    tech_file, def_file, out_file, top_name = sys.argv[1:5]
    lef_files, gds_files = sys.argv[5:split], sys.argv[split + 1:]

    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.macro_layout_files = gds_files
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: {def_file} holds no cell {top_name}")

    # Standard cells must come from the kit's GDS; only the SRAMs
    # may stay as their LEF abstracts.
    kit = db.Layout()
    for name in gds_files:
        kit.read(name)
    drawn = {cell.name for cell in kit.each_cell()}
    used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted(name for name in used
                     if "_ASAP7_75t_" in name and name not in drawn and not name.startswith(ABSTRACT_ONLY))

    # Block pins are metal too: copy each pin shape of the top cell
    # from the pin datatype to the drawn one.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn_layer = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn_layer).insert(shape)
            copied += 1

    layout.write(out_file)
    print(f"gds_merge: {len(list(top.each_inst()))} instances, {copied} pin shapes copied, "
          f"{len(missing)} cells without layout")
    if missing:
        print("gds_merge: no layout for " + ", ".join(missing[:20]))
        sys.exit(1)


if __name__ == "__main__":
    main()
