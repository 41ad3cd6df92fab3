#!/usr/bin/env python3
# =============================================================================
# mutate.py : writes one mutant of an RTL module for the proofs
# =============================================================================

import argparse
import pathlib
import re
import sys

# name: (file, module, pattern, replacement)
MUTANTS = {
    "lane_w1_valid": (
        "efc_lane_ctrl.sv", "efc_lane_ctrl",
        r"(assign lane_enable = op_use \| l1_use \| l2_use \| w_valid) \| w1_valid;",
        r"\1;"),
    "lane_l2_use": (
        "efc_lane_ctrl.sv", "efc_lane_ctrl",
        r"(assign lane_enable = op_use \| l1_use) \| l2_use( \| w_valid \| w1_valid;)",
        r"\1\2"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    file_name, module, pattern, replacement = MUTANTS[args.mutant]
    text = (args.rtl / file_name).read_text()

    # Exactly one match of the edit and of the module header
    text, edits = re.subn(pattern, replacement, text)
    if edits != 1:
        sys.exit(f"mutate.py: {args.mutant}: the edit matched {edits} times in {file_name}")
    text, headers = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if headers != 1:
        sys.exit(f"mutate.py: {args.mutant}: module {module} found {headers} times")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
