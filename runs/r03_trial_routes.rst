.. ===========================================================================
.. r03_trial_routes.rst : trial global routes that set the outline
.. ===========================================================================

=================================
Run r03: trial global routes
=================================

1 Purpose
=========

Run r02 left 30,697 tracks of overflow in a trial global route of its
global placement, nine tenths of it over the banks. This run is a series of
global placements, each followed by a trial global route (``make place
congestion``), to find where the routes cross the banks and why, and to
fix the outline before the first full pass. Each trial was run in a
variant of its own, four to six threads, on the working tree between
commits 0ddcf88 and c73b074. The base variant's last trial is the
placement of the first full pass (run r04).

2 Cause
=======

The congestion reports were read net by net. In every trial almost all of
the overflow lay in gcells of zero capacity over the banks, and after the
first changes only over the west column. Three causes were found in turn:

- The lanes' read-back words (8 x 32 bits) all met at one multiplexer in
  the arbiter. They now run on two chains through the lanes.
- Lane logic was spread over both edges of its bank, and with the west
  column's port-0 ends on the spine the band pulled the west lanes away
  from their din0 pins. Soft blockages now keep the lanes in their read
  channels, and both columns put port 0 west.
- A net with pins in two channels of one column, all within the column's
  width, was laid over the bank, because the router's detours reach only a
  few gcells past a net's box. Corridor buffers after global placement now
  give every such connection an L-shaped route through a channel and the
  band gap or spine.

The report lines below are from the trial with a 140 um band gap before
and after corridor buffers were added on the same placement.

.. code-block:: text

   before  Total  894745  373376  41.73%  12 /  9 / 11415   (met2 7036)
   after   Total  987846  359565  36.40%   6 /  7 /  4237   (met2 2164)

3 Results
=========

The trials are listed in Table 1. Overflow is the total of the trial
global route (signals on met1 to met4, capacity reduced by 45%, 35%, 10%
and 10%).

.. table:: Table 1. Trial global routes

   ========  ==============================================================  ========
   Variant   Arrangement                                                     Overflow
   ========  ==============================================================  ========
   base      read-back chain, 1.5 ns transition limit, blockages outside     15,100
             the read channels, west column port 0 on the spine, 100 um
             spine, 80 um read channels
   v2        as base, 80 um spine, 65 um read channels                       17,407
   base      both columns port 0 west, 60 um band gap, 80 um spine           12,154
   base      100 um band gap, 70 um spine                                    11,772
   v4        140 um band gap                                                 11,415
   v5        lanes held to 420 um of each channel side by soft blockages     14,351
   v6        as v5 with routability-driven global placement                  12,377
   v8        as v4 without timing-driven placement (no repair buffers)       12,730
   v4        corridor buffers added to v4's placement                        4,237
   v4        fences round each channel side, then corridor buffers           not finished
   v9        corridor buffers, 95 um read channels, 90 um spine, 100 um      2,681
             band gap
   base      corridor buffers, 110 um read channels and spine, 120 um        993
             band gap
   ========  ==============================================================  ========

Region fences for the lanes stopped global placement (GPL-0305, the
regions' density went negative) and were set after global placement
instead. The detailed placer then moved cells up to 1,686 um, and the
trial with fences was stopped because its router was slower than the one
without. The fences were left out.

The last base trial (core 2102.20 x 2031.84 um) fixes the outline of the
first full pass. At detailed placement its worst setup slack is +0.63 ns
with ideal clocks, and it places 322 corridor buffers on 315 nets.

4 Open
======

The 993 tracks left lie where the read channels meet the band gap and the
spine, mostly on nets between the arbiter and the lanes whose driver lies
in the band (arbiter outputs, read-back chain words). Corridor buffers are
placed only for drivers inside a bank column. Giving band drivers the same
buffers at the band gap is the next step; it was not run.
