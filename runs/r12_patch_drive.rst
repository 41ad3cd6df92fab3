.. ===========================================================================
.. r12_patch_drive.rst : the functional ECO again, with its nets repaired
.. ===========================================================================

=============================================================
Run r12: the second revision again, with the patch's nets driven
=============================================================

1 Purpose
=========

Run r11 carried the second revision into run r10's final layout and
failed sign-off's electrical check on 26 slew and 15 capacitance pins. Its
record gives two causes: the patch hung each lane's new code_high flop on
the probe table's raw read net instead of the base's buffered copies of
it, and it left its gates at their smallest size with nothing to repair
slew or capacitance before the route. This run is ``make eco-layout
ECO_THREADS=8`` on the same base database (run r10's ``6_final.odb``) with
the scripts of commits 78645b4 and 009333d, which change three things:

- ``eco/eco_patch.py``, after placing the new cells, moves each new
  cell's input from the database net that the cone copy found to the copy
  of that net, through the base's plain buffers (buf_N), whose nearest pin
  is nearest to the cell (``rebind``). Only nets whose pins differ from
  the base's are listed for the route, so a net whose new load moved to a
  copy keeps its wires.
- ``eco/eco_drive.tcl``, in the route stage after legalisation, puts one
  buf_8 at an SRAM output pin for its new loads, then runs repair_design
  on the placement estimate with a margin of 30% for slew and capacitance,
  every other net held (dont_touch) and the base's drivers of the patch's
  nets held too, so that only the patch's cells are resized and only its
  nets buffered. The repair's cells are legalised with the base locked.
- The route stage clears the wires of the changed nets and of the nets of
  cells within 3 um of a new, moved or rewired cell, no longer of every
  cell on a changed net; the antenna repair runs one iteration a pass, at
  most four passes.

2 Steps and counts
==================

The patch step was unchanged up to placement: 48 endpoints differ, 40
cells (8 flops), 16 pins of the base reconnected. The new step moved 7
inputs to nearer copies:

.. table:: Table 1. Inputs moved to a nearer copy (eco_patch.json)

   ==========================================  ==================  ===============
   Input                                       Copy                Reach um, before
                                                                   / after
   ==========================================  ==================  ===============
   u_lane[0] code_high D                       u_arbiter/net6467   533 / 106
   u_lane[1] code_high D                       u_arbiter/net6449   668 / 132
   u_lane[2] code_high D                       u_arbiter/net6433   781 / 199
   u_lane[3] code_high D                       u_arbiter/net6418   702 / 109
   u_lane[2] eco_1649 A                        net5827             421 / 22
   u_lane[4] eco_1649 A                        net5808             376 / 53
   u_lane[6] eco_1649 A                        net5789             356 / 50
   ==========================================  ==================  ===============

The code_high flops of lanes 4 to 7 read the probe table's second read
port (probe_rdata1), which the base does not read, so their nets have no
copy; they start at the SRAM pin, 650 to 700 um from the flops.

On the placement estimate, 20 pins of the patch's nets were over a limit
before the drive step (the lane controls' new nor2_1 gates at up to
2.29 ns of slew, the four probe_rdata1 pins at up to 170 fF) and none
after it. The step put a buf_8 at each of the four probe_rdata1 pins, and
repair_design resized 6 patch cells and put in 2 buffers (clkbuf_8 on
lane controls 1 and 2's l2_store nets). A first trial of the step on the
patched database without the pin buffers put in 41 buffers, ten in a
ladder 68 um apart on each probe_rdata1 net: the resizer held every
segment to the SRAM pin's capacitance limit.

The route took two sessions; the first stopped on the same reset pin as
in runs r08, r09 and r11 (DRT-1231 at u_parser[7] first_tone[11]
RESET_B). The second routed again 1,026 nets (4,342 in run r11) and the
35 around that pin, and ended with 0 violations in 897 s. The antenna
repair then took four passes:

.. table:: Table 2. Antenna passes of run r12

   ====  ============  ======
   Pass  Nets over     Diodes
   ====  ============  ======
   1     8             66
   2     6             47
   3     1             32
   4     1             11
   end   0             156
   ====  ============  ======

The nets over were the long new ones into small gates: the four buf_8
outputs to the lanes 4 to 7 code_high flops (about 700 um, most of it on
met4, whose ratio no jumper to a higher signal layer can relieve), the
copy to lane 2's code_high flop and lane control 2's l2_write[0] to its
new inverter. The passes and their routes took 2,502 s.

.. table:: Table 3. Counts of the ECO (eco_report.txt)

   ===============================  ===================================
   Item                             Count
   ===============================  ===================================
   Cells added, diodes apart        46 (limit 80): 40 of the patch,
                                    4 pin buffers, 2 repair buffers
   Antenna diodes added             156 (202 cells in all)
   Cells removed                    0
   Cells resized (of the base)      0
   Cells moved                      0 (limit 400)
   Nets routed again                1,252 (by the report's wire
                                    comparison)
   Endpoints verified equal         12,325 (eco-check after fill)
   Macros, grid shapes, clock tree  0 changed; 8 clock sinks added
   ===============================  ===================================

The own report now applies its limit to the cells besides antenna diodes,
as sign-off's cells_added goal does, and reports the diodes and the total
beside it. Run with a limit of 40 on this run's databases it ended
``eco_report: FAILED, 46 cells added besides antenna diodes, limit 40``
(exit 1). With the diodes counted as cells, the ECO adds 202 cells, over
the requirements' 80; this reading is listed as open in the README.

``make eco-layout`` took 72 min 33 s (eco_layout log of this run).

3 Checks
========

``signoff run signoff/gianyar_efc_eco.toml --only electrical,slack,antenna
-j 6`` on this run's database (a partial run, no sign-off):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 20 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=13.333 setup_slack_ns=0.34577 hold_slack_ns=0.056543

Slew passes at every corner (26 pins in run r11). The one capacitance
pin left is the base's own, bank 1's SRAM dout1[4] at 29.37 fF against
27.56 fF at ss_100C_1v60, the open item of run r10; the other failing
item is the pending row for the slew pins of run r11, under which nothing
fails any more. Run r13 takes the base's pin on, so the second revision
is made again on r13's database and after (run r16).
