.. ===========================================================================
.. r36_one_sided_resets.rst : layout of the mended one-sided resets, to GDS
.. ===========================================================================

==========================================================
Run r36: layout of the mended one-sided resets, to GDS
==========================================================

1 Purpose
=========

Run r35 (``runs/r35_one_sided_resets.rst``) was cut off in the antenna
repair's detailed route, and its build did not survive. Run r36 makes the
same layout again: ``make signoff NUM_CORES=12`` on a clean clone of
commit d8f00ab in the build cache, with an empty build folder, started at
07:14. The layout inputs of d8f00ab equal those of r35's commit 646ee37
(the commits between change the bench, sign-off settings, documents and
records), and every stage up to the first detailed route gave r35's
figures. The run was stopped in ECO round 4, before the stage ended. Section 4 signs off its routed
database finished without the ECO stage (run r36p).

2 Stages
========

.. table:: Table 1. Stages of run r36

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   synthesis           07:15  49,593 cells
   placement           07:25
   clock tree          07:28  7,924 clock pins on their own clock and gate; 2 of
                              2 moved registers kept on their own trees; SRAM
                              clock relays 0
   global route        07:37  first route 0 tracks of overflow, 6 after
                              repair_design and after repair_timing (limit 10);
                              antenna repair 705 violations to 30, 4,309 diodes
                              in five passes
   detailed route      09:17  39,445 to 0 violations in 1 h 04 min, as in r35; two
                              antenna passes after it (283 diodes, then 15 nets
                              over), each routed to 0 violations
   ECO round 1         10:32  before: setup -0.924 ns, hold +0.027 ns, slew
                              456 pins, capacitance 32, antenna nets 7;
                              repaired on the estimate to +0.211 ns, 8 slew
                              pins; 154 cells new, resized or moved, 11,737
                              nets routed again (38 min to 0 violations), then
                              435 diodes in three antenna passes
   ==================  =====  ==================================================

3 ECO stage
===========

Each ECO round repairs on the placement estimate of its new nets and then
routes them. In run r36 the extraction at the start of each round read
far worse than the repair had left:

.. table:: Table 2. ECO rounds of run r36 at ss_100C_1v60 (setup, ns)

   =====  ================  =======================  =====================
   Round  Before (routed,   Repaired (placement      Cells new, resized or
          extracted)        estimate of new nets)    moved; nets routed
   =====  ================  =======================  =====================
   1      -0.924            +0.211                   154; 11,737
   2      -0.929            +0.211                   54; 5,595
   3      -1.337            +0.207                   49; 4,241
   4      -0.279            +0.208                   61; 1,966
   =====  ================  =======================  =====================

Round 1 ended at 10:32 (its route 38 minutes to 0 violations, then 435
diodes in three antenna passes), round 2 at 10:58. Round 3's route stopped
three times on a reset pin without an access point (DRT-1231:
``u_fifo[4].u_fifo/write_bin[3]``, then ``u_round/perf_grants[12]``),
each session listing the pin for the next, and ended in its fourth and
last session at 12:10. Round 4's first route session stopped on
``u_round/perf_gap[2]`` (DRT-1231); its second session was at 36
violations when the run was stopped at 12:44.

The worst path at the start of round 3, read by a separate timing session
on round 2's database and its ss_100C_1v60 extraction (not part of the
flow), runs from ``u_parser[0].u_parser/buffer_head[1]`` through the
arbiter to ``u_parser[6].u_parser/reserved[1]``. Its largest stage is
``u_arbiter/_1101_`` (nand2_2), 1.395 ns with a 1.726 ns edge into
0.211 pF, on net ``u_arbiter/_0692_``, whose three pins lie within 20 um
of each other and which carries no antenna diode. Its route is 938 um of
wire (odb): the round's incremental global route took this short net far
round the arbiter, the densest part of the core, and the detailed router
followed its guides (record of run r37, section 3). The
next stage pays 0.995 ns for that edge. Net ``u_arbiter/_0989_`` on the
same path (0.042 pF, 165 um of wire for pins 130 um apart) is milder. The repair's
estimate cannot see such detours, so each round's route can undo what the
round repaired.

4 Run r36p: the routed database without the ECO stage
=====================================================

To judge the layout while the ECO stage ran, run r36's routed database
was finished as it stood: a second build folder held copies of run r36's
results with ``5_3_routed.odb`` copied as the ECO stage's output, and
``make finish NUM_CORES=3`` made the GDS from it (11:33 to 11:35) in a
clean clone of commit 8d03c11. ``signoff run signoff/gianyar_efc.toml -j
3 --out build/signoff/r36p`` then ran on it from the repository at commit
8d03c11 with the locked limits, 11:40 to 12:11:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed (7 nets: lane_enable[7] on met2
                      at clk_gate_clone_60/GATE, ratio 604.63 against 400;
                      scan_in_net_0 and u_probe/net6722 on met4, and 4 more)
   FAIL  electrical   11 of 19 items passed (456 slew pins at ss, worst
                      u_regs/_9514_/Y 2.445 ns against 1.486; 31
                      capacitance pins at ss, 6 at tt, 1 at ff)
   FAIL  slack        44 of 45 items passed (setup/func/ss_100C_1v60
                      -0.92373 ns, 23 of 17513 endpoints, 5.811 ns in all)
   OPEN  goals        die_area_um2 3.8438e+06 (at most 3.62e+06)
   FAIL  record       setup_slack_ns -0.92373, recorded as 0.20599
   SIGNOFF FAIL gianyar_efc (not signed off): 25 passed; failed: antenna, slack, electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Equivalence (6 of 6), the RTL check (6 of 6) and crossings (6 of 6)
pass: every one of the 7,924 clock pins is on its own clock in the
layout. DRC (0), LVS (11 of 11), gate simulation (24 of 24), mutants
(survivors 8, 19, 23 and 94), IR drop (0.71% on VDD, 0.72% on VSS, 13.0
mV), power (113.98 mW), routing, placement, macros, grid, structure,
clocks (clk_core port skew 0.313 ns at ss, clock-pin slew 134.65 ps at
tt), sdc, constrained and exceptions pass. Record fails only on setup
slack, since ``runs/signoff.csv`` holds run r28's figures; the run was
not made with ``--record``, as its database is not a final one of the
flow. Figures: 49,584 synthesized cells, cell area 485,580 um2, wire
length 2,255,900 um, 39,139 timed endpoints.

.. table:: Table 3. Worst slack of run r36p (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  -0.924   +0.240
   func   tt_025C_1v80  +1.584   +0.091
   func   ff_n40C_1v95  +2.054   +0.027
   shift  ss_100C_1v60  +3.674   +0.275
   shift  tt_025C_1v80  +6.889   +0.091
   shift  ff_n40C_1v95  +8.200   +0.027
   =====  ============  =======  ======

The own checks on run r36p's database, run from the repository:

.. code-block:: text

   clock report   Checks: 18 passed, 0 failed
                  clk_core insertion ss_100C_1v60: max 3.468 ns over every
                  sink (u_probe/u_sram/clk1), registers 3.371 ns
                  clk_core skew 0.552 ns ss, 0.312 tt, 0.219 ff
                  clk_axi mean 0.247 ns before clk_core's at ss
   scan flush     scan_flush: 10 passed, 0 failed
   floorplan      check_floorplan: 6 passed or open, 0 failed
                  (utilization 39.4% open, listed in signoff/pending)
   ECO provision  eco_provision: 8 passed, 0 failed
   reset_x        reset_x: 4 passed, 0 failed

The port-1 SRAM clock pins of the east banks, 3.62 to 3.66 ns at the
global route's estimate in run r35's probe, read 3.371
(bank 5), 3.376 (bank 7), 3.407 (bank 1), 3.420 (bank 3) and 3.468 ns
(probe table) extracted at ss without derates. The layout picture is
``runs/img/r36p_routed.png``.
