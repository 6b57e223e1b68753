"""Bank tiles, copy-buffer pairs, fences and the keep-out of a primula DEF, in um."""

import os
import re


class FloorplanError(Exception):
    pass


def kit_lefs(settings_path):
    """The technology, cell and macro LEFs that the flow's settings name, as full paths."""
    text = open(settings_path).read()
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = {}
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(r"^set %s (\[list[^]]*\]|\S+)" % name, text, re.M)
        if not match:
            raise FloorplanError("%s does not set %s" % (settings_path, name))
        lefs[name] = [os.path.join(lef_dir, file_name) for file_name in re.findall(r"([\w.]+\.lef)\b", match.group(1))]
        for path in lefs[name]:
            if not os.path.exists(path):
                raise FloorplanError("%s names %s, which does not exist" % (settings_path, path))
    return lefs["tech_lef"], lefs["cell_lefs"], lefs["macro_lefs"]


def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Floorplan:
    """The DEF is read only up to its blockages, which come before the wires."""

    def __init__(self, def_path, lef_paths, cell_lef_paths=()):
        sizes = macro_sizes(lef_paths)
        self.sizes = sizes
        self.cell_sizes = macro_sizes(cell_lef_paths)
        self.cells = []
        self.die = None
        self.macros = []
        self.fences = {}
        self.unit_fences = {}
        self.keepout = None
        units = None
        section = None
        statement = ""
        for line in open(def_path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif words[0] in ("REGIONS", "COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self.statement(section, statement.strip(), units, sizes)
                    statement = ""
        if units is None or self.die is None:
            raise FloorplanError("%s has no UNITS or DIEAREA" % def_path)
        if not self.macros:
            raise FloorplanError("%s places no macro of %s" % (def_path, ", ".join(sorted(sizes))))
        if self.keepout is None:
            raise FloorplanError("%s has no hard placement blockage (the keep-out)" % def_path)
        if not self.fences:
            raise FloorplanError("%s has no bank fence" % def_path)

        # Banks own a tile each. The copy buffer's macros c and c + half face each other as a pair.
        self.tiles = {}
        self.pairs = {}
        copies = [macro for macro in self.macros if macro[1] == "copy"]
        half = len(copies) // 2
        for name, kind, index, box in self.macros:
            if kind == "bank":
                self.tiles[index] = union(self.tiles.get(index), box)
            else:
                self.pairs[index % half] = union(self.pairs.get(index % half), box)
        self.column = None
        for box in self.pairs.values():
            self.column = union(self.column, box)
        south = [box for box in self.tiles.values() if box[1] < (self.die[1] + self.die[3]) / 2]
        north = [box for box in self.tiles.values() if box[1] >= (self.die[1] + self.die[3]) / 2]
        if not south or not north:
            raise FloorplanError("the bank tiles do not stand in a south and a north row")
        self.band = (max(box[3] for box in south), min(box[1] for box in north))

    def statement(self, section, text, units, sizes):
        words = text.split()
        if section == "COMPONENTS" and len(words) > 2 and words[2] in self.cell_sizes:
            # Fill and taps have no function, so only the other placed cells are kept.
            if words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                return
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                width, height = self.cell_sizes[words[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                self.cells.append((x, y, x + width, y + height))
        elif section == "COMPONENTS" and len(words) > 2 and words[2] in sizes:
            name = words[1].replace("\\", "")
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not place:
                raise FloorplanError("macro %s is not placed" % name)
            width, height = sizes[words[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            box = (x, y, x + width, y + height)
            bank = re.match(r"g_bank\[(\d+)\]\.", name)
            copy = re.match(r"u_copy_buffer\.g_ram\[(\d+)\]\.", name)
            if bank:
                self.macros.append((name, "bank", int(bank.group(1)), box))
            elif copy:
                self.macros.append((name, "copy", int(copy.group(1)), box))
            else:
                raise FloorplanError("macro %s belongs to no bank or copy-buffer pair" % name)
        elif section == "REGIONS" and words[0] == "-":
            bank = re.match(r"bank_(\d+)$", words[1])
            unit = re.match(r"((record_)?station_q\d+|verdict_station|dispatch_root)$", words[1])
            if not bank and not unit:
                raise FloorplanError("region %s is no fence of a bank, a bus station or the dispatch root" % words[1])
            numbers = [float(word) / units for word in re.findall(r"-?\d+", text.split(None, 2)[2].split("+")[0])]
            boxes = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers) - 3, 4)]
            if bank:
                self.fences[int(bank.group(1))] = boxes
            else:
                self.unit_fences[words[1]] = boxes
        elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [float(word) / units for word in re.findall(r"-?\d+", text)]
            self.keepout = tuple(numbers[:4])

    def regions(self, x, y):
        """Region names of many points (numpy arrays): a bank tile, the copy-buffer column, the
        keep-out, a fence of a bank or a unit, the rest of the middle band, or the row outside the tiles."""
        import numpy

        names = []
        codes = numpy.full(len(x), -1)

        def assign(mask, name):
            free = (codes < 0) & mask
            if free.any():
                names.append(name)
                codes[free] = len(names) - 1

        def within(box):
            return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])

        for bank, box in sorted(self.tiles.items()):
            assign(within(box), "bank tile %d" % bank)
        assign(within(self.column), "copy-buffer column")
        assign(within(self.keepout), "keep-out")
        for bank, boxes in sorted(self.fences.items()):
            mask = numpy.zeros(len(x), dtype=bool)
            for box in boxes:
                mask |= within(box)
            assign(mask, "middle band, fence of bank %d" % bank)
        for unit, boxes in sorted(self.unit_fences.items()):
            mask = numpy.zeros(len(x), dtype=bool)
            for box in boxes:
                mask |= within(box)
            assign(mask, "middle band, fence of %s" % unit.replace("_", " "))
        assign((y > self.band[0]) & (y < self.band[1]), "middle band")
        assign(y <= self.band[0], "south row")
        assign(codes < 0, "north row")
        return names, codes

    def region(self, x, y):
        """Region name of one point, with the copy-buffer pair where it lies in one."""
        import numpy

        names, codes = self.regions(numpy.array([x]), numpy.array([y]))
        name = names[codes[0]]
        if name == "copy-buffer column":
            for pair, box in sorted(self.pairs.items()):
                if inside(box, x, y):
                    return "%s, pair %d" % (name, pair)
        return name
