#!/usr/bin/env python3
"""Map of sign-off's static IR drop on each supply net of primula, drawn by KLayout."""

import argparse
import os
import tomllib
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_areas import Floorplan, kit_lefs  # noqa: E402
from signoff_reports import read_ir  # noqa: E402

# Light to dark up to the limit, and magenta above it.
COLOURS = [0xfff5c0, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x8c2d04, 0xe7298a]
BIN_UM = 1.0
OUTLINES = 300
TEXT = 301
WORST = 302


def add_text(shapes, text, x, y, size, halign=db.HAlign.HAlignCenter):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.font = 3
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def draw_rail(layout, top, plan, rail, offset, limit_mv):
    """Bins of one rail's drop, coloured by step, with the floorplan over them."""
    die = plan.die
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    grid = numpy.full((rows, columns), -1.0)
    x_bins = numpy.clip(((rail["x"] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    y_bins = numpy.clip(((rail["y"] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (y_bins, x_bins), rail["drop_mv"])

    step = limit_mv / (len(COLOURS) - 1)
    levels = numpy.where(grid < 0, -1, numpy.minimum((grid / step).astype(int), len(COLOURS) - 1))
    dbu = layout.dbu
    for level in range(len(COLOURS)):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(levels == level)):
            box = db.DBox(die[0] + column * BIN_UM, offset + die[1] + row * BIN_UM,
                          die[0] + (column + 1) * BIN_UM, offset + die[1] + (row + 1) * BIN_UM)
            region.insert(box.to_itype(dbu))
        top.shapes(layout.layer(100 + level, 0)).insert(region.merged())

    outlines = top.shapes(layout.layer(OUTLINES, 0))
    text = top.shapes(layout.layer(TEXT, 0))
    outlines.insert(db.DBox(die[0], die[1] + offset, die[2], die[3] + offset))
    for name, kind, index, box in plan.macros:
        outlines.insert(db.DBox(box[0], box[1] + offset, box[2], box[3] + offset))
    keepout = plan.keepout
    outlines.insert(db.DBox(keepout[0], keepout[1] + offset, keepout[2], keepout[3] + offset))
    for bank, box in plan.tiles.items():
        add_text(text, "B%d" % bank, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + offset, 8)
    for pair, box in plan.pairs.items():
        add_text(text, "C%d" % pair, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + offset, 6)

    # worst point, ringed
    worst = int(numpy.argmax(rail["drop_mv"]))
    x, y = rail["x"][worst], rail["y"][worst] + offset
    ring = db.DPolygon.ellipse(db.DBox(x - 4, y - 4, x + 4, y + 4), 32)
    top.shapes(layout.layer(WORST, 0)).insert(ring)
    title = "%s: worst %.1f mV (%.2f%% of %.2f V) at (%.0f, %.0f) um" % (
        rail["net"], rail["worst_mv"], rail["worst_pct"], rail["supply_v"], rail["x"][worst], rail["y"][worst])
    add_text(text, title, die[0], die[3] + offset + 7, 7, db.HAlign.HAlignLeft)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/primula.limits.toml")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    plan = Floorplan(args.def_path, kit_lefs(args.settings)[2])
    rails = read_ir(args.ir)
    limit_pct = tomllib.loads(open(args.limits).read())["limits"]["ir_drop_pct"]
    supply_v = max(rail["supply_v"] for rail in rails)
    limit_mv = limit_pct / 100 * supply_v * 1000

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop")
    die = plan.die
    pitch = die[3] - die[1] + 20
    for number, rail in enumerate(rails):
        draw_rail(layout, top, plan, rail, -number * pitch, limit_mv)

    # key at the right, one box per step
    text = top.shapes(layout.layer(TEXT, 0))
    step = limit_mv / (len(COLOURS) - 1)
    key_x = die[2] + 12
    for level in range(len(COLOURS)):
        y = die[3] - 12 - level * 12
        top.shapes(layout.layer(100 + level, 0)).insert(db.DBox(key_x, y - 4, key_x + 10, y + 4))
        if level < len(COLOURS) - 1:
            label = "%.1f to %.1f mV" % (level * step, (level + 1) * step)
        else:
            label = "over %.1f mV" % limit_mv
        add_text(text, label, key_x + 14, y, 6, db.HAlign.HAlignLeft)
    add_text(text, "IR drop of run %s" % args.run, key_x, die[3] + 7, 7, db.HAlign.HAlignLeft)
    add_text(text, "limit %.0f%%" % limit_pct, key_x, die[3] - 12 - len(COLOURS) * 12, 6, db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for level, colour in enumerate(COLOURS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (100 + level)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for layer, colour, width in ((OUTLINES, 0x404040, 1), (WORST, 0x0000ff, 2), (TEXT, 0x000000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % layer
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die[0] - 6, die[1] - (len(rails) - 1) * pitch - 6, die[2] + 110, die[3] + 14)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print("IR drop picture: %s, %d x %d pixels, run %s" % (args.out, args.width, height, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
