.. ===========================================================================
.. models.rst : Murphi models of the round protocol and pipeline
.. ===========================================================================

==============================
Gianyar-EFC protocol models
==============================

Two Murphi models check the ordering rules of Gianyar-EFC that simulation
reaches only by chance. The round model follows reports from the line
parsers through round control into the two bank halves and out to
software. The pipeline model follows ops through the accumulate pipeline
cycle by cycle, with its forwarding entries and the bank and probe table
behind it. rumur turns each model into a C program that visits every
reachable state and checks the properties in each.

1 Running the models
====================

``make model`` runs both checkers from the repository root, through the
fragment ``model/model.mk``, and ``make -f model/model.mk model`` does the
same without the project Makefile. The target generates C into
``build/model/``, compiles it with ``cc -O2 -mcx16 -pthread``, runs each
checker on four threads and fails when a property fails or a run takes more
than 300 s. Each run leaves its output, with any error trace, in
``build/model/NAME.log``. rumur is installed from the Debian package of the
same name. The target is not part of CI.

2 Round model
=============

2.1 Contents
------------

``model/efc_round.m`` holds two lines, each with a sender, a parser and its
record in round control, one round control, the two bank halves, the
accumulate pipeline and software. Judging follows Table 4 of the
Gianyar-EFC interface specification, section 4.1, and the parser follows
the Gianyar-EFC unit interfaces, section 4. The messages between the parts
are explicit and are listed in Table 1. A message that reaches a state that
does not expect it stops the check with an error.

.. table:: Table 1. Messages in the round model

   ==============  ==============  =============  ==================================================
   From            To              Message        Meaning
   ==============  ==============  =============  ==================================================
   parser          round control   header         header received, waiting for a verdict
   parser          round control   done           accepted report reached its tlast
   parser          round control   trunc          report cut, or tlast inside its header
   round control   parser          accept         verdict, with the half of the open round
   round control   parser          drop           late, duplicate or wrong-line verdict
   round control   parser          cut            timeout of the stopped round
   software        round control   ROUND_START    taken only while collection is idle
   software        round control   STOP           stops collection after the open round
   software        round control   RELEASE        releases a closed half
   ==============  ==============  =============  ==================================================

A held header gets no message until its round opens. A parser buffers two
samples, unpacked ahead while its header waits or queued for the arbiter,
and keeps the samples of an ended report apart from those of the report in
progress. A sender can send any symbol, a wrong line field or a report that
ends inside its header, and can stop for good inside an accepted report.
Software can start, stop and release at any time, so it can be as late as
it likes. Round numbers are stored relative to the round that round control
has open, so the four rotations of the round numbers are one state.

2.2 Size
--------

The model is the smallest configuration in which two lines, two symbols and
two halves collide. Table 2 compares it with the block.

.. table:: Table 2. Round model against the block

   ============================  ==============  =======================
   Item                          Block           Model
   ============================  ==============  =======================
   Lines                         8               2
   Symbols per round             16              2
   Round numbers                 32              4
   Symbol count                  modulo 512      left out (2.4)
   Samples in one report         up to 32 kept   0 or 1
   Parser sample buffer          at least 2      2
   Samples in E0 to E4           up to 5         at most 1 per half
   TIMEOUT                       0 to 65535      any time after the stop
   State vector                                  143 bits
   ============================  ==============  =======================

2.3 Properties
--------------

The properties of the round model are listed in Table 3. An assertion is
checked in the step where its event happens, and an invariant in every
state.

.. table:: Table 3. Round model properties

   ============  ===========================================================  ==================
   Name          Property                                                     Checked by
   ============  ===========================================================  ==================
   own half      A sample is added only to the half of its own round, and     invariant and
                 only while that half is in use.                              assertions
   quiet half    A closed or released half, which software may read, gets     invariant
                 no more samples.
   holds         A held header waits only for the next round.                 invariant
   judged again  A held header is judged when its round opens, before that    assertions
                 round can stop, and is accepted by it.
   counting      A report is counted at most once, and before its line        assertions
                 sends the next one.
   done          A done comes only from a report of the open round.           assertion
   cut           A cut ends only a report of the stopped round.               assertion
   messages      Every message is expected in the state that it reaches.      error
   deadlock      Some rule can always change the state.                       deadlock check
   progress      See below.                                                   liveness
   ============  ===========================================================  ==================

The liveness property requires that from every reachable state a state can
be reached in which a round, opened as the next round and not by
ROUND_START, takes headers while the other half is closed and no header is
held. It is checked as reachability, without fairness. It shows that no
state is a trap, for example a half that never closes, a round that never
opens or a held report that never goes on. It does not show that every path
makes progress.

2.4 Left out
------------

The following are not in the round model:

* The symbol count, DEADLINE, LINES and the complete bits. The model has no
  time and nothing else in it reads them, so the round may stop at any
  point after its held headers have been judged. That covers every stop
  that the deadline or completion can cause. A version with the count,
  LINES and the complete bits passed 120 million states without finishing
  in 15 minutes. The count arithmetic and the missing count are left to
  the testbench.
* A sender that stops before its verdict, because it cannot be told from a
  slow one.
* The three resets, the register port handshake, PERF registers and the
  interrupt.
* Cycle timing. Every step may take any time, so the model also has orders
  that the fixed latencies of the block rule out.

3 Pipeline model
================

3.1 Contents
------------

``model/efc_pipeline.m`` is the accumulate pipeline of one lane, one rule
firing per core cycle, with every register loaded at the same edge from the
values before it. Each cycle a new op enters the arbiter register: none, a
sample to one of two words, a bank read, clear or read-and-clear, or a
probe write. There are no stalls. The registers are listed in Table 4 by
the edge that loads them.

.. table:: Table 4. Pipeline registers

   ======  ========================================================================
   Edge    Loaded
   ======  ========================================================================
   E0      A, the op from the arbiter
   E1      L1. Bank port 1 and the probe table latch their read address from A,
           and a probe write is latched from A.
   E2      L2, R (bank data), P (probe bit), and the compares of L1 against L2, W
           and W1, which become the hits on W, W1 and W2
   E3      W (valid, word, data) after the select, sign, add and saturation
   E4      W is written through bank port 0, W1 takes W and W2 takes W1
   ======  ========================================================================

The select takes W, then W1, then W2, then R. A bank read latched at the
same edge as a write to its word is marked unknown, so the sum can only
come from W2. A reference applies every op in arbiter order, with
saturation after each sample.

3.2 Size
--------

Table 5 compares the pipeline model with the block.

.. table:: Table 5. Pipeline model against the block

   ============================  =======================  ===================
   Item                          Block                    Model
   ============================  =======================  ===================
   Words of a bank               512                      2
   Part range                    -32768 to 32767          -2 to 1
   Sample                        12 bits                  1, signed by P
   Lanes and parts               8 lanes, 2 parts         1 lane, 1 part
   Probe table                   1024 bytes               1 bit
   State vector                                           78 bits
   ============================  =======================  ===================

3.3 Properties
--------------

Every op that uses a word checks, at its select, that the value it starts
from equals the reference, so every read, register read or sample, returns
exactly the sum of all earlier ops to its word. The other properties are
listed in Table 6.

.. table:: Table 6. Pipeline model properties

   ================================================================  =============
   Property                                                          Checked by
   ================================================================  =============
   The registered hits equal a compare of L2 against W, W1 and W2    assertion
   Read data from a write of the same edge is never used             assertion
   A sample uses the probe bit as of its own arbiter cycle           assertion
   The bank holds the reference of every word except the one in W    invariant
   The newest forwarding entry of each word holds its reference      invariant
   ================================================================  =============

Ops to the other word are kept apart by the same checks, because a value
taken from the wrong word differs from the reference in some sequence.

3.4 Left out
------------

The pipeline model leaves out LANES = 4, the zero element of the ECO, the
init sweep (the model starts from zero), op 0 and probe reads (which are
empty slots here), response timing, and round control's own record of the
pipeline, which is in the round model.

4 Results
=========

Table 7 gives the runs of ``make model`` on the project machine with four
threads.

.. table:: Table 7. Runs

   =============  ==========  ===========  ==============  ======
   Model          States      Rules fired  Time            Result
   =============  ==========  ===========  ==============  ======
   efc_round      5,581,276   35,655,834   154 s to 201 s  pass
   efc_pipeline   3,657,091   40,228,001   31 s to 45 s    pass
   =============  ==========  ===========  ==============  ======

The search of the round model takes about 41 s. The rest is the liveness
proof, which runs on one thread, so the round model has the smaller margin
to the 300 s limit. The report of the last run ends with these lines::

   efc_round: No error found.
   efc_round: 5581276 states, 35655834 rules fired in 154s.
   efc_pipeline: No error found.
   efc_pipeline: 3657091 states, 40228001 rules fired in 31s.

To show that the properties can fail, each rule below was removed in turn
from a copy of a model. Table 8 lists what failed. These runs are not part
of ``make model``.

.. table:: Table 8. Rules removed and the property that failed

   =============================================================  ========================================
   Rule removed                                                   Failure
   =============================================================  ========================================
   STOP waits for the stopped round to drain (section 5)          samples invariant
   The round cannot stop while held headers wait                  round stopped before its held headers
   The timeout is dropped when the next round opens               cut of a report from a later round
   The next round waits for the samples of the old one            samples invariant
   Held reports go on only when their round opens                 samples invariant
   A half closes only when E0 to E4 hold none of its samples      samples invariant
   Reports of a stopped round are cut after TIMEOUT               deadlock
   Headers held while idle are judged at the open                 liveness
   The next round opens without ROUND_START                       liveness
   Forwarding from W2                                             read data of the same edge used
   Compares registered against the entries that become W to W2    read misses an earlier op
   Newest entry first                                             read misses an earlier op
   Valid bit in the compare                                       entry of a bank read selected
   Probe write latched from A at E1 (moved to E4 instead)         stale probe code
   =============================================================  ========================================

Two changes did not fail. A bank read that writes its word back is as
correct as one that does not, and a cut still on its way at the next open
does no harm while verdicts and cuts reach a parser in order.

5 Decisions
===========

Writing the models forced the following rules. The first four are not
stated in the interface specification and are proposed for it.

* STOP. The model makes collection idle only once the stopped round has
  no sample left before the accumulate pipeline, and answers ROUND_START
  with SLVERR until then. The interface specification (section 4.2) keeps
  collection idle from the stop but lets a round opened by a later
  ROUND_START wait until the stopped round has no report open and no
  sample left, which the RTL does. Both keep every sample of the old
  report out of the new round (counterexample 1 in section 6); the model
  checks the stricter form.
* A cut that meets the report's tlast in the same cycle is ignored. The
  report is complete and is not counted as truncated.
* Between the end of round r and the open of round r+1, round r is the
  open round for Table 4. Headers of r+1 are held and others are late.
  Rule 2 applies only from ROUND_START to the first open.
* A report held when STOP takes effect stays held, and is judged at the
  first open after the next ROUND_START.
* The timeout belongs to the stopped round. It cuts only reports accepted
  in that round and is dropped when the next round opens.
* A cut discards only the samples of the report it ends. Samples of an
  earlier, complete report of the same line that still wait for the
  arbiter are kept.
* If held headers are judged again over several cycles, neither the
  deadline nor completion can stop the round until all have been judged.
* A trunc is taken as the end of the accepted report when round control
  has one for that line, and otherwise as a report that ended inside its
  header.
* One half bit per op is enough for round control's record of E0 to E4,
  and one half register is enough for a parser, because a parser never
  holds samples of two halves.
* A bank read does not write (W is not valid for it). The valid bit is
  part of every compare, because W keeps the address of every op.
* The probe write is latched from A at E1, the edge at which samples latch
  their probe reads, so the next sample reads the new byte and probe codes
  need no forwarding. A probe write placed in the W path would need it.
* The bank macro's data for a read and a write of one word at the same
  edge is not relied on. W2 covers that case.

6 Counterexamples
=================

One counterexample was found against the interface specification as
written (test 1). The others come from the rules of Table 8 and section 5,
which the block must keep. Each is given as a test to add to the
testbench.

1. STOP with a report in flight. Round r stops by its deadline while line
   1 is still sending a report of r. Software writes STOP and at once
   ROUND_START r+1, with half (r+1) mod 2 released. Round r+1 must not
   open while the report runs, so that its tlast cannot mark a symbol of
   r+1 complete. Without that rule, r+1 opens, its complete bits are
   cleared and the old tlast then marks a symbol of r+1 complete. The test
   checks the missing count of r+1 and the drop counters. Run: deadline.
2. Held reports and LINES = 0. Lines 0 and 1 each send a report of round r
   while collection is idle. Software sets LINES to 0 and writes
   ROUND_START r. Both reports must be accepted, with their samples in half
   r mod 2 and no late count. Run: drops.
3. Timeout across the round change. With a large TIMEOUT, round r stops
   and its reports end at once. Round r+1 opens and accepts a long report
   that is still arriving TIMEOUT cycles after the stop of r. It must not
   be cut. Run: deadline.
4. Cut with queued samples of a complete report. With TIMEOUT = 0 and all
   other lines streaming, a line sends a complete report of round r and
   then a second one, which is cut. Every sample of the first report must
   be in the bank. Run: deadline.
5. Cut against tlast. TIMEOUT is swept over the cycles around the tlast of
   a report. The report must be counted as complete or as truncated, never
   both and never twice. Run: deadline.
6. Senders that stop. Every line stops inside an accepted report. The round
   must close TIMEOUT cycles after its stop and the next round must open.
   Run: deadline.
7. Round change under load. All lines stream round r with reports of r+1
   held behind them, and software releases late so that both halves are
   closed at once. No sample of r+1 may reach half r mod 2, and no sample
   may reach a half after it closed. Run: order.
8. Forwarding distances. One line sends reports with a single tone, and
   the other lines are loaded so that samples to one word follow each
   other at 1, 2, 3 and 4 cycles, with sums that reach both saturation
   limits. Software then reads and clears the closed half with BANK_RC,
   releases it, and the first samples of the next round in that half hit
   the cleared words. Every sum and read must match a model that applies
   the ops in order. Run: saturate.
9. Two words in turn. Samples alternate between two words of one half so
   that one word is in W while the other is in W1 and W2. Neither sum may
   take a value of the other word. Run: saturate.
10. Probe write then sample. A probe write is followed in the next arbiter
    cycle by a sample that uses the byte. The sample must use the new code.
    Run: registers.
