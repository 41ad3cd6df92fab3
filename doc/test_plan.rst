.. ===========================================================================
.. test_plan.rst : runs of the top-level testbench and what they check
.. ===========================================================================

===================================
Gianyar-EFC testbench and test plan
===================================

1 Testbench
===========

The testbench drives ``gianyar_efc`` only at its ports and judges it against
a reference model written from the Gianyar-EFC interface specification. It
never looks inside the design, so the same runs serve the RTL and every
netlist.

1.1 Structure
-------------

The testbench is built from the files in Table 1.

.. table:: Table 1. Testbench files

   ======================  =====================================================================
   File                    Contents
   ======================  =====================================================================
   gianyar_efc_tb.sv       top module: clocks, the design, port checks and the run selection
   efc_tb_if.sv            interface holding every port and the drive copies of the inputs
   efc_bench.sv            testbench class: stream senders, register master, strobes and runs
   efc_ref_model.sv        reference model and scoreboard, report builder
   efc_port_checker.sv     AXI4-Lite and AXI4-Stream protocol and reset checks
   bench.mk                Verilator build and the list of runs
   ======================  =====================================================================

The stimulus and the runs sit in a class because Verilator expands every
call of a module task in place. Class methods are compiled once, which keeps
the build of the testbench within a few seconds of the design's.

1.2 Clocks and resets
---------------------

``clk_core`` has the period given by ``+period_ns`` (13.333 ns).
``clk_axi`` is generated in the same process and toggles on every rising
edge of ``clk_core``, so its rising edges coincide with every second one.
``clk_dsp`` runs at 18.870 ns with a start offset taken from ``+seed``.
Inputs change 1 ns after the edge that launches them, and outputs are sampled
on the edge, so a netlist with zero-delay clock buffers sees the same
stimulus as the RTL. A register access whose caller returns on a rising edge
of ``clk_core`` starts 1 ns later for the same reason.

The testbench class never writes a design input directly. It writes a drive
copy of each input in the interface, and a process of the interface moves
the copies to the ports in the same time step. This is needed because
Verilator 5.046 folds netlist assigns over inputs written by a class through
a virtual interface into terms that it computes only at start-up, so the
Yosys-read RTL and the netlists would never see the change.

Every run starts with all three resets asserted for 32 core cycles. The port
checks are enabled 8 core cycles into that reset, so no output is judged
before the reset has acted. The first register access is the ID read, which
waits until the init sweep has ended.

1.3 Pass criteria
-----------------

A run passes when its last line is ``BENCH PASS``. Every mismatch prints an
``ERROR`` line with the time and the cause, and the run stops after ten of
them with ``BENCH FAIL``. A watchdog ends the run with ``BENCH FAIL`` after
6 ms of simulated time, and every wait inside the testbench (a register
response, a round to close, the streams to settle) has its own limit. A run
also fails when a line still holds bytes of its reports at the end, so a line
that never raises ``rpt_tready`` cannot pass unnoticed.

2 Reference model
=================

The model is a transaction-level copy of the specification. It receives
every byte taken on each line, every strobe, every register access with its
response, and the resets. From these it predicts the bank words, the drop
counters, the half and status registers, the interrupt level and every
register response. It keeps the taken and complete bits of each line, the
reports held by each line, the deadline count and the TIMEOUT cut, and
applies Table 4 of the specification in order.

2.1 Synchronisation
-------------------

The model acts on a report when the testbench hands over its bytes, which is
a few cycles before the design sees them. The runs avoid every case in which
that difference could change an outcome. A strobe that may end a round, a
reset and a TIMEOUT cut are issued only after the streams have settled (no
byte taken for 3 us), and status registers are compared only at such points.
The polling of HALF0 and HALF1 for a close is not compared until the design
shows the half closed.

2.2 Outcomes left free
----------------------

Where the specification leaves the outcome open, the model holds every
allowed result and settles on the one that a later read shows. These cases
are listed in Table 2.

.. table:: Table 2. Outcomes the model leaves open

   ====================================================  ======================================================
   Case                                                  Outcomes accepted
   ====================================================  ======================================================
   DSP reset while a line streams an accepted report     any prefix of the samples taken in the last 96 bytes
                                                         or 15 us before the reset
   Register read or write in flight at a core reset      normal response, or SLVERR with zero data
   BANK_RC read in flight at a register port reset       word cleared or not
   Probe write in flight at a register port reset        old or new byte
   Probe write while samples of its symbol stream        old code for a prefix of each line's samples, new code
                                                         for the rest
   Counter write meeting a drop of the same line         0 or 1
   ====================================================  ======================================================

A read that fits neither value, or bank words of one cut report that are not
a prefix, fail the run.

2.3 Assumptions
---------------

The model takes a byte as processed by the design once 96 later bytes of the
same line have been taken, or 15 us have passed. This bounds the buffering
of the stream FIFO and the parser, which the specification leaves open. The
runs place resets and TIMEOUT cuts so that only the first case of Table 2
depends on this bound.

3 Runs
======

Each run is selected by ``+test`` and, for the random run, ``+seed``. Every
run reads back the halves it used, word by word through BANK or BANK_RC, and
compares them with the model. A read covers either the whole half or the
rows of the lines that sent to it together with rows that must have stayed
as they were. Every run also reads and clears all 32 drop counters. The runs are
listed in Table 3. Rules are those of the interface specification, and R1 to
R8 are the findings of the Gianyar-EFC design review, Table 1.

.. table:: Table 3. Runs

   ==================  ===============================================  =========================  ==================================================
   Run                 What it does                                     Covers                     Checks
   ==================  ===============================================  =========================  ==================================================
   workload            Eight lines stream three rounds of 16 reports    sections 4.1, 4.3, 5.4;    every bank word, PERF registers against the
                       each (m = 12, random samples) back to back.      R6                         testbench's own count of samples and cycles
                       Software services each half as it closes,                                   (within 5%), counters zero, prints
                       reading and clearing all 2048 words, then                                   pair_updates_per_kcycle (at least 8000) and
                       releases it. A strobe every 256 cycles.                                     round_change_cycles
   order               Each line sends its symbols in its own order     Table 4 rules 3 and 4,     both halves closed at once with the interrupt
                       with gaps. Half 0 stays closed until round 1     Table 5; R5, R7            high, held lines take no bytes, no round 2 sample
                       has closed, so round 2 reports wait behind a                                in either half before the release, round 2 opens
                       closed half. Half 1 is released first, then                                 only on the release of half 0, samples of the
                       half 0. The ninth report of every round is a                                report before a bare header added under its own
                       bare header, sent straight after a report with                              symbol and half
                       samples and straight before the next one.
                       Round 3 then reuses half 1 with one report.      and model test 7           no round 2 sample in half 1 when round 3 closes
   drops               Wrong line while idle, short headers (tlast at   Table 4 rules 1, 2, 5, 6;  each counter exactly, held reports judged again
                       bytes 0, 1, 2 and 3), held reports judged        section 5.3; R4            at the opening, width fields 0, 7 and 15,
                       again when the round opens, duplicates, late                                header-only reports complete their symbol,
                       reports of the previous, next but one and                                   missing count of a deadline close
                       earlier rounds. A DSP reset cuts an accepted,
                       a header-only, a held and a dropped report.
                       The cut symbol is sent again and must be a
                       duplicate.
   deadline            A slow report whose window samples come after    section 4.2; R2            samples of the slow report in the half of its
                       the deadline. A sender stopped before tlast                                 round, TIMEOUT cut counted as truncated and its
                       and cut by TIMEOUT. Round 4 ends while half 1                               tail dropped, held reports accepted after a late
                       is closed and strobes run past the end of                                   opening, late reports after every deadline,
                       round 5, which then opens and takes its held                                status between stop and close,
                       and later reports. Round 31 ends by deadline                                next round not open while the old report
                       across the wrap to round 0.                                                 runs and its missing count, no cut of a report
                       STOP and ROUND_START while line 1 is paused                                 of the next round, complete or truncated once
                       inside an accepted report, which then ends.                                 (both seen in the sweep), close only after
                       A long report of the next round accepted as                                 TIMEOUT, then the next round open
                       the stopped round ends. TIMEOUT swept from 34
                       to 48 cycles across a tlast that the sender
                       holds back. Every line paused inside a report.
                       Every line drains a held report of round 7                                  every sample of the complete report of line 7,
                       while line 7 starts a second one, which a        and model test 4           queued for the arbiter at the cut, in the bank
                       stop strobe about 220 cycles after the
                       opening cuts at once with TIMEOUT = 0.
                       Every line holds a report of round 6 that lies                              each line cut by the early stops and complete
                       wholly inside the block. The stop strobe, with                              after the later ones, never counted both
                       TIMEOUT = 0, is stepped from 10 to 26 cycles                                complete and truncated, missing count of every
                       after RELEASE, one cycle a pass, across the                                 pass
                       tlast of all eight lines.
   saturate            Full-scale samples (and m = 2 at scale 15) of    sections 3.2, 4.3          words at both 16-bit limits in both parts, rebuild
                       both signs, even disturbers adding and odd ones                             saturation, return from a limit, probe codes 00,
                       subtracting with all four codes. Halves are                                 01, 10, 11, sixteen one-sample reports to one word
                       released without clearing so that four rounds                               in a row, rounds 0 and 1 close while those reports
                       pile up. Lines 4 to 7 queue a two-sample report                             wait
                       of the next round behind their last report of
                       rounds 0 and 1, after 32 and after 34 samples
                       of the line.
                       Rounds 4, 6 and 8 open on held reports of all    Table 10 and model         sums of one word from samples 5 to 10 arbiter
                       lines. Lines 0 to 3 then hit one word with 16    tests 8 and 9              cycles apart, through both limits and back,
                       one-sample reports, line 4 two words in turn.                               cleared words starting again from zero
                       Rounds 4 and 6 pile up in half 0, which is
                       then read and cleared with BANK_RC, released
                       and used again by round 8.
                       Line 0 holds two four-sample reports that meet   Table 10 and the           sums of one word from two samples 1, 2 and 4
                       on one word, while lines 1 to 3 hold short       forwarding entries         arbiter cycles apart
                       reports that keep the arbiter busy, in eight     W and W1
                       passes with different report lengths.
   registers           Reset values, reserved bits, read-only and       sections 3.3, 5.1 to 5.3,  every response code and read value, read-and-clear
                       write-only registers, DECERR regions, SLVERR on  Table 10; R8               taken exactly once, write before read, counter
                       released halves and on the half in use while                                clear against a drop (0 or 1 in the middle of the
                       its samples arrive, ROUND_START while active,                               sweep, 0 and 1 at its ends), probe change seen by
                       probe writes between reports of one symbol,                                 later samples only, no sample beyond tone 8191
                       back-to-back accesses driven after either edge                              kept
                       of clk_axi with gaps of 0 to 2 cycles, a write
                       and a read offered together, a counter clear
                       swept across a drop. Line 3 sends a report with
                       a tone step of 128 whose tones pass 8191.
                       A probe byte is rewritten with all four signs    and model test 10          old code for a prefix of the samples of each
                       flipped just after a round opens on eight held                              line and new code after, exact sums for the
                       reports of its symbol. A report of the next                                 report sent after the write
                       symbol is sent after its bytes were written.
   reset_dsp           Two passes: lines streaming, held, in a header,  Table 2 rst_dsp_n and      rpt_tready low in reset, truncated counts, cut
                       dropping, done and paused when rst_dsp_n falls   joint reset; R1, R4        symbols duplicate when sent again, samples taken
                       among the window samples of one line. A                                     before the reset kept as a prefix, register access
                       register write and read run across it. New                                  unaffected, exact sums after, registers, halves
                       reports start in the first cycle after it. Then                             and counters at reset values after the joint
                       all three resets fall together and rst_dsp_n                                reset, those reports held and then accepted,
                       rises after the init sweep. Every line sends a                              PERF_GRANTS of round 1 above zero and at most its
                       report while idle, and round 1 takes them with                              samples
                       nothing after it.
   reset_core          Four passes of rst_core_n in mid-traffic: a      Table 2 rst_core_n; R1,    no byte or access taken before the sweep ends,
                       read in flight, a write in flight, and twice     R3                         registers and halves at reset values, probe
                       nothing in flight after a LINES write, with an                              table kept, tails of cut reports dropped
                       odd and an even count of accesses. An access                                through tlast, in-flight response normal or
                       and a header wait from the first cycle after                                SLVERR, LINES not written after the reset,
                       the reset. A full round follows.                                            exact sums and counters of the next round
   reset_axi           Six passes of rst_axi_n while round 1 streams:   Table 2 rst_axi_n; R3      outputs low in reset, no response without an
                       idle, a BANK_RC read in flight and a probe                                  access, the first access after the reset
                       write in flight, each after an odd and an                                   answered with its own data, a drop counted just
                       even count of accesses. The first access                                    before the reset not cleared again, words and
                       starts in the first cycle after the reset.                                  probes of cut accesses old or new, exact sums
   reset_axi_cut       A write of 0x0000B0B3 to TIMEOUT and a BANK_RC   Table 2 rst_axi_n and the  readys low 0.5 ns after the assertion, TIMEOUT
                       read of a word of the closed half 0 are          paragraph after it         at 0x00001000 after the release, the word
                       offered. On the edge that raises their readys,                              keeping its sum in a BANK read against the
                       rst_axi_n falls 5 ns into the first core cycle,                             model, whole half exact
                       in a second pass into the second one, and the
                       master drops its valids in the same step while
                       address and data stay driven. The run is also
                       built at LANES = 4 (section 8).
   forwarding          Line 0 holds two four-sample reports that meet   Table 10 and the           sums of one word from two nonzero samples 1, 2, 3,
                       on word 3, with nonzero samples, while up to     forwarding entries         4, 5 and 7 arbiter cycles apart, 3 in five passes
                       four of lines 1 to 7 hold reports of 1 to 8      W, W1 and W2               over both halves, rows of the busy lines
                       samples. All bytes lie inside the block when
                       the round opens. 14 passes alternate between
                       the halves.
   random (seed 1, 2)  Two collections of three or four rounds from a   all of the above           every bank word read, every counter, status
                       random first round, with random LINES,                                      at settled points
                       WINDOW, DEADLINE, report formats, extra drops,
                       deadline rounds with a sender cut by TIMEOUT,
                       late releases, partial and full reads and
                       clears. A reset of one domain between the
                       collections.
   ==================  ===============================================  =========================  ==================================================

4 Port checks
=============

The protocol checks of Table 4 run in every run, from the first reset on.

.. table:: Table 4. Port checks

   ================================================================  ==========================
   Check                                                             Clock
   ================================================================  ==========================
   RVALID and BVALID held with stable data until their ready         clk_axi
   ARREADY, AWREADY, WREADY, RVALID and BVALID low in rst_axi_n       clk_axi
   no response without an access in flight, responses in order       clk_axi
   no access taken from 3 edges into rst_core_n until 512 core        clk_axi
   cycles after its release
   rpt_tready low in rst_dsp_n, from 3 edges into rst_core_n, and     clk_dsp
   for 512 core cycles after its release
   testbench valid, address, data and tlast held until taken          clk_axi, clk_dsp
   ================================================================  ==========================

5 Readings of the specification
===============================

Where the interface specification leaves a point open, the testbench takes
the reading in Table 5 or avoids depending on it.

.. table:: Table 5. Readings

   ========================================================  ==========================================================
   Point                                                     Reading in the testbench
   ========================================================  ==========================================================
   COUNT is marked RC in Table 7, section 5.3 clears it      Counters are read and then cleared by a write, so either
   only by a write                                           reading gives the same values.
   Outcome of a report whose tlast falls inside the header   Counted as truncated on its port, not judged.
   Symbol count while collection is idle                     Every strobe advances it, and a core reset clears it.
   Missing count in HALF0 and HALF1 while not closed         Not compared.
   PERF registers before any round has closed                Zero, as after reset.
   PERF_GAP when the next round opened after the first       Not compared; the workload reads PERF_GAP after the
   closed                                                    change from round 0 to round 1.
   Tail of a report cut by a core reset                      Dropped through tlast and not counted.
   STATUS bit 10 (init sweep)                                Always read as 0, as the port takes no access during
                                                             the sweep.
   ========================================================  ==========================================================

6 Not covered
=============

The drop counters are not driven to 0xFFFF, which would take 65,535 reports.
Scan ports are held at 0 here. Scan shift is simulated on the layout netlist
by the own checks (Gianyar-EFC own checks, section 2). ROUND_START written
while idle but before the last round has closed is not used, and the model
flags it as a testbench fault. The exact PERF_CYCLES, PERF_GRANTS and
PERF_SLOTS values are not predicted. They are held to their own sum, to the
testbench's count in the workload run, and to the samples of the one round
after the joint reset in the reset_dsp run.

Three updates of one word within four arbiter cycles, where the priority
between the forwarding entries W, W1 and W2 decides, are not produced by any
run and cannot be produced at the ports (section 7.1). Two updates 1 to 4
cycles apart are reached by the contention passes of the saturate run (1, 2
and 4 cycles) and by the forwarding run (1 to 4 cycles, with 5 and 7 beyond
the forwarding entries). Samples to one word always come from different
reports of one line, and a line that streams alone delivers them at least
five cycles apart because each report starts with five header bytes. The
short distances therefore need the arbiter to serve other lines while the
parser still holds the last sample of a report. At a distance of three
cycles the SRAM model returns the old word, so only the W2 entry can supply
the earlier sum there.

7 Mutants
=========

The sign-off draws mutants from the RTL and requires that some run fails on
each. Table 6 lists the survivors of the draw against the runs of Table 3 as
they stood before the held-tlast sweep, the contention passes and the
forwarding run were added, with the run that now fails on each or the reason
that no run can.

.. table:: Table 6. Mutant survivors

   ===================================================  ==========  ====================================================
   Mutant                                               Failing     Behaviour at the ports
                                                        run
   ===================================================  ==========  ====================================================
   efc_parser, ``~ended`` stuck at 1 in ``cut_now``     deadline    the stop that meets the tlast counts the report as
                                                                    complete and as truncated
   efc_lane_ctrl, ``~next_select[4*lane+1]`` inverted   forwarding  a word updated three cycles after the update before
   in the W2 select                                                 misses that earlier sample (section 7.5)
   efc_lane_ctrl, priority terms of the W2 select       none        none (section 7.1)
   stuck at 1
   efc_stream_fifo, ``write_bin`` not reset             none        none, proved (section 7.2)
   efc_parser, ``split_valid`` not reset                none        sample fields only while ``smp_valid`` is low,
                                                                    proved (section 7.3)
   efc_parser, ``hdr_valid`` stuck at 1 in ``verdict``  none        allowed by the specification (section 7.4)
   ===================================================  ==========  ====================================================

A survivor of an earlier draw, ``|busy`` stuck at 0 in the opening condition
of efc_round_ctrl, is proved equivalent by the sign-off itself. A round
opens only after the round before has finished, which needs every parser
idle, and no header is accepted between the finish and the next opening.

7.1 Priority of the W2 entry
----------------------------

The W2 entry is chosen over L2 and W only when the word in L1 was also
written one or two cycles earlier. That takes three samples of one line to
one word within four arbiter cycles. Samples of one report go to different
words, and the parser keeps two reports in flight. The header of a third
report completes only after every sample of the first has left the parser,
and its first sample reaches the arbiter at least seven cycles after the
last one of the first. No port sequence produces the three updates. A copy
of the RTL with these terms stuck at 1 passes every run of Table 3 in each
of the four lane controls (Table 9), and its W2 select never differs from the
design's while an op is in L1.

The lane pipeline bench (section 8.1) drives the lane control, its two
lanes and a model of each bank directly, so it reaches every distance from
1 to 4 and every case of W, W1 and W2 matching at once. It kills this
mutant, the W2 select without its W or W1 term, W2 swapped above W1 or W,
and W2 loaded from W. One mutant of that bench survives: ``w1_valid``
removed from the lane enable. An op that reads W2 was in L1 one cycle
earlier and enables the lane already. ``make proofs`` shows this by
k-induction of depth 12 (6 cycles of ``clk``, clock gates modelled as
latches) on the lane control and its two lanes against a copy with the term
removed. The bank read data is left free and common to both copies, so the
proof covers every bank. Bank writes and ``chain_out`` are compared, and
the arbiter is assumed to write only lanes that an op uses and to raise
``read_select`` only for a lane used at L2. The same setup fails on a copy
without ``l2_use`` in the enable.

7.2 Write pointer reset of the stream FIFO
------------------------------------------

The write pointer is reset only while ``rst_dsp_n`` and ``rst_core_n`` are
both asserted. Without that reset it keeps its count, and its Gray copy
takes that count at the first ``clk_dsp`` edge after either side leaves
reset. At that time the core side is either still in reset or in its init
sweep, and in both states it moves the read pointer onto the write pointer.
The FIFO is therefore empty and consistent before ``rpt_tready`` can rise,
and the reset has no effect at the ports.

``make proofs`` proves this by k-induction of depth 4 (steps of the global
clock) on efc_stream_fifo against a copy in which ``write_bin`` takes
``write_next`` at every ``clk_dsp`` edge. The draw placed this mutant in the
FIFO of line 5, and the eight FIFOs are identical. The two copies share
their inputs, clocks and resets. Once the power-up reset has settled,
``s_tready``, ``dsp_down`` and ``rd_valid`` are compared in every step, and
``rd_data`` and ``rd_last`` while ``rd_valid`` is high. The proof rests on
the assumptions in Table 7.

.. table:: Table 7. Assumptions of the stream FIFO proof

   ==================  ================================================  ===============================
   Item                In the proof                                      In the design
   ==================  ================================================  ===============================
   Clocks              each may toggle in any step, with at most two     13.333 ns and 18.870 ns
                       rising edges of ``clk_core`` in one period of
                       ``clk_dsp``
   Resets              free, each through its own efc_reset_sync with    as in gianyar_efc
                       ``scan_mode`` at 0
   Power-up            both resets asserted until each clock has risen   32 core cycles in the testbench
                       three times
   ``core_ready``      low in core reset, rises at any edge from the     rises at edge 513 after the
                       tenth after it and stays high until the next      core reset (init sweep of 512)
   Stream, ``rd_pop``  free and common to both copies                    sender and parser
   ==================  ================================================  ===============================

The induction holds every pointer of the mutant at the offset of its
``write_bin`` from the design's once the flush has carried that offset
across, and the storage of the mutant rotated by the same offset. Counters
of the edges since the core reset bound how far the offset has travelled
when ``core_ready`` can rise.

The init sweep is what makes the reset redundant. With ``core_ready``
allowed from the ninth edge, a bounded check of 36 steps finds
``s_tready`` differing between the copies at step 32. In that trace
``core_ready`` reaches ``clk_dsp`` one edge before the read pointer that
carries the mutant's write pointer, so the two copies' ``ready`` differ.
From the tenth edge the proof holds. A copy in which
``dsp_running`` is not reset, the planted fault, fails at step 5, where its
``dsp_down`` falls during the power-up reset. Both checks compare the
outputs alone. Their results are in Table 8.

The proof models the synchronizers as ideal flip-flops, so metastability is
outside it. It does not cover ``scan_mode`` high, a ``clk_dsp`` period of
two ``clk_core`` periods or more, or a ``core_ready`` that falls without a
core reset.

7.3 Split stage valid of the parser
-----------------------------------

``split_valid`` is loaded in every cycle from ``unpack_valid``, which the core
reset clears. The synchronized core reset stays low across at least two
``clk_core`` edges, so ``split_valid`` is zero after the first of them with or
without its own reset. Before that edge it can also write the sample
buffer entry at ``buffer_tail``, which has no reset. That entry is only
offered once a later push has written it again, so the argument still
holds for ``smp_valid`` and for sample fields taken with it. The fields
``smp_re``, ``smp_im`` and ``smp_tone`` can differ while ``smp_valid`` is
low.

``make proofs`` proves this by k-induction of depth 12 (6 cycles of
``clk_core``) on efc_parser with ``LINE`` = 7, the instance of the draw,
against a copy in which ``split_valid`` takes ``unpack_valid`` at every edge.
Every input is free and common to both copies, and the registers without
reset start from any value in each copy. ``rd_pop``, ``hdr_valid``,
``hdr_line``, ``hdr_symbol``, ``busy``, ``done``, ``trunc`` and
``smp_valid`` are compared in every step. ``smp_tone``, ``smp_symbol``,
``smp_half``, ``smp_re`` and ``smp_im`` are compared while ``smp_valid`` is
high. ``smp_symbol`` and ``smp_half`` are selected by the slot of the head
entry, which has no reset either, so they follow the same rule.

The argument assumes that the reset stays asserted across two rising edges
of ``clk_core``. The miter takes this from the RTL rather than stating it.
Both copies are reset through efc_reset_sync with ``scan_mode`` at 0, as in
gianyar_efc, and its input is asserted at power-up and free after that. The
synchronizer clears both its flip-flops when the input falls and raises its
output only from the second, so the output is low at the first two rising
edges after any assertion, however short.

The induction holds the registers with reset equal in both copies,
``split_valid`` equal while the reset is released, and the queue bytes in
use, the unpack and split stages while valid and the buffer entries in use
equal as well. A copy in which ``buffer_tail`` is not reset, the planted
fault, is compared at the outputs alone. It fails at step 23, where the
design offers its first sample and the copy has written that sample to
another place. The proof covers ``LINE`` = 7 only, and ``scan_mode`` high
is not covered.

The checks that ``make proofs`` adds for sections 7.2 and 7.3 gave the
results in Table 8, with the time of each run (two runs of the parser
checks, one of the FIFO checks). The last run of ``make proofs`` passed all
seven checks in 98 s.

.. table:: Table 8. Checks of the stream FIFO and parser survivors

   ====================  =========================================  ================================  ==========
   Check                 Copy                                       Result                            Time
   ====================  =========================================  ================================  ==========
   fifo_pointer          ``write_bin`` not reset                    proved, k-induction of depth 4    61 s
   fifo_pointer_short    ``write_bin`` not reset, ``core_ready``    FAIL at step 32 on ``s_tready``,  12 s
                         from the ninth edge                        bounded check of 36 steps
   fifo_pointer_fault    ``dsp_running`` not reset                  FAIL at step 5 on ``dsp_down``    < 1 s
   parser_split          ``split_valid`` not reset                  proved, k-induction of depth 12   13 s, 8 s
   parser_split_fault    ``buffer_tail`` not reset                  FAIL at step 23 on ``smp_valid``  5 s, 4 s
   ====================  =========================================  ================================  ==========

7.4 Verdict of a header that a DSP reset ends
---------------------------------------------

The mutant differs only when the DSP reset, seen through its synchronizer,
ends a header in the cycle in which round control accepts it. The parser
then applies the accept to the report it has just ended. It reports busy
for up to four more cycles while it discards the samples it unpacked
ahead, which delays the next round change by those cycles. When samples of
the report before still wait for the arbiter, the first samples of the
ended report can also be accumulated behind them. The Gianyar-EFC interface
specification (section 2.2, Table 2) lets a report ended by ``rst_dsp_n``
keep any prefix of its samples and gives no cycle count for a round change,
so no check written from it can tell the mutant from the design. A sweep of
the DSP reset across the opening of a round on eight held headers hits that
cycle on every line and reads back the same registers, counters and bank
words with and without the mutant.

7.5 W term of the W2 select
---------------------------

With ``~next_select[4*lane+1]`` inverted, the W2 select rises only together
with the W select. When the word in L1 matches the W1 entry alone, the lane
then takes the bank word instead of W2. The bank is written with the update
of that entry in the cycle in which it is read, and the SRAM model returns
the old word, so the update three cycles earlier is lost. Both lanes of a
lane control are affected.

Every sample writes all eight lanes at one address, so the four lane
controls see the same ops and differ only in bank data and probe codes. The
mutant therefore changes the select at the same ops in every instance, and
lane control 2 (lanes 4 and 5), where the draw placed it, is no special
case. No run of the draw places two updates of one word three arbiter
cycles apart. The contention passes of the saturate run reach 1, 2 and 4
cycles, and no run of the draw sees a differing select while an op is in L1.

The forwarding run was added for this mutant. The lengths of the busy
lines' reports set the distance between the two updates of word 3 by
line 0. One busy line of 6 samples, or two of 8, give three cycles, and the
same distance holds for lengths of 3 to 9 and of 5 to 12 samples
respectively. The mutant was placed in one lane control at a time, and in
lane control 2 also in one lane at a time, with the results in Table 9.

.. table:: Table 9. Runs on the W2 select mutants

   =================================================  ===============  ==========  =============
   Copy                                               Lane control     forwarding  Other runs
   =================================================  ===============  ==========  =============
   RTL                                                none             pass        pass
   ``~next_select[4*lane+1]`` inverted                0, 1, 2 or 3     FAIL        pass
   ``~next_select[4*lane+1]`` inverted, one lane      2 (lane 4 or 5)  FAIL        pass
   ``~next_select[4*lane] & ~next_select[4*lane+1]``  0, 1, 2 or 3     pass        pass
   stuck at 1
   =================================================  ===============  ==========  =============

A failing pass reads word 3 of line 0 as the later update alone. With the
mutant in lane 4, for example, the first pass at a distance of three cycles
reports ``word 2307 (d4 h1 v0 i3) is 0xfff80010, expected 0x00080008``. The
forwarding run takes about 1.2 s on the RTL and fails on the mutant within 1 s.

8 Running
=========

``make -f tb/bench.mk bench`` builds the testbench with Verilator into
``build/bench`` and runs every run with ``+period_ns=13.333``. The runs
reset_axi_cut and forwarding of Table 3 form one run of the bench,
``+test=reset_axi_cut+forwarding``, since the sign-off takes twelve runs
at most: the two run in turn, and all three resets are asserted between
them, so the second starts as at power-up. Either also runs alone by its
own name. That gives 12 runs. It prints each
run's last line and its time, then a closing line ``N passed, N failed``.
One run is repeated by hand with, for example,
``build/bench/obj/Vgianyar_efc_tb +test=random +seed=2 +period_ns=13.333``.

``make bench-lanes4`` builds the testbench at LANES = 4 into
``build/bench_lanes4`` and runs registers, reset_axi and reset_axi_cut on
it. The build sets the design's ``LANES`` through the define
``EFC_BENCH_LANES``, which every other build leaves unset because a netlist
has no such parameter. The workload and deadline runs are left out there,
since their rate and cycle counts assume eight lanes.

The RTL passes reset_axi_cut at both lane counts. With readys that stay
high until the next edge of ``clk_axi`` after the assertion, the withdrawn
access is performed, TIMEOUT then reads 0x0000B0B3 and the read word reads
zero, and the run fails.

8.1 Lane pipeline bench
-----------------------

``make lane-bench`` builds the unit bench in ``tb/lane`` (one efc_lane_ctrl,
its two efc_lane instances and a behavioural model of each bank) and runs
it. The bank model writes at the rising edge, returns read data after the
falling edge, starts with random contents and returns a random word for a
read and a write of one word on one edge, so only forwarding can supply that
sum. Expected words come from the reference model's update rule. The runs
are the init sweep, two updates at every distance from 1 to 5 with every op
between them, all 243 five-step and all 2,401 four-step sequences of ops,
saturation at both limits at every distance, every pair of probe codes on
the two lanes, and 20,000 random ops. ``make lane-bench-rev2`` runs the same
bench on the second revision's patched sources with ``EFC_REV2`` set, where a
zero element must leave port 0 unwritten, and ``make lane-bench-fault``
passes only when the bench fails on a copy with W2 placed over W1. All three
run in ``make ci``.

8.2 Second revision
-------------------

The second revision's bench changes are the patch ``eco/bench.patch``, which
``make eco-src`` applies to a copy of the sources after the RTL patch. It
adds the reference model's rule for the zero element behind ``EFC_REV2`` and
three runs: ``zero_codes`` (codes 10 and 11 side by side, and rounds that
alternate symbols of code 10 with normal ones), ``zero_saturate`` (zero
elements on words held at both limits) and ``zero_forwarding`` (code pairs
before and after the other update of every disturber at the shortest
distances the ports can reach). On the patched tree ``make eco-bench``
gives 15 passed, 0 failed (the 12 runs of section 8 and these three), and on
the base RTL the three new runs fail.

8.3 Reset crossing check
------------------------

``make reset-crossing`` checks the rule of the interface specification
(section 2.2) that a domain sees the reset of another domain only through a
two-stage synchronizer. The register handshake and the stream FIFO pointers
are cleared only when both of their sides are in reset, so a reset of one
side alone must not change what their flops capture on the next edge.

The check builds ``tb/efc_reset_crossing_tb.sv`` with the kit, defines and
flags of the top-level bench into ``build/reset_crossing``. Two copies of
``gianyar_efc`` (A and B) run on the same clocks, data and addresses, and
only one reset input differs between them. Each copy has its own port
inputs, which follow that copy's resets as the two protocols allow.
``rpt_tvalid`` is low while the copy's ``rst_dsp_n`` is asserted, and
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` are low while
its ``rst_axi_n`` is asserted. In the same reset, ``rpt_tdata``,
``rpt_tlast``, ``s_axil_awaddr``, ``s_axil_wdata`` and ``s_axil_araddr``
carry the bitwise inverse of the shared value. A sender reset with the port
therefore changes its inputs in copy A between clock edges and in copy B
after the compared edge. ``clk_core`` has a period of 13.333 ns, ``clk_axi`` toggles on each of
its rising edges and ``clk_dsp`` has a period of 18.871 ns with a start
offset taken from ``+seed``.

Each trial asserts all three resets, releases them, waits until STATUS shows
the end of the init sweep and writes the four probe bytes that the traffic
uses. Random register accesses and random stream bytes then run for 40 to
400 core cycles. Every stream byte carries a wrong line field, so each header
is dropped and no line stops on a held report. One of ``rst_axi_n``,
``rst_core_n`` and ``rst_dsp_n`` is then asserted in copy A at a random time
more than 10 ps from every clock edge. Just after the first rising edge of
each clock that follows, the flops of Table 10 are compared between the
copies. Copy B takes the same reset 1 ps after the last of those edges.

.. table:: Table 10. Flops compared after a one-sided reset

   ========  ===================================================  =====================
   Clock     Flops                                                Rule
   ========  ===================================================  =====================
   clk_axi   u_axil: req_toggle, resp_seen                        equal
   clk_axi   u_axil: req_write, req_addr, req_wdata               equal where accepted
                                                                  is set in A or B
   clk_core  u_regs: req_seen, resp_toggle, resp_code,            equal
             resp_rdata
   clk_core  u_fifo[0..7]: read_gray_core                         at most one bit apart
   clk_dsp   u_fifo[0..7]: write_bin, write_gray, storage         equal
   ========  ===================================================  =====================

A zero-delay simulation shows no metastability. A difference instead marks a
flop whose input was changed inside the cycle by the asynchronous path of a
reset, or by a port input that changes with it, where silicon would let
each bit settle on its own. The request fields may differ on an edge where
``accepted`` is clear in both copies, because no access is passed from them
then. The hold register of the stream FIFO is not compared, since a DSP
reset flushes any byte that it stores (design specification, section 3). The core side of a reset may still hold back one pop of
the parser, so the read pointers may be one Gray step apart. ``read_bin`` is
not compared, because the read side rebases it from the write pointer while
the core is in reset.

Every mismatch prints a ``MISMATCH`` line with the trial, the reset, both
times, the flop and both values. The summary gives, for each reset, the
trials, those with a register access offered or in flight and those with a
stream byte moving at the assertion, the failed trials and the mismatches.
The last line is ``RESET CROSSING PASS`` or ``RESET CROSSING FAIL``, and the
target fails unless it is the first. The defaults are 300 trials and seed 1
(``CROSSING_TRIALS`` and ``CROSSING_SEED``). The check reads flops inside the
design, so it runs on the RTL only. It is a step of ``make ci``.

The stream FIFO stores a byte one edge after its transfer, from a hold
register. The register port takes the request fields on the edge that
raises its readys and changes its request toggle one edge after the
handshake. The RTL gives the results in Table 11 with seed 1 and 300 trials,
and no failed trial with seeds 2 and 3. With the write pointer taking
``rpt_tvalid`` directly, every ``rst_dsp_n`` trial fails on ``write_bin``,
``write_gray`` and the storage. With the request fields taken on the edge
of the handshake, 8, 9 and 10 of the 100 ``rst_axi_n`` trials fail with
seeds 1, 2 and 3, each on ``accepted`` and a field (for example
``req_addr`` 0xEFFB in copy A and 0x1004 in copy B, which accepted the
write).

.. table:: Table 11. Reset crossing results, seed 1, 300 trials

   ==========  ======  ======  ==========
   Reset       Trials  Failed  Mismatches
   ==========  ======  ======  ==========
   rst_axi_n   100     0       0
   rst_core_n  100     0       0
   rst_dsp_n   100     0       0
   ==========  ======  ======  ==========
