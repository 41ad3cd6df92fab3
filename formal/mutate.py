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
    # A lost reset moves the register to a block of its own without reset,
    # because the sign-off's mutant still loads it at every edge in reset.
    "parser_split_valid": (
        "efc_parser.sv", "efc_parser",
        r"(?s)(      unpack_valid <= 1'b0;\n)      split_valid  <= 1'b0;\n(.*?unpack_valid <= extract;\n)"
        r"      split_valid  <= unpack_valid;\n(    end\n  end\n)",
        r"\1\2\3\n  always_ff @(posedge clk) begin\n    split_valid <= unpack_valid;\n  end\n"),
    "parser_buffer_tail": (
        "efc_parser.sv", "efc_parser",
        r"(?s)(      buffer_head <= '0;\n)      buffer_tail <= '0;\n(.*?)"
        r"        buffer_tail              <= buffer_tail \+ 2'd1;\n(.*?\n  end\n)",
        r"\1\2\3\n  always_ff @(posedge clk) begin\n    if (push) begin\n"
        r"      buffer_tail <= buffer_tail + 2'd1;\n    end\n  end\n"),
    "fifo_write_bin": (
        "efc_stream_fifo.sv", "efc_stream_fifo",
        r"(?s)(    if \(!both_down_dsp_n\) begin\n)      write_bin  <= '0;\n(.*?)"
        r"      write_bin  <= write_next;\n(.*?\n  end\n)",
        r"\1\2\3\n  always_ff @(posedge clk_dsp) begin\n    write_bin <= write_next;\n  end\n"),
    "fifo_dsp_running": (
        "efc_stream_fifo.sv", "efc_stream_fifo",
        r"(always_ff @\(posedge clk_dsp) or negedge rst_dsp_n(\) begin\n)"
        r"    if \(!rst_dsp_n\) begin\n      dsp_running <= 1'b0;\n    end else begin\n"
        r"      (dsp_running <= 1'b1;)\n    end\n",
        r"\1\2    \3\n"),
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
