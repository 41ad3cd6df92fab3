.. ===========================================================================
.. r17_clean_clone.rst : make signoff from a clean clone, first stages
.. ===========================================================================

==========================================================
Run r17: make signoff from a clean clone (commit 40c673d)
==========================================================

1 Purpose
=========

Runs r07 to r15 built the base database stage by stage, across several
sessions, with the ECO rounds started by hand. This run starts ``make
signoff NUM_CORES=8`` on a clean clone of commit 40c673d with an empty
build folder and the kit's SRAM views made afresh, to show that the
committed scripts alone give the same databases.

2 Result
========

The run was stopped at 19:14, 5 hours 14 minutes after its start, in the
ECO stage's second round, in the detailed route that follows its antenna
repair, so that the work could land. It gives no verdict and no time for the whole
target. Each stage it finished is compared with the stage-by-stage run
that made the same database in Table 1.

.. table:: Table 1. Stages of run r17 against the stage-by-stage runs

   ==================  ========  ================================================  ==========
   Stage               Time (s)  Figure of run r17                                 Earlier
   ==================  ========  ================================================  ==========
   synthesis           97        49,237 cells in the synthesis report              n/a
   floorplan           58        die 2,039.18 x 1,884.96 um (3.844 mm2)            r15, equal
   global placement    774       database sha1 282d30a4f2be                        n/a
   detailed placement  326       database sha1 5742ee1c9723                        n/a
   clock tree          291       insertion 4.064 ns, skew 1.277 ns at ss, placed   r07, equal
   global route        288       0 overflow; 864,673 / 310,643 tracks (35.93%);    r07, equal
                                 2,516, 1,041 and 493 diodes in the first rounds
   detailed route      6,688     violations per pass 35,540, 20,994, 20,267,       r07, equal
                                 5,278, 1,166, 348, 251, 197, 120, 106, 32, 4, 4
                                 and 0; antenna rounds 2,465 to 0 and 721 to 0
   ECO round 1         5,580     counts equal to r09's (lines below); 185 cells    r09, equal
                                 changed and 13,455 nets routed again
   ECO round 2         stopped   setup -0.459 to +0.495 ns, 33 cells changed,      r10, equal
                                 2,747 nets routed again; two sessions stopped
                                 on pins without access (DRT-1231), the third
                                 routed and inserted 10 diodes
   ==================  ========  ================================================  ==========

The clock tree figures are those of the own clock report with parasitics
estimated from placement (``make clock-report CLOCK_ARGS=--estimate``) on
the stage's database. The global and detailed route figures are from the
router's logs, and equal those that run r07's record gives for its
stages. The first ECO round's lines equal run r09's, and the second
round's those of run r10:

.. code-block:: text

   ECO round 1, before: setup -0.205 ns, hold 0.039 ns, slew 703, capacitance 27, fanout 0, antenna nets 4
   ECO round 1, repaired: setup 0.074 ns, hold 0.056 ns, slew 23, capacitance 5, fanout 0, antenna nets not counted
   ECO round 1: 185 cells new, resized or moved, 3358 cells on their nets, 13455 nets to route again
   ECO round 2, repaired: setup 0.495 ns, hold 0.056 ns, slew 0, capacitance 1, fanout 0, antenna nets not counted
   ECO round 2: 33 cells new, resized or moved, 598 cells on their nets, 2747 nets to route again

3 Not done
==========

The end of ECO round 2, rounds 3 and 4, the finish stage, the sign-off run and the own
checks of the target were not reached, so the target's whole time and
verdict are still not on record. From the stages above and the times of
runs r09 to r15, the whole target needs about seven hours at eight
threads: 2.8 hours to the routed database, about 3 hours for the four ECO
rounds, and about an hour for the finish stage, the sign-off run and the
own checks. Rounds 3 and 4 of run r15 ran at six threads, so a run at
eight threads may route them differently from run r15.
