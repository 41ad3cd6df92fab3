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

Nothing is signed off. The last whole sign-off run of the base design is
that of run r15 (`runs/r13_pin_buffers.rst`): run r07's routed database
(stages built on commits 6e1ec1a to edec3c7) taken through the ECO
stage's four rounds (round 1 with the scripts of commit 6a0995c, run r09;
round 2 with those of commit 4809a51, run r10; round 3 with commit
36b03b4, run r13; round 4 with commit 11d339f, run r15) and the finish
stage, judged by `signoff run signoff/gianyar_efc.toml -j 7 --record`. It
ended **SIGNOFF OPEN** (28 checks passed; goals open on the die area
alone, its pending row; 29 minutes). Every timing item passes in both
modes at every corner (setup +0.338 ns at ss_100C_1v60, hold +0.057 ns at
ff_n40C_1v95), and the clocks, electrical, antenna, DRC, LVS and IR-drop
checks pass. What stays open is the die area (3.844 mm2 against
3.62 mm2) and the clk_core insertion delay and skew at ss_100C_1v60 in the
own clock report. The table gives r15's figures except where a row names
another run.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.338 ns (func), +3.795 ns (shift): passes     | r15 sign-off `slack`   |
| Hold met at every corner                            | hold slack +0.057 ns at ff_n40C_1v95, +0.105 ns at tt, +0.281 ns at ss, both modes | r15 sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r15 sign-off           |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r15 sign-off           |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean within -0.118 ns (-0.060 tt, -0.031 ff) of clk_core's at ss             | r15 own clock report   |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.260 ns against 0.5 ns: passes | r15 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed on the final netlist   | r15 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 4.076 ns at ss (2.257 at tt, 1.478 at ff), extracted with the kit's maximum rules: **open**; cloned tree 3.456 ns after ECO round 1 (run r23b, no verdict) | r15, r23b own clock report |
| Skew at most 0.6 ns at ss                           | 1.270 ns at ss, 0.707 at tt (0.457 at ff), extracted: **open**; cloned tree 0.627 ns after ECO round 1 (run r23b) | r15, r23b own clock report |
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

Closed: the RTL (frozen, below), the bench (coverage, mutants and the
function checks pass in the r15 run), gate simulation, equivalence,
crossings, structure, routing, macros, placement, the power grid, power
(114.8 mW), timing (`slack`: setup and hold in both modes at all three
corners), the clocks check (port skew and clock-pin slew), antennas,
electrical (slew, capacitance, fanout and port buffers) and the sign-off's
corners on the r15 layout; global routing without overflow and with the
stock stop (run r07). The own checks on r15's final database: scan flush
of all 10 chains, the floorplan check, the ECO provision check (8 lanes)
and the four-state reset check (4 of 4) pass; the own clock report fails
on insertion delay and skew (above). The hand-off views of both revisions build and read back (`make
views-handoff VARIANT=base` on r15 and `VARIANT=rev2` on r16; setup and
hold of the models equal the block's own port timing, clock to output
within 3 ps, at each corner), and each of their checks was seen to fail on
a planted fault (`tests/test_views_handoff.sh` on r15's views, 6 passed).

`make ci` on a clean clone of commit b0ea239 with an empty HOME
(`NUM_CORES=2`) gave 9 passed, 0 failed in 29 minutes (35 minutes at
`NUM_CORES=1` on commit 942bf09); the later commit changes this file
only. It includes `make
proofs` (7 checks, about 90 s): k-induction proofs by SymbiYosys that three
surviving mutants do not change the block's behaviour at the ports
(`w1_valid` in the lane enable, the stream FIFO's `write_bin` reset and the
parser's `split_valid` reset), each beside a planted fault that the same
setup is seen to find, and a shortened init sweep with which the FIFO
mutant does show (test plan, sections 7.1 to 7.3).

`make signoff` from a clean clone of commit 40c673d with an empty build
folder (run r17) rebuilt every stage to the routed database with the same
figures as the stage-by-stage runs (the router's violation counts of every
pass, the global route's usage and diodes, the clock tree, and the counts
of ECO rounds 1 and 2 all equal). It reached the routed database in 2.8
hours at eight threads and was stopped in the second ECO round, 5.2 hours
after its start, so it gives no verdict. Run r23a repeated it on commit
4e42e41 at 13 threads with the same figures to ECO round 1 (routed in 52
minutes), and was stopped there for run r23b.

From commit 942bf09 the flow clones the clock gates by default
(`EFC_GATE_CLONES=1`; `EFC_GATE_CLONES=0` builds the tree of runs r07 to
r17). `make signoff NUM_CORES=14` from a clean clone of that commit with
an empty build folder (run r23b) routed the design in 61 minutes with no
global-route overflow and no router violations. The own clock report on
its routed database, extracted, gave a clk_core insertion delay of 3.469 ns
at ss_100C_1v60 over every sink, SRAM clock pins included (within the
3.5 ns limit for the first time), and a skew of 0.633 ns (over the 0.6 ns
limit by 33 ps; 0.379 ns at tt, 0.249 ns at ff). Its ECO stage stopped twice
on a tie cell that a detailed-route antenna diode abutted (fixed in commit
e448446), and its first round then buffered ten register clock pins for a
slew rule stricter than the specification's (0.200 ns at ss for pins at
0.129 to 0.131 ns at tt), which made them the latest sinks (3.576 ns).
With the rule at 0.225 ns (commit 3dcefae), the first ECO round kept the
insertion delay within the limit (3.456 ns) and the skew at 0.627 ns.
When this was written, the run was in the ECO stage's second round; it gives
no sign-off verdict, and it is no run from an empty build folder, since
its ECO stage was started four times on the same clone.

The ECO stage extracts each corner with the kit's rules for it and the
kit's resistance per via cut, as sign-off does (commit 6a0995c), so the
own clock report and the hand-off SPEF files, which extract the same way,
give higher ss_100C_1v60 figures than those recorded before run r09. In
the ECO session the timer's limit report missed one SRAM output over its
capacitance limit that sign-off reports (run r13's record, section 3);
round 4 reads each SRAM output's load from the timer directly.

Open, in `signoff/pending` or below:

* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44%. Three arrangements and six changes at 3.62 mm2 left
  4,706 to 25,068 tracks of trial overflow (run r05).
* clk_core insertion delay 4.076 ns and skew 1.270 ns at ss (0.707 ns at
  tt) in the run of record, against 3.5 and 0.6 ns, after four attempts
  on the base tree (runs r04, r06, r07): the latest branch is seven stages
  from the pin. The cloned-gate tree that the flow now builds (runs r20 to
  r23) met the insertion limit once routed (3.469 ns, run r23b, and
  3.456 ns after its first ECO round) and misses the skew limit by 27 to
  33 ps (0.627 ns after that round): two gate copies
  of lane 2 arrive 0.34 ns before the free registers' mean, and want a
  later tap net, for example by an ECO step on the routed database. That
  run has no final database or sign-off verdict yet.
* `make signoff` from a clean clone has not run to its end. Runs r17 and
  r23a reproduced every stage of the old tree to the routed database and
  the counts of the first ECO rounds; run r23b (the cloned tree) was
  resumed from its ECO stage after the tie-cell and slew-rule fixes, and
  was in its second ECO round when this was written: no verdict.
* The ECO stage's changes from commit e448446 on (tie cells unlocked in
  legalisation, clock-pin slew rule 0.225 ns at ss) also apply with
  `EFC_GATE_CLONES=0`, so `make` no longer repeats the ECO rounds of run
  r15 exactly; that tree's stages up to the routed database are unchanged
  (run r23a).
* The second revision adds 46 cells besides 161 antenna diodes (run
  r16): within the limit of 80 by sign-off's count, which leaves diodes
  out, and over it with the diodes counted as cells. The diodes answer the
  antenna rule on the long new nets into small gates, most of all the four
  buf_8 outputs from the probe table's second read port to the code_high
  flops of lanes 4 to 7 (about 700 um, mostly on met4); a repeater beside
  each flop has not been tried.
* Four mutants of the top-level bench survive in sign-off's draw (test
  plan, section 7). The W2 priority survivor is killed by the lane
  pipeline bench, and the one survivor of that bench (`w1_valid` in the
  lane enable) is proved redundant by `make proofs`. The stream FIFO and
  parser reset survivors are proved to make no difference at the ports
  under the assumptions stated in the test plan (sections 7.2 and 7.3),
  for the parser only for samples offered with `smp_valid`. The header
  verdict survivor is allowed by the specification (section 7.4). The
  proofs are the project's own; in sign-off's draw all four remain
  survivors, and its mutant check passed with them in run r15.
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
with the recipes' commands). `make signoff` from a clean clone reproduced
the stages to the routed database and was stopped in the second ECO
round (run r17).

The hand-off views of each revision are built by `make views-handoff
VARIANT=base` and `VARIANT=rev2` into `build/handoff/VARIANT` (GDS,
abstract LEF, netlist, SPEF and Liberty per corner, an SDC per mode, pin
order; integration notes, section 9). Both were built from the databases
of runs r15 and r16 and read back with every check passing.

What stays open, with its figure and cause, is listed under Status: the
die area (3.844 mm2 against 3.62 mm2, no arrangement routed at the
limit), the clk_core insertion delay and skew at ss_100C_1v60 (4.076 and
1.270 ns against 3.5 and 0.6 ns, the latest gated branch is seven stages
from the pin), the ECO's antenna diodes if they count as cells, and
`make signoff` from a clean checkout.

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
