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

   ===  ====================================================  ========  ==============================================  ==============================
   ID   Failing case                                          Severity  Fix                                             Covered by
   ===  ====================================================  ========  ==============================================  ==============================
   R1   A core reset in mid-report clears the FIFO read       high      Neither pointer is cleared by a reset of one    reset_dsp, reset_core
        pointer while the write pointer stays, so stale                 side. Either reset empties the FIFO by moving
        entries are read or overwritten. A DSP reset changes            the read pointer to the write pointer on a
        the Gray write pointer while the core samples it.               core edge. A DSP-side flag drops the bytes of
        The rest of a cut report is then parsed as a header.            a cut report through its tlast.
   R2   The deadline passes while a long report is still      high      The half is fixed at header acceptance. No new  deadline, round model
        arriving. The half is read and cleared while its                headers after the deadline. Open reports run
        samples still come, or, if the close waits for                  to tlast or a timeout that cuts them. The half
        tlast, a stopped sender deadlocks the round.                    closes only when no sample of the round is
                                                                        left.
   R3   After a reset of one side of the register port, an    high      Access-in-flight tracking. Accepted accesses    reset_axi, reset_core
        old response is returned for a new access, or an                are answered with SLVERR on a core reset. The
        accepted read never gets RVALID.                                slave keeps its readys low while an access is
                                                                        in flight.
   R4   A report cut by a reset leaves its symbol unmarked,   high      Two bits per line and symbol: taken (for        drops, reset_dsp
        so a resent copy is accepted and its tones are added            duplicates) and complete (for the close).
        twice.
   R5   Software a round behind: both halves are closed,      medium    The half is named in the register address,      order
        reads of the closed half return the newer round and             status is kept per half, and the interrupt is
        the interrupt gives no second edge.                             high while any half is closed.
   R6   The throughput figure cannot see the cycles lost at   high      Held parsers unpack ahead. The next round       workload
        a round change, and a window in which every line                opens when no old sample is left before the
        holds a sample always reads 8000.                               arbiter. The window covers a round with all
                                                                        lines streaming, and the round-change gap is
                                                                        printed.
   R7   Held reports restart at the close while the next      high      Held reports go on only when the next round     order, round model
        half is not yet released, so their samples land in              opens, and round control gives the parsers the
        an unread half.                                                 open round and half.
   R8   A level request from clk_axi is seen on two core      medium    Requests and responses cross as toggles.        registers
        edges, so a read-and-clear is taken twice.
   R9   Macro pins on the core boundary have no channel, and  high      Strips of 35 um north and south and 25 um       floorplan check in CI, global
        the stated outline does not hold the banks.                     east, no macro edge on the boundary.            route
   R10  The read channels are too small for two lanes each.   high      Address pipeline and compares shared per read   trial placement density
                                                                        channel (efc_lane_ctrl).
   R11  No arrangement holds the probe table at 44% below     high      Outline formula with every strip. A shortfall   first synthesis, runs r01 and
        about 0.49 mm2 of cell area.                                    is an open item with its figure.                r02
   R12  The probe table at mid-height leaves about 170 nets   medium    Probe table at the south end of the west band,  global route of the trial
        30 to 39 um beside it.                                          above a 35 um clock strip.                      placement
   R13  Chains of one clock cannot be balanced against the    medium    Balance within 10% among chains of one clock.   floorplan and scan check, scan
        small clk_axi domain.                                                                                           shift simulation
   ===  ====================================================  ========  ==============================================  ==============================

3 Second review
===============

A second review worked further cases through the plan. The cases that held
are listed in Table 2.

.. table:: Table 2. Second review

   ==  ====================================================  ========  =============================================  ============================
   ID  Failing case                                          Severity  Fix                                            Covered by
   ==  ====================================================  ========  =============================================  ============================
   S1  A core reset drops rpt_tready between clk_dsp edges.  high      A foreign reset acts only through a            reset_core, reset_dsp
       The sender sees ready high at the next edge and                 synchronizer, on an edge of the domain's own
       moves on, so the DSP-side report flag and the FIFO              clock. tready is a clk_dsp flop, and no
       disagree about a byte. A DSP reset clears the read              pointer is cleared by a reset of one side.
       side under a running parser.
   S2  A reset of one side of the register port, after an    high      The toggles, request fields and their copies   reset_axi, reset_core
       odd number of accesses, makes the toggles differ, so            are cleared only when both resets are
       the core takes a new access that nobody made, or                asserted. A side in reset keeps clocking its
       repeats the last.                                               copy.
   S3  A round that opens after its deadline has passed      high      The deadline counts strobes from the later of  deadline, round model
       (counted from its end) stops at once and drops the              the round's last symbol and its opening. Held
       reports that back-pressure had kept for it.                     reports are judged before the round can stop.
   S4  The skew between the clk_core and clk_axi pins is     medium    The pin skew is limited to 0.25 ns either way  constraints, timing sign-off
       not bounded, so a hold margin inside the block can              (interface specification, section 2.1) and
       be lost outside it.                                             added to the uncertainty between the two
                                                                       clocks.
   S5  Each side of a read channel must hold two lanes and   high      The channel area was checked from the first    trial placement (run r02)
       one lane-control unit at over 79% before the ECO                synthesis before the outline was fixed. Two
       reserve.                                                        lanes and one lane control take 20,131 um2,
                                                                       65% of a 52.66 um side with the 10% reserve,
                                                                       so the lane controls stay in the channel. The
                                                                       case's 13.8 um2 a cell overstated the lanes.
   ==  ====================================================  ========  =============================================  ============================

4 Layout review
===============

The trial placements and global routes of the full design showed the
faults listed in Table 3. Each was traced to its cause in the congestion
report (which nets cross which macro) or in the clock paths, and fixed in
the RTL, the floorplan or the flow.

.. table:: Table 3. Layout review

   ==  ====================================================  ========  =============================================  ============================
   ID  Failing case                                          Severity  Fix                                            Covered by
   ==  ====================================================  ========  =============================================  ============================
   L1  The register slot read one 32-bit word from every     high      Each lane ORs its word, when selected, onto a  make bench, trial global
       lane, 256 wires from the read channels into the                 chain that runs from the highest lane of each  route
       west band, the largest bundle in the trial route.               half to the lowest. Two words reach the
                                                                       arbiter, with the same latency.
   L2  Lane logic was placed on both edges of its bank, so   high      Soft placement blockages over the spine, the   trial global route
       its internal nets crossed the macro, where no track             write channel, the strips and the band gap
       is free on met1 to met4.                                        keep the lanes in their read channels.
   L3  With port 0 of the west column on the spine, the      high      Both columns put port 0 west. The west         trial global route
       band pulled the west lanes away from their din0                 column's write buses run round their banks
       pins, and their write buses and the band's buffer               through a 100 um band gap, the east column's
       trees crossed the west banks (15,100 tracks of                  through a 70 um spine.
       overflow).
   L4  A design-wide transition limit of 0.5 ns made         medium    The design limit is the cell library's         placement logs
       41,493 repairs at global placement and added area.              1.5 ns. The SRAM views of the flow and of
                                                                       sign-off hold every SRAM data and control
                                                                       input to 0.5 ns.
   L5  The sdlclkp_1 clock gate gave its lane's subtree      medium    The flow sizes every gate to sdlclkp_4 before  trial clock trees
       root a 1.6 ns edge and 1.3 ns of delay.                         the tree is built.
   L6  clk_axi's small tree arrives about 3 ns before        high      After the tree, buffers are added between the  clock report
       clk_core's, which the pair's synchronous crossing               clk_axi trunk and its tree until the mean
       cannot take at the fast corner.                                 arrivals are within 0.15 ns.
   L7  Nets with pins in two channels of one bank column     high      After global placement, each load group in     trial global routes
       were laid over the bank, because the global router's            another channel than its driver moves onto a
       detours reach only a few gcells past a net's box                buffer in the column's corridor, and the read
       (11,415 tracks of overflow with a 140 um band gap).             channels and spine are 110 um (993 left).
   L8  The lanes' gated registers arrived up to 1.1 ns       medium    Each clock gate's input gets buffers until     clock report
       before the band's free registers at ss_100C_1v60.               its registers' mean arrival matches the free
                                                                       registers' within 0.15 ns.
   ==  ====================================================  ========  =============================================  ============================

5 Review of the central floorplan
=================================

The central arrangement replaced the west band for the 3.62 mm2 outline, so
it was reviewed in the same way, from the requirements and the new floorplan
section only. The cases that held are listed in Table 4. Rows L3, L7 and L8
of Table 3 belong to the west band and are replaced by C1 to C8. Rows
C12 to C19 record faults that runs found after the review, with their
fixes.

.. table:: Table 4. Review of the central floorplan

   ===  ====================================================  ========  ==============================================  ================================
   ID   Failing case                                          Severity  Fix                                             Covered by
   ===  ====================================================  ========  ==============================================  ================================
   C1   The probe table is 29.9 um taller than a bank, so     high      Row 1 is raised until its top clears the        trial global routes (run r05),
        with row 1 on the south strip it closes read                    probe table's (south strip 54.48 um), and the   global route of the full run
        channel A to a 35 um doorway beside it, which both              band is 610 um, so the gaps are 77 um. Without
        channel A and the probe gap must pass (193 nets                 the raise the full run's global route kept 89
        against about 89 tracks on the west side).                      tracks along the probe table's top edge.
   C2   Banks 0 and 1 stand beside the probe table, so        medium    Lanes 0 and 1 and lane control 0 lie at the     ECO provision check, routing
        their port-0 ends face the probe gaps and not the               band's south corners above the gaps, and the    demand table
        band, and their lanes cannot lie at those ends.                 port-0 nets of banks 0 and 1 are counted in
                                                                        the gaps.
   C3   The demand table has spaces over their supply and     high      The pass rule is the global route: no           trial global routes (run r05),
        no pass rule, and the trial routes were missing.                overflow at the trial route after global        global route of the full run
                                                                        placement. The trial routes are recorded.
   C4   Rows beside the probe table and in the south strip    high      The probe gaps and the strip below the probe    power grid and IR-drop sign-off,
        meet no met4 strap, so their rails float.                       table are part of the band and keep its         supply-pin check in CI
                                                                        straps. Rows under a bank column are fed
                                                                        through their rails from the band, which
                                                                        every such row reaches.
   C5   Utilization is 42.7% against the plan's 44%, and      medium    No arrangement routed at the 3.62 mm2 die.      floorplan check, open items
        the C1 fix costs band width.                                    The die is 3.844 mm2 with the 610 um band and
                                                                        row 1 raised, 35.6% by the plan's definition.
                                                                        Both misses are listed as open items with
                                                                        their figures.
   C6   The trunk drawn up the band's middle runs through     medium    The trunk runs along the south strip and up     clock report
        the probe table, and the tap at the array centre                the west probe gap, and the tap is at the
        lies 680 to 850 um from the north lanes.                        centre of the band's logic above the probe
                                                                        table (1019.59, 1178.94 um).
   C7   Each bank's clk1 pin lies 654 um along its channel,   medium    The tree builder gives the SRAM clock pins      clock report, timing sign-off
        1,360 um from the tap, beyond three levels of                   and the clock gates a tree of their own below
        400 um.                                                         the tap. The own clock report judges
                                                                        insertion over every sink, SRAM pins
                                                                        included.
   C8   A clock gate far from the tap finds no balancing net  medium    Gates may tap any tree net within 600 um.       clock report
        within 250 um.
   C9   The OCV allowance counts one branch only.             low       The skew budget takes 5% of both uncommon       clock report
                                                                        branches.
   C10  A leaf at the 24-sink limit has no room for the ECO   low       The ECO provision check requires a leaf below   ECO provision check
        flop.                                                           24 sinks beside each lane's write stage.
   C11  The probe table's port-1 address and clock pins lie   low       The floorplan document states the probe         routing demand table
        on its east edge, not as the bank's.                            table's own pin edges.
   C12  The dout1 edges of row 1 and the probe table end      high      Those edges and row 3's end 1.1 um below a      trial global routes (run r07),
        0.8 um above a gcell line, so the gcell row above               gcell line (floorplan, section 2.2). Found by   global route of the full run
        them has no vertical capacity, and every dout1 net              the global route of run r06, not by the
        must leave through it (46 tracks of overflow in                 review.
        run r06).
   C13  A lane's gated registers are seven stages from the    high      Each gate is cloned into copies of at most 20   own clock report (runs r20,
        pin (trunk, two register-tree levels, feed buffer,              registers, each driving a clkbuf_16 leaf, and   r22 and r23b)
        gate and two gate levels), 4.076 ns at ss_100C_1v60             a copy moves to the early tree net it taps;
        against 3.5, and 1.270 ns of skew (run r15).                    the trunk's tap buffer is removed (floorplan,
                                                                        section 5.4).
   C14  A copy at its tap net's driver drives up to 600 um    high      A clkbuf_16 beside each copy drives the wire    own clock report (runs r22 and
        of wire to its leaf itself (0.97 ns from its clock              to a leaf more than 250 um away.                r23b)
        pin to its registers at 193 um, 1.49 ns at 590 um).
   C15  SRAM clock pins left on the macro tree's leaves       medium    Every SRAM clock pin gets a clkbuf_16 within    own clock report (runs r22 and
        ride wires of 775 and 1,228 um, and arrived at                  250 um of the pin, fed from an inner tree net   r23b)
        3.975 ns once routed (run r20).                                 at the arrival that the free registers need.
   C16  The antenna repair's incremental route stops on       high      The non-default rules are taken off the clock   global route (runs r22 and
        overflow on the macro tree's root net, whose rule               nets once the first route is done.              r23b)
        the first route disabled (GRT-0273, then GRT-0232
        in runs r21 and r22).
   C17  The C15 feeds reach tree nets within 1,000 um only,   high      A pin with no tree net within reach gets a      pin slews at tt (run r23b, trial
        so the east port-1 pins of banks 1 and 3 kept a                 relay: a clkbuf_16 beside the driver of a net   r24g); runs r27, r28 whole
        macro-tree leaf 784 um away: 0.258 ns at                        within 1,400 um drives the wire to its feed.
        tt_025C_1v80, extracted, against 150 ps (run r23b).             Reach 1,150 um made the feeds' level-4 net the
                                                                        latest (trial r24e); feeds 300 um from the pin
                                                                        left global-route overflow.
   C18  The tree's taps come in levels about 0.55 ns apart,   medium    A copy more than 0.10 ns early after the        own clock report (runs r24a and
        so lane 2's copies on the 2.12 ns net stayed 0.25 ns            balancing keeps its tap net and is fed through  r25)
        early with no nearer tap, and set the early end of              one clkbuf_8 at the net's driver, where that
        the skew once routed (2.836 ns, run r23b).                      brings it nearer the mean.
   C19  A feed's wire on a level-4 net slows every leaf       medium    Open: the feeds stay at 250 um from the pin     own clock report (runs r23b and
        below it: four feeds 297 to 608 um from one net                 (see C17); a relay beside the tap net's driver  r25)
        made its 168 registers the latest (3.45 to 3.47 ns              has not been tried.
        at ss_100C_1v60, run r23b).
   ===  ====================================================  ========  ==============================================  ================================
