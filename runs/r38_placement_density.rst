.. ===========================================================================
.. r38_placement_density.rst : placement density and the detailed route
.. ===========================================================================

=====================================================
Run r38: placement density and the detailed route
=====================================================

1 Purpose
=========

Run r37 (``r37_request_fields.rst``) laid out the RTL of commit a86c4f4
and was stopped in its detailed route at 565 violations after 21
iterations. The build cache of that run did not survive, so every run
here starts from an empty build folder on a clean clone. The runs look
for the cause of the slow route, take the change that removes it into the
flow (commit 1fe950a) and lay out the design as it stands with it. All
runs are ``make route`` (then ``make finish``) at ``NUM_CORES=7`` or 8 on
clones of commit b66959d (the RTL of a86c4f4) with the change named in
Table 1, made by hand in the clone's work tree and later committed as
1fe950a where taken.

.. table:: Table 1. Runs and trials

   =====  ===================================================  ==============================
   Run    Change to the flow of b66959d                         Ended
   =====  ===================================================  ==============================
   r38p   gate copy padding (``r33b_clock_padding.patch``)      stopped in the detailed route
   r38g   r38p, and one site of padding on either side of       first global route over the
          every cell in global and detailed placement           limit (1,156 tracks)
   t38a   r38p's clock tree, global route capacity of met1      first global route over the
          and met3 lowered (adjustments 0.55 and 0.25)          limit (320 tracks)
   r38d   r38p, and placement density 0.60 (was 0.68)           routed; ECO stage (section 4)
   r38dp  r38d's routed database to GDS without the ECO stage   sign-off run (section 5)
   =====  ===================================================  ==============================

2 Cause of the slow route
=========================

Run r38p is trial t37p made again from an empty build (t37p used run
r37's placement). Its densest 50 um windows after the clock tree step
equal t37p's (82.7%, 81.2%, 81.0% and 80.2%, ``runs/probes/cell_density.py``),
and its detailed route gave t37p's counts for the iterations that both
ran, so the flow repeats at seven threads what it made at four.

The detailed router writes its violations at every fifth iteration
(``5_route_drc.rpt-5.rpt``). After r38p's fifth iteration, 2,858
violations were left: 1,822 shorts and 1,028 spacing violations, 2,155 of
them on met1 and 665 on met2. They lay in two clusters, each in the
densest windows of the core: 1,136 in x 950 to 1,000 um, y 1,250 to 1,400
um, between nets of ``u_parser[5]``, and 994 in x 1,050 to 1,250 um, y
650 to 750 um, between nets of ``u_parser[1]`` and ``u_parser[0]``; 195
more lay in the arbiter (x 1,050 to 1,100, y 1,100 to 1,150). The report
names nets of parser 5 2,075 times, of parser 1 1,270 times and of parser 0
535 times, and of the other five parsers 181 times. The gate
copies' padding had lowered the densest windows from 90.4% to 82.7%, but
the parsers' own cells, abutting at the placer's density, stayed as
packed. The placer's target density was 0.68, which its timing-driven
mode raised to 0.70; the cells need 0.52 of the free area of the band
(GPL-1004), so the target let the parsers, which the timing-driven
placement draws together round the arbiter, fill their bins to 70%
before the clock tree and repair added to them.

Two ways of giving those cells room were tried at the global route:

- r38g padded every cell by a site on either side. The densest windows
  after the clock tree fell to 66.8% and 65.3%, but the first global
  route needed 3,893,104 um of wire against r38p's 3,137,857 um (24%
  more) and left 1,156 tracks of overflow (922 of them in gcells over the
  macros, where it had no capacity), over the limit of 10.
- t38a kept r38p's placement and routed with less capacity on the
  horizontal layers (met1 0.55, met3 0.25, against 0.40 and 0.10), so that
  the global route spreads its wires before the detailed router does.
  Its first route left 320 tracks of overflow, over the limit.

Run r38d lowers the placer's target density to 0.60, the platform's
default, besides r38p's gate copy padding. The timing-driven mode raised
it to 0.622. The densest windows after the clock tree fell to 70.0% (x
1,210, y 861), 68.7% and 67.0%, and the parser clusters were no longer
among them; the first global route needed 3,081,257 um of wire, 1.8% less
than r38p, with 0 tracks of overflow.

.. table:: Table 2. Global route and detailed route of r38p and r38d

   ======================================  =========  =========
   Figure                                  r38p       r38d
   ======================================  =========  =========
   densest 50 um window after clock tree   82.7%      70.0%
   first global route: overflow, wire      0, 3.138   0, 3.081
   (tracks, Mum)
   setup before repair_timing (estimate)   -1.050 ns  -0.594 ns
                                           55 endp.   4 endp.
   setup after repair_timing (estimate)    +0.041 ns  +0.017 ns
   violations after iteration 0            42,752     37,127
   after iteration 2                       25,670     20,352
   after iteration 4                       4,358      1,083
   after iteration 6                       1,835      179
   after iteration 8                       1,429      47
   after iteration 11                      806        4
   iteration with 0 violations             --         14
   ======================================  =========  =========

r38d's detailed route reached 0 violations after 14 iterations in about
30 minutes, the fastest of any run of this design; r38p was stopped after
its eleventh iteration at 806. The change is in the flow as commit
1fe950a (``flow/config.mk`` and ``flow/cts.tcl``, whose comment still
names the patch by its trial name so that r38d's build matches the
committed files).

3 Stages of run r38d
====================

.. table:: Table 3. Stages of run r38d

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   synthesis           22:30  49,606 cells, 389,754 um2
   placement           22:41  target density 0.60 (0.622 timing-driven)
   clock tree          22:44  7,924 clock pins on their own clock and gate; SRAM
                              clock relays 0
   global route        22:50  0 tracks of overflow after every route (limit
                              10); setup -0.594 ns before repair_timing, +0.017
                              ns after (estimate)
   detailed route      23:44  37,127 violations to 0 after 14 iterations; two
                              antenna passes after it (433 diodes, then 181),
                              each routed to 0
   ==================  =====  ==================================================

4 ECO stage
===========

``make finish NUM_CORES=8`` in run r38d's clone started the ECO stage
at 23:48. Each round reads the extraction of the round before, repairs
and routes what changed (``flow/eco.tcl``).

.. table:: Table 4. ECO rounds of run r38d at ss_100C_1v60

   =====  ====================  =============  ===============  ========  =======
   Round  Before: setup (ns),   Repaired:      Cells new,       Route     Ended
          slew, capacitance     setup, slew    resized, moved;  sessions
          pins, antenna nets    (estimate)     nets routed
   =====  ====================  =============  ===============  ========  =======
   1      -0.738, 350, 33, 16   +0.271, 69     163; 11,848      1         00:32
   2      +0.242, 24, 2, 1      +0.291, 0      39; 1,816        3         01:06
   3      +0.226, 20, 2, 0      +0.226, 0      39; 764          2         01:31
   4      +0.232, 22, 0, 0      +0.232, 0      48; 904          1         01:57
   5      +0.232, 21, 0, 2      +0.232, 20     83; 1,940        --        crashed
                                                                          at 02:09
   =====  ====================  =============  ===============  ========  =======

Unlike run r36's rounds (-0.929 and -1.337 ns before rounds 2 and 3),
the setup slack read on the extraction now holds what the round before
repaired: +0.242 and +0.226 ns. The rounds' routes reached 0 violations
after 10, 7 and 5 iterations, and their antenna passes put 884, 190 and
207 diodes. Sessions after the first were started by DRT-1231 on reset
pins (``u_fifo[2].u_fifo/storage[30]``, ``u_fifo[5].u_fifo/storage[101]``
and ``u_parser[4].u_parser/slot_symbol[2]`` in round 2), as the recipe
allows.

The slew misses do not converge. Each round's repair leaves no slew pin
on its estimate, and the next round reads 24 and then 20 again, all of
them SRAM data and address inputs held to 0.5 ns: before round 3,
``u_probe/u_sram/din0[4]`` 1.22 ns, ``addr0[2]`` 1.19 ns and five more
of the probe table's inputs over 1.0 ns, seven of bank 0's ``addr0``
pins (0.52 to 0.96 ns) and three data inputs of banks 2 and 6. In round
2's database the net into ``u_probe/u_sram/din0[4]`` runs 1,080 um from a
buf_8 that round 2 put at its driver and carries 88 antenna diodes; the
one into ``addr0[2]`` runs 1,175 um with 96. The SRAM pins' antenna gate
area (0.06 um2 in the flow's run-time LEF) lets only a short wire reach
them, so every route of such a net adds diodes at the pin end, whose
load the next extraction sees. A buffer beside the pin, which would take
the long wire and its diodes onto its own input, is not part of the ECO
stage. The two capacitance pins before round 3 (``u_bank[4].u_bank/u_sram/dout1[2]``
and ``dout1[11]``, 0.03 pF at the limit) were SRAM outputs, and round 4
buffered nine SRAM outputs over 24.80 fF, among them
``u_bank[1].u_bank/u_sram/dout1[4]`` at 28.47 fF.

Round 5 moved two chains of drive buffers onto the way from
``u_arbiter/probe_wdata0[6]`` and ``[7]`` to the probe table's ``din0[6]``
and ``din0[7]`` and took 77 and 88 antenna diodes off their nets; its
route ended, and the antenna repair after it stopped the stage with a
segmentation fault inside the router's diode placement
(``grt::RepairAntennas::setDiodeLoc``, ``odb::dbInst::getBBox``) at
02:09. The stage therefore gives no database: ``make finish`` on the
flow of commit 1fe950a ends there. The list of open items had named the
risk of an antenna repair after round 5's diode removal; the crash itself
was not studied.

4.1 The SRAM inputs: trial t38s and stage 5_5_sram_inputs
---------------------------------------------------------

Trial t38s gave each SRAM input over a slew threshold a buf_4 at the pin
and routed it (``flow/sram_inputs.tcl``, then at a threshold of 90% of
0.5 ns), on a copy of run r38d's build with round 3's database as the
ECO stage's output. It buffered 41 inputs (0.453 to 1.401 ns on the
flow's extraction), and its route took three sessions (DRT-1231 on
``u_parser[4].u_parser/slot_symbol[2]`` and ``u_regs/cfg_timeout[14]``,
both reset pins) and reached 0 violations after 7 iterations, with 15
diodes in two antenna passes. ``signoff run ... --only
electrical,antenna,slack`` on its GDS from commit 1fe950a:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   13 of 19 items passed (slew at ss: 1 pin,
                      u_bank[7].u_bank/u_sram/din0[24] 0.5208 ns against
                      0.5; capacitance at ss and tt: 1 pin,
                      u_bank[1].u_bank/u_sram/dout1[4] 28.47 fF against
                      27.56)
   PASS  slack        45 of 45 items passed (setup +0.232 ns, hold +0.052 ns)

Round 3's own sign-off (run r38d3 below) had 22 slew pins at ss, worst
``u_probe/u_sram/addr0[2]`` at 1.401 ns. The one pin left read 0.409 ns
on the flow's extraction before the stage, so the stage as committed
(commit 690b298, stage ``5_5_sram_inputs`` between the ECO stage and
fill) buffers from 70% of the limit. On round 3's database a timing
session apart from the flow read at least 3.03 ns of setup slack at
ss_100C_1v60 at every input of the probe table and of banks 0, 1, 2 and
6 (8.24 ns at ``u_probe/u_sram/addr0[2]``), so a buffer there costs no
timing.

4.2 Run r38d3: round 3's database signed off
---------------------------------------------

Run r38d3 is round 3's database (``5_4_eco_3.odb``, with the scan chain
file of that round, which rounds 4 and 5 left unchanged) taken by hand as
the ECO stage's output in a third build folder, finished with ``make
finish NUM_CORES=4`` on a clean clone of commit 1fe950a (01:32 to
01:34), and signed off with the locked limits from a work tree of the
repository at commit 1fe950a (``signoff run signoff/gianyar_efc.toml -j
6 --out build/signoff/r38d3``, 01:37 to 02:03):

.. code-block:: text

   FAIL  electrical   9 of 19 items passed (22 slew pins at ss, worst
                      u_probe/u_sram/addr0[2] 1.401 ns against 0.5, 13 at
                      tt, 3 at ff, all SRAM inputs; 1 capacitance pin at
                      ss and tt, u_bank[1].u_bank/u_sram/dout1[4] 28.47 fF
                      against 27.56)
   OPEN  goals        die_area_um2 3.8438e+06 (at most 3.62e+06)
   FAIL  record       cell_area_um2 4.9317e+05, recorded as 4.7955e+05;
                      excepted_endpoints 3292, recorded as 3288
   SIGNOFF FAIL gianyar_efc (not signed off): 27 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passes, among them slack (setup +0.232 ns at
ss_100C_1v60 in func, from ``u_parser[7].u_parser/buffer_head[0]`` to
``u_arbiter/op_re[0]``; hold +0.052 ns at ff_n40C_1v95), antenna (0
nets), DRC, LVS, equivalence, crossings, clocks (port skew 0.291 ns,
clock-pin slew 131.19 ps at tt), IR drop (0.55% on VDD, 0.56% on VSS,
10.2 mV) and power (114.07 mW). The record check compares with run r28's
figures in ``runs/signoff.csv``; the run was not made with ``--record``,
since its database is not one that the flow makes.

4.3 Run r38d4: round 4's database with the SRAM input stage
-----------------------------------------------------------

Run r38d4 is round 4's database taken by hand as the ECO stage's output
in a fourth build folder, on which ``make finish NUM_CORES=6`` of commit
690b298 runs the SRAM input stage and the finish (02:34 to 03:06). The
stage found 175 SRAM inputs at 0.350 to 1.365 ns on the flow's
extraction, placed their buffers (at most 103.6 um from the pin) and
routed 2,816 nets again. Its first session stopped on DRT-1231 at
``u_parser[4].u_parser/slot_symbol[2]``'s reset pin, which the ECO
rounds had met too; the second routed to 0 violations after 7 iterations,
and three antenna passes put 152 diodes, each pass routed to 0.

``signoff run signoff/gianyar_efc.toml -j 10 --out build/signoff/r38d4``
then ran on its GDS with the locked limits from a work tree of the
repository at commit 626bf06 (03:06 to 03:25):

.. code-block:: text

   PASS  electrical   19 of 19 items passed (0 pins over; worst SRAM
                      input u_bank[7].u_bank/u_sram/addr1[2] 0.4869 ns at
                      ss, worst SRAM output u_bank[0].u_bank/u_sram/dout1[1]
                      26.58 fF)
   PASS  slack        45 of 45 items passed (setup +0.231 ns at ss in
                      func, +3.479 ns in shift; hold +0.046 ns at ff)
   PASS  antenna      1 of 1 items passed (0 nets)
   OPEN  goals        die_area_um2 3.8438e+06 (at most 3.62e+06)
   FAIL  record       cell_area_um2 4.9592e+05, recorded as 4.7955e+05;
                      excepted_endpoints 3292, recorded as 3288
   SIGNOFF FAIL gianyar_efc (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passes: DRC, LVS, equivalence, the RTL check,
crossings, gate simulation, the bench, coverage, mutants (survivors 8,
19, 23, 94 and 98), IR drop (0.57% on VDD, 0.58% on VSS, 10.4 mV), power
(114.1 mW), routing, placement, macros, the grid, structure, clocks (port
skew 0.301 ns, clock-pin slew 131.34 ps at tt), sdc, constrained and
exceptions. The record check compares with run r28's figures; the run
was not made with ``--record``, since its database was not made by the
flow's one command. Its own checks, from the same work tree: scan flush
10 passed, ECO provision 8 passed, floorplan 6 passed or open
(utilization 40.2%), and the clock report 16 passed, 2 failed (clk_core
insertion 3.558 ns, register skew 0.694 ns at ss_100C_1v60; 1.967 and
0.383 ns at tt, 1.280 and 0.236 ns at ff). The layout picture is
``runs/img/r38d4_routed.png``.

Commit 70a5b89 sets ``ECO_ROUNDS ?= 4``, so that the ECO stage ends
after round 4 and the SRAM input stage follows; with round 4's inputs
unchanged, ``make signoff`` should make run r38d4's database, which was
not shown by a run.

5 Run r38dp: the routed database without the ECO stage
======================================================

To judge the layout while the ECO stage ran, run r38d's build folder was
copied (without parasitics and ECO databases) to a second one, where
``5_3_routed.odb`` stood in as the ECO stage's output, and ``make finish
NUM_CORES=3`` on a clean clone of commit 1fe950a made the GDS from it
(23:48 to 23:51). ``signoff run signoff/gianyar_efc.toml -j 3 --out
build/signoff/r38dp`` then ran on it from the repository at commit
1fe950a with the locked limits (23:53 to 00:34):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed (16 nets, among them
                      u_bank[6].u_bank/net6096 on met4 at
                      u_bank[6].u_bank/u_sram/din0[21], ratio 9969.07
                      against 7494.56, and scan_in_net_0 on met4)
   FAIL  electrical   7 of 19 items passed (350 slew pins at ss, worst
                      u_bank[2].u_bank/u_sram/din0[17] 2.419 ns against
                      0.5; 32 capacitance pins at ss; 39 slew and 7
                      capacitance pins at tt, 2 and 1 at ff)
   FAIL  slack        44 of 45 items passed (setup/func/ss_100C_1v60
                      -0.73817 ns, 19 of 17513 endpoints, 5.208 ns in all)
   OPEN  goals        die_area_um2 3.8438e+06 (at most 3.62e+06)
   FAIL  record       setup_slack_ns -0.73817, recorded as 0.20599
   SIGNOFF FAIL gianyar_efc (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Equivalence, the RTL check, crossings, DRC, LVS, gate simulation, the
bench, coverage, mutants, IR drop, power, routing, placement, macros, the
grid, structure, clocks, sdc, constrained and exceptions pass. What fails
is what the ECO stage repairs, as in run r36p. The worst setup path runs
from ``u_parser[7].u_parser/buffer_head[1]`` to
``u_arbiter/op_re[9]``.

.. table:: Table 5. Worst slack of run r38dp (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  -0.738   +0.303
   func   tt_025C_1v80  +1.769   +0.089
   func   ff_n40C_1v95  +2.174   +0.010
   shift  ss_100C_1v60  +3.618   +0.303
   shift  tt_025C_1v80  +6.766   +0.089
   shift  ff_n40C_1v95  +8.110   +0.010
   =====  ============  =======  ======

Figures: 49,606 synthesized cells, cell area 487,650 um2, wire length
2,279,200 um, 39,139 timed endpoints, power 114.04 mW.

The own checks on run r38dp's database, run from the repository at
commit 1fe950a, pass but the clock report: scan flush (10 chains),
four-state reset (4 items), floorplan (6 items, utilization 39.6% open as
listed) and ECO provision (8 lanes). The clock report
(``make clock-report``, each corner extracted with its own rules) fails
two items at ss_100C_1v60, and the same two on run r38d3's database:

.. table:: Table 6. Own clock report, clk_core, ns

   ======  ============  =========  ====================
   Run     Corner        Insertion  Register skew
   ======  ============  =========  ====================
   r38dp   ss_100C_1v60  3.535      0.700 (2.835-3.535)
   r38dp   tt_025C_1v80  1.956      0.386
   r38dp   ff_n40C_1v95  1.274      0.238
   r38d3   ss_100C_1v60  3.547      0.704
   r38d3   tt_025C_1v80  1.962      0.388
   r38d3   ff_n40C_1v95  1.277      0.239
   ======  ============  =========  ====================

The latest registers are the 16-bit event counters of the register file,
each behind a gate of its own: ``u_regs/g_count[16]`` at 3.535 ns,
``[17]`` at 3.507 ns, ``[4]`` at 3.500 ns, and 167 registers behind ten
gates over 3.40 ns on run r38dp. The clock path to
``u_regs/g_count[16].value[3]`` runs through
``clkbuf_2_3_0_clk_core_tap`` (19 loads, 0.495 ns edge) and
``clkbuf_leaf_8_clk_core_tap`` (9 loads, 0.348 pF, 0.535 ns edge, 0.797
ns) to the gate copy (sdlclkp_4, 0.531 ns). The ECO stage's clock split
acts only where the edge above the latest register is over 0.60 ns, and
its round 1 made none.

6 Not done
==========

The ECO stage of the flow as committed (commit 1fe950a, and 690b298
with the SRAM input stage after it) stops in round 5, so no database
that the flow makes by one command exists, and nothing of the design as
it stands is signed off: no sign-off run with ``--record``, no own checks
on a final database, no second revision (``make signoff-eco``), no
``--release`` run and no hand-off views. The crash of round 5's antenna
repair was not studied; an ECO stage that ends needs either that repair
mended or round 5's diode removal changed, and any change to the ECO
stage's inputs starts it again at round 1. The SRAM input stage finds
the reset pin ``u_parser[4].u_parser/slot_symbol[2]`` without access
again, though the ECO rounds had listed it. The clock report's
insertion and skew misses (section 5, Table 6) have a cause but no mend.
The densest-window figures are from ``runs/probes/cell_density.py``, the
violation maps from the router's report at iteration 5, read by
``runs/probes/drc_map.py``, and the late registers of section 5 from a
timing session on run r38dp's database with its ss_100C_1v60 extraction,
which is not kept in the repository.
