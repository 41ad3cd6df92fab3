.. ===========================================================================
.. r21_leaf_copies_route.rst : gate copies behind leaf buffers, global route
.. ===========================================================================

=================================================================
Run r21: gate copies behind leaf buffers, global route (c15bc2b)
=================================================================

1 Purpose
=========

Run r19h met the skew and clock-pin slew limits at the clock tree stage
and missed the insertion limit by 0.019 ns at the registers and 0.128 ns
at the SRAM clock pins, with placement estimates. This run routes that
tree with ``make signoff EFC_GATE_CLONES=1 NUM_CORES=12`` on the clean
clone of run r20, from the same placed database.

2 Result
========

The clock tree stage gave r19h's figures (2.4 minutes, 44 hold buffers
after the tree). The global route and the timing repair after it ended
without overflow (37.0% of met1 to met4 used). The antenna repair then
inserted 2,189 diodes, and its incremental route stopped on the stock
overflow check:

.. code-block:: text

   [INFO GRT-0012] Found 759 antenna violations.
   [INFO GRT-0015] Inserted 2189 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report of that route lists 19 gcells over, all but one by a
single track. The one exception is on ``clknet_0_clk_core_tap``, the net of
the macro tree's root, with a usage of 200 against a capacity of 9 in the
gcell at (711, 807) um. That gcell holds the input of the buffer
``clkbuf_1_0_0_clk_core_tap``, whose own net took 17 loads, and 15 gate
copies stood within 60 um of it after the balancing. In run r20, with feed
buffers in place of the moved copies, the same repair inserted 2,227 and
then 951 diodes and routed. The cause of the usage on the root net was not
found.

A trial at the clock tree stage that allowed at most six copies on a tap
net and placed each copy 40 um from its driver towards its leaf (run r19j)
left many copies on the macro tree, with a skew of 1.469 ns and an
insertion delay of 3.962 ns at ss_100C_1v60, so it was not routed.

3 Not done
==========

The run stopped in the route stage, so there is no routed database, clock
report with extraction or sign-off of this tree.
