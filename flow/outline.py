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
DIE_AREA_MAX    = 3.62e6  # um2, outline fixed at RTL freeze

# Arrangement: central, west or rotated (floorplan, section 3)
ARRANGEMENT     = "central"

# Space widths in um, before the SRAM offset rule and the row grid. They
# are derived from the routing demand of each space (floorplan, section 4).
PROBE_END       = "south" # end of the central band that holds the probe table
SOUTH_STRIP     = 22.0
NORTH_STRIP     = 22.0
WEST_STRIP      = 21.0
EAST_STRIP      = 21.0
READ_CHANNEL    = 38.0    # dout1 edges of two banks
WRITE_CHANNEL   = 34.0    # din0 edges of two banks
BAND            = 610.0   # central band width; 0 takes what the die limit leaves
ROW_CLEAR       = 1.0     # 1 raises row 1 clear of a south probe table
SPINE           = 57.0    # east lanes (west arrangement)
PROBE_GAP       = 24.0    # probe table to a bank column
COLUMN_GAP_DIN  = 38.0    # rotated: din0 edges of two columns
COLUMN_GAP_DOUT = 52.0    # rotated: dout1 edges of two columns
SIDE_STRIP      = 40.0    # rotated: dout1 edge of an outer column

# Macro edges on the global router's 6.9 um gcell grid (from the die
# origin). Rows 2 and 4 keep their top edges 0.8 um above a grid line
# (2.5 and 3.6 um above overflowed in global routing). An edge 0.8 um above
# a line leaves the obstruction and the pins in a gcell of free space and
# takes all of that gcell's vertical tracks: the dout1 edges of row 1 and
# the probe table kept 40 of 46 tracks of overflow there, and 1.1 um below
# the line they kept none (floorplan, section 4). The north-facing dout1
# edges of rows 1 and 3 and the probe table's top therefore end 1.1 um
# below a grid line.
SRAM_PITCH      = 6.9
SRAM_OFFSET     = 0.8
PIN_TOP_OFFSET  = 5.8

SITE_WIDTH      = 0.46
ROW_HEIGHT      = 2.72
DIE_MARGIN_X    = 22 * SITE_WIDTH
DIE_MARGIN_Y    = 4 * ROW_HEIGHT
GRID            = 0.005

# Tap cells: one sky130_fd_sc_hd__tapvpwrvgnd_1 (1.25 um2) every 28 um of
# row, as the platform's tapcell -distance 14 places them.
TAP_SHARE       = 0.46 * 2.72 / (28.0 * 2.72)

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


def sram_bottom(least_bottom, height, offset=None):
    """Lowest bottom at or above least_bottom whose top edge meets the rule."""
    offset = SRAM_OFFSET if offset is None else offset
    count = math.ceil((least_bottom + height - offset) / SRAM_PITCH - 1e-9)
    return round(count * SRAM_PITCH + offset - height, 3)


def stack(start, gaps, height, offsets=None):
    """Bottoms of macro rows above start, each after its gap, on the SRAM rule."""
    bottoms = []
    top = start
    for index, gap in enumerate(gaps):
        bottom = sram_bottom(top + gap, height, offsets[index] if offsets else None)
        bottoms.append(bottom)
        top = bottom + height
    return bottoms, top


def band_for_area(fixed_width, height):
    """Widest band that keeps the die within DIE_AREA_MAX."""
    die_height = height + 2 * DIE_MARGIN_Y
    die_width = DIE_AREA_MAX / die_height
    # Two sites below the bound leave room for the snaps of the slots
    return snap(die_width - 2 * DIE_MARGIN_X - fixed_width, SITE_WIDTH, up=False) - 2 * SITE_WIDTH


def central(bank_w, bank_h, probe_w, probe_h):
    """Two bank columns with their port-0 ends on a central band."""
    x0, y0 = DIE_MARGIN_X, DIE_MARGIN_Y

    # The probe table is 29.9 um taller than a bank. At the south end, row 1
    # is raised until its top clears the probe's, so that read channel A
    # opens onto the band over its whole width.
    south = SOUTH_STRIP
    if PROBE_END == "south" and ROW_CLEAR:
        probe_top = sram_bottom(y0 + SOUTH_STRIP, probe_h, PIN_TOP_OFFSET) + probe_h
        south = max(south, probe_top - bank_h - y0)
    # Rows 1 and 3 have their dout1 pins on the top edge
    rows, top = stack(y0, [south, READ_CHANNEL, WRITE_CHANNEL, READ_CHANNEL], bank_h,
                      [PIN_TOP_OFFSET, SRAM_OFFSET, PIN_TOP_OFFSET, SRAM_OFFSET])
    y1 = y0 + snap(top + NORTH_STRIP - y0, ROW_HEIGHT)
    band = BAND or band_for_area(WEST_STRIP + 2 * bank_w + EAST_STRIP, y1 - y0)
    west_x = snap(x0 + WEST_STRIP, SITE_WIDTH)
    band_x0 = west_x + bank_w
    east_x = snap(band_x0 + band, SITE_WIDTH)
    x1 = x0 + snap(east_x + bank_w + EAST_STRIP - x0, SITE_WIDTH)

    # Pair c is row c + 1: bank 2c west, bank 2c + 1 east, and their lane
    # control between them in the band
    slots = []
    for row, y in enumerate(rows):
        south = row % 2 == 0
        slots.append((2 * row, west_x, y, "MY" if south else "R180", bank_w, bank_h))
        slots.append((2 * row + 1, east_x, y, "R0" if south else "MX", bank_w, bank_h))

    # Probe table at one end of the band, its read port facing the band.
    # At the south end it leaves the north edge to the register port.
    probe_x = snap((band_x0 + east_x - probe_w) / 2, SITE_WIDTH)
    if PROBE_END == "north":
        probe = (probe_x, sram_bottom(y1 - NORTH_STRIP - probe_h - SRAM_PITCH, probe_h), "MX")
        logic_y0, logic_y1 = y0, probe[1]
    else:
        probe = (probe_x, sram_bottom(y0 + SOUTH_STRIP, probe_h, PIN_TOP_OFFSET), "R0")
        logic_y0, logic_y1 = probe[1] + probe_h, y1

    # The clock tap is at the centre of the band's logic. The trunk runs
    # from the south-west corner along the south strip and up the west
    # gap beside the probe table.
    tap = ((band_x0 + east_x) / 2, (logic_y0 + logic_y1) / 2)
    gap_x = (band_x0 + probe_x) / 2
    strip_y = (y0 + rows[0]) / 2 if PROBE_END == "north" else (y0 + probe[1]) / 2
    if PROBE_END == "north":
        route = [(gap_x, strip_y), (tap[0], strip_y), tap]
    else:
        route = [(gap_x, strip_y), (gap_x, logic_y0 + 10.0), (tap[0], logic_y0 + 10.0), tap]

    spaces = []
    edges = [y0] + [edge for y in rows for edge in (y, y + bank_h)] + [y1]
    for column_x in (west_x, east_x):
        for low, high in zip(edges[0::2], edges[1::2]):
            spaces.append((column_x, low, column_x + bank_w, high))
    spaces.append((x0, y0, west_x, y1))
    spaces.append((east_x + bank_w, y0, x1, y1))
    return {
        "core": (x0, y0, x1, y1), "slots": slots, "probe": probe,
        "band": (band_x0, y0, east_x, y1), "blockages": spaces,
        "tap": tap, "clock_route": route,
        "west_pins": [(low + 3.0, high - 3.0) for low, high in zip(edges[0::2], edges[1::2])
                      if PROBE_END == "north" or low > y0],
        "north_pins": (band_x0 + 20.0, east_x - 20.0),
        "south_pins": (band_x0 + 60.0, east_x - 20.0),
        "widths": [("west strip", west_x - x0), ("band", band),
                   ("east strip", x1 - east_x - bank_w),
                   ("south strip", rows[0] - y0), ("read channel A", rows[1] - rows[0] - bank_h),
                   ("write channel", rows[2] - rows[1] - bank_h),
                   ("read channel B", rows[3] - rows[2] - bank_h),
                   ("north strip", y1 - rows[3] - bank_h)],
    }


def west(bank_w, bank_h, probe_w, probe_h):
    """West band with the probe table, both columns' port-0 ends facing west."""
    x0, y0 = DIE_MARGIN_X, DIE_MARGIN_Y
    rows, top = stack(y0, [SOUTH_STRIP, READ_CHANNEL, WRITE_CHANNEL, READ_CHANNEL], bank_h)
    y1 = y0 + snap(top + NORTH_STRIP - y0, ROW_HEIGHT)
    band = probe_w + PROBE_GAP
    spine = band_for_area(WEST_STRIP + band + 2 * bank_w + EAST_STRIP, y1 - y0)
    west_x = snap(x0 + WEST_STRIP + band, SITE_WIDTH)
    east_x = snap(west_x + bank_w + spine, SITE_WIDTH)
    x1 = x0 + snap(east_x + bank_w + EAST_STRIP - x0, SITE_WIDTH)

    # Banks 2c and 2c + 1 are rows 1 and 2 or rows 3 and 4 of one column,
    # and their lane control lies at the port-0 ends between them
    slots = []
    for row, y in enumerate(rows):
        orient = "R0" if row % 2 == 0 else "MX"
        slots.append(((row // 2) * 2 + row % 2, west_x, y, orient, bank_w, bank_h))
        slots.append((4 + (row // 2) * 2 + row % 2, east_x, y, orient, bank_w, bank_h))

    probe = (snap(x0 + WEST_STRIP, SITE_WIDTH), sram_bottom(y0 + SOUTH_STRIP, probe_h), "R0")

    spaces = []
    edges = [y0] + [edge for y in rows for edge in (y, y + bank_h)] + [y1]
    for column_x in (west_x, east_x):
        for low, high in zip(edges[0::2], edges[1::2]):
            spaces.append((column_x, low, column_x + bank_w, high))
    spaces.append((east_x + bank_w, y0, x1, y1))
    probe_top = probe[1] + probe_h
    return {
        "core": (x0, y0, x1, y1), "slots": slots, "probe": probe,
        "band": (x0, y0, west_x, y1), "blockages": spaces,
        "tap": (west_x - 40.0, (rows[1] + bank_h + rows[2]) / 2),
        "clock_route": [(west_x - 40.0, (y0 + rows[0]) / 2), (west_x - 40.0, (rows[1] + bank_h + rows[2]) / 2)],
        "west_pins": [(probe_top + 30.0, y1 - 30.0)],
        "north_pins": (x0 + 20.0, west_x - 20.0),
        "south_pins": (west_x + 20.0, east_x + bank_w - 20.0),
        "widths": [("west strip", probe[0] - x0), ("band", west_x - x0 - WEST_STRIP),
                   ("spine", east_x - west_x - bank_w), ("east strip", x1 - east_x - bank_w),
                   ("south strip", rows[0] - y0), ("read channel A", rows[1] - rows[0] - bank_h),
                   ("write channel", rows[2] - rows[1] - bank_h),
                   ("read channel B", rows[3] - rows[2] - bank_h),
                   ("north strip", y1 - rows[3] - bank_h)],
    }


def rotated(bank_w, bank_h, probe_w, probe_h):
    """Banks upright in four columns of two, port-0 ends on a central band."""
    x0, y0 = DIE_MARGIN_X, DIE_MARGIN_Y
    width, height = bank_h, bank_w
    columns = []
    x = snap(x0 + SIDE_STRIP, SITE_WIDTH)
    for gap in (COLUMN_GAP_DIN, COLUMN_GAP_DOUT, COLUMN_GAP_DIN, None):
        columns.append(x)
        if gap is not None:
            x = snap(x + width + gap, SITE_WIDTH)
    x1 = x0 + snap(columns[-1] + width + SIDE_STRIP - x0, SITE_WIDTH)

    # Band height from the area goal, then rows on the SRAM rule
    die_width = (x1 - x0) + 2 * DIE_MARGIN_X
    core_height = DIE_AREA_MAX / die_width - 2 * DIE_MARGIN_Y
    band = core_height - SOUTH_STRIP - NORTH_STRIP - 2 * height - 2 * SRAM_PITCH
    (bottom_y, top_y), top = stack(y0, [SOUTH_STRIP, band], height)
    y1 = y0 + snap(top + NORTH_STRIP - y0, ROW_HEIGHT, up=False)

    # Column k holds bank 2k above the band and bank 2k + 1 below it
    upper = ["R90", "MXR90", "R90", "MXR90"]
    lower = ["MYR90", "R270", "MYR90", "R270"]
    slots = []
    for column, x in enumerate(columns):
        slots.append((2 * column, x, top_y, upper[column], width, height))
        slots.append((2 * column + 1, x, bottom_y, lower[column], width, height))

    band_y0, band_y1 = bottom_y + height, top_y
    probe = (snap(columns[-1] + width - probe_w, SITE_WIDTH),
             sram_bottom((band_y0 + band_y1 - probe_h) / 2, probe_h), "MY")

    spaces = []
    for low, high in ((y0, band_y0), (band_y1, y1)):
        spaces.append((x0, low, columns[0], high))
        for left, right in zip(columns, columns[1:]):
            spaces.append((left + width, low, right, high))
        spaces.append((columns[-1] + width, low, x1, high))
    spaces.append((x0, y0, x1, bottom_y))
    spaces.append((x0, top_y + height, x1, y1))
    return {
        "core": (x0, y0, x1, y1), "slots": slots, "probe": probe,
        "band": (x0, band_y0, x1, band_y1), "blockages": spaces,
        "tap": ((x0 + x1) / 2, (band_y0 + band_y1) / 2),
        "clock_route": [((x0 + x1) / 2, (y0 + bottom_y) / 2), ((x0 + x1) / 2, (band_y0 + band_y1) / 2)],
        "west_pins": [(band_y0 + 10.0, band_y1 - 10.0)],
        "north_pins": (columns[1] - COLUMN_GAP_DIN, columns[3]),
        "south_pins": (columns[1] - COLUMN_GAP_DIN, columns[3]),
        "widths": [("west strip", columns[0] - x0),
                   ("din0 channels", columns[1] - columns[0] - width),
                   ("dout1 channel", columns[2] - columns[1] - width),
                   ("east strip", x1 - columns[-1] - width),
                   ("south strip", bottom_y - y0), ("band", band_y1 - band_y0),
                   ("north strip", y1 - top_y - height)],
    }


ARRANGEMENTS = {"central": central, "west": west, "rotated": rotated}


def derive(args):
    bank_w, bank_h = read_lef_size(os.path.join(args.views, BANK_MASTER + ".lef"), BANK_MASTER)
    probe_w, probe_h = read_lef_size(os.path.join(args.views, PROBE_MASTER + ".lef"), PROBE_MASTER)
    macro_area = 8 * bank_w * bank_h + probe_w * probe_h

    areas = read_liberty_areas(os.path.join(args.pdk_root, SLOW_LIBERTY))
    modules, total = read_stat(args.stat)
    cells, logic_area, flops, scan_area = tally(total, areas)
    units = unit_figures(modules, areas)

    if ARRANGEMENT not in ARRANGEMENTS:
        sys.exit(f"ARRANGEMENT {ARRANGEMENT} is not one of {sorted(ARRANGEMENTS)}")
    size = ARRANGEMENTS[ARRANGEMENT](bank_w, bank_h, probe_w, probe_h)
    core_x0, core_y0, core_x1, core_y1 = (round(value, 3) for value in size["core"])
    size["core"] = (core_x0, core_y0, core_x1, core_y1)
    size["die"] = (0.0, 0.0, round(core_x1 + DIE_MARGIN_X, 3), round(core_y1 + DIE_MARGIN_Y, 3))

    cell_area = logic_area + scan_area
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    taps = TAP_SHARE * (core_area - macro_area)
    size.update({
        "arrangement": ARRANGEMENT,
        "bank_w": bank_w, "bank_h": bank_h, "probe_w": probe_w, "probe_h": probe_h,
        "macro_area": macro_area, "cells": cells, "logic_area": logic_area,
        "flops": flops, "scan_area": scan_area, "units": units,
        "core_area": core_area, "free_area": core_area - macro_area,
        "cell_area": cell_area, "taps": taps,
        "utilization": (cell_area + taps) / (core_area - macro_area),
        "die_area": size["die"][2] * size["die"][3],
    })
    return size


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


def tcl_box(box):
    return "{" + " ".join(f"{value:.3f}" for value in box) + "}"


def write_outputs(size, out):
    os.makedirs(out, exist_ok=True)
    core = " ".join(f"{value:.3f}" for value in size["core"])
    die = " ".join(f"{value:.3f}" for value in size["die"])
    write_if_changed(os.path.join(out, "outline.mk"),
                     f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")

    lines = [
        "namespace eval efc {",
        f"  variable arrangement   {size['arrangement']}",
        f"  variable core          {{{core}}}",
        f"  variable die           {{{die}}}",
        f"  variable bank_master   {BANK_MASTER}",
        f"  variable probe_master  {PROBE_MASTER}",
        f"  variable bank_size     {{{size['bank_w']} {size['bank_h']}}}",
        f"  variable probe_size    {{{size['probe_w']} {size['probe_h']}}}",
        f"  variable probe_slot    {{{size['probe'][0]:.3f} {size['probe'][1]:.3f} {size['probe'][2]}}}",
        f"  variable band          {tcl_box(size['band'])}",
        f"  variable clock_tap     {tcl_box(size['tap'])}",
        f"  variable clock_route   {{{' '.join(tcl_box(point) for point in size['clock_route'])}}}",
        f"  variable west_pins     {{{' '.join(tcl_box(span) for span in size['west_pins'])}}}",
        f"  variable north_pins    {tcl_box(size['north_pins'])}",
        f"  variable south_pins    {tcl_box(size['south_pins'])}",
        "  variable bank_slots {",
    ]
    for index, x, y, orient, width, height in sorted(size["slots"]):
        lines.append(f"    {{{index} {x:.3f} {y:.3f} {orient} {width:.3f} {height:.3f}}}")
    lines += ["  }", "  variable routing_spaces {"]
    for box in size["blockages"]:
        lines.append(f"    {tcl_box(box)}")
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
    die = size["die"]
    lines += [
        "",
        f"standard cells          {size['cells']:10d}",
        f"cell area, synthesis    {size['logic_area']:10.0f} um2",
        f"flops                   {size['flops']:10d}",
        f"scan twins, added area  {size['scan_area']:10.0f} um2",
        f"tap cells, estimated    {size['taps']:10.0f} um2",
        f"macro area              {size['macro_area']:10.0f} um2",
        "",
        f"arrangement             {size['arrangement']}",
    ]
    for name, width in size["widths"]:
        lines.append(f"  {name:21s} {width:10.2f} um")
    lines += [
        "",
        f"core                    {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
        f"die                     {die[2]:.2f} x {die[3]:.2f} um",
        f"aspect                  {(core[2] - core[0]) / (core[3] - core[1]):10.3f}",
        f"core area               {size['core_area'] / 1e6:10.4f} mm2",
        f"die area                {size['die_area'] / 1e6:10.4f} mm2",
        f"utilization             {100 * size['utilization']:10.1f} %",
        "",
        "banks (index x y orient)",
    ]
    for index, x, y, orient, _, _ in sorted(size["slots"]):
        lines.append(f"  {index}  {x:9.2f} {y:9.2f}  {orient}")
    lines.append(f"probe table             {size['probe'][0]:.2f} {size['probe'][1]:.2f} {size['probe'][2]}")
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
        if name not in globals() or not isinstance(globals()[name], (float, str)):
            sys.exit(f"{name} is not a plan constant")
        globals()[name] = value if isinstance(globals()[name], str) else float(value)

    if args.compare:
        compare(args.compare, args.pdk_root)
        return
    size = derive(args)
    write_outputs(size, args.out)
    sys.stdout.write(report(size))


if __name__ == "__main__":
    main()
