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

![Round 4 of run r38d's ECO stage with the SRAM input stage, finished by hand (run r38d4)](runs/img/r38d4_routed.png)

## Status

Nothing is signed off. The RTL was last changed by commit a86c4f4, which
makes the register port take the request fields on the edge that raises
its readys (below). Run r38d (`runs/r38_placement_density.rst`) lays it
out with the flow of commit 1fe950a: `make route` and then `make finish`
(`NUM_CORES=7` and 8) on a clean clone in the build cache with an empty
build folder, from 22:29. Commit 1fe950a lowers the placer's target
density from 0.68 to 0.60 and pads the clock tree's gate copies, after
run r38p's route had been found to stall on met1 shorts inside two
parser clusters, the densest windows of the core (81% to 83% of their
rows; 87% to 90% in run r37). With it,
the densest 50 um window after the clock tree holds 70.0%, the global
route leaves 0 tracks of overflow after every route (limit 10), and the
detailed route reaches 0 violations after 14 iterations (23:44), where
runs r37 and r38p stood at 565 and 806 after 21 and 11.

The ECO stage of run r38d (`make finish NUM_CORES=8`, from 23:48)
reads setup on each round's extraction as the round before left it:
-0.738, +0.242, +0.226, +0.232 and +0.232 ns at ss_100C_1v60 before
rounds 1 to 5, where run r36's rounds read -0.924 to -1.337 ns. Its
slew misses did not converge: 24, 20, 22 and 21 SRAM data and address
inputs over their 0.5 ns limit before rounds 2 to 5, since each round's
route puts antenna diodes at those pins again (88 on the 1,080 um net
into `u_probe/u_sram/din0[4]`). Round 5 took 165 diodes off two moved
buffer chains, and the antenna repair after its route stopped the stage
with a segmentation fault in the router's diode placement at 02:09. So
`make finish` on the flow of commits 1fe950a and 690b298 ends there, and
no final database has been made by the flow: no whole sign-off with
`--record`, no second revision, no `--release` run and no hand-off
views.

Commit 690b298 adds a scripted ECO after the rounds
(`flow/sram_inputs.tcl`, stage `5_5_sram_inputs`): each SRAM input over
70% of its limit gets a buf_4 at the pin, so that the long wire and its
diodes load the buffer's input. Commit 70a5b89 stops the ECO stage
after round 4 (`ECO_ROUNDS ?= 4` in the Makefile), as round 5 existed to
move buffer chains into SRAM inputs. `make signoff` at the last commit has
not been run end to end; its stages up to round 4 have the inputs of run
r38d's. Databases of run r38d's rounds were finished by hand in build
folders of their own, and signed off with the locked limits from work
trees of the repository at commits 1fe950a and 626bf06:

* r38d3, round 3's database without the new stage: `SIGNOFF FAIL
  gianyar_efc (not signed off): 27 passed; failed: electrical, record;
  open: goals`. Setup +0.232 ns and hold +0.052 ns at worst, antennas,
  DRC, LVS and every other check pass; electrical fails on 22 SRAM
  inputs over 0.5 ns at ss (worst `u_probe/u_sram/addr0[2]` 1.401 ns)
  and one SRAM output over its capacitance limit
  (`u_bank[1].u_bank/u_sram/dout1[4]`, 28.47 fF against 27.56 fF); the
  record check fails on cell area and excepted endpoints against run
  r28's figures.
* t38s, round 3's database with the new stage at 90%: electrical left
  one slew pin (`u_bank[7].u_bank/u_sram/din0[24]`, 0.521 ns) and the
  same capacitance pin; antennas and slack passed (`--only`).
* r38d4, round 4's database with the SRAM input stage of commit
  690b298 (175 inputs buffered), `signoff run signoff/gianyar_efc.toml
  -j 10` at commit 626bf06, 03:06 to 03:25:

      SIGNOFF FAIL gianyar_efc (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults

  Every other check passes, electrical among them (worst SRAM
  input 0.487 ns at ss, worst SRAM output 26.58 fF). The goals item is
  the die area, listed in `signoff/pending`. The record check fails
  because `runs/signoff.csv` holds run r28's figures (cell area 495,920
  against 479,550 um2, excepted endpoints 3,292 against 3,288); the run
  was not made with `--record`, since its database was not made by the
  flow's one command. Its own checks: scan flush 10 passed, ECO
  provision 8 passed, floorplan 6 passed or open (utilization 40.2%),
  clock report 16 passed and 2 failed (clk_core insertion 3.558 ns and
  register skew 0.694 ns at ss_100C_1v60).

Run r38dp is run r38d's routed database finished to GDS without the ECO
stage in a second build folder (`make finish NUM_CORES=3`) and signed off
from the repository at commit 1fe950a with the locked limits (`signoff
run signoff/gianyar_efc.toml -j 3`, 23:53 to 00:34):

    SIGNOFF FAIL gianyar_efc (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Equivalence, the RTL check, crossings, DRC, LVS, gate simulation, the
bench, coverage, mutants, IR drop (0.55% on VDD, 0.56% on VSS, 10.0
mV), power (114.04 mW),
routing, placement, macros, the grid, structure, the clocks check
(clk_core port skew 0.301 ns at ss, clock-pin slew 131.66 ps at tt), sdc,
constrained and exceptions pass on it. What fails is the ECO stage's
work: setup -0.738 ns at ss_100C_1v60 in func (19 of 17,513 endpoints),
350 slew pins and 32 capacitance pins at ss, 16 nets over the antenna
ratio, and the record check on that setup figure (`runs/signoff.csv`
holds run r28's figures). Its own checks pass but the clock report:
scan flush (10 chains), four-state reset (4 items), floorplan (6 items,
utilization 39.6% open as listed) and ECO provision (8 lanes). The own
clock report fails two of its 18 items at ss_100C_1v60: clk_core
insertion 3.535 ns over every sink against 3.5 ns, and register skew
0.700 ns against 0.6 ns (0.386 ns at tt, 0.238 ns at ff). The latest
registers are the 16-bit event counters of the register file
(`u_regs/g_count[16]`, `[17]`, `[4]` and seven more gates' registers,
167 registers over 3.40 ns), whose gates hang below a leaf buffer that
drives 0.348 pF with a 0.535 ns edge; the ECO stage's clock split acts
only above 0.60 ns and made no split.

The second revision has not been laid out on the design as it stands;
its patches apply to the RTL of commit a86c4f4 and its bench passes
(`make eco-bench`, 15 runs).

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
* The register port took the request address and data on the edge of
  the handshake, the same edge on which `accepted` sees `rst_axi_n`, so a
  master that changes them in its reset could pass an access of mixed
  fields. The fields are now taken on the edge that raises the readys,
  while the master holds them with its valids high. The reset crossing
  check, with each copy's sources driving the inverse of their address,
  data and `tlast` in that copy's reset, fails before on `accepted` and a
  field (8, 9 and 10 of 100 `rst_axi_n` trials for seeds 1 to 3) and
  passes after (0 of 300 trials for each seed).
* The stream FIFO's write pointer and storage sampled `rpt_tvalid`, which
  a sender reset with `rst_dsp_n` drops between edges. A byte now waits
  one edge in a hold register before it is stored (commit 7834632). The
  reset crossing check, with each copy's valids following its own
  resets, fails before (1,913 mismatches, 100 of 100 `rst_dsp_n` trials)
  and gives none after.

The last complete base, of the design before commit c6b08ed, is run r29
(`runs/r29_clean_signoff.rst`): SIGNOFF OPEN on the die area alone, own
clock report failing at 3.500 ns; the second revision on it is run r31.
It lacks the reset mends above. The table gives the figures of run
r38d4 (round 4's database of run r38d with the SRAM input stage,
finished by hand) and its own checks, since the flow has not yet made a
final database of the design as it stands. Setup and hold figures at ss_100C_1v60 and
ff_n40C_1v95 are estimates wherever a path starts or ends at an SRAM,
because the SRAMs have a typical view only, which stands in there with a
10% derate (0.90 early, 1.10 late) on their cell delays.

| Target (customer's requirements)                    | Measured                                                   | Source                 |
|-----------------------------------------------------|------------------------------------------------------------|------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.231 ns (func), +3.479 ns (shift): passes    | r38d4 sign-off `slack` |
| Hold met at every corner                            | hold slack +0.046 ns at ff_n40C_1v95, +0.112 ns at tt, +0.309 ns at ss, in both modes: passes | r38d4 sign-off `slack` |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; `sdc` passes                                 | r38d4 sign-off         |
| DSP clock 52.992 MHz, asynchronous                  | `crossings`, `constrained` and `exceptions` pass           | r38d4 sign-off         |
| AXI4-Lite clock = core / 2, synchronous             | clk_axi mean 0.206 ns before clk_core's at ss (0.101 tt, 0.050 ff), limit 0.6 ns | r38d4 own clock report |
| Report streams 10.4 ns, AXI4-Lite 10.7 ns, strobe 4.7 ns | port budgets in the SDC; `sdc` passes; clk_core port skew 0.301 ns against 0.5 ns: passes | r38d4 sign-off `clocks` |
| Modes: functional, scan shift at 25 MHz             | both modes timed; 10 chains flushed                        | r38d4 sign-off, own scan flush |
| Insertion delay at most 3.5 ns at ss                | 3.558 ns at ss over every sink (1.967 tt, 1.280 ff), extracted: **fails** (u_regs event counters) | r38d4 own clock report |
| Skew at most 0.6 ns at ss                           | 0.694 ns at ss (0.383 tt, 0.236 ff), extracted: **fails**  | r38d4 own clock report |
| Clock-pin slew at most 150 ps at tt                 | 131.34 ps over the register clock pins: passes             | r38d4 sign-off `clocks` |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 35.6% at the floorplan, aspect 1.084; die 3.844 mm2 against 3.62: **open** | r05, r06 floorplan check |
| Pins: streams west, AXI4-Lite north, clocks SW      | all 228 ports on their planned edges; floorplan check passes | r38d4 floorplan check |
| Signals on met1 to met4, grid on met4 and met5      | router violations 0; `routing` and `grid` pass             | r38d4 sign-off         |
| DRC and LVS                                         | DRC 0 (kit deck); LVS passes, SRAMs as the kit's black boxes | r38d4 sign-off       |
| Antennas                                            | 0 nets over the ratio: passes                              | r38d4 sign-off `antenna` |
| Slew, capacitance, port buffers                     | 0 pins over at every corner; worst SRAM input 0.487 ns at ss (limit 0.5), worst SRAM output 26.58 fF (limit 27.56): passes. Without the SRAM input stage (r38d3): 22 SRAM inputs over, worst 1.401 ns | r38d4 sign-off `electrical`; r38d3 |
| Static IR drop at most 3% per rail                  | 0.57% on VDD, 0.58% on VSS (10.4 mV) at 114.1 mW           | r38d4 sign-off `ir`    |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                           | r38d4 sign-off bench figures |
| About 34,000 cells (ceiling 68,000)                 | 49,606 synthesized; `size` passes                          | r38d4 sign-off         |
| Functional ECO                                      | not laid out on the design as it stands; on the earlier design, run r30: equal to the patched RTL's netlist, 55 cells added (goal 80), 0 moved (goal 400), SIGNOFF OPEN on the die area alone | r30 sign-off, `eco-check` |

Closed on the design as it stands (commit a86c4f4): the bench (12
runs), the second revision's bench on its patched sources (15 runs,
`make eco-bench`), coverage, mutants, the reset crossing check,
four-state reset, the lane bench, the proofs and CI's placement checks
(`make ci`, below). Closed on run r38d4, a database of run r38d finished
by hand (Status): every check of the sign-off but record and the die
area, that is equivalence, the RTL check, crossings, gate simulation,
structure, routing, macros, placement, the grid, power, IR drop, DRC,
LVS, antennas, electrical (0.5 ns at every SRAM input), setup and hold
at every corner and the clocks check, and the own scan flush, ECO
provision and floorplan checks. Closed on the earlier design only (runs
r28 to r31): a final database made by the flow, the own clock report and
the hand-off views.

`make ci` on clean clones with an empty HOME gave 16 passed, 0 failed
at commit 1fe950a (`NUM_CORES=6`, 18 minutes) and at commit 690b298
(`NUM_CORES=3`, 24 minutes). The sign-off draw left five survivors, 8, 19
and 23 of the whole draw and 94 and 98 of the control draw, in CI and in
runs r38dp, r38d3 and r38d4, all among those of the test plan (section
7); the sustained rate is 8000 pair updates per
kcycle with a round change gap of 3 cycles. `make ci` includes `make
proofs` (7 checks): k-induction proofs by SymbiYosys that three
surviving mutants do not change the block's behaviour at the ports, each
beside a planted fault that the same setup is seen to find (test plan,
sections 7.1 to 7.3).

Open, in `signoff/pending` or below:

* No final database of the design as it stands made by the flow: the
  ECO stage of run r38d stopped with a segmentation fault in the antenna
  repair of round 5, after the round took diodes off moved buffer
  chains (Status). The stage now stops after round 4; rounds 1 to 4
  then have run r38d's inputs, but `make signoff` has not been run to
  show that it makes run r38d4's database. The whole sign-off with `--record`, the own checks on a final database, the
  second revision on it (`make signoff-eco`), both `--release` runs and
  the hand-off views of both revisions are not made. `runs/signoff.csv`
  still holds run r28's figures, of the design before commit c6b08ed.
* SRAM inputs at 0.5 ns: met on run r38d4 (worst 0.487 ns at ss) by the
  SRAM input stage, 13 ps under the limit, and not yet on a database
  that the flow made by one command; without the stage 22 inputs were
  over (run r38d3, worst 1.401 ns).
* clk_core insertion 3.547 ns and register skew 0.704 ns at
  ss_100C_1v60 on run r38d3 (3.535 and 0.700 ns on run r38dp; limits
  3.5 and 0.6 ns), set by the register file's event counters
  (`u_regs/g_count[N]`; on r38dp 167 registers over 3.40 ns behind ten
  gates) below one leaf buffer with a 0.535 ns edge; the ECO stage's
  clock split acts above 0.60 ns only.
* Die 3.844 mm2 against the specification's 3.62 mm2, and utilization
  35.6% against 44% at the floorplan. Three arrangements and six changes
  at 3.62 mm2 left 4,706 to 25,068 tracks of trial overflow (run r05).
* The ECO rounds' routes stop on reset pins without an access point
  (DRT-1231: `u_fifo[4].u_fifo/write_bin[3]`, `u_round/perf_grants[12]`
  and `u_round/perf_gap[2]` in run r36; three more in run r38d), and
  each later session repairs the round again before routing; round 3 of
  run r36 took four sessions, and a fifth stop ends the stage.
* The first global route has little margin in the central band: each
  route of the global route stage may leave up to 10 tracks of overflow
  for the detailed router (`flow/grt_overflow.tcl`); run r38d left 0
  after every route, but less capacity on met1 and met3 (trial t38a) or
  a site of padding round every cell (run r38g) left 320 and 1,156
  tracks after the first route.
* The gate copy padding in `flow/cts.tcl` keeps the comment of its
  trial (r33b), so that run r38d's build matches the committed files.
* The antenna repair after the global route puts diodes on long nets
  whose drivers it does not resize: the worst slew of run r38dp, 2.982
  ns at a diode's pin, is left to the ECO stage.
* The ECO stage calls the antenna repair directly (`flow/eco.tcl`); its
  fifth round takes diodes out, and in run r38d the repair after that
  round's route crashed (segmentation fault in
  `grt::RepairAntennas::setDiodeLoc`), which ends the stage. Whether the
  diode names of `flow/antenna_names.tcl` are the cause was not studied.
* The functional ECO's 154 antenna diodes on run r28's base (run r30) are
  not counted as cells by the goal (55 cells besides them, limit 80).
* The ECO compare (`eco/eco_patch.py`) matches the clock tree stage's
  gate copies to the netlist gate whose inputs they share; it does not
  check which gate clocks which register, so a copy moved to another
  gate's enable would pass it (`make eco-patch-test` plants the detected
  case only). The functional ECO does not name each clock pin's clock
  before and after its edits, as the base's stages do.
* With `EFC_GATE_CLONES=0` the ECO stage differs from the one that built
  r15 (tie cells unlocked, clock-pin slew rule 0.225 ns at ss).
* The ECO stage's padding command warns (STA-0349) on some new cells'
  escaped names, which then get no padding.
* Survivors of the sign-off draw (test plan, section 7): `write_bin` and
  `split_valid` never reset are proved redundant by `make proofs`; the
  header verdict term is allowed by the specification (section 7.4); the
  W2 priority terms stuck at 1 in `efc_lane_ctrl` and `|busy` stuck at 0
  in `efc_round_ctrl` have an argument but no proof of the project's own.
  The forwarding distances in the test plan were measured on an
  instrumented copy of the RTL only.
* The cell count is 49,584 synthesized against the 34,000 estimate
  (parsers 43%).
* The reset crossing check compares two copies of the RTL at zero delay:
  it cannot show metastability, sees only the flops it lists at the first
  edge of each clock, and its traffic runs no rounds. The FIFO never held
  more than one byte in its trials, so the read pointer's one-code bound
  is argued (design specification, section 3), not exercised.
* The parser's pop still stops with a core reset at once, so the FIFO's
  binary read pointer can be left mixed for the flush to rebase; only the
  Gray copy that crosses is bounded to one code.

## Release 1.0

Release 1.0 is not signed off. The design as it stands has no final
database (Status), so neither revision has a whole sign-off run on it, no
`--release` run and no hand-off views. The trials' patches are not in the
flow: `runs/r33a_sram_relay.patch` applies to commit 18d4a17 and
`runs/t37e_guide_boxes.patch` to a86c4f4; `runs/r33b_clock_padding.patch`
is in the flow since commit 1fe950a. The table gives the runs of the
earlier design (before commit c6b08ed), whose `--release` runs fail on
the die area alone.

| Revision | Database                                  | Whole sign-off run                      | `--release` run |
|----------|-------------------------------------------|-----------------------------------------|-----------------|
| base     | run r29, `make signoff` on a clean clone of 7480770 | SIGNOFF OPEN: 29 passed; goals (die area) open; own checks 5 passed, clock report failed (3.500 ns) | not run on r29 |
| base     | run r28 (the same figures)                | SIGNOFF OPEN: 28 passed (`--record`); goals (die area) open | SIGNOFF FAIL: 29 passed; goals failed on the die area (the release bars take no pending row), 40 minutes at `-j 3` |
| rev2     | run r30, `make eco-layout` on run r28's database | SIGNOFF OPEN: 29 passed (`--record`); goals (die area) open | SIGNOFF FAIL: 30 passed; the die area, 41 minutes at `-j 3` |
| rev2     | run r31, `make signoff-eco` on run r29's clean clone | SIGNOFF OPEN: 30 passed; goals (die area) open; own checks 4 passed, clock report failed (3.507 ns) | not run on r31 |

`make signoff-eco` makes the second revision from a clean checkout: the
base to GDS (nothing is redone where the base is built), `make
eco-layout`, the sign-off run of `signoff/gianyar_efc_eco.toml` and the
own checks on the second revision's database. `SIGNOFF_FLAGS` passes
`--record` or `--release` to the sign-off runs of `make signoff`, `make
signoff-checks` and `make signoff-eco`.

The hand-off views are built by `make views-handoff VARIANT=base` and
`VARIANT=rev2` into `build/handoff/VARIANT` (GDS, abstract LEF, netlist,
SPEF and Liberty per corner, an SDC per mode, pin order; integration
notes, section 9). Both were built from runs r28 and r30 only.

A release wants a final database of the design as it stands, `make
signoff-eco` on it, both `--release` runs and the hand-off views of both
revisions again.

## RTL freeze and outline

The RTL was frozen at commit c8e3023 (the lanes' read-back chain). Commits
c6b08ed, 7834632 and a86c4f4 mend the reset crossings of the register
handshake and the stream FIFOs; a86c4f4 is the last change to `rtl/`.
The second revision's changes stand apart as patches in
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
| `make place`, `cts`, `route`, `eco`, `finish` | the flow stage by stage, each rebuilt when its inputs change; `finish` runs the SRAM input stage (`flow/sram_inputs.tcl`) on the ECO stage's database before fill and GDS |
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
