.. ===========================================================================
.. r23_clean_signoff.rst : make signoff from clean clones
.. ===========================================================================

=========================================
Run r23: make signoff from clean clones
=========================================

1 Purpose
=========

``make signoff`` had not run to its end from a clean checkout (run r17
was stopped in the ECO stage). Run r23a starts it on a clean clone of
commit 4e42e41, with the tree of the run of record (runs r07 to r15);
run r23b on a clean clone of commit 942bf09, which builds the tree of
trial r22e (cloned gates with repeaters, every SRAM clock pin fed) by
default. Each clone has an empty build folder; the kit's SRAM views are
made afresh.

2 Run r23a: the tree of the run of record (4e42e41)
===================================================

``make signoff NUM_CORES=13``, started at 00:45. It was stopped in the ECO
stage's first round, 71 minutes after its start, so that run r23b could
have the machine once trial r22e had routed globally without overflow.
Every stage it finished gave the figures of run r17 (commit 40c673d, eight
threads), listed in Table 1, so the stages do not depend on the thread
count.

.. table:: Table 1. Stages of run r23a against run r17

   ==================  ========  ===============================================  =============
   Stage               Time (s)  Figure of run r23a                               Run r17
   ==================  ========  ===============================================  =============
   global placement    398       database sha1 282d30a4f2be                       equal
   detailed placement  181       database sha1 5742ee1c9723                       equal
   clock tree          167       database sha1 0d352994739f                       n/a
   global route        n/a       0 overflow; 864,673 / 310,643 tracks (35.93%);   equal
                                 2,516, 1,041, 493, 277 and 173 diodes
   detailed route      2,367     violations per pass 35,540, 20,994, 20,267,      equal
                                 5,278, 1,166, 348, 251, 197, 120, 106, 32, 4,
                                 4 and 0; antenna rounds 2,465 to 0 and 721 to 0
   ECO round 1         stopped   the round's first lines, below                   equal
   ==================  ========  ===============================================  =============

.. code-block:: text

   ECO round 1, before: setup -0.205 ns, hold 0.039 ns, slew 703, capacitance 27, fanout 0, antenna nets 4
   ECO round 1, repaired: setup 0.074 ns, hold 0.056 ns, slew 23, capacitance 5, fanout 0, antenna nets not counted
   ECO round 1: 185 cells new, resized or moved, 3358 cells on their nets, 13455 nets to route again

Times are the stage logs' elapsed times at 13 threads; the global route
stage runs the project's own script, whose log gives no total.

3 Run r23b: cloned gates (942bf09)
==================================

``make signoff NUM_CORES=14``, started at 01:58 on a clean clone of commit
942bf09 with an empty build folder.

3.1 Stages to the routed database
---------------------------------

.. table:: Table 2. Stages of run r23b

   ==================  ========  ===============================================
   Stage               Time (s)  Figure
   ==================  ========  ===============================================
   global placement    363       database sha1 282d30a4f2be, equal to run r23a's
   detailed placement  182       database sha1 5742ee1c9723, equal to run r23a's
   clock tree          175       database sha1 e253c2c0a6f1, equal to trial
                                 r22e's (110 copy repeaters, 16 SRAM feeds)
   global route        n/a       GRT-0273 on the macro tree's root net, then the
                                 rules taken off 7 clock nets; 0 overflow,
                                 864,509 / 319,745 tracks (36.99%); 2,289,
                                 1,010, 470, 201 and 110 diodes
   detailed route      2,462     0 violations after 31 passes (36,059 in the
                                 first); antenna rounds 3,477 to 0 and 1,211
                                 to 0, with 444 and 149 diodes
   ==================  ========  ===============================================

The routed database was written at 02:59, 61 minutes after the start.

3.2 Clock tree, routed and extracted
------------------------------------

The own clock report on the routed database (``make clock-report
ODB=.../5_3_routed.odb``, each corner extracted with the kit's rules for
it), before the ECO stage:

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.836   3.180   3.469   0.633
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.277   3.363   3.444
   PASS clk_core insertion ss_100C_1v60: max 3.469 ns over every sink, limit 3.500 ns
   FAIL clk_core skew ss_100C_1v60: 0.633 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 1.942 ns; skew 0.379 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.268 ns; skew 0.249 ns
   PASS clk_axi match ss_100C_1v60: mean 2.825 ns against clk_core 3.180 ns, -0.355 ns

The insertion delay meets its limit at every sink for the first time
(4.076 ns in run r15). The skew misses by 33 ps. Read with the same
extraction (a scratch script, latency midway between early and late as
the report takes it), 40 registers arrive before 2.87 ns, all behind two
gate copies of lane 2 (``clk_gate_clone_18`` and ``clk_gate_clone_19``,
whose leaves stand at (746, 628) and (769, 636) um, 2.836 and 2.852 ns),
and 168 after 3.45 ns, all on the register leaves below one buffer near the
tap (``clkbuf_4_9__f_clk_core_tap_regs``). At the estimate these copies
were within the balancing's 0.10 ns of the free registers' mean.

The picture ``img/r23b_routed.png`` is the routed database drawn by
``make picture-as-is EFC_PICTURE_STAGE=5_3_routed`` and reduced to 800
pixels wide with ImageMagick.

3.3 ECO stage
-------------

The ECO stage's first try stopped at 03:02 in round 1's legalisation on
the padding check (DPL-0033): the tie cell ``u_probe/u_sram_169`` abutted
the antenna diode ``ANTENNA_4258`` that the detailed route had placed,
against the tie cell's padding, and the stage locks every unchanged cell.
Commit 87a0dd0 took the padding off the new and resized cells after a
failed check, which did not reach that cell, and the second try stopped
the same way at 03:36. Commit e448446 leaves tie cells unlocked, so that
legalisation may move them; ``make signoff`` was started again on the
same clone at 03:44 after ``git pull``, and rebuilt only the ECO and
finish stages, since the stamps of the stages before were unchanged.

The third try's first round routed 13,309 nets again after its repairs
(185 cells new, resized or moved; setup +0.248 ns and hold +0.051 ns on the
placement estimate of the new wires), among them ten clkbuf_2 on register
clock pins whose slew at ss_100C_1v60 was 0.200 to 0.209 ns, the stage's
limit being 0.200 ns. The own clock report on that round's database
(``5_4_eco_1.odb``, extracted):

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.837   3.168   3.576   0.739
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.274   3.354   3.440
   FAIL clk_core insertion ss_100C_1v60: max 3.576 ns over every sink, limit 3.500 ns
   FAIL clk_core skew ss_100C_1v60: 0.739 ns max minus min over registers, limit 0.600 ns
   clk_core  latest register     3.576 ns  u_arbiter/resp_data[10]$_SDFF_PN0_/CLK

The latest register is one that the round buffered for slew. Read at
tt_025C_1v80 on the routed database with its extraction (a scratch
script), the pins so buffered had 0.129 to 0.131 ns, and no register clock
pin was over 0.133 ns, against the limit of 150 ps: the stage's 0.200 ns at
ss_100C_1v60 stands for 0.126 ns at tt here (ratio 1.58). Commit 3dcefae
raises it to 0.225 ns (0.142 ns at tt), and the ECO stage was started again
at 04:48 on the same clone (fourth try). Its first round buffered no
clock pin for slew (174 cells new, resized or moved; 13,144 nets routed
again).

The fourth try's first round ended at 05:30 (42 minutes). The own clock
report on its database (``5_4_eco_1.odb``, extracted):

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.828   3.160   3.456   0.627
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.270   3.357   3.445
   PASS clk_core insertion ss_100C_1v60: max 3.456 ns over every sink, limit 3.500 ns
   FAIL clk_core skew ss_100C_1v60: 0.627 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 1.932 ns; skew 0.375 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.263 ns; skew 0.246 ns
   PASS clk_axi match ss_100C_1v60: mean 2.810 ns against clk_core 3.160 ns, -0.350 ns
   clk_core  earliest register   2.828 ns  u_lane[2].u_lane/write_data[22]$_SDFF_PN0_/CLK

The insertion delay stays within its limit through the ECO round, and the
skew misses by 27 ps, set by the same lane-2 copies.

4 Not done
==========

When this record was written, run r23b was in its ECO stage's second round, so
it gives no final database, sign-off verdict or whole time. It is not a
run from an empty build folder either, since its ECO stage was started
four times on the same clone after fixes (its earlier stages ran once).
The skew miss wants the two early copies of lane 2 on a later tap net,
for example by a step of the ECO stage on the routed database; that step
is not written. The run of record stays run r15.
