# =============================================================================
# eco_report.py : cells, wires and steps of an ECO against its base
# =============================================================================

import argparse
import json
import re
import sys

import odb

CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf|buf|inv|bufinv|dlygate|dlymetal|s?dlclkp)_")


def plain(name):
    return name.replace("\\", "")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_logic(inst):
    return any(iterm.getSigType() not in ("POWER", "GROUND") for iterm in inst.getITerms())


def cells(block):
    """{name: (master, x, y, orientation, status)} of every cell with a signal
    pin, fill, taps and decaps left out."""
    found = {}
    for inst in block.getInsts():
        if is_logic(inst):
            x, y = inst.getLocation()
            found[plain(inst.getName())] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def wire_print(wire):
    """The wire's path as the database encodes it."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            found.append((operation, decoder.getLayer().getName(), decoder.getWireType()))
        elif operation == odb.dbWireDecoder.POINT:
            found.append((operation, tuple(decoder.getPoint())))
        elif operation == odb.dbWireDecoder.POINT_EXT:
            found.append((operation, tuple(decoder.getPoint_ext())))
        elif operation == odb.dbWireDecoder.VIA:
            found.append((operation, decoder.getVia().getName()))
        elif operation == odb.dbWireDecoder.TECH_VIA:
            found.append((operation, decoder.getTechVia().getName()))
        else:
            found.append((operation,))
        operation = decoder.next()
    return tuple(found)


def wires(block):
    return {plain(net.getName()): wire_print(net.getWire()) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None}


def grid(block):
    found = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else box.getTechVia().getName() if box.isVia() and box.getTechVia() else "via"
                found.add((plain(net.getName()), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def clock_tree(block, ports):
    """(cells of the tree with master and place, {tree net: its sinks}) from
    the clock ports through buffers, inverters and clock gates."""
    tree, sinks, stack, seen = {}, {}, [], set()
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            stack.append(bterm.getNet())
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = set()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            gate_pin = iterm.getMTerm().getName() in ("A", "CLK") or not re.search(r"dlclkp", master.getName())
            if CLOCK_CELL.search(master.getName()) and outputs and gate_pin:
                x, y = inst.getLocation()
                tree[plain(inst.getName())] = (master.getName(), x, y)
                stack.extend(term.getNet() for term in outputs)
            else:
                loads.add(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
        sinks[plain(net.getName())] = loads
    return tree, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="database before the ECO")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--patch", required=True, help="record of eco_patch.py")
    parser.add_argument("--steps", action="append", default=[], help="tab-separated step times")
    parser.add_argument("--clock", action="append", default=[], help="clock ports")
    parser.add_argument("--max-added", type=int, default=80)
    parser.add_argument("--max-moved", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, base = read(args.base)
    _, eco = read(args.eco)
    patch = json.load(open(args.patch))
    before, after = cells(base), cells(eco)

    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    kept = before.keys() & after.keys()
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1:4] != after[name][1:4])
    diodes = [name for name in added if "diode" in after[name][0]]
    old_wires, new_wires = wires(base), wires(eco)
    rerouted = sorted(name for name in old_wires.keys() | new_wires.keys() if old_wires.get(name) != new_wires.get(name))

    macros_moved = sorted(plain(inst.getName()) for inst in base.getInsts() if inst.getMaster().isBlock()
                          and (eco.findInst(inst.getName()) is None
                               or eco.findInst(inst.getName()).getLocation() != inst.getLocation()
                               or eco.findInst(inst.getName()).getOrient() != inst.getOrient()))
    old_grid, new_grid = grid(base), grid(eco)
    grid_changes = len(old_grid ^ new_grid)
    old_tree, old_sinks = clock_tree(base, args.clock)
    new_tree, new_sinks = clock_tree(eco, args.clock)
    tree_changes = sorted(name for name in old_tree.keys() | new_tree.keys() if old_tree.get(name) != new_tree.get(name))
    new_flops = {flop["flop"] for flop in patch.get("flops", [])}
    sinks_added, sinks_other = [], []
    for net in sorted(old_sinks.keys() | new_sinks.keys()):
        for sink in sorted(new_sinks.get(net, set()) - old_sinks.get(net, set())):
            (sinks_added if sink.rpartition("/")[0] in new_flops else sinks_other).append(f"{net}: {sink} added")
        for sink in sorted(old_sinks.get(net, set()) - new_sinks.get(net, set())):
            sinks_other.append(f"{net}: {sink} removed")

    steps = [(entry["step"], entry["seconds"]) for entry in patch.get("steps", [])]
    for path in args.steps:
        with open(path) as stream:
            for line in stream:
                label, _, seconds = line.rstrip("\n").partition("\t")
                if label:
                    steps.append((label, float(seconds)))

    # The limit applies to the cells that the patch and its repair add.
    # Antenna diodes, which the route's antenna repair puts in, are counted
    # apart, as sign-off's cells_added figure leaves them out; the total
    # with them is reported beside it.
    logic = [name for name in added if name not in diodes]
    failures = []
    if len(logic) > args.max_added:
        failures.append(f"{len(logic)} cells added besides antenna diodes, limit {args.max_added}")
    if len(moved) > args.max_moved:
        failures.append(f"{len(moved)} cells moved, limit {args.max_moved}")
    if macros_moved:
        failures.append(f"{len(macros_moved)} macros moved")
    if grid_changes:
        failures.append(f"{grid_changes} power grid shapes changed")
    if tree_changes or sinks_other:
        failures.append(f"clock tree changed: {len(tree_changes)} cells, {len(sinks_other)} sinks beside the new flops")

    summary = [
        ("Cells added, diodes apart", len(logic), f"limit {args.max_added}"),
        ("Antenna diodes added", len(diodes), f"{len(added)} cells in all"),
        ("Cells removed", len(removed), ""),
        ("Cells resized", len(resized), ""),
        ("Cells moved", len(moved), f"limit {args.max_moved}"),
        ("Nets rerouted", len(rerouted), ""),
        ("Endpoints changed", len(patch.get("changed_endpoints", [])), ""),
        ("Endpoints verified equal", patch.get("endpoints_verified", 0), ""),
        ("Macros moved", len(macros_moved), ""),
        ("Power grid shapes changed", grid_changes, ""),
        ("Clock tree cells changed", len(tree_changes), ""),
        ("Clock sinks added (new flops)", len(sinks_added), ""),
        ("Other clock sink changes", len(sinks_other), ""),
    ]
    table = [f"  {label:<32}{count:>8}" + (f"   ({note})" if note else "") for label, count, note in summary]
    lines = ["ECO report", "", f"Base database  {args.base}", f"ECO database   {args.eco}",
             f"Netlist        {patch.get('netlist', '')}", "", "Changes", ""] + table + ["", "Time per step", ""]
    lines += [f"  {label:<32}{seconds:>8.1f} s" for label, seconds in steps]
    lines += [f"  {'total':<32}{sum(seconds for _, seconds in steps):>8.1f} s", "", "Cells added", ""]
    lines += [f"  {after[name][0]:<32} {name}" for name in added]
    for title, names, side in (("Cells removed", removed, before), ("Cells resized", resized, after), ("Cells moved", moved, after)):
        lines += ["", title, ""] + [f"  {side[name][0]:<32} {name}" for name in names]
    lines += ["", "Substitutions", ""]
    for entry in patch.get("substitutions", []):
        lines.append(f"  {entry['net']} -> {entry['by']} at {', '.join(entry['pins'])}")
    lines += ["", "New flops", ""]
    for flop in patch.get("flops", []):
        lines.append(f"  {flop['flop']}: leaf {flop['leaf']} ({flop['leaf_sinks']} sinks), chain {flop['chain']} "
                     f"position {flop['position']}, after {flop['neighbour']}")
    lines += ["", "Clock sinks", ""] + [f"  {entry}" for entry in sinks_added + sinks_other]
    lines += ["", "Verdict: " + ("FAILED, " + "; ".join(failures) if failures else "within limits"), ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(table))
    print("eco_report:", "FAILED, " + "; ".join(failures) if failures else "within limits", f"({args.out})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
