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

The outline has changed since the last whole sign-off run. The layout now
follows the central arrangement of the floorplan document (below), chosen by
the trial routes of run r05, and the full design on it (run r06, commits
2923316 and 58799b8) has been placed, given its clock tree and routed
globally and in detail (zero router violations after ten passes, from
24,318 after the first). Its antenna rounds had not ended when this state
was landed, so the central outline has no sign-off verdict yet, and nothing
is signed off.

The last whole sign-off run is run r04, on the earlier west-band outline
(4.359 mm2), built from commit 8f897bf (`runs/r04_first_full_pass.rst`).
It ended SIGNOFF FAIL: 26 checks passed, and antenna, clocks (clock-pin
slew) and electrical (slew, capacitance, scan port buffers) failed; with
those rows in `signoff/pending` a second run read SIGNOFF OPEN. The table
below gives r04's figures except where a row names r05 or r06. The rows of
r04 describe a layout that the flow no longer builds.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.327 ns (func), +3.705 ns (shift)            | r04 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.016 ns at ff_n40C_1v95, +0.298 ns at ss      | r04 sign-off `slack`   |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r04 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | crossings bounded at 10 ns; `crossings`, `constrained` pass | r04 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean arrival within 0.14 to 0.49 ns of clk_core's  | r04 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` and `slack` pass; port skew 0.174 ns | r04 sign-off |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r04                    |
| Insertion delay at most 3.5 ns at ss                | 4.080 ns at ss (2.365 at tt, 1.636 at ff), placement estimate: **open** | r06 own clock report   |
| Skew at most 0.6 ns at ss                           | 0.876 ns at ss (0.491 at tt, 0.336 at ff), placement estimate: **open** | r06 own clock report   |
| Clock-pin slew at most 150 ps at tt                 | 416 ps on 131 of 7,779 pins: **open**                      | r04 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges (central outline)     | floorplan check in CI, commit 899b2d2 |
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
corners, IR drop and power, on the r04 layout. `make ci` runs the function
checks with coverage, the flow to global placement with the early sign-off
run, the floorplan check and its planted faults, the tests of the reset and
scan checks, and the lane pipeline bench of both revisions with its
planted fault. On a clean clone of commit 899b2d2 with an empty HOME it
gave 8 passed, 0 failed in 42 minutes.

Open, in `signoff/pending` or below:

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05), all over the probe
  table and its gaps in the best arrangement.
* Global routing keeps 46 tracks of overflow, at most one a gcell, along
  the line where row 1 and the probe table end (run r06), so it runs in
  `flow/grt.tcl` with the overflow allowed and antenna repair after
  detailed routing only. The stock stop on overflow does not apply yet.
* clk_core insertion delay and skew at ss, 4.080 and 0.876 ns against 3.5
  and 0.6 ns on the central outline (placement estimate, run r06). Clock-pin
  slew at tt was not yet measured on it.
* The antenna rounds, ECO rounds, sign-off run and own checks of the
  central outline, and one `make signoff` from a clean clone: a clone run
  was stopped at global routing when the stage-by-stage run stopped there.
* Antennas, slew, capacitance and scan port buffers stand in the pending
  list with r04's figures; the fixes (port buffers in the stitch, repair
  rounds after routing) have not yet been judged by a sign-off run.
* Four mutants of the top-level bench survive (test plan, section 7); the
  W2 priority survivor is killed by the lane pipeline bench, and one mutant
  of that bench (`w1_valid` in the lane enable) survives.
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).
* The second revision: its specification, RTL and bench patches in `eco/`,
  the lane pipeline bench (both revisions, in `make ci`) and the patched
  top-level bench (`make eco-bench`, 14 passed, 0 failed) are in place,
  and the ECO stage (`make eco-layout`) added 40 cells and moved none on
  the base's placed and globally routed databases. It has not run on a
  routed base, so the ECO's layout and sign-off are open.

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
