.. ===========================================================================
.. design_review.rst : failing cases found in the plan, fixes, tests
.. ===========================================================================

=============================
Gianyar-EFC design review
=============================

1 Method
========

The plan was reviewed against the customer's requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case
are listed. Each row gives the case, its severity, the fix taken into the
specification (or the reason for none) and the bench run, model or flow run
that covers it. Bench runs are named by their ``+test`` argument.

2 First review
==============

The findings of the first review are listed in Table 1.

.. table:: Table 1. First review

   ====  ==========================================================  ========  ================================================  =====================================
   ID    Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  =====================================
   R1    A core reset in mid-report clears the FIFO read pointer     high      Neither pointer is cleared by a reset of one      reset_dsp, reset_core
         while the write pointer stays, so stale entries are read             side. Either reset empties the FIFO by moving
         or overwritten. A DSP reset changes the Gray write pointer            the read pointer to the write pointer on a core
         while the core samples it. The rest of a cut report is                edge. A DSP-side flag drops the bytes of a cut
         then parsed as a header.                                              report through its tlast.
   R2    The deadline passes while a long report is still arriving.  high      The half is fixed at header acceptance. No new    deadline, round model
         The half is read and cleared while its samples still come,           headers after the deadline. Open reports run to
         or, if the close waits for tlast, a stopped sender                   tlast or a timeout that cuts them. The half
         deadlocks the round.                                                 closes only when no sample of the round is left.
   R3    After a reset of one side of the register port, an old      high      Access-in-flight tracking. Accepted accesses are  reset_axi, reset_core
         response is returned for a new access, or an accepted read           answered with SLVERR on a core reset. The slave
         never gets RVALID.                                                   keeps its readys low while an access is in
                                                                              flight.
   R4    A report cut by a reset leaves its symbol unmarked, so a    high      Two bits per line and symbol: taken (for          drops, reset_dsp
         resent copy is accepted and its tones are added twice.               duplicates) and complete (for the close).
   R5    Software a round behind: both halves are closed, reads of   medium    The half is named in the register address, status order
         the closed half return the newer round and the interrupt             is kept per half, and the interrupt is high while
         gives no second edge.                                                any half is closed.
   R6    The throughput figure cannot see the cycles lost at a       high      Held parsers unpack ahead. The next round opens   workload
         round change, and a window in which every line holds a               when no old sample is left before the arbiter.
         sample always reads 8000.                                            The window covers a round with all lines
                                                                              streaming, and the round-change gap is printed.
   R7    Held reports restart at the close while the next half is    high      Held reports go on only when the next round       order, round model
         not yet released, so their samples land in an unread half.           opens, and round control gives the parsers the
                                                                              open round and half.
   R8    A level request from clk_axi is seen on two core edges, so  medium    Requests and responses cross as toggles.          registers
         a read-and-clear is taken twice.
   R9    Macro pins on the core boundary have no channel, and the    high      Strips of 35 um north and south and 25 um east,   floorplan check in CI, global route
         stated outline does not hold the banks.                              no macro edge on the boundary.
   R10   The read channels are too small for two lanes each.         high      Address pipeline and compares shared per read     trial placement density
                                                                              channel (efc_lane_ctrl).
   R11   No arrangement holds the probe table at 44% below about     high      Outline formula with every strip; a shortfall is  first synthesis, runs/
         0.49 mm2 of cell area.                                               an open item with its figure.
   R12   The probe table at mid-height leaves about 170 nets 30 to   medium    Probe table at the south end of the west band,    global route of the trial placement
         39 um beside it.                                                     above a 35 um clock strip.
   R13   Chains of one clock cannot be balanced against the small    medium    Balance within 10% among chains of one clock.     floorplan and scan check, scan shift
         clk_axi domain.                                                                                                       simulation
   ====  ==========================================================  ========  ================================================  =====================================

3 Second review
===============

A second review worked further cases through the plan. The cases that held
are listed in Table 2.

.. table:: Table 2. Second review

   ====  ==========================================================  ========  ================================================  =====================================
   ID    Failing case                                                Severity  Fix                                               Covered by
   ====  ==========================================================  ========  ================================================  =====================================
   S1    A core reset drops rpt_tready between clk_dsp edges. The    high      A foreign reset acts only through a synchronizer, reset_core, reset_dsp
         sender sees ready high at the next edge and moves on, so             on an edge of the domain's own clock. tready is
         the DSP-side report flag and the FIFO disagree about a               a clk_dsp flop, and no pointer is cleared by a
         byte. A DSP reset clears the read side under a running               reset of one side.
         parser.
   S2    A reset of one side of the register port, after an odd      high      The toggles, request fields and their copies are  reset_axi, reset_core
         number of accesses, makes the toggles differ, so the core            cleared only when both resets are asserted. A
         takes a new access that nobody made, or repeats the last.            side in reset keeps clocking its copy.
   S3    A round that opens after its deadline has passed (counted   high      The deadline counts strobes from the later of     deadline, round model
         from its end) stops at once and drops the reports that               the round's last symbol and its opening. Held
         back-pressure had kept for it.                                       reports are judged before the round can stop.
   S4    The skew between the clk_core and clk_axi pins is not       medium    The pin skew is limited to 0.25 ns either way     constraints, timing sign-off
         bounded, so a hold margin inside the block can be lost               (interface specification, section 2.1) and added
         outside it.                                                          to the uncertainty between the two clocks.
   S5    Each side of a read channel must hold two lanes and one     high      The channel area was checked from the first       trial placement (run r02)
         lane-control unit at over 79% before the ECO reserve.                synthesis before the outline was fixed. Two lanes
                                                                              and one lane control take 20,131 um2, 65% of a
                                                                              52.66 um side with the 10% reserve, so the lane
                                                                              controls stay in the channel. The case's 13.8 um2
                                                                              a cell overstated the lanes.
   ====  ==========================================================  ========  ================================================  =====================================
