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

![Routed design, run r04](runs/img/routed.png)

## Status

The design is routed to GDS and has had a whole sign-off run in both modes
(func and shift) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95: run r04,
built from commit 8f897bf (`runs/r04_first_full_pass.rst`). The run ended
SIGNOFF FAIL: 26 checks passed, and antenna, clocks (clock-pin slew) and
electrical (slew, capacitance, scan port buffers) failed. Every failure
stands in `signoff/pending` with its figure and cause, and a second whole
run on the same files with that list read SIGNOFF OPEN (27 passed, record
included). Nothing is signed off. Commit 605e69c renames the
flow's own buffers apart from their nets, which r04's ECO stage did on its
database, and changes nothing else in the layout flow.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.327 ns (func), +3.705 ns (shift)            | r04 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.016 ns at ff_n40C_1v95, +0.298 ns at ss      | r04 sign-off `slack`   |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r04 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | crossings bounded at 10 ns; `crossings`, `constrained` pass | r04 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean arrival within 0.14 to 0.49 ns of clk_core's  | r04 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` and `slack` pass; port skew 0.174 ns | r04 sign-off |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r04                    |
| Insertion delay at most 3.5 ns at ss                | 5.236 ns at ss (3.029 at tt, 2.121 at ff): **open**        | r04 own clock report   |
| Skew at most 0.6 ns at ss                           | 0.750 ns at ss (0.468 at tt, 0.339 at ff): **open**        | r04 own clock report   |
| Clock-pin slew at most 150 ps at tt                 | 416 ps on 131 of 7,779 pins: **open**                      | r04 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 25.9% at the floorplan (28.2% final), aspect 1.035: **open** | r04, floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges                       | r04 floorplan check    |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r04 sign-off           |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r04 sign-off         |
| Antennas                                            | 21 nets over the ratio on met3: **open**                   | r04 sign-off `antenna` |
| Slew, capacitance, port buffers                     | 67 slew, 16 capacitance pins, 13 scan inputs: **open**     | r04 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.046% (0.82 mV) at 115.8 mW                               | r04 sign-off `ir`      |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r04 sign-off           |
| Functional ECO                                      | provision checked (free area, clock leaves, chain record) | r04 own ECO check      |

Closed: the RTL (frozen, below), the bench (11 runs; coverage 98.8% of
lines and 99.1% of branches; mutants 27 of 30 and 19 of 20 in control
logic), gate simulation of both netlists, equivalence, RTL match,
crossings, structure, DRC, LVS, routing, timing in both modes at all three
corners, IR drop, power, and the own checks of scan shift, four-state
reset, floorplan and ECO provision on the final database (run r04). `make
ci` runs the function checks with coverage, the flow to global placement
with the early sign-off run, the floorplan check and its planted faults,
and the tests of the reset and scan checks. On a clean clone of commit
97d9c7d with an empty HOME it gave 7 passed, 0 failed in 16 minutes.

Open, in `signoff/pending` or below:

* Antennas (21 nets), slew (67 pins), capacitance (16 pins) and scan
  port buffers (13 inputs). Repair after global routing stops at 27
  tracks of pin-access overflow at the row-4 banks' din0 pins, and no
  slew or capacitance repair runs after detailed routing.
* Clock-pin slew up to 416 ps at tt (clusters of up to 30 sinks), and
  clk_core insertion delay 5.236 ns and skew 0.750 ns at ss, against 3.5
  and 0.6 ns. Both pass at tt and ff.
* Utilization 25.9% against 44%: the channels, band gap and spine are
  sized by routing (runs r03 and r04, and the floorplan document,
  section 4.3).
* `make signoff` exists but was not yet run as one command from a clean
  checkout; r04's stages were run one by one (about 65 minutes of flow and
  16 minutes of sign-off), so the target's own run time is not recorded.
* Four mutants survive; the test plan, section 7, shows why no port
  sequence reaches three of them and why the fourth is allowed.
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).
* The trial route of the global placement leaves 993 tracks, mostly on
  nets from the band to the lanes; corridor buffers for band drivers were
  not tried.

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
table, which gives the figures below (commit 2923316 onwards).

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

`build/` is kept outside the repository (a link to a folder under
`/var/cache` on the development machine), so every result is rebuilt from
the committed files.

## Documents

`doc/` holds the design specification, the interface specification, the
unit interfaces, the floorplan, the protocol models, the test plan, the own
checks and the design review. `runs/` holds the run table, a record of each
run that decided something, the layout picture and `signoff.csv`, the
figures that the sign-off run's record check compares.
