.. ===========================================================================
.. r29_clean_signoff.rst : make signoff from a clean clone of commit 7480770
.. ===========================================================================

==========================================================
Run r29: ``make signoff`` from a clean clone of 7480770
==========================================================

1 Purpose
=========

Run r28, the base of record before this run, was run r27's database
(``make signoff`` of commit 0b7830e) with the ECO stage's fifth round of
commit c97fa1f run on it by hand. This run makes the same base with one
command: ``make signoff NUM_CORES=10`` on a clean clone of commit 7480770
(the flow of c97fa1f; the commits between change records and README
only) standing beside the repository, with an empty build folder. It
started at 18:26 and ended at 22:21 (235 minutes; the machine ran the
second revision's runs r30 beside it on five threads).

2 Stages
========

.. table:: Table 1. Stages of run r29

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   clock tree          18:43
   global route        18:50  no overflow; 364, 173 and 96 diodes in the last
                              three antenna passes, as in run r27
   detailed route      19:38  0 violations
   ECO round 1         20:36  before: setup -0.508 ns, slew 475 pins, as in run
                              r27; one session stopped on DRT-1231 and was run
                              again
   ECO round 2         21:11  before: setup +0.148 ns, as in run r27
   ECO round 3         21:42  before: setup +0.204 ns, as in run r27
   ECO round 4         21:50  before: setup +0.205 ns
   ECO round 5         21:58  before: setup +0.206 ns; the chain to bank 4's
                              din0[31] moved onto its way, 88 diodes off its
                              nets, as in run r28
   finish              22:01  GDS
   sign-off, checks    22:21  below
   ==================  =====  ==================================================

3 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 10`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Goals stay open on the die area alone (its pending row). The record
check passed: every main figure lies within 2% of ``runs/signoff.csv``,
which holds run r28's figures (cell area 479,550 against 479,546 um2,
wire length 2,277,800 um, setup slack +0.20599 against +0.206 ns, hold
slack +0.05114 ns, power 114.39 mW).

.. table:: Table 2. Worst slack of run r29 (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  +0.206   +0.210
   func   tt_025C_1v80  +1.704   +0.113
   func   ff_n40C_1v95  +2.138   +0.051
   shift  ss_100C_1v60  +3.867   +0.210
   shift  tt_025C_1v80  +7.014   +0.113
   shift  ff_n40C_1v95  +8.227   +0.051
   =====  ============  =======  ======

4 Own checks
============

``make signoff`` ended with 5 passed and 1 failed: scan flush, four-state
reset, floorplan and ECO provision pass; the clock report fails on one
figure, clk_core's insertion delay of 3.500 ns at ss_100C_1v60 against
3.5 ns, as in run r28 (skew 0.554 ns at ss, 0.331 ns at tt, 0.209 ns at
ff; insertion 1.955 ns at tt and 1.276 ns at ff; clk_axi 0.364 ns before
clk_core at ss). Its cause is traced in the floorplan document, section
5.4.

5 Outcome
=========

The base of record is now this run: the same figures as run r28, from
one command on a clean checkout.
