#!/usr/bin/env python3
"""Stream a routed DEF of primula to GDS with the kit's cell layouts (KLayout)."""

import argparse
import os
import re
import sys

import klayout.db as db


def settings(path):
    """Values of the plain 'set name value' lines of the flow's settings."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    values = settings(args.settings)
    lef_names = re.findall(r"(\w+\.lef)", values["tech_lef"] + " " + open(args.settings).read())
    lef_files = []
    for name in lef_names:
        path = os.path.join(lef_dir, name)
        if path not in lef_files and os.path.exists(path):
            lef_files.append(path)
    gds_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in ("L", "R", "SL")]

    # The layer map and reader options come from the kit's technology file. LEF paths are given
    # in full, because the file's own are relative to a flow folder that isn't ours.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells take their drawn layout. The SRAM views have none, so those cells stay empty and are
    # black boxes for the decks.
    masters = set()
    for path in lef_files:
        masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear_shapes()
            cell.clear_insts()
    for path in gds_files:
        layout.read(path)

    drawn = set()
    for path in gds_files:
        cells = db.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell())
    missing = []
    empty = []
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in drawn or name not in masters:
            continue
        if re.match(r"fake(ram|regfile)_", name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        print("cells without a layout: %s" % " ".join(sorted(missing)))
        return 1
    print("empty macro cells: %s" % " ".join(sorted(empty)))

    # Only the top and the cells it places are written.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)
    print("wrote %s: %d cells" % (args.out, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
