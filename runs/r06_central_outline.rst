.. ===========================================================================
.. r06_central_outline.rst : full design on the central outline
.. ===========================================================================

=====================================
Run r06: full design, central outline
=====================================

1 Purpose
=========

The full design is taken through the flow on the central outline that run
r05 chose: the new clock tree below a tap at the centre of the band's
logic, leaves of at most 24 sinks, chains stitched with their port
buffers, and the stock global route. The stages ran as ``make route`` in
the variant ``base`` at seven and eight threads, from an empty build
folder, on commits 2923316 (floorplan to clock tree) and 58799b8 (global
and detailed route). The detailed route reached zero violations, but the
run had not finished its antenna rounds when the work was landed, so it has
no sign-off verdict.

2 Stages
========

The stages are listed in Table 1 with their times and results.

.. table:: Table 1. Stages

   ============================================  ===========  ===============================================
   Stage                                         Time         Result
   ============================================  ===========  ===============================================
   synthesis                                     1:36         49,228 cells, 386,305 um2
   floorplan, scan swap, grid                    1:11         die 2039.18 x 1884.96 um, 35.6% by the plan
   global placement and chain stitch             14:51        10 chains (904 x 7, 685 x 2, 81), port buffers
   resize and detailed placement                 6:51         worst setup slack +0.50 ns, ideal clocks
   clock trunks, tree, gated branches, repair    6:20         80 gate moves, 6 clk_axi buffers, 96 hold
                                                              buffers
   global route and repair                       about 12     46 tracks of overflow, slack +0.006 ns after
                                                              repair at ss, 677 antenna pin violations
   detailed route                                about 96     0 violations after the tenth pass; the
                                                              first antenna round stopped by hand
   ============================================  ===========  ===============================================

The first global route of this outline, without row 1 raised (3.788 mm2),
kept 89 tracks of overflow along the probe table's top edge, where read
channel A met its west edge, and stopped the stock stage (GRT-0116). With
row 1 raised the route kept 46 tracks (met1 2, met2 30, met3 10, met4 4),
at most one a gcell, along the line where row 1 and the probe table end
(y = 483.8 um). The stock stage stops there as well, so global routing runs
in ``flow/grt.tcl`` with the overflow allowed. The lines below are from the
router's final report.

.. code-block:: text

   met1   226714   86088  37.97%   1 / 0 /  2
   met2   238248   99678  41.84%   0 / 1 / 30
   met3   239690   72677  30.32%   1 / 0 / 10
   met4   153731   49622  32.28%   0 / 1 /  4
   Total  858383  308065  35.89%   2 / 2 / 46

The detailed router's violation count after each pass was 24,318, 16,543,
15,855, 4,564, 968, 207, 62, 53, 53 and 0, at about 15 minutes a pass for
the first four. The first full pass (run r04) reached zero in 41 minutes on
the west-band outline. The first antenna round after the route found 489
violations (GRT-0012). Its diodes and the routing after them brought the
router back to 11,631 violations at 30% of its first pass, where the run
was stopped by hand to land the work.

3 Clock tree
============

The tree was judged by the own clock report on the clock tree's database
with parasitics estimated from placement (``make clock-report
CLOCK_ARGS=--estimate``), not on extracted wires. Its figures are in
Table 2.

.. table:: Table 2. clk_core at the clock tree, placement estimate

   ============  ==============  ==========  ==================================
   Corner        Insertion (ns)  Skew (ns)   clk_axi mean against clk_core (ns)
   ============  ==============  ==========  ==================================
   ss_100C_1v60  4.080           0.876       -0.086
   tt_025C_1v80  2.365           0.491       -0.067
   ff_n40C_1v95  1.636           0.336       -0.038
   ============  ==============  ==========  ==================================

The limits are 3.5 ns and 0.6 ns at ss_100C_1v60, so both fail there. The
path to a late register at ss shows the cause: the trunk of two clkbuf_16
over 2,106 um takes 1.27 ns, the first level of the tree drives 12 buffers
and 456 fF (0.81 ns), the next 218 fF (0.74 ns), and the leaf 0.46 ns.
The tree builder's register tree had a root buffer with a single load
(0.25 ns), which is now removed. A third trunk buffer made the trunk 0.29
ns slower. Moving each clock gate to the tree net that balances its branch
brought the branch means to within 0.42 ns of each other (3.87 to 4.28 ns
at ss, at the tree step's own estimate), but the register latencies of the
clock report still spread from 3.20 to 4.08 ns.
The clock-pin slew at tt was not measured in this run.

4 Not done
==========

The antenna rounds after detailed routing had not ended when the work was
landed, so the ECO stage, fill, GDS, the sign-off run, the own checks on the final database
and the comparison with ``make signoff`` from a clean clone were not run on
this outline. A ``make signoff`` on a clean clone of commit 2923316 was
started and stopped by hand when the stage-by-stage run showed the stop at
global routing that the clone would meet too.

.. figure:: img/r06_placed.png

   Figure 1. The design after the clock tree, north up
