#!/usr/bin/env python3
# =============================================================================
# views_compare.py : timing models against the block's own port timing
# =============================================================================

import argparse
import bisect
import csv
import hashlib
import re
import sys
from pathlib import Path

from views_layout import read_lef

# =============================================================================
# Liberty
# =============================================================================

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield ("string", quoted) if quoted is not None else ("mark", mark) if mark else ("word", word)


def parse_liberty(path):
    """The library group, with nested groups and simple and complex attributes."""
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def statement():
        kind, name = take()
        if kind != "word":
            raise ValueError(f"{path}: expected a name, found {name!r}")
        kind, mark = take()
        if mark == ":":
            kind, value = take()
            if position < len(stream) and stream[position] == ("mark", ";"):
                take()
            return name, value, None
        if mark != "(":
            raise ValueError(f"{path}: expected ( or : after {name}")
        args = []
        while True:
            kind, value = take()
            if kind == "mark" and value == ")":
                break
            if not (kind == "mark" and value == ","):
                args.append(value)
        if position < len(stream) and stream[position] == ("mark", "{"):
            take()
            group = Group(name, args)
            while stream[position:position + 1] != [("mark", "}")]:
                key, value, child = statement()
                if child is not None:
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(key, value)
            take()
            return name, None, group
        if position < len(stream) and stream[position] == ("mark", ";"):
            take()
        return name, args, None

    name, _, library = statement()
    if name != "library" or library is None:
        raise ValueError(f"{path}: no library group")
    return library


def numbers(strings):
    return [float(value) for value in " ".join(strings).replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear in one index, beyond the ends as well, as the timer does."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def lookup(table, templates, conditions):
    """The table's value at the given template variables."""
    if table.args == ["scalar"]:
        return numbers(table.attributes["values"])[0]
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in conditions:
            raise ValueError(f"no condition given for the index {variable}")
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((numbers(index), conditions[variable]))
    flat = numbers(table.attributes["values"])
    if len(axes) == 1:
        return interpolate(axes[0][0], flat, axes[0][1])
    (first, first_point), (second, second_point) = axes
    along = [interpolate(second, flat[row * len(second):(row + 1) * len(second)], second_point)
             for row in range(len(first))]
    return interpolate(first, along, first_point)


def model_pins(library, design):
    cells = [cell for cell in library.children("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ValueError(f"no cell {design} in the library")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
    return pins


# =============================================================================
# Comparison
# =============================================================================

# Liberty timing type and table for each measured figure
TIMING_TYPE = {"setup": "setup_{edge}", "hold": "hold_{edge}", "output": "{edge}_edge"}
TABLE = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
         ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
         ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}
EDGE = {"rise": "rising", "fall": "falling"}


def compare_corner(design, corner, out, limits):
    library = parse_liberty(out / f"{design}_{corner}.lib")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pins = model_pins(library, design)

    rows = []
    measured = set()
    with open(out / "work" / f"measure_{corner}.tsv") as table:
        for figure in csv.DictReader(table, delimiter="\t"):
            port, check, related = figure["port"], figure["check"], figure["related"]
            edge = EDGE[figure["edge"]]
            timing_type = TIMING_TYPE[check].format(edge=edge)
            measured.add((port, related, timing_type))
            block = float(figure["ns"])
            model = None
            for timing in pins[port].children("timing") if port in pins else []:
                if (timing.attributes.get("related_pin") == related
                        and timing.attributes.get("timing_type") == timing_type):
                    tables = timing.children(TABLE[(check, figure["data"])])
                    if tables:
                        # The timer adds the pin's own capacitance, which
                        # holds the block's wire to the port, to the load.
                        load = float(figure["load_pf"] or 0.0) + float(pins[port].attributes.get("capacitance", 0.0))
                        conditions = {"total_output_net_capacitance": load, "related_pin_transition": 0.0}
                        model = lookup(tables[0], templates, conditions)
            rows.append((port, check, related, figure["data"], model, block, limits[check]))

    unmeasured = set()
    for port in {row[0] for row in rows}:
        for timing in pins[port].children("timing") if port in pins else []:
            key = (port, timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
            if key[2] and not key[2].endswith("clock_tree_path") and key not in measured:
                unmeasured.add(key)
    return rows, sorted(unmeasured), set(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--check-limit", type=float, required=True)
    parser.add_argument("--output-limit", type=float, required=True)
    args = parser.parse_args()

    limits = {"setup": args.check_limit, "hold": args.check_limit, "output": args.output_limit}
    corners = args.corners.split()
    failed = 0

    print(f"Timing models of {args.design} against the block")
    print()
    print("Each model figure is looked up as a parent's timer does, at the SDC's load on an")
    print("output plus the model pin's capacitance and at an ideal clock edge. The block's")
    print("figure is timed from 6_final.odb with the corner's SPEF, without the SDC's clock")
    print("uncertainty and derates, which write_timing_model leaves out as well. Diff is")
    print("model minus block, in ns.")

    digests = {corner: hashlib.sha256((args.out / f"{args.design}_{corner}.spef").read_bytes()).hexdigest()
               for corner in corners}
    print()
    if len(set(digests.values())) == 1:
        print(f"Parasitics: the {len(corners)} SPEF files have the same content, because the kit has")
        print("one set of extraction rules for every corner.")
    else:
        print("Parasitics: the SPEF files differ between corners.")

    lef_pins = set(read_lef(args.out / f"{args.design}.lef", args.design)["pins"])

    for corner in corners:
        print()
        print(f"{corner}")
        try:
            rows, unmeasured, liberty_pins = compare_corner(args.design, corner, args.out, limits)
        except (OSError, ValueError, KeyError) as error:
            print(f"  FAIL  {args.design}_{corner}.lib: {error}")
            failed += 1
            continue

        if liberty_pins != lef_pins:
            failed += 1
            extra = sorted(liberty_pins - lef_pins)[:6]
            missing = sorted(lef_pins - liberty_pins)[:6]
            print(f"  FAIL  Liberty pins against LEF pins: only in Liberty {extra}, only in LEF {missing}")

        print(f"  {'port':<18} {'check':<7} {'clock':<10} {'data':<5} {'model':>8} {'block':>8} {'diff':>8} {'limit':>7}")
        for port, check, related, data, model, block, limit in rows:
            if model is None:
                failed += 1
                print(f"  {port:<18} {check:<7} {related:<10} {data:<5} {'none':>8} {block:8.3f} {'':>8} {limit:7.3f}  FAIL")
                continue
            difference = round(model - block, 3) + 0.0
            verdict = "" if abs(difference) <= limit else "  FAIL"
            failed += bool(verdict)
            print(f"  {port:<18} {check:<7} {related:<10} {data:<5} {model:8.3f} {block:8.3f} "
                  f"{difference:8.3f} {limit:7.3f}{verdict}")
        unmatched = sorted(set(args.ports.split()) - {row[0] for row in rows})
        if unmatched:
            failed += len(unmatched)
            print(f"  FAIL  no block figure for {' '.join(unmatched)}")
        for port, related, timing_type in unmeasured:
            print(f"  note: {port} has a {timing_type} arc on {related} that the block's port clock does not time")

    print()
    print(f"Result: {'FAIL' if failed else 'pass'}, {failed} figures or files beyond their limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
