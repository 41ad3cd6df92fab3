.. ===========================================================================
.. r37_request_fields.rst : layout of the request-field mend, ECO route trials
.. ===========================================================================

================================================================
Run r37: layout of the request-field mend, and ECO route trials
================================================================

1 Purpose
=========

Commit a86c4f4 makes the register port take the request fields on the
edge that raises its readys. Run r37 lays that RTL out: ``make signoff
NUM_CORES=10`` on a clean clone of a86c4f4 in the build cache, with an
empty build folder, started at 13:43. Beside it, two trials looked at the
ECO stage's slow convergence in run r36 (section 3): new guides for the
ECO route's detoured nets (trial t37e, section 4) and padding of the clock
tree's gate copies on run r37's placement (trial t37p, section 5).

2 Stages
========

.. table:: Table 1. Stages of run r37

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   synthesis           13:44  49,615 cells
   placement           13:54
   clock tree          13:57  7,924 clock pins on their own clock and gate; SRAM
                              clock relays 0
   global route        14:09  0 tracks of overflow after the first route and
                              after both repairs (limit 10); setup -1.072 ns
                              before repair_timing, +0.056 ns after (estimate);
                              antenna repair 745 violations to 4 nets, 3,632
                              diodes in five passes
   detailed route      --     41,812 violations at the first iteration, 565
                              after 21; stopped at 18:35
   ==================  =====  ==================================================

The detailed route converges far more slowly than run r36's. Its
iterations took up to 19 minutes each at about three busy threads of ten,
against 1.5 to 6 minutes in run r36, and it stood at 565 violations after
21 iterations when it was stopped at 18:35 with the other runs, so the
design as it stands has no routed database. The build cache keeps the
stages up to the global route.

.. table:: Table 2. Detailed route violations by iteration

   =========  =======  =======  =======  ======  =====  =====  =====  =====
   Run        0        2        4        6       8      10     12     14
   =========  =======  =======  =======  ======  =====  =====  =====  =====
   r36        39,445   23,084   2,301    791     553    182    55     18
   r37        41,812   25,042   4,564    2,683   1,986  1,308  1,065  965
   t37p       42,752   25,670   4,358    1,835   1,429  --     --     --
   =========  =======  =======  =======  ======  =====  =====  =====  =====

3 Detours of the ECO route
==========================

Run r36's ECO rounds repaired to +0.21 ns of setup slack on the placement
estimate of their new nets, and the next round read -0.929, -1.337 and
-0.279 ns on the extraction. Its record put the worst stage, net
``u_arbiter/_0692_`` (three pins within 20 um, 938 um of wire after round
2), down to the detailed router. The net's guides, read from the
databases with odb, show that the global route made the detour:

.. table:: Table 3. Net u_arbiter/_0692_ in run r36's databases

   ===========  ======  =============================  =========
   Database     Guides  Guide extent (um)              Wire (um)
   ===========  ======  =============================  =========
   5_3_routed   13      1048.8-1062.6 x 1152.3-1179.9  22.4
   5_4_eco_1    13      1048.8-1062.6 x 1152.3-1179.9  24.4
   5_4_eco_2    124     931.5-1159.2 x 1104.0-1359.3   938.0
   5_4_eco_3    145     945.3-1324.8 x 807.3-1179.9    1,446.4
   ===========  ======  =============================  =========

Round 2 resized ``u_arbiter/_1124_`` (nand2_1 to nand2_2), a load of the
net, so the round's incremental global route routed the net again, round
the arbiter's full gcells, and the detailed router followed the guides.
The round's 5,595 nets to route again held 36 whose guides leave their
pins' box by more than 100 um of half perimeter, among them
``u_arbiter/_0971_`` (478 um), ``u_round/net8107`` (365 um) and
``net8099`` (358 um), which round 1 had already taken round. After the
main detailed route, 73 nets were routed at more than twice their pins'
half perimeter plus 100 um, all of them nets of many pins or long nets;
after rounds 1 to 3 there were 80, 82 and 81, the new ones short nets of
the arbiter and the round controller.

4 Trial t37e: the pins' box as the guide
========================================

Trial t37e ran round 2 of run r36 again (on its round 1 database, at four
threads) with ``runs/t37e_guide_boxes.patch`` (its call's last argument,
5, widens the box by that many gcells; 0 gives the box alone, run first):
after the incremental global route, a net to be routed whose guides leave
its pins' box by more than 100 um of half perimeter gets the box, snapped
out to the gcell grid, on met1 to met4 instead, with a li1 guide at each
pin. The round repaired as in run r36 (54 cells, 5,595 nets, +0.211 ns on
the estimate) and replaced the guides of 36 nets. A replay of the round
without the patch at four threads (t37f) gave run r36's counts at twelve
threads for the three iterations that it ran, so the router gives the same
result at either thread count, and the differences below come from the 36
nets' guides.

.. table:: Table 4. Violations of round 2's detailed route by iteration

   =====================  ======  =====  =====  =====  =====  =====  =====  ===
   Guides                 0       1      2      3      4      6      9      12
   =====================  ======  =====  =====  =====  =====  =====  =====  ===
   as routed (r36, t37f)  14,687  5,039  4,133  1,164  584    261    137    2
   box                    16,716  6,520  5,820  2,509  1,718  1,345  1,126  774
   box and 5 gcells       15,917  6,381  5,683  2,803  1,721  1,227  919    768
   =====================  ======  =====  =====  =====  =====  =====  =====  ===

With the box alone the route stood at 758 violations after 14 iterations,
and it was stopped there. With five gcells of margin the route ended at
its limit of 40 iterations with 217 violations, against 0 after 15 in run
r36, and the first antenna pass found 7 more nets to replace. The guides
routed through the full gcells instead of round them, left violations
that the detailed router could not clear. Neither version was taken into the flow. The trial was
stopped at 18:35 in its first antenna pass, so its timing was not
measured.

5 Trial t37p: padding of the gate copies
========================================

Trial t37p ran run r37 again from its placement, at four threads, with
``runs/r33b_clock_padding.patch`` (four sites of padding on either side of
the gate copies, their repeaters and feeds at the clock tree step's
legalisation; trial t36 had judged it on the clock alone). The densest 50
um windows of the core after the clock tree step, counted by
``runs/probes/cell_density.py``, are given in Table 5. The densest in the
arbiter hold 15 gate repeaters (clkbuf_16) and 4 gate copies in run r37.

.. table:: Table 5. Densest 50 um windows after the clock tree step

   ========================  ======  ======
   Window (um)               r37     t37p
   ========================  ======  ======
   x 1110-1160, y 661-711    90.4%   82.7%
   x 1110-1160, y 711-761    88.8%   81.0%
   x 960-1010, y 1311-1361   87.6%   81.2%
   x 960-1010, y 1261-1311   87.1%   80.2%
   ========================  ======  ======

The global route left 0 tracks of overflow after each route, with setup
-1.050 ns before repair_timing and +0.041 ns after (estimate), and the
antenna repair put 4,345 diodes. Its detailed route (Table 2) had 32%
fewer violations than run r37's after 6 iterations (1,835 against 2,683)
and 18% fewer after 9 (1,272 against 1,555), when it was stopped at
18:35. That is a smaller gain than the gap to run r36, so the padding was
not taken into the flow on this evidence, and no full route of it
exists.

6 Not done
==========

Run r37 has no routed database, so nothing of the design as it stands
was signed off: no sign-off run, no own checks, no ECO stage and no
second revision. Trial t37e's timing after its route and trial t37p's
whole detailed route were not measured. The reason why run r37's detailed
route is so much slower than run r36's on nearly the same netlist was not
found. The densest windows and the route's iterations point at the arbiter
and the gate copies beside it, but no map of the route's violations was
read, because the router writes one only at its end.
