.. ===========================================================================
.. r04_first_full_pass.rst : first route to GDS and whole sign-off run
.. ===========================================================================

=================================
Run r04: first full pass
=================================

1 Purpose
=========

The full design is taken from synthesis through placement, clock trees,
routing, an ECO stage and fill to GDS, and judged by a whole ``signoff
run`` in both modes (func and shift) at the three corners. The stages ran
as ``make place``, ``make cts route`` and ``make eco finish`` in the
variant ``base``, six to twelve threads, and are reproduced by commit
8f897bf. Commit 605e69c later renamed the flow's own buffers apart from
their nets, which the ECO stage of this run did on the database (432
instances), and changes nothing else.

2 Stages
========

The stages and their times are given in Table 1. The outline is that of
run r03's last trial: core 2102.20 x 2031.84 um.

.. table:: Table 1. Stages

   ============================================  ===========  ===============================================
   Stage                                         Time         Result
   ============================================  ===========  ===============================================
   synthesis                                     0:37         49,228 cells, 386,305 um2
   floorplan, scan swap, grid                    0:20         utilization 25.9% by the plan's definition
   global placement, stitch, corridor buffers    6:41         10 chains, 322 corridor buffers on 315 nets
   resize and detailed placement                 3:03         worst setup slack +0.63 ns, ideal clocks
   clock trunks, tree, gated branches, repair    4:09         90 branch buffers, 18 clk_axi match buffers
   global route and repair                       about 4      27 tracks of overflow, all at pin access
   detailed route, two antenna rounds            41:41        0 violations after each round
   ECO (parasitics, repair, route)               about 6      11 cells, 18 nets; 0 router violations
   fill, final report, GDS                       about 3      6_final.odb, 6_final.gds
   ============================================  ===========  ===============================================

The clock tree was built below two placed trunks. clk_core enters at the
south-west pin, runs along the south strip and up the spine to a tap at
the centre of the bank array, and the tree builder works below the tap.
clk_axi runs up the west strip to its registers. After the tree, each
clock gate's input got clkbuf_16 stages until its registers' mean arrival
matched the free registers' within 0.15 ns, and clk_axi got 18 stages
between its trunk and its tree until its mean arrival matched clk_core's.

Global routing left 27 tracks of overflow, each at a din0 pin of a row-4
bank whose access point the router counts inside the macro. The stock
stage stops at that (GRT-0232), so global routing runs in ``flow/grt.tcl``
with the overflow allowed, and the detailed router reached every pin.

3 Sign-off
==========

``signoff run signoff/gianyar_efc.toml --record -j 12`` read 6_final.odb,
6_final.gds and 1_2_yosys.v. The report's last line was:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc (not signed off): 26 passed; failed: antenna,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The slack of each mode and corner is given in Table 2 (the worst of setup
and recovery, hold and removal).

.. table:: Table 2. Worst slack

   ======  ============  ==========  =========
   Mode    Corner        Setup (ns)  Hold (ns)
   ======  ============  ==========  =========
   func    ss_100C_1v60  +0.327      +0.298
   func    tt_025C_1v80  +1.518      +0.100
   func    ff_n40C_1v95  +2.058      +0.016
   shift   ss_100C_1v60  +3.705      +0.309
   shift   tt_025C_1v80  +7.041      +0.100
   shift   ff_n40C_1v95  +8.201      +0.016
   ======  ============  ==========  =========

The other figures of the run are listed in Table 3.

.. table:: Table 3. Figures

   ==================================  ======================================
   Figure                              Value
   ==================================  ======================================
   DRC (kit deck)                      0 violations
   LVS                                 pass (SRAMs as black boxes)
   Router violations                   0
   Static IR drop                      0.046% (0.82 mV), limit 3%
   Power, workload run                 115.8 mW (78.2 mW of it SRAMs, by
                                       the limits' macro figures)
   Cell area                           475,316 um2 in 53,132 placed cells
   Wire length                         2,269,637 um, 391,109 vias
   clk_core arrival, mean, ss          5.130 ns (clk_axi 5.542 ns)
   Clock skew (sign-off's figure)      0.802 ns
   Port skew                           0.174 ns
   Clock-pin slew, tt                  416 ps (limit 150 ps)
   Gate simulation                     11 runs x 4 starts on both netlists
   Equivalence, RTL match, crossings   pass
   ==================================  ======================================

The three failing checks stand in ``signoff/pending`` with their causes:
21 nets over the antenna ratio on met3, clock-pin slew above 150 ps at tt
on 131 of 7,779 pins, and under electrical 67 pins above 1.5 ns at ss, 16
pins above their capacitance limit and 13 scan inputs without a port
buffer. A second whole run with those rows listed, on the same files,
ended as follows, its record check comparing the figures with
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc (not signed off): 27 passed; open: antenna,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

4 Own checks
============

The own checks ran on 6_final.odb. Their results are given in Table 4.

.. table:: Table 4. Own checks

   ================  ======  =====================================================
   Check             Result  Figures
   ================  ======  =====================================================
   Scan shift        pass    10 chains: clk_axi 81, clk_dsp 685 and 685, clk_core
                             7 x 904 flops, each flushed at its recorded length
   Four-state reset  pass    all resets, then each alone
   Clock trees       fail    clk_core insertion 5.236 ns at ss (limit 3.5 ns),
                             3.029 at tt, 2.121 at ff; skew 0.750 ns at ss
                             (limit 0.6), 0.468 at tt, 0.339 at ff; clk_axi
                             mean within +0.491, +0.219 and +0.138 ns of clk_core
   Floorplan         pass    macros, orientation, 228 pins, chains; utilization
                             28.2% open
   ECO provision     pass    every lane: 6,455 um2 or more free beside its write
                             stage, clock leaves of 7 to 19 sinks (limit 30)
   ================  ======  =====================================================

5 Open
======

- Antennas: repair after global routing must run without the pin-access
  overflow, which means moving the row-4 banks' din0 access points.
- Slew and capacitance: repair_design after detailed routing, in the ECO
  stage, and input buffers on the scan ports when the chains are stitched.
- Clock-pin slew at tt: smaller clusters on the long leaves.
- clk_core insertion delay at ss is 1.7 ns over the plan's 3.5 ns, with the
  tap at the array centre while most free registers lie in the west band.
