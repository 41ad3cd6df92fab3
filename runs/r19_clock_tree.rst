.. ===========================================================================
.. r19_clock_tree.rst : clock tree trials on cloned gates
.. ===========================================================================

=========================================
Run r19: clock tree trials on cloned gates
=========================================

1 Purpose
=========

The cloned gates of run r18b met the 0.6 ns skew limit at the clock tree
stage but left clk_core's insertion delay at 3.741 ns at ss_100C_1v60, at
the SRAM clock pins, and 3.617 ns at the registers. These trials look for
the remaining stages. Every trial started from the same placed database,
built on a clean clone of commit 9c7ace9 at eight threads (sha1 of
``3_place.odb`` 5742ee1c97237671cb4f), ran the clock tree stage at four
threads with ``EFC_GATE_CLONES=1``, and was judged by the own clock report
with parasitics estimated from placement (``make clock-report
CLOCK_ARGS=--estimate``). r19a to r19e ran the scripts of commit 22c8234
(r19c with a trunk option since removed), r19f those of commit d443f0f,
r19g and r19i trial edits of them, r19h those of commit c15bc2b, and r19j
a trial edit of those.

2 Causes
========

The path to the latest register of r18b at ss_100C_1v60 passes two trunk
buffers, the register tree's root, one distribution level, a gate's feed
buffer and a gate copy. The trunk's second buffer stands at the tap and
drives only the roots of the tree builder's two trees. It regenerates the
0.64 ns edge at the end of the 2,165 um trunk and costs 0.62 ns:

.. code-block:: text

   clk_core_trunk_buf_0/X   clkbuf_16  0.702 ns  fanout  1  slew 0.639  at   25   15
   clk_core_trunk_buf_1/X   clkbuf_16  1.318 ns  fanout  2  slew 0.129  at 1025  945
   clkbuf_0_clk_core_tap_regs/X        1.775 ns  fanout  4  slew 0.295  at 1021 1138

The SRAM clock pins hang on the tree builder's macro tree, which is built
for the 104 gate copies and the 18 SRAM pins. Once the balancing has moved
the copies to feed buffers on the register tree, that tree is sparse and
four levels deep, and its leaves reach SRAM pins up to 800 um away.

3 Trials
========

Table 1 gives clk_core's figures of each trial. r18b is the trial of run
r18 from an equal placement (run r17's).

.. table:: Table 1. clk_core at the clock tree stage, placement estimate (ns)

   ==================================  =======  =======  =======  =======  =======
   Figure                              r18b     r19a     r19b     r19d     r19e
   ==================================  =======  =======  =======  =======  =======
   insertion, SRAM clock pins, ss      3.741    3.366    3.094    3.467    3.245
   insertion, registers, ss            3.617    3.320    3.829    3.320    3.725
   mean, registers, ss                 n/a      3.162    3.390    3.161    3.220
   skew, ss_100C_1v60                  0.425    0.416    0.699    0.416    0.875
   skew, tt_025C_1v80                  0.250    0.247    0.391    0.247    0.468
   skew, ff_n40C_1v95                  0.169    0.167    0.257    0.167    0.281
   insertion, every sink, tt           n/a      1.986    2.223    2.051    2.112
   insertion, every sink, ff           n/a      1.389    1.530    1.439    1.416
   clock-pin slew, worst, tt           n/a      0.247    n/a      n/a      n/a
   ==================================  =======  =======  =======  =======  =======

The trials were:

* r19a, taken into run r20: the trunk's tap buffer is removed after the
  tree is built (``flow/cts.tcl``), so the trunk's wire ends at the two
  roots, and each SRAM clock pin later than the free registers' mean by
  more than 0.15 ns gets a clkbuf_8 of its own from the tree net within
  600 um whose arrival comes nearest that mean (2 pins). 28 hold buffers
  were inserted after the tree.
* r19b: each gate copy was shown to the tree builder as a stand-in
  register at its place and then joined the input net of the leaf buffer
  that clustered it, without feed buffers. The builder's last level then
  drove up to 43 leaves and copies with a 0.85 ns edge, and a copy behind
  it took 0.80 ns, so the gated registers arrived last.
* r19c: the trunk was built with its pin buffer only, for the tree builder
  to start from the trunk's wire. After the tree step that buffer stood at
  the tap point and the port drove the 2,165 um wire, so the stage's mean
  arrival of clk_core registers was 4.334 ns (``flow/cts.tcl``'s figure).
  The builder's ``-sink_clustering_levels 2`` gave the same figures and
  ``-num_static_layers 6`` gave 4.412 ns. The clock report was not run on
  these trees, and the trunk option was dropped.
* r19d: r19a without the SRAM pin feeds. The SRAM pins were the latest
  sinks at 3.467 ns.
* r19e: r19d with macro tree clusters of 8 sinks within 300 um
  (``EFC_MACRO_CLUSTER="8 300"``). As in run r18c, the SRAM pins became
  earlier and the gated registers later.

With r19a the scan flush passed on all ten chains of the clock tree
database (2 minutes), and the ECO provision check passed on all eight
lanes, whose clock leaves are now gate copies with 19 or 20 sinks.

The trials above judged insertion and skew only. Routed in run r20, r19a's
copies broke the clock-pin slew limit: an sdlclkp_4 driving 20 registers
gives a 0.19 to 0.25 ns edge at tt_025C_1v80 against 150 ps. Read with
placement estimates on r19a's database, 1,928 register clock pins, all
behind gate copies, are over 150 ps at tt_025C_1v80. Two further trials
from the same placement answer the slew, and Table 2 gives their figures:

* r19f: copies of at most 8 registers (``EFC_GATE_FANOUT=8``), 208 copies.
  The balancing gave 248 feed buffers and 789 moves, and left the gated
  branches spread from 2.85 ns at ss_100C_1v60.
* r19g: copies of 20 registers, each driving one clkbuf_16 that drives its
  registers, placed with it (a trial edit of ``flow/clock_gates.tcl``, not
  kept). The gated branches need taps about 1.3 ns before the free
  registers' mean, which only the two trees' first levels give. The
  gated registers are the latest (3.510 ns), and the level-1 net of the
  macro tree carries 40 loads with a 0.54 ns edge.
* r19h, taken into run r21 (commit c15bc2b): r19g without feed buffers. A
  copy now drives only its leaf buffer's input, so the balancing moves the
  copy itself to the driver of the tap net it chooses, counting its reach
  from its leaf, and the copy drives the wire to its leaf. The SRAM feeds
  are r19a's. Its database has sha1 5e67740925dcfb2f0233, and a second run
  of the stage gave the same figures.
* r19i: r19h with every SRAM clock pin that is late or more than 300 um
  from its leaf fed by two clkbuf_16 of its own, one at a tree net's driver
  within 1,200 um and one at the pin (a trial edit, not kept). The 18 feed
  pairs loaded the tree nets they joined, so the registers became later.

.. table:: Table 2. Trials for the clock-pin slew, placement estimate (ns)

   ==================================  =======  =======  =======  =======
   Figure                              r19f     r19g     r19h     r19i
   ==================================  =======  =======  =======  =======
   insertion, SRAM clock pins, ss      3.338    3.644    3.628    3.679
   insertion, registers, ss            3.867    3.510    3.519    3.586
   skew, ss_100C_1v60                  1.132    0.639    0.532    0.595
   skew, tt_025C_1v80                  0.679    0.331    0.299    0.313
   skew, ff_n40C_1v95                  0.471    0.215    0.204    0.212
   clock-pin slew, worst, tt           0.133    0.133    0.133    n/a
   hold buffers after the tree         167      58       44       69
   ==================================  =======  =======  =======  =======

r19h meets the skew and slew limits and misses the insertion limit by
0.019 ns at the registers and 0.128 ns at the SRAM clock pins, at the
estimate. Its global route stopped on overflow in the antenna repair (run
r21). A trial edit that allowed at most six copies on a tap net, each
placed 40 um from the driver towards its leaf (r19j), gave a skew of
1.469 ns and an insertion delay of 3.962 ns at ss_100C_1v60, since the
copies left over kept their places on the macro tree.

4 Not done
==========

The figures are placement estimates. r19a was routed in run r20. The
trees were judged by the own clock report and, from r19a on, by a reading
of clock-pin slew with placement estimates that is not part of the
repository's checks. No trial meets the insertion, skew and clock-pin slew
limits together at the estimate, so the run of record keeps the base
tree.
