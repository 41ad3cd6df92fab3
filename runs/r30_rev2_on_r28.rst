.. ===========================================================================
.. r30_rev2_on_r28.rst : the second revision, by ECO on run r28's layout
.. ===========================================================================

=========================================================
Run r30: functional ECO of the second revision on r28
=========================================================

1 Purpose
=========

This run makes the second revision (probe code 10 as a zero element,
Gianyar-EFC design specification, section 11) on the base of record, run
r28, with ``make eco-layout ECO_THREADS=5`` in run r28's clone brought to
commit 2792092, and judges it with ``signoff run
signoff/gianyar_efc_eco.toml -j 5 --record``. It replaces run r16 (on run
r15) as the second revision of record.

2 Stops before this run
=======================

Two earlier tries of ``make eco-layout`` on run r28's database, at 8 and
10 threads, stopped on a segmentation fault of OpenROAD in the ECO
route's antenna repair (``RepairAntennas::setDiodeLoc``). The same stop
came in a few minutes in a session that ran ``repair_antennas`` alone on
run r28's final database with a ratio margin of 80%. It did not come on
run r26's final database, whose diodes are numbered 1 to 4,968 without a
gap, nor on run r28's with its diodes renamed first. Run r28's base holds
4,981 diodes numbered up to ANTENNA_5058, since the ECO stage's fifth
round took 88 diodes off a buffer chain; the reading is that the repair
gave a new diode a name already taken (the repair's source was not at
hand).

* Commit ea4ff5c renamed the base's diodes round each repair. The repair
  then ran, but the next detailed route found one new diode's pin
  without an access point (DRT-1231), and the next session, which starts
  from the base again, had no such cell to clear round.
* Commit 6f8ccf9 lists such a pin with its place, so that a session
  without its cell clears round the cells at that place
  (``eco/eco_access.tcl``; seen to stop with its message on an entry
  without a place).
* With both, the session after the repair found 88 of the base's diodes,
  which had not moved, and the new one without access: the router keeps
  its own copy of the design between routes and does not follow a
  rename. Commit 2792092 holds the base's diodes under other names from
  the start of the session to the end of its last detailed route
  (``flow/antenna_names.tcl``) and gives the names back then; the new
  diodes are named ANTENNA_ECO_<n>.

3 Steps and counts
==================

The patch is the same as in run r16: 48 endpoints differ, 40 cells (8
code_high flops) are copied in, 16 pins are reconnected and 7 inputs of
new cells move to a nearer buffered copy of their net. The drive step
put buf_4 drivers at five base drivers whose new loads lie 283 to 435 um
away and at four l2_write outputs of the lane controls, buf_8 at the
probe table's four dout1 pins, and its repair resized 6 cells and added
2 buffers; none of the patch's pins was left over a limit. The first
route session stopped on the reset pin of
``u_fifo[2].u_fifo/storage[9]`` (DRT-1231), as in runs r11 and r12; the
second routed 1,158 nets again in 887 s and ended without violations.

.. table:: Table 1. Antenna passes of run r30 (second session)

   ====  ==========  ======
   Pass  Nets over   Diodes
   ====  ==========  ======
   1     15          71
   2     4           45
   3     1           38
   4     0           --
   ====  ==========  ======

.. table:: Table 2. Counts of the ECO (eco_report.txt)

   ===============================  ===================================
   Item                             Count
   ===============================  ===================================
   Cells added, diodes apart        55 (limit 80): 40 of the patch,
                                    13 drive buffers, 2 repair buffers
   Antenna diodes added             154 (209 cells in all)
   Cells removed                    0
   Cells resized (of the base)      0
   Cells moved                      0 (limit 400)
   Nets routed again                1,351 (by the report's wire
                                    comparison)
   Endpoints verified equal         12,517
   Macros, grid shapes, clock tree  0 changed; 8 clock sinks added
   ===============================  ===================================

The second session took 2,553 s from load to the written database
(detailed route 887 s, antenna passes 1,437 s), and the report and GDS
169 s; the whole ``make eco-layout`` ran from 19:54 to 20:43 (48
minutes), the first session included. ``make eco-check`` found the
final database equal to the patched netlist at 12,517 endpoints.

4 Sign-off
==========

``signoff run signoff/gianyar_efc_eco.toml -j 5 --record`` took 27
minutes and ended:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Goals stay open on the die area alone (the base's outline, kept by the
ECO, its pending row); cells_added reads 55 (at most 80) and cells_moved
0 (at most 400). Equivalence, frozen (pins, pin order, outline, clock
tree, met5 and via4), electrical, antenna, DRC, LVS, IR drop (0.859%),
power (114.4 mW), clocks (port skew 0.182 ns), bench with the three
zero-element runs, coverage and mutants on the patched sources pass.
``runs/signoff.csv`` holds this run's figures for the second revision.

.. table:: Table 3. Worst slack of the base (run r28) and the second revision (run r30), ns

   =====  ==============  ===============  ===============
   Mode   Corner          Setup r28 / r30  Hold r28 / r30
   =====  ==============  ===============  ===============
   func   ss_100C_1v60    +0.206 / +0.184  +0.210 / +0.211
   func   tt_025C_1v80    +1.704 / +1.705  +0.113 / +0.114
   func   ff_n40C_1v95    +2.138 / +2.138  +0.051 / +0.050
   shift  ss_100C_1v60    +3.867 / +3.866  +0.210 / +0.211
   shift  tt_025C_1v80    +7.014 / +7.013  +0.113 / +0.114
   shift  ff_n40C_1v95    +8.227 / +8.227  +0.051 / +0.050
   =====  ==============  ===============  ===============

5 Views
=======

``make views-handoff VARIANT=rev2`` on this run's database built and read
back every view in 6 minutes, every item passing; the Liberty models lie
within 2 ps of the block's own port timing at each corner
(``compare.txt``).

6 Release run
=============

``signoff run signoff/gianyar_efc_eco.toml --release -j 3 --out
build/signoff/release_rev2`` on the same database took 41 minutes and
ended ``SIGNOFF FAIL gianyar_efc_eco (not signed off): 30 passed; failed:
goals``: the die area is the only item that fails (the release bars take
no pending row); the record check passed against this run's figures.
