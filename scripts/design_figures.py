#!/usr/bin/env python3
"""Design figures of a placed or routed primula that the sign-off command does not judge."""

import argparse
import collections
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def count_cells(def_path, settings_path):
    sizes, classes = check_floorplan.read_lef_sizes()
    design = check_floorplan.read_def(def_path)
    dbu = design["dbu"]
    rows = design["rows"]
    row_height = float(check_floorplan.read_settings(settings_path)["row_height"][0])
    core_area = ((max(r[2] for r in rows) - min(r[0] for r in rows)) / dbu) * \
        ((max(r[3] for r in rows) - min(r[1] for r in rows)) / dbu + row_height)

    counts, areas = collections.Counter(), collections.Counter()
    occupied = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master, "").startswith("BLOCK"):
            counts["macro"] += 1
            occupied += area
            continue
        if master.startswith("FILLER"):
            continue
        occupied += area
        if PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        flavour = FLAVOURS[found.group(1)] if found else "other"
        counts[flavour] += 1
        areas[flavour] += area
    return counts, areas, occupied, core_area, unknown


def figures(def_path, netlist_path, settings_path):
    misses = []

    print("== floorplan check")
    misses += check_floorplan.check(def_path, netlist_path, settings_path)

    print("== cells by threshold flavour")
    counts, areas, occupied, core_area, unknown = count_cells(def_path, settings_path)
    cells = sum(counts[f] for f in list(FLAVOURS.values()) + ["other"])
    for flavour in list(FLAVOURS.values()) + ["other"]:
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print("%-12s %7d cells  %5.1f%%  %9.1f um2" % (flavour, counts[flavour], share, areas[flavour]))
    print("%-12s %7d cells" % ("taps, decap", counts["physical"]))
    print("%-12s %7d" % ("macros", counts["macro"]))

    if unknown:
        print("figures      MISS masters without a LEF size: %s" % " ".join(sorted(unknown)[:5]))
        misses.append("masters")
    if cells == 0:
        print("figures      MISS no standard cell in %s" % def_path)
        misses.append("cells")
        return misses

    slvt_pct = 100.0 * counts["SLVT"] / cells
    good = slvt_pct <= SLVT_LIMIT_PCT and counts["other"] == 0
    print("%-12s %-4s %.2f%% of %d cells, limit %.0f%%" % ("slvt share", "ok" if good else "MISS", slvt_pct, cells, SLVT_LIMIT_PCT))
    if not good:
        misses.append("slvt")

    placed_pct = 100.0 * occupied / core_area
    print("%-12s %-4s %.2f%% (cells, taps and macros over a core of %.1f um2)" % ("placed util", "ok", placed_pct, core_area))

    print("FIGURE slvt_share_pct %.2f" % slvt_pct)
    print("FIGURE placed_utilization_pct %.2f" % placed_pct)
    print("FIGURE cells %d" % cells)
    return misses


# Bad inputs for the self-test: each is a copy of the DEF with one target missed.
def flood_slvt(text):
    # Turning every RVT and LVT inverter and AO32 into SLVT takes the share far past the limit.
    return re.subn(r"(\s(?:INVx1|AO32x1|OA332x1)_ASAP7_75t_)(?:R|L)(\s)", r"\1SL\2", text)


def cell_in_keepout(text):
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    x = die[0] + int(0.36 * (die[2] - die[0]))
    y = die[1] + int(0.46 * (die[3] - die[1]))
    return re.subn(r"(-\s+\S+\s+INVx1_ASAP7_75t_\w+\s+\+\s+PLACED\s*\()\s*-?\d+\s+-?\d+", r"\g<1> %d %d" % (x, y), text, count=1)


BAD_INPUTS = {"slvt_flood": (flood_slvt, "slvt"), "cell_in_keepout": (cell_in_keepout, "keep-out")}


def selftest(args):
    text = open(args.def_path).read()
    caught = 0
    for name, (change, expected) in BAD_INPUTS.items():
        bad_text, count = change(text)
        if count == 0:
            print("== case %s changed nothing" % name)
            continue
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "bad.def")
            open(bad, "w").write(bad_text)
            print("== case %s (%d changes)" % (name, count))
            misses = figures(bad, args.netlist, args.settings)
        good = expected in misses
        print("== case %s: %s" % (name, "caught" if good else "NOT caught"))
        caught += good
    return caught == len(BAD_INPUTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the scan-inserted netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        good = selftest(args)
        print("design figures self-test: %s" % ("PASS" if good else "FAIL"))
        sys.exit(0 if good else 1)

    misses = figures(args.def_path, args.netlist, args.settings)
    print("design figures: %s" % ("PASS" if not misses else "FAIL (" + ", ".join(sorted(set(misses))) + ")"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
