.. ===========================================================================
.. r24_clock_feeds.rst : early-branch feeds and SRAM feeds, clock tree trials
.. ===========================================================================

===========================================================
Run r24: early-branch feeds and SRAM feeds (clock trials)
===========================================================

1 Purpose
=========

Run r23b's routed tree (commit 942bf09), extracted, met the insertion
limit (3.469 ns at ss_100C_1v60) and missed the skew limit by 33 ps
(0.633 ns). This run finds the causes at both ends of the skew and
tries fixes at the clock tree stage, each from the same placement: the
clean-clone placement of runs r20 to r23 (``3_place.odb`` sha1
5742ee1c9723), copied into a variant of its own and taken through
``make cts VARIANT=...``. Figures are the own clock report with placement
estimates (``make clock-report CLOCK_ARGS=--estimate``) unless a line
says otherwise; per-leaf figures are from a per-leaf arrival listing
(OpenROAD session on the database, slow corner only, the mean of the
early and late arrival at each register clock pin).

2 Causes read from run r23b
===========================

Per-leaf arrival on r23b's routed database with its extracted
ss_100C_1v60 parasitics, against the same listing on its clock tree
database with placement estimates:

.. table:: Table 1. Earliest and latest leaves of run r23b (ns, ss_100C_1v60)

   ==========================  =========================  =========  ========
   Leaf (earliest pin)         Driven by                  Estimated  Routed
   ==========================  =========================  =========  ========
   clk_gate_leaf_20            copy clk_gate_clone_18     2.938      2.836
   clk_gate_leaf_19            copy clk_gate_clone_19     2.962      2.852
   clk_gate_leaf_16            copy clk_gate_clone_22     3.007      2.895
   clk_gate_leaf_37            repeater clk_gate_rep_51   3.006      2.906
   clkbuf_leaf_65 (4_9 net)    clkbuf_4_9__f              3.438      3.465
   clkbuf_leaf_117 (4_9 net)   clkbuf_4_9__f              3.443      3.464
   ==========================  =========================  =========  ========

* Early end: lane 2's copies 17, 18, 19 and 22 stand at the driver of
  clknet_1_0_0_clk_core_tap (2.121 ns at the driver) and drive their
  leaves about 200 um away. The next tree nets within reach arrive at
  2.66 to 2.78 ns, so no tap brought them within the balancing's
  0.10 ns: they stayed 0.2 to 0.25 ns early, and routed they came about
  0.1 ns earlier than estimated.
* Late end: clkbuf_4_9__f (17 loads) took 0.87 ns from input to output
  against about 0.6 ns for the other level-4 buffers. Its net carried four
  SRAM feeds 297 to 608 um from its driver (and clkbuf_4_10__f's three,
  423 to 701 um); the feeds stood at most 250 um from their pins, so the
  rest of the wire hung on the level-4 net.
* Also found: the east port-1 clock pins of banks 1 and 3 (1979, 481 and
  523 um) had no feed. They stayed on the macro tree's leaf
  clkbuf_leaf_19_clk_core_tap, 784 and 742 um away, with a slew of
  0.258 ns at tt_025C_1v80 on the routed database, extracted, against the
  specification's 150 ps. The nearest inner tree net, clknet_4_5, is
  1,061 um away, beyond the 1,000 um reach, and the nets near them carry
  the tree builder's dummy loads (clkload*), which the feed step read as
  sinks. Sign-off's clocks check had not been run on r23b.

3 Trials
========

.. table:: Table 2. Clock tree trials from one placement (ss_100C_1v60, estimated)

   =====  ===================================================  =============  =========  =========  =====================
   Trial  Change (on commit 3dcefae's cts.tcl)                 Registers      SRAM pins  Skew       Worst SRAM pin slew
                                                               min / max      max        (regs)     at tt
   =====  ===================================================  =============  =========  =========  =====================
   r22e   none (r23b's tree)                                   2.931 / 3.445  3.463      0.514      0.258 routed (2 pins
                                                                                                    unfed)
   r24a   early copies fed through one clkbuf_8 (commit        2.990 / 3.443  3.456      0.453      0.253 (2 pins unfed)
          8a0544f)
   r24b   as r24a, SRAM feeds at the tap net's driver          2.989 / 3.392  3.388      0.403      0.307 (feeds drive up
                                                                                                    to 983 um)
   r24c   as r24a, feeds 400 um from the pin, reach 1,150 um,  3.009 / 3.416  n/a        0.407 (1)  0.138 (all 18 fed)
          dummy loads no sinks                                 (1)
   r24d   as r24c with 300 um (commit d5549c9)                 3.009 / 3.438  3.399      0.428      0.114 (all 18 fed)
   r24e   as r24c with 250 um                                  3.009 / 3.548  3.513      0.538      0.105 (all 18 fed)
   r24g   as r24a, relays for pins out of reach                2.989 / 3.442  3.456      0.453      0.101 (all 18 fed)
   =====  ===================================================  =============  =========  =========  =====================

(1) From the per-leaf listing; the other figures are the own clock
report's (r22e's from run r22's record). The SRAM slews are those of the
per-pin listing at tt_025C_1v80 with placement estimates, r22e's on run
r23b's routed database, extracted.

* r24a, first form: the feed offered as a choice inside the balancing
  rounds. Every copy outside the 0.10 ns window took a feed in the first
  round (109 feeds, 331 moves), and the branch means spread to 3.017 to
  3.539 ns; the session then stopped on a Tcl error. Dropped.
* r24a, second form (committed): after the rounds, a copy more than
  0.10 ns early keeps its tap net and gets a clkbuf_8 at the net's driver
  where that brings it nearer the mean; the feed's delay is then
  measured and a feed that made it worse is taken out. With the feed's
  delay first taken as 0.30 ns two branches qualified; the measured
  delay was 0.224 ns, and with 0.22 ns 13 branches were fed (lane 2's
  copies 17, 18, 19 and 22 from 3.08 to 3.10 ns to 3.31 to 3.34 ns branch
  means, free registers 3.239 ns). The own clock report gave registers
  2.990 to 3.443 ns (skew 0.453 ns): the early end is now free leaves
  below clkbuf_4_8__f and clkbuf_4_11__f, not copies.
* r24b: with each SRAM feed at its tap net's driver, no feed wire hangs on
  a tree net and the latest registers came 0.05 ns earlier, but the feeds
  drove up to 983 um to their pins, 0.166 to 0.307 ns at tt_025C_1v80.
  Rejected on the clock-pin slew.
* r24c: all 18 pins fed once the dummy loads were no longer read as
  sinks (with the reach alone, 1,150 um, the two east pins stayed
  unfed). Pin slews 0.117 to 0.138 ns at tt estimated, 12 ps under the
  limit, and r23b's routed feeds came up to 0.024 ns over their
  estimates, so 400 um was judged too near the limit.
* r24d (commit d5549c9): 300 um gives 0.100 to 0.114 ns at tt
  estimated; registers 3.009 to 3.438 ns, skew 0.428 ns, SRAM pins 3.215
  to 3.399 ns, clk_axi 3.048 to 3.075 ns (3 match buffers); skew 0.272 ns
  at tt and 0.194 ns at ff. The latest registers are the leaves below
  clkbuf_4_4__f and clkbuf_4_6__f (3.42 to 3.44 ns), which now carry the
  feeds of the east pins. Clock tree database sha1 73638d1bb7ce. Run
  r25's first start (``make signoff`` on a clean clone of d5549c9) built
  the same database and stopped in the global route stage: after 30
  congestion iterations 108 tracks of overflow were left (28 on met3, 80
  on met4; the congestion report names one gcell at (290, 476) um, two
  bank_rdata nets, west of banks 0 and 2 where their port-1 feeds stand).
* r24e: as r24c with the feeds at 250 um (reach 1,150 um, dummy loads no
  sinks). Its global route trial (``flow/grt.tcl``, seven threads) ended
  the first route with 0 overflow (319,521 tracks, 36.96%) and the
  antenna repair's routes without a stop. But the east feeds, 250 um from
  their pins and 811 um from their level-4 net, slowed that net's leaves:
  registers 3.009 to 3.548 ns (skew 0.538 ns) and SRAM pins up to
  3.513 ns, over the insertion limit at the estimate. Rejected.
* r24a's global route trial (seven threads): 0 overflow at the first
  route (319,322 tracks, 36.94%), diodes 2,283, 960, 368, 158 and 69.
* r24g (after run r25 had started): r24a's tree, and a pin that finds no
  tree net within reach gets a relay, a clkbuf_16 beside the driver of a
  tree net within 1,400 um that drives the long wire to the pin's feed,
  250 um from the pin. The east port-1 pins of banks 1 and 3 were relayed
  from clknet_2_1_0_clk_core_tap_regs (2.135 ns): 0.087 and 0.082 ns at
  tt_025C_1v80 and 3.044 ns at ss_100C_1v60, estimated. The registers are
  r24a's (2.989 to 3.442 ns, skew 0.453 ns), SRAM pins 3.044 to
  3.456 ns. Its global route trial (one thread) ended the first route
  with 0 overflow (320,578 tracks, 37.08%) and the antenna repair's
  routes without a stop (diodes 2,165, 1,108, 364, 173 and 96).

4 Decision
==========

Commit 062ad65 keeps r24a's tree (the early-branch feeds, SRAM feeds at
most 250 um from the pin and reach 1,000 um as in run r23b) and warns of
every SRAM clock pin left without a feed. Its clock tree database equals
r24a's (sha1 aee4bba8a312, trial r24f from the same placement at twelve
threads). So the east port-1 pins of banks 1 and 3 stay on the macro
tree's leaf, with about 0.26 ns of slew at tt_025C_1v80 against the
specification's 150 ps, and sign-off's clocks check is expected to fail on
them. A feed for them that neither hangs 800 um of wire on a level-4 net
nor stands far from the pin (for example a relay buffer beside the tap
net's driver driving the wire to a feed near the pins) has not been
tried. Run r25 is ``make signoff`` from a clean clone of 062ad65.
