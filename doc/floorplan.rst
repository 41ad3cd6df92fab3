.. ===========================================================================
.. floorplan.rst : outline, macro slots, routing spaces, clock and pins
.. ===========================================================================

=========================
Gianyar-EFC floorplan
=========================

1 Design
========

``gianyar_efc`` is laid out flat in sky130hd. Eight accumulator banks stand
in two columns of four, with their port-0 ends facing a central band. The
band holds every standard cell of the design: the stream FIFOs and parsers
near the west ports, the arbiter and round control at mid-height, the
register logic under the north ports, and the lanes and lane controls at
the port-0 ends of their banks. The probe table closes the band at its
south end, beside row 1. Both the sample broadcast and the clock tap start at the centre
of the band, so no lane is further than half a band from either.

Every size below is computed by ``flow/outline.py`` from the macro LEF and
the synthesized netlist (``ARRANGEMENT = central``), and the hook scripts in
``flow/`` read those sizes. The arrangement is shown in Figure 1, with
north up.

.. code-block:: text

   Figure 1. Central arrangement, not to scale

   +--------------------------------------------------------------------+
   |  north strip                                         north strip   |
   |  +----------------------+ +----------+ +----------------------+    |
   |  | bank 6  R180       p0| |          | |p0  bank 7  MX        |    |
   |  +----------------------+ |          | +----------------------+    |
   |  read channel B           |   band   |           read channel B    |
   |  +----------------------+ |          | +----------------------+    |
   |  | bank 4  MY         p0| |  lanes,  | |p0  bank 5  R0        |    |
   |  +----------------------+ | arbiter, | +----------------------+    |
   |  write channel            |  round   |            write channel    |
   |  +----------------------+ | control, | +----------------------+    |
   |  | bank 2  R180       p0| | registers| |p0  bank 3  MX        |    |
   |  +----------------------+ |          | +----------------------+    |
   |  read channel A           |          |           read channel A    |
   |  +----------------------+ +----------+ +----------------------+    |
   |  | bank 0  MY         p0| |  probe   | |p0  bank 1  R0        |    |
   |  +----------------------+ |  table   | +----------------------+    |
   |  south strip              +----------+              south strip    |
   +--------------------------------------------------------------------+
     west strip                                             east strip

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
completely and met4 in detail, so every signal to a bank uses the routing
spaces around it.

2.2 Orientation and slots
-------------------------

Rows are counted from the south. The west column is mirrored in Y and the
east column is not, so that every port-0 end (clk0, csb0, web0, addr0,
wmask0 and din0) lies on the band. Rows alternate so that the dout1 edges
of rows 1 and 2 face each other across read channel A, those of rows 3
and 4 across read channel B, and the din0 edges of rows 2 and 3 face each
other across the write channel. Pair c is row c + 1, with bank 2c in the
west column and bank 2c + 1 in the east column, so lane control c lies in
the band between its two banks. The slots are listed in Table 2.

.. table:: Table 2. Macro slots

   =========  ==============  ===============  ===========  ============
   Row        West column     East column      Bottom y um  dout1 edge
   =========  ==============  ===============  ===========  ============
   1          bank 0, MY      bank 1, R0       65.36        north
   2          bank 2, R180    bank 3, MX       522.66       south
   3          bank 4, MY      bank 5, R0       976.16       north
   4          bank 6, R180    bank 7, MX       1433.46      south
   probe      u_probe, R0     at x = 792.12    35.44        north
   =========  ==============  ===============  ===========  ============

The columns start at x = 31.28 um (west) and 1324.80 um (east). The probe
table's read port (dout1 on its north edge) faces the band, and its
register port (addr0 on its west edge, din0 and dout0 on its south edge)
is reached through the south strip and the gap west of it.

Every macro origin lies on the 0.46 um site grid in x. In y each macro is
placed at the lowest position above its strip or channel whose top edge
meets a rule on the global router's 6.9 um gcell grid (from the die
origin). The top edges of rows 2 and 4 are 0.8 um above a grid line: the
sign-off tool's notes for sky130hd report that SRAM top edges at that
offset routed, while offsets of 2.5 and 3.6 um overflowed in global
routing. The north-facing dout1 edges of rows 1 and 3 and the probe
table's top end 1.1 um below a grid line. At 0.8 um above a line, the
macro's obstruction (0.62 um inside its edge) and its met4 pins reach into
the gcell above, which then has no vertical capacity on met2 and met4
although 6.1 um of it is free; every dout1 net of row 1 and the probe table
has to leave through that gcell row. Run r06 kept 46 tracks of overflow
along it (y = 483.8 um), and the trial routes of run r07 on the same
database with row 1 and the probe table moved 0.8 and 1.9 um down kept
none (run r07, section 2). The rule widens each strip and channel by up to
6.9 um over its nominal width.

3 Outline
=========

3.1 Cell area
-------------

Utilization is the standard-cell area A (logic, scan, clock tree, repair
buffers and taps, without fill or decap) over the core area outside the
macros, and the target is 44% at the floorplan. A is taken from the
synthesized netlist at the slow corner, with every flip-flop counted as its
scan twin and the taps counted at one sky130_fd_sc_hd__tapvpwrvgnd_1
(1.25 um2) for every 28 um of row. The figures at LANES = 8 are listed in
Table 3.

.. table:: Table 3. Cell area at LANES = 8

   ===============================  ============
   Item                             Value
   ===============================  ============
   Standard cells                   49,228
   Flip-flops                       7,794
   Cell area after synthesis        386,305 um2
   Scan twins, added area           48,788 um2
   Taps, estimated                  17,414 um2
   Macro area                       2.480 mm2
   ===============================  ============

3.2 Outline
-----------

The specification limits the die to 3.62 mm2. The banks, the strips and
the channels take a fixed width and height, and the band would take the
rest of the width (533 um). No trial at that die routed (section 4.3), so
the band is 610 um, the narrowest that the trials support, and with row 1
raised (below) the die exceeds the limit by 6.2%. The widths are listed in Table 4.

.. table:: Table 4. Widths of the central arrangement

   ===============  ==========  ===============  ==========
   Across           um          Up               um
   ===============  ==========  ===============  ==========
   west strip       21.16       south strip      54.48
   west column      683.10      rows 1 to 4      4 x 416.54
   band             610.00      read channel A   40.76
   east column      683.10      write channel    36.96
   east strip       21.16       read channel B   40.76
                                north strip      24.08
   total (core)     2018.94     total (core)     1863.20
   ===============  ==========  ===============  ==========

The probe table is 29.9 um taller than a bank, so row 1 is raised until its
top clears the probe table's, and read channel A opens onto the band above
it. That sets the south strip at 54.48 um. The core is 2018.94 x 1863.20 um
(3.762 mm2, aspect 1.084) and the die adds 10.12 um in x and 10.88 um in y
on each side, 2039.18 x 1884.96 um (3.844 mm2). The core outside the macros
is 1.282 mm2, so utilization at the floorplan is 35.6% by the definition
above, against the target of 44%. At the 3.62 mm2 die it would be 42.7%.

4 Routing spaces
================

4.1 Rows, blockages and grid
----------------------------

The strips and channels beside the banks are routing spaces. Soft
placement blockages keep the global placer out of them, while repair can
still place buffers there, such as the ones that the dout1 pins need for
their 27.6 fF limit. No met4 strap of the grid runs over a routing space,
because each strap's via stack to the met1 rails would close a met3 track
at every row. The rows there are fed through their met1 rails from the
band. The west and east strips keep no rows, since the bank columns cut
their row pieces off from the band's straps.

4.2 Demand and supply
---------------------

The demand of each space is counted from the floorplan database by
``flow/channel_demand.py``. A net counts in a space when one of its macro
pins faces the space, and it runs along the space from the band to that
pin. Port nets count in the spaces that lie between their pin and the band.
The supply is the number of tracks that run along the space on met1 to
met4 over its width less the 2 um halos, less the tracks under rails,
straps and their via pads, and less the global router's derating (met1
40%, met2 30%, met3 10%, met4 10%). The figures are listed in Table 5.

.. include:: floorplan_channels.rst

4.3 Trial arrangements
----------------------

Three arrangements that differ in structure were built for the 3.62 mm2
die and judged by a global route of their global placement, and the best
was changed at the causes that its overflow maps showed. The trials are
listed in Table 6 and recorded with their maps in run r05.

.. table:: Table 6. Trial global routes

   =====  ========================================================  ==========  ========
   Trial  Arrangement and change                                    Die mm2     Overflow
   =====  ========================================================  ==========  ========
   a      central, probe table north, straps over channels          3.619       16,485
   b      west band, spine for the east lanes                       3.619       19,334
   c      banks turned upright, four columns of two                 3.604       25,068
   d      a with free channels and ports at the mouths              3.619       6,921
   e      b with free channels and ports at the mouths              3.619       10,717
   f      d with the probe table at the south end                   3.619       4,706
   g      f with row 1 raised clear of the probe table              3.619       6,107
   h      f with a 590 um band                                      3.725       1,221
   i      g with a 590 um band                                      3.780       1,273
   =====  ========================================================  ==========  ========

What remains at 3.62 mm2 lies over the probe table and its gaps, where the
port-0 nets of banks 0 and 1 and the probe table's own pins meet. The banks
fill the core outside the band, so the probe table cannot leave it, and
the gaps beside it are what the band's width leaves. The outline takes a
610 um band, which gives gaps of 77 um, and 21 um side strips for the
west column's far pins and the ports at the mouths. The global route of the
full run on that outline kept 89 tracks of overflow, all along the probe
table's top edge, where read channel A met its west edge, so row 1 is
raised clear of the probe table (3.844 mm2).

4.4 Placement density
---------------------

The cells need 52% of the band's free area. The global placer's target
density is 0.60 (``flow/config.mk``), which its timing-driven mode raises
to about 0.62, and the clock tree step pads the gate copies, their
repeaters and feeds by four sites on either side (``flow/cts.tcl``). At a
target of 0.68 the placer packed the parsers that feed the arbiter into
two clusters at 81% to 90% of their rows after the clock tree, and the
detailed router's met1 shorts there kept it from converging (runs r37 and
r38p); at 0.60 the densest 50 um window holds 70% and the route converges
in 14 iterations (run r38d). Padding every cell by a site instead spread
the placement so far that the global route overflowed (run r38g).

5 Clock
=======

5.1 Trunks
----------

clk_core enters at the south-west corner, as the interface fixes. A placed
trunk of two clkbuf_16 stages runs along the south strip to the band and
up the west gap beside the probe table to a tap at the centre of the
band's logic above it (1019.59, 1177.99 um), and the tree builder works
below the tap. clk_axi has its own trunk from the
same corner to the centre of its registers under the north edge, and
clk_dsp gets a tree below its port.

5.2 Latency budget
------------------

The budget of each segment at the slow corner is listed in Table 7. Stage
delays are those of the library for the loads given. A free register's path
is the trunk, at most three distribution levels and one leaf. A gated
register's path taps the distribution at the level that balances it, and
then passes its gate and the gate's own two levels.

.. table:: Table 7. clk_core latency budget, ss_100C_1v60

   ==================  ==============================================  ========
   Segment             Stages and load                                 Budget
   ==================  ==============================================  ========
   trunk               clkbuf_16 at the pin driving about 1,900 um     1.20 ns
                       of wire, clkbuf_16 at the tap
   distribution        up to three clkbuf_16 levels, a buffer every    1.30 ns
                       400 um or less
   leaf                clkbuf_16 driving at most 24 sinks within       0.40 ns
                       80 um (about 80 fF)
   clock gate          sdlclkp_4 driving one buffer (0.55 ns) and its  1.40 ns
                       own two levels, in place of about three
                       distribution levels
   total, free         trunk, distribution and leaf                    2.90 ns
   limit                                                               3.50 ns
   ==================  ==============================================  ========

The skew limit is 0.6 ns. The 5% OCV applies to the uncommon part of both
paths (below the tap, at most 1.7 ns each), which takes 0.17 ns and leaves
0.43 ns for the imbalance between branches.

The tree of run r06 misses this budget. On the path to a late register at
ss_100C_1v60 the trunk took 1.27 ns (its first clkbuf_16 drives 410 fF of
wire), and the tree builder's first level below the tap drove 12 buffers
and 456 fF (0.81 ns), the next 218 fF (0.74 ns), and the leaf 0.46 ns. The
own clock report at the clock tree, with parasitics estimated from
placement, gave an insertion delay of 4.080 ns and a skew of 0.876 ns at
ss_100C_1v60, which stand as open items.

5.3 Gates and leaves
--------------------

Each clock gate is moved to the centroid of its registers before the tree
is built, and sized up to sdlclkp_4. The tree builder builds a tree below
the tap, below each gate and below the other roots, and leaves the trunks
as placed. Gated branches are then balanced by where their gates tap the
tree: each gate's clock input is moved to the tree net within 250 um whose
arrival, plus the gate and its subtree, comes nearest the mean arrival of
the free registers. No delay buffers are added for balance.

A leaf drives at most 24 sinks within 80 um: 24 flip-flop clock pins
(about 43 fF) and 35 fF of wire give a clkbuf_16 a 105 ps edge at the
typical corner, against the 150 ps limit. clk_axi is matched to clk_core
within half the 0.6 ns limit by buffers between its trunk and its tree.

5.4 Cloned gates
----------------

The tree of sections 5.2 and 5.3 leaves the gated branches up to seven
stages from the pin, which misses the insertion delay and skew limits
(runs r07 to r15). The flow therefore clones the gates, as below, unless
``EFC_GATE_CLONES=0`` asks for that older tree.

Each clock gate is cloned until every copy drives at most 20 registers of
one cluster, through a clkbuf_16 leaf placed at the cluster's centre. An
sdlclkp_4 meets the 150 ps clock-pin slew limit at tt_025C_1v80 only up to
about 48 fF, which is 8 registers with their wire, against 24 for a
clkbuf_16 leaf, so the copy drives its leaf and not the registers (run
r20). A copy loads its tap net with one small input, so the balancing of
section 5.3 moves the copy itself to the driver of the tap net it chooses.
Only eight tree nets arrive early enough for a copy (2.08 to 2.20 ns at
ss_100C_1v60), so a copy may stand up to 600 um from its leaf; where it
stands more than 250 um away, a clkbuf_16 beside the copy drives the wire
to the leaf, since the copy's own edge on that wire cost up to 0.5 ns
(run r22).

The trunk's buffer at the tap drives only the roots of the builder's two
trees, so it is removed once the tree is built and the trunk's wire ends
at those roots. Each SRAM clock pin gets a clkbuf_16 of its own within
250 um of the pin, fed from the inner tree net within 1,000 um whose
arrival, plus the feed's measured delay, comes nearest the free
registers' mean; leaf nets are not used, since a feed's wire on a leaf
spoils its registers' edge. The east port-1 pins of banks 1 and 3 find
no such net (the nearest is 1,061 um away); without more they kept a
leaf of the macro tree 742 and 784 um away, at 0.258 ns of slew at
tt_025C_1v80 once routed (runs r23b and r25), against the 150 ps limit.
A longer reach hangs the feed's wire on a level-4 net and slows every
leaf below it (3.548 ns at ss_100C_1v60, trial r24e), and feeds 300 um
from their pins left global-route overflow (run r25's first start). So
such a pin gets a relay: a clkbuf_16 beside the driver of a tree net
within 1,400 um drives the long wire to the pin's feed, and the tap net
carries only the relay's input (trial r24g: 0.087 and 0.082 ns at
tt_025C_1v80 and 3.044 ns at ss_100C_1v60, estimated; no global-route
overflow). In runs r27 and r28 (whole runs) the two relays fed the pins,
which arrived at 3.014 and 3.054 ns at ss_100C_1v60, routed and
extracted. In run r28 their slew at tt_025C_1v80, read on the own clock
report's extraction of that corner, was 69 and 78 ps, and the 18 SRAM
clock pins lay between 69 and 115 ps, against the 150 ps limit.

A pin that finds a tree net within reach gets no relay, however late its
feed stays. In run r33 the only nets within reach of the four west
port-1 pins were two leaves of the builder's macro tree, one buffer stage
deeper than the register tree, and the pins arrived at 3.73 to 3.97 ns at
ss_100C_1v60 once routed, over the 3.5 ns limit (record of run r33,
section 4). Relaying such pins from level-1 nets (trial r33a) brought
them to 2.92 to 3.55 ns after a first global route but left three gcells
of overflow, so it is not in the flow.

The builder hangs a few registers on inner tree nets; each moves to the
nearest leaf of its own buffer tree. The stage names the clock of every
clock pin (its source port and the enables of the gates on its way)
before the trunk is built and again after its own edits, and stops on any
difference; each ECO round does the same around its edits
(``flow/clock_domains.tcl``). Run r33, before that check, moved a clk_dsp
register of stream FIFO 3 onto a clk_core leaf.

With the tap buffer gone, the trunk's first clkbuf_16
(``clk_core_trunk_buf_0``, beside the pin) drives the 2.1 mm net
``clk_core_tap`` to the two roots alone, and that net's coupling sets
much of the latency. In run r28 it carried 0.397 pF at ss_100C_1v60
against 0.359 pF in run r25 (both from the own clock report's
extraction), for a wire of nearly the same length (2,113 um in run r28,
2,112 um in run r26, which ran only the last ECO round again on run
r25's database):
the register tree's root took its input 42 ps later (0.768 against
0.726 ns) and gave its output 67 ps later (1.488 against 1.421 ns),
most of the 75 ps between the latest registers of the two runs (3.500
against 3.425 ns). Of its capacitance, 0.155 pF is coupling to other nets
in run r28 against 0.083 pF in run r25 (the extraction's coupling
entries for the net, summed). The clock nets are routed without their non-default
rule after the first global route (below), so the trunk's neighbours
are whatever the router put beside it. The latest registers hang below
``clkbuf_4_9__f_clk_core_tap_regs``, which drives 19 loads with a 0.765
ns edge at ss_100C_1v60, where its 15 peers drive 9 to 17 loads with
0.34 to 0.63 ns. A spacing rule kept on the trunk net alone, and that
distribution buffer's loads split, are the two causes left to answer.

The second is answered in the ECO stage (``flow/eco.tcl`` and
``flow/eco_clock.tcl``), on the routed wires' extraction, before the
stage's other clock repairs. The buffer above clk_core's latest register
whose edge at its loads is over 0.60 ns at ss_100C_1v60 gets a copy of
the same cell beside it, fed from the same net, which takes the half of
its loads beyond the median along their longer spread; its antenna
diodes stay on its net. A clkbuf_16 of this tree takes about 0.8 ns at
ss_100C_1v60 on such a load, so a split makes every sink below it up to
0.4 ns earlier and can set a new earliest sink. Each split is therefore
judged before it is kept: the routed arrivals plus the change that the
placement estimate gives for it must make the latest register earlier,
leave the latest sink no later and the register skew no larger; else the
split is taken back and the splits end. On run r32's routed database
(the same stages as run r29's up to the detailed route) one split was
kept: clkbuf_4_9__f_clk_core_tap_regs (17 tree loads, a 0.761 ns edge)
gave 9 leaves to ``eco_clock_split_0``, and the prediction, in late
arrivals at ss_100C_1v60, took the latest register from 3.648 to 3.556
ns and the register skew from 0.572 to 0.480 ns, after which an SRAM
clock pin (3.606 ns) is the latest sink and the splits end. The own
clock report on that run's database after ECO round 1, extracted per
corner, gave 3.451 ns over every sink at ss_100C_1v60 (an SRAM clock pin;
the latest register 3.388 ns against 3.500 ns in run r29's final
database) and a register skew of 0.436 ns (0.257 ns at tt_025C_1v80,
0.173 ns at ff_n40C_1v95). Run r32's ECO round 2 stopped on the split's
placement estimate (EST-0104), so the split now runs in the first round
only, and no final database with the split has been measured. The spacing rule on the trunk
net is not tried.

The tree's taps come in levels about 0.55 ns apart at ss_100C_1v60, so
the balancing can leave a copy 0.2 to 0.25 ns before the free registers'
mean with no nearer tap. After the balancing, a copy more than 0.10 ns
early keeps its tap net and is fed through one clkbuf_8 beside the net's
driver (0.22 ns), where that brings its branch nearer the mean; a feed
that does not is taken out again. In trial r24a and run r25 this fed 13
branches, lane 2's four copies among them.

At the clock tree stage with placement estimates this tree gave a skew of
0.514 ns and an insertion delay of 3.445 ns at the registers and 3.463 ns
at the SRAM clock pins at ss_100C_1v60, with a worst register clock-pin
slew of 0.133 ns at tt_025C_1v80 (run r22e; the SRAM pins were not read);
with the early-branch feeds, a skew of 0.453 ns, 3.443 ns at the
registers and 3.456 ns at the SRAM pins (trial r24a). The global route disables the
non-default rule of the macro tree's root net in its first pass; the flow
then takes the rules off every clock net, since the antenna repair's
incremental route otherwise stops on overflow on that net (runs r21 and
r22).

Routed by ``make signoff`` from a clean clone and extracted, before the ECO
stage, the tree gives an insertion delay of 3.469 ns over every sink and a
skew of 0.633 ns at ss_100C_1v60 (run r23b). The skew misses its limit by
33 ps: two gate copies of lane 2 arrive 0.34 ns before the free registers'
mean, where the estimate had them within the balancing's 0.10 ns, and the
registers below one buffer near the tap arrive last. After the ECO stage's
first round the figures are 3.456 ns and 0.627 ns.

6 Pins
======

The ports are placed by edge, as listed in Table 8. Positions are on the
tracks of the pin layer, and the pin script writes the placed order as
``gianyar_efc_pins.txt`` in the run's results folder.

.. table:: Table 8. Pin edges

   ==========  =====  ==========================================================
   Edge        Layer  Ports
   ==========  =====  ==========================================================
   west        met3   rpt_tdata, rpt_tvalid, rpt_tlast, rpt_tready by line,
                      line 0 southmost, at the mouths of the five strips and
                      channels (shared by length); clk_dsp, rst_dsp_n and
                      probe_strobe between lines 3 and 4
   north       met2   s_axil_* in channel order (aw, w, b, ar, r),
                      irq_round_done and rst_axi_n, over the band
   south       met2   clk_core, clk_axi, rst_core_n at x = 20 to 40 um;
                      scan_en, scan_mode and each scan_in beside its
                      scan_out, over the band
   ==========  =====  ==========================================================

7 Power grid
============

The grid is listed in Table 9. VDD and VSS alternate, so a strap of either
net lies every half pitch. Signals route on met1 to met4, and the block's
supply pins are the met5 straps.

.. table:: Table 9. Grid

   =====  ========  ========  ==========  ==========================================
   Layer  Width um  Pitch um  Direction   Extent
   =====  ========  ========  ==========  ==========================================
   met1   0.48      2.72      rails       every row
   met4   1.60      27.14     vertical    band only, stopping 2 um from the macros
   met5   1.60      27.20     horizontal  whole core, over the macros
   =====  ========  ========  ==========  ==========================================

Each bank is 416.54 um tall, so 15 met5 straps of each net cross it and
take vias onto both met4 sides of its ring. Static IR drop is judged by
sign-off against the limit of 3% per rail.

8 Scan chains
=============

The chains are stitched after global placement. Each clock's flip-flops
are cut into stripes of equal count from west to east, and each stripe is
walked in columns, so that a chain starts and ends at the south edge, where
its ports lie. Every flip-flop lies in the band, so no link crosses a bank.
Each scan_in and scan_out gets its buf_4 at the port as the chain is made,
since port buffering runs before the chains exist.

9 ECO provision
===============

The lanes lie in the band at the port-0 ends of their banks, and the cells
take about half of the band's 0.93 mm2 outside the probe table at the
floorplan, which leaves free area beside every lane's write stage for the
planned ECO. The clock leaves
beside each lane hold at most 24 sinks against the builder's limit, so a
new flop can join one. The chain order is written with each run and read
by the own ECO provision check.
