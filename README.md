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

![Routed design before the ECO stage, run r33](runs/img/r33_routed.png)

## Status

Nothing is signed off. The RTL and the SRAM views changed at commits
c6b08ed and 205a3b3 (below), so the figures of every earlier run describe
the design before them. The new layout, run r33
(`runs/r33_reset_crossings.rst`, `make signoff` on a clean clone of
commit 18d4a17 in the build cache with an empty build folder), routed the
mended design with no global-route overflow and 0 router violations,
after one start that stopped in the global route. Its ECO stage did not
end: ECO round 1 ran again from its start in a second session (23:42),
and its detailed route, at 120 violations after 22 iterations, was
stopped at 03:32 once the sign-off run below had found the fault.

A whole sign-off run on run r33's routed database, finished to GDS
without the ECO stage (record, section 8), gave **SIGNOFF FAIL**: 22
passed; failed equiv, rtl, crossings, antenna, slack, electrical and
record; goals open. It passes DRC (0 markers), LVS, IR drop (0.78%, 14.0
mV), power (114.59 mW), clocks (clk_core port skew 0.256 ns at ss),
routing, placement, gate simulation, mutants and the bench; antenna (13
nets at SRAM din0 pins), electrical (189 slew pins, 16 capacitance pins
at ss) and setup (-0.430 ns, 15 of 17,351 endpoints; hold +0.033 ns) are
the ECO stage's work. The own clock report on the routed database gives
the registers 3.432 ns and a skew of 0.591 ns at ss, but the west banks'
port-1 SRAM clock pins 3.73 to 3.97 ns, over the 3.5 ns limit (Open,
below).

Equivalence, the RTL check and the crossings check found a fault of the
flow: the clock tree step had moved one clk_dsp register, the second
synchroniser stage of stream FIFO 3's read pointer, onto a clk_core
leaf. From commit 2a6cb90 each moved register stays on its own buffer
tree, and the clock tree stage and every ECO round name the clock of
every clock pin before and after their edits and stop on any difference
(`flow/clock_domains.tcl`, `tests/test_clock_domains.sh`). Run r33's
database keeps the fault, so it cannot be signed off: the layout must be
made again from the clock tree stage.

Run r34 (`runs/r34_clock_domains.rst`, `make signoff NUM_CORES=14` on a
clean clone of commit 2a6cb90, its build holding copies of run r33's
stages to the placement) built the tree with every one of the 7,842
clock pins on its own clock and gate, and then stopped in the first
global route with 81 tracks of overflow at two dout1 edges, where run
r33's second start had none on the same placement. Four trials on its
tree (100 congestion iterations, met2 or met3 adjustments) cleared the
edges but left one track over in one to three gcells of the central
band, so the first global route of this floorplan sits at the band's
capacity (Open, below).

The mended causes:

* The register handshake and the stream FIFO pointers took D inputs from
  flops that a reset of one side alone clears asynchronously, so such a
  reset inside their setup window could mix an access or a pointer. Their
  flops now take inputs only from registers of their own reset domain
  (design specification, section 3), and a reply of the core waits two
  edges in the handshake. `make reset-crossing` runs each reset alone on
  two copies of the RTL and compares the handshake and FIFO flops at the
  next edge of each clock: on the RTL before commit c6b08ed it fails
  (seed 1: 33, 68 and 1,931 mismatches for rst_axi_n, rst_core_n and
  rst_dsp_n alone), after it 0 of 300 trials fail for seeds 1 to 3.
* The SRAM data and control inputs were held to the design limit of
  1.5 ns, because the views deleted the kit's 0.04 ns and OpenSTA takes
  `set_max_transition` on designs, ports and clocks only. The views of
  the flow and of sign-off (`[[macro]] lib`) now hold every one to 0.5 ns,
  and `tests/test_sram_views.sh` shows the timer reporting all 89 of them
  at 0.60 ns (0 with the views before).
* CI's unconstrained-endpoint check missed "There is 1 unconstrained
  endpoint."; `tests/test_ci_unconstrained.sh` fails on the old pattern
  and passes on the new one.
* The register port kept its readys high for the rest of the cycle in
  which `rst_axi_n` was asserted, and performed the write or clearing
  read that the master had withdrawn. The readys now fall with the
  assertion, and the request toggle changes one edge after the handshake,
  only if the port was out of reset on that edge (commit 7834632). The
  bench run `reset_axi_cut` fails before (14 errors at LANES = 8 and 4)
  and passes after.
* The stream FIFO's write pointer and storage sampled `rpt_tvalid`, which
  a sender reset with `rst_dsp_n` drops between edges. A byte now waits
  one edge in a hold register before it is stored (commit 7834632). The
  reset crossing check, with each copy's valids following its own
  resets, fails before (1,913 mismatches, 100 of 100 `rst_dsp_n` trials)
  and gives none after.

The last complete base is run r29 (`runs/r29_clean_signoff.rst`,
`make signoff NUM_CORES=10` on a clean clone of commit 7480770, 235
minutes), on the RTL and views before those commits: **SIGNOFF OPEN**, 29
passed, goals open on the die area alone; `--release` on run r28's
database (the same figures) SIGNOFF FAIL on the die area alone. Own
checks 5 passed, 1 failed (clk_core insertion 3.500 ns at ss_100C_1v60
against 3.5 ns). The second revision on that base is runs r30 and r31
(`runs/r30_rev2_on_r28.rst`, `runs/r31_clean_signoff_eco.rst`):
SIGNOFF OPEN on the die area alone, 55 cells added besides 154 antenna
diodes (limit 80), 0 moved (limit 400), equal to the patched netlist at
12,517 endpoints; its own clock report gives 3.507 ns. The table gives
run r28's figures, of that earlier design. Setup and hold figures at
ss_100C_1v60 and ff_n40C_1v95 are estimates wherever a path starts or
ends at an SRAM, because the SRAMs have a typical view only, which stands
in there with a 10% derate (0.90 early, 1.10 late) on their cell delays.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.206 ns (func), +3.867 ns (shift), estimates (SRAM typical view, 10% derate): passes | r28 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.051 ns at ff_n40C_1v95, +0.113 ns at tt, +0.210 ns at ss, both modes; ss and ff estimates (SRAM typical view, 10% derate) | r28 sign-off `slack` |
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
| Slew, capacitance, port buffers                     | no pin over at any corner (worst slew 1.258 ns at ss, on `u_probe/u_sram/addr0[2]`, then held to 1.5 ns; SRAM inputs are held to 0.5 ns from commit 205a3b3, not yet signed off); port buffers pass | r28 sign-off `electrical` |
| Static IR drop at most 3% per rail                  | 0.848% on VDD, 0.855% on VSS (15.4 mV) at 114.4 mW, fed at every met5 strap | r28 sign-off `ir` |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | bench workload run, `make ci` at 2352b3f |
| About 34,000 cells (ceiling 68,000)                 | 49,228 synthesized; `size` passes                          | r28 sign-off           |
| Functional ECO                                      | second revision by ECO on r28 (run r30): proved equal to the patched RTL's netlist; 55 cells added (goal 80) and 0 moved (goal 400), 209 with the 154 antenna diodes; SIGNOFF OPEN on the die area alone | r30 sign-off, `eco-check`, `eco-report` |


Closed on the mended RTL: the bench (11 runs), the second revision's
bench on its patched sources (14 runs, `make eco-bench`), coverage,
mutants, the reset crossing check, four-state reset, the lane bench, the
proofs and CI's placement checks (`make ci`, below). Closed on the earlier
design only (runs r28 and r29; the second revision, run r30): gate
simulation, equivalence, crossings, structure, routing, macros,
placement, the power grid, power, timing in both modes at all three
corners, the clocks check, electrical, antennas, DRC, LVS and IR drop;
the own checks on run r29's final database except the clock report's
insertion figure at ss; the hand-off views of runs r28 and r30. On the
mended design, the sign-off run of run r33's routed database without the
ECO stage (Status) passed structure, routing, macros, placement, the
power grid, power, the clocks check, DRC, LVS, IR drop and gate
simulation, on a database that cannot stand; no final database of the
mended design exists, and no own check but the clock report has run on
it.

`make ci` on a clean clone of commit 447ec5c with an empty HOME
(`NUM_CORES=1`, beside run r34) gave 14 passed, 0 failed in 38 minutes
(13 of 13 at commit eb7b672); the sign-off draw left four survivors
there (without the locked limits) and five in the sign-off run of run r33's routed database,
all among the five of the test plan (section 7); the sustained rate 8000 pair updates per
kcycle with a round change gap of 3 cycles. The later commits change
documents and run records only. `make ci`
includes `make proofs` (7 checks): k-induction proofs by SymbiYosys that
three surviving mutants do not change the block's behaviour at the ports,
each beside a planted fault that the same setup is seen to find (test
plan, sections 7.1 to 7.3).

Open, in `signoff/pending` or below:

* The mended design is not signed off: run r33's database carries the
  clock tree step's misplaced clk_dsp register (Status) and has no final
  database, and run r34, which makes it again from the clock tree stage,
  stopped in the first global route (Status). Run r33's routed
  database misses the insertion limit at the port-1 clock
  pins of the four west banks (3.731, 3.745, 3.967 and 3.855 ns at ss,
  the east ones 3.256 to 3.373 ns). Traced (record of run r33, section
  4): their feeds hang on two leaves of the tree builder's macro tree,
  one buffer stage deeper than the register tree that feeds the other
  14 pins, and they are late already on the clock tree step's placement
  estimate (4.16 to 4.29 ns with the SDC's derates), so neither the
  route nor the met2 adjustment made them late. The step's relay serves
  only pins with no tree net within reach, so these four kept their late
  feeds with no warning. Trial r33a (`runs/r33a_sram_relay.patch`, not
  in the flow) relays them from level-1 nets: 2.92 to 3.55 ns after a
  first global route, but with three gcells of one-track overflow, on
  which the flow's global route stops. The ECO stage's clock split stops
  when an SRAM pin is the latest sink, so it leaves them.
* The first global route has no margin in the central band: run r34
  stopped on 81 tracks of overflow at the dout1 edges, and trials on its
  tree left one track over in one to three gcells of the band
  (`runs/r34_clock_domains.rst`, Table 1). Letting a first route with a
  few single-track overflows go on to the detailed route, or lowering the
  band's density, is not tried.
* Detailed routing is slow on this design: 2 hours at 14 threads for
  the base route of run r33 and over 2.5 hours for each session of its
  ECO round 1 (9,337 nets routed again), with single router workers
  running 20 minutes and more. The slow spot of the base route is the
  densest 50 um window of the core, 85.9% of its rows (91.0% on the
  clock tree database), where the clock tree step stacks 9 gate copies,
  18 clkbuf_16 repeaters and 5 feeds at one tap driver beside the
  arbiter (record of run r33, section 7). Trial r33b
  (`runs/r33b_clock_padding.patch`, not in the flow) pads those cells:
  80.4% there, but three gcells of one-track overflow in the second dense
  spot. Where the ECO route's violations stand was not read (its report
  is written at the end). Since commit eb7b672 a stopped ECO stage keeps
  its finished rounds while its inputs are unchanged
  (`tests/test_eco_resume.sh`, CI step `eco_resume`).
* The global route's met2 and met4 adjustments went from 0.30 and 0.10
  to 0.20 and 0.05 (commit 18d4a17), which removed run r33's 120 tracks
  of overflow at the dout1 edges (trial pA; met4 alone left all 120). The
  detailed route then took two hours at 14 threads against 48 minutes in
  run r29, holding 133 met1 shorts in the arbiter for five iterations.

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion 3.500 ns at ss_100C_1v60 in runs r28 and r29 (earlier design), over the 3.5 ns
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
* Five mutants of the top-level bench survive in sign-off's draw at
  commit 18d4a17 (test plan, section 7): three are proved redundant by
  `make proofs`, the header verdict survivor is allowed by the
  specification (section 7.4), and `|busy` stuck at 0 in the opening
  condition of efc_round_ctrl has the argument of section 7 but no proof
  of the project's own.
* The cell count is 49,640 synthesized in run r33 against the 34,000
  estimate (49,228 before commit c6b08ed; parsers 43%).
* The reset crossing check compares two copies of the RTL at zero delay:
  it cannot show metastability, sees only the flops it lists at the first
  edge of each clock, and its traffic runs no rounds. The FIFO never held
  more than one byte in its trials, so the read pointer's one-code bound
  is argued (design specification, section 3), not exercised.
* The parser's pop still stops with a core reset at once, so the FIFO's
  binary read pointer can be left mixed for the flush to rebase; only the
  Gray copy that crosses is bounded to one code.

## Release 1.0

Release 1.0 is not signed off. The mended design (commits c6b08ed to
c02cc2a) has no final database: run r33 (`runs/r33_reset_crossings.rst`)
routed it with a clock fault of the flow (mended at commit 2a6cb90), and
run r34 (`runs/r34_clock_domains.rst`) stopped in the first global
route. The second revision has not been laid out on it; its patches apply to the mended RTL
and its bench passes (`make eco-bench`, 14 runs). Every flow script and
patch stays in use on the new layout, so none is set aside. The table
gives the runs of the earlier design, whose `--release` runs fail on the
die area alone.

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

What stays open, with its figure and cause, is listed under Status. A
release wants a layout of the mended design to its end from commit
2a6cb90 or later, `make signoff-eco` on it, both `--release` runs and the
hand-off views of both revisions again.

## RTL freeze and outline

The RTL was frozen at commit c8e3023 (the lanes' read-back chain). Commit
c6b08ed, the last change to `rtl/`, mends the reset crossings of the
register handshake and the stream FIFOs. The second revision's changes stand apart as patches in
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
