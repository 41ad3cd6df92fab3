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

![Routed design, run r10](runs/img/r10_routed.png)

## Status

Nothing is signed off. The last whole sign-off runs are those of run r10
(`runs/r10_second_round.rst`): run r07's routed database (stages built on
commits 6e1ec1a to edec3c7) taken through the ECO stage's two rounds
(round 1 with the scripts of commit 6a0995c, run r09; round 2 with those
of commit 4809a51) and the finish stage, judged by `signoff run
signoff/gianyar_efc.toml -j 7 --record`. The first run on it ended
SIGNOFF FAIL only on two pending rows with nothing left under them
(antenna, slew); with those rows removed it ended **SIGNOFF OPEN** (27 checks passed; electrical and goals open, each only on its pending row; 31 minutes). Every
timing item passes in both modes at every corner (setup +0.342 ns at
ss_100C_1v60, hold +0.057 ns at ff_n40C_1v95), and the clocks check
passes. What stays open is the die area (3.844 mm2 against 3.62 mm2), one
SRAM output pin 6.6% over its capacitance limit, and the clk_core
insertion delay and skew at ss_100C_1v60 in the own clock report. The
table gives r10's figures except where a row names another run.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.342 ns (func), +3.794 ns (shift): passes     | r10 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.057 ns at ff_n40C_1v95, +0.107 ns at tt, +0.288 ns at ss, both modes | r10 sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r10 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r10 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean within -0.114 ns (-0.056 tt, -0.029 ff) of clk_core's at ss             | r10 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.263 ns against 0.5 ns: passes | r10 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r10 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 4.074 ns at ss (2.255 at tt, 1.477 at ff), extracted with the kit's maximum rules: **open** | r10 own clock report |
| Skew at most 0.6 ns at ss                           | 1.273 ns at ss, 0.709 at tt (0.459 at ff), extracted: **open** | r10 own clock report |
| Clock-pin slew at most 150 ps at tt                 | 131.2 ps: passes                                           | r10 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges                       | r10 floorplan check    |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r10 sign-off           |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r10 sign-off          |
| Antennas                                            | no net over the ratio: passes                              | r10 sign-off `antenna` |
| Slew, capacitance, port buffers                     | slew passes; 1 SRAM dout1 pin 29.37 fF against 27.56 fF: **open**; port buffers pass | r10 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.796% (14.3 mV) at 114.74 mW, fed at every met5 strap     | r10 sign-off `ir`      |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r10 sign-off           |
| Functional ECO                                      | second revision by ECO on r10: proved equal to the patched RTL's netlist; 40 cells added (goal 80) and 0 moved (goal 400) by sign-off's count, 276 with the 236 antenna diodes by the own report (fails its limit); timing passes; 26 slew and 15 capacitance pins: **open** | r11 sign-off, `eco-check`, `eco-report` |

Closed: the RTL (frozen, below), the bench (coverage, mutants and the
function checks pass in the r10 run), gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid, power
(114.74 mW), timing (`slack`: setup and hold in both modes at all three
corners), the clocks check (port skew and clock-pin slew), antennas, slew,
and the sign-off's corners on the r10 layout; global routing without
overflow and with the stock stop (run r07); scan port buffers. The own
checks on r10's final database: scan flush of all 10 chains, the
floorplan check, the ECO provision check (8 lanes) and the four-state
reset check (4 of 4) pass; the own clock report fails on insertion delay
and skew (above). The hand-off views of both revisions build and read back (`make
views-handoff VARIANT=base` on r10 and `VARIANT=rev2` on r11; setup and
hold of the models equal the block's own port timing, clock to output
within 3 ps, at each corner), and each of their checks was seen to fail on
a planted fault (`tests/test_views_handoff.sh` on r10's views after the
extraction change, 6 passed).

`make ci` on a clean clone of commit e2e2a13 with an empty HOME
(`NUM_CORES=4`) gave 8 passed, 0 failed in 34 minutes; the later commits
change records, documents, the pending list and the functional ECO's
route recipe, none of which `make ci` runs.

The ECO stage extracts each corner with the kit's rules for it and the
kit's resistance per via cut, as sign-off does (commit 6a0995c): its first
count on a routed database now equals sign-off's figures (runs r09 and
r10). The own clock report and the hand-off SPEF files extract the same
way, so their ss_100C_1v60 figures are higher than those recorded before
run r09, which used the platform's typical rules at every corner.

Open, in `signoff/pending` or below:

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion delay 4.074 ns and skew 1.273 ns at ss (0.709 ns at tt), against
  3.5 and 0.6 ns, after four attempts (runs r04, r06, r07): the latest
  branch is seven stages from the pin.
* Bank 1's SRAM dout1[4] at 29.37 fF against 27.56 fF at ss_100C_1v60
  (28.75 fF at tt_025C_1v80): its net runs to a lane repair buffer in the
  band; a buffer at the pin needs one more ECO round, which would change
  the base under the second revision.
* `make signoff` from a clean clone without a stop has not run on the
  two-round ECO stage. One ran on a clean clone of commit a6c9bf4 (run
  r07's record, section 9); the ECO stage has changed since, and runs r09
  and r10 ran its rounds by hand with the recipe's commands.
* The second revision (run r11) ended SIGNOFF FAIL on electrical and on
  the die area (no pending row for its configuration then; rows for both
  are now listed): the patch hangs each lane's new code_high flop on the
  probe table's raw read net instead of the base's repair buffers, and
  leaves its gates at their smallest size (26 slew pins, worst 3.702 ns;
  15 capacitance pins, worst 273.2 fF on the probe table's dout1[7]).
  Its antenna repair put in 236 diodes on 16 nets after a reroute of 4,342
  nets, so the own ECO report (which counts them) fails its limit of 80
  and `make eco-layout` stops at that last step; sign-off's count, without
  diodes, is 40.
* Four mutants of the top-level bench survive (test plan, section 7); the
  W2 priority survivor is killed by the lane pipeline bench, and one mutant
  of that bench (`w1_valid` in the lane enable) survives.
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).

## Release 1.0

Release 1.0 is not signed off: neither revision ends a sign-off run in
SIGNOFF PASS, so it stands as a candidate at the commit that lands this
text, with the figures of runs r10 (base) and r11 (second revision).

| Revision | Database                                  | Whole sign-off run (stage by stage)     | `--release` run |
|----------|-------------------------------------------|-----------------------------------------|-----------------|
| base     | run r10, `build/flow/base/.../6_final.odb` | SIGNOFF OPEN: 27 passed; electrical (1 capacitance pin) and goals (die area) open | SIGNOFF FAIL: 28 passed; electrical and goals failed (the release bars take no pending row), 41 minutes at `-j 4` |
| rev2     | run r11, `build/flow/rev2/.../6_final.odb` | SIGNOFF FAIL: 28 passed; electrical (26 slew, 15 capacitance pins) and goals (die area) failed | SIGNOFF FAIL: 29 passed; electrical and goals failed, 29 minutes at `-j 6` |

Neither verdict comes from `make signoff` on a clean checkout: both runs
judged databases built stage by stage (the ECO rounds started by hand
with the recipes' commands), and `make signoff` from a clean clone has
not run since the ECO stage gained its second round.

The hand-off views of each revision are built by `make views-handoff
VARIANT=base` and `VARIANT=rev2` into `build/handoff/VARIANT` (GDS,
abstract LEF, netlist, SPEF and Liberty per corner, an SDC per mode, pin
order; integration notes, section 9). Both were built from the databases of runs r10 and r11 and read back
with every check passing.

What stays open, with its figure and cause, is listed under Status: the
die area (3.844 mm2 against 3.62 mm2, no arrangement routed at the
limit), the clk_core insertion delay and skew at ss_100C_1v60 (4.074 and
1.273 ns against 3.5 and 0.6 ns, the latest gated branch is seven stages
from the pin), and one SRAM dout1 pin 6.6% over its capacitance limit.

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
