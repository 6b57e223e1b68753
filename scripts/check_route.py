#!/usr/bin/env python3
"""Route check of primula: reads the flow's reports and fails on each fault that CI must stop at."""

import argparse
import fnmatch
import os
import re
import sys

# scene names of the flow and the corner names of the sign-off keys
CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "scan_shift")
SDC_WARNING = re.compile(r"\[WARNING (STA-\d+)\] (.*(not found|does nothing|matches nothing).*)")


def read(path, faults, label):
    if not os.path.exists(path):
        faults.append((label, "report missing: %s" % path))
        return None
    return open(path).read()


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def is_pending(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def check(build, pending):
    reports = os.path.join(build, "reports")
    faults = []

    # slack of every scene
    text = read(os.path.join(reports, "final_summary.txt"), faults, "slack")
    if text is not None:
        seen = set()
        for match in re.finditer(r"^(\w+)_(ss|ff)\s+setup\s+(\S+) ps\s+tns\s+(\S+) ps\s+hold\s+(\S+) ps", text, re.M):
            mode, corner, setup, tns, hold = match.groups()
            seen.add((mode, corner))
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                if value < 0:
                    key = "primula:slack:%s/%s/%s" % (kind, mode, CORNERS[corner])
                    if not is_pending(key, pending):
                        faults.append(("slack", "%s %.1f ps (tns %s ps) not in signoff/pending" % (key, value, tns)))
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in seen:
                    faults.append(("slack", "no slack read for %s at %s" % (mode, corner)))

    # unconstrained endpoints and other gaps in the constraints
    for mode in MODES:
        text = read(os.path.join(reports, "final_check_setup_%s.txt" % mode), faults, "constrained")
        if text is not None:
            for line in text.splitlines():
                if line.startswith("Warning") or "unconstrained" in line.lower():
                    faults.append(("constrained", "%s: %s" % (mode, line.strip())))

    # constraints that match nothing, in any layout stage that reads them
    for stage in ("cts", "groute", "droute", "clock_eco", "eco", "finish"):
        text = read(os.path.join(build, stage + ".log"), faults, "sdc")
        if text is not None:
            for match in SDC_WARNING.finditer(text):
                faults.append(("sdc", "%s: %s %s" % (stage, match.group(1), match.group(2))))

    # macros: placed, fixed, inside the die and apart
    text = read(os.path.join(reports, "final_macros.txt"), faults, "macros")
    if text is not None:
        die = None
        boxes = []
        for line in text.splitlines():
            words = line.split()
            if words and words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words and words[0] == "macro":
                boxes.append((words[1], words[2], [int(word) for word in words[3:7]]))
        if die is None or not boxes:
            faults.append(("macros", "no die or no macros in the report"))
        for name, status, (x1, y1, x2, y2) in boxes:
            if status not in ("FIRM", "LOCKED", "COVER"):
                faults.append(("macros", "%s is %s, not fixed" % (name, status)))
            if die and (x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]):
                faults.append(("macros", "%s lies outside the die" % name))
        for index, (name, _, (x1, y1, x2, y2)) in enumerate(boxes):
            for other, _, (u1, v1, u2, v2) in boxes[index + 1:]:
                if x1 < u2 and u1 < x2 and y1 < v2 and v1 < y2:
                    faults.append(("macros", "%s overlaps %s" % (name, other)))

    # supplies
    text = read(os.path.join(reports, "final_supplies.txt"), faults, "supplies")
    if text is not None:
        match = re.search(r"^unconnected supply pins (\d+)", text, re.M)
        if not match:
            faults.append(("supplies", "no count in the report"))
        elif int(match.group(1)):
            faults.append(("supplies", "%s supply pins unconnected" % match.group(1)))

    # unrouted nets
    text = read(os.path.join(reports, "final_unrouted.txt"), faults, "unrouted")
    if text is not None:
        match = re.search(r"^unrouted nets (\d+)", text, re.M)
        if not match:
            faults.append(("unrouted", "no count in the report"))
        elif int(match.group(1)):
            faults.append(("unrouted", "%s nets unrouted" % match.group(1)))

    # router DRC
    text = read(os.path.join(reports, "final_drc.rpt"), faults, "drc")
    if text is not None:
        markers = len(re.findall(r"^\s*violation type", text, re.M | re.I))
        if markers:
            faults.append(("drc", "%d router DRC violations" % markers))

    # global route overflow, after the last incremental route too
    text = read(os.path.join(build, "groute.log"), faults, "overflow")
    if text is not None:
        total_lines = list(re.finditer(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M))
        totals = [line.group(1) for line in total_lines]
        # The router reports edges over the adjusted capacity just ahead of each route's table,
        # so only those after the route before the last count.
        last_route = text[total_lines[-2].end():] if len(total_lines) > 1 else text
        excess = re.findall(r"exceed the adjusted capacity by (\d+) tracks", last_route)
        short = re.findall(r"Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks", last_route)
        if not totals:
            faults.append(("overflow", "no overflow total in groute.log"))
        elif int(totals[-1]):
            faults.append(("overflow", "global route overflow %s tracks" % totals[-1]))
        if excess and int(excess[-1]):
            faults.append(("overflow", "%s tracks over capacity after the last global route" % excess[-1]))
        if faults and faults[-1][0] == "overflow" and (not short or int(short[-1])):
            faults.append(("overflow", "edges short of tracks after the last global route: %s" % (short[-1] if short else "not reported")))
    return faults


# A listed miss names a fault kind, the largest figure it may reach and the reason, one to a line.
# Only an overflow that leaves every edge with free tracks can be listed.
def listed_misses(path):
    misses = {}
    if os.path.exists(path):
        for line in open(path):
            line = line.split("#")[0].strip()
            if line:
                kind, limit = line.split()[:2]
                misses[kind] = int(limit)
    return misses


def split_misses(faults, misses):
    listed, failing = [], []
    for kind, text in faults:
        figure = re.search(r"(\d+) tracks", text)
        shortfall = "short of tracks" in text
        if kind in misses and figure and not shortfall and int(figure.group(1)) <= misses[kind]:
            listed.append((kind, text))
        else:
            failing.append((kind, text))
    return listed, failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/primula")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--misses", default="tests/route_misses.txt")
    parser.add_argument("--selftest", help="folder of bad reports, with the kinds it must fail on in expected.txt")
    args = parser.parse_args()

    if args.selftest:
        expected = set(open(os.path.join(args.selftest, "expected.txt")).read().split())
        faults = check(args.selftest, [])
        found = {kind for kind, _ in faults}
        for kind, text in faults:
            print("selftest: %-12s %s" % (kind, text))
        missed = sorted(expected - found)
        if missed:
            print("selftest FAILED: no fault found for %s" % " ".join(missed))
            return 1
        print("selftest passed: every bad report was caught (%s)" % " ".join(sorted(expected)))
        return 0

    listed, faults = split_misses(check(args.build, pending_keys(args.pending)), listed_misses(args.misses))
    for kind, text in listed:
        print("MISS %-12s %s (listed in %s)" % (kind, text, args.misses))
    for kind, text in faults:
        print("FAIL %-12s %s" % (kind, text))
    if faults:
        print("route check: %d faults" % len(faults))
        return 1
    print("route check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
