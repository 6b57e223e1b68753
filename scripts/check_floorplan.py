#!/usr/bin/env python3
"""Holds a placed primula and the flow settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys
import tempfile

EDGE_OF_PORT = [
    ("clk", "south"), ("rst_n", "south"), ("scan_en", "south"), ("scan_in", "south"), ("scan_out", "south"),
    ("desc_", "west"), ("verdict_", "west"),
    ("pb_", "east"),
    ("mir_", "north"),
    ("rec_", "south"),
]
LAYERS_OF_EDGE = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
# The outline is frozen at 58%, and changes after the freeze may move the cell area by up to two
# points before the fences need to be sized again.
UTILIZATION_TOLERANCE = 2.0
FLUSH_TOLERANCE = 0.05


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}").split()
    return values


def read_lef_sizes():
    sizes, classes = {}, {}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "*.lef")):
        master = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "regions": {}, "groups": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
        }
    for statement in section("BLOCKAGES").split(";"):
        kind = re.match(r"\s*-\s+(LAYER\s+\S+|PLACEMENT)", statement)
        box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if kind and box:
            design["blockages"].append((kind.group(1).split()[-1], [int(v) for v in box.groups()]))
    for statement in section("REGIONS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if found:
            numbers = [int(v) for v in re.findall(r"-?\d+", found.group(2).split("+")[0])]
            design["regions"][found.group(1)] = [numbers[at:at + 4] for at in range(0, len(numbers) - 3, 4)]
    for statement in section("GROUPS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*?)(?:\+\s+REGION\s+(\S+))?\s*$", statement, re.S)
        if found:
            design["groups"][found.group(1)] = (found.group(3), [plain(name) for name in found.group(2).split()])
    for statement in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        design["nets"][plain(name)] = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    return design


def netlist_area(path, sizes):
    area, count = 0.0, 0
    for line in open(path):
        found = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            area += width * height
            count += 1
    return area, count


def cell_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, check, text, good):
        print("%-12s %-4s %s" % (check, "ok" if good else "MISS", text))
        if not good:
            self.misses.append(check)


def check(def_path, netlist_path, settings_path):
    report = Report()
    settings = read_settings(settings_path)
    sizes, classes = read_lef_sizes()
    design = read_def(def_path)
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (v / dbu for v in design["die"])
    die_width, die_height = die_right - die_left, die_top - die_bottom
    components = design["components"]

    # The bank count picks the frozen outline.
    macros = {name: c for name, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    bank_pattern = re.compile(r"g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)\.u_macro$")
    banks = sorted({int(bank_pattern.match(n).group(1)) for n in macros if bank_pattern.match(n)})

    # outline and utilization
    frozen = [float(v) for v in settings.get("die_size_%d" % len(banks), [])]
    report.figure("outline", "die %.3f x %.3f um, ratio %.4f, frozen for %d banks %s" % (
        die_width, die_height, die_width / die_height, len(banks),
        "%.2f x %.2f um" % tuple(frozen) if len(frozen) == 2 else "nowhere in the settings"),
        len(frozen) == 2 and abs(die_width - frozen[0]) < 0.001 and abs(die_height - frozen[1]) < 0.001)
    rows = design["rows"]
    row_height = float(settings["row_height"][0])
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area, cell_count = netlist_area(netlist_path, {m: s for m, s in sizes.items() if not classes.get(m, "").startswith("BLOCK")})
    target = 100.0 * float(settings["target_utilization"][0])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.figure("utilization", "%.2f%% (cells %.1f um2 in %d, macros %.1f um2, core %.1f um2), target %.0f%%"
                  % (utilization, cell_area, cell_count, macro_area, core_area, target),
                  cell_count > 0 and abs(utilization - target) <= UTILIZATION_TOLERANCE)

    # keep-out
    origin = [float(v) for v in settings["keepout_origin"]]
    size = [float(v) for v in settings["keepout_size"]]
    keepout = (die_left + origin[0] * die_width, die_bottom + origin[1] * die_height)
    keepout = keepout + (keepout[0] + size[0], keepout[1] + size[1])
    inside = [name for name, c in components.items() if c["location"] and overlaps(cell_box(c, sizes, dbu), keepout)]
    report.figure("keep-out", "%d cells in (%.2f %.2f %.2f %.2f)%s" % ((len(inside),) + keepout + (
        ", such as " + inside[0] if inside else "",)), not inside)
    for kind in ["PLACEMENT"] + settings["keepout_layers"]:
        covered = any(k == kind and b[0] / dbu <= keepout[0] + 0.001 and b[1] / dbu <= keepout[1] + 0.001
                      and b[2] / dbu >= keepout[2] - 0.001 and b[3] / dbu >= keepout[3] - 0.001
                      for k, b in design["blockages"])
        report.figure("keep-out", "%s blockage over the keep-out" % kind, covered)

    # pins
    wrong = []
    signal_pins = {n: p for n, p in design["pins"].items() if not p["supply"]}
    supply_pins = {n: p for n, p in design["pins"].items() if p["supply"]}
    for name, pin in sorted(supply_pins.items()):
        if pin["layer"] != settings["top_supply_layer"][0]:
            wrong.append("supply %s on %s" % (name, pin["layer"]))
    for name, pin in sorted(signal_pins.items()):
        if pin["location"] is None:
            wrong.append("%s unplaced" % name)
            continue
        x, y = (v / dbu for v in pin["location"])
        sides = {"west": abs(x - die_left), "east": abs(x - die_right), "south": abs(y - die_bottom), "north": abs(y - die_top)}
        side = min(sides, key=sides.get)
        expected = next((edge for prefix, edge in EDGE_OF_PORT if name == prefix or name.startswith(prefix)), None)
        if side != expected or pin["layer"] not in LAYERS_OF_EDGE[side] or sides[side] > 1.0:
            wrong.append("%s on %s %s, expected %s" % (name, side, pin["layer"], expected))
    report.figure("pins", "%d signal and %d supply pins, %d off their edge or layer%s" % (len(signal_pins), len(supply_pins),
                  len(wrong), " (" + "; ".join(wrong[:3]) + ")" if wrong else ""), not wrong and signal_pins and supply_pins)

    # macros
    bad = []
    copy_pattern = re.compile(r"u_copy_buffer\.g_ram\[(\d+)\]\.u_ram\.u_macro$")
    for name, macro in sorted(macros.items()):
        box = cell_box(macro, sizes, dbu)
        bank = bank_pattern.match(name)
        copy = copy_pattern.match(name)
        if bank:
            want = "FN" if bank.group(2) == "lo" else "N"
            south = int(bank.group(1)) < len(banks) // 2
            flush = abs(box[1] - core[1]) if south else abs(box[3] - core[3])
            if macro["orient"] != want or flush > FLUSH_TOLERANCE:
                bad.append("%s %s, %.3f um off the core edge" % (name, macro["orient"], flush))
        elif copy:
            want = "FN" if int(copy.group(1)) < 8 else "N"
            if macro["orient"] != want:
                bad.append("%s %s" % (name, macro["orient"]))
        else:
            bad.append("%s is no planned macro" % name)
    report.figure("macros", "%d macros (%d banks), %d misplaced%s" % (len(macros), len(banks), len(bad),
                  " (" + "; ".join(bad[:3]) + ")" if bad else ""), not bad and len(macros) == 2 * len(banks) + 16)

    # bus stations
    # At 16 banks every station stands in the fence of its quadrant, and the dispatch root in its own.
    station_pattern = re.compile(r"(?:u_dispatch|u_config_regs|u_verdict_merge|u_record_export)"
                                 r"(?:\.g_quadrant\[(\d+)\])?\.u_(cmd|time|return|record|verdict)_station\.")
    root_pattern = re.compile(r"u_dispatch\.(issue_|product_|random|occupancy|entered|in_flight)")
    expected = {}
    for name in components:
        station = station_pattern.match(name)
        if station:
            quadrant, kind = station.groups()
            if kind == "verdict":
                expected[name] = "verdict_station"
            else:
                expected[name] = "%sstation_q%s" % ("record_" if kind == "record" else "", quadrant)
        elif root_pattern.match(name):
            expected[name] = "dispatch_root"
    region_of = {}
    for region, members in design["groups"].values():
        for member in members:
            region_of[member] = region
    if len(banks) == 16:
        strays = []
        for name, region in sorted(expected.items()):
            boxes = design["regions"].get(region, [])
            box = cell_box(components[name], sizes, dbu) if components[name]["location"] else None
            held = region_of.get(name) == region and box and any(
                b[0] / dbu - 0.001 <= box[0] and b[1] / dbu - 0.001 <= box[1] and
                b[2] / dbu + 0.001 >= box[2] and b[3] / dbu + 0.001 >= box[3] for b in boxes)
            if not held:
                strays.append("%s outside %s" % (name, region))
        fenced = len({region for region in expected.values()})
        report.figure("stations", "%d cells of %d fences, %d outside their fence%s" % (
            len(expected), fenced, len(strays), " (" + "; ".join(strays[:3]) + ")" if strays else ""),
            expected and fenced == 2 * len(banks) // 4 + 2 and not strays)
    else:
        report.figure("stations", "%d station and dispatch-root cells, placed freely at %d banks" % (
            len(expected), len(banks)), True)

    # routing layers
    report.figure("layers", "signals %s-%s, supply up to %s" % (settings["min_routing_layer"][0],
                  settings["max_routing_layer"][0], settings["top_supply_layer"][0]),
                  settings["max_routing_layer"][0] == "M7" and settings["top_supply_layer"][0] == "M9")

    # scan chains
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}

    def reach(net):
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in scan_flops and pin == "SI":
                    found.append(inst)
                elif inst in components and re.match(r"(BUF|INV|HB|CKINV)", components[inst]["master"]) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        todo.append(out)
        return found, ports

    chain_count = int(settings["scan_chain_count"][0])
    lengths, covered, broken = [], set(), []
    for chain in range(chain_count):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length, ended = 0, False
        while net and length <= len(scan_flops):
            flops, ports = reach(net)
            if "scan_out[%d]" % chain in ports and not flops:
                ended = True
                break
            if len(flops) != 1:
                break
            covered.add(flops[0])
            length += 1
            net = net_of.get((flops[0], "QN"))
        lengths.append(length)
        if not ended:
            broken.append(chain)
    balanced = lengths and max(lengths) - min(lengths) <= max(1, max(lengths) // 100)
    report.figure("scan", "%d chains of %d to %d flops, %d of %d flops on chains, broken: %s" % (
        chain_count, min(lengths), max(lengths), len(covered), len(scan_flops), broken or "none"),
        chain_count == 16 and not broken and balanced and covered == scan_flops and scan_flops)

    return report.misses


def mutate(case, def_path, out_path):
    text = open(def_path).read()
    design = read_def(def_path)
    dbu = design["dbu"]
    if case == "cell_in_keepout":
        settings = read_settings(ARGS.settings)
        die = design["die"]
        x = int(die[0] + (float(settings["keepout_origin"][0]) * (die[2] - die[0])) + 10 * dbu)
        y = int(die[1] + (float(settings["keepout_origin"][1]) * (die[3] - die[1])) + 10 * dbu)
        text, count = re.subn(r"(-\s+\S+\s+(?:DFF|SDFH|NAND|NOR|INV|BUF)\S*\s+\+\s+PLACED\s*\()\s*-?\d+\s+-?\d+", r"\g<1> %d %d" % (x, y), text, count=1)
    elif case == "pin_on_wrong_edge":
        die = design["die"]
        text, count = re.subn(r"(-\s+desc_valid\s.*?\+\s+(?:PLACED|FIXED)\s*\()\s*-?\d+\s+-?\d+", r"\g<1> %d %d" % (die[2], die[3] // 2), text, count=1, flags=re.S)
    elif case == "macro_turned":
        text, count = re.subn(r"(-\s+g_bank\\\[0\\\]\.u_bank\.u_ram_lo\.u_macro\s+\S+\s+\+\s+\S+\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)FN", r"\g<1>N", text, count=1)
    elif case == "die_stretched":
        text, count = re.subn(r"(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 540), text, count=1)
    elif case == "station_moved":
        die = design["die"]
        text, count = re.subn(r"(-\s+\S+u_cmd_station\S*\s+\S+\s+\+\s+PLACED\s*\()\s*-?\d+\s+-?\d+",
                              r"\g<1> %d %d" % (die[2] // 2, die[3] // 2 + 40 * dbu), text, count=1)
    elif case == "scan_link_cut":
        text, count = re.subn(r"(\(\s*\S+\s+)SI(\s*\))", r"\g<1>SI_cut\g<2>", text, count=1)
    else:
        raise SystemExit("unknown case %s" % case)
    if count != 1:
        raise SystemExit("case %s changed nothing in %s" % (case, def_path))
    open(out_path, "w").write(text)


def selftest(cases_path):
    failures = 0
    for line in open(cases_path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        case, expected = line.split()
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "bad.def")
            mutate(case, ARGS.def_path, bad)
            print("== case %s, expecting a miss in %s" % (case, expected))
            misses = check(bad, ARGS.netlist, ARGS.settings)
        good = expected in misses
        print("== case %s: %s" % (case, "caught" if good else "NOT caught"))
        failures += not good
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--selftest")
    ARGS = parser.parse_args()
    if ARGS.selftest:
        sys.exit(1 if selftest(ARGS.selftest) else 0)
    misses = check(ARGS.def_path, ARGS.netlist, ARGS.settings)
    print("floorplan check: %s" % ("PASS" if not misses else "FAIL (" + ", ".join(sorted(set(misses))) + ")"))
    sys.exit(1 if misses else 0)
