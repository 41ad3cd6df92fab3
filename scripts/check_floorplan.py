# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# =============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# =============================================================================
# Plan
# =============================================================================

EDGE_KEEPOUT_UM  = 14.0
CORNER_RADIUS_UM = 60.0
BALANCE_LIMIT    = 0.10
TOP_SIGNAL_LAYER = "met4"

# Planned orientation of each macro, the same as flow/outline.py gives its
# slot in the central arrangement. The west column is mirrored in Y, so
# that every port-0 end faces the band, and rows alternate so that the
# dout1 edges of rows 1 and 2, and of rows 3 and 4, face each other.
MACRO_ORIENTATION = {
    "u_bank[0].u_bank.u_sram": "MY",    # west column, row 1
    "u_bank[1].u_bank.u_sram": "R0",    # east column, row 1
    "u_bank[2].u_bank.u_sram": "R180",  # west column, row 2
    "u_bank[3].u_bank.u_sram": "MX",    # east column, row 2
    "u_bank[4].u_bank.u_sram": "MY",    # west column, row 3
    "u_bank[5].u_bank.u_sram": "R0",    # east column, row 3
    "u_bank[6].u_bank.u_sram": "R180",  # west column, row 4
    "u_bank[7].u_bank.u_sram": "MX",    # east column, row 4
    "u_probe.u_sram":          "R0",    # south end of the band
}

# Planned edge of every port
PIN_SIDES = [
    ("west",      ["rpt_*", "clk_dsp", "rst_dsp_n", "probe_strobe"]),
    ("north",     ["s_axil_*", "irq_round_done", "rst_axi_n"]),
    ("southwest", ["clk_core", "clk_axi", "rst_core_n"]),
    ("south",     ["scan_*"]),
]

LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

BUFFER_CELL   = re.compile(r"__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal")
INVERTER_CELL = re.compile(r"__(clk)?inv(lp)?_|__bufinv_")
CLOCK_GATE    = re.compile(r"__s?dlclkp_")
EXCLUDED_AREA = re.compile(r"__(fill|decap)_")

# =============================================================================
# Results
# =============================================================================

results = []


def report(status, rule, message):
    results.append(status)
    print(f"{status:4s}  {rule:12s}  {message}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def microns(value, dbu):
    return value / dbu


# =============================================================================
# Netlist tracing
# =============================================================================


def clock_source(net):
    """The input port behind a clock net, through buffers, inverters and clock
    gates, with the number of inversions; (None, 0) where the trace stops."""
    inversions = 0
    for _ in range(100):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, 0
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            source = inst.findITerm("CLK")
        elif INVERTER_CELL.search(master):
            source = inst.findITerm("A")
            inversions += 1
        elif BUFFER_CELL.search(master):
            source = inst.findITerm("A")
        else:
            return None, 0
        net = source.getNet()
        if net is None:
            return None, 0
    return None, 0


def data_source(net):
    """What drives a net through plain buffers: ("port", NAME) or ("pin", INSTANCE, PIN)."""
    for _ in range(100):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ("none",)
        inst = driver.getInst()
        if not BUFFER_CELL.search(inst.getMaster().getName()):
            return ("pin", inst.getName(), driver.getMTerm().getName())
        net = inst.findITerm("A").getNet()
        if net is None:
            return ("none",)
    return ("none",)


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def flop_clock(inst):
    pin = inst.findITerm("CLK")
    inverted = 0
    if pin is None:
        pin, inverted = inst.findITerm("CLK_N"), 1
    if pin is None or pin.getNet() is None:
        return None, 0
    port, inversions = clock_source(pin.getNet())
    return port, (inversions + inverted) % 2


# =============================================================================
# Utilization
# =============================================================================


def check_utilization(block, args):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            width = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()))
            height = max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
            macro_area += width * height
        elif master.getType() != "CORE_SPACER" and not EXCLUDED_AREA.search(master.getName()):
            cell_area += master.getWidth() * master.getHeight()
    free = core_area - macro_area
    if free <= 0:
        report("FAIL", "utilization", "the macros leave no free core area")
        return
    percent = 100.0 * cell_area / free
    figures = (f"{percent:.1f}% ({cell_area / dbu ** 2:.0f} um2 of cells and taps over "
               f"{free / dbu ** 2:.0f} um2 of core outside the macros)")
    bar = f"{args.utilization:g} +/- {args.tolerance:g} points"
    if abs(percent - args.utilization) <= args.tolerance:
        report("PASS", "utilization", f"{figures}, within {bar}")
    elif percent < args.utilization and pending_row(args.pending, args.pending_key):
        report("OPEN", "utilization", f"{figures}, under {bar}; listed as {args.pending_key} in {args.pending}")
    else:
        report("FAIL", "utilization", f"{figures}, outside {bar}")


def pending_row(path, key):
    if not os.path.exists(path):
        return False
    with open(path) as handle:
        return any(line.split()[:1] == [key] for line in handle if not line.startswith("#"))


# =============================================================================
# Macros
# =============================================================================


def macro_halo(inst, settings, dbu):
    halo = inst.getHalo()
    if halo is not None:
        return (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
    values = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()] or [0.0]
    x = round(values[0] * dbu)
    y = round(values[-1] * dbu)
    return (x, y, x, y)


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    keepout = round(EDGE_KEEPOUT_UM * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    failed = 0
    for inst in macros:
        name = plain(inst.getName())
        if not inst.isPlaced():
            report("FAIL", "macros", f"{name} is not placed")
            failed += 1
            continue
        box = inst.getBBox()
        margins = {
            "west": box.xMin() - core.xMin(),
            "south": box.yMin() - core.yMin(),
            "east": core.xMax() - box.xMax(),
            "north": core.yMax() - box.yMax(),
        }
        edge, margin = min(margins.items(), key=lambda item: item[1])
        if margin < 0:
            report("FAIL", "macros", f"{name} reaches {microns(-margin, dbu):.2f} um beyond the core's {edge} edge")
            failed += 1
        elif margin < keepout:
            report("FAIL", "macros", f"{name} is {microns(margin, dbu):.2f} um from the core's {edge} edge "
                   f"(at least {EDGE_KEEPOUT_UM:g})")
            failed += 1
    for inst in macros:
        left, bottom, right, top = macro_halo(inst, settings, dbu)
        box = inst.getBBox()
        zone = (box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top)
        for other in macros:
            if other is inst:
                continue
            near = other.getBBox()
            if zone[0] < near.xMax() and near.xMin() < zone[2] and zone[1] < near.yMax() and near.yMin() < zone[3]:
                report("FAIL", "macros", f"{plain(other.getName())} overlaps the keep-out of {plain(inst.getName())}")
                failed += 1
    if not failed:
        report("PASS", "macros", f"{len(macros)} macros at least {EDGE_KEEPOUT_UM:g} um inside the core, "
               "clear of each other's keep-outs")


def check_orientation(block):
    placed = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    failed = 0
    for name, orientation in MACRO_ORIENTATION.items():
        if name not in placed:
            report("FAIL", "orientation", f"{name} is planned but not in the design")
            failed += 1
        elif placed[name].getOrient() != orientation:
            report("FAIL", "orientation", f"{name} is {placed[name].getOrient()}, planned {orientation}")
            failed += 1
    for name in sorted(set(placed) - set(MACRO_ORIENTATION)):
        report("FAIL", "orientation", f"{name} has no planned orientation")
        failed += 1
    if not failed:
        report("PASS", "orientation", f"{len(MACRO_ORIENTATION)} macros as planned")


# =============================================================================
# Pins
# =============================================================================


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failed = 0
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        planned = next((side for side, patterns in PIN_SIDES
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        count += 1
        if planned is None:
            report("FAIL", "pins", f"{name} has no planned edge")
            failed += 1
            continue
        pins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE"]
        if not pins:
            report("FAIL", "pins", f"{name} is not placed")
            failed += 1
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {
            "west": x - die.xMin(),
            "east": die.xMax() - x,
            "south": y - die.yMin(),
            "north": die.yMax() - y,
        }
        side = min(distances, key=distances.get)
        if planned == "southwest":
            reach = math.hypot(x - die.xMin(), y - die.yMin()) / dbu
            if reach > CORNER_RADIUS_UM:
                report("FAIL", "pins", f"{name} is {reach:.1f} um from the south-west corner "
                       f"(at most {CORNER_RADIUS_UM:g})")
                failed += 1
        elif side != planned:
            report("FAIL", "pins", f"{name} is on the {side} edge, planned {planned}")
            failed += 1
    if not failed:
        report("PASS", "pins", f"{count} ports on their planned edges")


# =============================================================================
# Scan chains
# =============================================================================


def read_chains(path):
    chains = {}
    order = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains[int(words[1])] = fields
            elif words[0] == "flop":
                order[int(words[1])].append((int(words[2]), words[3]))
    return chains, {index: [name for _, name in sorted(flops)] for index, flops in order.items()}


def check_chains(block, path):
    if not path or not os.path.exists(path):
        report("FAIL", "chains", f"no chain file at {path}")
        return
    chains, order = read_chains(path)
    ports = sorted(plain(bterm.getName()) for bterm in block.getBTerms()
                   if fnmatch.fnmatchcase(plain(bterm.getName()), "scan_in[[]*"))
    failed = 0

    def fail(message):
        nonlocal failed
        report("FAIL", "chains", message)
        failed += 1

    if len(chains) != len(ports) or set(chains) != set(order):
        fail(f"{len(chains)} chains in {path}, {len(order)} with flops, for {len(ports)} scan_in ports")

    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst)}
    listed = [name for names in order.values() for name in names]
    if len(listed) != len(set(listed)):
        fail("a flip-flop is listed in more than one place")
    missing = sorted(set(flops) - set(listed))
    unknown = sorted(set(listed) - set(flops))
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, first {plain(missing[0])}")
    if unknown:
        fail(f"{len(unknown)} listed flip-flops are not in the design, first {plain(unknown[0])}")

    lengths = defaultdict(list)
    for index, names in sorted(order.items()):
        fields = chains.get(index, {})
        clocks = {flop_clock(flops[name]) for name in names if name in flops}
        if len(clocks) != 1:
            fail(f"chain {index} shifts on {len(clocks)} clocks and edges: {sorted(map(str, clocks))}")
        elif next(iter(clocks))[0] != fields.get("clock"):
            fail(f"chain {index} is listed on {fields.get('clock')} but clocked by {next(iter(clocks))[0]}")
        lengths[fields.get("clock")].append(len(names))

        # Stitching, through buffers only
        expected = ("port", f"scan_in[{index}]")
        for name in names:
            inst = flops.get(name)
            if inst is None:
                break
            scan_data = inst.findITerm("SCD").getNet()
            found = data_source(scan_data) if scan_data is not None else ("none",)
            if found != expected:
                fail(f"chain {index}: {plain(name)} takes its scan input from {found}, not {expected}")
                break
            expected = ("pin", name, "Q")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        found = data_source(scan_out.getNet()) if scan_out is not None and scan_out.getNet() else ("none",)
        if found != expected:
            fail(f"chain {index}: scan_out[{index}] is driven by {found}, not {expected}")

        if names and "sync_stage1" in names[-1]:
            fail(f"chain {index} ends on the synchronizer first stage {plain(names[-1])}")

    for clock, sizes in sorted(lengths.items(), key=lambda item: str(item[0])):
        spread = (max(sizes) - min(sizes)) / max(sizes)
        if spread > BALANCE_LIMIT:
            fail(f"{clock} chains of {sizes} flops differ by {100 * spread:.1f}% "
                 f"(at most {100 * BALANCE_LIMIT:g}%)")
    if not failed:
        summary = ", ".join(f"{clock} {sizes}" for clock, sizes in sorted(lengths.items()))
        report("PASS", "chains", f"{len(order)} chains of one clock each, stitched as listed: {summary}")


# =============================================================================
# Settings
# =============================================================================


def read_settings(path):
    """Every variable that the settings file and its includes set, as make expands it."""
    marker = "@@setting@@"
    wrapper = (f"include {path}\n"
               f"$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file override,$(origin $(name))),"
               f"$(info {marker}$(name)=$($(name)))))\n"
               "all: ;@:\n")
    run = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "all"], input=wrapper,
                         capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0:
        raise RuntimeError(f"make could not read {path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        if line.startswith(marker):
            name, _, value = line[len(marker):].partition("=")
            settings[name] = value.strip()
    return settings


def layer_above(name):
    return name in LAYER_ORDER and LAYER_ORDER.index(name) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)


def check_settings(settings, path):
    failed = 0
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER:
        report("FAIL", "settings", f"MAX_ROUTING_LAYER is {top or 'unset (the platform gives met5)'} "
               f"in {path}, planned {TOP_SIGNAL_LAYER}")
        failed += 1

    # Routing layers named in values and in the hook scripts they point to
    layer_flags = re.compile(r"(?:-signal|-clock)\s+(\w+)\s*-\s*(\w+)|-(?:top|max)_routing_layer\s+(\w+)")
    sources = [(f"{name} in {path}", value) for name, value in settings.items()]
    for name, value in settings.items():
        for word in value.split():
            if word.endswith(".tcl") and os.path.isfile(word):
                with open(word) as handle:
                    sources.append((os.path.relpath(word, ROOT), handle.read()))
    for where, text in sources:
        for match in layer_flags.finditer(text):
            for layer in filter(None, match.groups()):
                if layer_above(layer):
                    report("FAIL", "settings", f"{where} routes signals on {layer}: '{match.group(0)}'")
                    failed += 1
    for name, value in settings.items():
        if re.fullmatch(r"MAX_\w*ROUTING_LAYER", name) and layer_above(value):
            report("FAIL", "settings", f"{name} is {value} in {path}")
            failed += 1
    if not failed:
        report("PASS", "settings", f"signals route on {TOP_SIGNAL_LAYER} and below in {path}")


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan plan.")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs and --lef")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for --def")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--chains", help="chain file (default: scan_chains.txt beside --odb)")
    parser.add_argument("--utilization", type=float, default=44.0, help="planned utilization, percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed miss, points")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--pending-key", default="floorplan_utilization")
    parser.add_argument("--only", help="comma-separated rules: utilization,macros,orientation,pins,chains,settings")
    args = parser.parse_args(sys.argv[1:])

    rules = ["utilization", "macros", "orientation", "pins", "chains", "settings"]
    chosen = args.only.split(",") if args.only else rules
    if set(chosen) - set(rules):
        parser.error(f"--only takes {','.join(rules)}")

    settings = {}
    if {"macros", "settings"} & set(chosen):
        settings = read_settings(args.settings)

    block = None
    if set(chosen) - {"settings"}:
        from openroad import Design, Tech
        tech = Tech()
        design = Design(tech)
        if args.def_file:
            flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
            kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
            for lef in [os.path.join(flow, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef"),
                        os.path.join(flow, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef"),
                        os.path.join(kit, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
                        os.path.join(kit, "sky130_sram_1kbyte_1rw1r_8x1024_8.lef")] + args.lef:
                tech.readLef(lef)
            design.readDef(args.def_file)
        elif args.odb:
            design.readDb(args.odb)
        else:
            parser.error("give --odb or --def")
        block = design.getBlock()

    if "utilization" in chosen:
        check_utilization(block, args)
    if "macros" in chosen:
        check_macros(block, settings)
    if "orientation" in chosen:
        check_orientation(block)
    if "pins" in chosen:
        check_pins(block)
    if "chains" in chosen:
        chains = args.chains or (os.path.join(os.path.dirname(args.odb), "scan_chains.txt") if args.odb else None)
        check_chains(block, chains)
    if "settings" in chosen:
        check_settings(settings, os.path.relpath(args.settings, ROOT))

    failed = results.count("FAIL")
    print(f"check_floorplan: {len(results) - failed} passed or open, {failed} failed")

    # openroad -python prints a traceback for SystemExit, so the process ends here.
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
