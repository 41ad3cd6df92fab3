.. ===========================================================================
.. integration.rst : what chip integration needs from the block
.. ===========================================================================

=================================
Gianyar-EFC integration notes
=================================

1 Outline and layers
====================

``gianyar_efc`` is one flat hard block in sky130hd. Its outline is a
rectangle of 2039.18 x 1884.96 um (3.844 mm2), the central arrangement of
the floorplan document, with the origin at the lower-left corner. The
specification's die limit is 3.62 mm2, which this outline exceeds by 6.2%
(an open item of the block). The layers the block uses are listed in
Table 1.

.. table:: Table 1. Layers

   ======  ==========================================================================
   Layer   Use inside the outline
   ======  ==========================================================================
   met1    signals, standard-cell rails
   met2    signals, north and south pins
   met3    signals, west pins, SRAM ring sides
   met4    signals, vertical grid straps over the band (1.60 um, pitch 27.14 um),
           SRAM ring sides
   met5    horizontal grid straps over the whole outline (1.60 um, pitch 27.20 um),
           the block's supply pins
   ======  ==========================================================================

The chip's grid connects to the block's met5 straps from above. Chip
signals must not cross the outline on met1 to met4, and met5 is taken by
the block's straps, so the outline is a keep-out for chip routing below
met5.

2 Pins
======

The ports stand on three edges, as listed in Table 2, and the order file
``gianyar_efc_pins.txt`` that the flow writes in its results folder gives
each port's edge, place in order, layer and position. The clock pins are
at the south-west corner.

.. table:: Table 2. Pin edges

   ======  =====  =================================================================
   Edge    Layer  Ports
   ======  =====  =================================================================
   west    met3   rpt_tdata, rpt_tvalid, rpt_tlast, rpt_tready by line (line 0
                  southmost), clk_dsp, rst_dsp_n and probe_strobe between lines 3
                  and 4, at the mouths of the channels and the north strip
   north   met2   s_axil_* (aw, w, b, ar, r), irq_round_done, rst_axi_n
   south   met2   clk_core, clk_axi, rst_core_n at x = 20 to 40 um; scan_en,
                  scan_mode, each scan_in beside its scan_out
   ======  =====  =================================================================

3 Clocks
========

The clocks are listed in Table 3. clk_axi must come from clk_core by a
divider by two with rising edges aligned, and the skew between the
clk_core and clk_axi pins must stay within 0.25 ns in either direction.
The block's timing includes that skew as uncertainty between the two.

.. table:: Table 3. Clocks

   =========  ===========  =========  ==========================================
   Clock      Pin          Period     Relation
   =========  ===========  =========  ==========================================
   clk_core   south-west   13.333 ns  master
   clk_axi    south-west   26.666 ns  clk_core / 2, rising edges aligned
   clk_dsp    west         18.870 ns  asynchronous
   =========  ===========  =========  ==========================================

The insertion delay of each clock, for balance with the DSP cluster, is
listed in Table 4 as the mean latency from the pin to the register clock
pins, with the largest in brackets. These figures come from the own clock
report on the final database of run r28 (the base revision), with each
corner's wires extracted by the kit's rules for its process corner. The
SRAM clock pins of clk_core arrive from 3.014 to 3.452 ns at
ss_100C_1v60 (mean 3.340 ns).

.. table:: Table 4. Mean (largest) insertion delay to the registers, run r28, extracted

   =========  ================  ================  ================
   Clock      ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
   =========  ================  ================  ================
   clk_core   3.184 (3.500) ns  1.782 (1.955) ns  1.170 (1.276) ns
   clk_axi    2.820 (2.832) ns  1.591 (1.599) ns  1.051 (1.057) ns
   clk_dsp    2.757 (2.838) ns  1.535 (1.584) ns  0.993 (1.024) ns
   =========  ================  ================  ================

4 Port budgets
==============

The block's constraints leave the outside the delays listed in Table 5 at
every port, measured from the clock pin. They are the same in both
revisions.

.. table:: Table 5. Port budgets

   ============================  =========  ===========================  ==================
   Ports                         Clock      Outside the block (max)      Mode
   ============================  =========  ===========================  ==================
   rpt_tdata, rpt_tvalid,        clk_dsp    10.4 ns                      func
   rpt_tlast, rpt_tready
   s_axil_*                      clk_axi    10.7 ns                      func
   probe_strobe, irq_round_done  clk_core   4.7 ns                       func
   scan_in, scan_out             own clock  10.0 ns                      shift (25 MHz)
   ============================  =========  ===========================  ==================

Every minimum delay outside the block is zero. Paths between clk_core and
clk_axi inside the block are timed by the block and are not carried by its
Liberty view, which holds only the arcs at the ports.

5 Resets
========

Each of rst_core_n, rst_axi_n and rst_dsp_n is asserted asynchronously,
active low, and released through two flip-flops of its own clock inside
the block, so it needs no timing outside it. A reset of one domain alone
acts on the other domains only through synchronizers, so the block asks
for no order of release. The core's init sweep writes zero to every bank
word in 512 core cycles (1024 at LANES = 4) after rst_core_n is released,
and the report streams and register port take nothing until it ends. The
effect of each reset alone is given in the interface specification,
section 2.2.

6 Scan
======

The block has ten scan chains, each on one clock, as listed in Table 6.
scan_en selects the scan inputs of every scan flip-flop, and scan_mode
holds the internal resets inactive. Shift runs at 25 MHz on all three
clocks, and chains of one clock are balanced within 10%. The chain order is
written by the flow as ``scan_chains.txt`` in its results folder.

.. table:: Table 6. Scan chains, run r28 (the same in run r15)

   ======  =========  ==============
   Chain   Clock      Flip-flops
   ======  =========  ==============
   0       clk_axi    81
   1, 2    clk_dsp    686 and 684
   3 to 9  clk_core   904 each
   ======  =========  ==============

7 Power
=======

The supplies are VDD (1.8 V) and VSS, joined to the SRAMs' vccd1 and
vssd1. On the r28 layout the sign-off power check gave 114.4 mW in the
bench's workload run, with a static IR drop of 0.848% on VDD and 0.855%
on VSS (15.4 mV) with each rail fed at its 69 met5 pin shapes (on the r15
layout: 114.8 mW, of it 78.2 mW SRAMs and 14.6 mW clock; the split was
not read for r28); the
specification allows 3% per rail, and the chip's own drop to those straps
comes on top.

8 Revisions
===========

The second revision changes only the lanes beside the banks: probe code 10
becomes a zero element that leaves its bank word unchanged (specification,
section 11, and interface specification, section 7). Its ports, outline,
pins, clocks, budgets, resets and scan chains are those of the base, apart
from the ECO's new flip-flops, which join existing chains. Made on run
r28's layout (run r30), it adds 55 cells and 154 antenna diodes and moves
none; its worst setup slack at ss_100C_1v60 is +0.184 ns against the
base's +0.206 ns and its worst hold slack +0.050 ns at ff_n40C_1v95
against +0.051 ns, all four estimates (section 9). Its power is 114.4 mW
and its IR drop 0.859%. Its own clock report (run r31, the same revision
from a clean checkout) gives clk_core 3.507 ns at ss_100C_1v60 against the
base's 3.500 ns, with a skew of 0.555 ns; the ECO adds one sink per lane
to existing leaves and changes no other cell of the tree (sign-off's
frozen check).

9 Hand-off views
================

``make views-handoff`` builds the views of one revision from its final
database into ``build/handoff/VARIANT`` (``base`` or ``rev2``), as listed
in Table 7, and reads each back once. It rebuilds a view only when the
content of its inputs changes.

.. table:: Table 7. Hand-off views

   ==================================  ==========================================================
   File                                Content
   ==================================  ==========================================================
   gianyar_efc.gds                     layout, the flow's final GDS with the cells merged
   gianyar_efc.lef                     abstract: pins, obstructions on met1 to met5, and the
                                       met4 and met5 grid straps as supply pins
   gianyar_efc.v                       final netlist, without fill, tap and decap cells
   gianyar_efc_CORNER.spef             parasitics of each corner, extracted with the kit's rules
                                       for its process corner and resistance per via cut
   gianyar_efc_CORNER.lib              timing model at ss_100C_1v60, tt_025C_1v80 and
                                       ff_n40C_1v95, each written in a session with that corner
                                       alone
   gianyar_efc_func.sdc,               constraints of each mode, written out resolved by the
   gianyar_efc_shift.sdc               timer, sourcing no other file
   gianyar_efc_pins.txt                pin order: edge, place in order, layer and position
   compare.txt                         the model's port timing against the block's own, per
                                       corner, with the difference
   ==================================  ==========================================================

The read-back checks are: the LEF and each Liberty model on a parent
module that instantiates the block, in OpenROAD and OpenSTA (every LEF
signal pin has a Liberty pin, and chosen ports of each interface carry
setup, hold and clock-to-output arcs); the GDS in KLayout (one top cell of
the block's name, with a bounding box equal to the LEF's size), the LEF's
signal pins on met1 to met4 and its supply pins on the grid layers, and the
order file's ports on their LEF pins; and each SDC read back against the design, giving
the same worst slacks as the source constraints. The timing models leave
out the SDC's clock uncertainty and derates, and the clock ports' driving
cells, which the parent sets for itself.

The SRAM macros have a typical Liberty view only (tt_025C_1v80), which
stands in at ss_100C_1v60 and ff_n40C_1v95, and the block's models at
those corners are written with it. To cover the missing corners, the
constraints derate the SRAM cell delays by 10% (0.90 early, 1.10 late)
instead of the 5% of the other cells. Every setup and hold figure at
ss_100C_1v60 and ff_n40C_1v95 of a path to or from an SRAM macro is
therefore an estimate, and so is the block's worst slack at those
corners.
