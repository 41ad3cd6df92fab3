.. ===========================================================================
.. r27_clean_signoff.rst : make signoff from a clean clone with relays and driver buffers
.. ===========================================================================

==========================================================
Run r27: make signoff from a clean clone (0b7830e)
==========================================================

1 Purpose
=========

``make signoff NUM_CORES=10`` on a clean clone of commit 0b7830e beside
the repository, with an empty build folder: run r25's flow with the
relays for SRAM clock pins out of reach (commit 89c2cac, trial r24g) and
the ECO stage's buffers for drivers at their largest size (commit
0b7830e, tried in run r26). Started at 12:37:33.

2 Stages
========

.. table:: Table 1. Stages of run r27

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   clock tree          12:49  2 SRAM clock relays (the east port-1 pins of
                              banks 1 and 3, from clknet_2_1_0)
   global route        12:56  0 overflow, 320,578 tracks (37.08%), equal to
                              trial r24g; 2,165, 1,108, 364, 173 and 96 diodes
   detailed route      13:36  0 violations
   ECO round 1         14:22  149 cells, 12,602 nets; one session stopped on
                              DRT-1231 and was run again
   ECO round 2         14:49  30 cells (nine driver buffers), 3,911 nets; one
                              stop on DRT-1231
   ECO round 3         15:13  2 cells, 22 nets; two stops on DRT-1231
   ECO round 4         15:21  9 cells, 88 nets
   finish and checks   15:43  sign-off and own checks (below)
   ==================  =====  ==================================================

The whole run took 186 minutes at ten threads (run r25: 165 minutes at
fourteen).

3 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 10`` inside ``make signoff``:
**SIGNOFF FAIL**, 27 passed; failed electrical and record; goals open on
the die area (its pending row); lock passed.

* Electrical: one pin, ``u_bank[4].u_bank/u_sram/din0[31]``, at 1.843 ns
  against 1.5 ns at ss_100C_1v60 in both modes. Its net comes from
  ``place5397`` (buf_8, at 744, 1265 um) through ``wire7201``, a buf_16
  that the first ECO round's repair on the placement estimate placed at
  (497, 1871) um, 600 um north of its source while the pin lies about
  300 um south of it. Rounds 3 and 4 found that buffer at its largest
  size and buffered it in place twice (the rule of commit 0b7830e), and
  the antenna repairs hung 88 diodes on the last net.
* Record: the run was not ``--record``.

.. table:: Table 2. Worst slack of run r27 (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  +0.206   +0.210
   func   tt_025C_1v80  +1.705   +0.113
   func   ff_n40C_1v95  +2.138   +0.051
   shift  ss_100C_1v60  +3.868   +0.210
   shift  tt_025C_1v80  +7.014   +0.113
   shift  ff_n40C_1v95  +8.227   +0.051
   =====  ============  =======  ======

Clocks: port skew 0.182 ns (clk_core at ss_100C_1v60, against 0.5 ns),
clock-pin slew 133.62 ps at tt_025C_1v80. IR drop 0.848% on VDD and
0.855% on VSS (15.4 mV), power 114.4 mW. Every other check passes.

4 Own checks
============

Scan flush, four-state reset, floorplan and ECO provision pass. The clock
report fails on one figure:

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.946   3.184   3.500   0.554
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.014   3.340   3.452
   FAIL clk_core insertion ss_100C_1v60: max 3.500 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.554 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 1.955 ns over every sink, limit 3.500 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.276 ns over every sink, limit 3.500 ns

The latest register, ``u_arbiter/sweep_count[3]``, is on leaf 117 of the
free register tree (25 sinks, a clkbuf_16 at 1064, 1194 um), four
clkbuf_16 below the tap, not behind a cell of the ECO stage; it arrives
at 3.500 ns, over the limit by less than the report's last digit. In run
r25 the same tree without relays gave 3.425 ns. The relays load another
level-2 net (clknet_2_1_0); the cause of the 75 ps on leaf 117, near the
arbiter's probe-address buffers, was not traced.

The SRAM clock pins, relays included, are within 3.452 ns at ss_100C_1v60
and the relayed east port-1 pins of banks 1 and 3 at 3.014 and 3.054 ns.

5 Decision
==========

The relays do their work on the SRAM pins, and the driver buffers took
the arbiter's address nets (nine of them in round 2) within their limits.
The ECO stage gains a fifth round (commit c97fa1f) that moves such a
chain of buffers onto the way from its source to the pin; run r28 is
that round on this run's fourth-round database.
