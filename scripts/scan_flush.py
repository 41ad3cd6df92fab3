#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan shift simulation of a stitched netlist
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan" / "efc_scan_flush_tb.sv"
NETLIST_SCRIPT = ROOT / "scripts" / "scan_netlist.tcl"
TOP = "gianyar_efc"
BENCH_TOP = "efc_scan_flush_tb"

CLOCK_SELECT = {"clk_core": 0, "clk_axi": 1, "clk_dsp": 2}
SRAM_MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")

# Flop and latch outputs change this long after their clock or gate, in ns.
# The clock tree and the logic have zero delay, so every flop samples the
# old value of its neighbour whatever the depth of its clock buffers.
FLOP_DELAY = 0.1

# Pattern bits beyond the longest chain
PATTERN_MARGIN = 100

# Clock gates, which read_liberty leaves out. The enable latch is open while
# CLK is low, and GCLK follows CLK while it holds a one.
CLOCK_GATE_MODEL = """\
module {name} (GCLK, {enable_ports}GATE, CLK);
  output GCLK;
{enable_decl}  input  GATE;
  input  CLK;
  reg    enable;
  always @(CLK or GATE{enable_sense})
    if (!CLK) enable <= #{delay} GATE{enable_term};
  assign GCLK = CLK & enable;
endmodule
"""

NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class ScanError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{Path(command[0]).name} failed, see {log}:\n" + "\n".join(tail))


# =============================================================================
# Chain record
# =============================================================================

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) flops (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]")
FLOP_LINE = re.compile(r"flop (\d+) (\d+) (\S+)")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = CHAIN_LINE.fullmatch(text)
        if match:
            index, clock, count, port_in, port_out = match.groups()
            index = int(index)
            if int(port_in) != index or int(port_out) != index:
                raise ScanError(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if clock not in CLOCK_SELECT:
                raise ScanError(f"{path}:{number}: unknown clock {clock}")
            if index in chains:
                raise ScanError(f"{path}:{number}: chain {index} listed twice")
            chains[index] = {"clock": clock, "length": int(count), "flops": []}
            continue
        match = FLOP_LINE.fullmatch(text)
        if match:
            index, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
            if index not in chains:
                raise ScanError(f"{path}:{number}: flop of undeclared chain {index}")
            flops = chains[index]["flops"]
            if position != len(flops):
                raise ScanError(f"{path}:{number}: chain {index} position {position}, expected {len(flops)}")
            flops.append(name.replace("\\", ""))
            continue
        raise ScanError(f"{path}:{number}: unparsed line: {text}")

    if not chains:
        raise ScanError(f"{path}: no chain found")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered from 0 without gaps")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}: chain {index} has {len(chain['flops'])} flop lines for {chain['length']} flops")
    return chains


# =============================================================================
# Netlist
# =============================================================================

def write_netlist(odb, out, threads):
    copy = out / "design.odb"
    shutil.copyfile(odb, copy)
    netlist = out / "netlist.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(copy), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(threads), str(NETLIST_SCRIPT)],
        out / "openroad.log", env)
    if "[ERROR" in (out / "openroad.log").read_text(errors="replace"):
        raise ScanError(f"openroad reported an error, see {out / 'openroad.log'}")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise ScanError(f"openroad wrote no netlist, see {out / 'openroad.log'}")
    return netlist


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.M)
PORT_WIDTH = re.compile(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(rf"^module {TOP}\s*\(", text, re.M):
        raise ScanError(f"{path}: no module {TOP}")
    if len(re.findall(r"^module ", text, re.M)) != 1:
        raise ScanError(f"{path}: the netlist must hold {TOP} alone")

    widths = {name: int(msb) + 1 for msb, name in PORT_WIDTH.findall(text)}
    if widths.get("scan_in") is None or widths.get("scan_in") != widths.get("scan_out"):
        raise ScanError(f"{path}: scan_in and scan_out are missing or differ in width")

    instances = {}
    connected = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in NOT_INSTANCES:
            continue
        pins = dict(PIN.findall(body))
        instances[name.lstrip("\\")] = (cell, pins)
        connected[cell] = connected.get(cell, False) or bool(pins)
    assigns = dict(ASSIGN.findall(text))
    return widths["scan_in"], instances, connected, assigns


# Cells that pass the scan data unchanged
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def scan_source(net, drivers, instances, assigns):
    for _ in range(100):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return "nothing" if net else "an open pin"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if "SCD" in pins and pin == "Q":
            return name
        if not (BUFFER.search(cell) and pin == "X"):
            return f"{name} ({cell})"
        net = pins.get("A", "")
    return "a loop of buffers"


# Each scan input and each scan_out port must be fed, through buffers and
# assigns only, by the flop before it in the record.
def trace_chains(chains, instances, assigns, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)

    faults = {}
    for index, chain in chains.items():
        expected = f"scan_in[{index}]"
        for position, name in enumerate(chain["flops"]):
            if name not in instances or "SCD" not in instances[name][1]:
                faults[index] = f"position {position} ({name}) is no scan flop of the netlist"
                break
            source = scan_source(instances[name][1]["SCD"], drivers, instances, assigns)
            if source != expected:
                faults[index] = f"scan input of position {position} comes from {source}, recorded {expected}"
                break
            expected = name
        else:
            source = scan_source(f"scan_out[{index}]", drivers, instances, assigns)
            if source != expected:
                faults[index] = f"scan_out[{index}] comes from {source}, recorded {expected}"
    return faults


# =============================================================================
# Cell models
# =============================================================================

def liberty_modules(liberty, out):
    raw = out / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
        out / "yosys.log")
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.M | re.S):
        name = re.match(r"module (\S+?)\s*\(", block).group(1)
        modules[name] = block
    return modules


def add_delays(name, block):
    edge = "always @(posedge" in block or "always @(negedge" in block
    level = re.search(r"^\s*if \(.*\) \S+ = .*;$", block, re.M)
    block, flops = re.subn(r"(\S+) <= ", rf"\1 <= #{FLOP_DELAY} ", block)
    block, latches = re.subn(r"^(\s*if \(.*\) )(\S+) = (.*);$", rf"\1\2 <= #{FLOP_DELAY} \3;", block, flags=re.M)
    if (edge and flops == 0) or (level and latches == 0):
        raise ScanError(f"unexpected form of the Liberty model of {name}")
    return block


def clock_gate_model(cell):
    match = re.fullmatch(r"sky130_fd_sc_hd__(s?)dlclkp_\d+", cell)
    if not match:
        return None
    scan = bool(match.group(1))
    return CLOCK_GATE_MODEL.format(
        name=cell,
        enable_ports="SCE, " if scan else "",
        enable_decl="  input  SCE;\n" if scan else "",
        enable_sense=" or SCE" if scan else "",
        enable_term=" | SCE" if scan else "",
        delay=FLOP_DELAY)


def write_models(liberty, connected, out):
    library = liberty_modules(liberty, out)
    blocks = []
    missing = []
    for cell in sorted(connected):
        if cell in SRAM_MACROS:
            continue
        gate = clock_gate_model(cell)
        if gate:
            blocks.append(gate)
        elif cell in library:
            blocks.append(add_delays(cell, library[cell]))
        elif not connected[cell]:
            blocks.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise ScanError("no model for cells " + ", ".join(missing))
    models = out / "cells.v"
    models.write_text("`timescale 1ns / 1ps\n\n" + "\n".join(blocks))

    outputs = {macro: ("dout0", "dout1") for macro in SRAM_MACROS}
    for block in blocks:
        cell = re.match(r"module (\S+?)\s*\(", block).group(1)
        outputs[cell] = tuple(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", block, re.M))
    return models, outputs


# The kit models read their memory in a $display ahead of its declaration,
# which Icarus refuses, and print every access. The copies declare the
# memory first and stay quiet.
def write_sram_models(pdk_root, out):
    paths = []
    for macro in SRAM_MACROS:
        source = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog" / f"{macro}.v"
        if not source.is_file():
            raise ScanError(f"{source} is missing")
        text = source.read_text()
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not memory:
            raise ScanError(f"{source}: memory declaration not found")
        text = text[:memory.start()] + text[memory.end():]
        anchor = re.search(r"^\s*parameter T_HOLD.*\n", text, re.M)
        if not anchor or "parameter VERBOSE = 1" not in text:
            raise ScanError(f"{source}: parameters not found")
        text = text[:anchor.end()] + memory.group(0) + text[anchor.end():]
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        copy = out / f"{macro}.v"
        copy.write_text(text)
        paths.append(copy)
    return paths


# =============================================================================
# Simulation
# =============================================================================

def write_patterns(chains, cycles, out):
    bits = {}
    for index in chains:
        generator = random.Random(f"scan chain {index}")
        bits[index] = "".join(generator.choice("01") for _ in range(cycles))
    lines = []
    for cycle in range(cycles):
        lines.append("".join(bits[index][cycle] for index in sorted(chains, reverse=True)))
    path = out / "patterns.txt"
    path.write_text("\n".join(lines) + "\n")
    return path, bits


TRACE_LINE = re.compile(r"chain (\d+) shifts (\d+) late (\d+) first_late (\S+) out ([01xz]*)")


def simulate(netlist, models, srams, chains, out):
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + PATTERN_MARGIN
    patterns, bits = write_patterns(chains, cycles, out)

    select = 0
    for index, chain in chains.items():
        select |= CLOCK_SELECT[chain["clock"]] << (2 * index)
    program = out / "scan_flush.vvp"
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-o", str(program), "-s", BENCH_TOP,
         f"-P{BENCH_TOP}.CHAINS={len(chains)}",
         f"-P{BENCH_TOP}.CYCLES={cycles}",
         f"-P{BENCH_TOP}.CHAIN_CLOCKS={select}",
         str(TESTBENCH), str(models), *map(str, srams), str(netlist)],
        out / "iverilog.log")
    for line in (out / "iverilog.log").read_text().splitlines()[:5]:
        print(f"scan_flush: iverilog: {line}")
    run(["vvp", "-n", str(program), f"+patterns={patterns}", f"+trace={trace}"], out / "vvp.log")
    if not trace.is_file():
        raise ScanError(f"the simulation wrote no trace, see {out / 'vvp.log'}")

    results = {}
    ended = False
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        match = TRACE_LINE.fullmatch(line)
        if match and not ended:
            index = int(match.group(1))
            results[index] = {
                "shifts": int(match.group(2)),
                "late": int(match.group(3)),
                "first_late": match.group(4),
                "out": match.group(5),
            }
        elif line == "end" and not ended:
            ended = True
        else:
            raise ScanError(f"{trace}:{number}: unparsed line: {line[:80]}")
    if not ended or sorted(results) != sorted(chains):
        raise ScanError(f"{trace}: incomplete trace")
    return cycles, bits, results


# =============================================================================
# Verdict
# =============================================================================

def measured_length(sent, seen):
    for lag in range(1, len(seen) - PATTERN_MARGIN):
        if seen[lag:] == sent[:len(seen) - lag]:
            return lag
    return None


def judge(chains, order, cycles, bits, results):
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        record = chain["length"]
        result = results[index]
        sent = bits[index]
        seen = result["out"]
        faults = []

        if result["shifts"] != cycles or len(seen) != cycles:
            faults.append(f"{result['shifts']} of {cycles} shifts")
        else:
            wrong = [cycle for cycle in range(record, cycles) if seen[cycle] != sent[cycle - record]]
            if wrong:
                faults.append(f"{len(wrong)} of {cycles - record} bits wrong, first at shift {wrong[0]}")
        if result["late"]:
            faults.append(f"scan_out moved {result['late']} times away from {chain['clock']} edges, "
                          f"first at {result['first_late']} ns")
        if index in order:
            faults.append(order[index])

        length = measured_length(sent, seen) if len(seen) == cycles else None
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        line = f"{verdict}  chain {index:<2d} clock {chain['clock']:<8s} length {length if length else '-':>4} record {record:>4d}"
        print(line + ("  " + "; ".join(faults) if faults else ""))
    return failed


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="layout database, copied before the netlist is written")
    source.add_argument("--netlist", help="Verilog netlist written before")
    parser.add_argument("--chains", required=True, help="scan chain record (scan_chains.txt)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--netlist-only", action="store_true", help="stop once the netlist is written")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    liberty = Path(args.pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
    try:
        for path in [args.odb or args.netlist, args.chains, liberty, TESTBENCH, NETLIST_SCRIPT]:
            if not Path(path).is_file():
                raise ScanError(f"{path} is missing")
        out.mkdir(parents=True, exist_ok=True)

        record = out / "scan_chains.txt"
        if Path(args.chains).resolve() != record:
            shutil.copyfile(args.chains, record)
        chains = read_chains(record)
        if args.odb:
            netlist = write_netlist(Path(args.odb), out, args.threads)
            if args.netlist_only:
                print(f"scan_flush: netlist written to {netlist}")
                return 0
        else:
            netlist = Path(args.netlist).resolve()
        width, instances, connected, assigns = read_netlist(netlist)
        if width != len(chains):
            raise ScanError(f"the netlist has {width} scan ports and the record {len(chains)} chains")
        if width > 32:
            raise ScanError(f"{width} chains, the testbench takes at most 32")

        models, outputs = write_models(liberty, connected, out)
        order = trace_chains(chains, instances, assigns, outputs)
        srams = write_sram_models(args.pdk_root, out)
        cycles, bits, results = simulate(netlist, models, srams, chains, out)
    except (ScanError, OSError) as error:
        print(f"scan_flush: error: {error}")
        return 2

    failed = judge(chains, order, cycles, bits, results)
    print(f"scan_flush: {len(chains) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
