.. ===========================================================================
.. r28_fifth_round.rst : run r27 with the ECO stage's fifth round
.. ===========================================================================

=====================================================
Run r28: run r27 with the ECO stage's fifth round
=====================================================

1 Purpose
=========

Run r27 (record ``r27_clean_signoff.rst``) failed sign-off on one pin,
bank 4's ``din0[31]`` at 1.843 ns, at the end of a chain of three buffers
that stood 600 um off the way from its source to the pin. Commit c97fa1f
gives the ECO stage a fifth round that moves such a chain onto that way
and takes the antenna diodes off its nets (``flow/eco_size.tcl``,
``efc_buffer_chains_on_path``), and sets ``ECO_ROUNDS`` to 5. Rounds 1
to 4 are unchanged by that commit: the new procedure runs only from round
5, and the list of moved cells that legalisation leaves unlocked is empty
before it.

2 Method
========

In run r27's clone, brought to commit c97fa1f, round 5 was run from run
r27's ``5_4_eco_4.odb`` with the ECO stage's recipe commands at ten
threads (the thread count of run r27), then the finish recipe (fill,
GDS), then ``signoff run signoff/gianyar_efc.toml -j 10 --record`` and the
own checks one by one. ``make signoff`` on a clean clone of c97fa1f at
ten threads would run rounds 1 to 4 as run r27 did and this round after
them, by the argument above; that whole run has not been made.

3 ECO round 5
=============

15:48 to 15:56 (8 minutes), then the finish in 2 minutes.

.. code-block:: text

   ECO round 5, before: setup 0.206 ns, hold 0.050 ns, slew 1, capacitance 0, fanout 0, antenna nets 0
   ECO chain: u_bank\[4\].u_bank/wire7201 sky130_fd_sc_hd__buf_16 from (496.8, 1871.4) to (663.2, 1192.8), step 1 of 4 from place5397 to u_bank[4].u_bank/u_sram/din0[31]
   ECO chain: u_bank\[4\].u_bank/eco_drive_buffer_3_07342 sky130_fd_sc_hd__buf_16 from (507.4, 1871.4) to (581.6, 1120.7), step 2 of 4 from place5397 to u_bank[4].u_bank/u_sram/din0[31]
   ECO chain: u_bank\[4\].u_bank/eco_drive_buffer_4_07344 sky130_fd_sc_hd__buf_16 from (513.8, 1868.6) to (500.0, 1048.7), step 3 of 4 from place5397 to u_bank[4].u_bank/u_sram/din0[31]
   ECO chain: 88 antenna diodes taken off the chain's nets
   ECO round 5: 4 cells new, resized or moved, 9 cells on their nets, 99 nets to route again

The round's sizing first took the last buffer from buf_8 to buf_16, and
round 4's rule for SRAM outputs buffered ``u_bank[4]`` ``dout1[17]``
(26.32 fF). The detailed route ended with 0 violations and the antenna
check with 0 nets over, so no antenna repair ran and the chain carries no diode.

4 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 10 --record``, 16:00 to 16:15:
**SIGNOFF OPEN**, 28 passed; goals open on the die area alone (its
pending row); lock passed; record not applicable (the run wrote its
figures to ``signoff.csv``). Electrical: no pin over; worst slew
``u_probe/u_sram/addr0[2]`` at 1.258 ns at ss_100C_1v60.

.. table:: Table 1. Worst slack of run r28 (sign-off ``slack``), ns

   =====  ============  =======  ======
   Mode   Corner        Setup    Hold
   =====  ============  =======  ======
   func   ss_100C_1v60  +0.206   +0.210
   func   tt_025C_1v80  +1.704   +0.113
   func   ff_n40C_1v95  +2.138   +0.051
   shift  ss_100C_1v60  +3.867   +0.210
   shift  tt_025C_1v80  +7.014   +0.113
   shift  ff_n40C_1v95  +8.227   +0.051
   =====  ============  =======  ======

Clocks: port skew 0.183 ns (clk_core at ss_100C_1v60), clock-pin slew
133.62 ps at tt_025C_1v80. IR drop 0.848% on VDD and 0.855% on VSS
(15.4 mV), power 114.4 mW, cell area 479,546 um2.

5 Own checks
============

Scan flush, four-state reset, floorplan and ECO provision pass. The clock
report fails as in run r27, on the one figure:

.. code-block:: text

   clk_core  ss_100C_1v60  registers       6328   2.946   3.184   3.500   0.554
   clk_core  ss_100C_1v60  SRAM clk0/clk1    18   3.014   3.340   3.452
   clk_core  tt_025C_1v80  registers       6328   1.624   1.782   1.955   0.331
   clk_core  ff_n40C_1v95  registers       6328   1.067   1.170   1.276   0.209
   FAIL clk_core insertion ss_100C_1v60: max 3.500 ns over every sink, limit 3.500 ns

The latest register is ``u_arbiter/sweep_count[3]`` on leaf 117 of the
free register tree (run r27's record, section 4); the fifth round did not
touch the clock tree. clk_axi's mean is 0.364 ns before clk_core's at
ss_100C_1v60 (limit 0.6 ns).

6 Decision
==========

Run r28's database is the base of record: SIGNOFF OPEN on the die area
alone, like run r15, with the clock tree of the early-branch feeds and
relays, whose skew (0.554 ns) and insertion delay at tt and ff pass and
whose insertion delay at ss_100C_1v60 is 3.500 ns, over the limit by less
than a picosecond (pending row ``clock_insertion_ss``).
