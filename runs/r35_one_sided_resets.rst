.. ===========================================================================
.. r35_one_sided_resets.rst : layout of the mended one-sided resets
.. ===========================================================================

==================================================
Run r35: layout of the mended one-sided resets
==================================================

1 Changes
=========

Run r35 is ``make signoff NUM_CORES=12`` on a clean clone of commit
646ee37 in the build cache with an empty build folder, started at 05:19.
It carries two changes of the RTL and one of the flow against run r34.

The register port slave lowers its readys at once when ``rst_axi_n`` is
asserted, as the master withdraws its valids, and changes the request
toggle one edge after the handshake, from a single flop (``accepted``)
that records whether the port was out of reset on the handshake's edge.
Before, ``write_offer`` and ``read_offer`` were cleared only on the next
edge, so a write or a clearing read that the master had withdrawn was
performed all the same. The stream FIFO takes each byte into a hold
register and stores it one edge later, so its write pointer and storage
take no input of the port. Before, they sampled ``s_tvalid``, which a
sender reset with ``rst_dsp_n`` drops between edges.

.. table:: Table 1. Checks of the two mends

   ===================================  ===================================  ==============
   Check                                Before (RTL of commit 700747b)       After (7834632)
   ===================================  ===================================  ==============
   bench run reset_axi_cut, LANES = 8   14 errors                            pass
   bench run reset_axi_cut, LANES = 4   14 errors                            pass
   reset crossing check, rst_dsp_n      1,913 mismatches, 100 of 100 trials  0
   reset crossing check, others         0                                    0
   make bench                           (run added)                          12 passed
   make proofs                          7 passed                             7 passed
   ===================================  ===================================  ==============

The global route stage allows each of its routes up to 10 tracks of
overflow for the detailed router and stops above that (commit 646ee37,
``flow/grt_overflow.tcl``). Run r34's first route had stopped with 81
tracks at 30 congestion iterations. The first route now runs 100.
The other commits between run r34 and commit 646ee37 change the
testbench, documents and run records only.

2 Stages
========

.. table:: Table 2. Stages of run r35

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   synthesis                  49,593 cells
   placement           05:33
   clock tree          05:38  every clock pin on its own clock and gate (7,924
                              pins); 2 moved registers kept on their own trees;
                              SRAM clock relays 0
   global route        05:48  first route 0 tracks of overflow; 6 after
                              repair_design and after repair_timing; antenna
                              repair 705 to 30 violations (9 nets, 10 pins
                              left); WNS 0.00 ns at the estimate; 195 slew and
                              13 capacitance pins over, most on the antenna
                              diodes of the u_regs/g_count[13] gate enable net
                              (2.16 ns)
   detailed route             39,445 to 0 violations; detailed_route 3,574 s
                              (run r33: 4,892 s)
   antenna repair             283 diodes in the first pass; the run was in the
                              repair's detailed route at 07:04
   ==================  =====  ==================================================

The run ended at about 07:04, when its machine was shut down, in the
detailed route of the stage's antenna repair. The build cache did not
survive, so no database of run r35 stands. Run r36 makes the same layout
again from a clean clone (``runs/r36_one_sided_resets.rst``).

3 SRAM clock pins at the global route
=====================================

A probe on run r35's tree (a first global route of 100 iterations at
three threads, not part of the flow) read the SRAM clock arrivals at the
global route's estimate. The east banks' port-1 pins were late: bank 1
3.642 ns, bank 3 3.632, bank 5 3.621, bank 7 3.628 and the probe table's
clk1 3.664 ns, against 2.70 to 3.36 ns at the other SRAM pins and 3.530
ns at the latest register; worst setup slack -0.32 ns before repair.
Their feeds hang on leaves of the tree builder's macro tree (for example
``clknet_leaf_19_clk_core_tap``, 1,443 um of half-perimeter, its feed
at x = 1,874 um), the cause that made run r33's west port-1 pins late.

4 Trial t36
===========

Trial t36 ran the clock tree step on run r35's placement in a clone with
``runs/r33a_sram_relay.patch`` and ``runs/r33b_clock_padding.patch``
applied, at three threads. The relay found no pin to serve (0 relays),
so the SRAM clock arrivals stayed at 3.62 to 3.66 ns. The padding took
the densest 50 um window of the core from 87.6% to 81.5% of its rows
(the second from 84.2% to 80.8%), and its first global route (100
iterations) left 7 gcells with one track over in its last report. It
gave no clock benefit, so it was not adopted.
