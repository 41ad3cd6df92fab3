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


# Liberty: drop the 0.04 ns limit on address and mask buses
def strip_pin_limit(text):
    out = []
    bus = None
    removed = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if match:
            bus = match.group(1)
        if bus and re.match(r"(addr|wmask)\d", bus) \
                and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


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
            liberty, removed = strip_pin_limit(handle.read())
        if removed == 0:
            sys.exit(f"{macro}: no 0.04 ns pin limit found in the Liberty")
        write_if_changed(os.path.join(args.out, f"{macro}_TT_1p8V_25C.lib"), liberty)

        with open(os.path.join(kit, "lef", f"{macro}.lef")) as handle:
            lef, added = add_antenna(handle.read())
        if added == 0:
            sys.exit(f"{macro}: no input pin found in the LEF")
        write_if_changed(os.path.join(args.out, f"{macro}.lef"), lef)

        print(f"{macro}: {removed} pin limits removed, {added} input pins with gate area")


if __name__ == "__main__":
    main()
