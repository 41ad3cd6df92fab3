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

![Routed design, run r28](runs/img/r28_routed.png)

## Status

Nothing is signed off. The base of record is run r29
(`runs/r29_clean_signoff.rst`): `make signoff NUM_CORES=10` from a clean
clone of commit 7480770 beside the repository with an empty build folder,
every stage to GDS, the sign-off run and the own checks in one command
(235 minutes). The base's flow files up to the detailed route are the
same at the last commit; its ECO stage has since gained the clock split
below, so `make signoff` at the last commit no longer rebuilds run r29's
ECO stage, and it has not run to its end (run r32 stopped in ECO round
2 at an earlier commit). Run r29
reproduces run r28 (`runs/r28_fifth_round.rst`, run r27's database with
the ECO stage's fifth round by hand, whose `--record` run wrote
`runs/signoff.csv`):

* **SIGNOFF OPEN**, 29 passed, goals open on the die area alone (its
  pending row); lock and record pass.
* `--release` (on run r28's database, the same figures): SIGNOFF FAIL,
  29 passed, the die-area goal alone (40 minutes at `-j 3`).
* Worst slack, setup/hold: func ss +0.206/+0.210, tt +1.704/+0.113, ff
  +2.138/+0.051 ns; shift ss +3.867/+0.210, tt +7.014/+0.113, ff
  +8.227/+0.051 ns. IR drop 0.855% (15.4 mV), power 114.4 mW, no pin over
  its slew or capacitance limit (worst 1.258 ns at ss, run r28), DRC,
  LVS, antenna and clocks pass.
* Own checks (5 passed, 1 failed): scan flush, four-state reset,
  floorplan and ECO provision pass. The clock report fails one figure:
  clk_core insertion 3.500 ns at ss_100C_1v60 against 3.5 ns, over by
  less than its last digit (pending row `clock_insertion_ss`, cause
  below); skew 0.554 ns at ss (0.331 tt, 0.209 ff) and insertion at tt
  (1.955 ns) and ff (1.276 ns) pass; clk_axi 0.364 ns before clk_core.

The second revision of record is run r30 (`runs/r30_rev2_on_r28.rst`),
made on run r28's database by `make eco-layout` at commit 2792092: 55
cells added besides 154 antenna diodes (limit 80), 0 moved (limit 400),
equal to the patched netlist at 12,517 endpoints; `signoff run
signoff/gianyar_efc_eco.toml --record`: **SIGNOFF OPEN**, 29 passed, the
die area alone; setup +0.184 ns at ss, hold +0.050 ns at ff; `--release`
SIGNOFF FAIL, 30 passed, the die area alone.
`make signoff-eco NUM_CORES=5` on run r29's clone at commit 02ced71
(run r31, `runs/r31_clean_signoff_eco.rst`, 79 minutes) made the same
revision from the clean checkout's base (55 cells, 154 diodes, equal at
12,517 endpoints): **SIGNOFF OPEN**, 30 passed (record within 2% of run
r30), the die area alone; own checks 4 passed, 1 failed: the clock
report gives clk_core 3.507 ns at ss_100C_1v60 with the eight new flops
(skew 0.555 ns).

Run r15 (`runs/r13_pin_buffers.rst`, stages on commits 6e1ec1a to
edec3c7) was the base before: SIGNOFF OPEN on the die area alone, with
its own clock report failing (4.076 ns insertion, 1.270 ns skew at ss).
Runs r25 to r27 are the steps between (`runs/runs.rst`). The table gives
run r28's figures.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.206 ns (func), +3.867 ns (shift): passes     | r28 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.051 ns at ff_n40C_1v95, +0.113 ns at tt, +0.210 ns at ss, both modes | r28 sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r28 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r28 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean 0.364 ns before clk_core's at ss (0.192 tt, 0.119 ff), limit 0.6 ns | r28 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.183 ns against 0.5 ns: passes | r28 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r28 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 3.500 ns at ss, over by under 1 ps (1.955 at tt, 1.276 at ff), extracted: **open**; with the ECO stage's clock split 3.451 ns after ECO round 1 (run r32, not run to its end) | r28 own clock report; r32 round 1 |
| Skew at most 0.6 ns at ss                           | 0.554 ns at ss (0.331 tt, 0.209 ff), extracted: passes     | r28 own clock report   |
| Clock-pin slew at most 150 ps at tt                 | 133.62 ps over the register clock pins: passes             | r28 sign-off `clocks`  |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges; floorplan check passes | r28 floorplan check  |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` passes                      | r28 sign-off           |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r28 sign-off          |
| Antennas                                            | no net over the ratio: passes                              | r28 sign-off `antenna` |
| Slew, capacitance, port buffers                     | no pin over at any corner (worst slew 1.258 ns at ss); port buffers pass | r28 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.848% on VDD, 0.855% on VSS (15.4 mV) at 114.4 mW, fed at every met5 strap | r28 sign-off `ir` |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench, workload run    |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r28 sign-off           |
| Functional ECO                                      | second revision by ECO on r28 (run r30): proved equal to the patched RTL's netlist; 55 cells added (goal 80) and 0 moved (goal 400), 209 with the 154 antenna diodes; SIGNOFF OPEN on the die area alone | r30 sign-off, `eco-check`, `eco-report` |


Closed: the RTL (frozen, below), the bench, gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid, power,
timing in both modes at all three corners, the clocks check, electrical,
antennas, DRC, LVS and IR drop (runs r28 and r29; the second revision,
run r30); the own checks on run r29's final database except the clock
report's insertion figure at ss (scan flush of all 10 chains, four-state
reset, floorplan, ECO provision, clock skew at every corner, insertion at
tt and ff). The 18 SRAM clock pins' slew at tt_025C_1v80, read on run
r28's extraction, lies between 69 and 115 ps (the relayed pins 69 and
78 ps). The hand-off views build and read back with every item passing
on run r28 (`VARIANT=base`, Liberty within 3 ps of the block's timing)
and run r30 (`VARIANT=rev2`, within 2 ps).

`make ci` on a clean clone of commit e839bf1 with an empty HOME
(`NUM_CORES=2`) gave 9 passed, 0 failed in 51 minutes on this machine;
the later commits change the ECO stage (`flow/eco.tcl`, which `make ci`
does not run), records and documents only. It
includes `make proofs` (7 checks): k-induction proofs by SymbiYosys that
three surviving mutants do not change the block's behaviour at the ports,
each beside a planted fault that the same setup is seen to find (test
plan, sections 7.1 to 7.3).

Changes of this base against run r25's: relays for the SRAM clock pins
out of reach (commit 89c2cac; the east port-1 pins of banks 1 and 3 at
3.014 and 3.054 ns at ss in run r28), a buf_8 after a driver left over
its limit at its largest size from ECO round 2 (commit 0b7830e, run r26),
and ECO round 5, which moves a chain of buffers onto its way (commit
c97fa1f, run r28).

Open, in `signoff/pending` or below:

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion 3.500 ns at ss_100C_1v60 in runs r28 and r29, over the 3.5 ns
  limit by less than the report's last digit. Traced on run r28's
  extraction: the 2.1 mm trunk net `clk_core_tap`, routed without a
  non-default rule after the first global route, carries 0.397 pF
  against 0.359 pF in run r25 at the same length, which puts the
  register tree's root 67 ps later; and the latest registers hang below
  `clkbuf_4_9__f_clk_core_tap_regs`, 19 loads at a 0.765 ns edge against
  0.34 to 0.63 ns at its peers (floorplan document, section 5.4). The
  second cause is answered in the ECO stage (commits b2b8289 and
  e839bf1, `flow/eco_clock.tcl`): the distribution buffer above the
  latest register, over 0.60 ns at its loads, gets a copy that takes half
  of them, kept only where the prediction makes the latest register
  earlier without growing the skew. Run r32 (`runs/r32_clock_split.rst`,
  `make signoff NUM_CORES=12` on a clean clone, stages to the detailed
  route as run r29's) split that buffer once; the own clock report on its
  database after ECO round 1 passes every check: 3.451 ns over every sink
  at ss_100C_1v60 (an SRAM clock pin; the latest register 3.388 ns), skew
  0.436 ns at ss, 0.257 ns at tt, 0.173 ns at ff, insertion 1.926 ns at
  tt and 1.254 ns at ff. Run r32's ECO round 2 stopped on the split's
  placement estimate (EST-0104; commit 30e17f0 runs the split in the
  first round only): its final database, its sign-off run and the second
  revision on it are not made, so the item stays open. The trunk's spacing rule is not tried.
* The base's own ECO stage calls the antenna repair directly
  (`flow/eco.tcl`); its fifth round takes diodes out, so a repair after
  it in the same stage could meet the diode names that stopped the
  functional ECO (`flow/antenna_names.tcl`). In runs r28 and r29 no net
  was over after the fifth round's route, so no repair ran there; the
  base's stage was left as built, to keep run r29's stamps.
* The ECO's 154 antenna diodes on run r28's base (run r30) are not
  counted as cells by the goal (55 cells besides them, limit 80); with
  them the ECO adds 209 cells.
* The ECO compare (`eco/eco_patch.py`) matches the clock tree stage's
  gate copies to the netlist gate whose inputs they share; it does not
  check which gate clocks which register, so a copy moved to another
  gate's enable would pass it (`make eco-patch-test` plants the detected
  case only).
* With `EFC_GATE_CLONES=0` the ECO stage differs from the one that built
  r15 (tie cells unlocked, clock-pin slew rule 0.225 ns at ss).
* The ECO stage's padding command warns (STA-0349) on some new cells'
  escaped names, which then get no padding.
* Four mutants of the top-level bench survive in sign-off's draw (test
  plan, section 7); three are proved redundant by `make proofs`, the
  header verdict survivor is allowed by the specification (section 7.4).
* The cell count is 49,228 against the 34,000 estimate (parsers 43%).

## Release 1.0

Release 1.0 is not signed off: no revision ends a sign-off run in SIGNOFF
PASS, and the `--release` runs of both fail on the die area alone. Both
revisions now stand on one base, run r28's layout, which `make signoff`
at commit 7480770 reproduces from a clean checkout (run r29). The release commit is the
last commit of this README; the figures come from the runs named below.

| Revision | Database                                  | Whole sign-off run                      | `--release` run |
|----------|-------------------------------------------|-----------------------------------------|-----------------|
| base     | run r29, `make signoff` on a clean clone of 7480770 | SIGNOFF OPEN: 29 passed; goals (die area) open; own checks 5 passed, clock report failed (3.500 ns) | not run on r29 |
| base     | run r28 (the same figures)                | SIGNOFF OPEN: 28 passed (`--record`); goals (die area) open | SIGNOFF FAIL: 29 passed; goals failed on the die area (the release bars take no pending row), 40 minutes at `-j 3` |
| rev2     | run r30, `make eco-layout` on run r28's database | SIGNOFF OPEN: 29 passed (`--record`); goals (die area) open | SIGNOFF FAIL: 30 passed; the die area, 41 minutes at `-j 3` |
| rev2     | run r31, `make signoff-eco` on run r29's clean clone | SIGNOFF OPEN: 30 passed; goals (die area) open; own checks 4 passed, clock report failed (3.507 ns) | not run on r31 |

`make signoff-eco` makes the second revision from a clean checkout: the
base to GDS (nothing is redone where the base is built), `make
eco-layout`, the sign-off run of `signoff/gianyar_efc_eco.toml` and the
own checks on the second revision's database. Run r31 is that command on run r29's clone.

The hand-off views are built by `make views-handoff VARIANT=base` and
`VARIANT=rev2` into `build/handoff/VARIANT` (GDS, abstract LEF, netlist,
SPEF and Liberty per corner, an SDC per mode, pin order; integration
notes, section 9). Both were built from runs r28 and r30 and read back
with every check passing (Liberty within 3 ps and 2 ps of the block's
timing).

What stays open, with its figure and cause, is listed under Status: the
die area (3.844 mm2 against 3.62 mm2, no arrangement routed at the
limit), the clk_core insertion delay of the base's tree at ss_100C_1v60
(3.500 ns against 3.5 ns in runs r28 and r29; the ECO stage's clock split
gave 3.451 ns after ECO round 1 of run r32, whose round 2 stopped), and the ECO's antenna diodes if they count as cells. A release on
the split's base wants a whole `make signoff` at commit 30e17f0 or later, `make signoff-eco` on it and
both `--release` runs again.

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
| `make reset-crossing` | one-sided resets on two copies of the RTL, compared at the next edge of each clock |
| `make proofs`        | equivalence proofs of surviving mutants with SymbiYosys, each with a planted fault |
| `make eco-src`, `eco-bench`, `eco-lint`, `eco-synth-check` | the second revision's patched sources, bench, lint and first cost |
| `make signoff-eco`   | the second revision from a clean checkout: the base to GDS, `eco-layout`, the sign-off run of its configuration and the own checks on its database |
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
