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

![Routed design, run r08a](runs/img/r08_routed.png)

## Status

Nothing is signed off. The last whole sign-off run is that of run r08a
(`runs/r08_eco_rounds.rst`): run r07's routed database (stages built on
commits 6e1ec1a to edec3c7) taken through one ECO round with the scripts
of commit fd130a9 and the finish stage, judged by `signoff run
signoff/gianyar_efc.toml -j 7 --record`. It ended **SIGNOFF FAIL** (24
checks passed; slack and clocks failed; antenna, electrical and goals
open). Setup misses at ss_100C_1v60 by 0.294 ns on one path (u_parser[7]
to u_parser[0] through the arbiter), the clk_core port registers lie up
to 0.706 ns from the clock's mean arrival against 0.5 ns, and 174 pins
exceed the slew limit and 11 the capacitance limit at ss_100C_1v60. The
ECO stage as committed now (chain ends moved to registers near the
clock's mean, sizing on the extracted wires) routed with 0 violations in
run r08 but stopped after its antenna repair (DRT-0352) before writing its
database; the fix for that stop (commit ae9a3aa) has not run. The
table gives r08a's figures except where a row names another run.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack -0.294 ns (func, 2 of 17,203 endpoints): **fails** | r08a sign-off `slack` |
| Hold met at every corner                            | hold slack +0.001 ns at ff_n40C_1v95, +0.012 ns at tt, +0.089 ns at ss, both modes | r08a sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r08a sign-off          |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r08a sign-off          |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean within -0.041 ns of clk_core's at ss (-0.033 tt, -0.021 ff) | r08a own clock report |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.706 ns against 0.5 ns: **fails** | r08a sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r08a sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 3.913 ns at ss (2.248 at tt, 1.546 at ff), extracted: **open** | r08a own clock report |
| Skew at most 0.6 ns at ss                           | 1.199 ns at ss, 0.706 at tt (0.488 at ff), extracted: **open** | r08a own clock report |
| Clock-pin slew at most 150 ps at tt                 | passes (247 ps on 4 pins in r07; a buffer at each such pin) | r08a sign-off `clocks` |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges                       | r08a floorplan check   |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r08a sign-off          |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r08a sign-off         |
| Antennas                                            | 2 nets over the ratio: **open**                            | r08a sign-off `antenna` |
| Slew, capacitance, port buffers                     | 174 slew and 11 capacitance pins at ss: **open**; port buffers pass | r08a sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.817% (14.7 mV, VSS) at 114.75 mW, fed at every met5 strap | r08a sign-off `ir`     |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r08a sign-off          |
| Functional ECO                                      | provision checked (free area, clock leaves, chain record) on the final database; the ECO itself not yet run on a final base | r08a own ECO check |

Closed: the RTL (frozen, below), the bench (coverage, mutants and the
function checks pass in the r08a run), gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid, power
(114.75 mW) and the sign-off's corners on the r08a layout; global routing
without overflow and with the stock stop (run r07); scan port buffers;
clock-pin slew (a buffer of its own at each register clock pin over 200
ps at ss_100C_1v60). The own checks on r08a's final database: scan flush
of all 10 chains, the floorplan check, the ECO provision check (8 lanes)
and the four-state reset check (4 of 4) pass; the own clock report fails
on insertion delay and skew (above). The hand-off views of the base
(r07's database) build and read back (`make views-handoff`, models within
2 ps of the block's own port timing at each corner), and each of their
checks was seen to fail on a planted fault (`tests/test_views_handoff.sh`,
6 passed). `make ci` on a clean clone of commit ab8b719 with an empty HOME gave 8
passed, 0 failed in 30 minutes.

Open, in `signoff/pending` or below:

* Setup at ss_100C_1v60 (-0.294 ns on one path) and the clk_core port
  skew (0.706 ns against 0.5 ns): not in the pending list, so the verdict
  is a fail. The committed ECO stage answers both: in a session on r08a's
  database with sign-off's extraction its sizing took setup to +0.235 ns,
  and in run r08's final round the chain ends moved left the clk_core
  port registers within 0.311 ns of the mean; neither has reached a
  sign-off run.
* The ECO stage as committed has not completed a run: run r08's final
  round stopped on DRT-0352 after its antenna repair, and its incremental
  global route needs `-allow_congestion` (with the stock stop it did not
  end in five versions of the round; run r08, section 5).
* Slew (174 pins) and capacitance (11 pins) at ss_100C_1v60, and 2 nets
  over the antenna ratio (r08a). Bank 2's din0[12] net routes 2.7 mm round
  its bank and stays over the slew limit on a buf_16.
* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion delay 3.913 ns and skew 1.199 ns at ss (skew 0.706 ns
  at tt), against 3.5 and 0.6 ns, after four attempts (runs r04, r06,
  r07): the latest branch is seven stages from the pin.
* `make signoff` from a clean clone without a stop. One ran on a clean
  clone of commit a6c9bf4 with build/ empty (`NUM_CORES=6`, 230 minutes to
  its stop); it stopped in the ECO stage as the stage-by-stage run did, was
  fast-forwarded to each fix of that stage and restarted three times, and
  its sign-off verdict and 95 of its 96 figures equalled r07's (run r07's
  record, section 9). None has run since the ECO stage changed.
* The second revision's layout and sign-off, and release 1.0: the
  functional ECO (`make eco-layout`) waits for a final base. A trial of
  its route on r08a's database routed with 0 violations in its third
  session (two pins without access, DRT-1231) and had not ended its
  antenna repair when this state was landed (run r08's record, section 7).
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
