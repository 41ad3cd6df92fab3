.. ===========================================================================
.. r01_trial_synthesis.rst : cell count at LANES = 8 and LANES = 4
.. ===========================================================================

=================================
Run r01: trial synthesis
=================================

1 Purpose
=========

The first synthesis of the full RTL counts the cells at both settings of
``LANES`` and measures the standard-cell area A that sizes the outline.
Both runs used the flow's synthesis settings for the slow corner
(ABC_AREA = 1, no adder map, SYNTH_ARGS = -noabc, hierarchical
synthesis) on the RTL of commit 2930e16, with ``make synth`` in the
variants ``trial8`` and ``trial4``.

2 Results
=========

The synthesis statistics (``synth_stat.txt``) give the figures in Table 1.
Cells are standard cells, buffers and ties included, macros excluded. The
area is before scan replacement.

.. table:: Table 1. Trial synthesis

   ======  =======  ======  ============  ========  ===============================
   LANES   Cells    Flops   Area (um2)    Buffers   Pair updates per kcycle (plan)
   ======  =======  ======  ============  ========  ===============================
   8       49,701   7,789   388,974       2,430     8000
   4       45,404   6,965   354,113       2,093     4000
   ======  =======  ======  ============  ========  ===============================

The 34,000-cell estimate was made before synthesis buffers and with a
lighter mapping. The delay-oriented mapping that the slow corner needs
gives more, smaller cells. Both settings stay under the size limit of
1.5 x 68,000 cells.

3 Choice
========

LANES = 4 saves 4,297 cells (8.6%) and 34,861 um2, but each sample then
takes two cycles and the rate falls to 4000 pair updates per thousand
cycles, half the goal of 8000. LANES = 8 is the only setting that meets
the throughput goal, so it is the setting nearest the estimate that does,
and it is kept.

4 Area for the outline
======================

A counts every flop as its scan twin (48,757 um2 more) and the taps
(about 20,100 um2), which gives A = 0.456 mm2 before placement. The plan's
formula gives a core of 2.480 mm2 + A / 0.44 = 3.52 mm2 at 44%, but the
planned arrangement needs 1967.42 x 1882.24 um (3.703 mm2, aspect 1.045),
as the Gianyar-EFC floorplan document derives. The outline is therefore the
smallest that holds the arrangement, and the utilization at the floorplan
is 37.2% (37.5% measured after global placement, run r02). The shortfall
stands as an open item.
