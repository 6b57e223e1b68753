#!/usr/bin/env python3
"""Read-back checks of the hand-off views of primula: LEF pins against the DEF, Liberty arcs against the block."""

import argparse
import re
import sys

# DEF orientations as transforms of a pin's shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


# LEF abstract

def read_lef(lines):
    """Units, size, pins {name: {direction, use, shapes}} and obstruction layers of the one macro."""
    lef = {"units": None, "size": None, "pins": {}, "obstructions": set(), "obstruction_rects": []}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            lef["units"] = int(float(words[2]))
        elif key == "SIZE" and section is None:
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and section is None:
            pin = {"direction": None, "use": None, "shapes": set()}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] in lef["pins"]:
            section = None
            pin = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            if section == "obs":
                lef["obstructions"].add(layer)
        elif key == "RECT" and section == "pin":
            values = [word for word in words[1:] if word != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ViewError("LEF line %d: a RECT needs four numbers: %s" % (number, line.strip()))
            x1, y1, x2, y2 = (float(value) for value in values)
            pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "RECT" and section == "obs":
            values = [word for word in words[1:] if word != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ViewError("LEF line %d: a RECT needs four numbers: %s" % (number, line.strip()))
            x1, y1, x2, y2 = (float(value) for value in values)
            lef["obstruction_rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("POLYGON", "VIA") and section == "pin":
            raise ViewError("LEF line %d: pin shapes other than RECT are not read: %s" % (number, line.strip()))
    if lef["units"] is None or lef["size"] is None:
        raise ViewError("LEF has no DATABASE MICRONS or no SIZE")
    return lef


# DEF pins

def read_def_pins(path):
    """Units, die area and pins {name: {direction, use, shapes}} of the PINS section, in database units."""
    units = None
    die = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ViewError("DEF: the die area is not a rectangle: %s" % line.strip())
                die = numbers
            elif line.startswith("PINS"):
                text.append(line)
                for line in stream:
                    text.append(line)
                    if line.startswith("END PINS"):
                        break
                break
    if units is None or die is None or not text or not text[-1].startswith("END PINS"):
        raise ViewError("DEF %s: no units, die area or complete PINS section" % path)

    declared = int(text[0].split()[1])
    pins = {}
    for statement in "".join(text[1:-1]).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError("DEF pin statement not understood: %s" % " ".join(words[:8]))
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": set()}
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                index += 2
                if keyword == "DIRECTION":
                    pin["direction"] = words[index]
                elif keyword == "USE":
                    pin["use"] = words[index]
                elif keyword == "PORT":
                    if shapes:
                        raise ViewError("DEF pin %s: shapes without a placement" % name)
                elif keyword == "LAYER":
                    layer = words[index]
                    index += 1
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    numbers = words[index:index + 8]
                    if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                        raise ViewError("DEF pin %s: layer shape not understood" % name)
                    shapes.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
                    index += 8
                elif keyword in ("POLYGON", "VIA"):
                    raise ViewError("DEF pin %s: %s shapes are not read" % (name, keyword))
                elif keyword in ("FIXED", "PLACED", "COVER"):
                    x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
                    if orientation not in ORIENTATIONS:
                        raise ViewError("DEF pin %s: unknown orientation %s" % (name, orientation))
                    ports.append((shapes, x, y, orientation))
                    shapes = []
                    index += 5
                continue
            index += 1
        if shapes or not ports:
            raise ViewError("DEF pin %s is not placed" % name)
        for port_shapes, x, y, orientation in ports:
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port_shapes:
                (u1, v1), (u2, v2) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].add((layer, x + min(u1, u2), y + min(v1, v2), x + max(u1, u2), y + max(v1, v2)))
        if name in pins:
            raise ViewError("DEF pin %s is listed twice" % name)
        pins[name] = pin
    if len(pins) != declared:
        raise ViewError("DEF declares %d pins and lists %d" % (declared, len(pins)))
    return units, die, pins


def routing_layers(settings):
    """M1 up to the top routing layer of the layout settings."""
    text = open(settings).read()
    match = re.search(r"^set max_routing_layer M(\d+)", text, re.M)
    if not match:
        raise ViewError("no max_routing_layer in %s" % settings)
    return ["M%d" % number for number in range(1, int(match.group(1)) + 1)]


def keepout(settings, size):
    """The keep-out box in microns and its blocked layers, from the layout settings."""
    text = open(settings).read()
    values = {}
    for name in ("keepout_origin", "keepout_size", "keepout_layers"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            raise ViewError("no %s in %s" % (name, settings))
        values[name] = match.group(1).split()
    origin = [float(value) for value in values["keepout_origin"]]
    extent = [float(value) for value in values["keepout_size"]]
    left, bottom = origin[0] * size[0], origin[1] * size[1]
    return (left, bottom, left + extent[0], bottom + extent[1]), values["keepout_layers"]


def compare_pins(lef, units, die, def_pins, layers, hole=None):
    faults = []
    if lef["units"] != units:
        return ["LEF has %d database units per micron and the DEF %d" % (lef["units"], units)]
    scale = units
    size = (round(lef["size"][0] * scale), round(lef["size"][1] * scale))
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append("LEF size %s differs from the DEF die %s" % (size, die))

    for name in sorted(set(def_pins) - set(lef["pins"])):
        faults.append("pin %s is in the DEF and not in the LEF" % name)
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        faults.append("pin %s is in the LEF and not in the DEF" % name)

    for name in sorted(set(def_pins) & set(lef["pins"])):
        ours, theirs = lef["pins"][name], def_pins[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                faults.append("pin %s: %s %s in the LEF, %s in the DEF" % (name, field, ours[field], theirs[field]))
        shapes = {(layer, round(x1 * scale) + die[0], round(y1 * scale) + die[1],
                   round(x2 * scale) + die[0], round(y2 * scale) + die[1])
                  for layer, x1, y1, x2, y2 in ours["shapes"]}
        for shape in sorted(theirs["shapes"] - shapes):
            faults.append("pin %s: DEF shape %s %d %d %d %d is not in the LEF" % ((name,) + shape))
        for shape in sorted(shapes - theirs["shapes"]):
            faults.append("pin %s: LEF shape %s %d %d %d %d is not in the DEF" % ((name,) + shape))

    for layer in layers:
        if layer not in lef["obstructions"]:
            faults.append("no obstruction on routing layer %s" % layer)

    # The chip places its monitor in the keep-out, so the abstract must leave it open there.
    if hole:
        (x1, y1, x2, y2), blocked = hole
        for layer, left, bottom, right, top in lef["obstruction_rects"]:
            if layer in blocked and left < x2 - 0.0005 and right > x1 + 0.0005 and bottom < y2 - 0.0005 and top > y1 + 0.0005:
                faults.append("keep-out: obstruction on %s over the keep-out (%.3f %.3f %.3f %.3f)" % (
                    layer, left, bottom, right, top))
    return faults


def pin_figures(lef, def_pins):
    signal = [name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name in def_pins if name not in signal]
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    by_layer = {}
    for name in signal:
        for shape in def_pins[name]["shapes"]:
            by_layer[shape[0]] = by_layer.get(shape[0], 0) + 1
    return ("%d signal pins (%s), %d supply pins (%s), %d shapes; obstructions on %s" % (
        len(signal), ", ".join("%s %d" % item for item in sorted(by_layer.items())),
        len(supply), " ".join(sorted(supply)), shapes, " ".join(sorted(lef["obstructions"]))))


# Bad copies of a good LEF, each with one fault that the check must name.
def lef_bad_copies(lines, lef):
    text = "".join(lines)
    copies = []

    def pin_block(name):
        match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
        if not match:
            raise ViewError("self-test: pin %s not found in the LEF" % name)
        return match

    signal_pins = sorted(name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    moved, relayered, dropped, renamed = signal_pins[0], signal_pins[len(signal_pins) // 3], \
        signal_pins[len(signal_pins) // 2], signal_pins[-1]

    # one pin moved by one database unit
    block = pin_block(moved)
    shifted = re.sub(r"RECT\s+(\S+)", lambda m: "RECT  %.3f" % (float(m.group(1)) + 0.001), block.group(0), count=1)
    copies.append(("pin moved", moved, text[:block.start()] + shifted + text[block.end():]))

    # one pin on another layer
    block = pin_block(relayered)
    layer = re.search(r"LAYER (\S+) ;", block.group(0)).group(1)
    other = "M3" if layer != "M3" else "M5"
    changed = block.group(0).replace("LAYER %s ;" % layer, "LAYER %s ;" % other)
    copies.append(("pin on another layer", relayered, text[:block.start()] + changed + text[block.end():]))

    # one pin left out
    block = pin_block(dropped)
    copies.append(("pin missing", dropped, text[:block.start()] + text[block.end():]))

    # one pin renamed
    block = pin_block(renamed)
    changed = block.group(0).replace(renamed, renamed + "_x")
    copies.append(("pin renamed", renamed, text[:block.start()] + changed + text[block.end():]))

    # a supply pin without its first strap
    block = pin_block("VDD")
    changed = re.sub(r"\n\s*RECT [^\n]*", "", block.group(0), count=1)
    copies.append(("supply strap missing", "VDD", text[:block.start()] + changed + text[block.end():]))

    # no obstruction on M3
    obstruction = re.search(r"^    LAYER M3 ;\n(?:\s+RECT [^\n]*\n)+", text[text.index("\n  OBS"):], re.M)
    if not obstruction:
        raise ViewError("self-test: no M3 obstruction in the LEF")
    start = text.index("\n  OBS") + obstruction.start()
    copies.append(("obstruction missing", "M3", text[:start] + text[start + len(obstruction.group(0)):]))

    # an obstruction on M2 over the keep-out, as the abstract writer leaves it
    start = text.index("\n  OBS") + len("\n  OBS")
    copies.append(("keep-out obstructed", "keep-out",
                   text[:start] + "\n    LAYER M2 ;\n      RECT  130.000 85.000 140.000 95.000 ;" + text[start:]))
    return copies


def check_pins(args):
    lines = open(args.lef).readlines()
    lef = read_lef(lines)
    units, die, def_pins = read_def_pins(args.def_file)
    layers = routing_layers(args.settings)
    hole = keepout(args.settings, lef["size"])

    if args.selftest:
        failed = 0
        for label, name, text in lef_bad_copies(lines, lef):
            faults = compare_pins(read_lef(text.splitlines(True)), units, die, def_pins, layers, hole)
            named = [fault for fault in faults if re.search(r"(^|\s)%s(:|\s|$)" % re.escape(name), fault)]
            if named:
                print("pins self-test: %-22s caught: %s" % (label, named[0]))
            else:
                print("pins self-test: %-22s MISSED (%s)" % (label, "; ".join(faults) or "no fault found"))
                failed += 1
        if failed:
            print("pins self-test: FAIL, %d bad copies passed" % failed)
            return 1
        print("pins self-test: PASS, every bad copy of the LEF failed")
        return 0

    faults = compare_pins(lef, units, die, def_pins, layers, hole)
    print("pins: %s" % pin_figures(lef, def_pins))
    for fault in faults[:40]:
        print("FAIL %s" % fault)
    if len(faults) > 40:
        print("FAIL ... and %d more" % (len(faults) - 40))
    if faults:
        print("pins: FAIL, %d faults (%s against %s)" % (len(faults), args.lef, args.def_file))
        return 1
    print("pins: PASS, names, directions, layers and shapes equal (%s against %s)" % (args.lef, args.def_file))
    return 0


# Liberty read-back

def write_wrapper(args):
    """A top with one primula instance, its ports declared as in the view netlist."""
    text = open(args.netlist).read()
    header = re.search(r"^module\s+primula\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ViewError("no module primula in %s" % args.netlist)
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].splitlines():
        line = line.strip()
        if re.match(r"(input|output|inout)\b", line):
            declarations.append(line)
        elif line:
            break
    if not ports or len(declarations) != len(ports):
        raise ViewError("%s: %d ports and %d declarations" % (args.netlist, len(ports), len(declarations)))
    with open(args.out, "w") as out:
        out.write("module primula_top (%s);\n" % ", ".join(ports))
        for declaration in declarations:
            out.write("  %s\n" % declaration)
        out.write("  primula u_block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in ports))
        out.write("endmodule\n")
    return 0


def read_arcs(path):
    arcs = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            raise ViewError("%s: line not understood: %s" % (path, line.strip()))
        arcs[tuple(words[:3])] = words[3]
    if not arcs:
        raise ViewError("%s holds no arcs" % path)
    return arcs


def compare_arcs(args):
    block = read_arcs(args.block)
    model = read_arcs(args.model)
    faults = 0
    worst = 0.0
    print("%-14s %-10s %-4s %10s %10s %8s" % ("port", "arc", "edge", "block ps", "view ps", "diff"))
    for key in list(block) + [key for key in model if key not in block]:
        ours, theirs = block.get(key, "missing"), model.get(key, "missing")
        try:
            difference = float(theirs) - float(ours)
        except ValueError:
            print("%-14s %-10s %-4s %10s %10s %8s FAIL" % (key + (ours, theirs, "-")))
            faults += 1
            continue
        worst = max(worst, abs(difference))
        verdict = "FAIL" if abs(difference) > args.tolerance else ""
        faults += verdict == "FAIL"
        print("%-14s %-10s %-4s %10s %10s %8.2f %s" % (key + (ours, theirs, difference, verdict)))
    if faults:
        print("liberty %s: FAIL, %d of %d arcs differ by more than %.1f ps or are missing" % (
            args.corner, faults, len(block), args.tolerance))
        return 1
    print("liberty %s: PASS, %d arcs within %.1f ps (largest difference %.2f ps)" % (
        args.corner, len(block), args.tolerance, worst))
    return 0


def shift_arcs(args):
    """A bad copy of a Liberty view whose timing tables of the named pins are shifted."""
    lines = open(args.lib).readlines()
    shifts = dict((name, float(value)) for name, value in (item.split(":") for item in args.shift))
    found = set()
    pin = None
    depth = 0
    pin_depth = None
    out = []
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and match.group(1) in shifts:
            pin = match.group(1)
            pin_depth = depth
            found.add(pin)
        if pin and ("values(" in line or line.lstrip().startswith('"')) and not re.search(r"index_\d", line):
            line = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                          lambda number: "%g" % (float(number.group(0)) + shifts[pin]), line)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        out.append(line)
    missing = set(shifts) - found
    if missing:
        raise ViewError("no pin %s in %s" % (" ".join(sorted(missing)), args.lib))
    open(args.out, "w").writelines(out)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="LEF pins against the DEF's")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--settings", default="flow/settings.tcl")
    pins.add_argument("--selftest", action="store_true", help="bad copies of the LEF must each fail")

    wrapper = commands.add_parser("wrapper", help="top module around the block, for the read-back")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)

    arcs = commands.add_parser("arcs", help="Liberty read-back figures against the block's")
    arcs.add_argument("--block", required=True)
    arcs.add_argument("--model", required=True)
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--tolerance", type=float, default=1.0, help="ps")

    shift = commands.add_parser("shift", help="copy of a Liberty view with some pins' tables shifted")
    shift.add_argument("--lib", required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("--shift", nargs="+", required=True, help="PIN:PS")

    args = parser.parse_args()
    command = {"pins": check_pins, "wrapper": write_wrapper, "arcs": compare_arcs, "shift": shift_arcs}[args.command]
    try:
        return command(args)
    except (OSError, ViewError, ValueError, IndexError) as error:
        print("%s: FAIL, %s" % (args.command, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
