.. ===========================================================================
.. r26_driver_buffers.rst : ECO round 4 of run r25 again, with driver buffers
.. ===========================================================================

=========================================================
Run r26: run r25's last ECO round with driver buffers
=========================================================

1 Purpose
=========

Run r25 (record ``r25_clean_signoff.rst``) failed sign-off's electrical
check on one net: ``u_arbiter/probe_addr0[4]`` at 1.542 ns of slew and
350.9 fF at ss_100C_1v60, against 1.5 ns and the driver's own 350.7 fF.
Its driver, a sedfxtp_4 scan flip-flop, is the largest of its family, and
its net carries twelve antenna diodes, two repair buffers beside the
probe table and the scan input of ``probe_addr0[8]``. Every one of the four
ECO rounds read it at 1.54 ns and left it, since the stage only sized
drivers and buffered macro outputs.

Commit 0b7830e adds a rule to the ECO stage (``flow/eco_size.tcl``,
``efc_stuck_driver_buffers``): from the second round on, a standard-cell
driver that sizing leaves over the slew limit (tightened to 1.30 ns, as
for the sizing) or the capacitance limit at its largest size gets a
buf_8 at its output pin, driving all the net's loads. This run tries the
rule on run r25's own databases before a whole run takes it.

2 Method
========

A clone of commit 0b7830e beside the repository, with a copy of run
r25's build folder. ECO round 4 was run again from run r25's
``5_4_eco_3.odb`` and its extraction, with the recipe's commands of the
ECO stage at four threads (round 4, input ``5_4_eco_3``), then the
finish recipe (fill, GDS), then ``signoff run signoff/gianyar_efc.toml
-j 4`` with a folder of its own, without ``--record``. Rounds 1 to 3 and
every stage before are run r25's (commit 062ad65); the rule itself
first acts in round 2, so a whole run of commit 0b7830e differs from
this one from round 2 on.

3 ECO round 4
=============

.. code-block:: text

   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_0 at (1080.08, 1132.8825) after u_arbiter/op_address[1]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_1 at (1063.06, 1108.3975) after u_arbiter/probe_addr0[4]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_2 at (1058.92, 1067.6025) after u_arbiter/probe_addr0[8]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_3 at (1048.8, 1073.0425) after u_arbiter/probe_addr0[5]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_4 at (1051.1, 1089.3625) after u_arbiter/probe_addr0[7]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_5 at (1044.2, 1064.8775) after u_arbiter/probe_addr0[6]$_DFFE_PP_/Q
   ECO sizing: sky130_fd_sc_hd__buf_8 eco_drive_buffer_4_6 at (1111.815, 1149.03) after u_round/_6856_/Y
   ECO round 4, before: setup 0.217 ns, hold 0.053 ns, slew 16, capacitance 0, fanout 0, antenna nets 0
   ECO round 4, repaired: setup 0.217 ns, hold 0.053 ns, slew 2, capacitance 0, fanout 0, antenna nets not counted
   ECO round 4: 17 cells new, resized or moved, 127 cells on their nets, 640 nets to route again

Seven drivers were over 1.30 ns at their largest size: the six probe and
operand address flip-flops of the arbiter and one nor4_4 of the round
control. The ten SRAM output buffers of the round are run r25's rule and
cells. The "slew 2" after the repair was not traced to its pins: the
new nets have no parasitics until they are routed (the timer falls back
to wire-load models, EST-0027), and the count on the global-route
estimate after the route is 0. The detailed route
of the 640 nets ended with 0 violations; the round took 18 minutes at
four threads, the finish 2 minutes.

4 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 4``, 12:56 to 13:22 (27
minutes): **SIGNOFF FAIL**, 28 passed; failed record (the run was not
``--record``, so its figures differ from those of run r15 in
``signoff.csv``: excepted endpoints 3,288 against 3,316, wire length
2.2695e6 against 2.2135e6 um); goals open on the die area (its pending
row). The lock check passed (the clone stood beside the repository).
Every other check passes. Electrical: no pin over at any corner; the
worst slew is ``u_probe/u_sram/addr0[1]`` at 1.286 ns at ss_100C_1v60,
the worst capacitance ``u_bank[4].u_bank/u_sram/dout1[17]`` at 25.43 fF
against 27.56 fF.

.. table:: Table 1. Worst slack of run r26 (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  +0.307   +0.178
   func   tt_025C_1v80  +1.707   +0.092
   func   ff_n40C_1v95  +2.167   +0.057
   shift  ss_100C_1v60  +3.852   +0.178
   shift  tt_025C_1v80  +7.028   +0.092
   shift  ff_n40C_1v95  +8.245   +0.057
   =====  ============  =======  ======

The worst setup path at ss_100C_1v60 is now within parser 7
(``buffer_head[0]`` to ``reserved[1]``, +0.307 ns); run r25's +0.217 ns
was on the buffered address nets. Clocks: port skew 0.197 ns (clk_core,
against 0.5 ns), clock-pin slew 133.62 ps at tt_025C_1v80 (against 150
ps). IR drop 0.747% on VDD and 0.760% on VSS (13.7 mV), power 114.3 mW.

5 Decision
==========

The rule takes the one failing net of run r25 within its limits at no
cost in slack, so it stays in the ECO stage. The run's databases mix two
commits (stages to round 3 from 062ad65, round 4 from 0b7830e) and are
not the verdict of record; ``make signoff`` on a clean clone of commit
0b7830e (run r27) is.
