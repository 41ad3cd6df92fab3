.. ===========================================================================
.. r31_clean_signoff_eco.rst : make signoff-eco on run r29's clean clone
.. ===========================================================================

=========================================================
Run r31: ``make signoff-eco`` on run r29's clean clone
=========================================================

Run r29's clone (a clean clone of commit 7480770 with its base built by
``make signoff``) was brought to commit 02ced71, whose base inputs are
the same, and ``make signoff-eco NUM_CORES=5`` ran from 22:08 to 23:27
(79 minutes). ``make finish`` redid nothing; ``make eco-layout`` made the
second revision on run r29's database as run r30 did on run r28's: the
first route session stopped on the reset pin of
``u_fifo[2].u_fifo/storage[9]`` (DRT-1231), the second ended without
violations; 55 cells added besides 154 antenna diodes, 0 moved, and the
final database equals the patched netlist at 12,517 endpoints.

.. code-block:: text

   SIGNOFF OPEN gianyar_efc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Goals stay open on the die area alone; the record check passed within 2%
of run r30's figures. Worst slack, setup/hold: func ss +0.184/+0.211,
tt +1.705/+0.114, ff +2.138/+0.050 ns; shift ss +3.866/+0.211, tt
+7.013/+0.114, ff +8.227/+0.050 ns.

The own checks on the second revision gave 4 passed and 1 failed: scan
flush, four-state reset and floorplan pass; the clock report fails on
clk_core's insertion delay at ss_100C_1v60, 3.507 ns against 3.5 ns over
6,336 registers (skew 0.555 ns), where the base gives 3.500 ns; the
eight new flops join existing leaves, and the 7 ps were not traced.
No ``--release`` run was made on this database; run r30's, on the same
figures, failed on the die area alone.
