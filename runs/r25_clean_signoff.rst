.. ===========================================================================
.. r25_clean_signoff.rst : make signoff from a clean clone, early-branch feeds
.. ===========================================================================

=====================================================
Run r25: make signoff from a clean clone (062ad65)
=====================================================

1 Purpose
=========

``make signoff NUM_CORES=14`` on a clean clone of commit 062ad65 with an
empty build folder: the cloned-gate tree of run r23b with the
early-branch feeds of trial r24a (record ``r24_clock_feeds.rst``). It is
the first run of the ECO stage's fixed form (tie cells unlocked, clock-pin
slew rule 0.225 ns at ss_100C_1v60) from its start, and answers finding F6
(``make signoff`` from a clean checkout, with its time and verdict).

A first start on commit d5549c9 (SRAM feeds 300 um from their pins) at
07:23 stopped in the global route stage at 07:41 with 108 tracks of
overflow after 30 congestion iterations (GRT-0116, the stock stop); its
stages before were those of trial r24d. This run started at 08:01.

2 Stages to the routed database
===============================

.. table:: Table 1. Stages of run r25

   ==================  ========  ===============================================
   Stage               Time (s)  Figure
   ==================  ========  ===============================================
   synthesis           2         netlist database sha1 449bde3a354c
   floorplan           21        database sha1 2de6b90e811f
   global placement    357       database sha1 282d30a4f2be, equal to runs r23a
                                 and r23b
   resize              72        database sha1 9309ef95cba0
   detailed placement  85        database sha1 5742ee1c9723, equal to runs r23a
                                 and r23b
   clock tree          162       database sha1 aee4bba8a312, equal to trial
                                 r24a's (13 early-branch feeds, 110 copy
                                 repeaters, 16 SRAM feeds; the east port-1
                                 pins of banks 1 and 3 warned as unfed)
   global route        n/a       0 overflow, 864,509 / 319,322 tracks
                                 (36.94%), equal to trial r24a's; 2,283, 960,
                                 368, 158 and 69 diodes
   ==================  ========  ===============================================

Times are the stage logs' elapsed times at 14 threads (synthesis, the
stage's own log; floorplan, its four steps).
