.. ===========================================================================
.. r33_reset_crossings.rst : mended reset crossings and SRAM input slew, make signoff
.. ===========================================================================

=====================================================================
Run r33: mended reset crossings and SRAM input slew, ``make signoff``
=====================================================================

1 Purpose
=========

Three causes are mended together and go through one new layout:

* The register handshake and the stream FIFO pointers took D inputs from
  flops that a reset of one side alone clears asynchronously (commit
  c6b08ed). The reset crossing check (``make reset-crossing``, test plan,
  section 8.3) fails on the RTL before the mend and passes after it.
* The SRAM data and control inputs were held to the design limit of 1.5 ns,
  not to 0.5 ns. The flow's and sign-off's SRAM views now hold every one of
  them to 0.5 ns (commit 205a3b3, checked by ``tests/test_sram_views.sh``).
* CI's unconstrained-endpoint check missed exactly one endpoint (commit
  35181e7, ``tests/test_ci_unconstrained.sh``).

The run is ``make signoff`` on a clean clone in the build cache (not
beside the repository) with an empty build folder, on a machine that took
16 minutes from synthesis to the clock tree at 12 threads.

2 Global route
==============

The first start (commit 35181e7, ``NUM_CORES=12``, 18:47) reached the
clock tree at 19:03 and stopped in the first global route at 19:07:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met2            242781        104502           43.04%             0 /  1 /  1
   met3            239276         77561           32.41%             2 /  0 / 45
   met4            156681         52518           33.52%             0 /  3 / 74
   Total           864172        321232           37.17%             2 /  4 / 120
   [ERROR GRT-0116] Global routing finished with congestion.

The two-dimensional congestion report names two gcells, both at the
north-facing dout1 edges of the floorplan document's gcell rule: x = 531
um at the top of bank 0 (capacity 1, usage 2, ``bank_rdata[2]`` and
``[3]``) and x = 628 um at the top of bank 4 (capacity 0, usage 1). Trials
on this start's clock-tree database and on a second clone gave Table 1.

.. table:: Table 1. Trials of the first global route

   =====  ======================================================  ==============  ==========
   Trial  Change                                                  Overflow        Time
   =====  ======================================================  ==============  ==========
   t1     same RTL, SRAM views of commit 97b89ee, from synthesis  0               whole flow
   p100   100 congestion iterations instead of 30                 moved to the    8 min
                                                                  band, not gone
   pA     met2 adjustment 0.20, met4 0.05                         0               1:08 route
   pB     met4 adjustment 0.05 alone                              120             5 min
   =====  ======================================================  ==============  ==========

The views change the placement, not the buffer count (774 buffers on 280
nets at the placement repair against 762 on 282 in t1): timing-driven
global placement sized 197 din0 drivers to buf_12 (buf_2 and buf_4 in
t1) and left 32 of the SRAM data drivers in the channels between the
banks against 8. The extra met2 of trial pA is what removes the
overflow. Commit 18d4a17 takes the adjustments of pA, and the run started
again at 20:13 from the global route (``NUM_CORES=14``; make redid nothing
before it). Its first route and both incremental routes ended with no
overflow, and the antenna repair's last three passes inserted 358, 144
and 92 diodes (364, 173 and 96 in run r29). After the route's repair the
estimate gave setup +0.006 ns and hold +0.056 ns.

3 Detailed route
================

.. table:: Table 2. Router violations by iteration

   ==========  ==========================================================
   Iterations  Violations at the end of each
   ==========  ==========================================================
   0 to 5      31,747  23,336  22,311  6,918  2,223  1,116
   6 to 11     638  539  460  353  189  147
   12 to 18    138  138  133  133  133  10  3
   then        3, 3, 3, 3, 1 (several), 0
   ==========  ==========================================================

The iterations from 12 to 16 held 133 violations, all met1 and met2
shorts and spacing in one spot of the arbiter (x = 950 to 1,100 um, y =
1,100 to 1,200 um, the 15th iteration's report); the router's later
iterations cleared them. The antenna check after the route found 71 nets
over the ratio, and the flow's post-route repair inserted 359 diodes and
routed again from 3,636 violations to 0. A second repair found 23 nets,
inserted 175 diodes and routed again from 811 violations to 0. The
detailed route ran from 20:19 to 22:18 at 14 threads, against 48 minutes
in run r29 at 10, most of it in the iterations at 133 and at 1.

4 Routed database
=================

The own clock report on the routed database (``5_3_routed.odb``, each
corner extracted, before the ECO stage):

.. code-block:: text

   clk_core  ss_100C_1v60  registers         6374   2.841   3.110   3.432   0.591
   clk_core  ss_100C_1v60  SRAM clk0/clk1      18   3.055   3.354   3.967       -
   FAIL clk_core insertion ss_100C_1v60: max 3.967 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.591 ns max minus min over registers, limit 0.600 ns
   PASS clk_core insertion tt_025C_1v80: max 2.266 ns over every sink, limit 3.500 ns
   PASS clk_core insertion ff_n40C_1v95: max 1.483 ns over every sink, limit 3.500 ns
   Checks: 17 passed, 1 failed, 0 corner sessions stopped

The registers meet the insertion limit (3.432 ns), but the port-1 clock
pins of the four west banks arrive at 3.731 (bank 0), 3.745 (bank 2),
3.967 (bank 4) and 3.855 ns (bank 6); the east ones lie between 3.256 and
3.373 ns. Each has its own clkbuf_16 feed from the clock tree step. At
ff_n40C_1v95 the feed of bank 4 (``clk_sram_feed_9``) drives 0.090 pF to
its pin with a slew of 0.147 ns there, so the feed stands far from the
pin. The tree step placed it and measured its arrival on placement
estimates, and no relay was made (``SRAM clock relays: 0``).

The routed wires of each SRAM clock pin's drivers (an odb script on
``5_3_routed.odb``, run after the session's start; Table 3) show where
the time goes. The four late pins are the only ones whose feeds hang on
the tree builder's macro tree (``clk_core_tap``): two of its leaves,
``clkbuf_leaf_29`` (banks 0 and 2) and ``clkbuf_leaf_30`` (banks 4 and 6),
stand at the west edge below ``clknet_2_0__leaf_clk_core_tap``, a net of
2,163 um with 11 pins besides its driver. That is five clock buffers from the tap to the
pin, against four on the register tree, which feeds the other 14 pins.
In the ff_n40C_1v95 path reports through the port-1 clock pins, bank 4's
feed input (macro tree) is reached at 1.237 ns and bank 5's (register
tree) at 1.001 ns; the extra stage is ``clkbuf_leaf_30`` (0.287 ns). The feed wires are short except bank 4's, 512 um, 424 um of
it on met2 (HPWL 428 um, against the tree step's rule of 250 um from the
pin), whose RC is small beside a stage. So the cause is the feed's choice
of tap, made on placement estimates that put the macro tree's leaves
near the registers' mean; why the estimate of that tree fell short by
about 0.5 ns at ss was not traced further, and neither the new placement
nor the met2 adjustment was tried apart.

.. table:: Table 3. Drivers of the west port-1 SRAM clock pins, routed

   ==============================  ======  ========  =======================
   Net (driver clkbuf_16)          Pins    Wire, um  Layers
   ==============================  ======  ========  =======================
   clk_core_tap                    2       2,083     met3 994, met4 1,076
   clknet_0_clk_core_tap           2       632
   clknet_1_0_0_clk_core_tap       21      808
   clknet_2_0__leaf_clk_core_tap   11      2,163     met3 1,701, met4 438
   clknet_leaf_30_clk_core_tap     2       1,035     met4 903, met3 127
   clk_sram_feed_net_9 (bank 4)    1       512       met2 424, met1 46
   ==============================  ======  ========  =======================

Sign-off's electrical and slack groups on the same database
(``signoff run --only electrical,slack`` on a copy of the configuration
that names ``5_3_routed.odb``) judge the SRAM inputs at 0.5 ns, so the
views reach sign-off:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 189 pins over
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.42972 ns; 15 of 17351 endpoints miss
   figures: period_ns=13.333 setup_slack_ns=-0.42972 hold_slack_ns=0.032714

The ECO stage's first count agrees: setup -0.430 ns, hold +0.033 ns, 189
slew pins (29 of them SRAM inputs over 0.5 ns, the worst
``u_probe/u_sram/din0[1]`` at 0.77 ns), 16 capacitance pins and 13
antenna nets, against run r29's setup -0.508 ns and 475 slew pins. The
clock split found an SRAM clock pin latest (4.165 ns with late arrivals)
and split nothing. The first session of ECO round 1 stopped on DRT-1231
at 22:26, as in runs r29 and r32, and ran again.

5 What was not reached
======================

ECO round 1's second session repaired on the placement estimate to setup
+0.266 ns, hold +0.051 ns, 42 slew pins and 4 capacitance pins, with 151
cells new, resized or moved and 9,337 nets to route again. Its detailed
route had gone from 7,388 to 244 violations by 23:17, when the session
ended. In the next session ECO round 1 ran again from its start
(``make signoff NUM_CORES=12`` in the same clone, 23:42): the same repair
(setup +0.266 ns, hold +0.051 ns, 42 slew pins on the estimate, 151 cells,
9,337 nets), one pin from the earlier session's list without access,
then a detailed route from 00:05 whose counts, in the router's
numbering from iteration 0, went from 21,764 to 217 after iterations 15
and 16, 907 after iteration 17, and 261, 197, 121 and 120 after
iterations 18 to 21, with single workers running 20 minutes and more while
the rest of the machine stood idle. It was stopped at 03:32, after the
sign-off run of section 8 had shown that the database carries a clock
fault. Not reached: ECO rounds 1 to 5, the finish and GDS, the whole sign-off run of
either configuration, the own checks on a final database (only the clock
report ran, on the routed database), the second revision on this base
(``make signoff-eco``), both ``--release`` runs and the hand-off views.
``runs/signoff.csv`` still holds run r28's figures, of the design before
the mend, so a sign-off run of the mended design needs ``--record``.
The late west port-1 SRAM clock pins are traced to their feeds' tap on
the macro tree (section 4), not mended.

6 Trial r33a: relays for the late fed SRAM clock pins
=====================================================

The clock tree step's relay (a clkbuf_16 at the driver of an inner tree
net within 1,400 um, driving the long wire to a feed 250 um from the pin)
serves only pins that found no tree net within the feed's reach of
1,000 um. The four west port-1 pins did find one, the macro tree's
leaves, and after the step's four rounds they stayed late with no
warning. Trial r33a (``runs/r33a_sram_relay.patch`` on ``flow/cts.tcl``
of commit 18d4a17, a second clone whose build held copies of run r33's
results up to the placement, so that only the clock tree step ran, at 8
threads) relays also a fed pin that stays more than 0.60 ns after the
free registers' mean, with the relay and feed first estimated at 1.30 ns,
and takes a relay back unless the pin arrives at least 0.05 ns earlier.
Two earlier forms of the trial relayed every fed pin more than 0.10 ns
(and then 0.25 ns) after the mean at a first estimate of 0.85 ns: 12
relays from level-4 nets made the west pins 0.2 to 0.3 ns earlier but the
east ones later (placement estimate); the second relayed ten pins from
level-1 and level-2 nets and then stopped on a Tcl error (invalid
command name "NULL"), which was not traced; the form above reads the
arrival after the relays as a pin property.

Arrivals at ss_100C_1v60 with the SDC's derates (``runs/probes``;
``sram_clock_estimate.tcl`` on ``4_cts.odb`` with the placement estimate,
``sram_clock_grt.tcl`` after a first global route on the same database
with the flow's layer adjustments; the committed probes differ from those
run only in their headers and paths):

.. table:: Table 4. West port-1 SRAM clock pins, run r33 and trial r33a

   ====================  ==========  ==========  ==========  ==========  ==============
   Database, estimate    Bank 0      Bank 2      Bank 4      Bank 6      Latest register
   ====================  ==========  ==========  ==========  ==========  ==============
   r33, placement        4.161       4.167       4.286       4.192
   r33, global route     3.939       3.942       4.026       3.926       3.464
   r33a, placement       3.071       3.056       3.196       3.212
   r33a, global route    2.926       2.923       3.546       3.128       3.467
   r33, routed (own)     3.731       3.745       3.967       3.855       3.432
   ====================  ==========  ==========  ==========  ==========  ==============

The trial relays the four west pins from ``clknet_1_0_0_clk_core_tap``
(banks 0 and 2) and ``clknet_1_1_0_clk_core_tap`` (banks 4 and 6) and
leaves the other 14 pins as they were. After the global route bank 4's
pin is still 0.08 ns after the latest register, and the global route
leaves three gcells with one track of overflow each (the flow's global
route stops on any): at the top edge of bank 0 (x = 276 um, y = 476 um,
``bank_rdata[19]``), at bank 6's dout1 edge (x = 628 um, y = 1,387 um)
and near the die's top edge (x = 497 um, y = 1,849 um); run r33's
database gave none in the same probe. Setup before the route's repair:
-1.26 ns against -1.04 ns. The relay is therefore not in the flow; its
wires must keep off the dout1 edges before a whole run can take it.

7 Router time: clock cells packed at their tap drivers
======================================================

The detailed route's 133 violations of iterations 12 to 16 (section 3)
stood in one spot of the arbiter. A count of placed standard-cell area in
50 um windows of the routed database (``runs/probes/cell_density.py``,
fill, taps and diodes left out) finds that spot the densest of the core:
85.9% at x = 1,010 to 1,060 um, y = 1,111 to 1,161 um, then 81.0% and
79.3% at y = 1,411 to 1,461 um; the next windows hold 72 to 77%. The first
holds 83 arbiter cells and 33 clock cells of the clock tree step
(``runs/probes/clock_cells_in_window.py``): 9 gate copies (sdlclkp_4),
18 of their repeaters (clkbuf_16), 5 gate feeds (clkbuf_8) and one tree
buffer, about 720 um2 of its 2,500 um2; the window at y = 1,411 um holds
11 copies and 22 repeaters. The tree step moves each gate copy to the
driver of its tap net and puts its repeater beside it (``flow/cts.tcl``,
gated branches), so the copies and repeaters of one tap stack up around
one buffer. The sign-off tool's notes on closing (section "sky130hd at
size") give a final 68% as routed clean on met1 to met4 and 74% as not;
these windows lie above both.

Trial r33b (``runs/r33b_clock_padding.patch``, the clock tree step alone
on copies of run r33's placement, 8 threads, as trial r33a) pads the
copies, repeaters and feeds by four sites on either side at the step's
legalisation. On the clock tree database the densest window falls from
91.0% (run r33's ``4_cts.odb``) to 80.4%, and the next ones stay at 77 to
79%. The first global route (``runs/probes/sram_clock_grt.tcl``) then
leaves three gcells with one track of overflow each at x = 952 to 973 um,
y = 1,442 to 1,463 um, in the second dense spot, where run r33's database
gave none; setup before the route's repair -1.02 ns against -1.04 ns, the
latest register 3.490 ns against 3.464 ns. So the padding moves the
crowding rather than removing it, and is not in the flow: the central
band has little to spare around the taps of the register tree, and a
lasting cure needs the taps' copies spread over more of the band or
fewer copies at each tap, which is not tried.

8 Sign-off of the routed database without the ECO stage
=======================================================

To see the whole sign-off of the mended layout before the ECO stage ends,
the routed database was finished as it stood: a second build folder held
copies of run r33's results, with ``5_3_routed.odb`` copied as the ECO
stage's output, and ``make finish NUM_CORES=6`` made the GDS from it
(02:48 to 02:51); ``signoff run signoff/gianyar_efc.toml -j 8`` then ran
on it from the repository, with the locked limits, 02:56 to 03:15:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed
         fail unlisted/func: 4 crossings with no [[crossing]] entry:
              u_fifo[3].u_fifo.u_core_state_sync.q[1] (clk_dsp) to
              u_fifo[3].u_fifo.u_read_sync.q[1] (clk_core), ...
         fail synchroniser/u_fifo*write_gray[*: ... stage 1 of 2
              (u_fifo[3].u_fifo.u_read_sync.sync_stage1[1]) must feed one
              flip-flop of its own clock and nothing else
   FAIL  antenna      0 of 1 items passed (13 nets, SRAM din0 pins on met4)
   FAIL  electrical   13 of 19 items passed (189 slew pins, 16 capacitance pins at ss)
   FAIL  slack        44 of 45 items passed (setup -0.42972 ns, 15 of 17351 endpoints)
   FAIL  equiv        5 of 6 items passed
         fail clocks: 1 of 7824 registers' clocks and edges differ from the
              synthesised netlist: u_fifo[3].u_fifo.u_read_sync.q[1]
   FAIL  rtl          4 of 6 items passed
         error registers: 3 of 7842 registers' next states are undecided,
              with differences elsewhere: u_round.missing_total[4] to [6]
         fail clocks: 1 of 7824 registers' clocks and edges differ from the
              RTL: u_fifo[3].u_fifo.u_read_sync.q[1]
   FAIL  record       15 of 17 items passed (setup slack and excepted endpoints)
   SIGNOFF FAIL gianyar_efc (not signed off): 22 passed; failed: equiv, rtl,
   crossings, antenna, slack, electrical, record; open: goals

Antenna, electrical and slack are the ECO stage's work (section 4).
DRC (236 rules, 0 markers), LVS, IR drop (0.78%, 14.0 mV), power (114.59
mW), clocks (port skew 0.256 ns for clk_core at ss), routing, placement,
gate simulation, mutants and the bench pass. Equivalence, the RTL check
and the crossings check fail on one register, and that is a fault of the
flow: the second stage of the read-pointer synchroniser of stream FIFO 3,
a clk_dsp register, is clocked by clk_core in the layout. The clock tree
step moves the few registers that the tree builder hangs on inner tree
nets to the nearest leaf net (``flow/cts.tcl``), and the nearest leaf of
any tree was a clk_core leaf; the step's log says ``Registers moved from
inner tree nets to leaves: 1``. Earlier runs moved clk_core registers
only. The three undecided registers of the RTL check were not traced; the
check names them as undecided because of differences elsewhere.

The flow now keeps each moved register on a leaf of its own buffer tree,
and both the clock tree stage and every ECO round name the clock of every
clock pin (its source port and the enables of the gates on its way) before
their edits and after them, and stop on any difference
(``flow/clock_domains.tcl``). On copies of run r33's placement (the
clock tree step alone, 8 threads), the step with the mended move gave
``Registers moved from inner tree nets to leaves: 1 of 1`` and ``Clock
pins on their own clock and gate: 7842``; with the old move and the new
check it stopped on ``Clock changed: u_fifo\[3\].u_fifo/u_read_sync.q\[1\]
$_DFF_PN0_/CLK: clk_dsp before, clk_core after`` (commit 2a6cb90,
both runs taking the names before the trunk).
``tests/test_clock_domains.sh`` (CI step ``clock_domains``) plants such a
move on the global placement and sees the check find it alone. Run r33's
database keeps the fault, so neither its ECO stage nor a sign-off of it
can stand: the layout must be made again from the clock tree stage.
