.. ===========================================================================
.. r07_gcell_rule.rst : full design with the gcell rule, routed and signed off
.. ===========================================================================

=============================================
Run r07: gcell rule, full design and sign-off
=============================================

1 Purpose
=========

Run r06 kept 46 tracks of global route overflow along y = 483.8 um, where
the dout1 edges of row 1 and the probe table end, so its global route ran
with the overflow allowed and without antenna repair, and its first
antenna round after detailed routing sent the router back to 11,631
violations. This run finds the cause of that overflow by trial routes,
applies the fix to the outline, and takes the full design through global
route with the stock stop on overflow and antenna repair, detailed route,
the ECO rounds on extracted parasitics (which stopped, section 6), GDS and
a whole sign-off run. The stages ran as ``make route``, ``make eco`` and
``make finish`` in the variant ``base`` at eight threads.

2 Trial routes of the macro edge
================================

The router's gcells are 6.9 um squares from the die origin. The dout1 pins
of a bank lie on met4 in the top 1.06 um of its R0 outline, and its
obstruction on met1 and met2 ends 0.62 um inside the outline. With the top
edge at y = 483.8 um, 0.8 um above the grid line at 483.0 um, both reach
into the gcell row from 483.0 to 489.9 um. Every overflow entry of run
r06's congestion report lies in that gcell row, as vertical congestion with
a capacity of 0 and a usage of 1, on the dout1, address and data nets of
row 1's banks, the probe table and the lanes that cross there: the
obstruction sliver takes every vertical track of the gcell although 6.1 um
of it is free.

Each trial read the clock tree's database of run r06, moved the banks of
row 1 and the probe table by the offset given (standard cells stay, so the
trial estimates routing only) and ran a global route with the flow's layer
adjustments (``make trial-gcell``, ``flow/trial_gcell.tcl``, commit
6e1ec1a, three threads each, side by side). The global route of the
placed database stops on the unbuilt clock net (GRT-0229), so the trials
start from the clock tree. The results are in Table 1.

.. table:: Table 1. Trial routes of the dout1 edge

   =====  =========  ==================  ===================  ===========  =========
   Trial  Offset um  Top edge y um       Adjustments m1-m4    Overflow     GR time
   =====  =========  ==================  ===================  ===========  =========
   gA     0          483.8 (0.8 above)   0.40 0.30 0.10 0.10  22 tracks    4:42
   gB     -0.8       483.0 (on line)     0.40 0.30 0.10 0.10  0            1:32
   gC     -1.9       481.9 (1.1 below)   0.40 0.30 0.10 0.10  0            1:41
   gD     -1.9       481.9 (1.1 below)   0.50 0.40 0.15 0.15  0            3:22
   =====  =========  ==================  ===================  ===========  =========

The overflow is that of the router's final table (met2 5, met3 9 and met4 8
in gA); the congestion report files list the gcells of the two-dimensional
stage, which lie at y = 483.0 to 489.9 um in gA and scattered over the
band in the others. gA keeps 22 tracks rather than run r06's 46 because the
trial has no repair buffers and no incremental routes. The outline now puts
the north-facing dout1 edges of rows 1 and 3 and the probe table's top
1.1 um below a grid line (gC), which moves them 1.9 um down and leaves the
die unchanged (``flow/outline.py``, commit 6e1ec1a). gD shows that the
larger adjustments that the sign-off tool's notes give for a faster
detailed route also end without overflow, but took twice the route time;
they were not taken into the full run, which keeps the adjustments of run
r06.

3 Clock tree
============

The clock tree step of this run differs from run r06's in one change
(``flow/cts.tcl``, commit a6c9bf4). In run r06 each clock gate that was
moved to balance its branch joined a tree net with its own clock pin: one
net of the register tree then carried 29 gates and wire to gates up to
587 um away (0.68 pF, a slew of 1.0 ns and a stage delay of 0.95 ns at
ss_100C_1v60 without derating), and that stage lay on the path to the
latest register. Here each moved gate is fed by a clkbuf_8 of its own,
placed at the tap net's driver, so that the tap net carries only that
buffer's input. The own clock report on the clock tree's database, with
parasitics estimated from placement (``make clock-report
CLOCK_ARGS=--estimate``), is compared with run r06's in Table 2.

.. table:: Table 2. clk_core at the clock tree, placement estimate

   ============  ===================  ===================  ==================
   Corner        Insertion r06 / r07  Skew r06 / r07 (ns)  Mean r06 / r07
                 (ns)                                      (ns)
   ============  ===================  ===================  ==================
   ss_100C_1v60  4.080 / 4.064        0.876 / 1.277        3.76 / 3.383
   tt_025C_1v80  2.365 / 2.340        0.491 / 0.697        2.19 / 1.973
   ff_n40C_1v95  1.636 / 1.610        0.336 / 0.463        1.51 / 1.366
   ============  ===================  ===================  ==================

The feed buffers lowered the mean latency by 0.38 ns at ss_100C_1v60 but
not the largest, and the skew rose, because the free registers near the
tap now arrive earlier (2.787 ns) while the latest register, in lane 0's
gated branch at the band's south-west corner, arrives as late as before
(4.064 ns). The path to it has seven stages of about 0.5 ns each at
ss_100C_1v60 without derating: the two trunk buffers (0.59 and 0.57 ns),
the register tree's root and one level (0.47 and 0.50 ns), the gate's feed
buffer driving 127 fF (0.50 ns), the clock gate (0.41 ns) and the gate's
own tree of 177 registers in two levels (0.42 and 0.36 ns). No tree net
within the gates' reach of 600 um arrives earlier, so the balance cannot
bring that branch in; the 3.5 ns limit leaves room for about six such
stages after the 5% derate. Both clock figures stay open (section 6). The
branch means after the step were 3.09 to 4.24 ns (129 moves of 40 gates in
four rounds, 40 feed buffers), clk_axi took four match buffers, and the
repair after the tree inserted 131 hold buffers and left setup slack at
+0.020 ns at the flow's own estimate.

4 Global route
==============

Global routing ran in ``flow/grt.tcl`` with the stock stop on overflow.
The first route ended without overflow, as the trial of section 2 had:

.. code-block:: text

   met1            225935         90636           40.12%             0 /  0 /  0
   met2            242781        102210           42.10%             0 /  0 /  0
   met3            239276         69447           29.02%             0 /  0 /  0
   met4            156681         48350           30.86%             0 /  0 /  0
   Total           864673        310643           35.93%             0 /  0 /  0

The repairs on routed parasitics and their incremental routes passed the
stop as well. Timing repair left one setup endpoint at -0.028 ns (in
u_parser[0]) and inserted 79 hold buffers. Antenna repair with a 30% ratio
margin then found 525 nets (792 violations with the margin) and took five
rounds of diodes (2,516, 1,041, 493, 277 and 173), after which the router's
check found 7 nets over the ratio without the margin. The stage took 12
minutes.

5 Detailed route
================

The detailed route and its antenna rounds took 2:15 at eight threads. The
router's violation count after each pass was 35,540, 20,994, 20,267,
5,278, 1,166, 348, 251, 197, 120, 106, 32, 4, 4 and 0 (run r06: 24,318 at
the first pass and zero after ten). The 4,500 diodes of the global route
stage add pins for the router to reach, which is the likely cause of the
larger first counts; it was not measured apart. The antenna rounds after
the route (``MAX_REPAIR_ANTENNAS_ITER_DRT = 2``) found 54 violations and
inserted 320 diodes, rerouted to zero (2,465 at the first pass), then
found 11 and inserted 87, rerouted to zero again (721 at the first pass),
and left 4 nets over the ratio by at most 3% (a side-area ratio of 6,804
against 6,604). Run r06's first antenna round after the route had found
489 violations and sent the router back to 11,631.

6 ECO rounds after the route
============================

The ECO stage extracts the routed wires (``flow/eco_spef.tcl``) and repairs
slew, capacitance, setup and hold on them (``flow/eco.tcl``). Its first
round read, before repair:

.. code-block:: text

   ECO round 1, before: setup -0.085 ns, hold 0.035 ns, slew 579, capacitance 27, fanout 0, antenna nets 4

The slew count is of pins, many of them antenna diodes on the same nets:
repair_design found 28 nets over the slew limit and 16 over the
capacitance limit (worst an SRAM din0 pin of bank 2 at 4.71 ns, and a
buffer driving 0.43 pF against 0.20 pF), resized 15 cells and inserted 12
buffers; setup repair resized one cell. Every try of the round then
stopped in its detailed route, on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser\[7\].u_parser/first_tone\[11\]$_DFFE_PN0P_/RESET_B does not have access point

The tries and what each changed are listed in Table 3.

.. table:: Table 3. Tries of the first ECO round

   ===  ========  ===============================================================  ===========================
   Try  Commit    Change                                                           Result
   ===  ========  ===============================================================  ===========================
   1    649051f   nets of the 28 new, resized or moved cells routed again          DRT-1231 after 2 minutes
   2    a79a598   also the nets of every cell within 3 um of them (284 cells,      DRT-1231
                  555 nets)
   3    2403ba2   registers held with set_dont_touch during the repair             RSZ-3006: repair_design
                                                                                   cannot buffer ahead of a
                                                                                   held SRAM pin
   4    7a19807   SRAMs left free of the hold                                      RSZ-3006 at a held
                                                                                   register's input
   5    cb0eaf9   no hold; every placed cell padded by a site on either side       DRT-1231
   ===  ========  ===============================================================  ===========================

A separate session on the routed database (the round's repair and
legalisation, then a report, not committed) showed that the flop is not
among the changed cells, that no changed cell lies within 3 um of it, and
that its reset net (net5184) is one that the repair buffered (wire7435 to
wire7437, 140 um west on the same rows). The cause of the stop was not
found. The rounds are therefore off by default (``ECO_ROUNDS ?= 0``,
commit edec3c7): the stage passes the routed database on unchanged, and the
final database is the route's. ``make eco ECO_ROUNDS=2`` runs them.

7 Sign-off
==========

With the ECO rounds off, the finish stage took the routed database
(``make finish``, commit edec3c7, eight threads, 7 minutes to GDS). The
whole sign-off run ``signoff run signoff/gianyar_efc.toml -j 7 --record``
took 36 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 24 passed; failed: slack, clocks, electrical; open: antenna, goals; not applicable: frozen, rebuilt, levels, faults, record

Its slack per mode and corner is listed in Table 4.

.. table:: Table 4. Worst slack, run r07 sign-off (ns)

   =====  ==============  ==============  ==============
   Mode   Corner          Setup           Hold
   =====  ==============  ==============  ==============
   func   ss_100C_1v60    -0.205          +0.287
   func   tt_025C_1v80    +1.366          +0.107
   func   ff_n40C_1v95    +1.973          +0.043
   shift  ss_100C_1v60    +3.649          +0.287
   shift  tt_025C_1v80    +6.946          +0.107
   shift  ff_n40C_1v95    +8.205          +0.043
   =====  ==============  ==============  ==============

The two setup misses at ss_100C_1v60 are a path from u_parser[7]
buffer_head[0] to u_parser[0] reserved[2] (-0.205 ns; 2 of 17,203
endpoints, 0.334 ns in all) and the output scan_out[3] from u_lane[0]
read_data[8] (-0.162 ns), which the ECO rounds would have repaired (their
own extraction read -0.085 ns). The clocks check failed on the clk_core port
skew (0.691 ns against 0.5 ns: u_lane[0] read_data[8], the register ahead of
scan_out[3], at 4.044 ns against a mean of 3.353 ns) and on clock-pin slew
at tt_025C_1v80 (247 ps on 4 of 7,779 pins, pending). The electrical check
failed on the pending row for the scan port buffers, which had nothing left
to cover (the stitch now buffers the ports), besides the slew and
capacitance misses that its pending rows name; the row has been removed
since. DRC (0 violations), LVS, routing, IR drop (0.807%, 14.5 mV, fed at
the met5 straps), power (114.7 mW in the workload run), gate simulation,
equivalence, coverage and mutants passed. The goal on die area stays open
at 3,843,773 um2. The figures were written to ``runs/signoff.csv``.

8 Own checks on the final database
==================================

Each was run on ``6_final.odb`` of this run: the scan flush passed for all
10 chains (clk_axi 81, clk_core 7 x 904, clk_dsp 686 and 684 flops), the
floorplan check passed (macros, orientation, 228 pins on their edges,
chains, settings), the ECO provision check passed for all eight lanes, and
the four-state reset check passed (4 of 4). The own clock report, with
extracted wires, gave the figures of Table 5 and failed on insertion delay
at ss_100C_1v60 and skew at ss_100C_1v60 and tt_025C_1v80.

.. table:: Table 5. Own clock report on the final database, extracted

   ============  ==============  ==========  ==================================
   Corner        Insertion (ns)  Skew (ns)   clk_axi mean against clk_core (ns)
   ============  ==============  ==========  ==================================
   ss_100C_1v60  3.900           1.239       -0.063
   tt_025C_1v80  2.240           0.700       -0.045
   ff_n40C_1v95  1.540           0.483       -0.030
   ============  ==============  ==========  ==================================

The hand-off views of the final database were built and read back by
``make views-handoff`` (9 minutes at one thread a session, two sessions
side by side): every read-back check passed, and the timing models agree
with the block's own port timing within 0.002 ns at every corner.
``tests/test_views_handoff.sh`` then planted one fault in each of six
copies (a moved pin, another GDS top cell, a sourced file in an SDC, a
truncated Liberty, the slow model in the fast one's place, a missing input)
and each stopped make with its check's message (6 passed, 0 failed).

9 make signoff from a clean clone
=================================

``make signoff NUM_CORES=6`` was started on a clean clone of commit a6c9bf4
with an empty build folder, beside the stage-by-stage run. It reached the
ECO stage after 230 minutes, where it stopped as the stage-by-stage run had
(DRT-1231). Each time, the clone was fast-forwarded to the commit with the
stage's next fix (649051f, a79a598, 7a19807, cb0eaf9 and edec3c7, which
change only ``flow/eco.tcl``, ``flow/eco_neighbours.tcl`` and the default
of ``ECO_ROUNDS``) and ``make signoff`` was started again; make rebuilt
from the ECO stage on. The last start (commit edec3c7) took 45 minutes to
the sign-off verdict:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: antenna, goals; not applicable: frozen, rebuilt, levels, faults

Of the 96 figures in its report, 95 equal those of the stage-by-stage run
(setup -0.20532 ns, hold +0.043229 ns, die, cell area, wire length, power
and IR drop among them); the other is the RTL simulation's time. The
detailed router gave the same violation count after each pass at six
threads as at eight. Its ``record`` check failed because the clone's
``runs/signoff.csv`` held run r04's figures. A run of ``make signoff`` from
a clean clone without a stop has not been made.

10 Open
=======

* Setup at ss_100C_1v60 and the clk_core port skew, which wait for the
  repair rounds after routing, and those rounds themselves (DRT-1231,
  section 6).
* Slew, capacitance and antennas (pending rows with this run's figures).
* clk_core insertion delay and skew (section 3), and clock-pin slew at tt.
* The die and utilization targets (run r05).
