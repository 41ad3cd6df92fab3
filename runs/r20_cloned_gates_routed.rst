.. ===========================================================================
.. r20_cloned_gates_routed.rst : cloned-gate clock tree routed from a clean clone
.. ===========================================================================

=====================================================================
Run r20: cloned-gate clock tree routed from a clean clone (22c8234)
=====================================================================

1 Purpose
=========

Run r19a met the clk_core insertion and skew limits at the clock tree stage
with placement estimates. This run takes that tree through the flow with
``make signoff EFC_GATE_CLONES=1 NUM_CORES=12`` on a clean clone with an
empty build folder, to judge it on the routed database with extracted
parasitics. Synthesis to detailed placement were built on the clone at
commit 9c7ace9 with eight threads. The clone was then brought to commit
22c8234, whose placement inputs are the same, and ``make signoff`` went on
from the clock tree stage at twelve threads.

2 Stages
========

Table 1 lists the time of each stage.

.. table:: Table 1. Stage times

   ==============================  ========  ==========================================
   Stage                           Time      Result
   ==============================  ========  ==========================================
   synthesis to detailed place     11 min    sha1 of 3_place.odb 5742ee1c97237671cb4f
   clock tree                      2.6 min   as run r19a, 28 hold buffers
   global route and repair         7.6 min   no overflow on met1 to met4 (36.4% used)
   detailed route and fill         54 min    0 violations after pass 29 (35,080 first)
   ECO round 1, repair             7 min     see section 4
   ECO round 1, route              stopped   DRT-1231 once, second session stopped
   ==============================  ========  ==========================================

The detailed route took 2,383 s at twelve threads, against 6,688 s at eight
threads for the base tree in run r17.

3 Clock tree on the routed database
===================================

The own clock report on ``5_3_routed.odb``, each corner extracted with the
kit's rules for it (``make clock-report``, 2 minutes):

.. code-block:: text

   clk_core  ss_100C_1v60  registers         6328   2.680   3.052   3.274   0.595
   clk_core  ss_100C_1v60  SRAM clk0/clk1      18   2.813   3.126   3.975       -
   clk_core  tt_025C_1v80  registers         6328   1.476   1.712   1.803   0.327
   clk_core  ff_n40C_1v95  registers         6328   0.974   1.131   1.175   0.201
   FAIL clk_core insertion ss_100C_1v60: max 3.975 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.595 ns max minus min over registers, limit 0.600 ns

At every register the insertion delay is within the limit (3.274 ns at
ss_100C_1v60) and the skew passes at every corner, at ss with 5 ps to
spare, against 0.416 ns at the estimate. The earliest registers are those
of lane 0's gate copies, fed from the macro tree's root, and the latest are
counter gates of the register file, both through feed buffers. Two SRAM
clock pins (bank 2 and bank 4, clk0) arrive at 3.975 ns. They hang on one
leaf of the builder's sparse macro tree, 775 um and 1,228 um from its
buffer, whose net carries 37 antenna diodes besides the two pins. The
estimate had them within the limit, so the SRAM feed of run r19a did not
take them.

4 Clock-pin slew
================

The ECO stage's first round found 3,872 register clock pins over its 0.2 ns
limit at ss_100C_1v60 (the stand-in for 150 ps at tt_025C_1v80) and gave
each a buffer of its own. A gate copy is an sdlclkp_4 driving 19 or 20
registers, about 56 fF with their wire, which gives a 0.27 to 0.33 ns edge
at ss_100C_1v60. Read with placement estimates on the clock tree database
at tt_025C_1v80, 1,928 register clock pins, all behind gate copies, are over
150 ps (worst 0.247 ns). Runs r18 and r19 judged insertion and skew only,
so this was not seen at the clock tree stage. A buffer behind each such pin
adds a stage to the gated registers, so the round was stopped in its route
and no later figure of this tree was taken.

Other figures of the round before its repair, on the routed database:
setup -0.122 ns, hold -0.269 ns, 592 slew and 30 capacitance pins over at
the ECO's margins and 12 antenna nets. After its repair: setup +0.214 ns
and hold +0.051 ns with placement estimates for the new nets.

5 Result
========

The cloned-gate tree as committed at 22c8234 is not usable. Copies of 20
registers break the clock-pin slew limit. With copies of at most 8
registers (``EFC_GATE_FANOUT=8``, same placement, clock tree stage) the
worst clock-pin slew at tt_025C_1v80 is 0.133 ns, but the balancing then
uses 248 feed buffers and the tree misses both limits at the estimate:
insertion 3.867 ns and skew 1.132 ns at ss_100C_1v60 (0.679 ns at tt).
The run of record stays run r15.

The picture ``img/r20_routed.png`` is the routed database
(``5_3_routed.odb``) drawn by ``make picture-as-is
EFC_PICTURE_STAGE=5_3_routed`` and reduced to 800 pixels wide with
ImageMagick.

6 Not done
==========

No sign-off run, scan flush, equivalence or ECO provision check was made
on this run's routed database, and its ECO stage was stopped in round 1.
