#!/usr/bin/env python3
# =============================================================================
# outline.py : die, core, channels and macro slots from cell area
# =============================================================================

import argparse
import math
import os
import re
import sys

# =============================================================================
# Plan
# =============================================================================

UTILIZATION     = 0.44    # standard-cell area over core area outside the macros
ASPECT_MAX      = 1.25    # width over height
CHANNEL_DENSITY = 0.70    # highest density in a read channel
ECO_RESERVE     = 0.10    # free share of a read channel kept for the ECO

# Each lane's write bus runs round its bank, through the band gap (west
# column) or the spine (east column) and then the write channel or a strip,
# because the banks block met1 to met4. Where a read channel meets the band
# gap or the spine, those buses cross the traffic between the band and the
# lanes, and trial global routes overflowed there at 80 um read channels and
# a 70 um spine (floorplan, section 4).
SOUTH_STRIP     = 40.0    # core edge to row 1 and to the probe table
NORTH_STRIP     = 40.0    # row 4 to the core edge
EAST_STRIP      = 25.0    # east column to the core edge
WEST_STRIP      = 25.0    # core edge to the probe table
BAND_GAP        = 120.0   # probe table to the west column
SPINE           = 110.0   # between the columns
WRITE_CHANNEL   = 50.0    # rows 2 and 3, din0 edges
READ_CHANNEL    = 110.0   # rows 1-2 and 3-4, dout1 edges, least width

# SRAM top edges are put 0.8 um above a multiple of 6.9 um (from the die
# origin); 2.5 and 3.6 um above overflowed in global routing.
SRAM_PITCH      = 6.9
SRAM_OFFSET     = 0.8

SITE_WIDTH      = 0.46
ROW_HEIGHT      = 2.72
DIE_MARGIN_X    = 22 * SITE_WIDTH
DIE_MARGIN_Y    = 4 * ROW_HEIGHT
GRID            = 0.005

# Tap cells: one sky130_fd_sc_hd__tapvpwrvgnd_1 (1.25 um2) every 28 um of
# row, as the platform's tapcell -distance 14 places them.
TAP_SHARE       = 0.46 * 2.72 / (28.0 * 2.72)

# Lane side of a read channel: one clock leaf buffer (clkbuf_8, 21.3 um2)
# for every 20 flops, and port-1 address drivers (buf_4, 7.5 um2) for the
# two banks that face it.
LEAF_FLOPS      = 20
LEAF_AREA       = 21.27
DRIVER_AREA     = 7.51
DRIVERS         = 2 * 11

BANK_MASTER     = "sky130_sram_2kbyte_1rw1r_32x512_8"
PROBE_MASTER    = "sky130_sram_1kbyte_1rw1r_8x1024_8"
SLOW_LIBERTY    = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# =============================================================================
# Readers
# =============================================================================


def read_stat(path):
    """Yosys stat with hierarchy: cells of every module, and the flat total."""
    modules = {}
    total = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"\s*=== (.+) ===", line)
            if header:
                name = header.group(1)
                current = total if name == "design hierarchy" else modules.setdefault(name, {})
                continue
            cell = re.match(r"\s*(\d+)\s+([\d.Ee+]+)\s+(sky130_\S+)\s*$", line)
            if cell and current is not None:
                current[cell.group(3)] = int(cell.group(1))
    return modules, total


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell:
                areas[cell] = float(match.group(1))
                cell = None
    return areas


def read_lef_size(path, master):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % master, text, re.S)
    if not match:
        sys.exit(f"{path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def is_flop(cell):
    return re.match(r"sky130_fd_sc_hd__s?e?df", cell) is not None


def is_standard(cell):
    return cell.startswith("sky130_fd_sc_hd__")


def scan_delta(cells, areas):
    """Area that the scan twins add to the flops among the cells."""
    return sum(n * (areas.get("sky130_fd_sc_hd__s" + cell[17:], areas[cell]) - areas[cell])
               for cell, n in cells.items() if is_flop(cell) and not cell[17:].startswith("s"))


def tally(cells, areas):
    count = sum(n for cell, n in cells.items() if is_standard(cell))
    area = sum(n * areas[cell] for cell, n in cells.items() if is_standard(cell))
    flops = sum(n for cell, n in cells.items() if is_flop(cell))
    return count, area, flops, scan_delta(cells, areas)


def unit_figures(modules, areas):
    """Mean cells, area and flops of one copy of each unit."""
    units = {}
    for name, cells in modules.items():
        base = name.split("$")[0].lstrip("\\")
        units.setdefault(base, []).append(tally(cells, areas))
    return {base: tuple(sum(column) / len(rows) for column in zip(*rows))
            for base, rows in units.items()}


# =============================================================================
# Geometry
# =============================================================================


def snap(value, step, up=True):
    quotient = value / step
    count = math.ceil(quotient - 1e-9) if up else math.floor(quotient + 1e-9)
    return round(count * step, 4)


def sram_bottom(least_bottom, height):
    """Lowest bottom at or above least_bottom whose top edge meets the rule."""
    count = math.ceil((least_bottom + height - SRAM_OFFSET) / SRAM_PITCH - 1e-9)
    return round(count * SRAM_PITCH + SRAM_OFFSET - height, 3)


def derive(args):
    bank_w, bank_h = read_lef_size(os.path.join(args.views, BANK_MASTER + ".lef"), BANK_MASTER)
    probe_w, probe_h = read_lef_size(os.path.join(args.views, PROBE_MASTER + ".lef"), PROBE_MASTER)
    macro_area = 8 * bank_w * bank_h + probe_w * probe_h

    areas = read_liberty_areas(os.path.join(args.pdk_root, SLOW_LIBERTY))
    modules, total = read_stat(args.stat)
    cells, logic_area, flops, scan_area = tally(total, areas)
    units = unit_figures(modules, areas)

    # Read channel from the lane side: two lanes and one lane control, with
    # their scan twins
    lane = units.get("efc_lane", (0, 0, 0, 0))
    control = units.get("efc_lane_ctrl", (0, 0, 0, 0))
    side_cells = 2 * lane[0] + control[0]
    side_logic = 2 * (lane[1] + lane[3]) + control[1] + control[3]
    side_flops = 2 * lane[2] + control[2]
    side_need = side_logic * (1 + ECO_RESERVE) \
        + math.ceil(side_flops / LEAF_FLOPS) * LEAF_AREA + DRIVERS * DRIVER_AREA
    side_width = side_need / ((CHANNEL_DENSITY - TAP_SHARE) * bank_w)
    read_channel = max(READ_CHANNEL, snap(side_width, ROW_HEIGHT))

    # Standard-cell area to hold: logic, scan twins and taps
    cell_area = logic_area + scan_area
    free_needed = cell_area / (UTILIZATION - TAP_SHARE)

    # Smallest core that holds the arrangement
    band = WEST_STRIP + probe_w + BAND_GAP
    width = band + 2 * bank_w + SPINE + EAST_STRIP
    height = SOUTH_STRIP + 4 * bank_h + 2 * read_channel + WRITE_CHANNEL + NORTH_STRIP
    extra_band = 0.0
    extra_channel = 0.0
    if width * height - macro_area < free_needed:
        scale = math.sqrt((free_needed + macro_area) / (width * height))
        extra_band = width * (scale - 1)
        extra_channel = height * (scale - 1) / 2
        if (width + extra_band) / (height + 2 * extra_channel) > ASPECT_MAX:
            extra_band = 0.0
            extra_channel = ((free_needed + macro_area) / width - height) / 2
        band += extra_band
        read_channel = snap(read_channel + extra_channel, ROW_HEIGHT)

    # Slots, from the south-west
    core_x0 = DIE_MARGIN_X
    core_y0 = DIE_MARGIN_Y
    probe_x = snap(core_x0 + WEST_STRIP, SITE_WIDTH)
    probe_y = sram_bottom(core_y0 + SOUTH_STRIP, probe_h)
    west_x = snap(core_x0 + band, SITE_WIDTH)
    east_x = snap(west_x + bank_w + SPINE, SITE_WIDTH)
    gaps = [SOUTH_STRIP, read_channel, WRITE_CHANNEL, read_channel]
    rows = []
    top = core_y0
    for gap in gaps:
        bottom = sram_bottom(top + gap, bank_h)
        rows.append(bottom)
        top = bottom + bank_h
    core_x1 = core_x0 + snap(east_x + bank_w + EAST_STRIP - core_x0, SITE_WIDTH)
    core_y1 = core_y0 + snap(top + NORTH_STRIP - core_y0, ROW_HEIGHT)
    die_x1 = round(core_x1 + DIE_MARGIN_X, 3)
    die_y1 = round(core_y1 + DIE_MARGIN_Y, 3)

    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    taps = TAP_SHARE * (core_area - macro_area)
    return {
        "bank_w": bank_w, "bank_h": bank_h, "probe_w": probe_w, "probe_h": probe_h,
        "macro_area": macro_area, "cells": cells, "logic_area": logic_area,
        "flops": flops, "scan_area": scan_area, "units": units,
        "side_cells": side_cells, "side_logic": side_logic, "side_need": side_need,
        "side_width": side_width, "read_channel": read_channel,
        "lane_only_width": 2 * (lane[1] + lane[3]) * (1 + ECO_RESERVE)
        / ((CHANNEL_DENSITY - TAP_SHARE) * bank_w),
        "band": west_x - core_x0, "extra_band": extra_band, "extra_channel": extra_channel,
        "core": (core_x0, core_y0, round(core_x1, 3), round(core_y1, 3)),
        "die": (0.0, 0.0, die_x1, die_y1),
        "probe": (probe_x, probe_y), "west_x": west_x, "east_x": east_x, "rows": rows,
        "core_area": core_area, "free_area": core_area - macro_area,
        "cell_area": cell_area, "taps": taps,
        "utilization": (cell_area + taps) / (core_area - macro_area),
        "free_needed": free_needed,
    }


# =============================================================================
# Writers
# =============================================================================


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_outputs(size, out):
    os.makedirs(out, exist_ok=True)
    core = " ".join(f"{value:.3f}" for value in size["core"])
    die = " ".join(f"{value:.3f}" for value in size["die"])
    write_if_changed(os.path.join(out, "outline.mk"),
                     f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")

    rows = size["rows"]
    west, east = size["west_x"], size["east_x"]
    # Row 1 is southmost. Rows alternate R0 and MX so that dout1 edges face
    # across the read channels and din0 edges across the write channel. Both
    # columns put their port-0 ends (din0, addr0) on the west side, towards
    # the logic that pulls their lanes.
    slots = []
    for row, (y, flip) in enumerate(zip(rows, ["", "MX", "", "MX"]), start=1):
        slots.append(("west", row, west, y, flip or "R0"))
        slots.append(("east", row, east, y, flip or "R0"))
    lines = [
        "namespace eval efc {",
        f"  variable core          {{{core}}}",
        f"  variable die           {{{die}}}",
        f"  variable bank_master   {BANK_MASTER}",
        f"  variable probe_master  {PROBE_MASTER}",
        f"  variable bank_size     {{{size['bank_w']} {size['bank_h']}}}",
        f"  variable probe_size    {{{size['probe_w']} {size['probe_h']}}}",
        f"  variable probe_slot    {{{size['probe'][0]:.3f} {size['probe'][1]:.3f} R0}}",
        f"  variable band_width    {size['band']:.3f}",
        f"  variable spine         {{{west + size['bank_w']:.3f} {east:.3f}}}",
        f"  variable read_channel  {size['read_channel']:.3f}",
        f"  variable write_channel {WRITE_CHANNEL:.3f}",
        f"  variable edge_keepout  {min(EAST_STRIP, WEST_STRIP, SOUTH_STRIP, NORTH_STRIP):.3f}",
        "  variable bank_slots {",
    ]
    for column, row, x, y, orient in slots:
        lines.append(f"    {{{column} {row} {x:.3f} {y:.3f} {orient}}}")
    lines += ["  }", "}", ""]
    write_if_changed(os.path.join(out, "sizes.tcl"), "\n".join(lines))
    write_if_changed(os.path.join(out, "outline.txt"), report(size))


def report(size):
    units = size["units"]
    lines = ["Unit, one copy    cells   area um2   flops   with scan um2"]
    for base in sorted(units):
        count, area, flops, scan = units[base]
        if area > 20:
            lines.append(f"{base:16s} {count:6.0f} {area:10.0f} {flops:7.0f} {area + scan:15.0f}")
    core = size["core"]
    lines += [
        "",
        f"standard cells          {size['cells']:10d}",
        f"cell area, synthesis    {size['logic_area']:10.0f} um2",
        f"flops                   {size['flops']:10d}",
        f"scan twins, added area  {size['scan_area']:10.0f} um2",
        f"tap cells, estimated    {size['taps']:10.0f} um2",
        f"macro area              {size['macro_area']:10.0f} um2",
        f"free area at 44%        {size['free_needed']:10.0f} um2",
        "",
        f"read channel side       {size['side_cells']:10.0f} cells, {size['side_logic']:.0f} um2",
        f"  with reserve          {size['side_need']:10.0f} um2",
        f"  width at 70%          {size['side_width']:10.1f} um (lanes alone {size['lane_only_width']:.1f} um)",
        f"  read channel          {size['read_channel']:10.2f} um",
        f"west band               {size['band']:10.2f} um (extra {size['extra_band']:.1f})",
        "",
        f"core                    {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
        f"aspect                  {(core[2] - core[0]) / (core[3] - core[1]):10.3f}",
        f"core area               {size['core_area'] / 1e6:10.4f} mm2",
        f"utilization             {100 * size['utilization']:10.1f} %",
        "",
        "rows (bottom y)         " + " ".join(f"{y:.2f}" for y in size["rows"]),
        f"probe table             {size['probe'][0]:.2f} {size['probe'][1]:.2f}",
        f"columns (x)             {size['west_x']:.2f} {size['east_x']:.2f}",
    ]
    return "\n".join(lines) + "\n"


def compare(paths, pdk_root):
    areas = read_liberty_areas(os.path.join(pdk_root, SLOW_LIBERTY))
    print("Variant          cells    area um2    flops")
    for path in paths:
        _, total = read_stat(path)
        count, area, flops, _ = tally(total, areas)
        variant = path.split(os.sep)[-2]
        print(f"{variant:12s} {count:9d} {area:11.0f} {flops:8d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat")
    parser.add_argument("--views")
    parser.add_argument("--out")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--compare", nargs="+")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="trial value of a plan constant, such as SPINE=100")
    args = parser.parse_args()

    for setting in args.set:
        name, value = setting.split("=", 1)
        if name not in globals() or not isinstance(globals()[name], float):
            sys.exit(f"{name} is not a plan constant")
        globals()[name] = float(value)

    if args.compare:
        compare(args.compare, args.pdk_root)
        return
    size = derive(args)
    write_outputs(size, args.out)
    sys.stdout.write(report(size))


if __name__ == "__main__":
    main()
