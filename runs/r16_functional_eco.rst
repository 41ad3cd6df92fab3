.. ===========================================================================
.. r16_functional_eco.rst : the second revision, by ECO on run r15's layout
.. ===========================================================================

===================================================
Run r16: functional ECO of the second revision on r15
===================================================

1 Purpose
=========

This run makes the second revision (probe code 10 as a zero element,
Gianyar-EFC design specification, section 11) on the base's final layout
of run r15, with ``make eco-layout ECO_THREADS=8`` and the scripts of run
r12 (commits 78645b4 and 009333d, record ``r12_patch_drive.rst``), and
judges it with ``signoff run signoff/gianyar_efc_eco.toml -j 8 --record``.
It replaces run r11, whose base was run r10.

2 Steps and counts
==================

The patch is the same as in runs r11 and r12: 48 endpoints differ, all in
the lanes and their controls; 40 cells (8 code_high flops) are copied in,
16 pins of the base are reconnected, and 7 inputs of new cells move to
the nearest buffered copy of their net (the same 7 as in run r12). The
patched database equalled the new netlist at 12,325 endpoints before
routing, and the final database did again after routing, antenna repair
and fill (``make eco-check``).

The drive step (``eco/eco_drive.tcl``) found 20 pins of the patch's nets
over a limit on the placement estimate, put a buf_8 at each of the probe
table's four dout1 pins that gained a load, resized 6 patch cells and
added 2 buffers, and left none over. The route ran in one session: the
reset pin that stopped the first session of runs r11 and r12 (DRT-1231)
did not stop this one. It routed 1,026 nets again and ended with 0
violations in 926 s. The antenna repair took four passes:

.. table:: Table 1. Antenna passes of run r16

   ====  ====================================================  ======
   Pass  Nets over                                             Diodes
   ====  ====================================================  ======
   1     9: the four buf_8 outputs to lanes 4 to 7, op_re[1],  54
         the copy to lane 2's code_high, lane control 2's
         l2_write[0], lane 7's code_high, lane 3's eco_net_22
   2     4: the four buf_8 outputs                             46
   3     1: lane 6's buf_8 output                              40
   4     1: window_first[0], routed again beside the diodes    21
   end   0                                                     161
   ====  ====================================================  ======

.. table:: Table 2. Counts of the ECO (eco_report.txt)

   ===============================  ===================================
   Item                             Count
   ===============================  ===================================
   Cells added, diodes apart        46 (limit 80): 40 of the patch,
                                    4 pin buffers, 2 repair buffers
   Antenna diodes added             161 (207 cells in all)
   Cells removed                    0
   Cells resized (of the base)      0
   Cells moved                      0 (limit 400)
   Nets routed again                1,282 (by the report's wire
                                    comparison)
   Endpoints verified equal         12,325
   Macros, grid shapes, clock tree  0 changed; 8 clock sinks added
   ===============================  ===================================

.. table:: Table 3. Time of each step (seconds)

   ===========================  ========
   Step                         Time
   ===========================  ========
   Patch: read to write edits   31.6
   Route: load to global route  45.2 (drive step 35.2)
   Detailed route               926.2
   Antenna repair and routes    2,944.4
   Fill, write                  10.4
   Report and GDS               220.0
   Whole make eco-layout        4,226 (70 min 26 s)
   ===========================  ========

With the diodes counted as cells, the ECO adds 207 cells, over the
requirements' 80; sign-off's cells_added leaves diodes out (section 3).

3 Sign-off
==========

With the pending rows for run r11's slew and capacitance pins removed
(a partial run on this database, ``--only electrical,antenna``, found
nothing under them), ``signoff run signoff/gianyar_efc_eco.toml -j 8
--record`` took 25 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Goals stays open on the die area alone, the base's outline kept by the
ECO (its pending row); cells_added reads 46 (at most 80) and cells_moved
0 (at most 400). Equivalence proves the routed database against the
patched netlist (50 of 50 outputs, 7,787 of 7,787 registers' next states,
clocks and resets, 506 of 506 macro inputs). The frozen check passes:
pins, pin order, outline, clock tree, met5 and via4 unchanged. Electrical
(no pin over at any corner in either mode), antenna, DRC, LVS, IR drop
(0.798% on VDD, 0.812% on VSS, 14.6 mV at most), power (114.8 mW), clocks
(clk_core port skew 0.262 ns, clock-pin slew 134.8 ps at tt_025C_1v80),
bench, coverage and mutants on the patched sources pass.

.. table:: Table 4. Worst slack of the base (run r15) and the second revision (run r16), ns

   =====  ==============  ===============  ===============
   Mode   Corner          Setup r15 / r16  Hold r15 / r16
   =====  ==============  ===============  ===============
   func   ss_100C_1v60    +0.338 / +0.344  +0.281 / +0.285
   func   tt_025C_1v80    +1.703 / +1.703  +0.105 / +0.106
   func   ff_n40C_1v95    +2.165 / +2.165  +0.057 / +0.057
   shift  ss_100C_1v60    +3.795 / +3.794  +0.281 / +0.285
   shift  tt_025C_1v80    +6.986 / +6.986  +0.105 / +0.106
   shift  ff_n40C_1v95    +8.221 / +8.221  +0.057 / +0.057
   =====  ==============  ===============  ===============

4 Views
=======

``make views-handoff VARIANT=base`` on run r15's database and
``VARIANT=rev2`` on this run's built and read back with every check
passing (10 minutes each; models within 3 ps of the block's own port
timing at each corner, ``compare.txt``), and ``tests/test_views_handoff.sh``
on r15's views gave 6 passed, 0 failed.

5 Release run
=============

``signoff run signoff/gianyar_efc_eco.toml --release -j 8 --out
build/signoff/release_rev2`` on the same database took 24 minutes and
ended ``SIGNOFF FAIL gianyar_efc_eco (not signed off): 30 passed; failed:
goals``: the die area is the only item that fails.
