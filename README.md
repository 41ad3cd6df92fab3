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

![Routed design, run r15](runs/img/r15_routed.png)

## Status

Nothing is signed off. Two whole sign-off runs of the base design stand:

* Run r15 (`runs/r13_pin_buffers.rst`), the older clock tree, built stage
  by stage (stages on commits 6e1ec1a to edec3c7, ECO rounds 1 to 4 on
  commits 6a0995c, 4809a51, 36b03b4 and 11d339f): **SIGNOFF OPEN**, 28
  passed, goals open on the die area alone (its pending row). Its own
  clock report fails the insertion delay and skew (4.076 and 1.270 ns at
  ss_100C_1v60).
* Run r25 (`runs/r25_clean_signoff.rst`), `make signoff NUM_CORES=14`
  from a clean clone of commit 062ad65 with an empty build folder, every
  stage from synthesis to the checks in 165 minutes: **SIGNOFF FAIL**, 26
  passed; electrical fails on one net (`probe_addr0[4]`, 1.542 ns slew and
  350.9 fF against 1.5 ns and 350.7 fF at ss_100C_1v60, its driver already
  at its largest size, twelve antenna diodes on it), record fails because
  its figures differ from run r15's in `signoff.csv` (it ran without
  `--record`), goals open on the die area; the lock check was not
  applicable, since the clone stood under `/var/cache` and sign-off found
  no locked limits beside it. Its own checks all pass on the final
  database, the clock report among them: clk_core insertion 3.425 ns and
  skew 0.544 ns at ss_100C_1v60 (1.915 and 0.326 ns at tt, 1.257 and
  0.210 ns at ff), clk_axi 0.419 ns before clk_core. Worst slack, setup
  and hold: func ss +0.217/+0.176, tt +1.707/+0.091, ff +2.167/+0.057 ns;
  shift ss +3.844/+0.176, tt +7.025/+0.091, ff +8.244/+0.057 ns. IR drop
  0.760% (13.7 mV), power 114.26 mW, DRC, LVS, antenna and clocks pass.

Run r25's tree is the cloned-gate tree of runs r20 to r23 with the
early-branch feeds of trial r24a (`runs/r24_clock_feeds.rst`): a gate copy
left more than 0.10 ns before the free registers' mean gets a clkbuf_8
feed at its tap net's driver. The table gives r15's figures except where
a row names run r25.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.338 ns (func), +3.795 ns (shift): passes     | r15 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.057 ns at ff_n40C_1v95, +0.105 ns at tt, +0.281 ns at ss, both modes | r15 sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r15 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r15 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean within -0.118 ns (-0.060 tt, -0.031 ff) of clk_core's at ss             | r15 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.260 ns against 0.5 ns: passes | r15 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r15 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | r15: 4.076 ns at ss (2.257 at tt, 1.478 at ff), extracted: **open**; r25: 3.425 ns at ss (1.915 tt, 1.257 ff): passes | r15, r25 own clock report |
| Skew at most 0.6 ns at ss                           | r15: 1.270 ns at ss, 0.707 at tt (0.457 at ff), extracted: **open**; r25: 0.544 ns at ss (0.326 tt, 0.210 ff): passes | r15, r25 own clock report |
| Clock-pin slew at most 150 ps at tt                 | 134.8 ps: passes                                           | r15 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges                       | r15 floorplan check    |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r15 sign-off           |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r15 sign-off          |
| Antennas                                            | no net over the ratio: passes                              | r15 sign-off `antenna` |
| Slew, capacitance, port buffers                     | no pin over at any corner (9 SRAM outputs buffered at the pin in ECO round 4); port buffers pass | r15 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.790% on VDD, 0.804% on VSS (14.5 mV) at 114.8 mW, fed at every met5 strap | r15 sign-off `ir` |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r15 sign-off           |
| Functional ECO                                      | second revision by ECO on r15 (run r16): proved equal to the patched RTL's netlist; 46 cells added (goal 80) and 0 moved (goal 400), 207 with the 161 antenna diodes; SIGNOFF OPEN on the die area alone | r16 sign-off, `eco-check`, `eco-report` |


Closed: the RTL (frozen, below), the bench, gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid, power,
timing in both modes at all three corners, the clocks check, antennas,
DRC, LVS and IR drop, in both runs; the own checks on run r25's final
database (scan flush of all 10 chains, four-state reset, floorplan, ECO
provision and the clock report at every corner). `make signoff` from a
clean clone has run to its end once (run r25; F6). The hand-off views of
both revisions build and read back on runs r15 and r16 (`make
views-handoff`; `tests/test_views_handoff.sh`, 6 passed).

`make ci` on a clean clone of commit dc10351 with an empty HOME
(`NUM_CORES=1`) gave 9 passed, 0 failed in 31 minutes; the later commits
change the clock tree stage, which `make ci` does not run, and documents.
It includes `make proofs` (7 checks): k-induction proofs by SymbiYosys
that three surviving mutants do not change the block's behaviour at the
ports, each beside a planted fault that the same setup is seen to find
(test plan, sections 7.1 to 7.3).

Commit 89c2cac, after run r25, adds relays for the SRAM clock pins that
find no tree net within reach (trial r24g: the east port-1 pins of banks
1 and 3 at 0.087 and 0.082 ns at tt, estimated, and no global-route
overflow); it has not been through a whole run.

Open, in `signoff/pending` or below:

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* Run r25's electrical miss on `probe_addr0[4]`: the ECO stage sizes
  drivers and buffers macro outputs only, so a net whose driver is at its
  largest size stays over; a buffer for the net's long part is not
  written.
* The east port-1 clock pins of banks 1 and 3 at 0.258 ns of slew at
  tt_025C_1v80 on the macro tree's leaf in runs r23b and r25 (extracted),
  against 150 ps. Sign-off's clocks check passed run r25 with them; the
  relays of commit 89c2cac answer them and are untried in a whole run.
* `make signoff` reproduces run r25 only at commit 062ad65; at commit
  89c2cac the clock tree differs (relays). The lock comparison wants the
  clone beside the repository.
* The clk_core limits stay open for run r15 (its pending rows), met in
  run r25, which has no passing verdict.
* With `EFC_GATE_CLONES=0` the ECO stage differs from the one that built
  r15 (tie cells unlocked, clock-pin slew rule 0.225 ns at ss).
* The second revision adds 46 cells besides 161 antenna diodes (run
  r16, on r15); it has not been made on run r25's base.
* Four mutants of the top-level bench survive in sign-off's draw (test
  plan, section 7); three are proved redundant by `make proofs`, the
  header verdict survivor is allowed by the specification (section 7.4).
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).

## Release 1.0

Release 1.0 is not signed off: neither revision ends a sign-off run in
SIGNOFF PASS. Both end SIGNOFF OPEN, open only on the die area, a target
that three arrangements and six changes missed (run r05). The release
stands as a candidate at the commit that lands this text, with the
figures of runs r15 (base) and r16 (second revision).

| Revision | Database                                  | Whole sign-off run (stage by stage)     | `--release` run |
|----------|-------------------------------------------|-----------------------------------------|-----------------|
| base     | run r15, `build/flow/base/.../6_final.odb` | SIGNOFF OPEN: 28 passed; goals (die area) open | SIGNOFF FAIL: 29 passed; goals failed on the die area (the release bars take no pending row), 35 minutes at `-j 5` |
| rev2     | run r16, `build/flow/rev2/.../6_final.odb` | SIGNOFF OPEN: 29 passed; goals (die area) open | SIGNOFF FAIL: 30 passed; goals failed on the die area, 24 minutes at `-j 8` |

Neither verdict comes from `make signoff` on a clean checkout: both runs
judged databases built stage by stage (the ECO rounds started by hand
with the recipes' commands). `make signoff` from a clean clone has run to
its end once, on the base only (run r25, commit 062ad65): SIGNOFF FAIL on
one net's slew and capacitance (Status); the second revision has not been
made on that base.

The hand-off views of each revision are built by `make views-handoff
VARIANT=base` and `VARIANT=rev2` into `build/handoff/VARIANT` (GDS,
abstract LEF, netlist, SPEF and Liberty per corner, an SDC per mode, pin
order; integration notes, section 9). Both were built from the databases
of runs r15 and r16 and read back with every check passing.

What stays open, with its figure and cause, is listed under Status: the
die area (3.844 mm2 against 3.62 mm2, no arrangement routed at the
limit), the clk_core insertion delay and skew of run r15's tree at
ss_100C_1v60 (4.076 and 1.270 ns against 3.5 and 0.6 ns; met by run r25's
tree, whose sign-off fails on one net), and the ECO's antenna diodes if
they count as cells.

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
Verilog, SymbiYosys with Yices, KLayout and the sky130A kit in `$PDK_ROOT` with its SRAM macros.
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
| `make proofs`        | equivalence proofs of surviving mutants with SymbiYosys, each with a planted fault |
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
