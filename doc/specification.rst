.. ===========================================================================
.. specification.rst : architecture, clocking, floorplan and budgets
.. ===========================================================================

=================================
Gianyar-EFC design specification
=================================

1 Design
========

Gianyar-EFC collects vectoring error feedback for an eight-line G.fast
distribution point and correlates it with the probe sequences. Reports
arrive on eight byte-wide AXI4-Stream ports on the DSP clock. Each line has
an asynchronous FIFO into the core clock and a parser that unpacks the
clipped samples into 12-bit complex values at a common scale. A merge
arbiter issues one sample per core cycle. The sample is broadcast to eight
accumulate lanes, one per disturber, and each lane adds it, sign-flipped by
its disturber's probe element, into a 16-bit saturating complex accumulator
in its own SRAM bank. An AXI4-Lite port on the divided clock loads the probe
table and reads and clears the closed half of the banks.

The block is implemented flat as one level, ``gianyar_efc``, in sky130hd with
the kit's SRAM macros. What is seen at the ports and registers is defined in
the Gianyar-EFC interface specification. The signals between the units are
defined in the Gianyar-EFC unit interfaces document.

2 Units
=======

The units are listed in Table 1, one module each. The cell counts are those
of the first synthesis (Gianyar-EFC run records, trial synthesis).

.. table:: Table 1. Units

   ==========================================  ================  ========  ==================  ==========
   Unit                                        Module            Copies    Clock               Cells each
   ==========================================  ================  ========  ==================  ==========
   Stream FIFO, 16 x 9 bits, Gray pointers     efc_stream_fifo   8         clk_dsp, clk_core   916
   Report parser                               efc_parser        8         clk_core            2,700
   Merge arbiter and init sweep                efc_arbiter       1         clk_core            1,593
   Round control                               efc_round_ctrl    1         clk_core            4,146
   Accumulate lane                             efc_lane          LANES     clk_core            1,038
   Lane address pipeline and compares          efc_lane_ctrl     LANES/2   clk_core            220
   AXI4-Lite slave                             efc_axil_slave    1         clk_axi             418
   Register file and drop counters             efc_regs          1         clk_core            5,369
   Accumulator bank wrapper                    efc_bank          8         clk_core            5
   Probe table wrapper                         efc_probe_ram     1         clk_core            5
   Top level, reset and clock gate wrappers    gianyar_efc and   1         all                 28
                                               wrappers
   ==========================================  ================  ========  ==================  ==========

The total is 49,701 standard cells at LANES = 8, against the estimate of
about 34,000. The parsers take 43% of the cells: each keeps the report's
window, a four-entry sample buffer with two report slots, and the bit
unpacking, rescale and window test in three pipeline stages. The register
file holds the 32 drop counters of 16 bits.

``LANES`` is a parameter of the top, 8 or 4. At 4, lane i serves banks i and
i+4 on alternate cycles and each sample takes two cycles, which halves the
throughput to 4000 pair updates per thousand cycles. The throughput target
of 8000 therefore needs LANES = 8, which is the setting used.

3 Clocks and resets
===================

The three clocks are listed in Table 2.

.. table:: Table 2. Clocks

   =========  ==========  ====================================  ==================================
   Clock      Period      Relation                              Loads
   =========  ==========  ====================================  ==================================
   clk_core   13.333 ns   master                                everything but the two below
   clk_axi    26.666 ns   clk_core / 2, rising edges aligned    AXI4-Lite protocol logic
   clk_dsp    18.870 ns   asynchronous                          FIFO write sides
   all three  40.0 ns     scan shift                            scan chains, one clock each
   =========  ==========  ====================================  ==================================

clk_core and clk_axi are timed as synchronous clocks. Register requests and
responses cross between them as toggles, so an access is taken exactly once
whichever clk_axi phase it starts on. The pin skew between the two is
limited to 0.25 ns and is added to their mutual uncertainty.

Each reset is synchronized into its own domain with asynchronous assertion
and a two-flop release. A domain sees a foreign reset only through a
synchronizer, so that it acts on an edge of the domain's own clock. The
stream FIFO pointers and the register handshake toggles are cleared only
when both of their resets are asserted. Their flops take inputs only from
registers of their own reset domain, which a reset of one side clears on an
edge, so that such a reset never falls inside their setup window. A reply
of the core therefore waits two edges in registers of the handshake, and is
replaced by SLVERR with zero data when the core reset has been seen by then.
A request changes its toggle one edge after the handshake, and a byte from a
stream port is stored one edge after its transfer, each from a single flop
that is the only one to decide on an edge where the port's own reset can
fall between edges. The register port takes the request fields one edge
before the handshake, on the edge that raises its readys, while the master
holds them with its valids high. A reset on that edge can mix the fields
but leaves no handshake to pass on the next, and a reset on the edge of the
handshake finds the fields whole. The stream FIFO's hold register takes the
byte on the transfer edge itself, so a DSP reset on that edge can leave it
mixed. Such a byte is stored with the write pointer one clk_dsp edge later
and reaches the core two clk_core edges after that, while the DSP reset
stops the reads within two clk_core edges of its assertion, so the flush
removes the byte before it can be read.
The parser's pop is the exception, since it stops with the core reset at
once. It can move the Gray read pointer by one code only, and the flush
rebases the binary copy. A reset of one side empties the FIFO by moving the
read pointer onto the write pointer, and the register handshake resumes
from the toggle values it finds. The effect of each reset alone is given in
the interface specification, section 2.2.

4 Memories
==========

Nine macros of the kit's ``sky130_sram_macros`` are used, each behind a
wrapper. Both types have one read-write port (port 0) and one read-only
port (port 1), a typical Liberty view only, read data after the falling
edge, and a 0.04 ns slew limit on address and mask pins.

.. table:: Table 3. Memories

   ================  =================================  ================  ======  ==============================  ======================
   Use               Macro                              Size (um)         Copies  Port 0                          Port 1
   ================  =================================  ================  ======  ==============================  ======================
   Accumulator bank  sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54   8       writes (samples, clear, sweep)  reads (samples,
                                                                                                                  register reads)
   Probe table       sky130_sram_1kbyte_1rw1r_8x1024_8  455.30 x 446.46   1       sample read of disturbers 0-3,  sample read of
                                                                                  register read and write         disturbers 4-7
   ================  =================================  ================  ======  ==============================  ======================

A bank word is addressed {half, victim line, tone index} and holds
{imaginary, real}. A probe byte at {symbol, group} holds the four 2-bit
codes of disturbers 4 x group + 0 to 3. Only bit 0 of a code is decoded in
this revision. The second revision also decodes bit 1 (section 11).

5 Accumulate pipeline
=====================

A sample or register access leaves the arbiter register A at edge E0. The
stages are listed in Table 4. The sum is written within four cycles, and the
next sample to the same word sees it.

.. table:: Table 4. Pipeline

   =======  ===================================================================
   Edge     Stage
   =======  ===================================================================
   E0       A holds {op, half, victim, tone index, symbol, sample} and drives
            every bank's port-1 address and both probe-table addresses
   E1       Banks and probe table latch the read addresses. Each lane
            registers the sample (L1). The compares of L1 against the
            entries that will be W, W1 and W2 are formed.
   E2       Each lane registers the bank read data (R), its probe code (P)
            and the sample (L2). The compares are registered.
   E2-E3    Forwarding select, sign flip, add and saturation, beside the bank
   E3       Write register W = {address, data, valid}
   E4       W is written through port 0
   =======  ===================================================================

A read latched at E1 misses the writes latched at E1, E1+1 and E1+2. Each
lane therefore keeps W and two delayed copies, W1 and W2, as forwarding
entries, newest first. Every lane sees the same ops and addresses, so the
address pipeline, the valid bits and the compares are kept once for each
read channel in efc_lane_ctrl. The write valid bit is kept per lane,
because a bank clear writes one bank only. Register accesses are ops in the
same pipeline and use the same forwarding. For a bank read, the addressed
lane puts its forwarding word on a read-back chain that runs through the
lanes of each half (lanes 3 to 0 and 7 to 4), and the arbiter ORs the two
chain ends into the response at E3.

6 Rounds and throughput
=======================

The round rules are given in the interface specification, section 4. A
round of 8 lines x 16 symbols x 32 tones gives 4,096 samples and
32,768 pair updates. At one sample per core cycle a round takes 4,096 cycles
(54.6 us), while the 16 sync symbols of a G.fast superframe take far longer,
so the arbiter and not the report rate sets the margin.

Each line delivers 52.992 Mbyte/s. At the widest mantissa (m = 12) a
sample holds 3 bytes, so eight lines offer 141 Msample/s against the
75 Msample/s that the arbiter takes. The arbiter is the bottleneck for every
m up to 22 bits, and the sustained rate is set by it: one sample per core
cycle between register accesses, or 8000 pair updates per thousand cycles.
A held parser unpacks the first samples of its next report while it waits,
so that a round change under full load leaves only three cycles without a
sample (PERF_GAP).

The throughput is measured by the bench's workload run from the PERF
registers, as the interface specification gives in section 5.4.

7 Floorplan
===========

The floorplan is derived in the Gianyar-EFC floorplan document. The eight
banks stand in two columns of four with their port-0 ends on a central
band, which holds every standard cell and the probe table at its south
end. The die is at most 3.62 mm2, fixed at RTL freeze. Utilization is the
standard-cell area A (logic, scan, clock tree, repair buffers and taps,
without fill or decap) over the core area outside the macros. The macros
take 2.480 mm2, so 44% gives a core of 2.480 mm2 + A / 0.44.

8 Clock, power and modes
========================

clk_core enters at the southwest corner. A placed trunk of two clkbuf_16
stages carries it along the south strip to the central band and up its
middle to a tap at the centre of the band, and the tree builder builds the
tree below that tap and below each clock gate. Each gated branch is
balanced by the point where its gate taps the tree, not by delay buffers.
Targets are an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns at the slow corner, and a clock-pin slew of at most 150 ps at the
typical corner. clk_axi has its own trunk from the same corner to its
registers and its own tree, and buffers between the two bring its mean
arrival within 0.6 ns of clk_core's. clk_dsp has a small tree below its
port. The budget of each segment is derived in the floorplan document.

The grid uses met1 rails, met4 straps (vertical) over the band and met5
straps (horizontal) over the whole core, crossing the macros and joining
their supply rings. Static IR drop is at most 3% per rail, with 5 mW for each
bank and 2 mW for the probe table added to the workload's power. Signals
route on met1 to met4.

The modes are ``func`` and ``shift``. Scan uses ten chains, each on one
clock, balanced within 10% among the chains of that clock. The timing
corners are ss_100C_1v60 (setup and hold), ff_n40C_1v95 (hold) and
tt_025C_1v80, with 5% OCV, and a setup and hold uncertainty of 0.4 ns and
50 ps on every clock.

9 Timing budgets
================

The port budgets, and what they leave inside at the slow corner, are
listed in Table 5.

.. table:: Table 5. Port budgets

   ==============================  =========  ==============  ===========================
   Ports                           Clock      External delay  Left inside after 0.4 ns
   ==============================  =========  ==============  ===========================
   rpt_*                           clk_dsp    10.4 ns         8.07 ns
   s_axil_*                        clk_axi    10.7 ns         15.57 ns
   probe_strobe, irq_round_done    clk_core   4.7 ns          8.23 ns
   scan_*                          own clock  10.0 ns         2.93 ns (func), 29.6 ns (shift)
   ==============================  =========  ==============  ===========================

Crossings (FIFO Gray pointers and words, reset and state synchronizers) are
bounded by ``set_max_delay -ignore_clock_latency`` of at most 10 ns with
``set_false_path -hold``. The clk_core and clk_axi pair is synchronous and
is not an exception.

10 ECO provision
================

The planned ECO decodes probe code 10 as a zero element. The lane then
leaves its word unchanged, and the next sample to that word must not take
an unwritten sum from forwarding. It is planned as under 60 cells and
8 flops in the lanes, against limits of 80 cells added and 400 placed
instances moved. The base design keeps about 10% free area in each read
channel beside the lane logic, clock leaf buffers beside each lane with
room for one more sink, and a chain order file, so that new flops join
existing clock leaves and chains.

11 Second revision
==================

11.1 Zero element
-----------------

The second revision is the base revision with one functional ECO. Probe
code 10 becomes a zero element, which the firmware sends while a line
joins. The lane of that disturber leaves its bank word unchanged, and the
other lanes update their words as usual. Code 11 stays reserved and keeps
its base behaviour, so it subtracts like 01. The codes of both revisions are
listed in Table 6.

.. table:: Table 6. Probe codes

   ====  ======================  =================================
   Code  Base revision           Second revision
   ====  ======================  =================================
   00    add                     add
   01    subtract                subtract
   10    add (reserved)          zero element, word unchanged
   11    subtract (reserved)     subtract (reserved)
   ====  ======================  =================================

What the second revision shows at the ports and registers, the counters
included, is given in the interface specification, section 7.

11.2 Lanes
----------

Each lane registers bit 1 of its code at E2, beside bit 0 (P) on the lane's
gated clock. Between E2 and E3 the lane flags a zero element when the op is
a sample (``add``) and the registered code is 10. The lane control then
clears that lane's write valid bit on its way into W, so port 0 is not
written and W, W1 and W2 carry the entry as invalid. The compare for the
entry that is about to become W uses the same cleared bit. The sum is still
formed and registered in W, where nothing reads it. A later sample to the
word therefore takes the newest valid entry older than the zero element, or
the bank word, and both hold the word as it was before the zero element.
Table 7 follows the word through each distance between a zero element Z,
taken from the arbiter at edge t, and a later sample B to the same word. An
entry is taken only when it holds the word and is valid.

.. table:: Table 7. Forwarding after a zero element

   ========  ======================  ==============================================
   Distance  Z when B selects        B adds to
   ========  ======================  ==============================================
   1         in W, invalid           W1, else W2, else the bank word
   2         in W1, invalid          W, else W2, else the bank word
   3         in W2, invalid          W, else W1, else the bank word
   4         out of the pipeline     W, W1 or W2 of later ops, else the bank word,
                                     whose read is latched after Z's empty write
                                     slot at t + 4
   ========  ======================  ==============================================

A lane with a zero element could instead write back its forwarded word
unchanged, which keeps every entry valid. That needs a 32-bit select between
the sum and the forwarded word in each lane, which is about 256 cells for
eight lanes and over the ECO's limit of 80. It also puts a select after the
saturation on the one-cycle compute path. Clearing the valid bit costs one
flop and two kit gates a lane and leaves the compute path as it is. Both give
the same bank contents and the same forwarded words.

Bit 1 is registered with no gate ahead of the flop. The probe read data is
valid only after the falling edge and runs from the probe table to every
lane, so the decode is placed after the register, where a whole cycle is
free. The register's input path then matches that of bit 0.

11.3 Cost
---------

The generic cell count of each lane module, with and without the change,
is given in Table 8 (``make eco-synth-check``, Yosys without ABC, so that
the difference is the added logic itself).

.. table:: Table 8. Added logic at LANES = 8

   =============  ======  ===========================  =====================
   Module         Copies  Added in each copy           Added in all copies
   =============  ======  ===========================  =====================
   efc_lane       8       1 flop, 3 gates              8 flops, 24 gates
   efc_lane_ctrl  4       4 gates                      16 gates
   Total                                               48, 8 of them flops
   =============  ======  ===========================  =====================

In kit cells each lane needs one flop, one three-input and one two-input
gate, or 24 cells in all. The eight nets that carry bit 1 from the probe
table to the lanes are new, and their repeaters add to that count. They are
known only once the ECO is placed. The total stays under 60 cells while the
eight nets take at most 36 repeaters. The eight flops join the clock leaf
and the scan chain of their lane's write stage.
