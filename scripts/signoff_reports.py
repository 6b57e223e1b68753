#!/usr/bin/env python3
"""Excerpts of a sign-off run for reports/: worst paths, clock arrivals, power by group, IR drop."""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_areas import Floorplan, FloorplanError, kit_lefs  # noqa: E402

WORST_COUNT = 10
SLACK_TOLERANCE_NS = 0.0001


class ReportError(Exception):
    def __init__(self, kind, text):
        super().__init__("%s: %s" % (kind, text))
        self.kind = kind


def need(condition, kind, text):
    if not condition:
        raise ReportError(kind, text)


def number(text, kind, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(kind, "%s: %r is not a number" % (where, text))


def opened(path, kind):
    need(os.path.isfile(path), kind, "%s is missing" % path)
    return open(path, newline="")


# sign-off run

def signoff_run(signoff_dir, build_dir):
    """Sign-off's report, after checking that it judged the build folder's final.def."""
    report = json.load(opened(os.path.join(signoff_dir, "report.json"), "signoff"))
    need("figures" in report and "inputs" in report, "signoff", "report.json has no figures or inputs")
    keys = [key for key in report["inputs"] if key.endswith("final.def")]
    need(len(keys) == 1, "signoff", "report.json names %d final.def inputs" % len(keys))
    digest = hashlib.sha256()
    with opened(os.path.join(build_dir, "final.def"), "signoff") as stream:
        for block in iter(lambda: stream.buffer.read(1 << 24), b""):
            digest.update(block)
    need(digest.hexdigest() == report["inputs"][keys[0]], "signoff",
         "%s/final.def is not the layout that sign-off judged (sha256 %s, sign-off %s)"
         % (build_dir, digest.hexdigest()[:12], report["inputs"][keys[0]][:12]))
    return report, digest.hexdigest()


def figure(report, name):
    need(name in report["figures"], "signoff", "report.json has no figure %s" % name)
    return report["figures"][name]


def scenes(signoff_dir):
    found = sorted(glob.glob(os.path.join(signoff_dir, "timing", "*", "*", "sta.tsv")))
    need(found, "slack", "%s/timing holds no sta.tsv" % signoff_dir)
    return [(path.split(os.sep)[-3], path.split(os.sep)[-2]) for path in found]


# timing

def read_slacks(path):
    """Worst slack of every endpoint on each side, with its startpoint, from sign-off's slack list."""
    ends = {"max": {}, "min": {}}
    worst = {}
    with opened(path, "slack") as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, line_number)
            if fields[0] == "slack":
                need(len(fields) == 7 and fields[1] in ends, "slack", "%s: unreadable slack line" % where)
                value = number(fields[4], "slack", where)
                endpoint, startpoint = fields[5], fields[6]
                if endpoint not in ends[fields[1]] or value < ends[fields[1]][endpoint][0]:
                    ends[fields[1]][endpoint] = (value, startpoint)
            elif fields[0] == "worst":
                need(len(fields) == 3 and fields[1] in ends, "slack", "%s: unreadable worst line" % where)
                worst[fields[1]] = number(fields[2], "slack", where)
    for side, word in (("max", "setup"), ("min", "hold")):
        need(ends[side], "slack", "%s lists no %s endpoint" % (path, word))
        need(side in worst, "slack", "%s gives no worst %s slack" % (path, word))
        least = min(value for value, _ in ends[side].values())
        # Sign-off rounds its worst slack and its endpoint list apart (4e-6 ns on run 18).
        need(abs(least - worst[side]) < 1e-4, "slack",
             "%s: worst %s slack %.6f differs from its endpoints' %.6f" % (path, word, worst[side], least))
    return ends, worst


def worst_endpoints(ends, side):
    return sorted(ends[side].items(), key=lambda item: (item[1][0], item[0]))[:WORST_COUNT]


TIMED_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([v^])\s+)?(\S.*?)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((?:rise|fall) edge\)$")
CAPTURE_END = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "output external delay")


def parse_path(where, lines):
    """Slack and the clock arrivals at both ends of one full_clock_expanded path, in ns."""
    startpoint = None
    launch, capture = [], []
    section = launch
    arrivals = requireds = 0
    slack = None
    for line in lines:
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            startpoint = match.group(1)
            continue
        total = TOTAL_LINE.match(line)
        if total:
            if total.group(2) == "data arrival time":
                arrivals += 1
                section = capture if arrivals == 1 else None
            elif total.group(2) == "data required time":
                requireds += 1
                section = None
            else:
                slack = float(total.group(1))
            continue
        timed = TIMED_LINE.match(line)
        if timed and section is not None:
            section.append((float(timed.group(2)), timed.group(3), timed.group(4)))
    need(startpoint and slack is not None and launch and capture, "path",
         "%s: no startpoint, slack or clock path in the report" % where)

    def edge_time(entries, name):
        edges = [time for time, _, text in entries if CLOCK_EDGE.match(text)]
        need(edges, "path", "%s: the %s section has no clock edge" % (where, name))
        return edges[0]

    # The launch clock ends at the startpoint's clock pin, or for a port at the pin its budget
    # counts from, just before the external delay.
    texts = [text for _, _, text in launch]
    if "input external delay" in texts:
        before = launch[texts.index("input external delay") - 1]
    else:
        pins = [entry for entry in launch if entry[1] and entry[2].startswith(startpoint + "/")]
        need(pins, "path", "%s: no clock pin of startpoint %s" % (where, startpoint))
        before = pins[0]
    need(before[1] is not None, "path", "%s: the launch clock ends at no pin" % where)
    launch_ns = before[0] - edge_time(launch, "launch")

    texts = [text for _, _, text in capture]
    ends = [index for index, text in enumerate(texts) if text in CAPTURE_END]
    need(ends and ends[0] > 0 and capture[ends[0] - 1][1] is not None, "path",
         "%s: the capture clock ends at no pin" % where)
    capture_ns = capture[ends[0] - 1][0] - edge_time(capture, "capture")
    return slack, launch_ns, capture_ns


def read_paths(path):
    blocks = {}
    current = None
    with opened(path, "path") as stream:
        for line in stream:
            if line.startswith("ENDPOINT "):
                words = line.split()
                need(len(words) == 3, "path", "%s: unreadable line %r" % (path, line.strip()))
                current = blocks.setdefault((words[1], words[2]), [])
            else:
                need(current is not None or not line.strip(), "path", "%s: text before the first ENDPOINT" % path)
                if current is not None:
                    current.append(line.rstrip("\n"))
    return {key: parse_path("%s, %s %s" % (path, key[0], key[1]), lines) for key, lines in blocks.items()}


def timed_again(ends, paths, side, where):
    """The worst endpoints of one side, each with the arrivals of its path timed again."""
    rows = []
    for endpoint, (slack, startpoint) in worst_endpoints(ends, side):
        need((side, endpoint) in paths, "retimed", "%s: no path was timed to %s" % (where, endpoint))
        retimed, launch_ns, capture_ns = paths[(side, endpoint)]
        need(abs(retimed - slack) <= SLACK_TOLERANCE_NS, "retimed",
             "%s: %s has %.6f ns timed again, %.6f ns at sign-off" % (where, endpoint, retimed, slack))
        rows.append((slack, launch_ns, capture_ns, endpoint, startpoint))
    return rows


def timing_table(rows):
    lines = ["   Slack   Launch  Capture  Endpoint (from startpoint)"]
    for slack, launch_ns, capture_ns, endpoint, startpoint in rows:
        lines.append("%8.1f %8.1f %8.1f  %s (from %s)" % (slack * 1000, launch_ns * 1000, capture_ns * 1000, endpoint, startpoint))
    return lines


# clock

CLOCK_LINES = {
    "ungated": re.compile(r"^  registers, ungated\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)$"),
    "group": re.compile(r"^  registers behind (\S+)\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)$"),
    "insertion": re.compile(r"^  insertion delay\s+first\s+(\S+)\s+last\s+(\S+)\s+skew\s+(\S+)$"),
    "macros": re.compile(r"^  macros\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)\s+offset from registers\s+(\S+)$"),
    "gates": re.compile(r"^  gates\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)\s+offset from registers\s+(\S+)$"),
    "slew": re.compile(r"^  worst clock slew\s+(\S+) at (\S+)$"),
    "owner": re.compile(r"^  macros of (.+?)\s+(\d+)\s+first\s+(\S+)\s+mean\s+(\S+)\s+last\s+(\S+)$"),
}


def read_clock(path):
    """The flow's clock report (or its macro list), by scene; every line must be one it knows."""
    result = {}
    scene = None
    with opened(path, "clock") as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("scene "):
                scene = result.setdefault(line.split()[1], {"group": [], "owner": []})
                continue
            for kind, pattern in CLOCK_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            need(match and scene is not None, "clock", "%s:%d: unreadable line %r" % (path, line_number, line))
            values = match.groups()
            if kind in ("group", "owner"):
                name = values[0].replace("\\", "")
                scene[kind].append((name,) + tuple(number(value, "clock", path) for value in values[1:]))
            elif kind == "slew":
                scene[kind] = (number(values[0], "clock", path), values[1].replace("\\", ""))
            else:
                scene[kind] = tuple(number(value, "clock", path) for value in values)
    need(result, "clock", "%s names no scene" % path)
    return result


def check_clock_scene(name, scene, path):
    for kind in ("ungated", "insertion", "macros", "gates", "slew"):
        need(kind in scene, "clock", "%s: scene %s has no %s line" % (path, name, kind))
    need(scene["group"], "clock", "%s: scene %s has no gated group" % (path, name))


def group_name(gate):
    bank = re.match(r"g_bank\[(\d+)\]\.u_bank\.u_clock_gate\.u_cell$", gate)
    if bank:
        return "bank %s" % bank.group(1)
    return gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate


def clock_lines(name, scene, owners):
    mean = scene["ungated"][2]
    lines = ["%-36s   Count    First     Mean     Last   Mean - ungated" % "Registers behind"]
    lines.append("%-36s %7d %8.1f %8.1f %8.1f" % (("ungated tree",) + scene["ungated"]))
    groups = sorted(scene["group"], key=lambda group: (not group[0].startswith("g_bank"), group_name(group[0])))
    by_bank = {}
    for gate, count, first, group_mean, last in groups:
        lines.append("%-36s %7d %8.1f %8.1f %8.1f %+12.1f" % (group_name(gate), count, first, group_mean, last, group_mean - mean))
        by_bank[group_name(gate)] = group_mean
    first, last, skew = scene["insertion"]
    lines.append("all registers: first %.1f, last %.1f, skew %.1f" % (first, last, skew))
    lines.append("")
    lines.append("%-36s   Count    First     Mean     Last   Mean - ungated   Mean - own bank" % "Macro clock pins of")
    for owner, count, first, owner_mean, last in owners:
        own = "%+17.1f" % (owner_mean - by_bank[owner]) if owner in by_bank else ""
        lines.append("%-36s %7d %8.1f %8.1f %8.1f %+16.1f%s" % (owner, count, first, owner_mean, last, owner_mean - mean, own))
    count, first, gate_mean, last, offset = scene["gates"]
    lines.append("clock gates (%d): first %.1f, mean %.1f, last %.1f" % (count, first, gate_mean, last))
    lines.append("worst slew on the clock network: %.1f ps at %s" % scene["slew"])
    return lines


# power

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def power_group(name, cell, macro_cells):
    """Unit of an instance: its bank or block, the clock tree, or cells the flow added."""
    bank = re.match(r"g_bank\[(\d+)\]\.", name)
    if cell in macro_cells:
        if bank:
            return "bank %s SRAMs" % bank.group(1)
        if name.startswith("u_copy_buffer."):
            return "copy buffer register files"
        return "other macros"
    if bank:
        return "bank %s logic" % bank.group(1)
    unit = re.match(r"(u_\w+)\.", name)
    if unit:
        return unit.group(1)[2:]
    if cell.startswith(PHYSICAL):
        return "fill and taps"
    if name.startswith(("clkbuf_", "macro_clock_buffer")):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"_\d+_$", name):
        return "logic without a unit name"
    return "port, repair and reset cells"


def read_power(path, macro_cells):
    groups = {}
    totals = numpy.zeros(4)
    with opened(path, "power") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        need(header == POWER_COLUMNS, "power", "%s: header %s, not %s" % (path, header, POWER_COLUMNS))
        for line_number, row in enumerate(rows, 2):
            need(len(row) == 6, "power", "%s:%d: %d fields" % (path, line_number, len(row)))
            values = numpy.array([number(value, "power", "%s:%d" % (path, line_number)) for value in row[2:]])
            group = groups.setdefault(power_group(row[0], row[1], macro_cells), {"count": 0, "watts": numpy.zeros(4), "cells": {}})
            group["count"] += 1
            group["watts"] += values
            group["cells"][row[1]] = group["cells"].get(row[1], 0) + 1
            totals += values
    need(groups, "power", "%s lists no instance" % path)
    return groups, totals


def power_lines(groups, totals, macro_mw, report):
    """Groups with Liberty's power, then the access power that sign-off adds for each macro."""
    added_mw = {}
    for name, group in groups.items():
        extra = sum(count * macro_mw[cell] for cell, count in group["cells"].items() if cell in macro_mw)
        if extra:
            added_mw[name] = extra
    total_mw = totals[3] * 1000 + sum(added_mw.values())
    signoff_mw = figure(report, "power_mw")
    need(abs(total_mw - signoff_mw) < 0.001, "power",
         "the groups add up to %.3f mW with the macros' access power, sign-off reports %.3f mW" % (total_mw, signoff_mw))
    order = sorted(groups, key=lambda name: (not name.startswith("bank"),
                                             [int(part) if part.isdigit() else part for part in name.split()]))
    lines = ["Group                            Cells  Internal  Switching  Leakage    Macro access     Total"]
    for name in order:
        watts = groups[name]["watts"] * 1000
        access = added_mw.get(name, 0.0)
        lines.append("%-30s %7d %9.3f %10.3f %8.3f %14.3f %9.3f" % (
            name, groups[name]["count"], watts[0], watts[1], watts[2], access, watts[3] + access))
    milliwatts = totals * 1000
    lines.append("%-30s %7d %9.3f %10.3f %8.3f %14.3f %9.3f" % (
        "total", sum(group["count"] for group in groups.values()), milliwatts[0], milliwatts[1], milliwatts[2],
        sum(added_mw.values()), total_mw))
    return lines


# IR drop

IR_FIGURES = {"supply": r"Supply voltage\s*:\s*(\S+) V", "worst": r"Worstcase IR drop\s*:\s*(\S+) V",
              "average": r"Average IR drop\s*:\s*(\S+) V", "percent": r"Percentage drop\s*:\s*(\S+) %"}
IR_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_ir(ir_dir):
    """Each supply net's node voltages, as drops from its supply, checked against its own log."""
    paths = sorted(glob.glob(os.path.join(ir_dir, "*.voltage.csv")))
    need(paths, "ir", "%s holds no voltage file" % ir_dir)
    rails = []
    for path in paths:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        log_path = os.path.join(ir_dir, net + ".log")
        text = opened(log_path, "ir").read()
        log = {}
        for key, pattern in IR_FIGURES.items():
            match = re.search(pattern, text)
            need(match, "ir", "%s gives no %s figure" % (log_path, key))
            log[key] = number(match.group(1), "ir", log_path)
        with opened(path, "ir") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            need(header == IR_COLUMNS, "ir", "%s: header %s, not %s" % (path, header, IR_COLUMNS))
            names, x, y, volts = [], [], [], []
            for line_number, row in enumerate(rows, 2):
                need(len(row) == 6, "ir", "%s:%d: %d fields" % (path, line_number, len(row)))
                names.append(row[0])
                x.append(number(row[3], "ir", "%s:%d" % (path, line_number)))
                y.append(number(row[4], "ir", "%s:%d" % (path, line_number)))
                volts.append(number(row[5], "ir", "%s:%d" % (path, line_number)))
        need(volts, "ir", "%s lists no node" % path)
        drop_mv = numpy.abs(numpy.array(volts) - log["supply"]) * 1000
        worst_mv = float(drop_mv.max())
        # The log prints three digits, so its worst drop agrees to half of its last digit.
        need(abs(worst_mv - log["worst"] * 1000) <= 0.0051 * log["worst"] * 1000 + 1e-6, "ir",
             "%s: worst drop %.3f mV in the voltages, %.3f mV in the log" % (net, worst_mv, log["worst"] * 1000))
        rails.append({"net": net, "supply_v": log["supply"], "names": names, "x": numpy.array(x),
                      "y": numpy.array(y), "drop_mv": drop_mv, "worst_mv": worst_mv, "log": log})
    nominal = max(rail["supply_v"] for rail in rails)
    need(nominal > 0, "ir", "no supply net in %s has a voltage above 0" % ir_dir)
    for rail in rails:
        rail["worst_pct"] = rail["worst_mv"] / (nominal * 1000) * 100
        rail["supply_v"] = nominal
        need(abs(rail["worst_pct"] - rail["log"]["percent"]) < 0.006, "ir",
             "%s: %.3f%% from the voltages, %.2f%% in the log" % (rail["net"], rail["worst_pct"], rail["log"]["percent"]))
    rails.sort(key=lambda rail: (rail["log"]["supply"] == 0, rail["net"]))
    return rails


def worst_points(rail, plan, count, spacing_um):
    """The worst nodes, each at least spacing_um from a worse one that is listed."""
    chosen = []
    for index in numpy.argsort(-rail["drop_mv"]):
        x, y = rail["x"][index], rail["y"][index]
        if all((x - rail["x"][other]) ** 2 + (y - rail["y"][other]) ** 2 >= spacing_um ** 2 for other in chosen):
            chosen.append(index)
            if len(chosen) == count:
                break
    return [(rail["drop_mv"][index], rail["x"][index], rail["y"][index], plan.region(rail["x"][index], rail["y"][index]),
             rail["names"][index].replace("\\", "")) for index in chosen]


def region_worst(rail, plan):
    names, codes = plan.regions(rail["x"], rail["y"])
    worst = {}
    for code, name in enumerate(names):
        members = numpy.nonzero(codes == code)[0]
        worst[name] = members[numpy.argmax(rail["drop_mv"][members])]
    return worst


def ir_lines(rails, plan, limit_pct):
    lines = []
    for rail in rails:
        lines.append("%s: worst drop %.2f mV, %.2f%% of %.2f V (limit %.0f%%, %.1f mV); average %.2f mV" % (
            rail["net"], rail["worst_mv"], rail["worst_pct"], rail["supply_v"], limit_pct,
            limit_pct / 100 * rail["supply_v"] * 1000, rail["log"]["average"] * 1000))
        lines.append("")
        lines.append("  Ten worst points, at least 10 um apart")
        lines.append("     Drop mV    x um    y um  Region                          Instance")
        for drop, x, y, region, name in worst_points(rail, plan, 10, 10.0):
            lines.append("  %10.2f %7.1f %7.1f  %-30s  %s" % (drop, x, y, region, name))
        lines.append("")
        lines.append("  Worst point of each region")
        lines.append("     Drop mV    x um    y um  Region")
        worst = region_worst(rail, plan)
        for region, index in sorted(worst.items(), key=lambda item: -rail["drop_mv"][item[1]]):
            lines.append("  %10.2f %7.1f %7.1f  %s" % (rail["drop_mv"][index], rail["x"][index], rail["y"][index], region))
        lines.append("")
    return lines


# commands

def header(run, digest, source):
    return ["Generated by make reports (scripts/signoff_reports.py) from run %s; do not edit." % run,
            "Layout: final.def with sha256 %s, the one that sign-off judged." % digest[:12],
            "Source: %s." % source, ""]


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    print("reports: wrote %s" % path)


def command_endpoints(args):
    signoff_run(args.signoff, args.build)
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "scenes.txt"), "w") as scene_list:
        for mode, corner in scenes(args.signoff):
            ends, _ = read_slacks(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
            folder = os.path.join(args.work, "%s_%s" % (mode, corner))
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "endpoints.txt"), "w") as stream:
                for side in ("max", "min"):
                    for endpoint, _ in worst_endpoints(ends, side):
                        stream.write("%s %s\n" % (side, endpoint))
            scene_list.write("%s %s\n" % (mode, corner))
    return 0


def command_write(args):
    report, digest = signoff_run(args.signoff, args.build)
    limits = tomllib.loads(opened(args.limits, "signoff").read())
    os.makedirs(args.out, exist_ok=True)

    # worst paths of every mode and corner
    for mode, corner in scenes(args.signoff):
        ends, worst = read_slacks(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
        for side, word in (("max", "setup"), ("min", "hold")):
            key = "%s_slack_%s_%s_ns" % (word, mode, corner)
            need(abs(figure(report, key) - worst[side]) < 1e-4, "slack",
                 "%s is %.6f in report.json and %.6f in sta.tsv" % (key, figure(report, key), worst[side]))
        where = "%s %s" % (mode, corner)
        paths = read_paths(os.path.join(args.work, "%s_%s" % (mode, corner), "paths.txt"))
        lines = header(args.run, digest, "sign-off's timing/%s/%s, each path timed again by OpenROAD from sign-off's "
                       "database, parasitics and constraints to the same slack" % (mode, corner))
        lines += ["Mode %s at %s: worst setup slack %.1f ps over %d endpoints, worst hold slack %.1f ps over %d." % (
            mode, corner, worst["max"] * 1000, len(ends["max"]), worst["min"] * 1000, len(ends["min"])),
            "Times are in ps. Launch and capture are the clock arrivals at the startpoint's and the",
            "endpoint's clock pins, each counted from its own clock edge, as the path takes them with OCV",
            "(late launch and early capture for setup, the reverse for hold). For a port they are the",
            "arrival at the register that the port's budget counts from.", ""]
        lines += ["Setup, ten worst endpoints"] + timing_table(timed_again(ends, paths, "max", where)) + [""]
        lines += ["Hold, ten worst endpoints"] + timing_table(timed_again(ends, paths, "min", where))
        write(os.path.join(args.out, "timing_%s_%s.txt" % (mode, corner)), lines)

    # clock arrivals by clock-gate group, at the slow and the fast corner
    clock_path = os.path.join(args.work, "clock", "clock.txt")
    macro_path = os.path.join(args.work, "clock", "macros.txt")
    clock = read_clock(clock_path)
    owners = read_clock(macro_path)
    lines = header(args.run, digest, "the flow's clock report (scripts/clock_report.tcl) on the final database, "
                   "with extracted parasitics and no OCV")
    lines += ["Arrivals of the rising clock edge in ps, each the mean of its early and late arrival.",
              "Registers are grouped by the clock gate that drives them. Every macro hangs from the ungated",
              "tree and is listed with the bank or copy-buffer pair that owns it.", ""]
    shown = {}
    for name in sorted(clock, key=lambda scene: (scene.rsplit("_", 1)[0], not scene.endswith("_ss"), scene)):
        check_clock_scene(name, clock[name], clock_path)
        need(name in owners and owners[name]["owner"], "clock", "%s has no macros for scene %s" % (macro_path, name))
        text = clock_lines(name, clock[name], owners[name]["owner"])
        same = [other for other, other_text in shown.items() if other_text == text]
        if same:
            lines += ["Scene %s: the same arrivals as %s." % (name, same[0]), ""]
            continue
        shown[name] = text
        lines += ["Scene %s" % name] + text + [""]
    need(any(name.endswith("_ss") for name in shown) and any(name.endswith("_ff") for name in shown), "clock",
         "%s has no slow and fast scene" % clock_path)
    write(os.path.join(args.out, "clock.txt"), lines)

    # power by group
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    need(macro_mw, "power", "%s gives no macro access power" % args.limits)
    groups, totals = read_power(os.path.join(args.signoff, "power", "instances.tsv"), set(macro_mw))
    lines = header(args.run, digest, "sign-off's power/instances.tsv, the final netlist with its parasitics on the "
                   "testbench workload (%.0f ns)" % figure(report, "workload_ns"))
    lines += ["Power is in mW. To Liberty's figures for the macros, which are typical only, sign-off adds each",
              "macro's access power at full rate from the specification's estimates (%s)," % ", ".join(
                  "%s %.1f mW" % (cell, value) for cell, value in sorted(macro_mw.items())),
              "so macro power is an estimate.", ""]
    lines += power_lines(groups, totals, macro_mw, report)
    write(os.path.join(args.out, "power.txt"), lines)

    # IR drop per rail, with its worst points and where they lie
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    need(limit_pct is not None, "ir", "%s gives no ir_drop_pct" % args.limits)
    try:
        plan = Floorplan(os.path.join(args.build, "final.def"), kit_lefs(args.settings)[2])
    except FloorplanError as error:
        raise ReportError("floorplan", str(error))
    rails = read_ir(os.path.join(args.signoff, "ir"))
    need(abs(max(rail["worst_mv"] for rail in rails) - figure(report, "ir_drop_mv")) < 0.001, "ir",
         "the worst drop of the voltage files differs from report.json's ir_drop_mv")
    lines = header(args.run, digest, "sign-off's ir folder, the static drop at the workload's power with ideal "
                   "supplies at the M9 pins")
    lines += ["Regions: a bank tile holds the bank's two SRAMs and the channel between them, and the",
              "copy-buffer column holds the sixteen register files. The middle band lies between the two",
              "rows of tiles, and a fence is a bank's own logic area in it. The south and north rows are the",
              "parts of the tile rows outside the tiles. Coordinates are those of the die, in um.", ""]
    lines += ir_lines(rails, plan, limit_pct)
    write(os.path.join(args.out, "ir_drop.txt"), lines)
    return 0


def selftest_retimed(folder, stem):
    ends, _ = read_slacks(os.path.join(folder, stem + ".tsv"))
    paths = read_paths(os.path.join(folder, stem + ".txt"))
    return [timed_again(ends, paths, side, stem) for side in ("max", "min")]


def selftest_total(folder, name):
    groups, totals = read_power(os.path.join(folder, name, "instances.tsv"), {"fakeram_256x64"})
    report = json.load(opened(os.path.join(folder, name, "report.json"), "signoff"))
    return power_lines(groups, totals, {"fakeram_256x64": 2.5}, report)


def selftest_clock(folder, name):
    path = os.path.join(folder, name)
    return [check_clock_scene(scene, values, path) for scene, values in read_clock(path).items()]


def selftest_floorplan(folder, name):
    try:
        return Floorplan(os.path.join(folder, name), kit_lefs("flow/settings.tcl")[2])
    except FloorplanError as error:
        raise ReportError("floorplan", str(error))


SELFTEST_READERS = {
    "slack": lambda folder, name: read_slacks(os.path.join(folder, name)),
    "path": lambda folder, name: read_paths(os.path.join(folder, name)),
    "retimed": selftest_retimed,
    "clock": selftest_clock,
    "power": lambda folder, name: read_power(os.path.join(folder, name), {"fakeram_256x64"}),
    "total": selftest_total,
    "ir": lambda folder, name: read_ir(os.path.join(folder, name)),
    "signoff": lambda folder, name: signoff_run(os.path.join(folder, name), os.path.join(folder, name)),
    "floorplan": selftest_floorplan,
}


def command_selftest(args):
    """Each line of expected.txt names a reader, an input and the kind of failure that it must give."""
    failed = 0
    for line in open(os.path.join(args.cases, "expected.txt")):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        reader, name, kind = words
        try:
            SELFTEST_READERS[reader](args.cases, name)
            if kind == "none":
                print("selftest: %s read %s, as it must" % (reader, name))
            else:
                print("selftest: %s read %s without failing" % (reader, name))
                failed += 1
        except ReportError as error:
            if error.kind != kind:
                print("selftest: %s failed on %s as %s, not %s (%s)" % (reader, name, error.kind, kind, error))
                failed += 1
            else:
                print("selftest: %s stopped at %s: %s" % (reader, name, error))
    if failed:
        print("reports self-test: FAIL, %d inputs were not judged as expected" % failed)
        return 1
    print("reports self-test: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("endpoints", "write"):
        command = commands.add_parser(name)
        command.add_argument("--signoff", required=True, help="sign-off's output folder")
        command.add_argument("--build", required=True, help="the build folder of the layout that sign-off judged")
        command.add_argument("--work", required=True)
        if name == "write":
            command.add_argument("--run", required=True, help="name of the run, printed in every file")
            command.add_argument("--out", required=True)
            command.add_argument("--limits", default="signoff/primula.limits.toml")
            command.add_argument("--settings", default="flow/settings.tcl")
    selftest = commands.add_parser("selftest")
    selftest.add_argument("--cases", required=True)
    args = parser.parse_args()
    try:
        return {"endpoints": command_endpoints, "write": command_write, "selftest": command_selftest}[args.command](args)
    except ReportError as error:
        print("reports: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
