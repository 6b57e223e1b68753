#!/usr/bin/env python3
"""Floorplan picture of a routed or placed primula, drawn by KLayout from its DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_areas import Floorplan, kit_lefs  # noqa: E402

SUPPLY_DATATYPE = 5
DIE = (200, 0)
CELLS = (201, 0)
FENCES = (202, 0)
UNIT_FENCES = (207, 0)
BANK_MACROS = (203, 0)
COPY_MACROS = (204, 0)
KEEPOUT = (205, 0)
TEXT = (206, 0)


def read_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_lef_pins = False
    config.produce_pins = True
    # Supply wires get a datatype of their own, which is never drawn.
    config.special_routing_datatype = SUPPLY_DATATYPE
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def add_text(shapes, text, x, y, size):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.font = 3
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def add_style(view, layer, fill, frame, dither, width):
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--run", required=True, help="name of the run, printed under the die")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--placed", action="store_true", help="the DEF is placed, not routed, so it has no wires")
    args = parser.parse_args()

    tech_lefs, cell_lefs, macro_lefs = kit_lefs(args.settings)
    plan = Floorplan(args.def_path, macro_lefs, cell_lefs)
    layout = read_layout(args.def_path, tech_lefs + cell_lefs + macro_lefs)
    top = layout.top_cell()

    # signal wires and block pins as the reader named them
    wires = []
    pins = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.fullmatch(r"M[1-7]", info.name) and info.datatype != SUPPLY_DATATYPE:
            wires.append((info.layer, info.datatype))
        elif re.fullmatch(r"M[1-7]\.PIN", info.name):
            pins.append((info.layer, info.datatype))
    if not wires and not args.placed:
        raise SystemExit("layout picture: no signal wires read from %s" % args.def_path)

    # placed cells without fill and taps, macros, fences and the keep-out
    die = plan.die
    top.shapes(layout.layer(*DIE)).insert(db.DBox(*die))
    cells = top.shapes(layout.layer(*CELLS))
    for box in plan.cells:
        cells.insert(db.DBox(*box))
    for name, kind, index, box in plan.macros:
        top.shapes(layout.layer(*(BANK_MACROS if kind == "bank" else COPY_MACROS))).insert(db.DBox(*box))
    fences = top.shapes(layout.layer(*FENCES))
    for boxes in plan.fences.values():
        fence = db.Region()
        for box in boxes:
            fence.insert(db.DBox(*box).to_itype(layout.dbu))
        fences.insert(fence.merged())
    unit_fences = top.shapes(layout.layer(*UNIT_FENCES))
    for boxes in plan.unit_fences.values():
        for box in boxes:
            unit_fences.insert(db.DBox(*box))
    top.shapes(layout.layer(*KEEPOUT)).insert(db.DBox(*plan.keepout))

    # B for a bank tile, C for a copy-buffer pair
    text = top.shapes(layout.layer(*TEXT))
    for bank, box in plan.tiles.items():
        add_text(text, "B%d" % bank, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 9)
    for pair, box in plan.pairs.items():
        add_text(text, "C%d" % pair, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 7)
    keepout = plan.keepout
    add_text(text, "keep-out", (keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2, 4)
    add_text(text, "run %s" % args.run, die[2] - 18, die[1] - 6, 6)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Layers later in the list are drawn over earlier ones.
    add_style(view, DIE, 0xffffff, 0x000000, 0, 1)
    for layer in wires:
        add_style(view, layer, 0xe4e4e4, 0xe4e4e4, 0, 0)
    add_style(view, CELLS, 0xa8a8a8, 0xa8a8a8, 0, 0)
    for layer in pins:
        add_style(view, layer, 0x7f3f00, 0x7f3f00, 0, 1)
    add_style(view, FENCES, 0x38761d, 0x38761d, 1, 2)
    add_style(view, UNIT_FENCES, 0x7030a0, 0x7030a0, 0, 2)
    add_style(view, BANK_MACROS, 0x9fc5e8, 0x1f4e79, 0, 1)
    add_style(view, COPY_MACROS, 0xf9cb9c, 0x7f4f1f, 0, 1)
    add_style(view, KEEPOUT, 0xffffff, 0xc00000, 0, 2)
    add_style(view, TEXT, 0x000000, 0x000000, 0, 1)

    margin = 8.0
    area = db.DBox(die[0] - margin, die[1] - margin - 6, die[2] + margin, die[3] + margin)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print("layout picture: %s, %d x %d pixels, run %s" % (args.out, args.width, height, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
