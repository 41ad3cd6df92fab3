.. ===========================================================================
.. r11_functional_eco.rst : the second revision, by ECO on run r10's layout
.. ===========================================================================

==================================================
Run r11: functional ECO of the second revision
==================================================

1 Purpose
=========

The second revision makes probe code 10 a zero element (Gianyar-EFC design
specification, section 11). This run carries it into the base's final
layout, run r10's ``6_final.odb``, with ``make eco-layout ECO_THREADS=8``
(commit e2e2a13's scripts; the patch, its checks and the route stage are
described in ``eco/``), and judges the result with ``signoff run
signoff/gianyar_efc_eco.toml -j 7 --record``.

2 Steps and counts
==================

The patched RTL was synthesised by the base's own synthesis stage in a
variant of its own (up to date from an earlier build of the same patched
sources, so the step took 0 s). The patch step compared the new netlist
with r10's database at every register, macro pin and output: 48
endpoints differ, all in the lanes and their controls, and the changed
logic was carried over as 40 cells (8 flops, the lanes' code_high
registers), with 16 pins reconnected and 76 nets touched. The patched
database equalled the new netlist at 12,325 endpoints before routing, and
the final database did again after routing, antenna repair and fill
(``make eco-check``).

The route stage (``eco/eco_route.tcl``) took two sessions. The first
stopped on a reset pin without an access point (DRT-1231 at u_parser[7]
first_tone[11] RESET_B, a pin that runs r08 and r09 met too); the second
routed again the 35 nets within 5 um of it and the 4,342 nets of the
changed cells, of every cell on their nets and of the cells within 3 um
of those, and ended with 0 violations in 1,258 s. check_antennas then
found 16 nets over the ratio; the repair put in 236 diodes in five
iterations (83, 51, 49, 36 and 17), and the route after it ended with 0
violations and no net over the ratio.

.. table:: Table 1. Counts of the ECO (eco_report.txt)

   ===============================  ==============================
   Item                             Count
   ===============================  ==============================
   Cells added                      276 (limit 80): 40 of the patch,
                                    236 antenna diodes
   Cells removed                    0
   Cells resized                    0
   Cells moved                      0 (limit 400)
   Nets routed again                3,417 (by the report's wire
                                    comparison)
   Endpoints changed                48
   Endpoints verified equal         12,325
   Macros moved                     0
   Power grid shapes changed        0
   Clock tree cells changed         0
   Clock sinks added (new flops)    8
   ===============================  ==============================

.. table:: Table 2. Time of each step (seconds)

   ============================  ========
   Step                          Time
   ============================  ========
   Patch: read, compare, patch   28.1
   Patch: place, stitch,         11.9
   verify, write
   Route: load to global route   14.6
   Detailed route (2nd session)  1,257.9
   Antenna repair and route      888.2
   Fill, write                   8.8
   Report and GDS                271.0
   Whole make eco-layout         3,114 (51 min 54 s, with the
                                 stopped first session)
   ============================  ========

The own report counts the antenna diodes among the cells added and so
fails its limit of 80 (276), which stops ``make eco-layout`` at its last
step; sign-off's ``cells_added`` figure leaves antenna diodes out and
reads 40, within its goal (section 3). The diodes come from the width of
the reroute, not from the patch's own nets. The repair warns that after a
detailed route it should run one iteration (GRT-0121), and its first
iteration alone put in 83 diodes. Not run: a first pass of jumpers only
(``repair_antennas -jumper_only``, which adds no cell) and a reroute kept
to the patch's nets and the pins without access.

3 Sign-off
==========

``signoff run signoff/gianyar_efc_eco.toml -j 7 --record`` took 30
minutes and ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc_eco (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record

Equivalence proves the routed database against the patched netlist (50 of
50 outputs, 7,787 of 7,787 registers' next states, 506 of 506 macro
inputs). The frozen check passes: pins, pin order, outline, clock tree
and the met5 and via4 layers unchanged, with the eight new flops under
its exception. The goals cells_added (40, at most 80) and cells_moved (0,
at most 400) pass; goals fails on the die area, the base's outline, for
which this configuration had no pending row. Antennas, DRC, LVS, IR drop
(0.802%, 14.4 mV) and power (114.79 mW) pass, and the bench, coverage and
mutants pass on the patched sources with the zero element's runs.

Electrical fails: 26 slew pins at ss_100C_1v60 (worst u_lane_ctrl[2]
``eco_094/Y`` at 3.702 ns) and 15 capacitance pins (worst the probe
table's dout1[7] at 273.2 fF against 27.56 fF). The patch connects each
lane's new code_high flop to the probe table's raw read net
(``probe_rdata0``, ``probe_rdata1``), not to the base's repair buffers of
that net, so eight loads beside the banks hang on an SRAM output, and it
leaves its new gates at their smallest size with no repair of slew or
capacitance after the route. The pending list now holds rows for both
electrical items and for the die area of this configuration; the run was
not repeated with them.

.. table:: Table 3. Worst slack before (run r10) and after the ECO (run r11), ns

   =====  ==============  ===============  ===============
   Mode   Corner          Setup r10 / r11  Hold r10 / r11
   =====  ==============  ===============  ===============
   func   ss_100C_1v60    +0.342 / +0.296  +0.288 / +0.288
   func   tt_025C_1v80    +1.707 / +1.701  +0.107 / +0.108
   func   ff_n40C_1v95    +2.168 / +2.164  +0.057 / +0.056
   shift  ss_100C_1v60    +3.794 / +3.793  +0.288 / +0.288
   shift  tt_025C_1v80    +6.986 / +6.985  +0.107 / +0.108
   shift  ff_n40C_1v95    +8.221 / +8.220  +0.057 / +0.056
   =====  ==============  ===============  ===============

The hand-off views of the second revision (``make views-handoff
VARIANT=rev2``) build from this run's database and read back with every
check passing (models within 3 ps of the block's own port timing). The
ECO's results folder had no pin order file, since the patch keeps the
base's pins; the recipe now copies the base's file there (commit of this
record), and for this run it was copied by hand.

4 Release run
=============

``signoff run signoff/gianyar_efc_eco.toml --release -j 6 --out
build/signoff/release_rev2`` on the same database, with the pending rows
for this configuration listed (the release bars take none), took 29
minutes and ended:

.. code-block:: text

   SIGNOFF FAIL gianyar_efc_eco (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
passed (17 of 17).
