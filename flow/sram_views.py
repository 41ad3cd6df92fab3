#!/usr/bin/env python3
# =============================================================================
# sram_views.py : run-time copies of the SRAM Liberty and LEF
# =============================================================================

import argparse
import os
import re
import sys

MACROS = (
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
)

ANTENNA_GATE_AREA = "0.06"


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# Liberty: every data and control input held to 0.5 ns, in place of the
# 0.04 ns on the address and mask buses. The timer does not apply the
# library's default_max_transition to input pins, so each gets its own.
INPUT_LIMIT = "0.5"


def set_pin_limits(text):
    out = []
    group = None
    replaced = 0
    added = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)\s*\)", line)
        if match:
            group = match.group(2)
        if group and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}max_transition       : {INPUT_LIMIT};\n")
            replaced += 1
            continue
        out.append(line)
        if group and not group.startswith("clk") \
                and not re.match(r"(addr|wmask)\d", group) \
                and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}max_transition       : {INPUT_LIMIT};\n")
            added += 1
    return "".join(out), replaced, added


# LEF: gate area on every input pin
def add_antenna(text):
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append(line)
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            added += 1
            pin = None
            continue
        out.append(line)
    # Antenna statements need LEF 5.5 or later.
    text = "".join(out).replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1)
    text = re.sub(r"^\s*NAMESCASESENSITIVE\s+ON\s*;\n", "", text, count=1, flags=re.M)
    return text, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    for macro in MACROS:
        with open(os.path.join(kit, "lib", f"{macro}_TT_1p8V_25C.lib")) as handle:
            liberty, replaced, limited = set_pin_limits(handle.read())
        if replaced == 0 or limited == 0:
            sys.exit(f"{macro}: address, mask or other input pins not found in the Liberty")
        write_if_changed(os.path.join(args.out, f"{macro}_TT_1p8V_25C.lib"), liberty)

        with open(os.path.join(kit, "lef", f"{macro}.lef")) as handle:
            lef, added = add_antenna(handle.read())
        if added == 0:
            sys.exit(f"{macro}: no input pin found in the LEF")
        write_if_changed(os.path.join(args.out, f"{macro}.lef"), lef)

        print(f"{macro}: {replaced + limited} input groups held to {INPUT_LIMIT} ns, "
              f"{added} input pins with gate area")


if __name__ == "__main__":
    main()
