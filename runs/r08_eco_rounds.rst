.. ===========================================================================
.. r08_eco_rounds.rst : the ECO round on run r07's routed database
.. ===========================================================================

===========================================
Run r08: ECO round after the detailed route
===========================================

1 Purpose
=========

Run r07 ended SIGNOFF FAIL on setup (-0.205 ns at ss_100C_1v60), the
clk_core port skew (0.691 ns against 0.5 ns), clock-pin slew at
tt_025C_1v80 (4 pins), slew (703 pins) and capacitance (27 pins), with 4
nets over the antenna ratio, because every try of its ECO round stopped in
the detailed route on a pin without an access point (DRT-1231). This run
finds how to route past that stop, adds the clock-pin repairs to the
round, and runs one round on r07's routed database (``5_3_routed.odb``,
unchanged), then the finish stage and a whole sign-off run. The stages
before the ECO are r07's: no file that they read has changed.

Several versions of the round ran, each on r07's routed database and each
as the ECO stage's recipe runs it (``flow/eco.tcl`` with
``EFC_ECO_ROUND=1``, ``EFC_ECO_IN=5_3_routed``, eight threads), started by
hand rather than by ``make eco``; the finish stage ran the recipe's
commands likewise. They are named r08a (commit fd130a9, taken to GDS and
signed off), r08b (commit e4c459f, stopped at once), r08c to r08g
(commits e4788e3 to bdac7c6, stopped in the incremental global route) and
the final round (commit 1757ccd, routed, stopped after its antenna
repair). The final database of this run is r08a's (section 6).

2 The pin without access
========================

The functional ECO, run as a trial on r07's final database (``make
eco-route ECO_VARIANT=rev2trial``), stopped on the same pin as r07's ECO
round, although it changes only lane cells:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser\[7\].u_parser/first_tone\[11\]$_DFFE_PN0P_/RESET_B does not have access point

Both ECOs route the pin's reset net again (r07's round buffered it anew,
and the functional ECO's new flops share a reset net with it), and both
keep the wires of every other net around it. The router's pin access
finds no access point on that pin once the routes of its neighbours stand,
although the full route reached it. Routing again the nets of the cells
within 5 um of the pin removes the stop: the trial's second session
cleared 37 nets there and routed past it.

Two further findings set the fix:

- A second ``detailed_route`` in the session that stopped is no answer.
  The trial's first version caught the error and routed again in the same
  session; its route then kept 2,278 shorts from the 10th to the 40th
  iteration, all between nets far from the ECO (for example
  ``u_fifo[4].u_fifo/net5893`` and ``net6056`` on met1), as if the stopped
  route's shapes had stayed.
- The cells whose neighbours' nets are routed again are now every cell on
  a changed cell's nets, not the changed cells alone, since a sink of a
  rebuffered net needs a new connection too.

So ``flow/eco_drt.tcl`` lists a pin that DRT-1231 names in a file
(``EFC_NO_ACCESS``) and stops the session; the recipes of the ECO stage
and of ``make eco-route`` run the session again, at most four times, and
each later session routes again the nets around the pins listed before its
detailed route (commit 7a9ad8f).

3 First round, r08a
===================

Before repair, on the extraction of ``flow/eco_spef.tcl``:

.. code-block:: text

   ECO round 1, before: setup -0.085 ns, hold 0.035 ns, slew 579, capacitance 27, fanout 0, antenna nets 4

Clock pins, on the extracted wires (``flow/eco_clock.tcl``):

- Five register clock pins over 200 ps at ss_100C_1v60 got a clkbuf_2 of
  their own at the register (worst ``u_round/g_line[1].taken[3]`` at 370
  ps, hung on a level-4 net of clk_core with 15 leaf buffers). At
  ss_100C_1v60 the clock-pin slew runs about 1.6 times that at
  tt_025C_1v80 (r07's sign-off: 247 ps at tt on the pin that reads 388 ps
  here), so 200 ps leaves room under 150 ps at tt.
- The clk_core port registers (16: the first and last flops of the seven
  clk_core chains, and the probe strobe's register) spread from 3.082 to
  4.095 ns, 0.565 ns from their mean against the limit of 0.5 ns. The late
  ones are the lanes' read registers behind lane clock gates, which end
  chains 3, 4, 7 and 9. Each port register more than 0.30 ns before the
  latest got a delay cell on its clock pin, the candidate whose arrival
  came closest to that point: nine registers, as in Table 1. clk_axi
  (0.011 ns) and clk_dsp (0.226 ns against 0.566 ns) were under 80% of
  their limits and left alone.

.. table:: Table 1. Delay on the early clk_core port registers (ss_100C_1v60, ECO extraction, late derate)

   =============================================  ===========  ===========  =================
   Register                                       Before (ns)  After (ns)   Cell
   =============================================  ===========  ===========  =================
   probe_strobe_q                                 3.465        3.840        clkdlybuf4s15_1
   u_fifo[1] read_bin[0]                          3.352        3.738        clkdlybuf4s18_1
   u_lane_ctrl[0] w1_address[0]                   3.373        3.752        clkdlybuf4s18_1
   u_lane_ctrl[0] w1_address[8]                   3.339        3.842        clkdlybuf4s25_1
   u_parser[0] first_tone[0]                      3.368        3.762        clkdlybuf4s18_1
   u_lane_ctrl[0] w1_address[1]                   3.371        3.748        clkdlybuf4s18_1
   u_parser[0] first_tone[1]                      3.340        3.842        clkdlybuf4s25_1
   u_lane_ctrl[0] w1_address[4]                   3.335        3.839        clkdlybuf4s25_1
   u_round irq                                    3.082        3.896        clkdlybuf4s50_1
   =============================================  ===========  ===========  =================

After them the port registers spread from 3.738 to 4.095 ns, 0.184 ns
from their mean of 3.911 ns.

Slew and capacitance: the resizer does not read the extracted wires
(EST-0027), so repair_design ran on the placement estimate of every net,
with 20% margins on slew and capacitance. That estimate counted 293 slew
pins where the extraction counted 579. repair_design found 41 nets over
the slew limit and 22 over the capacitance limit, inserted 49 buffers and
resized 19 cells. Setup and hold repair then ran on the extracted wires
again (new nets on the placement estimate), with margins of 0.15 ns and
0.03 ns: setup repair resized one cell (worst endpoint u_parser[0]
reserved[2]), hold repair inserted one buffer (u_lane_ctrl[0]
w1_address[8] SCD, behind its new clock delay).

In all 84 cells were new, resized or moved. With every cell on their nets
(1,725) and the cells within 3 um of those, 7,888 nets were routed again.
The detailed route met no DRT-1231 and ended with 0 violations after 16
iterations (14,442 after the first) in about 50 minutes; the antenna
repair then found 7 nets over the ratio, inserted 113 diodes in five
iterations, and its detailed route ended with 0 violations after 7
iterations. ``check_antennas`` left 2 nets over the ratio (4 before).

The finish stage took the round's database to GDS (7 minutes), and the
whole sign-off run (``signoff run signoff/gianyar_efc.toml -j 7
--record``) read, against r07's:

.. table:: Table 2. Sign-off of r07 and of the first round, r08a

   ==========================================  =====================  =====================
   Item (ss_100C_1v60 unless named)            r07                    r08a
   ==========================================  =====================  =====================
   Setup slack, func                           -0.205 ns              -0.294 ns
   clk_core port skew                          0.691 ns               0.706 ns
   Clock-pin slew at tt_025C_1v80              247 ps on 4 pins       passes
   Pins over the slew limit                    703                    174
   Pins over the capacitance limit             27                     11
   Nets over the antenna ratio                 4                      2
   ==========================================  =====================  =====================

4 What the first round showed
=============================

- **Port skew.** The check holds each port register to the mean clock
  arrival at *all* registers of its clock (3.349 ns for clk_core), not to
  the mean of the port registers. The early port registers were already
  inside the window, and the delay put on them changed nothing that the
  check measures; the eight over the limit are the lane read registers at
  the ends of chains 3, 4, 7, 8 and 9, behind the lanes' clock gates, up to
  0.706 ns late. A delay cannot make them earlier.
- **Setup.** The resizer re-estimates every net that it touches, and does
  not read the extracted wires (EST-0027). Its setup repair resized one
  cell on the worst path (u_parser[7] buffer_head[0] to u_parser[0]
  reserved[2]) and read +0.265 ns; sign-off read -0.294 ns on the same
  path.
- **Slew and capacitance.** The placement estimate misses the detours
  round the macros: bank 2's din0[12] net, under 0.8 mm between its pins,
  routed 2.73 mm (x from 26 to 760 um, y from 64 to 941 um) and loaded its
  buf_2 with 474 fF.
- **Global route of every net (r08b).** The next version routed every net
  globally inside the session and repaired on that estimate. The estimate
  read +1.134 ns of setup slack and no slew misses, and repair_design
  stopped at once:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_parser\[1\].u_parser/_2377_/Y' and net 'u_parser\[1\].u_parser/_2086_' at grid (1141950, 865950): found route to 1 pins, expected 2

  so on a routed database that route leaves nets without a tree, and the
  approach was dropped.
- **A master swap keeps the extraction.** In a session on r08a's final
  database with sign-off's slow-corner SPEF, swapping u_arbiter/_1446_
  from nand2_2 to nand2_4 moved the worst path from -0.294 to +0.068 ns,
  and the count of unannotated drivers stayed at 823. Swapping cells for
  larger ones of their family and judging each swap by the timer on the
  extraction (``flow/eco_size.tcl``) took that database, in the same
  session, from -0.294 to +0.235 ns of setup slack (14 cells on three
  paths; hold +0.089 ns at that corner) and from 185 slew and capacitance
  pins to 2 (68 drivers, with the slew limit tightened to 1.3 ns while
  sizing): bank 2's din0[12] net, on a buf_16 and 2.59 ns by the wire's
  own delay, and bank 1's dout1[4] at 0.4% over its capacitance limit.

5 Final round
=============

The final version of the round (``flow/eco.tcl`` with
``flow/eco_chains.tcl`` and ``flow/eco_size.tcl``) does, on r07's routed
database:

1. a clkbuf_2 on each register clock pin over 200 ps at ss_100C_1v60
   (the same five pins as r08a);
2. chain ends within 0.35 ns of their clock's mean arrival at all
   registers: seven ends moved, as in Table 3, and the chain record
   written again from the netlist. Port registers that end no chain were
   inside the window, so no delay cell was put on any clock pin;
3. repair_design on the placement estimate (margins 20%);
4. on the extraction again: sizing of the drivers of nets over the slew
   limit (tightened to 1.3 ns) or the capacitance limit, six passes, and
   of the cells on paths under 0.2 ns of setup slack, then hold repair
   with a margin of 0.05 ns;
5. legalisation of new and resized cells only, and the nets of the
   changed cells, of every cell on their signal nets and of the cells
   within 3 um of those routed again, clock nets only where a changed cell
   is on them;
6. detailed route, and antenna repair and route repeated while any net
   is over the ratio (at most three times).

.. table:: Table 3. Chain ends moved (clk_core mean 3.393 ns, ECO extraction, late derate)

   =====  ====  ==========================  ========  ===============================  ========  ========
   Chain  End   Was                         At (ns)   Now                              At (ns)   Apart
   =====  ====  ==========================  ========  ===============================  ========  ========
   3      head  u_lane[0] read_data[19]     4.091     u_fifo[2] read_bin[2]            3.257     336 um
   3      tail  u_lane[0] read_data[8]      4.095     u_fifo[2] read_bin[3]            3.253     261 um
   4      head  u_lane[0] read_data[5]      4.083     u_lane_ctrl[1] lane_select[3]    3.268     209 um
   4      tail  u_lane[0] w2_data[1]        4.082     u_fifo[0] read_bin[0]            3.262     157 um
   7      tail  u_lane[1] read_data[4]      3.986     u_lane_ctrl[0] w1_address[7]     3.339     46 um
   8      head  u_lane[1] read_data[0]      3.986     u_parser[0] unpack_bits[20]      3.334     161 um
   9      tail  u_lane[1] read_data[27]     3.998     u_lane_ctrl[1] lane_select[6]    3.385     279 um
   =====  ====  ==========================  ========  ===============================  ========  ========

After the moves the clk_core port registers lie within 0.311 ns of the
mean (clk_axi 0.011 ns, clk_dsp 0.227 ns). The extraction read, before
sizing, setup +0.012 ns, hold -0.119 ns, 116 slew and 13 capacitance
pins; the electrical sizing made 55 drivers larger in six passes (40 pins
left over the tightened 1.3 ns limit: bank 2's din0[12] net on a buf_16,
SRAM dout1 pins and five sedfxtp_4 flops driving the probe table's
address), the setup sizing one cell (one endpoint stayed at +0.090 ns),
and hold repair inserted 11 buffers. The round then read setup +0.090 ns,
hold +0.050 ns, 1 slew and 7 capacitance pins at the 1.5 ns limit, with
155 cells new, resized or moved and 11,040 nets to route again.

The incremental global route after it did not end in four versions of the
round (r08c to r08f, 24 minutes in r08c): each time it disabled the clock
root's non-default rule and went on without a further line,

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_tap_regs

Keeping clock nets out of the reroute (r08d, r08e) and the clock-tree
cells out of the sizing (r08f) did not change that, and the log of r08e
lists only leaf nets and four level-4 nets of clock-pin buffers among the
clock nets routed again, so the clock root was not routed again by the
round: the route meets congestion where the round's changes lie and
strips the rule of the net that uses most. Taking the non-default rules
off all 87 clock nets first (r08g) removed the warning, but that route had
not ended after 13 minutes either. With ``-allow_congestion`` (a copy of
the same scripts, run in a variant of its own beside r08g) the route ended
at once:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and the detailed route ended with 0 violations after 22 iterations (15,550
after the first, at six threads). check_antennas then found 32 nets over
the ratio; the antenna repair inserted 486 diodes in four iterations and
left none, but the detailed route after it stopped before routing:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The repair's own incremental route had not allowed congestion. The round's
database was not written, so this round has no sign-off. ``flow/eco.tcl``
now passes ``-allow_congestion`` to repair_antennas as well (commit
ae9a3aa); that version
has not run.

6 State at the end of the run
=============================

The final database of this run is r08a's (``6_final.odb`` of the finish
stage after the first round, with commit fd130a9's scripts). Its sign-off
run ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Table 4. Worst slack, run r08a sign-off (ns)

   =====  ==============  ==============  ==============
   Mode   Corner          Setup           Hold
   =====  ==============  ==============  ==============
   func   ss_100C_1v60    -0.294          +0.089
   func   tt_025C_1v80    +1.815          +0.012
   func   ff_n40C_1v95    +2.218          +0.001
   shift  ss_100C_1v60    +3.709          +0.089
   shift  tt_025C_1v80    +6.973          +0.012
   shift  ff_n40C_1v95    +8.219          +0.001
   =====  ==============  ==============  ==============

Setup fails at func ss_100C_1v60 only, by 0.294 ns (2 of 17,203
endpoints, 0.509 ns in all); every other setup item and every hold item
passed. The worst hold slack is +0.001 ns at ff_n40C_1v95 in both modes,
from scan_in[7] to u_lane_ctrl[0] w1_address[8] SCD, whose clock the first
round had delayed (next +0.028 ns, probe_strobe). The clocks check failed
on the clk_core port skew (0.706 ns against 0.5 ns, 8 of 16 port
registers) and on the pending row for clock-pin slew, which had nothing
left to cover and has been removed. Electrical stayed open on its pending
rows: 174 slew pins at ss_100C_1v60 (12 at tt_025C_1v80, 1 at
ff_n40C_1v95) and 11 capacitance pins at ss_100C_1v60 (2 at
tt_025C_1v80). Two nets stayed over the antenna ratio (net7463 and
net7464, on met3 at bank 4's addr0[3] and addr0[4]). DRC, LVS, routing,
IR drop, power (114.75 mW), gate simulation, equivalence, coverage and
mutants passed. The figures were written to ``runs/signoff.csv``.

The own checks on r08a's final database: scan flush 10 of 10 chains,
four-state reset 4 of 4, the floorplan check and the ECO provision check
(8 lanes) pass.

7 Functional ECO trial on r08a's database
=========================================

``make eco-patch eco-route eco-finish eco-check eco-report
ECO_VARIANT=rev2trial ECO_THREADS=5`` ran on r08a's final database as a
trial of the ECO stage's route steps (r08a is not a final base, so this is
no result of the second revision). The patch added 40 cells (8 flops),
removed none, reconnected 16 pins and touched 76 nets, and the patched
database equalled the new netlist at 12,325 endpoints. The route took
three sessions: the first stopped on DRT-1231 at u_parser[7]
first_tone[11] RESET_B, the second on u_fifo[2] storage[9] RESET_B, and
the third, with the nets within 5 um of both pins routed again (67 nets),
routed 4,348 nets with 0 violations in 1,930 s. Its antenna repair
inserted 252 diodes, and the route after it was still running when this
record was written, so the finish, the equivalence check and the counts
of the trial were not reached.

8 Next
======

Run the ECO stage as committed (``make eco`` on r07's routed database,
then ``make finish`` and the sign-off run). Its route took 22 iterations
and its antenna repair 486 diodes in the final round, so the stage takes
about 1.5 hours at eight threads. Bank 2's din0[12] net (2.7 mm round its
macro on a buf_16) and the SRAM dout1 pins will stay over their limits;
the first needs a repeater half way along its route.
