.. ===========================================================================
.. r05_trial_arrangements.rst : trial routes of the arrangements for 3.62 mm2
.. ===========================================================================

=========================================
Run r05: trial arrangements at 3.62 mm2
=========================================

1 Purpose
=========

The specification fixes the die at 3.62 mm2 (44% by the plan's
definition). The first full pass routed only in a 4.359 mm2 die with a
west band. This run built three arrangements that differ in structure for
the 3.62 mm2 die, judged each by a global route of its global placement
(``make congestion``, signals on met1 to met4, capacity reduced by 40%,
30%, 10% and 10%), and then changed the best one at the causes its maps
showed. Each trial ran in a variant of its own at four threads, side by
side, on the working tree of commits 0bdbafc to bba4af0.

2 Arrangements
==============

- **Central** (a). Two columns of four banks with their port-0 ends on a
  central band of 533 um, which holds all logic and the probe table at its
  north end.
- **West** (b). Both columns with port 0 west, a west band of 480 um with
  the probe table, and a 54 um spine for the east column's lanes.
- **Rotated** (c). Banks with their long edges vertical, in four columns of
  two above and below a horizontal band, port-0 ends on the band. Turned a
  quarter, a bank's met4 ring sides run parallel to the met5 straps and take
  no via (PDN-0233), so this trial was routed with the banks' rings left
  unconnected. Its met4 data pins also become wrong-way for the layer.

3 Causes and changes
====================

In every trial the overflow lay in gcells over macros, where the router
laid nets it could not fit through the spaces. The maps (Figure 1) and the
demand table of the floorplan document were read for each step.

- The met4 straps over the channels took a met3 track at every row through
  their via stacks, and the ports spread along the whole west edge ran up
  the 14 um west strip. The straps now stop at the band, and the west ports
  stand at the channel mouths (d, e). The central arrangement fell from
  16,485 to 6,921 tracks and the west band from 19,334 to 10,717.
- With the probe table at the north end, the north ports of the register
  interface lay over it, and all of them and the port-0 nets of banks 6
  and 7 had to pass two 39 um gaps. At the south end it faces only the
  scan ports (f, 4,706). Raising row 1 clear of the probe table (g) opened
  read channel A onto the band but narrowed the gaps to 25 um at the same
  die and gave 6,107; its map was not kept.
- What remained lay over the probe table and its gaps, where the port-0
  nets of banks 0 and 1 and the probe table's own pins meet, and at the
  west column's far ends. No arrangement removes the probe table from the
  band, since the banks fill the rest of the core. A band of 590 um (h, i)
  left 1,221 and 1,273 tracks.

The outline is therefore the smallest that these trials support: a 610 um
band and 21 um side strips, 3.788 mm2. The global route of the full run on
it (with pin access, after the tree and repair) kept 89 tracks of overflow
(met1 9, met2 54, met3 19, met4 7), all in the gcells along the probe
table's top edge and at the mouth of read channel A, where the channel's
flow met the probe table's west edge. Row 1 is therefore raised clear of
the probe table, as in trial i: 3.844 mm2, 6.2% over the specification's
die limit. The miss is listed as an open item.

.. figure:: img/r05_trial_maps.png

   Figure 1. Overflow maps of the trials, north up, overflow in tracks

4 Results
=========

The trials are listed in Table 1. Overflow is the total of the trial
global route.

.. table:: Table 1. Trial global routes

   =====  ========================================================  ==========  ========
   Trial  Arrangement and change                                    Die mm2     Overflow
   =====  ========================================================  ==========  ========
   a      central, probe table north, straps over channels          3.619       16,485
   b      west band, spine for the east lanes                       3.619       19,334
   c      rotated banks (rings unconnected)                         3.604       25,068
   d      a with free channels and ports at the mouths              3.619       6,921
   e      b with free channels and ports at the mouths              3.619       10,717
   f      d with the probe table at the south end                   3.619       4,706
   g      f with row 1 raised clear of the probe table              3.619       6,107
   h      f with a 590 um band                                      3.725       1,221
   i      g with a 590 um band                                      3.780       1,273
   =====  ========================================================  ==========  ========

The layer totals of the last central trials are below (met1, met2, met3,
met4, total).

.. code-block:: text

   d   2172  4116  312  321   6921
   f   1522  2723  237  224   4706
   i    673   581   12    7   1273

5 Not done
==========

The trials ran without pin access and before timing repair and the clock
tree, so the route of the full run is the final judge. Trial g's map was
lost when its folder was reused. No arrangement was tried with the probe
table outside the band, since the eight banks leave no other free area of
its size within the die limit.
