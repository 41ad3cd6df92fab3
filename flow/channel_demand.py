#!/usr/bin/env python3
# =============================================================================
# channel_demand.py : routing demand and supply of each floorplan space
# =============================================================================

import argparse
import bisect
import heapq
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

TABLE_NUMBER = 1
TABLE_SOURCE = ""

# =============================================================================
# Plan
# =============================================================================

HALO_UM        = 2.0      # macro placement halo, taken off the tracks beside it
STEP_UM        = 3.0      # from a macro edge into the space it faces
PORT_STEP_UM   = 1.0      # from the core edge into the space behind a port
EPSILON        = 0.005
SIGNAL_LAYERS  = ("met1", "met2", "met3", "met4")
BAND_NAMES     = ("band", "spine")

# Capacity that the global router removes, as global_route.tcl sets it
ADJUSTMENT     = {"met1": 0.40, "met2": 0.30, "met3": 0.10, "met4": 0.10}

# Routes are costed by their length along each space. A move across a
# space's width costs next to nothing, so that a junction off the middle of
# a channel end does not lengthen the route, and the load of a space (nets
# per um of width) breaks ties, so that nets spread over routes of equal
# length instead of stacking in the first space found.
ACROSS_WEIGHT  = 0.001
LOAD_COST_UM   = 0.01

PIN_GROUPS = {
    "din0": "din0/wmask0", "wmask0": "din0/wmask0",
    "dout0": "dout0",
    "addr0": "addr0/csb0/web0/clk0", "csb0": "addr0/csb0/web0/clk0",
    "web0": "addr0/csb0/web0/clk0", "clk0": "addr0/csb0/web0/clk0",
    "dout1": "dout1",
    "addr1": "addr1/csb1/clk1", "csb1": "addr1/csb1/clk1", "clk1": "addr1/csb1/clk1",
}
PORT_ZERO_END  = "addr0/csb0/web0/clk0"
PORT_ZERO_PINS = ("din0", "wmask0", "addr0", "csb0", "web0")
GROUP_ORDER    = ["din0/wmask0", "dout0", "addr0/csb0/web0/clk0", "dout1", "addr1/csb1/clk1"]

TIE_CELL       = re.compile(r"__conb_")
UNIT_NAME      = re.compile(r"^(u_[A-Za-z0-9_]+?(\[\d+\])?)(\.|/|$)")
SIDES          = ("west", "south", "east", "north")


def fail(message):
    # openroad -python prints a traceback for SystemExit, so the process ends here
    sys.stdout.flush()
    sys.stderr.write(f"channel_demand: FAIL {message}\n")
    sys.stderr.flush()
    os._exit(1)


# =============================================================================
# Sizes
# =============================================================================


def tcl_list(text):
    stack = [[]]
    for token in re.findall(r"[{}]|[^\s{}]+", text):
        if token == "{":
            stack.append([])
        elif token == "}":
            if len(stack) == 1:
                fail("unbalanced braces in the sizes file")
            inner = stack.pop()
            stack[-1].append(inner)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        fail("unbalanced braces in the sizes file")
    return stack[0]


def read_sizes(path):
    if not os.path.isfile(path):
        fail(f"no sizes file at {path}")
    with open(path) as handle:
        words = tcl_list(handle.read())
    if len(words) < 4 or words[:3] != ["namespace", "eval", "efc"]:
        fail(f"{path} is not a namespace efc sizes file")
    body = words[3]
    values = {}
    for index, word in enumerate(body[:-2]):
        if word == "variable":
            values[body[index + 1]] = body[index + 2]

    def box(name):
        if name not in values:
            fail(f"{path} sets no {name}")
        return tuple(float(value) for value in values[name])

    sizes = {
        "arrangement": values.get("arrangement"),
        "core": box("core"),
        "band": box("band"),
        "bank_size": box("bank_size"),
        "probe_size": box("probe_size"),
        "bank_master": values.get("bank_master"),
        "probe_master": values.get("probe_master"),
        "routing_spaces": [tuple(float(value) for value in item)
                           for item in values.get("routing_spaces", [])],
    }
    if sizes["arrangement"] not in outline.ARRANGEMENTS:
        fail(f"{path}: arrangement {sizes['arrangement']} is not one of {sorted(outline.ARRANGEMENTS)}")
    return sizes


def planned_names(sizes):
    """Names of the spaces that outline.py lays out for the arrangement."""
    bank_w, bank_h = sizes["bank_size"]
    probe_w, probe_h = sizes["probe_size"]
    plan = outline.ARRANGEMENTS[sizes["arrangement"]](bank_w, bank_h, probe_w, probe_h)
    return [name for name, _ in plan["widths"]]


# =============================================================================
# Geometry
# =============================================================================


def near(a, b):
    return abs(a - b) <= EPSILON


def contains(box, point, margin=EPSILON):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def encloses(outer, inner):
    return (outer[0] - EPSILON <= inner[0] and outer[1] - EPSILON <= inner[1]
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def shared_edge(a, b):
    """Midpoint of the edge that two abutting boxes share."""
    for low, high in ((a, b), (b, a)):
        if near(low[2], high[0]):
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            if y1 - y0 > EPSILON:
                return (low[2], (y0 + y1) / 2)
        if near(low[3], high[1]):
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            if x1 - x0 > EPSILON:
                return ((x0 + x1) / 2, low[3])
    return None


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + EPSILON:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def um_box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# =============================================================================
# Spaces
# =============================================================================


class Space:
    def __init__(self, base, box, where=""):
        self.base = base
        self.box = box
        self.where = where
        self.title = base
        self.axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        self.junctions = []
        self.faced = set()
        self.macro_sides = set()

    @property
    def width(self):
        return self.box[3 - self.axis] - self.box[1 - self.axis]

    @property
    def length(self):
        return self.box[2 + self.axis] - self.box[self.axis]

    @property
    def is_band(self):
        return self.base in BAND_NAMES

    def along(self, point):
        return point[self.axis]

    def across(self, point):
        return point[1 - self.axis]


class Macro:
    def __init__(self, inst, dbu):
        name = inst.getName().replace("\\", "")
        match = UNIT_NAME.match(name)
        self.label = match.group(1) if match else name
        self.inst = inst
        self.box = um_box(inst.getBBox(), dbu)
        self.master = inst.getMaster().getName()
        self.port_zero_space = None


def split_band(band_box, inner, core):
    """The band less a macro inside it: the main part and the gaps round the macro."""
    mx0, my0, mx1, my1 = inner.box
    bx0, by0, bx1, by1 = band_box
    gaps = {"west": mx0 - bx0, "south": my0 - by0, "east": bx1 - mx1, "north": by1 - my1}
    main_side = max(gaps, key=gaps.get)
    if main_side == "south":
        main = (bx0, by0, bx1, my0)
        pieces = {"west": (bx0, my0, mx0, by1), "east": (mx1, my0, bx1, by1), "north": (mx0, my1, mx1, by1)}
    elif main_side == "north":
        main = (bx0, my1, bx1, by1)
        pieces = {"west": (bx0, by0, mx0, my1), "east": (mx1, by0, bx1, my1), "south": (mx0, by0, mx1, my0)}
    elif main_side == "west":
        main = (bx0, by0, mx0, by1)
        pieces = {"south": (mx0, by0, bx1, my0), "north": (mx0, my1, bx1, by1), "east": (mx1, my0, bx1, my1)}
    else:
        main = (mx1, by0, bx1, by1)
        pieces = {"south": (bx0, by0, mx1, my0), "north": (bx0, my1, mx1, by1), "west": (bx0, my0, mx0, my1)}

    spaces = [Space("band", main)]
    edge_of_core = {"west": (0, core[0]), "south": (1, core[1]), "east": (2, core[2]), "north": (3, core[3])}
    for side, box in pieces.items():
        if box[2] - box[0] <= EPSILON or box[3] - box[1] <= EPSILON:
            continue
        index, value = edge_of_core[side]
        if near(box[index], value):
            spaces.append(Space(f"{side} strip", box, "band"))
        else:
            spaces.append(Space("probe gap", box, side))
    return spaces


def build_spaces(sizes, macros, core):
    for macro in macros:
        if not encloses(core, macro.box):
            fail(f"{macro.label} lies outside the core {core}")
    band_box = sizes["band"]
    if not encloses(core, band_box):
        fail(f"the band {band_box} of the sizes file lies outside the core {core}")

    boxes = list(sizes["routing_spaces"])
    for box in boxes:
        for macro in macros:
            if overlaps(box, macro.box):
                fail(f"routing space {box} of the sizes file overlaps {macro.label}, "
                     "so the sizes file does not match the database")

    # Overlapping spaces, such as the rotated strips over the column gaps:
    # the one that stays a box when the other is cut out is cut
    for first in range(len(boxes)):
        for second in range(len(boxes)):
            if first == second or not overlaps(boxes[first], boxes[second]):
                continue
            rest = cut(boxes[first], boxes[second])
            if rest is not None:
                boxes[first] = rest
            elif cut(boxes[second], boxes[first]) is None:
                fail(f"routing spaces {boxes[first]} and {boxes[second]} overlap")
    spaces = [Space(None, box) for box in boxes]

    inner = [macro for macro in macros if encloses(band_box, macro.box)]
    for macro in macros:
        if overlaps(band_box, macro.box) and macro not in inner:
            fail(f"the band {band_box} cuts {macro.label}")
    if len(inner) > 1:
        fail(f"{len(inner)} macros lie in the band, where one is handled")
    spaces += split_band(band_box, inner[0], core) if inner else [Space("band", band_box)]

    # Column gaps that no listed space covers, such as the spine
    columns = sorted({(macro.box[0], macro.box[2]) for macro in macros if macro.master == sizes["bank_master"]})
    for left, right in zip(columns, columns[1:]):
        if right[0] - left[1] <= EPSILON:
            continue
        box = (left[1], core[1], right[0], core[3])
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not any(contains(item.box, middle, -EPSILON) for item in spaces + macros):
            spaces.append(Space("spine", box))

    for space in spaces:
        for macro in macros:
            for side, edge in zip(SIDES, macro_edges(macro.box)):
                if touches(space.box, edge):
                    space.macro_sides.add(opposite(side))
    return spaces, columns


def cut(box, other):
    """The box less the other, when that is still a box."""
    x0, y0, x1, y1 = box
    ox0, oy0, ox1, oy1 = other
    if ox0 <= x0 + EPSILON and x1 - EPSILON <= ox1:
        if oy0 <= y0 + EPSILON < oy1 < y1:
            return (x0, oy1, x1, y1)
        if y0 < oy0 < y1 - EPSILON <= oy1:
            return (x0, y0, x1, oy0)
    if oy0 <= y0 + EPSILON and y1 - EPSILON <= oy1:
        if ox0 <= x0 + EPSILON < ox1 < x1:
            return (ox1, y0, x1, y1)
        if x0 < ox0 < x1 - EPSILON <= ox1:
            return (x0, y0, ox0, y1)
    return None


def macro_edges(box):
    x0, y0, x1, y1 = box
    return [(x0, y0, x0, y1), (x0, y0, x1, y0), (x1, y0, x1, y1), (x0, y1, x1, y1)]


def opposite(side):
    return SIDES[(SIDES.index(side) + 2) % 4]


def touches(box, edge):
    """Whether a macro edge lies on the boundary of a box, over some length."""
    x0, y0, x1, y1 = edge
    if near(x0, x1):
        return (near(x0, box[0]) or near(x0, box[2])) and min(y1, box[3]) - max(y0, box[1]) > EPSILON
    return (near(y0, box[1]) or near(y0, box[3])) and min(x1, box[2]) - max(x0, box[0]) > EPSILON


def find_space(spaces, point):
    found = [space for space in spaces if contains(space.box, point)]
    if not found:
        return None
    return min(found, key=lambda space: (space.box[2] - space.box[0]) * (space.box[3] - space.box[1]))


def name_spaces(spaces, names, core, columns, arrangement):
    for space in spaces:
        if space.base is not None:
            continue
        box = space.box
        if space.axis == 0 and near(box[1], core[1]):
            space.base = "south strip"
        elif space.axis == 0 and near(box[3], core[3]):
            space.base = "north strip"
        elif space.axis == 1 and near(box[0], core[0]):
            space.base = "west strip"
        elif space.axis == 1 and near(box[2], core[2]):
            space.base = "east strip"

    # Interior channels take their name from the pins that face them
    kinds = {"dout1": ("read", "dout1"), "din0/wmask0": ("write", "din0")}
    interior = defaultdict(list)
    for space in spaces:
        if space.base is not None:
            continue
        kind = next((group for group in kinds if group in space.faced), None)
        if kind is None:
            fail(f"routing space {space.box} is neither a strip nor faced by dout1 or din0 pins")
        interior[(kind, space.box[space.axis], space.box[2 + space.axis])].append(space)
    for (kind, _, _), members in interior.items():
        candidates = [name for name in names if any(word in name for word in kinds[kind])]
        members.sort(key=lambda space: space.box[1 - space.axis])
        if len(candidates) == 1:
            for space in members:
                space.base = candidates[0]
        elif len(candidates) == len(members):
            for space, name in zip(members, candidates):
                space.base = name
        else:
            fail(f"cannot match {len(members)} {kind} channels to the names {candidates} of outline.py")

    # Qualifiers for names that several pieces share
    column_names = ["west column", "east column"] if len(columns) == 2 else \
        [f"column {index + 1}" for index in range(len(columns))]
    middle_y = (core[1] + core[3]) / 2
    for space in spaces:
        if space.where:
            continue
        span = (space.box[0], space.box[2])
        if span in columns:
            space.where = column_names[columns.index(span)]
        elif space.axis == 1 and not (near(space.box[1], core[1]) and near(space.box[3], core[3])):
            space.where = "south" if (space.box[1] + space.box[3]) / 2 < middle_y else "north"
    count = defaultdict(int)
    for space in spaces:
        count[space.base] += 1
    for space in spaces:
        space.title = f"{space.base}, {space.where}" if count[space.base] > 1 and space.where else space.base
    titles = defaultdict(list)
    for space in spaces:
        titles[space.title].append(space)
    for title, members in titles.items():
        if len(members) > 1:
            members.sort(key=lambda space: (space.box[0], space.box[1]))
            for index, space in enumerate(members):
                space.title = f"{title} {index + 1}"

    missing = [name for name in names if not any(space.base == name for space in spaces)]
    if missing:
        fail(f"{', '.join(missing)} of the {arrangement} arrangement of outline.py is not in the sizes file")


def order_spaces(spaces, names):
    rank = {name: index for index, name in enumerate(names)}
    return sorted(spaces, key=lambda space: (rank.get(space.base, len(names)), space.base,
                                             space.box[0], space.box[1]))


def link(spaces):
    junctions = []
    for first in range(len(spaces)):
        for second in range(first + 1, len(spaces)):
            point = shared_edge(spaces[first].box, spaces[second].box)
            if point is None:
                continue
            junctions.append((point, (first, second)))
            spaces[first].junctions.append(len(junctions) - 1)
            spaces[second].junctions.append(len(junctions) - 1)
    return junctions


# =============================================================================
# Pins and ports
# =============================================================================


def macro_pins(macros, spaces, dbu):
    pins = []
    for macro in macros:
        x0, y0, x1, y1 = macro.box
        for iterm in macro.inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = mterm.getName()
            group = PIN_GROUPS.get(name.split("[")[0])
            if group is None:
                fail(f"{macro.label}/{name} belongs to no pin group")
            px0, py0, px1, py1 = um_box(iterm.getBBox(), dbu)
            x, y = (px0 + px1) / 2, (py0 + py1) / 2
            gaps = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
            side = min(gaps, key=gaps.get)
            point = {"west": (x0 - STEP_UM, y), "south": (x, y0 - STEP_UM),
                     "east": (x1 + STEP_UM, y), "north": (x, y1 + STEP_UM)}[side]
            space = find_space(spaces, point)
            if space is None:
                fail(f"pin {macro.label}/{name} on the {side} edge at ({x:.2f}, {y:.2f}) "
                     "faces no space of the sizes file")
            space.faced.add(group)
            pins.append({"macro": macro, "name": name, "group": group, "side": side,
                         "point": point, "space": space, "net": iterm.getNet()})

        ends = defaultdict(int)
        for pin in pins:
            if pin["macro"] is macro and pin["group"] == PORT_ZERO_END:
                ends[pin["space"]] += 1
        macro.port_zero_space = max(ends, key=ends.get) if ends else None
    return pins


def check_edges(macros, spaces):
    for macro in macros:
        x0, y0, x1, y1 = macro.box
        for fraction in (0.1, 0.3, 0.5, 0.7, 0.9):
            x = x0 + fraction * (x1 - x0)
            y = y0 + fraction * (y1 - y0)
            for side, point in (("west", (x0 - STEP_UM, y)), ("south", (x, y0 - STEP_UM)),
                                ("east", (x1 + STEP_UM, y)), ("north", (x, y1 + STEP_UM))):
                if any(contains(other.box, point, 0.0) for other in macros if other is not macro):
                    continue
                if find_space(spaces, point) is None:
                    fail(f"the {side} edge of {macro.label} faces no space of the sizes file "
                         f"at ({point[0]:.2f}, {point[1]:.2f})")


def ports(block, spaces, core, dbu):
    die = um_box(block.getDieArea(), dbu)
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        placed = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE"]
        if not placed:
            fail(f"port {name} is not placed")
        px0, py0, px1, py1 = um_box(placed[0].getBBox(), dbu)
        x, y = (px0 + px1) / 2, (py0 + py1) / 2
        gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        x = min(max(x, core[0] + PORT_STEP_UM), core[2] - PORT_STEP_UM)
        y = min(max(y, core[1] + PORT_STEP_UM), core[3] - PORT_STEP_UM)
        point = {"west": (core[0] + PORT_STEP_UM, y), "south": (x, core[1] + PORT_STEP_UM),
                 "east": (core[2] - PORT_STEP_UM, y), "north": (x, core[3] - PORT_STEP_UM)}[side]
        space = find_space(spaces, point)
        if space is None:
            fail(f"port {name} on the {side} edge at ({x:.2f}, {y:.2f}) reaches no space")
        found.append({"name": name, "bus": re.sub(r"\[\d+\]$", "[*]", name), "side": side,
                      "point": point, "space": space, "net": bterm.getNet()})
    return found


# =============================================================================
# Units and their bands
# =============================================================================


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    if TIE_CELL.search(inst.getMaster().getName()):
        return "tie"
    match = UNIT_NAME.match(name)
    return match.group(1) if match else "top"


def unit_group(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def homes(pins, main_band):
    """Band of each unit that drives or loads a port-0 pin of a bank.

    A lane, lane control or bank wrapper lies in the band that its banks'
    port-0 ends face, when they all face one. Every other unit lies in the
    main band."""
    faced = defaultdict(set)
    for pin in pins:
        if pin["net"] is None or pin["name"].split("[")[0] not in PORT_ZERO_PINS:
            continue
        end = pin["macro"].port_zero_space
        for iterm in pin["net"].getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isBlock():
                faced[unit_of(inst)].add(end)
    home = {}
    for unit, ends in faced.items():
        if unit == "tie":
            continue
        end = next(iter(ends))
        if len(ends) == 1 and end is not None and end.is_band:
            home[unit] = end
    return defaultdict(lambda: main_band, home)


# =============================================================================
# Routes
# =============================================================================


class Router:
    def __init__(self, spaces, junctions):
        self.spaces = spaces
        self.junctions = junctions
        self.load = defaultdict(int)

    def cost(self, space, a, b):
        along = abs(space.along(a) - space.along(b))
        across = abs(space.across(a) - space.across(b))
        return along + ACROSS_WEIGHT * across + LOAD_COST_UM * self.load[space] / space.width

    def search(self, starts, targets):
        """Cheapest chain of spaces from the start junctions to a junction of a target."""
        best = {}
        heap = []
        for cost, junction, step in starts:
            heapq.heappush(heap, (cost, junction, step))
        while heap:
            cost, junction, step = heapq.heappop(heap)
            if junction in best:
                continue
            best[junction] = step
            point, pair = self.junctions[junction]
            if any(self.spaces[index] in targets for index in pair):
                path = []
                while step is not None:
                    path.append(step[:3])
                    step = best.get(step[3])
                return list(reversed(path))
            for index in pair:
                space = self.spaces[index]
                if space in targets:
                    continue
                for other in space.junctions:
                    if other in best or other == junction:
                        continue
                    end = self.junctions[other][0]
                    # A hop between two junctions on one side of a space
                    # only slides along its edge, and would count the space
                    # at its end as if nets ran in it.
                    if same_side(space.box, point, end):
                        continue
                    heapq.heappush(heap, (cost + self.cost(space, point, end), other,
                                          (space, point, end, junction)))
        return None

    def from_point(self, space, point, targets):
        if space in targets:
            return []
        starts = []
        for junction in space.junctions:
            end = self.junctions[junction][0]
            starts.append((self.cost(space, point, end), junction, (space, point, end, None)))
        return self.search(starts, targets)

    def between(self, source, targets):
        starts = [(0.0, junction, None) for junction in source.junctions]
        return self.search(starts, targets)

    def commit(self, path):
        for space, _, _ in path:
            self.load[space] += 1


def same_side(box, a, b):
    return any(near(a[index], box[index]) and near(b[index], box[index])
               or near(a[index], box[index + 2]) and near(b[index], box[index + 2]) for index in (0, 1))


def crosses(space, start, end):
    low = space.box[1 - space.axis]
    high = space.box[3 - space.axis]
    reach = STEP_UM + EPSILON
    sides = [space.across(point) - low <= reach or high - space.across(point) <= reach
             for point in (start, end)]
    return (space.width > 2 * reach and sides[0] and sides[1]
            and abs(space.across(start) - space.across(end)) >= space.width - 2 * reach)


class Demand:
    def __init__(self):
        self.along = defaultdict(lambda: defaultdict(list))
        self.across = defaultdict(set)
        self.rows = defaultdict(lambda: defaultdict(lambda: {"nets": set(), "run": 0.0, "units": set(),
                                                              "faces": False}))

    def add(self, path, net, label, units, faced_space=None):
        if faced_space is not None:
            row = self.rows[faced_space][label]
            row["nets"].add(net)
            row["units"] |= units
            row["faces"] = True
        for space, start, end in path:
            a0, a1 = sorted((space.along(start), space.along(end)))
            self.along[space][net].append((a0, a1))
            if crosses(space, start, end):
                self.across[space].add(net)
            row = self.rows[space][label]
            row["nets"].add(net)
            row["units"] |= units
            row["run"] = max(row["run"], a1 - a0)

    def peak(self, space):
        events = []
        for spans in self.along[space].values():
            for low, high in merge(spans):
                events.append((low, 0))
                events.append((high, 1))
        events.sort()
        count = best = 0
        for _, kind in events:
            count += 1 if kind == 0 else -1
            best = max(best, count)
        return best

    def mean(self, space):
        total = sum(high - low for spans in self.along[space].values() for low, high in merge(spans))
        return total / space.length if space.length > 0 else 0.0


def route_all(block, pins, port_list, spaces, junctions, home, main_band):
    router = Router(spaces, junctions)
    demand = Demand()
    skipped = 0
    unconnected = []

    by_net = defaultdict(lambda: {"pins": [], "ports": []})
    for pin in pins:
        if pin["net"] is not None:
            by_net[pin["net"].getName()]["pins"].append(pin)
    for port in port_list:
        if port["net"] is not None:
            by_net[port["net"].getName()]["ports"].append(port)

    # Nets with a macro pin or a port
    for name in sorted(by_net):
        entry = by_net[name]
        net = (entry["pins"] or entry["ports"])[0]["net"]
        units = {unit_of(iterm.getInst()) for iterm in net.getITerms()
                 if not iterm.getInst().getMaster().isBlock()}
        if not units and not entry["pins"]:
            unconnected += [port["name"] for port in entry["ports"]]
            continue
        if not units and not entry["ports"]:
            skipped += 1
            continue
        hosts = {home[unit] for unit in units if unit != "tie"}
        if not hosts:
            hosts = {home[pin["macro"].label] for pin in entry["pins"]} or {main_band}
        groups = {unit_group(unit) for unit in units}
        for pin in entry["pins"]:
            path = router.from_point(pin["space"], pin["point"], hosts)
            if path is None:
                fail(f"no route from {pin['macro'].label}/{pin['name']} to a band")
            label = (pin["macro"].label, pin["side"], pin["group"])
            demand.add(path, name, label, groups, pin["space"])
            router.commit(path)
        for port in entry["ports"]:
            path = router.from_point(port["space"], port["point"], hosts)
            if path is None:
                fail(f"no route from port {port['name']} to a band")
            label = ("ports", port["side"], port["bus"])
            port["route"] = [space.title for space, _, _ in path]
            demand.add(path, name, label, groups or {"(macro only)"}, port["space"])
            router.commit(path)
        link_bands(router, demand, name, hosts, main_band, groups)

    # Nets between cells in two bands, with no macro pin or port
    for net in block.getNets():
        name = net.getName()
        if name in by_net or net.getSigType() in ("POWER", "GROUND"):
            continue
        units = {unit_of(iterm.getInst()) for iterm in net.getITerms()}
        hosts = {home[unit] for unit in units if unit != "tie"}
        if len(hosts) > 1:
            link_bands(router, demand, name, hosts, main_band, {unit_group(unit) for unit in units})
    return demand, skipped, unconnected


def link_bands(router, demand, name, hosts, main_band, groups):
    if len(hosts) < 2:
        return
    anchor = main_band if main_band in hosts else min(hosts, key=lambda space: space.title)
    for host in sorted(hosts - {anchor}, key=lambda space: space.title):
        path = router.between(anchor, {host})
        if path is None:
            fail(f"no route between {anchor.title} and {host.title}")
        demand.add(path, name, ("bands", "", f"{anchor.title} to {host.title}"), groups)
        router.commit(path)


# =============================================================================
# Supply
# =============================================================================


def supply_shapes(block, dbu):
    """Supply wires and via pads on the signal layers, each with a pad flag."""
    shapes = defaultdict(list)
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    x, y = wire.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in SIGNAL_LAYERS:
                            shapes[layer.getName()].append((((x + box.xMin()) / dbu, (y + box.yMin()) / dbu,
                                                             (x + box.xMax()) / dbu, (y + box.yMax()) / dbu), True))
                else:
                    layer = wire.getTechLayer()
                    if layer.getName() in SIGNAL_LAYERS:
                        pad = wire.getWireShapeType() not in ("STRIPE", "FOLLOWPIN", "RING")
                        shapes[layer.getName()].append((um_box(wire, dbu), pad))
    return shapes


class Layers:
    def __init__(self, block, tech, dbu):
        self.direction = {}
        self.tracks = {}
        self.clearance = {}
        for name in SIGNAL_LAYERS:
            layer = tech.findLayer(name)
            grid = block.findTrackGrid(layer) if layer is not None else None
            if grid is None:
                fail(f"the database has no {name} tracks")
            self.direction[name] = 0 if layer.getDirection() == "HORIZONTAL" else 1
            # Horizontal wires sit on the y grid, vertical ones on the x grid
            positions = grid.getGridY() if self.direction[name] == 0 else grid.getGridX()
            self.tracks[name] = [value / dbu for value in sorted(positions)]
            self.clearance[name] = (layer.getSpacing() + layer.getWidth() / 2) / dbu
        self.pitch = {name: tech.findLayer(name).getPitch() / dbu for name in SIGNAL_LAYERS}


def count_tracks(layers, shapes, layer, box, low, high):
    """Tracks of a layer between low and high, those that supply wires in the
    box take, and those that the wires and via pads take together."""
    axis = layers.direction[layer]
    tracks = layers.tracks[layer]
    first = bisect.bisect_left(tracks, low - EPSILON)
    last = bisect.bisect_right(tracks, high + EPSILON)
    clearance = layers.clearance[layer]
    wires, every = [], []
    for shape, pad in shapes[layer]:
        if overlaps(shape, box):
            span = (shape[1 - axis] - clearance, shape[3 - axis] + clearance)
            every.append(span)
            if not pad:
                wires.append(span)

    def blocked(spans):
        count = 0
        for span_low, span_high in merge(spans):
            lo = max(first, bisect.bisect_right(tracks, span_low))
            hi = min(last, bisect.bisect_left(tracks, span_high))
            count += max(0, hi - lo)
        return count

    return max(0, last - first), blocked(wires), blocked(every)


def supply(space, layers, shapes):
    """Tracks per layer along and across a space, after the grid and the adjustment."""
    box = space.box
    cross_low, cross_high = box[1 - space.axis], box[3 - space.axis]
    along_low, along_high = box[space.axis], box[2 + space.axis]
    low_side, high_side = (("south", "north"), ("west", "east"))[space.axis]
    end_low, end_high = (("west", "east"), ("south", "north"))[space.axis]
    if low_side in space.macro_sides:
        cross_low += HALO_UM
    if high_side in space.macro_sides:
        cross_high -= HALO_UM
    if end_low in space.macro_sides:
        along_low += HALO_UM
    if end_high in space.macro_sides:
        along_high -= HALO_UM

    result = {"along": {}, "across": {}, "usable_width": cross_high - cross_low,
              "usable_length": along_high - along_low}
    for layer in SIGNAL_LAYERS:
        runs_along = layers.direction[layer] == space.axis
        low, high = (cross_low, cross_high) if runs_along else (along_low, along_high)
        total, wires, blocked = count_tracks(layers, shapes, layer, box, low, high)
        left = math.floor((total - blocked) * (1.0 - ADJUSTMENT[layer]) + 1e-9)
        result["along" if runs_along else "across"][layer] = {
            "tracks": total, "wires": wires, "pads": blocked - wires, "left": left}
    return result


# =============================================================================
# Reports
# =============================================================================


def ratio(demand, tracks):
    if tracks <= 0:
        return "inf" if demand else "-"
    return f"{demand / tracks:.2f}"


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table_rows(spaces, figures, demand):
    rows = []
    for space in spaces:
        along = figures[space]["along"]
        across = figures[space]["across"]
        along_total = sum(entry["left"] for entry in along.values())
        across_total = sum(entry["left"] for entry in across.values())
        peak = demand.peak(space)
        crossing = len(demand.across[space])
        cells = [space.title, f"{space.width:.2f}", f"{space.length:.2f}", str(peak), f"{demand.mean(space):.1f}"]
        for layer in SIGNAL_LAYERS:
            cells.append(str(along[layer]["left"]) if layer in along else "-")
        cells += [str(along_total), ratio(peak, along_total)]
        if crossing:
            cells += [str(crossing), str(across_total), ratio(crossing, across_total)]
        else:
            cells += ["-", "-", "-"]
        rows.append(cells)
    return rows


RULE_TEXT = """\
Every standard cell is taken to lie in a band. A lane, lane control or bank
wrapper lies in the band that its banks' port-0 ends face, and every other
unit lies in the main band. The probe table leaves narrow gaps to the sides
of the band, which are counted as spaces of their own and hold no logic. A
macro pin belongs to the space that its macro edge faces, and a port to the
space just inside the core edge beside it. Each pin and port is reached
from the nearest band that holds a cell of its net, by the route that is
shortest along the spaces it passes. A net counts once in each space on
such a route, from where it enters the space to its farthest pin there, so
a net to the far end of a bank runs the whole length of the channel beside
it. A net with cells in two bands also runs once between them. The demand
along a space is the largest number of nets over one cross-section, which
lies at its band end where it meets a band. The mean is the sum of the
nets' lengths in the space over its length. A net counts across a space
when it enters by one long side and leaves by the other. The supply along a
space is the number of tracks of each layer in that direction within its
width less 2 um beside each macro. A track is taken off when a supply shape
on its layer in the space comes closer to it than the layer's spacing and
half its width (met1 rails, met4 straps and the met2 and met3 pads of the
strap vias). What is left is reduced by the global router's adjustment
(met1 40%, met2 30%, met3 and met4 10%) and rounded down. The supply across
counts the other two layers over the length in the same way. A ratio is
demand over supply. A band row counts only the nets that pass through it to
reach another band, because the wiring of the band logic is not estimated."""


def write_table(path, arrangement, spaces, figures, demand):
    header = ["Space", "Width", "Length", "Nets along", "Mean", "met1", "met2", "met3", "met4",
              "Tracks along", "Ratio", "Nets across", "Tracks across", "Ratio"]
    lines = [
        ".. " + "=" * 75,
        ".. floorplan_channels.rst : routing demand and supply of each space",
        ".. " + "=" * 75,
        ".. Generated by flow/channel_demand.py (make channels) from the floorplan",
        f".. database {os.path.basename(TABLE_SOURCE)}; do not edit by hand.",
        "",
        f"The routing demand and supply of the {arrangement} arrangement are listed",
        f"in Table {TABLE_NUMBER}, per space. Widths and lengths are in um, demand is in nets and",
        "supply is in tracks after the power grid and the router's adjustment.",
        "",
        f".. table:: Table {TABLE_NUMBER}. Routing demand and supply, {arrangement} arrangement",
        "",
    ]
    lines += rst_table(header, table_rows(spaces, figures, demand))
    lines += [""] + RULE_TEXT.splitlines() + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_report(path, arrangement, spaces, figures, demand, port_list, layers, left_out, odb_path, sizes_path):
    lines = [
        f"Channel demand, {arrangement} arrangement",
        f"database   {odb_path}",
        f"sizes      {sizes_path}",
        "",
        "Track pitch  " + "  ".join(f"{layer} {layers.pitch[layer]:.2f}" for layer in SIGNAL_LAYERS),
        "Adjustment   " + "  ".join(f"{layer} {ADJUSTMENT[layer]:.2f}" for layer in SIGNAL_LAYERS),
        f"Halo         {HALO_UM:.1f} um beside each macro",
        f"Nets of macro pins without standard cells, left out  {left_out[0]}",
        f"Ports without loads or drivers, left out             {len(left_out[1])}",
        "  " + " ".join(sorted(left_out[1])),
        "",
        "Space                          width  length  nets along  mean  across  tracks along  ratio",
    ]
    for space in spaces:
        along = sum(entry["left"] for entry in figures[space]["along"].values())
        peak = demand.peak(space)
        lines.append(f"{space.title:28s} {space.width:7.2f} {space.length:7.2f} {peak:11d} "
                     f"{demand.mean(space):5.1f} {len(demand.across[space]):7d} {along:13d}  "
                     f"{ratio(peak, along)}")

    for space in spaces:
        figure = figures[space]
        box = space.box
        lines += [
            "",
            "=" * 78,
            f"{space.title}",
            "=" * 78,
            f"box          {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}",
            f"runs         {'east-west' if space.axis == 0 else 'north-south'}, "
            f"width {space.width:.2f} um, length {space.length:.2f} um",
            f"macro sides  {', '.join(sorted(space.macro_sides)) or 'none'}",
            f"usable       width {figure['usable_width']:.2f} um, length {figure['usable_length']:.2f} um",
            "",
            "Layer  direction  tracks  wires  pads  left after adjustment",
        ]
        for key in ("along", "across"):
            for layer, entry in figure[key].items():
                lines.append(f"{layer:6s} {key:9s} {entry['tracks']:7d} {entry['wires']:6d} {entry['pads']:5d} "
                             f"{entry['left']:6d}")
        lines += ["", f"Demand along {demand.peak(space)} nets (mean {demand.mean(space):.1f}), "
                      f"across {len(demand.across[space])} nets", ""]
        rows = demand.rows.get(space, {})
        if rows:
            lines.append("Source                                      nets  run um  use     units")
        for label in sorted(rows, key=row_order):
            row = rows[label]
            source = " ".join(part for part in label if part)
            use = "through" if not row["faces"] else ("pins" if row["run"] > 0 else "at edge")
            units = ", ".join(sorted(row["units"]))
            lines.append(f"{source:42s} {len(row['nets']):5d} {row['run']:7.1f}  {use:7s} {units}")

    lines += ["", "=" * 78, "Ports", "=" * 78, "",
              "Edge   port                      count  route to the band (ports)"]
    buses = defaultdict(lambda: defaultdict(int))
    for port in port_list:
        if "route" in port:
            route = " > ".join(port["route"]) or f"{port['space'].title}, at its edge"
            buses[(port["side"], port["bus"])][route] += 1
    for (side, bus), routes in sorted(buses.items()):
        for index, (route, count) in enumerate(sorted(routes.items())):
            head = f"{side:6s} {bus:25s} {sum(routes.values()):5d}" if index == 0 else " " * 38
            lines.append(f"{head}  {route} ({count})")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def row_order(label):
    owner, side, group = label
    rank = GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER)
    return (owner == "ports", owner == "bands", owner, side, rank, group)


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Routing demand and supply of each floorplan space.")
    parser.add_argument("--odb", required=True, help="floorplan database with placed macros and ports")
    parser.add_argument("--sizes", required=True, help="sizes.tcl written by outline.py")
    parser.add_argument("--out", required=True, help="folder for channel_table.rst and channel_report.txt")
    parser.add_argument("--table", type=int, default=1, help="number of the table in its document")
    args = parser.parse_args(sys.argv[1:])
    global TABLE_NUMBER, TABLE_SOURCE
    TABLE_NUMBER, TABLE_SOURCE = args.table, args.odb

    sizes = read_sizes(args.sizes)
    names = planned_names(sizes)
    if not os.path.isfile(args.odb):
        fail(f"no database at {args.odb}")

    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [Macro(inst, dbu) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.isPlaced()]
    if not macros:
        fail(f"{args.odb} has no placed macros")
    core = um_box(block.getCoreArea(), dbu)
    if any(abs(a - b) > 0.01 for a, b in zip(core, sizes["core"])):
        fail(f"the database core {core} is not the core {sizes['core']} of the sizes file")

    # Spaces, named and linked
    spaces, columns = build_spaces(sizes, macros, core)
    pins = macro_pins(macros, spaces, dbu)
    check_edges(macros, spaces)
    name_spaces(spaces, names, core, columns, sizes["arrangement"])
    spaces = order_spaces(spaces, names)
    junctions = link(spaces)
    main_band = next(space for space in spaces if space.base == "band")
    port_list = ports(block, spaces, core, dbu)

    # Demand
    home = homes(pins, main_band)
    demand, skipped, unconnected = route_all(block, pins, port_list, spaces, junctions, home, main_band)

    # Supply
    layers = Layers(block, block.getDataBase().getTech(), dbu)
    shapes = supply_shapes(block, dbu)
    figures = {space: supply(space, layers, shapes) for space in spaces}

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "channel_table.rst")
    report = os.path.join(args.out, "channel_report.txt")
    write_table(table, sizes["arrangement"], spaces, figures, demand)
    write_report(report, sizes["arrangement"], spaces, figures, demand, port_list, layers,
                 (skipped, unconnected), args.odb, args.sizes)
    print(f"channel_demand: {len(spaces)} spaces, {len(pins)} macro pins, {len(port_list)} ports")
    print(f"channel_demand: wrote {table} and {report}")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
