.. ===========================================================================
.. floorplan.rst : outline, macro slots, channels, pins and grid
.. ===========================================================================

=========================
Gianyar-EFC floorplan
=========================

1 Design
========

``gianyar_efc`` is laid out flat in sky130hd. Nine SRAM macros take most of
the core: eight accumulator banks in two columns of four, and the probe
table at the south end of a west band that holds the stream, parser,
arbiter, round control and register logic. The lanes of each bank pair sit
in the read channel that both banks' read-data edges face. Every size below
is computed by ``flow/outline.py`` from the macro LEF and the synthesized
netlist, and the hook scripts in ``flow/`` read those sizes and find the
macros and ports by query.

The arrangement is shown in Figure 1, with north up.

.. code-block:: text

   Figure 1. Arrangement, not to scale

   +------------------------------------------------------------------+
   |                          north strip                             |
   |               +-----------------+     +-----------------+        |
   |               | row 4   bank 5  |     | row 4   bank 7  |        |
   |               +-----------------+     +-----------------+        |
   |                   read channel B  (dout1 edges)                  |
   |               +-----------------+  s  +-----------------+        |
   |   west band   | row 3   bank 4  |  p  | row 3   bank 6  |  east  |
   |               +-----------------+  i  +-----------------+  strip |
   |                   write channel   (din0 edges)                   |
   |               +-----------------+  n  +-----------------+        |
   |               | row 2   bank 1  |  e  | row 2   bank 3  |        |
   |               +-----------------+     +-----------------+        |
   |   +-------+       read channel A  (dout1 edges)                  |
   |   | probe |   +-----------------+     +-----------------+        |
   |   | table |   | row 1   bank 0  |     | row 1   bank 2  |        |
   |   +-------+   +-----------------+     +-----------------+        |
   |                          south strip                             |
   +------------------------------------------------------------------+

2 Macros
========

2.1 Pin edges
-------------

The pin edges of both SRAM types were read from the kit's LEF, in the R0
orientation. Both types have the same plan: port 0 at the west end, port 1
at the east end, and the data buses on the long edges. They are listed in
Table 1 for the bank (``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x
416.54 um). The probe table (``sky130_sram_1kbyte_1rw1r_8x1024_8``,
455.30 x 446.46 um) has the same edges with 8-bit data.

.. table:: Table 1. Bank pins in R0

   ==========  =====  =====  ===============================================
   Edge        Layer  Pins   Position from the lower-left corner (um)
   ==========  =====  =====  ===============================================
   south       met4   72     wmask0 x 91 to 109, din0 x 116 to 296,
                             dout0 x 141 to 530, addr0[1:0] x 80 and 86,
                             addr1[8:7] x 616 and 617
   north       met4   35     dout1 x 144 to 530, addr1[1:0] x 592 and 598,
                             clk1 x 654
   west        met3   10     csb0 y 40, clk0 y 41, web0 y 50,
                             addr0[8:2] y 141 to 185
   east        met3   6      addr1[6:2] y 68 to 97, csb1 y 396
   ==========  =====  =====  ===============================================

The supplies are two rings just inside the outline: vssd1 from 1.36 to
3.10 um and vccd1 from 4.76 to 6.50 um from each edge, with met3 on the
long sides and met4 on the short sides. The macro blocks met1 to met3
completely and met4 in detail, so every signal to a bank uses the channels,
and the supply is reached only through the met4 sides of the rings.

2.2 Orientation
---------------

Rows are counted from the south. Both columns alternate R0 and MX, so that
the dout1 edges of rows 1 and 2 face each other across read channel A,
those of rows 3 and 4 across read channel B, and the din0 edges of rows 2
and 3 face each other across the write channel. Rows 1 and 4 put din0 on
the south and north strips. Every port-0 end, with clk0, csb0, web0, most
of addr0 and the din0 pins nearest it, faces west: the west column's faces
the band gap and the east column's the spine. The lanes are drawn west by
the band logic, so each lane then lies near its bank's din0 pins.

.. table:: Table 2. Macro slots

   =====  ============  ===========  ===========  ============
   Row    West column   East column  Bottom y     dout1 edge
   =====  ============  ===========  ===========  ============
   1      bank 0, R0    bank 2, R0   53.46        north
   2      bank 1, MX    bank 3, MX   584.76       south
   3      bank 4, R0    bank 6, R0   1053.96      north
   4      bank 5, MX    bank 7, MX   1585.26      south
   =====  ============  ===========  ===========  ============

The columns start at x = 610.42 um (west) and 1403.92 um (east). Bank d is
``u_bank[d]`` and lane control c serves lanes 2c and 2c+1, so each lane
control sits in one read channel between its two banks. The probe table
(``u_probe``) is placed in R0 at (35.42, 51.14) um: its port-1 edges
(dout1 north, addr1 east) face the band logic and the west column, and its
port-0 edges face the west and south strips.

Every macro origin lies on the 0.46 um site grid in x, and so on the
manufacturing grid. In y each macro is placed at the lowest position above
its strip or channel whose top edge is 0.8 um above a multiple of 6.9 um
from the die origin. The sign-off tool's notes for sky130hd report that
SRAM top edges at that offset routed, while offsets of 2.5 and 3.6 um
overflowed in global routing. The rule widens each strip and channel by up
to 6.9 um over its nominal width.

3 Outline
=========

3.1 Cell area
-------------

Utilization is the standard-cell area A (logic, scan, clock tree, repair
buffers and taps, without fill or decap) over the core area outside the
macros, and the target is 44% at the floorplan. A is taken from the
synthesized netlist at the slow corner, with every flip-flop counted as its
scan twin and the taps counted at one sky130_fd_sc_hd__tapvpwrvgnd_1
(1.25 um2) for every 28 um of row, as the platform's tap rule places them
(1.7% of the free area). The figures at LANES = 8 are listed in
Table 3.

.. table:: Table 3. Cell area at LANES = 8

   ===============================  ============
   Item                             Value
   ===============================  ============
   Standard cells                   49,228
   Flip-flops                       7,794
   Cell area after synthesis        386,305 um2
   Scan twins, added area           48,788 um2
   Taps, estimated                  29,436 um2
   A at the floorplan               464,529 um2
   Macro area                       2.480 mm2
   ===============================  ============

At 44%, A needs a core of 2.480 mm2 + A / 0.44 = 3.54 mm2.

3.2 Outline
-----------

The arrangement needs more than that, because its channels are sized by
routing (section 4.3) and not by cell area. Its width and height are the
sums in Table 4, before the 6.9 um rule and the row grid are applied.

.. table:: Table 4. Core width and height

   ===========================  ==========  ==============================  ==========
   Across (west to east)        um          Up (south to north)             um
   ===========================  ==========  ==============================  ==========
   west strip                   25.00       south strip                     40.00
   probe table                  455.30      rows 1 to 4                     1666.16
   band gap to the west column  120.00      read channels A and B           2 x 110.00
   two banks                    1366.20     write channel                   50.00
   spine                        110.00      north strip                     40.00
   east strip                   25.00
   total                        2101.50     total                           2016.16
   ===========================  ==========  ==============================  ==========

With the macros on their y rule and the core on the row grid, the core is
2102.20 x 2031.84 um (4.271 mm2, aspect 1.035) and the die adds 10.12 um in
x and 10.88 um in y on each side. The core outside the macros is
1.792 mm2, so utilization at the floorplan is 25.9%, against the 44%
target. These are the figures of ``flow/outline.py`` for the netlist of
the first full pass.

4 Channels and strips
=====================

4.1 Read channels
-----------------

Each side of a read channel (683.10 um long) holds two lanes and one lane
control. Their measured size, with scan twins, is given in Table 5.

.. table:: Table 5. Lane side of a read channel

   ==================================================  ============
   Item                                                Value
   ==================================================  ============
   efc_lane, one copy                                  1,038 cells, 8,771 um2
   efc_lane_ctrl, one copy                             220 cells, 2,589 um2
   Two lanes and one lane control                      2,296 cells, 20,131 um2
   With 10% ECO reserve                                22,144 um2
   Clock leaf buffers (one clkbuf_8 for 20 flops)      447 um2
   Port-1 address drivers of two banks (buf_4)         165 um2
   Total                                               22,756 um2
   Width at 70% density, taps included                 48.7 um
   ==================================================  ============

The lanes alone would need 41.3 um, and the lane side with its lane
control fits 50 um below 70%, so the lane controls stay in the channels
beside their lanes. The read channels are 110 um wide (114.76 um after the
6.9 um rule) for routing, as section 4.3 explains, and the lane side is at
26% of its channel side.

4.2 Other spaces
----------------

The remaining spaces are listed in Table 6 with the use that sets them.
No macro edge lies within 25 um of the core boundary.

.. table:: Table 6. Strips, channels and keep-outs

   =============  ========  ====================================================
   Space          Width um  Use
   =============  ========  ====================================================
   south strip    42.58     din0 of row 1, clock trunks from the south-west pins
   north strip    40.92     din0 of row 4
   write channel  52.66     din0 of rows 2 and 3
   spine          110.40    port-0 ends of the east column, port-1 ends of the
                            west column, write buses of the east column,
                            clk_core trunk to the array centre
   east strip     25.30     port-1 ends of the east column
   west strip     25.30     port-0 end of the probe table, clk_axi trunk
   band gap       119.70    port-0 ends and write buses of the west column,
                            port-1 ends of the probe table
   =============  ========  ====================================================

The macros have a placement halo of 2 um. All row pieces left beside the
macros are at least 25 um long, so every row gets a tap; the tap script
stops the flow if a row shorter than 14 um remains.

Soft placement blockages cover the band gap, the spine, the write channel,
the strips and the last 30 um of each read channel at the band gap, the
spine and the east strip. The global placer keeps the lanes and lane
controls in their read channels, beside their dout1 and din0 pins, and
leaves the rest to the buses that run round the banks, while repair can
still put buffers there.

4.3 Routing
-----------

The banks block met1 to met4 completely, so a net with pins in two
channels of one bank column must run round the bank, through the band gap
(west column) or the spine (east column). Each lane's write bus does so,
because a bank's din0 and dout1 pins lie on opposite edges. The global
router's detours reach only a few gcells past a net's box, and in the trial
routes it laid nets whose pins all lay within a column's width over the
bank instead, where no track is free. Table 7 lists the trial global routes
after global placement (signals on met1 to met4, capacity reduced by 45%,
35%, 10% and 10%) and the change that each one tried.

.. table:: Table 7. Trial global routes

   ==============================================================  ===============
   Arrangement                                                      Overflow
   ==============================================================  ===============
   west column mirrored (port 0 on the spine), 50 um read           30,697
   channels, 60 um spine, 35 um band gap, lanes placed freely
   as above, 80 um read channels, 100 um spine                      9,085
   read-back chain, 1.5 ns transition limit, soft blockages         15,100
   outside the read channels
   both columns with port 0 west, 100 um band gap, 70 um spine      11,772
   as above, 140 um band gap                                        11,415
   as above, corridor buffers (trial on the same placement)         4,237
   corridor buffers, 110 um read channels and spine, 120 um         993
   band gap
   ==============================================================  ===============

After global placement, each group of a net's loads that lies in another
channel than its driver is moved onto a buffer placed in the column's
corridor beside that channel (``flow/corridors.tcl``), so that every
connection has an L-shaped route through a channel and a corridor. The
993 tracks left lie where the read channels meet the band gap and the
spine, mostly on nets between the arbiter and the lanes whose driver lies
in the band. The widths of Table 4 are those of this last route, and the
first full pass is taken through detailed routing with that overflow.

5 Pins
======

The ports are placed by edge, as listed in Table 8. Positions are on the
tracks of the pin layer, and the pin script writes the placed order as
``gianyar_efc_pins.txt`` in the run's results folder.

.. table:: Table 8. Pin edges

   ==========  =====  ==========================================================
   Edge        Layer  Ports
   ==========  =====  ==========================================================
   west        met3   rpt_tdata, rpt_tvalid, rpt_tlast, rpt_tready by line,
                      line 0 southmost, from 40 um above the probe table to
                      150 um below the north core edge; clk_dsp, rst_dsp_n and
                      probe_strobe between lines 3 and 4
   north       met2   s_axil_* in channel order (aw, w, b, ar, r),
                      irq_round_done and rst_axi_n, over the west band
   south       met2   clk_core, clk_axi, rst_core_n at x = 20 to 40 um;
                      scan_en, scan_mode and each scan_in beside its scan_out,
                      spread from x = 80 um to 60 um short of the east edge
   ==========  =====  ==========================================================

6 Power grid
============

The grid is listed in Table 9. VDD and VSS alternate, so a strap of either
net lies every half pitch. Signals route on met1 to met4, and the block's
supply pins are the met5 straps.

.. table:: Table 9. Grid

   =====  ========  ========  ==========  ==========================================
   Layer  Width um  Pitch um  Direction   Extent
   =====  ========  ========  ==========  ==========================================
   met1   0.48      2.72      rails       every row
   met4   1.60      27.14     vertical    band, spine, channels and strips, stopping
                                          2 um from the macros
   met5   1.60      27.20     horizontal  whole core, over the macros
   =====  ========  ========  ==========  ==========================================

Each bank is 416.54 um tall, so 15 met5 straps of each net cross it and
take vias onto both met4 sides of its ring. A read channel of 114.76 um is
crossed by at least four met5 straps, which carry the met4 straps of the
channel. The write channel and the strips are crossed by at least two.
Static IR drop is judged by sign-off against the limit of 3% per rail.
