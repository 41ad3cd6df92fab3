.. ===========================================================================
.. checks.rst : own checks beside the sign-off command
.. ===========================================================================

==========================
Gianyar-EFC own checks
==========================

1 Design
========

The sign-off command judges function, timing, layout and the decks. A few
figures of the Gianyar-EFC specification lie outside it, and each has a
short check of its own, listed in Table 1. Every check prints one line for
each item and a closing line ``name: N passed, N failed``. It exits with 1
on a failed item and with 2 on a missing input, a tool error or a line it
cannot read, so a check that could not run never reads as a pass. Each has
a test that runs it on the good input and on inputs broken on purpose.

.. table:: Table 1. Own checks

   ==================  ==============================  ===========================  =================================
   Check               What it reads                   Run by                       Test
   ==================  ==============================  ===========================  =================================
   Scan shift          final database, chain record    ``make scan-flush``          ``make test-scan-flush``
   Four-state reset    RTL                             ``make reset-x``             ``make test-reset-x``
   Clock trees         final database                  ``make clock-report``        ``make clock-report-test``
   Floorplan and scan  placed or final database        ``check_floorplan.py``       ``tests/test_check_floorplan.sh``
   ECO provision       final database, chain record    ``make eco-provision``       ``make eco-provision-test``
   Hand-off views      final database and its views    ``make views-handoff``       ``tests/test_views_handoff.sh``
   ==================  ==============================  ===========================  =================================

``make signoff`` runs the first five on the final database after the
sign-off command; the hand-off views have a target of their own.

2 Scan shift
============

``scripts/scan_flush.py`` copies a layout database and its chain record into
``build/checks``, writes the netlist from the copy with OpenROAD and shifts a
pattern through every chain in Icarus Verilog. ``scan_mode`` and ``scan_en``
are held at 1. The reset ports stay released, because the reset
synchronizers are in the chains and take their asynchronous reset from the
ports. Every clock runs at 25 MHz, and the rising edges of ``clk_core``,
``clk_axi`` and ``clk_dsp`` are 7 ns apart.

Each chain receives its own pseudo-random sequence of 2L + 100 bits, where L
is the longest chain of the record. ``scan_in`` is driven and ``scan_out``
sampled on the falling edge of the chain's clock. A chain passes when all of
the following hold:

- every ``scan_out`` sample after the first n equals the ``scan_in`` bit
  applied n shifts earlier, where n is the chain's length in the record,
- ``scan_out`` changes only within 2 ns after a rising edge of the recorded
  clock,
- the scan input of each recorded flop, and the ``scan_out`` port, are fed
  by the flop recorded before it, through buffers only.

The length printed beside the record is the lag at which the whole output
sequence matches the input, found without the record.

Cell models are made from the typical Liberty library by Yosys
``read_liberty``. Flop and latch outputs are delayed by 0.1 ns so that the
zero-delay clock tree cannot race. The clock gates, which ``read_liberty``
leaves out, have their own model in the script, and cells without pins
(fill cells) are empty modules. The SRAM macros use the kit models. Icarus
refuses the kit files because they read the memory in a ``$display`` ahead
of its declaration, so the copies in the build folder declare it first and
set ``VERBOSE`` to 0. Only shift is simulated. Capture (``scan_en`` low) is
not covered.

3 Four-state reset
==================

``tb/reset_x/efc_reset_x_tb.sv`` holds every input idle, with BREADY and
RREADY low so that a valid left at X is held. Every register starts at X.
The resets are asserted first all together, then ``rst_core_n``,
``rst_axi_n`` and ``rst_dsp_n`` alone, each for 16 ``clk_axi`` cycles with
every clock running. A phase fails when:

- an output of a domain under reset is not 0 at the end of the hold,
- any control output is X or Z three edges of each released clock after the
  release (two synchronizer stages and the output register),
- any control output is X or Z on a falling clock edge from then on, over
  the 700 core cycles after each release, which include the init sweep.

The control outputs and their domains are given in Table 2. A reset alone is
expected to clear only the outputs of its own domain. The other outputs keep
the values of the joint reset and must stay known. ``s_axil_rdata`` is data
and is not checked. A core reset also pulls ``rpt_tready`` low through a
synchronizer.

.. table:: Table 2. Control outputs and their reset domains

   ==============================================  ==========  ================
   Output                                          Clock       Cleared by
   ==============================================  ==========  ================
   rpt_tready[7:0]                                 clk_dsp     rst_dsp_n
   s_axil_awready, s_axil_wready, s_axil_arready   clk_axi     rst_axi_n
   s_axil_bvalid, s_axil_bresp                     clk_axi     rst_axi_n
   s_axil_rvalid, s_axil_rresp                     clk_axi     rst_axi_n
   irq_round_done                                  clk_core    rst_core_n
   scan_out[9:0]                                   none        tied low in RTL
   ==============================================  ==========  ================

Icarus 13 refuses ``efc_parser.sv``: the struct assignment pattern with
named members in the entry write is a syntax error to it, and with the
pattern written positionally its elaboration aborts on a member select of
an unpacked array of packed structs. The check therefore compiles the RTL as
it is first and, when Icarus refuses it, simulates a flat translation made by
Yosys ``read_slang``. An X condition in the translation gives X where the RTL
would take the else branch, so the check is stricter than on the RTL.

4 Clock trees
=============

``scripts/clock_report.tcl`` measures the clock trees on the routed database
in one OpenROAD session for each of the corners ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, with the SRAMs' typical view at each. Parasitics are
extracted with the kit's OpenRCX rules for the corner's process (maximum at
ss_100C_1v60, nominal at tt_025C_1v80, minimum at ff_n40C_1v95) and the
kit's resistance per contact and via cut, which the technology LEF leaves
out; until run r09 one extraction with the platform's typical rules served
all three. Parasitics may instead be read from a given SPEF. The functional SDC is read
with the clock tree marked as built. For every clock the register,
clock-gate and SRAM clock pins are counted, and the minimum, mean and
maximum propagated latency from the clock port is given, taken midway
between the early and late arrival so that the 5% derates cancel. The skew
judged is the maximum minus the minimum latency over register sinks. The
figure of ``report_clock_skew`` is listed beside it but not judged, since it
adds uncertainty and covers only register pairs with a path between them.

The limits are those of the Gianyar-EFC design specification, applied at
every corner: a clk_core insertion delay of at most 3.5 ns (the largest
latency of any of its sinks) and a skew of at most 0.6 ns, and a mean
clk_axi latency within 0.6 ns of clk_core's. clk_dsp is reported without a
limit, since it meets the other clocks only through bounded crossings.

5 Floorplan and scan plan
=========================

``scripts/check_floorplan.py`` reads a placed or final database and checks
the macro slots and orientations, the pin edges, the top signal layer,
utilization by the plan's definition and the balance of the scan chains of
each clock within 10%. Its test plants one fault of each kind in a DEF and
expects each to fail.

6 ECO provision
===============

``scripts/eco_provision.tcl`` checks, for each lane, what the planned
functional ECO needs beside the lane's write stage (the 32 ``write_data``
flops). Within 20 um of those flops the row area not taken by cells (fill,
decap and taps count as free) must be at least 500 um2. At least one clock
leaf buffer that drives them must have fewer than 24 sinks, the tree's
cluster size, so that a new flop can join it. Every one of the flops must be
in the chain record, so that a new flop can be stitched beside them.

7 Broken inputs
===============

Each check was run on inputs broken on purpose. The results seen are listed
in Table 3.

.. table:: Table 3. Results on broken inputs

   ====================  =================================================  ==========================================
   Check                 Input                                              Result
   ====================  =================================================  ==========================================
   Scan shift            chain 3, scan inputs of positions 452 and 453      chain 3 fails, length 903 against 904,
                         swapped                                            position 452 fed by itself
   Scan shift            chain 0, scan input of position 40 left open       chain 0 fails, no length found, output X
   Scan shift            chain 0 recorded on clk_core instead of clk_axi    chain 0 fails, scan_out moves away from
                                                                            clk_core edges
   Scan shift            database missing, or an extra word in the record   exit status 2
   Four-state reset      reset term of s_axil_bvalid removed                every phase fails, s_axil_bvalid X from
                                                                            the joint reset on
   Four-state reset      reset term of s_tready removed                     joint phase fails with rpt_tready X, DSP
                                                                            phase fails with rpt_tready high in reset
   Clock trees           limit set 1 ps below the measured figure           the limit fails
   Clock trees           delay buffer ahead of the latest clk_core          skew rises by 0.49 ns and fails
                         register
   Clock trees           database or SPEF missing, placed database given    exit status 2
                         for extraction
   ECO provision         free-area bar of 1e9 um2, leaf bar of 0 sinks,     the lanes fail
                         chain record without the lanes
   ECO provision         database missing                                   exit status 2
   Floorplan             bank 2 on the core's west edge, rst_axi_n on the   macros and pins fail, orientation passes
                         west edge (planted-fault DEF)
   Channel demand        west-column write channel removed from the sizes   fails, a din0 pin faces no space
                         file, or no placed macro in the database
   Lane pipeline bench   W2 placed over W1 in the forwarding select         the bench fails at distance 1
   Mutant proofs         ``l2_use`` removed from the lane enable in place   counterexample at step 11 (bank write
                         of ``w1_valid`` (``make proofs``)                  data differs); the proof of ``w1_valid``
                                                                            passes base case and induction
   ECO patch             broken context line, offset hunk, wrong path       eco-src fails
   ECO compare           a clock gate copy's enable moved to a register's   the copy's three pins are named only in
                         data net (``make eco-patch-test``, run r26's       the database and the compare fails
                         final database)                                    (2 passed, 0 failed)
   ECO report            limit of 40 cells on run r12's databases (46       fails, 46 cells added besides antenna
                         cells besides diodes)                              diodes, exit status 1 (run r12's record)
   Hand-off views        a pin moved 10 um in the order file, the GDS top   each stops make with its check's message
                         cell renamed, a sourced file in the shift SDC, a   (layout, layout, SDC read-back, Liberty
                         truncated tt Liberty, the ss model as the ff one,  read-back, comparison, missing input;
                         a missing pin order file (run r07's views)         6 passed, 0 failed)
   ====================  =================================================  ==========================================

The clock and scan tests were first run on development databases (a clock
tree built on the placed design, and a copy with hold buffers and fill).
The figures of the final database are in the run records.
