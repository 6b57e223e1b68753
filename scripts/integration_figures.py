#!/usr/bin/env python3
"""Writes doc/integration_figures.rst, the layout figures that the integration notes include."""

import argparse
import hashlib
import json
import re
import sys
import textwrap
from collections import OrderedDict

SCAN_SHIFT_MHZ = 100.0
SUPPLY_VOLTS = 0.7
IR_LIMIT_PCT = 3.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Interfaces in the order of the interface specification, each with its ports.
BUSES = [
    ("descriptor", "match-action stage", ["desc_valid", "desc_ready", "desc_data"]),
    ("verdict", "match-action stage", ["verdict_valid", "verdict_data"]),
    ("packet request", "packet buffer", ["pb_req_valid", "pb_req_ready", "pb_req_data"]),
    ("packet data", "packet buffer", ["pb_rd_tvalid", "pb_rd_tready", "pb_rd_tlast", "pb_rd_tdata", "pb_rd_tid"]),
    ("mirror", "egress scheduler", ["mir_tvalid", "mir_tready", "mir_tlast", "mir_tdata", "mir_tkeep", "mir_tdest"]),
    ("records", "host DMA", ["rec_tvalid", "rec_tready", "rec_tdata"]),
    ("clock", "chip clock tree", ["clk"]),
    ("reset", "chip reset", ["rst_n"]),
    ("scan", "tester", ["scan_en", "scan_in", "scan_out"]),
]


def fail(message):
    print(f"integration figures: FAIL, {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"no {what} ({error})")


def read_settings(path):
    values = {}
    for line in read_text(path, "flow settings").splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}").split()
    return values


def setting(settings, name, count=None):
    if name not in settings:
        fail(f"flow settings have no {name}")
    values = settings[name]
    if count is not None and len(values) != count:
        fail(f"flow setting {name} has {len(values)} values, not {count}")
    return values


def read_lef(path):
    macro = {"pins": OrderedDict(), "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read_text(path, "LEF abstract").splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section is None:
            if keyword == "MACRO":
                section = "macro"
            continue
        if keyword == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and section == "macro":
            continue
        elif keyword == "PIN" and section == "macro":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            box = tuple(float(value) for value in words[1:5])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END" and section == "port":
            section = "pin"
        elif keyword == "END" and section == "pin":
            section = "macro"
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        elif keyword == "END" and section == "obs":
            section = "macro"
        elif keyword == "END" and section == "macro":
            section = "done"
        elif section == "done":
            continue
        else:
            fail(f"{path}:{number}: line not understood in {section}: {line.strip()}")
    if "size" not in macro or not macro["pins"]:
        fail(f"{path} has no macro size or no pins")
    return macro


def pin_place(pin, size):
    """Edge, position along the edge and layer of a signal pin."""
    width, height = size
    if not pin["shapes"]:
        fail(f"pin {pin['name']} has no shape")
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    tolerance = 0.001
    if x1 <= tolerance:
        return "west", (y1 + y2) / 2, layer
    if x2 >= width - tolerance:
        return "east", (y1 + y2) / 2, layer
    if y1 <= tolerance:
        return "south", (x1 + x2) / 2, layer
    if y2 >= height - tolerance:
        return "north", (x1 + x2) / 2, layer
    fail(f"pin {pin['name']} lies on no edge of the block")


def port_of(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bit_runs(bits):
    """Bit indices in edge order, written as runs of consecutive indices."""
    runs = []
    for bit in bits:
        if runs:
            first, last, step = runs[-1]
            if abs(bit - last) == 1 and step in (0, bit - last):
                runs[-1] = (first, bit, bit - last)
                continue
        runs.append((bit, bit, 0))
    return ", ".join(f"{first}" if first == last else f"{first} to {last}" for first, last, _ in runs)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def covered_share(boxes, area):
    """Share of an area that a set of boxes covers, by coordinate compression."""
    ax1, ay1, ax2, ay2 = area
    clipped = [(max(x1, ax1), max(y1, ay1), min(x2, ax2), min(y2, ay2)) for x1, y1, x2, y2 in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    if not clipped:
        return 0.0
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    ys = sorted({y for box in clipped for y in (box[1], box[3])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(x1 <= left and x2 >= right and y1 <= bottom and y2 >= top for x1, y1, x2, y2 in clipped):
                covered += (right - left) * (top - bottom)
    return covered / ((ax2 - ax1) * (ay2 - ay1))


def read_clock(path):
    scenes = {}
    scene = None
    for number, line in enumerate(read_text(path, "clock report").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "scene":
            scene = scenes.setdefault(words[1], {"groups": []})
            continue
        if scene is None:
            fail(f"{path}:{number}: figure before any scene")
        text = line.strip()
        group = re.match(r"registers(?:, ungated| behind (\S+))\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)$",
                         text)
        if group:
            scene["groups"].append({"gate": group.group(1) or "ungated", "count": int(group.group(2)),
                                    "first": float(group.group(3)), "mean": float(group.group(4)),
                                    "last": float(group.group(5))})
            continue
        found = re.match(r"insertion delay\s+first\s+(\S+)\s+last\s+(\S+)\s+skew\s+(\S+)$", text)
        if found:
            scene["first"], scene["last"], scene["skew"] = (float(value) for value in found.groups())
            continue
        found = re.match(r"macros\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)\s+offset from registers\s+(\S+)$",
                         text)
        if found:
            scene["macros"] = {"count": int(found.group(1)), "mean": float(found.group(3)),
                               "offset": float(found.group(5))}
            continue
        found = re.match(r"gates\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)\s+offset from registers\s+(\S+)$",
                         text)
        if found:
            scene["gates"] = {"count": int(found.group(1)), "mean": float(found.group(3))}
            continue
        found = re.match(r"worst clock slew\s+(\S+)\s+at\s+(\S+)$", text)
        if found:
            scene["slew"] = (float(found.group(1)), found.group(2))
            continue
        fail(f"{path}:{number}: line not understood: {text}")
    for name in ("func_ss", "func_ff"):
        if name not in scenes:
            fail(f"{path} has no scene {name}")
        for key in ("first", "last", "skew", "macros", "slew"):
            if key not in scenes[name]:
                fail(f"{path}, scene {name}, has no {key} figure")
        if not scenes[name]["groups"]:
            fail(f"{path}, scene {name}, has no register group")
    return scenes


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "scan chain list").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        chains[int(words[0])] = chains.get(int(words[0]), 0) + 1
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_signoff(path, def_path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"no readable sign-off report ({error})")
    inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.def")}
    if len(inputs) != 1:
        fail(f"the sign-off report {path} names {len(inputs)} final.def inputs, not one")
    digest = hashlib.sha256()
    with open(def_path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != next(iter(inputs.values())):
        fail(f"the sign-off report {path} judged another layout than {def_path}")
    figures = report.get("figures", {})
    items = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            items[item["name"]] = item
    drops = {}
    for rail in ("VDD", "VSS"):
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"the sign-off report has no IR drop of {rail}")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not found:
            fail(f"the sign-off report's IR drop of {rail} is not understood: {item['text']}")
        drops[rail] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "mv": float(found.group(3)),
                       "at": found.group(4), "x": float(found.group(5)), "y": float(found.group(6)),
                       "status": item["status"]}
    needed = ["setup_slack_func_SS_ns", "setup_slack_func_FF_ns", "hold_slack_func_SS_ns", "hold_slack_func_FF_ns",
              "hold_slack_scan_shift_SS_ns", "hold_slack_scan_shift_FF_ns", "clock_arrival_clk_func_SS_ns",
              "clock_arrival_clk_func_FF_ns", "port_skew_ns", "power_mw"]
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"the sign-off report has no figure {name}")
    return {"verdict": report.get("verdict", "unknown"), "figures": figures, "drops": drops}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that built the layout, as in runs/")
    parser.add_argument("--lef", required=True, help="LEF abstract of the routed block")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, which the sign-off report must have judged")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--clock", required=True, help="the finish stage's clock report")
    parser.add_argument("--chains", required=True, help="the scan stage's chain list")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = args.run.strip()
    if not run:
        fail("no run named; give the run that built the layout (RUN=NN)")

    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    clock = read_clock(args.clock)
    chains = read_chains(args.chains)
    signoff = read_signoff(args.signoff, args.def_path)
    width, height = lef["size"]

    text = [f".. Generated by make integration-figures (scripts/integration_figures.py) from run {run}.",
            "   Edit the script, not this file.", "",
            "Primula-MSU integration figures", "===============================", ""]
    text += textwrap.wrap(
        f"This document is generated by ``make integration-figures`` from the layout of run {run}: its LEF "
        "abstract, the finish stage's clock report, the scan stage's chain list and the sign-off report "
        "on the same final DEF. The Primula-MSU integration notes include its tables.", 100)
    text.append("")

    # outline and keep-out
    core_margin = float(setting(settings, "core_margin", 1)[0])
    origin = [float(value) for value in setting(settings, "keepout_origin", 2)]
    keepout_size = [float(value) for value in setting(settings, "keepout_size", 2)]
    keepout = (origin[0] * width, origin[1] * height, origin[0] * width + keepout_size[0],
               origin[1] * height + keepout_size[1])
    blocked = setting(settings, "keepout_layers")
    shares = [(layer, covered_share(lef["obstructions"].get(layer, []), keepout)) for layer in SIGNAL_LAYERS]
    text += [".. begin outline", ""]
    text += table(f"Outline and keep-out of run {run}", ["Item", "Figure"], [
        ["die (block outline)", f"{width:.2f} x {height:.2f} um, origin at the lower left"],
        ["core", f"{width - 2 * core_margin:.2f} x {height - 2 * core_margin:.2f} um, "
                 f"{core_margin:.2f} um inside the die"],
        ["keep-out", f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um"],
        ["routing blockages in it", " ".join(blocked)],
    ])
    text += [""]
    text += table(f"Share of the keep-out under the abstract's obstructions, run {run}",
                  ["Layer"] + [layer for layer, _ in shares], [["Covered"] + [f"{share:.0%}" for _, share in shares]])
    text += ["", ".. end outline", ""]

    # pins
    places = OrderedDict()
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = port_of(pin["name"])
        edge, along, layer = pin_place(pin, lef["size"])
        places.setdefault(base, []).append({"bit": bit, "edge": edge, "along": along, "layer": layer,
                                            "direction": pin["direction"], "shape": pin["shapes"][0][1]})
    listed = [port for _, _, ports in BUSES for port in ports]
    unlisted = [port for port in places if port not in listed]
    missing = [port for port in listed if port not in places]
    if unlisted or missing:
        fail(f"ports not in the interface list: {unlisted}; listed ports without a pin: {missing}")

    bus_rows = []
    port_rows = []
    shapes = {}
    for bus, neighbour, ports in BUSES:
        edges = set()
        layers = set()
        positions = []
        for port in ports:
            pins = places[port]
            port_edges = {pin["edge"] for pin in pins}
            if len(port_edges) != 1:
                fail(f"port {port} has pins on the {', '.join(sorted(port_edges))} edges")
            edge = port_edges.pop()
            edges.add(edge)
            port_layers = sorted({pin["layer"] for pin in pins}, key=SIGNAL_LAYERS.index)
            layers.update(port_layers)
            ordered = sorted(pins, key=lambda pin: pin["along"])
            positions += [pin["along"] for pin in pins]
            order = bit_runs([pin["bit"] for pin in ordered]) if pins[0]["bit"] is not None else ""
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(pins[0]["direction"], pins[0]["direction"].lower())
            port_rows.append([port, direction, len(pins), edge, " ".join(port_layers),
                              f"{ordered[0]['along']:.2f}", f"{ordered[-1]['along']:.2f}", order or "one pin"])
            for pin in pins:
                x1, y1, x2, y2 = pin["shape"]
                shapes.setdefault(pin["layer"], set()).add((round(x2 - x1, 3), round(y2 - y1, 3)))
        bus_rows.append([bus, neighbour, ", ".join(sorted(edges)), " ".join(sorted(layers, key=SIGNAL_LAYERS.index)),
                         f"{min(positions):.2f} to {max(positions):.2f}",
                         sum(len(places[port]) for port in ports)])
    text += [".. begin buses", ""]
    text += table(f"Where each bus leaves the block in run {run}",
                  ["Bus", "Neighbour", "Edge", "Layers", "Along the edge (um)", "Pins"], bus_rows)
    text += ["", ".. end buses", "", ".. begin pins", ""]
    text += table(f"Pins of run {run}, in order along their edge (south to north, west to east)",
                  ["Port", "Dir", "Pins", "Edge", "Layers", "First (um)", "Last (um)", "Bits in edge order"],
                  port_rows)
    shape_rows = [[layer, ", ".join(f"{w:.3f} x {h:.3f}" for w, h in sorted(sizes))]
                  for layer, sizes in sorted(shapes.items(), key=lambda item: SIGNAL_LAYERS.index(item[0]))]
    text += [""]
    text += table(f"Pin shapes of run {run} (width x height in um)", ["Layer", "Shape"], shape_rows)
    text += ["", ".. end pins", ""]

    # clock
    rows = []
    for label, key in (("SS", "func_ss"), ("FF", "func_ff")):
        scene = clock[key]
        registers = sum(group["count"] for group in scene["groups"])
        mean = sum(group["count"] * group["mean"] for group in scene["groups"]) / registers
        ungated = [group for group in scene["groups"] if group["gate"] == "ungated"]
        offsets = [group["mean"] - ungated[0]["mean"] for group in scene["groups"] if group["gate"] != "ungated"]
        rows.append([label, registers, f"{scene['first']:.1f}", f"{scene['last']:.1f}", f"{scene['skew']:.1f}",
                     f"{mean:.1f}", f"{min(offsets):+.1f} to {max(offsets):+.1f}",
                     f"{scene['macros']['mean']:.1f} ({scene['macros']['offset']:+.1f})"])
    clk = places["clk"][0]
    text += [".. begin clock", ""]
    text += table(f"Clock insertion delay from the clk pin, run {run} (ps)",
                  ["Corner", "Registers", "First", "Last", "Spread", "Mean", "Gated groups to ungated",
                   "SRAM clock pins (to mean)"], rows)
    text += [""]
    figures = signoff["figures"]
    text += table(f"Clock figures of the sign-off run on run {run}", ["Item", "Figure"], [
        ["clk pin", f"{clk['edge']} edge, {clk['layer']}, at x = {clk['along']:.2f} um"],
        ["mean register arrival, SS", f"{figures['clock_arrival_clk_func_SS_ns'] * 1000:.1f} ps"],
        ["mean register arrival, FF", f"{figures['clock_arrival_clk_func_FF_ns'] * 1000:.1f} ps"],
        ["worst port register from that mean", f"{figures['port_skew_ns'] * 1000:.1f} ps"],
    ])
    text += ["", ".. end clock", ""]

    # scan
    scan_pins = {}
    for port in ("scan_in", "scan_out"):
        for pin in places[port]:
            scan_pins[(port, pin["bit"])] = pin["along"]
    rows = []
    for chain in sorted(chains):
        if ("scan_in", chain) not in scan_pins or ("scan_out", chain) not in scan_pins:
            fail(f"chain {chain} has no scan_in or scan_out pin")
        rows.append([chain, chains[chain], f"{scan_pins[('scan_in', chain)]:.2f}",
                     f"{scan_pins[('scan_out', chain)]:.2f}"])
    longest = max(chains.values())
    text += [".. begin scan", ""]
    text += table(f"Scan chains of run {run}", ["Chain", "Flops", "scan_in at x (um)", "scan_out at x (um)"], rows)
    text += [""]
    text += textwrap.wrap(
        f"{len(chains)} chains hold {sum(chains.values()):,} flops, {min(chains.values()):,} to {longest:,} a "
        f"chain. At {SCAN_SHIFT_MHZ:.0f} MHz one load takes {longest:,} shift cycles, "
        f"{longest / SCAN_SHIFT_MHZ:.2f} us.", 100)
    text += ["", ".. end scan", ""]

    # power
    supply_rows = []
    for name in ("VDD", "VSS"):
        pin = lef["pins"].get(name)
        if pin is None or not pin["shapes"]:
            fail(f"the abstract has no {name} pin")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        lefts = [box[0] for box in boxes]
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        supply_rows.append([name, " ".join(layers), len(boxes), ", ".join(f"{w:.3f}" for w in widths),
                            ", ".join(f"{p:.2f}" for p in pitches),
                            f"{boxes[0][0]:.2f} to {boxes[-1][2]:.2f}",
                            f"{min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f}"])
    strap_rows = []
    rail_width = float(setting(settings, "rail_width", 1)[0])
    row_height = float(setting(settings, "row_height", 1)[0])
    strap_rows.append(["M1, M2", "rails on every row", f"{rail_width:.3f}", f"{2 * row_height:.2f}"])
    for name, layer, where in (("m5_strap", "M5", "over cells and SRAMs"),
                               ("register_file_m5_strap", "M5", "over the register files"),
                               ("m6_strap", "M6", "over cells and macros"),
                               ("m8_strap", "M8", "whole block"),
                               ("m9_strap", "M9", "whole block, supply pins")):
        strap_width, pitch, _ = (float(value) for value in setting(settings, name, 3))
        strap_rows.append([layer, where, f"{strap_width:.3f}", f"{pitch:.2f}"])
    text += [".. begin power", ""]
    text += table(f"Supply pins of run {run} (um)",
                  ["Net", "Layer", "Shapes", "Width", "Pitch", "x", "y"], supply_rows)
    text += [""]
    text += table("Grid of the block (um, pitch between straps of one net)",
                  ["Layer", "Where", "Width", "Pitch"], strap_rows)
    text += [""]
    power = figures["power_mw"]
    drop_rows = []
    for rail, drop in signoff["drops"].items():
        if drop["status"] != "pass":
            fail(f"the sign-off run failed the IR drop of {rail}")
        drop_rows.append([rail, f"{drop['pct']:.2f}% ({drop['mv']:.1f} mV)",
                          f"{drop['limit'] - drop['pct']:.2f}% "
                          f"({(drop['limit'] - drop['pct']) / 100 * SUPPLY_VOLTS * 1000:.1f} mV)",
                          f"{drop['at']} at ({drop['x']:.1f}, {drop['y']:.1f})"])
    text += table(f"Static IR drop of the sign-off run on run {run}, at {power:.0f} mW "
                  f"({power / SUPPLY_VOLTS:.0f} mA at {SUPPLY_VOLTS} V)",
                  ["Rail", "Block's drop", f"Left for the chip of {IR_LIMIT_PCT:.0f}%", "Worst node"], drop_rows)
    text += ["", ".. end power", ""]

    # timing
    text += [".. begin timing", ""]
    text += table(f"Worst slack of the sign-off run on run {run} (ps, extracted, 5% OCV)",
                  ["Check", "SS", "FF"], [
                      ["setup, functional", f"{figures['setup_slack_func_SS_ns'] * 1000:+.1f}",
                       f"{figures['setup_slack_func_FF_ns'] * 1000:+.1f}"],
                      ["hold, functional", f"{figures['hold_slack_func_SS_ns'] * 1000:+.1f}",
                       f"{figures['hold_slack_func_FF_ns'] * 1000:+.1f}"],
                      ["hold, scan shift", f"{figures['hold_slack_scan_shift_SS_ns'] * 1000:+.1f}",
                       f"{figures['hold_slack_scan_shift_FF_ns'] * 1000:+.1f}"],
                  ])
    text += ["", ".. end timing", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"integration figures: {args.out} from run {run}, {len(port_rows)} ports, {len(chains)} chains, "
          f"sign-off verdict {signoff['verdict']}")


if __name__ == "__main__":
    main()
