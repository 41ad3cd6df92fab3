.. ===========================================================================
.. r10_second_round.rst : the ECO stage's second round on run r09's wires
.. ===========================================================================

=======================================
Run r10: second ECO round on r09's wires
=======================================

1 Purpose
=========

Run r09 (the ECO stage's first round on r07's routed database) passed the
clocks check but missed setup by 0.459 ns at ss_100C_1v60: the round read
+0.074 ns on its extraction before it routed 13,455 nets again, and two of
the five misses were scan_in paths to moved chain heads behind hold delay
cells. This run is the stage's second round on r09's routed database
(``5_4_eco_1.odb``), then the finish stage and a whole sign-off run, so
that the ECO stage as committed (``ECO_ROUNDS = 2``, commit 4809a51) gives
this run's database from r07's routed one.

The round ran as the recipe runs its second round (``flow/eco_spef.tcl``
then ``flow/eco.tcl`` with ``EFC_ECO_ROUND=2``, ``EFC_ECO_IN=5_4_eco_1``,
``NUM_CORES=8``), started by hand from a script that repeats the recipe's
commands, as in run r09.

2 Tries
=======

- The first try (commit 98a16a0: sizing only, no repair_design on the
  placement estimate) read setup -0.229 ns after its sizing: its two worst
  endpoints were scan_in[3] and scan_in[4], which sizing cannot mend. It
  was stopped in its detailed route; the command that stopped it matched
  the functional ECO's route session on r09's database as well and ended
  it.
- The second try added ``efc_delay_cell_swap`` (``flow/eco_size.tcl``) and
  stopped at once with an abort in OpenSTA after its first swap: it kept
  the timer's path objects across a swap to a cell of another family,
  which rebuilds the graph's edges there. The paths are now read out as
  pin names before any swap, as the setup sizing already did (commit
  4809a51).
- The third try is this run.

3 The round
===========

On r09's routed database, extracted with the kit's rules per corner, the
round's first count equalled r09's sign-off figures:

.. code-block:: text

   ECO round 2, before: setup -0.459 ns, hold 0.056 ns, slew 4, capacitance 2, fanout 0, antenna nets 1

Its steps, from the log of its last session:

1. Clock-pin slew: 7 more register clock pins over 200 ps at
   ss_100C_1v60 (run r09's route had moved their leaf wires) got a
   clkbuf_2 of their own.
2. Chain ends: none moved; the clk_core port registers lay within
   0.276 ns of the clock's mean arrival at all registers.
3. No repair_design on the placement estimate (first round only).
4. Electrical sizing on the extraction: 15 drivers made larger in the
   first of two passes (u_parser[4] ``_3090_`` from nand3_2 to nand3_4
   among them).
5. Hold delay cells: three dlygate4sd3_1 cells on scan_in paths became
   buf_2, each kept with its endpoint's hold slack above 0.2 ns:

   .. code-block:: text

      ECO delay cell: hold7154 sky130_fd_sc_hd__dlygate4sd3_1 -> sky130_fd_sc_hd__buf_2, endpoint u_fifo[2].u_fifo/read_bin[2]$_DFFE_PN0P_/SCD setup -0.247 -> 0.763 ns, hold 0.328 ns
      ECO delay cell: hold7153 sky130_fd_sc_hd__dlygate4sd3_1 -> sky130_fd_sc_hd__buf_2, endpoint u_lane_ctrl[1].u_lane_ctrl/lane_select[3]$_DFF_P_/SCD setup -0.114 -> 0.839 ns, hold 0.332 ns
      ECO delay cell: hold7155 sky130_fd_sc_hd__dlygate4sd3_1 -> sky130_fd_sc_hd__buf_2, endpoint u_parser[0].u_parser/unpack_bits[20]$_DFF_P_/SCD setup 0.164 -> 1.160 ns, hold 0.216 ns

6. Setup sizing: 8 cells made larger on the parser-to-arbiter path
   (among them u_parser[7] buffer_head[1] from sdfrtp_2 to sdfrtp_4),
   worst slack then +0.495 ns; hold repair found nothing to repair.
7. The round then read setup +0.495 ns, hold +0.056 ns, no slew pin and
   one capacitance pin (bank 1's dout1[4]). 33 cells were new, resized or
   moved; with every cell on their nets (598) and the cells within 3 um of
   those, 2,747 nets were routed again.
8. The detailed route took three sessions: the first stopped on two reset
   pins without an access point (DRT-1231), the second on a third
   (u_round perf_grants[6] RESET_B), and the third, with the nets within
   5 um of the three pins routed again (128 nets), ended with 0 violations
   in 8 iterations (about 20 minutes). The antenna loop found 4 nets over
   the ratio, inserted 101 diodes in four iterations, routed with 0
   violations, and left no net over.

The round took 62 minutes (00:18 to 01:20, three sessions) and the finish
stage 7 minutes.

4 Sign-off
==========

``signoff run signoff/gianyar_efc.toml -j 7 --record`` on the finish
stage's database took 29 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 26 passed; failed: antenna, electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The two failures are pending rows with nothing left under them: no net
breaks an antenna rule and no pin breaks the slew limit, so the check asks
for the rows to be removed (``nothing fails under the pending row``).
Both rows were removed, and the capacitance row was given this run's
figure (section 5). The same command on the same database, run again
with that pending list (31 minutes), ended:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

with the same figures in ``runs/signoff.csv``. Electrical is open on the
one capacitance pin and goals on the die area, each under its pending
row.

.. table:: Table 1. Sign-off of r09 and r10

   ==========================================  =====================  =====================
   Item (ss_100C_1v60 unless named)            r09                    r10
   ==========================================  =====================  =====================
   Setup slack, func                           -0.459 ns (5 misses)   +0.342 ns: passes
   Hold slack, worst (ff_n40C_1v95)            +0.060 ns              +0.057 ns
   clk_core port skew                          0.263 ns               0.263 ns
   Clock-pin slew at tt_025C_1v80              133.8 ps               131.2 ps
   Pins over the slew limit                    4                      0
   Pins over the capacitance limit             2 (1 at tt)            1 (1 at tt)
   Nets over the antenna ratio                 1                      0
   Router violations, DRC, LVS                 0, pass, pass          0, pass, pass
   Static IR drop                              0.781% (14.1 mV)       0.796% (14.3 mV)
   Power, workload run                         114.73 mW              114.74 mW
   Cell area                                   483,370 um2            483,714 um2
   ==========================================  =====================  =====================

.. table:: Table 2. Worst slack, run r10 sign-off (ns)

   =====  ==============  ==============  ==============
   Mode   Corner          Setup           Hold
   =====  ==============  ==============  ==============
   func   ss_100C_1v60    +0.342          +0.288
   func   tt_025C_1v80    +1.707          +0.107
   func   ff_n40C_1v95    +2.168          +0.057
   shift  ss_100C_1v60    +3.794          +0.288
   shift  tt_025C_1v80    +6.986          +0.107
   shift  ff_n40C_1v95    +8.221          +0.057
   =====  ==============  ==============  ==============

Every timing item passes in both modes at every corner. The worst setup
path at ss_100C_1v60 is still the parser-to-arbiter path (now from
u_parser[5] buffer_head[0] to u_parser[0] reserved[2]); the round read
+0.495 ns on it before its route, and sign-off +0.342 ns after. The one
electrical miss left is bank 1's dout1[4] (29.37 fF against 27.56 fF at
ss_100C_1v60, 28.75 fF at tt_025C_1v80): its net runs from the SRAM pin to
a repair buffer of lane 1 (``u_lane[1]/wire6996``, buf_4) in the band,
with an antenna diode beside it. An SRAM output cannot be sized; a buffer
at the pin needs one more round, which would change the base under the
second revision.

5 Own checks and open items
===========================

On r10's final database: scan flush 10 of 10 chains (chain lengths 81,
seven of 904, 686 and 684), four-state reset 4 of 4, the floorplan check
(pins, macros, orientation, chains, settings pass; utilization open) and
the ECO provision check (8 lanes) pass. The own clock report, now with
each corner extracted by the kit's rules for it, fails as before on
clk_core insertion delay (4.074 ns at ss_100C_1v60 against 3.5 ns) and
skew (1.273 ns at ss_100C_1v60, 0.709 ns at tt_025C_1v80, against 0.6 ns);
clk_axi's mean lies 0.114 ns before clk_core's at ss_100C_1v60. The
pending rows for these, for the die area and for the capacitance pin hold
r10's figures.

6 Release run
=============

``signoff run signoff/gianyar_efc.toml --release -j 4 --out
build/signoff/release_base`` on the same database took 41 minutes and
ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, rebuilt, levels, faults

The release bars take no pending row, so the capacitance pin and the die
area fail there; the record check compared the run's figures with
``runs/signoff.csv`` and passed (17 of 17).
