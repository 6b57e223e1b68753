#!/usr/bin/env python3
"""Opens the keep-out on its blocked layers in the LEF abstract of primula."""

# The abstract writer turns the keep-out's routing blockages into obstructions and merges the
# block's wires around it into large rectangles, so a chip tool would see no room for the monitor.
# Every obstruction on the keep-out's layers is cut back to the keep-out's edge.

import argparse
import re
import sys


def settings_values(path):
    text = open(path).read()
    values = {}
    for name in ("keepout_origin", "keepout_size", "keepout_layers"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            sys.exit("lef_keepout: no %s in %s" % (name, path))
        values[name] = match.group(1).split()
    return values


def minus(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if y1 < hy1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="rewritten in place")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    values = settings_values(args.settings)
    lines = open(args.lef).read().split("\n")
    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit("lef_keepout: no SIZE in %s" % args.lef)
    origin = [float(value) for value in values["keepout_origin"]]
    extent = [float(value) for value in values["keepout_size"]]
    left, bottom = origin[0] * size[0], origin[1] * size[1]
    hole = (left, bottom, left + extent[0], bottom + extent[1])

    out = []
    section = None
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words == ["END"] and section == "obs":
            section = None
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and words[:1] == ["RECT"] and layer in values["keepout_layers"]:
            numbers = [word for word in words[1:] if word != ";"]
            if len(numbers) != 4:
                sys.exit("lef_keepout: unread obstruction line: %s" % line.strip())
            x1, y1, x2, y2 = (float(number) for number in numbers)
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pieces = minus(rect, hole)
            if pieces != [rect]:
                cut += 1
                indent = line[:len(line) - len(line.lstrip())]
                out.extend("%sRECT  %.3f %.3f %.3f %.3f ;" % ((indent,) + piece)
                           for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1])
                continue
        out.append(line)
    open(args.lef, "w").write("\n".join(out))
    print("lef_keepout: keep-out %.3f %.3f %.3f %.3f opened on %s, %d obstructions cut" % (
        hole + (" ".join(values["keepout_layers"]), cut)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
