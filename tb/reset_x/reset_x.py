#!/usr/bin/env python3
# =============================================================================
# reset_x.py : build and judge the four-state reset simulation
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.dont_write_bytecode = True

from scan_flush import ScanError, run, write_sram_models  # noqa: E402

TESTBENCH = ROOT / "tb" / "reset_x" / "efc_reset_x_tb.sv"
BENCH_TOP = "efc_reset_x_tb"
TOP = "gianyar_efc"

CAUSES = {
    "in_reset": "not cleared in reset",
    "after_release": "after the release",
    "watch": "while watched",
}

RESETS = {
    "all": "rst_core_n rst_axi_n rst_dsp_n",
    "core": "rst_core_n",
    "axi": "rst_axi_n",
    "dsp": "rst_dsp_n",
}

PHASE_LINE = re.compile(r"PHASE (\w+) (PASS|FAIL) (\d+)")
ERROR_LINE = re.compile(r"ERROR (\w+) (\w+) (\S+) is (\S+) at (\S+) ns")
DONE_LINE = re.compile(r"RESET_X DONE (\d+)")
QUIET_LINES = re.compile(r".*: \$finish called at .*|\s*\d+ WARNING: Writing and reading .* simultaneously!")


def kit_cells(pdk_root):
    folder = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
    return folder / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib", [
        folder / "verilog" / "primitives.v",
        folder / "verilog" / "sky130_fd_sc_hd.v",
    ]


def compile_bench(design, srams, cells, program, log):
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", str(program), "-s", BENCH_TOP,
         str(TESTBENCH), *map(str, design), *map(str, srams), *map(str, cells)], log)


# Icarus 13 refuses some SystemVerilog in the RTL (named members in a struct
# assignment pattern). The RTL is then elaborated by Yosys into one flat
# Verilog module of word-level logic and simulated in that form. An X
# condition there gives X where the RTL takes the else branch, so the check
# is stricter than on the RTL itself.
def translate(sources, srams, liberty, out):
    translated = out / "rtl_translated.v"
    script = "; ".join([
        f"read_liberty -lib {liberty}",
        "read_verilog -lib " + " ".join(map(str, srams)),
        "read_slang " + " ".join(map(str, sources)) + f" --top {TOP}",
        f"hierarchy -top {TOP}",
        "bwmuxmap",
        "memory_collect",
        f"write_verilog -noattr -selected {translated}",
    ])
    run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script], out / "yosys_stdout.log")
    return translated


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL with Icarus.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL sources")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    liberty, cells = kit_cells(args.pdk_root)
    try:
        rtl = Path(args.rtl)
        sources = sorted(rtl.glob("*_pkg.sv")) + sorted(set(rtl.glob("*.sv")) - set(rtl.glob("*_pkg.sv")))
        if not sources:
            raise ScanError(f"no RTL in {rtl}")
        for path in [TESTBENCH, liberty, *cells]:
            if not path.is_file():
                raise ScanError(f"{path} is missing")
        out.mkdir(parents=True, exist_ok=True)
        srams = write_sram_models(args.pdk_root, out)

        program = out / "reset_x.vvp"
        try:
            compile_bench(sources, srams, cells, program, out / "iverilog_rtl.log")
            print("reset_x: Icarus compiled the RTL")
        except ScanError:
            refused = [line for line in (out / "iverilog_rtl.log").read_text().splitlines() if "error" in line]
            print("reset_x: Icarus refuses the RTL, simulating its Yosys translation")
            for line in refused[:5]:
                print(f"    {line}")
            design = translate(sources, srams, liberty, out)
            compile_bench([design], srams, cells, program, out / "iverilog.log")

        run(["vvp", "-n", str(program)], out / "vvp.log")
        lines = (out / "vvp.log").read_text().splitlines()
    except (ScanError, OSError) as error:
        print(f"reset_x: error: {error}")
        return 2

    # Verdict
    phases = {}
    errors = {}
    done = None
    for line in lines:
        if match := PHASE_LINE.fullmatch(line):
            phases[match.group(1)] = (match.group(2), int(match.group(3)))
        elif match := ERROR_LINE.fullmatch(line):
            phase, cause, name, value, time = match.groups()
            errors.setdefault(phase, []).append(f"{name} is {value} at {time} ns, {CAUSES.get(cause, cause)}")
        elif match := DONE_LINE.fullmatch(line):
            done = int(match.group(1))
        elif not QUIET_LINES.fullmatch(line):
            print(f"reset_x: error: unparsed line in {out / 'vvp.log'}: {line}")
            return 2
    if done is None or sorted(phases) != sorted(RESETS):
        print(f"reset_x: error: the simulation did not finish every phase, see {out / 'vvp.log'}")
        return 2

    failed = 0
    for phase, resets in RESETS.items():
        verdict, count = phases[phase]
        if verdict == "FAIL" or phase in errors:
            failed += 1
            print(f"FAIL  {phase:<5s} {resets:<32s} {count} bad samples")
            for error in errors.get(phase, []):
                print(f"        {error}")
        else:
            print(f"PASS  {phase:<5s} {resets}")
    print(f"reset_x: {len(RESETS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
