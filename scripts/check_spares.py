#!/usr/bin/env python3
"""Spare islands of a routed level: contents, reach, ties, outputs and clock"""

import argparse
import bisect
import collections
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")
TIE_NET = re.compile(r"spare_(\d{3})_tie_lo$")
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED_ORIENTS

# Clock-tree cells of the ASAP7 library, by name
CLOCK_BUFFERS = ("BUF", "CKINV", "INV")
CLOCK_GATES = ("ICG",)

# Sections that the check does not need
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "SCANCHAINS", "SLOTS", "FILLS", "STYLES", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY",
                      "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}

MOST_LINES = 20
FILLERS = ("FILLER", "DECAP")


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def pins_of(self, direction, use=None):
        return [pin for pin, (pin_direction, pin_use) in self.pins.items()
                if pin_direction == direction and (use is None or pin_use == use)]


def read_lefs(paths):
    """Macros (class, size in um, pin directions and uses) and site sizes."""
    macros, sites = {}, {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = site = pin = None
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SIZE", "MACRO", "PIN", "DIRECTION", "USE") and len(words) < 2 \
                        or words[0] == "SIZE" and (len(words) < 4 or words[2] != "BY"):
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                if words[0] == "MACRO":
                    macro = macros[words[1]] = Macro(words[1])
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if macro is not None and words[1] == macro.name:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
                    elif pin is not None and words[1] == pin:
                        pin = None
                elif macro is not None and pin is None and words[0] == "CLASS":
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and pin is None and words[0] == "SIZE":
                    macro.size = size(words, path, number)
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = size(words, path, number)
    return macros, sites


def size(words, path, number):
    try:
        return float(words[1]), float(words[3])
    except ValueError:
        raise Unreadable(f"{path}:{number}: {' '.join(words)}")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = (0, 0, 0, 0)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.soft_blockages = 0
        self.nets = {}
        self.pin_net = {}


def statements(lines, section, path):
    """Statements of a DEF section up to its END, as word lists."""
    words = []
    first = None
    for number, line in lines:
        line_words = line.split()
        if not line_words or line_words[0].startswith("#"):
            continue
        if not words and line_words[:2] == ["END", section]:
            return
        if not words:
            first = number
        words.extend(line_words)
        if words[-1] == ";":
            yield first, words
            words = []
    raise Unreadable(f"{path}: no END {section}")


def skip_section(lines, section, path):
    end = "END " + ("EXT" if section == "BEGINEXT" else section)
    for _, line in lines:
        if line.strip().startswith(end):
            return
    raise Unreadable(f"{path}: no {end}")


def read_components(layout, lines):
    for number, words in statements(lines, "COMPONENTS", layout.path):
        if len(words) < 4 or words[0] != "-":
            raise Unreadable(f"{layout.path}:{number}: component: {' '.join(words[:12])}")
        component = Component(words[1], words[2])
        position = 3
        try:
            while words[position] == "+":
                key = words[position + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if words[position + 2] != "(" or words[position + 5] != ")" or words[position + 6] not in ORIENTS:
                        raise ValueError
                    component.status = key
                    component.x, component.y = int(words[position + 3]), int(words[position + 4])
                    component.orient = words[position + 6]
                    position += 7
                elif key == "UNPLACED":
                    position += 2
                elif key == "HALO":
                    position += 3 if words[position + 2] == "SOFT" else 2
                    component.halo = tuple(int(word) for word in words[position:position + 4])
                    position += 4
                elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                    position += 3
                elif key == "ROUTEHALO":
                    position += 5
                elif key == "GENERATE":
                    position += 4
                elif key == "PROPERTY":
                    position += 4
                else:
                    raise ValueError
            if words[position] != ";":
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{layout.path}:{number}: component: {' '.join(words[:16])}")
        if component.name in layout.components:
            raise Unreadable(f"{layout.path}:{number}: component {component.name} a second time")
        layout.components[component.name] = component


def read_blockages(layout, lines):
    for number, words in statements(lines, "BLOCKAGES", layout.path):
        if words[:2] == ["-", "LAYER"]:
            continue
        if words[:2] != ["-", "PLACEMENT"]:
            raise Unreadable(f"{layout.path}:{number}: blockage: {' '.join(words[:12])}")
        soft = False
        position = 2
        boxes = []
        try:
            while words[position] != ";":
                if words[position] == "+":
                    key = words[position + 1]
                    if key in ("SOFT", "PARTIAL"):
                        soft = True
                    if key in ("PARTIAL", "COMPONENT"):
                        position += 3
                    elif key in ("SOFT", "PUSHDOWN"):
                        position += 2
                    else:
                        raise ValueError
                elif words[position] == "RECT":
                    if words[position + 1] != "(" or words[position + 4:position + 6] != [")", "("] \
                            or words[position + 8] != ")":
                        raise ValueError
                    x0, y0, x1, y1 = (int(words[position + offset]) for offset in (2, 3, 6, 7))
                    boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    position += 9
                else:
                    raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{layout.path}:{number}: placement blockage: {' '.join(words[:16])}")
        if soft:
            layout.soft_blockages += len(boxes)
        else:
            layout.blockages.extend(boxes)


def read_nets(layout, lines):
    """Connections of every net. Routing after the first '+' is skipped."""
    name = None
    routing = False
    connections = []
    for number, line in lines:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                name = None
            continue
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if name is None:
            if words[:2] == ["END", "NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{layout.path}:{number}: net: {line.strip()[:120]}")
            name = words[1]
            if name in layout.nets:
                raise Unreadable(f"{layout.path}:{number}: net {name} a second time")
            connections = layout.nets[name] = []
            words = words[2:]
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                if position + 3 >= len(words) or words[position + 3] != ")":
                    raise Unreadable(f"{layout.path}:{number}: connection: {line.strip()[:120]}")
                instance, pin = words[position + 1], words[position + 2]
                if (instance, pin) in layout.pin_net and instance != "PIN":
                    raise Unreadable(f"{layout.path}:{number}: {instance} {pin} on {layout.pin_net[instance, pin]} "
                                     f"and {name}")
                connections.append((instance, pin))
                layout.pin_net[(instance, pin)] = name
                position += 4
            elif word == "+":
                routing = not words[-1] == ";"
                if not routing:
                    name = None
                break
            elif word == ";" and position == len(words) - 1:
                name = None
                break
            else:
                raise Unreadable(f"{layout.path}:{number}: connection: {line.strip()[:120]}")
    raise Unreadable(f"{layout.path}: no END NETS")


def counted(words, found, number, path):
    if words[1:] != [str(found), ";"]:
        raise Unreadable(f"{path}:{number}: {' '.join(words)} but {found} read")


def read_def(path, components_only=False):
    layout = Layout(path)
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                break
            if key in SKIPPED_SECTIONS:
                skip_section(lines, key, path)
            elif key in SKIPPED_STATEMENTS:
                while not line.rstrip().endswith(";"):
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise Unreadable(f"{path}:{number}: {key} has no end")
            elif key == "DESIGN" and len(words) == 3:
                layout.design = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and words[3:4] != [] \
                    and words[3].isdigit():
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                continue
            elif key == "ROW":
                match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$",
                                 " ".join(words))
                if not match or match.group(5) not in ORIENTS:
                    raise Unreadable(f"{path}:{number}: row: {line.strip()}")
                name, site, x, y, orient, across, up, step_x, _ = match.groups()
                if int(up) != 1:
                    raise Unreadable(f"{path}:{number}: row of {up} sites high: {line.strip()}")
                layout.rows.append((name, site, int(x), int(y), orient, int(across), int(step_x)))
            elif key == "COMPONENTS":
                read_components(layout, lines)
                counted(words, len(layout.components), number, path)
                if components_only:
                    break
            elif key == "BLOCKAGES":
                read_blockages(layout, lines)
            elif key == "NETS":
                read_nets(layout, lines)
                counted(words, len(layout.nets), number, path)
            else:
                raise Unreadable(f"{path}:{number}: unknown statement: {line.strip()[:120]}")
        else:
            raise Unreadable(f"{path}: no END DESIGN")
    if layout.dbu is None or layout.design is None:
        raise Unreadable(f"{path}: no UNITS or DESIGN")
    if not components_only and not layout.rows:
        raise Unreadable(f"{path}: no rows")
    return layout


def subtract(intervals, cut0, cut1):
    kept = []
    for start, end in intervals:
        if cut1 <= start or cut0 >= end:
            kept.append((start, end))
            continue
        if cut0 > start:
            kept.append((start, cut0))
        if cut1 < end:
            kept.append((cut1, end))
    return kept


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def read_kinds(path):
    kinds = {}
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] in kinds:
                raise Unreadable(f"{path}:{number}: not KIND MASTER: {line.strip()}")
            kinds[words[0]] = words[1]
    if not kinds:
        raise Unreadable(f"{path}: no kinds")
    return kinds


def read_used(path):
    used = []
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                used.append(words[0])
    return used


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = collections.defaultdict(int)

    def fail(self, topic, text):
        self.failures += 1
        self.lines[topic] += 1
        if self.lines[topic] <= MOST_LINES:
            print(f"FAIL {topic}: {text}")

    def passed(self, topic, text):
        print(f"pass {topic}: {text}")

    def note(self, topic, text):
        print(f"note {topic}: {text}")

    def close(self, topic):
        if self.lines[topic] > MOST_LINES:
            print(f"FAIL {topic}: {self.lines[topic] - MOST_LINES} more not listed")


def main():
    parser = argparse.ArgumentParser(description="Spare islands of a routed level")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and block")
    parser.add_argument("--kinds", required=True, help="kind table, KIND MASTER a line")
    parser.add_argument("--reach", type=float, required=True,
                        help="allowed Manhattan distance from the standard-cell area to an island (um)")
    parser.add_argument("--pitch", type=float, default=1.0, help="sample grid of the standard-cell area (um, at most 1)")
    parser.add_argument("--clock", default="clk", help="clock port that the tree starts from")
    parser.add_argument("--used", help="spares that an ECO connected, one instance name first on each line "
                        "(# starts a comment); needs --base")
    parser.add_argument("--base", help="layout (DEF) that the ECO started from, where each used spare must stand")
    options = parser.parse_args()
    if options.pitch > 1.0 or options.pitch <= 0:
        parser.error("--pitch must be above 0 and at most 1 um")
    if bool(options.used) != bool(options.base):
        parser.error("--used and --base go together")

    try:
        kinds = read_kinds(options.kinds)
        macros, sites = read_lefs(options.lef)
        layout = read_def(options.layout)
        used = read_used(options.used) if options.used else []
        base = read_def(options.base, components_only=True) if options.base else None
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print("check_spares: FAIL, an input could not be read")
        return 1

    report = Report()
    dbu = layout.dbu
    print(f"check_spares {layout.design}: {options.layout}, reach {options.reach:g} um")

    def box(component):
        macro = macros[component.master]
        width, height = (round(size * dbu) for size in macro.size)
        if component.orient in SWAPPED_ORIENTS:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    # Every master is known
    missing = sorted({component.master for component in layout.components.values()
                      if component.master not in macros or macros[component.master].size is None})
    for master in missing:
        report.fail("read", f"no LEF view of {master}")
    for kind, master in kinds.items():
        if master not in macros:
            report.fail("read", f"no LEF view of {master} (kind {kind})")
    if report.failures:
        print("check_spares: FAIL, views missing")
        return 1

    # Islands and their kinds
    islands = collections.defaultdict(dict)
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in kinds:
            report.fail("kinds", f"{name} ({component.master}) is of no kind in {options.kinds}")
            continue
        number, kind = match.groups()
        if component.master != kinds[kind]:
            report.fail("kinds", f"{name} is a {component.master}, the table gives {kinds[kind]}")
        islands[number][kind] = component
    if not islands:
        report.fail("kinds", "no spare islands")
    for number in sorted(islands):
        for kind in kinds:
            if kind not in islands[number]:
                report.fail("kinds", f"island {number} has no {kind} (spare_{number}_{kind})")
    report.close("kinds")
    if islands and not report.lines["kinds"]:
        report.passed("kinds", f"{len(islands)} islands, each with the {len(kinds)} kinds of {options.kinds}")

    spares = {component.name: component for island in islands.values() for component in island.values()}

    # Used spares stand where they stood before the ECO
    used_set = set()
    for name in used:
        if name not in spares:
            report.fail("used", f"{name} in {options.used} is no spare of {options.layout}")
            continue
        used_set.add(name)
        now, before = spares[name], base.components.get(name)
        if before is None:
            report.fail("used", f"{name} is not in {options.base}")
        elif (now.master, now.x, now.y, now.orient) != (before.master, before.x, before.y, before.orient) \
                or now.status not in ("PLACED", "FIXED"):
            report.fail("used", f"{name} is {now.master} {now.status} at ({now.x / dbu:.3f}, {now.y / dbu:.3f}) "
                        f"{now.orient}, was {before.master} at ({before.x / dbu:.3f}, {before.y / dbu:.3f}) "
                        f"{before.orient}")
    report.close("used")
    if options.used and not report.lines["used"]:
        report.passed("used", f"{len(used_set)} used spares stand where they stood in {options.base}")

    # Standard-cell area: rows less blocks with their halos and placement blockages
    keepouts = list(layout.blockages)
    for component in layout.components.values():
        if macros[component.master].kind.startswith("BLOCK"):
            if component.status == "UNPLACED":
                report.fail("area", f"block {component.name} is not placed")
                continue
            x0, y0, x1, y1 = box(component)
            left, bottom, right, top = component.halo
            keepouts.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    free_rows = collections.defaultdict(list)
    partial = 0
    row_height = None
    for name, site, x, y, orient, across, step in layout.rows:
        if site not in sites:
            report.fail("read", f"no LEF site {site} for row {name}")
            continue
        site_width, site_height = (round(size * dbu) for size in sites[site])
        if orient in SWAPPED_ORIENTS:
            site_width, site_height = site_height, site_width
        top = y + site_height
        row_height = site_height
        right = x + (across - 1) * step + site_width
        free = [(x, right)]
        for x0, y0, x1, y1 in keepouts:
            if y1 <= y or y0 >= top or x1 <= x or x0 >= right:
                continue
            if y0 > y or y1 < top:
                partial += 1
            free = subtract(free, x0, x1)
        free_rows[(y, top)].extend(free)
    for key in free_rows:
        free_rows[key] = merge(free_rows[key])
    if partial:
        report.note("area", f"{partial} keep-outs cover part of a row's height, and the whole height is left out")
    standard_area = sum((end - start) * (top - bottom) for (bottom, top), free in free_rows.items() for start, end in free)
    if standard_area == 0:
        report.fail("area", "no standard-cell area")

    # Every spare is placed inside the standard-cell area
    boxes = {}
    for name, component in sorted(spares.items()):
        if component.status not in ("PLACED", "FIXED"):
            report.fail("placed", f"{name} is {component.status}")
            continue
        boxes[name] = x0, y0, x1, y1 = box(component)
        free = free_rows.get((y0, y1), [])
        index = bisect.bisect_right(free, (x0, float("inf"))) - 1
        if index < 0 or free[index][1] < x1:
            report.fail("placed", f"{name} at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) is outside the standard-cell area")
    report.close("placed")
    if spares and not report.lines["placed"]:
        statuses = collections.Counter(component.status for component in spares.values())
        report.passed("placed", f"{len(spares)} spares in the standard-cell area ("
                      + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())) + ")")

    island_boxes = []
    for number, island in sorted(islands.items()):
        corners = [boxes[component.name] for component in island.values() if component.name in boxes]
        if corners:
            island_boxes.append((min(c[0] for c in corners), min(c[1] for c in corners),
                                 max(c[2] for c in corners), max(c[3] for c in corners), number))

    # Spare area, against the level's other cells (fill and decaps left out)
    spare_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    placed_area = 0
    for name, component in layout.components.items():
        macro = macros[component.master]
        if name not in spares and not macro.kind.startswith("BLOCK") and not component.master.startswith(FILLERS):
            placed_area += round(macro.size[0] * dbu) * round(macro.size[1] * dbu)
    if not placed_area:
        report.fail("area", "no cells other than spares")
    else:
        share = 100.0 * spare_area / placed_area
        text = (f"{len(islands)} islands, {spare_area / dbu ** 2:.2f} um2 of spares, {share:.2f}% of the "
                f"{placed_area / dbu ** 2:.2f} um2 of other cells, limit 3%")
        if share > 3.0:
            report.fail("area", text)
        else:
            report.passed("area", text)
    if standard_area:
        report.note("area", f"spares take {100.0 * spare_area / standard_area:.2f}% of the "
                    f"{standard_area / dbu ** 2:.2f} um2 of standard-cell area")

    # Reach: Manhattan distance from sample points of the standard-cell area
    # to the nearest island's box. Along a line of constant y the distance to
    # an island is dy + dx, so sweeps from either end give the nearest island
    # on each side and a direct pass the islands right above or below.
    pitch = round(options.pitch * dbu)
    lines = collections.defaultdict(list)
    for (bottom, top), free in free_rows.items():
        lines[bottom].extend(free)
        lines[top].extend(free)
    worst = (-1, None, None, None)
    samples = beyond = 0
    limit = round(options.reach * dbu)
    if island_boxes:
        by_right = sorted(island_boxes, key=lambda b: b[2])
        by_left = sorted(island_boxes, key=lambda b: -b[0])
        for y, free in sorted(lines.items()):
            points = set()
            for start, end in merge(free):
                points.update(range(-(-start // pitch) * pitch, end, pitch))
                points.update((start, end))
            xs = sorted(points)
            samples += len(xs)
            rise = {b[4]: max(0, b[1] - y, y - b[3]) for b in island_boxes}
            best = [(float("inf"), None)] * len(xs)
            for b in island_boxes:
                first = bisect.bisect_left(xs, b[0])
                last = bisect.bisect_right(xs, b[2])
                for index in range(first, last):
                    if rise[b[4]] < best[index][0]:
                        best[index] = (rise[b[4]], b[4])
            nearest, island, position = float("inf"), None, 0
            for index, x in enumerate(xs):
                while position < len(by_right) and by_right[position][2] <= x:
                    b = by_right[position]
                    if rise[b[4]] - b[2] < nearest:
                        nearest, island = rise[b[4]] - b[2], b[4]
                    position += 1
                if x + nearest < best[index][0]:
                    best[index] = (x + nearest, island)
            nearest, island, position = float("inf"), None, 0
            for index in range(len(xs) - 1, -1, -1):
                x = xs[index]
                while position < len(by_left) and by_left[position][0] >= x:
                    b = by_left[position]
                    if rise[b[4]] + b[0] < nearest:
                        nearest, island = rise[b[4]] + b[0], b[4]
                    position += 1
                if nearest - x < best[index][0]:
                    best[index] = (nearest - x, island)
            for index, (distance, island) in enumerate(best):
                if distance > limit:
                    beyond += 1
                if distance > worst[0]:
                    worst = (distance, xs[index], y, island)
        distance, x, y, island = worst
        text = (f"worst point ({x / dbu:.3f}, {y / dbu:.3f}) um is {distance / dbu:.3f} um from island {island}, "
                f"limit {options.reach:g} um ({samples} points on a {options.pitch:g} um grid with the row corners)")
        if distance > limit:
            report.fail("reach", f"{text}, {beyond} points beyond the limit")
        else:
            report.passed("reach", text)
    else:
        report.fail("reach", "no placed island")

    # Drivers and loads of a net
    def pin_direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = layout.components.get(instance)
        if component is None:
            return None
        return macros[component.master].pins.get(pin, ("", ""))[0]

    def drivers(net):
        return [(instance, pin) for instance, pin in layout.nets.get(net, [])
                if pin_direction(instance, pin) in ("OUTPUT", "PORT")]

    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if pin_direction(instance, pin) is None:
                report.fail("read", f"net {net} joins {instance} {pin}, which is no component")
    report.close("read")

    def is_tie(instance):
        component = layout.components.get(instance)
        return component is not None and macros[component.master].kind in ("CORE TIELOW", "CORE TIEHIGH")

    # Ties: every signal input of an unused spare on a net that a tie cell drives
    own_tie = other_tie = 0
    for name, component in sorted(spares.items()):
        if name in used_set:
            continue
        number = SPARE_NAME.match(name).group(1)
        for pin in macros[component.master].pins_of("INPUT", "SIGNAL"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                report.fail("ties", f"{name} {pin} is on no net")
                continue
            sources = drivers(net)
            if len(sources) != 1 or not is_tie(sources[0][0]):
                described = ", ".join(f"{instance} {driver_pin}" for instance, driver_pin in sources) or "nothing"
                report.fail("ties", f"{name} {pin} is on {net}, driven by {described}, not by a tie cell")
            elif net == f"spare_{number}_tie_lo" and sources[0][0] == f"spare_{number}_tielo":
                own_tie += 1
            else:
                other_tie += 1
                report.note("ties", f"{name} {pin} is on {net}, the tie net of {sources[0][0]}")
    for net in layout.nets:
        match = TIE_NET.match(net)
        if match:
            sources = drivers(net)
            tie = f"spare_{match.group(1)}_tielo"
            if [instance for instance, _ in sources] != [tie]:
                described = ", ".join(f"{instance} {pin}" for instance, pin in sources) or "nothing"
                report.fail("ties", f"{net} is driven by {described}, not by {tie}")
    report.close("ties")
    if spares and not report.lines["ties"]:
        report.passed("ties", f"{own_tie} spare inputs on their island's tie net, {other_tie} on other tie nets")

    # Outputs: no unused spare drives a net, and a tie net reaches only spare inputs
    tie_nets = 0
    for name, component in sorted(spares.items()):
        if name in used_set:
            continue
        macro = macros[component.master]
        for pin in macro.pins_of("OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            loads = [(instance, load_pin) for instance, load_pin in layout.nets[net] if (instance, load_pin) != (name, pin)]
            if macro.kind not in ("CORE TIELOW", "CORE TIEHIGH"):
                report.fail("outputs", f"{name} {pin} is on {net} with {len(loads)} other pins")
                continue
            tie_nets += 1
            number = SPARE_NAME.match(name).group(1)
            if macro.kind == "CORE TIELOW" and net != f"spare_{number}_tie_lo":
                report.fail("outputs", f"{name} {pin} drives {net}, not spare_{number}_tie_lo")
            for instance, load_pin in loads:
                if instance not in spares or pin_direction(instance, load_pin) != "INPUT":
                    report.fail("outputs", f"{name} {pin} drives {net}, which reaches {instance} {load_pin}, "
                                "no spare input")
    report.close("outputs")
    if spares and not report.lines["outputs"]:
        report.passed("outputs", f"no unused spare drives a net, and {tie_nets} tie nets reach only spare inputs")

    # Clock tree: nets reached from the clock port through buffers,
    # inverters and clock gates, each with its driver and depth
    root = next((net for net, connections in layout.nets.items() if ("PIN", options.clock) in connections), None)
    tree = {}
    if root is None:
        report.fail("clock", f"no net on the port {options.clock}")
    else:
        tree[root] = (f"PIN {options.clock}", "", 0)
        frontier = [root]
        while frontier:
            following = []
            for net in frontier:
                for instance, pin in layout.nets[net]:
                    component = layout.components.get(instance)
                    if component is None:
                        continue
                    macro = macros[component.master]
                    if component.master.startswith(CLOCK_BUFFERS) and macro.pins.get(pin, ("",))[0] == "INPUT":
                        outputs = macro.pins_of("OUTPUT")
                    elif component.master.startswith(CLOCK_GATES) and macro.pins.get(pin, ("", ""))[1] == "CLOCK":
                        outputs = macro.pins_of("OUTPUT")
                    else:
                        continue
                    for output in outputs:
                        out_net = layout.pin_net.get((instance, output))
                        if out_net is not None and out_net not in tree:
                            tree[out_net] = (instance, component.master, tree[net][2] + 1)
                            following.append(out_net)
            frontier = following
    for name, component in sorted(spares.items()):
        if name in used_set:
            continue
        for pin in macros[component.master].pins_of("INPUT", "CLOCK"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                report.fail("clock", f"{name} {pin} is on no net")
            elif net == root:
                report.fail("clock", f"{name} {pin} is on {net}, the port's own net: no tree reaches it")
            elif net not in tree:
                described = ", ".join(f"{instance} {driver_pin}" for instance, driver_pin in drivers(net)) or "nothing"
                report.fail("clock", f"{name} {pin} is on {net}, driven by {described}, off the tree from "
                            f"{options.clock}")
            else:
                driver, master, depth = tree[net]
                report.passed("clock", f"{name} {pin} on {net}, driven by {driver} ({master}), "
                              f"{depth} stages from {options.clock}")
    report.close("clock")

    print(f"check_spares {layout.design}: {'FAIL' if report.failures else 'PASS'}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
