.. ===========================================================================
.. r22_copy_repeaters.rst : gate copies with repeaters, SRAM pins fed
.. ===========================================================================

=====================================================================
Run r22: gate copies with repeaters and every SRAM clock pin fed
=====================================================================

1 Purpose
=========

Run r19h's tree met the skew and clock-pin slew limits at the clock tree
stage but missed the insertion limit (3.519 ns at the registers, 3.628 ns
at the SRAM clock pins at ss_100C_1v60), and its global route stopped in
the antenna repair (run r21). This run finds where the late copies lose
their time, tries placements of copy and leaf that follow from it, and
then repeats run r21's global route on the best tree.

Every trial starts from the placed database of run r20's clean clone
(sha1 5742ee1c97237671cb4f, inputs equal to those of the commit below)
with ``make cts EFC_GATE_CLONES=1``, and is judged by ``make clock-report
CLOCK_ARGS=--estimate`` (parasitics estimated from placement) and by the
clock-pin slew at tt_025C_1v80 read with the same estimate.

2 Where the copies lose time
============================

On run r21's clock tree database every copy taps one of the eight tree
nets that arrive early enough (2.08 to 2.20 ns at ss_100C_1v60: the outputs
of the register tree's four second-level buffers and of the macro tree's
two first-level buffers), and sits at that net's driver. The next level
arrives at about 2.8 ns, too late for a copy and its leaf. The time from a
copy's clock pin to its registers grows with the distance from the copy
to its leaf, since the sdlclkp_4 drives that wire itself:

.. code-block:: text

   copy to leaf    clock pin to registers (ss_100C_1v60)
   193 um          0.972 ns
   270 um          1.034 ns
   about 400 um    about 1.2 ns (median of 104 copies 1.205 ns)
   590 um          1.492 ns

The latest registers (3.6 to 3.7 ns in the same reading) are those of
copies 480 to 600 um from their leaves.

3 Trials
========

.. table:: Table 1. Clock tree trials, ss_100C_1v60, placement estimates

   =====  ==============================================  ================  ===========  =======  =========
   Trial  Change against r19h                             Registers         SRAM pins    Skew     Slew, tt
                                                          max (ns)          max (ns)     (ns)     (ns)
   =====  ==============================================  ================  ===========  =======  =========
   a      leaf moved to within 250 um of its registers    branch mean       n/a          n/a      n/a
          towards the copy                                up to 3.643
   b      copy and leaf together within 250 um of the     branch mean       n/a          n/a      n/a
          registers, tap wire runs to them                up to 3.728
   c      six balancing rounds, SRAM feeds measured       branch means n/a               n/a      n/a
                                                          2.607 to 3.636
   d      a clkbuf_16 beside each copy whose leaf lies    3.393             3.530        0.463    0.167
          over 250 um away; late SRAM pins fed by a
          clkbuf_16 within 250 um of the pin
   e      d, and every SRAM pin fed, from inner tree      3.445             3.463        0.514    0.133
          nets only, within 1,000 um
   =====  ==============================================  ================  ===========  =======  =========

Trials a to c were judged by the branch means that the clock tree stage
prints (``Gated branches``), against 3.114 to 3.601 ns for r19h; none was
better, so they had no clock report. In trial a the copies piled onto two
tap nets, which then arrived at 2.41 ns against 2.20; in trial b the tap
nets carried the wire to every copy. Trial d's slew miss was one register
leaf (``clkbuf_leaf_160_clk_core_tap_regs``) that an SRAM feed had joined
with 360 um of wire, so trial e feeds SRAM pins from inner nets only.

Trial e passes every limit of the own clock report at the estimate:

.. code-block:: text

   clk_core  ss_100C_1v60  registers   6328   2.931   3.172   3.445   0.514
   clk_core  ss_100C_1v60  SRAM clk0/clk1  18  3.310   3.399   3.463
   clk_core  tt_025C_1v80: insertion 2.031 ns, skew 0.337 ns
   clk_core  ff_n40C_1v95: insertion 1.404 ns, skew 0.240 ns
   clock-pin slew at tt_025C_1v80: worst 0.133 ns, none over 0.15 ns

It has 110 copy repeaters, 16 SRAM feeds (two pins had no inner net in
reach and stay on the macro tree) and 29 idle tree buffers removed; the
timing repair after the tree found no setup miss and inserted 47 hold
buffers. Its margins are 37 ps on insertion delay and 86 ps on skew at
ss_100C_1v60 before routing.

4 Global route
==============

Trial e's database was taken through the committed global route stage
(``flow/grt.tcl``). The first try (two threads) ended as run r21 did:
the first route disabled the non-default rule of ``clknet_0_clk_core_tap``,
the macro tree's root net, to relieve congestion (GRT-0273), and after the
antenna repair had inserted 2,304 diodes its incremental route stopped on
the stock overflow check (GRT-0232), with the same gcell on that net at a
usage of 200 against a capacity of 9; the other gcells listed were over by
one or two tracks.

The second try (three threads) took the non-default rules off every clock
net once the first route was done (seven nets), as ``flow/grt.tcl`` now does
with cloned gates. The first route again disabled the root net's rule
(GRT-0273) and ended without overflow; the repairs after it (96 buffers
and 30 resized cells for 40 slew and 78 capacitance misses, three cells
resized for five setup endpoints) and the five antenna rounds routed
without overflow (746, 178, 82, 45 and 19 violations before the rounds,
2,289, 1,010, 470, 201 and 110 diodes;). The
stage ended with no overflow on met1 to met4 (41.5%, 44.0%, 29.6% and
30.9% used) and 19 nets over the antenna ratio for the detailed route's
repair.

A trial with the non-default rules taken off all seven clock nets before
the first route (on run r21's database) ended that first route with 104
tracks of overflow (GRT-0116), so the rules stay for the first route.

5 Not done
==========

The trials stop at the global route. The tree is routed, extracted and
judged by ``make signoff`` from a clean clone in run r23b.
