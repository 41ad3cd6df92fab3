.. ===========================================================================
.. r09_eco_stage.rst : the committed ECO stage on run r07's routed database
.. ===========================================================================

==============================================
Run r09: the ECO stage with corner extraction
==============================================

1 Purpose
=========

Run r08 left the ECO stage committed but not run to its end: its final
round routed with 0 violations and then stopped after its antenna repair
(DRT-0352). This run takes r07's routed database (``5_3_routed.odb``,
unchanged since run r07) through the ECO stage as committed at commit
6a0995c, then the finish stage and a whole sign-off run. Between run r08
and this run one change was made to the stage, on a finding of this run's
first minutes (section 2).

The round ran as the stage's recipe runs it (``flow/eco.tcl`` with
``EFC_ECO_ROUND=1``, ``EFC_ECO_IN=5_3_routed``, ``NUM_CORES=8``), started
by hand from a script that repeats the recipe's commands, since ``make
eco`` would first have checked every earlier stage; the finish stage ran
the recipe's commands likewise. The stages before the ECO are r07's.

2 The ECO's extraction
======================

Until this run the ECO stage extracted the routed wires once, with the
platform's typical rules (``rcx_patterns.rules``), and read that SPEF at
both of the flow's corners. Sign-off extracts each corner with the kit's
OpenRCX rules for its process corner (maximum at ss_100C_1v60, minimum at
ff_n40C_1v95) and sets the kit's resistance on each contact and via cut,
which the technology LEF leaves out. That is the 0.12 ns between the ECO's
setup slack and sign-off's noted in run r08's record (-0.085 against
-0.205 ns on r07's database).

``flow/eco_spef.tcl`` now extracts each of the flow's corners with the
kit's rules for it (``rules.openrcx.sky130A.max.calibre`` for the slow
corner, ``min`` for the fast one) after setting the cut resistances
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), and
``flow/eco.tcl`` reads each corner's file (commit 6a0995c). The first run
of the round was stopped three minutes in to make the change. With it, the
round's first count on r07's routed database equals r07's sign-off
figures:

.. code-block:: text

   ECO round 1, before: setup -0.205 ns, hold 0.039 ns, slew 703, capacitance 27, fanout 0, antenna nets 4

(r07's sign-off: setup -0.205 ns at ss_100C_1v60, hold +0.043 ns at
ff_n40C_1v95, 703 slew and 27 capacitance pins, 4 antenna nets). The own
clock report and the hand-off SPEF files now extract the same way (commit
3916486); on r08a's final database the clock report then gave clk_core
insertion 4.055 ns and skew 1.255 ns at ss_100C_1v60, against 3.913 and
1.199 ns with the typical rules.

3 The round
===========

The steps and their results, from the round's log:

1. Clock-pin slew: 13 register clock pins over 200 ps at ss_100C_1v60
   got a clkbuf_2 of their own (worst ``u_round/g_line[1].taken[3]`` at
   388 ps; five in run r08a, whose extraction read the wires lighter).
2. Chain ends: the same seven ends as in run r08's final round moved to
   chain members near clk_core's mean arrival at all registers (3.520 ns
   on this extraction): the clk_core port registers then lay within
   0.318 ns of the mean (clk_axi 0.012 ns, clk_dsp 0.221 ns), and no delay
   cell was needed.
3. repair_design on the placement estimate (margins 20%): 44 slew and 22
   capacitance nets found, 50 buffers inserted in 54 nets, 22 cells
   resized.
4. On the extraction again (new nets on the placement estimate): setup
   -0.205 ns, hold -0.154 ns, 189 slew and 14 capacitance pins. The
   electrical sizing made 80 drivers larger in six passes, leaving 88 pins
   over the tightened 1.3 ns limit (bank 2's din0[12] net on a buf_16,
   SRAM pins and six sedfxtp_4 flops in the arbiter). The setup sizing
   made 13 cells larger on the path from u_parser[7] through the arbiter
   (worst slack then +0.074 ns), and hold repair inserted 2 buffers.
5. The round then read setup +0.074 ns, hold +0.056 ns, 23 slew and 5
   capacitance pins at the 1.5 ns limit. 185 cells were new, resized or
   moved; with every cell on their nets (3,358) and the cells within 3 um
   of those, 13,455 nets were routed again.
6. The detailed route met no pin without access and ended with 0
   violations in 33 minutes. The antenna loop ran its three passes:
   25 nets over the ratio and 547 diodes in the first, 3 nets and 113
   diodes in the second, 2 nets and 37 diodes in the third, each followed
   by a detailed route with 0 violations; 1 net stayed over. The repair's
   route with congestion allowed met no DRT-0352.

The round took 74 minutes (22:09 to 23:23) and the finish stage 4
minutes. One fault of the round was seen in its log: the 75 resized cells
whose names hold escaped brackets got no placement padding before
legalisation (``get_cells`` on a Tcl list of such names finds none,
STA-0349), so only the new cells had a site of space on each side. The
script is left as it ran, so that the stage rebuilds this run's database.

4 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 7 --record`` on the finish
stage's database took 25 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 25 passed; failed: slack; open: antenna, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Table 1. Sign-off of r08a and r09

   ==========================================  =====================  =====================
   Item (ss_100C_1v60 unless named)            r08a                   r09
   ==========================================  =====================  =====================
   Setup slack, func                           -0.294 ns              -0.459 ns
   Endpoints missing setup                     2                      5 (1.307 ns in all)
   clk_core port skew                          0.706 ns               0.263 ns: passes
   Clock-pin slew at tt_025C_1v80              passes                 133.8 ps: passes
   Pins over the slew limit                    174                    4
   Pins over the capacitance limit             11                     2 (1 at tt)
   Nets over the antenna ratio                 2                      1
   Router violations, DRC, LVS                 0, pass, pass          0, pass, pass
   Static IR drop                              0.817% (14.7 mV)       0.781% (14.1 mV)
   Power, workload run                         114.75 mW              114.73 mW
   ==========================================  =====================  =====================

.. table:: Table 2. Worst slack, run r09 sign-off (ns)

   =====  ==============  ==============  ==============
   Mode   Corner          Setup           Hold
   =====  ==============  ==============  ==============
   func   ss_100C_1v60    -0.459          +0.292
   func   tt_025C_1v80    +1.291          +0.106
   func   ff_n40C_1v95    +1.888          +0.060
   shift  ss_100C_1v60    +3.770          +0.292
   shift  tt_025C_1v80    +6.975          +0.106
   shift  ff_n40C_1v95    +8.217          +0.060
   =====  ==============  ==============  ==============

The clocks check passes for the first time (22 of 22 items): the clk_core
port registers lie within 0.263 ns of the mean, and the worst register
clock pin at tt_025C_1v80 is at 133.8 ps. Setup fails at func
ss_100C_1v60 only. The worst path runs from u_parser[7] buffer_head[1]
(sdfrtp_2, 20 loads, 116 fF, 1.36 ns from clock to Q) through the arbiter
to u_parser[0] reserved[2], launched 0.41 ns after its capture register's
clock, and needs 0.459 ns. The round read +0.074 ns on that path on the
extraction before its route, so its route of 13,455 nets cost the path
about 0.53 ns: the sizing judged each swap on the wires that the route
then replaced. The electrical misses left are u_parser[4] ``_3090_``
(157 fF against 117 fF, 1.98 ns at its load u_arbiter ``_1864_``) and bank
1's dout1[4] (29.37 fF against 27.56 fF, 28.75 fF at tt_025C_1v80). The
net over the antenna ratio is u_probe's din0[0] on met4 (16,553 against
12,698), which the repair could give no more diodes (GRT-0243).
Everything else passed.

5 Next
======

Two of the five setup misses are not on the parser path: scan_in[3] and
scan_in[4] reach the chain heads that the round moved (u_fifo[2]
read_bin[2] and u_lane_ctrl[1] lane_select[3]) through the hold delay
cells put in at the route stage for the lane read registers that headed
those chains before, whose clocks came 0.87 ns later: on scan_in[3] a
dlygate4sd3_1 of 1.21 ns at ss_100C_1v60, which leaves it 0.261 ns short
in the functional mode. A second round on this run's routed database
sizes on the extraction of its own wires and makes such delay cells
faster where hold allows, and its route changes far fewer nets than the
first round's chain and clock moves did (run r10, ``ECO_ROUNDS = 2``).

The functional ECO was started on this run's final database beside the
second round, as a fallback for the second revision. The command that
stopped the second round's first try (section 2 of run r10's record) ended
its third route session too, and it was not started again, since its base
was to change.
