.. ===========================================================================
.. r34_clock_domains.rst : the mended clock tree step, make signoff from the tree
.. ===========================================================================

====================================================================
Run r34: the mended clock tree step, ``make signoff`` from the tree
====================================================================

1 Purpose
=========

Run r33's database carries a clk_dsp register on a clk_core leaf (record
of run r33, section 8), so its layout must be made again from the clock
tree stage. Run r34 is ``make signoff NUM_CORES=14`` on a clean clone of
commit 2a6cb90 in the build cache, whose build folder held copies of run
r33's results up to the placement: the stamps of synthesis, floorplan and
placement match, so make redid nothing before the clock tree stage. The
run started at 03:34.

2 Clock tree
============

The stage ran from 03:34 to 03:38 (4 minutes):

.. code-block:: text

   SRAM clock pins fed from the register tree: 18
   SRAM clock relays: 0
   Registers moved from inner tree nets to leaves: 1 of 1
   Clock pins on their own clock and gate: 7842

The clock of every clock pin is the same after the stage as before its
trunk, so the fault of run r33 is gone from this database.

3 Global route
==============

The first global route stopped the run at 03:44 (GRT-0116):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met2            286597        112213           39.15%             0 /  1 /  1
   met3            239276         73912           30.89%             2 /  0 / 38
   met4            156953         44666           28.46%             0 /  3 / 42
   Total           908260        318730           35.09%             2 /  4 / 81

The congestion report names two gcells, both at north-facing dout1 edges:
x = 662 um, y = 1,387 um at bank 6 (capacity 0, usage 1,
``bank_rdata[128]``) and x = 290 um, y = 476 um at the top of bank 0
(capacity 1, usage 2, ``bank_rdata[10]`` and ``[22]``). Run r33's first
start stopped at the same edges (120 tracks, x = 531 um at bank 0 and
x = 628 um at bank 4), and its second start, with the met2 and met4
adjustments of commit 18d4a17 and the clock tree that moved the register
to a clk_core leaf, routed with none. The placement is the same in both
runs; the clock trees differ by one register's leaf. So the global route
of this floorplan ends on a knife edge at the dout1 edges, where a gcell
holds one vertical track or none, and a change as small as one clock pin
decides it.

Four trials on run r34's clock tree database (``runs/probes/sram_clock_grt.tcl``
with the changes below, first global route with congestion allowed, 7
threads each, 03:46 to 03:58) give Table 1. The setup figure is before
the route's repair.

.. table:: Table 1. Trials of run r34's first global route

   =====  ==============================  ========  ===================================  =========
   Trial  Change                          Overflow  Where                                Setup, ns
   =====  ==============================  ========  ===================================  =========
   T1     100 congestion iterations       1 gcell   arbiter, x = 1,028, y = 1,139 um     -0.98
   T2     met3 adjustment 0.05            3 gcells  band, x = 911, y = 890 to 918 um     -1.21
   T3     T1 and T2                       3 gcells  as T2                                -1.21
   T4     T1 and met2 adjustment 0.15     1 gcell   band, x = 959, y = 1,256 um          -0.95
   =====  ==============================  ========  ===================================  =========

More iterations clear the dout1 edges, and what is left is one track in
one to three gcells of the central band, the first of them in the densest
window of section 7 of run r33's record, among the gate copies and
repeaters of one tap. The first global route of this floorplan thus sits
at the band's capacity: small changes move one track of overflow from
gcell to gcell and do not remove it. None of the trials is in the flow.
The choices left are to let a first route with a few single-track
overflows go on to the detailed route and judge it there, or to lower
the band's density (the stacked clock cells, the cell count of 49,631,
or a wider band on a die already over its area); none is tried.

4 What was not reached
======================

The detailed route, the ECO stage, the finish, the whole sign-off of
either configuration, the own checks, the second revision, the
``--release`` runs and the hand-off views.
