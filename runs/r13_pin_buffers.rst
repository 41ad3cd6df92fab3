.. ===========================================================================
.. r13_pin_buffers.rst : ECO rounds 3 and 4, buffers at SRAM output pins
.. ===========================================================================

=====================================================
Runs r13 to r15: ECO rounds 3 and 4 on run r10's wires
=====================================================

1 Purpose
=========

Run r10 (the ECO stage's second round) left one item of sign-off's
electrical check: bank 1's SRAM dout1[4] at 29.37 fF against 27.56 fF at
ss_100C_1v60. An SRAM output cannot be sized, and its net ran to a lane
repair buffer in the band with an antenna diode beside it. These runs add
rounds to the ECO stage that put a buffer at such a pin, and end with run
r15, the base database that the second revision is now made on (run
r16).

Each round ran as the stage's recipe runs it (``flow/eco_spef.tcl``, then
``flow/eco.tcl`` with ``EFC_ECO_ROUND`` set, ``NUM_CORES=6``), started by
hand from a script that repeats the recipe's commands, as in runs r09 and
r10; the finish stage then ran on the last round's database
(``NUM_CORES=8``). ``ECO_ROUNDS`` is now 4, so that the stage as committed
gives run r15's database from run r07's routed one; rounds 1 and 2 are
unchanged.

2 Run r13: round 3 (commit 36b03b4)
===================================

The round's first count on r10's database, each corner extracted with
the kit's rules for it:

.. code-block:: text

   ECO round 3, before: setup 0.342 ns, hold 0.056 ns, slew 0, capacitance 1, fanout 0, antenna nets 0

Its steps: 4 register clock pins of u_fifo[3] at 0.203 to 0.207 ns of
slew got a clkbuf_2 of their own (the round's clock-pin target is
0.200 ns at ss_100C_1v60; sign-off's limit is 150 ps at tt_025C_1v80);
no chain end and no port register changed; sizing at a slew target of
1.30 ns made 3 buffers larger; the new step (``efc_macro_pin_buffers``,
``flow/eco_size.tcl``) put a buf_4 at bank 1's dout1[4]; no delay cell
was made faster and hold repair found nothing. The round routed 339 nets
again, and 128 around the 3 pins listed without access by earlier
rounds, in one session, in 20 minutes.

Sign-off's electrical check on r13's final database (``--only
electrical``, a partial run): dout1[4] passes, and dout1[12] of the same
macro, whose net lies beside the new buffer and was routed again, reads
28.40 fF at ss_100C_1v60 and 28.19 fF at tt_025C_1v80. The own checks on
r13's database (scan flush of 10 chains, reset-x 4 of 4, floorplan, ECO
provision) pass; the clock report fails as on r10 (clk_core insertion
4.075 ns and skew 1.270 ns at ss, skew 0.707 ns at tt).

Run r14, the second revision on r13's database (``make eco-layout
ECO_THREADS=8``), was stopped in its third antenna pass once round 4
replaced r13's database; it gives no figure.

3 Run r15: round 4 (commit 11d339f)
===================================

The first try of round 4 (commit be959f1, pins within 10% of the limit
taken from the timer's limit report under a design-wide limit of
24.80 fF) found itself clean and changed nothing: in the ECO session the
timer's limit report does not list dout1[12], although its worst
capacitance slack reads -0.84 fF. ``efc_macro_pins_over`` now reads each
macro output net's capacitance at every corner from the timer, and the
round counts the pins over 24.80 fF as work. On r13's database it found 9
pins over 24.80 fF (3 over 27.56 fF):

.. table:: Table 1. SRAM outputs buffered in round 4 (worst corner)

   ==================  ========  ==================  ========
   Pin                 Load fF   Pin                 Load fF
   ==================  ========  ==================  ========
   bank 1 dout1[5]     26.43     bank 4 dout1[8]     26.13
   bank 1 dout1[12]    28.40     bank 4 dout1[10]    25.65
   bank 1 dout1[14]    27.29     bank 4 dout1[18]    27.44
   bank 2 dout1[1]     28.04     bank 6 dout1[14]    27.80
   bank 3 dout1[21]    25.41
   ==================  ========  ==================  ========

Each got a buf_4 at the pin. The round also gave 5 more u_fifo[3] clock
pins (0.202 to 0.210 ns) a clkbuf_2, enlarged no driver and found no hold
miss; it routed 184 nets again and 128 around the pins without access,
in one session, in 20 minutes. The finish stage took 13 minutes.

.. code-block:: text

   ECO round 4, before: setup 0.339 ns, hold 0.055 ns, slew 0, capacitance 0, fanout 0, antenna nets 0
   ECO round 4: 14 cells new, resized or moved, 30 cells on their nets, 184 nets to route again

``signoff run signoff/gianyar_efc.toml --only electrical -j 6`` on r15's
final database: every slew, capacitance and fanout item passes at every
corner in both modes; the item that failed was the pending row for the
capacitance pin, under which nothing fails any more. The row was removed
before the whole run (section 4).

4 Sign-off of run r15
=====================

``signoff run signoff/gianyar_efc.toml -j 7 --record`` on r15's final
database, with the pending row for the capacitance pin removed, took 29
minutes and ended:

.. code-block:: text

   SIGNOFF OPEN gianyar_efc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Goals stays open on the die area alone (3.844 mm2 against 3.62 mm2, its
pending row). Every other check passes: electrical (no slew, capacitance
or fanout pin over at any corner in either mode), antenna (0 nets), DRC
(236 rules, 0 markers), LVS, IR drop (0.790% on VDD, 0.804% on VSS,
14.5 mV at most), power (114.8 mW in the workload run), clocks (clk_core
port skew 0.260 ns against 0.5 ns, clock-pin slew 134.8 ps against
150 ps at tt_025C_1v80) and slack:

.. table:: Table 2. Worst slack of runs r10 and r15, ns

   =====  ==============  ===============  ===============
   Mode   Corner          Setup r10 / r15  Hold r10 / r15
   =====  ==============  ===============  ===============
   func   ss_100C_1v60    +0.342 / +0.338  +0.288 / +0.281
   func   tt_025C_1v80    +1.707 / +1.703  +0.107 / +0.105
   func   ff_n40C_1v95    +2.168 / +2.165  +0.057 / +0.057
   shift  ss_100C_1v60    +3.794 / +3.795  +0.288 / +0.281
   shift  tt_025C_1v80    +6.986 / +6.986  +0.107 / +0.105
   shift  ff_n40C_1v95    +8.221 / +8.221  +0.057 / +0.057
   =====  ==============  ===============  ===============

Cell area is 483,843 um2 (483,714 in run r10); the figures are in
``signoff.csv``.

``signoff run signoff/gianyar_efc.toml --release -j 5 --out
build/signoff/release_base`` on the same database took 35 minutes and
ended ``SIGNOFF FAIL gianyar_efc (not signed off): 29 passed; failed:
goals``: the release bars take no pending row, and the die area is the
only item that fails.

5 Own checks of run r15
=======================

On r15's final database: scan flush 10 of 10 chains, four-state reset 4
of 4, the floorplan check and the ECO provision check (8 lanes) pass. The
clock report fails as before: clk_core insertion 4.076 ns at ss_100C_1v60
(2.257 ns at tt, 1.478 ns at ff) against 3.5 ns, skew 1.270 ns at ss and
0.707 ns at tt (0.457 ns at ff) against 0.6 ns; clk_axi's mean is within
0.118 ns of clk_core's at every corner.
