#!/usr/bin/env python3
# =============================================================================
# views_layout.py : GDS, abstract LEF and pin order file agree
# =============================================================================

import argparse
import re
import sys

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
GRID_LAYERS = {"met4", "met5"}


def read_lef(path, design):
    """The macro's size, origin and pins, with each pin's layers and rectangles."""
    text = re.sub(r"#.*", "", open(path).read())
    block = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not block or block.group(1) != design:
        raise ValueError(f"{path}: no MACRO {design}")
    body = block.group(2)

    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError(f"{path}: MACRO {design} has no SIZE")
    origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                corners = [word for word in words[words.index("RECT") + 1:] if word != "MASK"]
                shapes.append((layer, tuple(float(value) for value in corners[-4:])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def read_pin_order(path):
    rows = []
    with open(path) as lines:
        header = next(lines).split()
        if header[:6] != ["edge", "order", "layer", "x_um", "y_um", "port"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in lines:
            if line.strip():
                edge, order, layer, x, y, port = line.split()
                rows.append((port, layer, float(x), float(y)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    results = []

    def result(ok, text):
        results.append(("pass" if ok else "FAIL", text))

    lef = read_lef(args.lef, args.design)
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]

    # =========================================================================
    # GDS against the LEF's SIZE
    # =========================================================================

    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.design], f"GDS top cells: {', '.join(tops) or 'none'}")

    if args.design in tops:
        box = layout.cell(args.design).bbox()
        dbu = layout.dbu
        expected = [-origin_x, -origin_y, width - origin_x, height - origin_y]
        found = [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]
        same = all(abs(a - b) <= dbu for a, b in zip(found, expected))
        result(same, "GDS bounding box (%.3f %.3f) to (%.3f %.3f) um, LEF SIZE %.3f BY %.3f"
               % (*found, width, height))

    # =========================================================================
    # LEF pins by layer
    # =========================================================================

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    stray = sorted(name for name, pin in signals.items()
                   if not pin["shapes"] or {layer for layer, _ in pin["shapes"]} - SIGNAL_LAYERS)
    result(not stray, f"{len(signals)} signal pins on met1 to met4"
           + (f", not so: {' '.join(stray[:8])}" if stray else ""))

    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        counts = ", ".join(f"{sum(1 for layer, _ in pin['shapes'] if layer == each)} on {each}"
                           for each in sorted(layers))
        result(layers == GRID_LAYERS, f"{pin['use'].lower()} pin {name}: {counts or 'no shapes'}")
    if not supplies:
        result(False, "no power or ground pin")

    # =========================================================================
    # Pin order file against the LEF
    # =========================================================================

    order = read_pin_order(args.pins)
    listed = {port for port, *_ in order}
    misplaced = []
    for port, layer, x, y in order:
        shapes = signals.get(port, {}).get("shapes", [])
        if not any(each == layer and left - 0.001 <= x <= right + 0.001 and bottom - 0.001 <= y <= top + 0.001
                   for each, (left, bottom, right, top) in shapes):
            misplaced.append(port)
    result(not misplaced, f"{len(order)} ports of the pin order file on their LEF pins"
           + (f", not so: {' '.join(misplaced[:8])}" if misplaced else ""))
    unlisted = sorted(set(signals) - listed)
    result(not unlisted, "every LEF signal pin in the pin order file"
           + (f", not so: {' '.join(unlisted[:8])}" if unlisted else ""))

    print(f"Layout views of {args.design}")
    for verdict, text in results:
        print(f"  {verdict:4}  {text}")
    return 1 if any(verdict != "pass" for verdict, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
