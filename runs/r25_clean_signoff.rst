.. ===========================================================================
.. r25_clean_signoff.rst : make signoff from a clean clone, early-branch feeds
.. ===========================================================================

=====================================================
Run r25: make signoff from a clean clone (062ad65)
=====================================================

1 Purpose
=========

``make signoff NUM_CORES=14`` on a clean clone of commit 062ad65 with an
empty build folder: the cloned-gate tree of run r23b with the
early-branch feeds of trial r24a (record ``r24_clock_feeds.rst``). It is
the first run of the ECO stage's fixed form (tie cells unlocked, clock-pin
slew rule 0.225 ns at ss_100C_1v60) from its start, and answers finding F6
(``make signoff`` from a clean checkout, with its time and verdict).

A first start on commit d5549c9 (SRAM feeds 300 um from their pins) at
07:23 stopped in the global route stage at 07:41 with 108 tracks of
overflow after 30 congestion iterations (GRT-0116, the stock stop); its
stages before were those of trial r24d. This run started at 08:01.

2 Stages to the routed database
===============================

.. table:: Table 1. Stages of run r25

   ==================  ========  ===============================================
   Stage               Time (s)  Figure
   ==================  ========  ===============================================
   synthesis           2         netlist database sha1 449bde3a354c
   floorplan           21        database sha1 2de6b90e811f
   global placement    357       database sha1 282d30a4f2be, equal to runs r23a
                                 and r23b
   resize              72        database sha1 9309ef95cba0
   detailed placement  85        database sha1 5742ee1c9723, equal to runs r23a
                                 and r23b
   clock tree          162       database sha1 aee4bba8a312, equal to trial
                                 r24a's (13 early-branch feeds, 110 copy
                                 repeaters, 16 SRAM feeds; the east port-1
                                 pins of banks 1 and 3 warned as unfed)
   global route        n/a       0 overflow, 864,509 / 319,322 tracks
                                 (36.94%), equal to trial r24a's; 2,283, 960,
                                 368, 158 and 69 diodes
   detailed route      2,171     0 violations after 30 passes (36,025 in the
                                 first); antenna repair 64 nets (339 diodes),
                                 then 17 (130 diodes)
   ==================  ========  ===============================================

Times are the stage logs' elapsed times at 14 threads (synthesis, the
stage's own log; floorplan, its four steps). The routed database was
written at 08:55, 54 minutes after the start.

3 Clock tree, routed and extracted
==================================

The own clock report on the routed database (``make clock-report
ODB=.../5_3_routed.odb``, each corner extracted with the kit's rules for
it), before the ECO stage:

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.862   3.109   3.413   0.551
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.229   3.300   3.400
   PASS clk_core insertion ss_100C_1v60: max 3.413 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.551 ns max minus min over registers, limit 0.600 ns
   PASS clk_axi match ss_100C_1v60: mean 2.703 ns against clk_core 3.109 ns, -0.406 ns, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 1.908 ns over every sink, limit 3.500 ns
   PASS clk_core skew tt_025C_1v80: 0.329 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.252 ns over every sink, limit 3.500 ns
   PASS clk_core skew ff_n40C_1v95: 0.212 ns max minus min over registers, limit 0.600 ns
   RESULT PASS (18 checks)

Against run r23b (3.469 ns and 0.633 ns at ss_100C_1v60) the early end
rose by 26 ps and the late end fell by 56 ps. Read with the same
extraction at tt_025C_1v80 (scratch scripts), the worst register clock pin
is at 0.133 ns, and the east port-1 pins of banks 1 and 3 are at
0.258 ns on the macro tree's leaf, as in run r23b: over the
specification's 150 ps.

4 ECO stage
===========

The ECO stage ran its four rounds from 08:55 to 10:28 (93 minutes).
Round 3's route stopped twice on a reset pin without an access point
(DRT-1231, ``u_fifo[2].u_fifo/storage[76]``) and its third session
routed. No register clock pin was buffered for slew in any round.

.. code-block:: text

   ECO round 1, before: setup -0.412 ns, hold 0.031 ns, slew 474, capacitance 35, fanout 0, antenna nets 10
   ECO round 1, repaired: setup 0.289 ns, hold 0.054 ns, slew 16, capacitance 3, fanout 0, antenna nets not counted
   ECO round 1: 152 cells new, resized or moved, 2577 cells on their nets, 13343 nets to route again
   ECO round 2, before: setup 0.202 ns, hold 0.053 ns, slew 25, capacitance 3, fanout 0, antenna nets 1
   ECO round 2: 10 cells new, resized or moved, 300 cells on their nets, 2038 nets to route again
   ECO round 3, before: setup 0.217 ns, hold 0.053 ns, slew 16, capacitance 0, fanout 0, antenna nets 0
   ECO round 3: 2 cells new, resized or moved, 10 cells on their nets, 117 nets to route again
   ECO round 4, before: setup 0.217 ns, hold 0.053 ns, slew 16, capacitance 0, fanout 0, antenna nets 0
   ECO round 4: 10 cells new, resized or moved, 28 cells on their nets, 122 nets to route again

The 16 slew pins that rounds 2 to 4 left are all on one net at
ss_100C_1v60 (round 3's report): ``probe_addr0[4]``, 1.51 to 1.54 ns
against 1.50 ns, driven by the arbiter's sedfxtp_4 (the largest of its
kind) and loaded by twelve antenna diodes, two buf_2 of the probe table
and the scan input of ``probe_addr0[8]``. The stage's later rounds size
cells on the extraction and buffer only macro outputs, so a net whose
driver is at its largest size stays over.

5 Sign-off and own checks
=========================

The finish stage wrote the final database at 10:30. ``make signoff``'s
sign-off run (``signoff run signoff/gianyar_efc.toml -j 14``, without
``--record``) ended at 10:42, and its own checks at 10:46: the whole
``make signoff`` took 165 minutes at 14 threads from an empty build
folder, and exited with a failure.

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   fail slew/func/ss_100C_1v60: 16 pins over; worst u_probe/place6004/A 1.542 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_arbiter/probe_addr0[4]$_DFFE_PP_/Q 350.9 fF (at most 350.7)
   (the same two in the shift mode)
   fail excepted_endpoints: 3288, recorded as 3316 (within 0.02)
   fail wire_length_um: 2.2695e+06, recorded as 2.2135e+06 (within 4.43e+04)
   fail die_area_um2: 3.8438e+06 (at most 3.62e+06) [open: its pending row]

* Electrical fails on one net, ``probe_addr0[4]`` (section 4).
* Record fails because the run compares its figures with run r15's in
  ``signoff.csv``, and this layout differs; it was not run with
  ``--record``.
* Lock is not applicable: the clone stood under ``/var/cache``, where
  sign-off finds no locked limits beside the repository, so the limits
  file in ``signoff/`` was not compared with the locked one. A clone
  beside the working repository is needed for that.
* Clocks passes (22 of 22): clk_core port skew 0.196 ns at ss_100C_1v60
  against 0.5 ns. The east port-1 SRAM pins at 0.258 ns at tt (section 3)
  did not fail it.
* Every other check passes: slack, DRC, LVS, antenna, IR drop (0.747% on
  VDD, 0.760% on VSS, 13.7 mV at most), power (114.26 mW), routing,
  gate simulation, equivalence, bench, coverage and mutants.

.. table:: Table 2. Worst slack of run r25 (sign-off ``slack``), ns

   =====  ==============  ======  ======
   Mode   Corner          Setup   Hold
   =====  ==============  ======  ======
   func   ss_100C_1v60    +0.217  +0.176
   func   tt_025C_1v80    +1.707  +0.091
   func   ff_n40C_1v95    +2.167  +0.057
   shift  ss_100C_1v60    +3.844  +0.176
   shift  tt_025C_1v80    +7.025  +0.091
   shift  ff_n40C_1v95    +8.244  +0.057
   =====  ==============  ======  ======

Own checks on the final database: scan flush, four-state reset, floorplan
and ECO provision pass; the own clock report passes at every corner:

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.881   3.116   3.425   0.544
   PASS clk_core insertion ss_100C_1v60: max 3.425 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.544 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 1.915 ns; skew 0.326 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.257 ns; skew 0.210 ns
   PASS clk_axi match ss_100C_1v60: mean 2.696 ns against clk_core 3.116 ns, -0.419 ns

So finding F6 has its run: ``make signoff`` ran from a clean clone with an
empty build folder to its end, once, with a verdict. Against the
stage-by-stage runs: the placement and clock tree databases equal trial
r24a's and runs r23a and r23b's placement, and the global route's usage
and diodes equal trial r24a's. The clk_core insertion delay and skew meet
the specification's limits at every corner on the final database for the
first time (run r15: 4.076 ns and 1.270 ns at ss_100C_1v60).

6 Open
======

* ``probe_addr0[4]``: a buffer beside its driver for the long part of the
  net, as a fifth ECO round or a rule in the later rounds; not written.
* The east port-1 SRAM clock pins of banks 1 and 3 at 0.258 ns at tt: the
  relays of commit 89c2cac (trial r24g) are not in this run.
* The lock comparison (a clone beside the repository) and ``--record``.
