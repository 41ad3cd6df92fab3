.. ===========================================================================
.. r02_trial_placement.rst : full design placed on the planned floorplan
.. ===========================================================================

=================================
Run r02: trial placement
=================================

1 Purpose
=========

The full design (nine macros, every unit, LANES = 8) is placed on the
planned floorplan with scan flops, clock gates, 5% OCV and 0.4 ns setup
uncertainty in, to judge timing at placement against the bar of about 5%
of the period (worst setup slack no worse than -0.67 ns). The run is
``make place`` in the variant ``base`` on commit 449ac4e, eight threads.

2 Setup
=======

The outline comes from the trial synthesis (run r01): a core of
1967.42 x 1882.24 um inside a die of 1987.66 x 1904.00 um. The banks and the
probe table are placed by query in the orientations of the floorplan
document, the flops are swapped for their scan twins after the floorplan,
and ten chains are stitched by location after global placement. Global
placement is timing-driven at a target density of 0.60, without the
routability mode.

3 Results
=========

The stages took the times and gave the figures in Table 1. Slack is at the
slow corner (ss_100C_1v60) with ideal clocks. Utilization follows the plan's
definition (cells and taps over the core outside the macros) and is read by
``scripts/check_floorplan.py``.

.. table:: Table 1. Placement

   ==========================  ===========  ===========  ==========  ============  ==========
   Stage                       Time         WNS (ns)     TNS (ns)    Cell area     Util.
   ==========================  ===========  ===========  ==========  ============  ==========
   synthesis                   0:52         n/a          n/a         388,974 um2   n/a
   floorplan, scan swap, grid  0:45         n/a          n/a         458,679 um2   37.5%
   global placement            19:57        -0.99        -3.27       n/a           n/a
   resize and repair           1:21         n/a          n/a         n/a           n/a
   detailed placement          1:44         0.00         0.00        526,138 um2   43.0%
   ==========================  ===========  ===========  ==========  ============  ==========

At global placement the nets are not yet buffered and the scan controls
are free, so the slack there (-0.99 ns) only shows where repair has work.
The worst setup slack after detailed placement is +0.71 ns, on the path
from the ``rpt_tvalid`` inputs into the FIFO storage, whose 10.4 ns input
budget leaves 8.07 ns inside. No path misses, so the bar is met with room
and no RTL change was needed for timing. The report reads::

   tns max 0.00
   worst slack max 0.71

Repair at placement added 67,459 um2 (15%), mostly buffer trees for the
scan enable (7,774 loads), the synchronized resets and the sample
broadcast from the arbiter register to the eight lanes. The scan chains are
balanced as planned: 903 or 904 flops in each of the seven clk_core
chains, 685 in each of the two clk_dsp chains and 81 in the clk_axi chain.

4 Findings
==========

* Utilization at the floorplan is 37.5%, against 44%. The arrangement
  fixes the outline, and the measured area does not fill it. This stands
  as the open item ``floorplan_utilization``.
* A trial global route of the global placement (``make congestion``,
  reported in ``congestion_3_3_place_gp.rpt``) ended with overflow on every
  layer, 30,697 in all::

     Layer   Resource   Demand   Usage (%)   Total Overflow
     met1      138789    87704      63.19%            11269
     met2      203997   144390      70.78%            16225
     met3      225941   101134      44.76%             2216
     met4      139235    46661      33.51%              987

  Most overflow markers lie in the bank array, on gcells of zero capacity
  beside and over the banks, which block met1 to met3 completely: nets
  between the lanes, the spine and the banks' data edges do not fit in the
  read channels and the spine crossings. The west band, where the stream
  logic sits at high pin density, overflows on met1 and met2 as well. The
  channels and the band need more routing room, or the logic less wire,
  before detailed routing can start. An earlier placement of the same
  floorplan gave 25,645. A trial with a 100 um spine, 80 um read channels
  and a 50 um write channel (not kept) brought the overflow down to 9,085,
  still beside the spine at rows 2 and 3 of the west column.
* The largest single load on the channels is the lanes' 32-bit read-back
  word: all eight travel to one multiplexer in the arbiter, 256 wires across
  the array. Selecting the word within each read channel would leave 32.
* The SDC limits every net to a 0.5 ns transition, for the sake of the SRAM
  pins. At global placement that gives 41,493 slew violations, against
  16,037 at the cells' own 1.5 ns, so repair takes most of the 20 minutes
  of global placement and adds much of the 67,459 um2.
* Hold was not judged: the clocks are ideal until the tree is built.

5 Not checked
=============

Clock tree, routing, parasitics, IR drop, DRC and LVS were not run. The
gate-level simulation of the synthesized netlist was not run either.
