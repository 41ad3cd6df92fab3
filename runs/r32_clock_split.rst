.. ===========================================================================
.. r32_clock_split.rst : the ECO stage's clock split, make signoff on a clean clone
.. ===========================================================================

=======================================================================
Run r32: the ECO stage's clock split, ``make signoff`` on a clean clone
=======================================================================

1 Purpose
=========

Runs r28 and r29 miss one own figure: clk_core's insertion delay at
ss_100C_1v60, 3.500 ns against 3.5 ns, set by the registers below
``clkbuf_4_9__f_clk_core_tap_regs`` (floorplan document, section 5.4).
Commits b2b8289 and e839bf1 add a clock split to the ECO stage: the
distribution buffer above clk_core's latest register, where the edge at
its loads is over 0.60 ns at ss_100C_1v60, gets a copy beside it that
takes half its loads, kept only where the prediction (routed arrivals
plus the placement estimate's change) makes the latest register earlier
without a later latest sink or a larger register skew. This run builds
the base with it.

2 Stages
========

A clean clone of commit 3ed839f beside the repository, with an empty
build folder on a new machine, ran ``make route NUM_CORES=12`` from 00:57
to 03:08. The clone was then brought to commit e839bf1, whose inputs up
to the detailed route are the same, and ``make signoff NUM_CORES=12``
started at 03:17; make redid nothing before the ECO stage. (A first start
at b2b8289 at 03:08 was stopped in ECO round 1 after a few minutes: its split
counted the antenna diodes on the tree nets as loads, so no buffer
qualified; e839bf1 sets them aside.) This machine ran the stages about
1.8 times slower than the one of run r29 (detailed route 88 against 48
minutes).

.. table:: Table 1. Stages of run r32

   ==================  =====  ==================================================
   Stage               Ended  Figure
   ==================  =====  ==================================================
   clock tree          01:24
   global route        01:39  no overflow; 364, 173 and 96 diodes in the last
                              three antenna passes, as in runs r27 and r29
   detailed route      03:07  0 violations
   ECO round 1         05:35  before: setup -0.508 ns, slew 475 pins, as in run
                              r29; one clock split; one session stopped on
                              DRT-1231 and was run again
   ECO round 2         05:42  before: setup +0.195 ns, hold +0.050 ns, 5 slew
                              and 1 capacitance pins, 0 antenna nets; stopped
                              (EST-0104), below
   ==================  =====  ==================================================

ECO round 1 began from the figures of run r29's (setup -0.508 ns, hold
+0.044 ns, 475 slew and 33 capacitance pins, 12 antenna nets). Its clock
split, from the log:

.. code-block:: text

   ECO clock split clk_core: latest register u_arbiter/op_write[6]$_DFF_PN0_/CLK at 3.648 ns, latest sink 3.648 ns, register skew 0.572 ns (routed, late arrivals)
   ECO clock split clk_core: clkbuf_4_9__f_clk_core_tap_regs (17 loads, 0.761 ns edge) split, 9 loads to eco_clock_split_0: latest register u_regs/g_count[29].value[2]$_DFF_PN0_/CLK at 3.556 ns, latest sink 3.606 ns, register skew 0.480 ns; kept
   ECO clock split clk_core: an SRAM clock pin is the latest sink

The figures are late arrivals with the 5% derate, not the own clock
report's mean of early and late. The round then went on as in run r29:
162 cells new, resized or moved and 12,879 nets routed again (with the
tree nets of the split); its first route session stopped on the reset pin
of ``u_fifo[3].u_fifo/storage[111]`` (DRT-1231) and the second ran.

3 Own clock report after ECO round 1
====================================

``make clock-report`` (``CLOCK_THREADS=3``) on ECO round 1's database,
``5_4_eco_1.odb``, with each corner extracted by the kit's rules for it,
from 05:36 to 05:40. Every check passed (18 of 18):

.. code-block:: text

   clk_axi   ss_100C_1v60  registers           81   2.818   2.830   2.843   0.025     0.459    -0.620
   clk_core  ss_100C_1v60  registers         6328   2.951   3.157   3.388   0.436     1.948    -1.021
   clk_core  ss_100C_1v60  clock gates        104   1.934   2.087   2.371       -         -         -
   clk_core  ss_100C_1v60  SRAM clk0/clk1      18   3.001   3.274   3.451       -         -         -
   clk_core  tt_025C_1v80  registers         6328   1.627   1.767   1.885   0.257     1.279    -0.573
   clk_core  tt_025C_1v80  SRAM clk0/clk1      18   1.689   1.833   1.926       -         -         -
   clk_core  ff_n40C_1v95  registers         6328   1.069   1.162   1.241   0.173     0.984    -0.386
   clk_core  ff_n40C_1v95  SRAM clk0/clk1      18   1.103   1.196   1.254       -         -         -
   PASS clk_core insertion ss_100C_1v60: max 3.451 ns over every sink, limit 3.500 ns
   PASS clk_core skew ss_100C_1v60: 0.436 ns max minus min over registers, limit 0.600 ns
   PASS clk_axi match ss_100C_1v60: mean 2.830 ns against clk_core 3.157 ns, -0.327 ns, limit 0.600 ns

Run r29's database after its round 1 was not measured, so the comparison
is with its final database (3.500 ns over every sink, registers
from 2.946 to 3.500 ns, skew 0.554 ns at ss_100C_1v60), the latest
register is 112 ps earlier (3.388 ns), an SRAM clock pin is now the
latest sink (3.451 ns, 3.452 ns in run r28), and the register skew falls
to 0.436 ns (0.257 ns at tt_025C_1v80, 0.173 ns at ff_n40C_1v95, against
0.331 and 0.209 ns). Insertion at tt_025C_1v80 is 1.926 ns and at
ff_n40C_1v95 1.254 ns. These are the figures after round 1 only: rounds 2
to 5 still add clock-pin buffers and port-register delay cells and route
again, and the final database has not been measured.

4 State at the stop
===================

ECO round 2 stopped at 05:42, and with it ``make signoff``:

.. code-block:: text

   ECO clock split clk_core: latest register u_regs/g_count[29].value[2]$_DFF_PN0_/CLK at 3.557 ns, latest sink 3.623 ns, register skew 0.458 ns (routed, late arrivals)
   ECO clock split clk_core: an SRAM clock pin is the latest sink
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 181 EST-0104

The split made no copy in this round, but its placement estimate, read
over by the extraction, left the resizer's parasitics in a state that the
second round's driver buffering (``efc_stuck_driver_buffers``) refused;
the first round estimates from placement in any case and repairs after
it, the later rounds of run r29 did not. Commit 30e17f0 runs the split
in the first round only, so the later rounds are again those of run r29.
A session of round 2 at 30e17f0 on round 1's database (from 06:02) passed
that point: the driver buffering made its buffers and the round's repair
ended at setup +0.215 ns, hold +0.052 ns, 0 slew and 1 capacitance pin
on the extraction; it was then stopped, before its route, to land.

Rounds 2 to 5, the finish stage, the sign-off run and the own checks of
this run did not run, so run r32 has no verdict, no final figures and no
layout picture.
The base of record stays run r29. The second revision was not made on
this run; its patched netlist was synthesized (``make eco-synth``: 49,259
cells, 7,802 flops), nothing more.
