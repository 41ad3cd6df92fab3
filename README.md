# Gianyar-EFC

Gianyar-EFC is the vectoring error-feedback collector of an eight-port G.fast
distribution-point chip. It takes error reports from eight byte-wide
AXI4-Stream ports on the DSP clock, rebuilds the clipped error samples at a
common scale and correlates each one with the probe sequence of every
disturber, in eight 16-bit saturating complex accumulators held in eight
512 x 32 SRAM banks. Software loads the 1024 x 8 probe table and reads and
clears the results over AXI4-Lite. The block is one flat level,
`gianyar_efc`, in sky130hd at 75 MHz. Its sign-off timing is therefore the
flat timing: there is no partition and no timing view between levels.

![Routed design, run r07](runs/img/r07_routed.png)

## Status

Nothing is signed off. The last whole sign-off run is that of run r07
(`runs/r07_gcell_rule.rst`), on the central outline of the floorplan
document, built stage by stage with every stage rebuilt from synthesis
on, on commits 6e1ec1a to edec3c7 (the flow files of the final database are those of
commit edec3c7) and judged by `signoff run signoff/gianyar_efc.toml -j 7
--record`. It ended **SIGNOFF FAIL** (24 checks passed; slack, clocks and electrical failed; antenna and goals open; electrical also failed on the scan port buffers' pending row, which had nothing left to cover and has since been removed). Timing misses setup at
ss_100C_1v60 by 0.205 ns on two endpoints (a path from u_parser[7] to
u_parser[0], and the output scan_out[3]), the clk_core port registers
spread by 0.691 ns against 0.5 ns, and 703 pins exceed the slew limit and
27 the capacitance limit at ss_100C_1v60, because the repair rounds after
detailed routing are off: each try of the first round stopped in its
detailed route on a flop's reset pin without an access point (DRT-1231),
and its cause was not found. The table gives r07's figures except where a
row names another run.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack -0.205 ns (func, 2 of 17,203 endpoints) and -0.162 ns at scan_out[3]: **fails** | r07 sign-off `slack` |
| Hold met at every corner                            | hold slack +0.043 ns at ff_n40C_1v95, +0.107 ns at tt, +0.287 ns at ss, both modes | r07 sign-off `slack`   |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r07 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r07 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean within -0.063 ns of clk_core's at ss (-0.045 tt, -0.030 ff) | r07 own clock report |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.691 ns against 0.5 ns: **fails** | r07 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r07 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 3.900 ns at ss (2.240 at tt, 1.540 at ff), extracted: **open** | r07 own clock report |
| Skew at most 0.6 ns at ss                           | 1.239 ns at ss, 0.700 at tt (0.483 at ff), extracted: **open** | r07 own clock report |
| Clock-pin slew at most 150 ps at tt                 | 247 ps on 4 of 7,779 pins: **open**                        | r07 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges                       | r07 floorplan check    |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r07 sign-off           |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r07 sign-off           |
| Antennas                                            | 4 nets over the ratio: **open**                            | r07 sign-off `antenna` |
| Slew, capacitance, port buffers                     | 703 slew and 27 capacitance pins at ss: **open**; port buffers pass | r07 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.807% (14.5 mV) at 114.7 mW, fed at every met5 strap | r07 sign-off `ir`      |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r07 sign-off           |
| Functional ECO                                      | provision checked (free area, clock leaves, chain record) on the final database; the ECO itself not yet run on it | r07 own ECO check |

Closed: the RTL (frozen, below), the bench (coverage, mutants and the
function checks pass in the r07 run), gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid and the
sign-off's corners on the r07 layout; global routing without overflow and
with the stock stop (run r07); scan port buffers. The own checks on the
final database: scan flush of all 10 chains passes, the floorplan check
passes, the ECO provision check passes for all eight lanes, and the four-state reset check passes (4 of 4); the own clock report fails on insertion delay and skew (above). The hand-off views of the base build and read back
(`make views-handoff`, models within 2 ps of the block's own port timing
at each corner), and each of their checks was seen to fail on a planted
fault (`tests/test_views_handoff.sh`, 6 passed). `make ci` on a clean
clone of commit a6c9bf4 with an empty HOME gave 8 passed, 0 failed in 41
minutes.

Open, in `signoff/pending` or below:

* Setup at ss_100C_1v60 (-0.205 ns, 2 endpoints) and the clk_core port
  skew (0.691 ns against 0.5 ns): not in the pending list, so the verdict
  is a fail. Both wait for the repair rounds after routing.
* The repair rounds after detailed routing (`ECO_ROUNDS`, off by default):
  each try stopped on DRT-1231 (run r07, section 6). Slew (703 pins),
  capacitance (27 pins) and antennas (4 nets) stay open until they run.
* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion delay 3.900 ns and skew 1.239 ns at ss (skew 0.700 ns
  at tt), against 3.5 and 0.6 ns, after four attempts (runs r04, r06,
  r07): the latest branch is seven stages from the pin.
* Clock-pin slew at tt: 247 ps on 4 pins.
* `make signoff` from a clean clone without a stop. One was started on a
  clean clone of commit a6c9bf4 with build/ empty (`NUM_CORES=6`, 230
  minutes to its stop). It stopped in the ECO stage as the stage-by-stage
  run did; the clone was fast-forwarded to each fix of that stage (commits
  649051f to edec3c7, which change only the ECO stage and its default) and
  `make signoff` was started again, resuming from the ECO stage, three
  times more. The last one ran the finish and the sign-off run: SIGNOFF
  FAIL, with 95 of its 96 figures equal to the stage-by-stage run's (the
  other is the RTL simulation's time), plus a `record` failure against the
  figures of run r04 that its commit held (runs/r07_gcell_rule.rst,
  section 9). Its own checks had not all ended when this state was landed.
* The second revision's layout and sign-off, and release 1.0: the ECO stage
  (`make eco-layout`) has not run on the final database.
* Four mutants of the top-level bench survive (test plan, section 7); the
  W2 priority survivor is killed by the lane pipeline bench, and one mutant
  of that bench (`w1_valid` in the lane enable) survives.
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).

## RTL freeze and outline

The RTL is frozen at commit c8e3023 (the lanes' read-back chain), the last
change to `rtl/`. The second revision's changes stand apart as patches in
`eco/` (`make eco-src` applies them to a copy).

The outline is the central arrangement of the floorplan document: two
columns of four banks with their port-0 ends on a central band that holds
all logic, and the probe table at the band's south end. The specification
limits the die to 3.62 mm2. No arrangement routed there (run r05: three
arrangements and six changes left 4,706 to 25,068 tracks of trial
overflow), so the band is 610 um and row 1 is raised clear of the probe
table, which gives the figures below (commit 2923316 onwards). Since commit
6e1ec1a the north-facing dout1 edges of rows 1 and 3 and the probe table's
top end 1.1 um below a gcell line of the global router, 1.9 um lower than
before, which removed the global route overflow (run r07) and left the die
unchanged.

| Item                          | Value                                  |
|-------------------------------|----------------------------------------|
| Die, width x height           | 2039.18 x 1884.96 um, 3.844 mm2 (limit 3.62 mm2): **open** |
| Core, width x height          | 2018.94 x 1863.20 um, 3.762 mm2        |
| Aspect (width over height)    | 1.084                                  |
| Core outside the macros       | 1.282 mm2                              |
| Standard-cell area A          | 0.456 mm2 at the floorplan (with taps, as the floorplan check counts 0.459 mm2) |
| Utilization (plan definition) | 35.6% at the floorplan (target 44%): **open** |

## Tools

The project needs the machine's tools where they lie: the `signoff`
command (the sign-off, not part of this repository), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the sky130A kit in `$PDK_ROOT` with its SRAM macros.
`make model` also needs Debian's `rumur`. Only a run of `signoff` that
ends in SIGNOFF PASS is signed off.

| Command              | Does                                                                  |
|----------------------|-----------------------------------------------------------------------|
| `make ci`            | the test command: function checks, flow to global placement, checks |
| `make signoff`       | every stage to GDS from a clean checkout, the sign-off run, own checks|
| `make bench`         | the testbench runs on the RTL                                         |
| `make model`         | the Murphi models (outside CI)                                        |
| `make place`, `cts`, `route`, `eco`, `finish` | the flow stage by stage, each rebuilt when its inputs change |
| `make congestion`    | trial global route of the global placement, with its map              |
| `make congestion-as-is`, `picture-as-is` | the same, and a layout picture, on a variant's databases as they stand |
| `make channels`      | routing demand and supply of each space (floorplan document, Table 5) |
| `make scan-flush`, `reset-x`, `clock-report`, `eco-provision` | the own checks (Gianyar-EFC own checks) |
| `make lane-bench`, `lane-bench-rev2`, `lane-bench-fault` | the lane pipeline bench on both revisions, and its planted fault |
| `make eco-src`, `eco-bench`, `eco-lint`, `eco-synth-check` | the second revision's patched sources, bench, lint and first cost |
| `make eco-layout`    | the functional ECO on the base's final database: patched synthesis, netlist carry-over, incremental route, GDS and counts |
| `make trial-gcell`   | trial global route of the clock tree's database with row 1 and the probe table moved by `EFC_TRIAL_DY` um |
| `make views-handoff` | hand-off views of a revision's final database (GDS, abstract LEF, netlist, SPEF and Liberty per corner, SDC per mode, pin order), each read back once; `tests/test_views_handoff.sh` plants a fault in each view of a built copy |

`build/` is kept outside the repository (a link to a folder under
`/var/cache` on the development machine), so every result is rebuilt from
the committed files.

## Documents

`doc/` holds the design specification, the interface specification, the
unit interfaces, the floorplan, the protocol models, the test plan, the own
checks and the design review. `runs/` holds the run table, a record of each
run that decided something, the layout picture and `signoff.csv`, the
figures that the sign-off run's record check compares.
