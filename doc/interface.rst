.. ===========================================================================
.. interface.rst : ports, report format, registers and rules
.. ===========================================================================

=======================================
Gianyar-EFC interface specification
=======================================

Gianyar-EFC receives error reports from eight G.fast lines, rebuilds the
clipped error samples at a common scale and correlates each sample with the
probe sequence of every disturber. The results are read and cleared by
software over an AXI4-Lite port. This document defines everything that is
seen at the ports and registers, so that the block can be verified from it.

1 Ports
=======

All ports are on the top level ``gianyar_efc``. Line n of the report
streams uses bits [8n+7:8n] of ``rpt_tdata`` and bit n of the other
``rpt_`` vectors.

.. table:: Table 1. Ports

   =================  =====  =====  =========  ============================================
   Port               Dir    Width  Clock      Function
   =================  =====  =====  =========  ============================================
   clk_core           in     1                 core clock, 75 MHz
   clk_axi            in     1                 register clock, clk_core / 2, rising edges aligned
   clk_dsp            in     1                 report stream clock, 52.992 MHz, asynchronous
   rst_core_n         in     1      async      core reset, active low
   rst_axi_n          in     1      async      register port reset, active low
   rst_dsp_n          in     1      async      report stream reset, active low
   rpt_tdata          in     64     clk_dsp    report bytes, eight lines
   rpt_tvalid         in     8      clk_dsp    byte valid
   rpt_tlast          in     8      clk_dsp    last byte of a report
   rpt_tready         out    8      clk_dsp    byte taken
   s_axil_awaddr      in     16     clk_axi    write address (byte address)
   s_axil_awvalid     in     1      clk_axi
   s_axil_awready     out    1      clk_axi
   s_axil_wdata       in     32     clk_axi
   s_axil_wvalid      in     1      clk_axi
   s_axil_wready      out    1      clk_axi
   s_axil_bresp       out    2      clk_axi
   s_axil_bvalid      out    1      clk_axi
   s_axil_bready      in     1      clk_axi
   s_axil_araddr      in     16     clk_axi    read address (byte address)
   s_axil_arvalid     in     1      clk_axi
   s_axil_arready     out    1      clk_axi
   s_axil_rdata       out    32     clk_axi
   s_axil_rresp       out    2      clk_axi
   s_axil_rvalid      out    1      clk_axi
   s_axil_rready      in     1      clk_axi
   probe_strobe       in     1      clk_core   one cycle high per transmitted sync symbol
   irq_round_done     out    1      clk_core   level, high while a closed half is not released
   scan_en            in     1                 scan shift enable
   scan_mode          in     1                 scan mode, holds the internal resets inactive
   scan_in            in     10                scan chain inputs
   scan_out           out    10                scan chain outputs
   =================  =====  =====  =========  ============================================

The AXI4-Lite port has no AWPROT, ARPROT or WSTRB. Every write writes the
whole register. ``scan_en`` and ``scan_mode`` are 0 in functional use.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_axi`` is derived outside the block from ``clk_core`` by a divider by
two, and each rising edge of ``clk_axi`` is aligned with a rising edge of
``clk_core``. The skew between the two clock pins must stay within 0.25 ns
in either direction. The block's own timing includes this skew as extra
uncertainty between the two clocks. ``clk_dsp`` has no phase relation to
the other two clocks.

2.2 Resets
----------

Each reset is asserted asynchronously and released synchronously inside
the block through two flip-flops of its own clock. A domain sees the reset
of another domain only through a two-stage synchronizer, so that a foreign
reset acts on an edge of the domain's own clock. While ``scan_mode`` is 1
the internal resets are held inactive.

The effect of each reset alone is given in Table 2. When all three resets
are asserted together, everything but the probe table is cleared.

.. table:: Table 2. Reset of one domain alone

   ===========  ==========================================================================
   Reset        Effect
   ===========  ==========================================================================
   rst_dsp_n    ``rpt_tready`` is low on every line. On one line the core side can be
                behind the port by the 16 bytes of the stream FIFO and what the parser
                holds (at most a header, four samples and four bytes). The core side
                ends the report that each line was in (header, held or accepted) and
                counts it as truncated, unless it has already read the report's
                ``tlast``. An accepted report whose ``tlast`` it has read is complete,
                and such a held report is kept and judged when the next round opens.
                Samples of a report ended by the reset that the arbiter has not taken
                are discarded, so the banks keep a prefix of its samples. A symbol that
                was marked taken stays taken, so a resent copy is a duplicate. Bytes
                waiting in the stream FIFOs are discarded. Samples already accumulated
                stay. After the release, each line starts with a header byte.
   rst_core_n   All core state is reset: registers, counters, round state. Both halves
                become released and collection becomes idle. The probe table keeps its
                contents. The register port stops taking transfers within three edges
                of ``clk_axi``, and each stream port within four edges of ``clk_dsp``,
                after ``rst_core_n`` is asserted. Neither takes any more until the init
                sweep has ended. The sweep writes zero to all 512 words of every bank,
                in 512 core cycles (1024 at LANES = 4) after the reset is released. A
                register access that the core had not answered when the reset was
                asserted is answered with SLVERR and zero data, and so is an access
                that the register port takes after the assertion. Bytes waiting in the
                stream FIFOs are discarded, and a line whose sender was inside a report
                drops its bytes up to and including the next ``tlast`` without counting
                the report. A byte taken after the assertion belongs to a report that
                is dropped in this way.
   rst_axi_n    The AXI4-Lite protocol logic is reset and all its valid and ready
                outputs are low. A register access already passed to the core completes
                there, and its response is discarded. After the release, every ready
                stays low until no access is in flight. Accumulation goes on.
   ===========  ==========================================================================

The register access handshake between the two sides is cleared only when
both ``rst_axi_n`` and ``rst_core_n`` are asserted together, so a reset of
one side alone never creates or repeats an access.

3 Report streams
================

3.1 Transfer
------------

Each line is an AXI4-Stream slave with one byte per transfer. A byte is
taken on a rising ``clk_dsp`` edge with ``tvalid`` and ``tready`` both high.
A report is a sequence of bytes ending with ``tlast``. ``tready`` may be low
for any number of cycles, for example while a report waits for its round.

3.2 Report format
-----------------

A report begins with a header of five bytes, listed in Table 3. Bits are
numbered from 0 (least significant) within each byte.

.. table:: Table 3. Report header

   ======  ======  =============  ====================================================
   Byte    Bits    Field          Meaning
   ======  ======  =============  ====================================================
   0       2:0     line           line that sent the report, must equal the port number
   0       7:3                    ignored
   1       7:0     symbol[7:0]    sync-symbol index, modulo 512
   2       0       symbol[8]
   2       3:1     decimation     log2 of the tone spacing of the samples (0 to 7)
   2       7:4     scale          left shift to the common scale (0 to 15)
   3       3:0     width          mantissa width m in bits
   3       7:4     tone[3:0]      first tone of the report
   4       7:0     tone[11:4]
   ======  ======  =============  ====================================================

A width field below 2 is read as 2, and one above 12 is read as 12.

The samples follow the header as one bit stream, least significant bit
first, starting at bit 0 of byte 5. Each sample holds 2m bits: the real
mantissa in the first m bits and the imaginary mantissa in the next m,
each in two's complement. Sample k (from 0) belongs to tone
``tone + k * 2**decimation``. Bits after the last whole sample before
``tlast`` are ignored. A report that ends with its header has no samples. A
report whose ``tlast`` comes before its fifth byte is counted as truncated
on its port and is not judged.

Each mantissa x is rebuilt as the 12-bit value ``x * 2**scale``, saturated
to the range -2048 to 2047.

3.3 Tone window
---------------

A report uses the window that the WINDOW register holds in the cycle in
which its header is accepted: a first tone F and a spacing of 2^S tones.
Samples that a held report unpacks ahead are tested only once it is
accepted. Software changes WINDOW only while no round is open, so that
every report of a round uses the same window. A sample of tone t is kept if t >= F, t - F is a
multiple of 2^S and (t - F) / 2^S < 32. The tone index i = (t - F) / 2^S
then selects the accumulator word. Samples outside the window are
discarded. Tones are computed without wrap, so t can exceed 4095.

4 Rounds
========

4.1 Normal operation
--------------------

A round r (0 to 31) covers the 16 sync symbols 16r to 16r+15 and uses half
h = r mod 2 of every bank. Software starts collection while it is idle by
writing r to ROUND_START. This loads the symbol count with 16r and opens
round r as soon as half h is released. Every cycle with ``probe_strobe``
high advances the symbol count by one, modulo 512, whether collection is
active or idle. A core reset sets the count to 0.

Each line keeps two bits for each symbol of the open round: taken and
complete. Both are cleared when a round opens.

A report is judged when its header has been received, in the order of
Table 4. The first rule that applies gives the outcome.

.. table:: Table 4. Judging a report header

   ====  =====================================================  ==============================
   Rule  Condition                                              Outcome
   ====  =====================================================  ==============================
   1     line field differs from the port number                dropped, counted as wrong line
   2     collection idle, or no round open yet                  held
   3     symbol in the next round (round of the open one + 1)   held
   4     symbol in the open round, round still taking headers,  accepted, symbol marked taken
         symbol not taken by this line
   5     symbol in the open round, taking headers, taken        dropped, counted as duplicate
   6     any other symbol                                       dropped, counted as late
   ====  =====================================================  ==============================

A held report stops the parser of its line after its header and at most
m + 4 further bytes (its first four samples and four bytes), fewer while
samples of the line's previous report wait for the arbiter, until the next
round opens. The port goes on taking bytes of that line until its stream
FIFO is full. The held report is then judged again by Table 4, before
anything else can stop that round. A dropped report is discarded up to and
including its ``tlast``.

An accepted report adds every sample in the window to the half of its
round. The half is fixed when the header is accepted. When the report's
``tlast`` is received its symbol is marked complete.

4.2 Stopping, closing and opening
---------------------------------

The open round stops taking headers when either of these holds:

* every line enabled in LINES has all 16 symbols complete (with LINES = 0
  this holds at once);
* more than D strobes have been counted past the later of the round's last
  symbol and its opening, where D is the DEADLINE register. A strobe counts
  when it leaves the symbol count at an offset of 16 to 271 symbols after
  the round's first symbol, modulo 512.

Reports already accepted go on to their ``tlast``. TIMEOUT core cycles after
the round stopped taking headers, every report of the round that has not
reached its ``tlast`` is cut: its remaining samples are discarded, its
bytes are dropped up to its ``tlast``, it is counted as truncated and its
symbol is not marked complete. The cycles counted since the stop are
compared with TIMEOUT as it stands, so a write to TIMEOUT after the stop
takes effect at once.

The next round r+1 opens as soon as all of these hold: round r has stopped
taking headers, no sample of round r is left before the accumulate
pipeline, collection has not been stopped, and half (r+1) mod 2 is
released. Opening clears the taken and complete bits and judges the held
reports.

Half h of round r closes once no sample of round r is left anywhere in the
block. Its status then gives the round number, the closed flag and the
number of missing reports: pairs of an enabled line and a symbol of the
round that are not complete. ``irq_round_done`` is high while any half is
closed. Software reads and clears the closed half and then releases it
through RELEASE. A half can be in one of three states:

.. table:: Table 5. Half states

   ==========  ===============================  ====================================
   State       Entered                          Left
   ==========  ===============================  ====================================
   released    reset, RELEASE write             a round opens in it
   in use      a round opens in it              the round closes
   closed      the round closes                 RELEASE write
   ==========  ===============================  ====================================

A write to STOP makes collection idle once the open round has stopped
taking headers, and no further round opens. When no round has opened since
ROUND_START, collection becomes idle at once and the waiting round never
opens. A round opened by a later ROUND_START waits, like any other, until
the stopped round has no report open and no sample left before the
accumulate pipeline. A write to ROUND_START while collection is not idle
is answered with SLVERR and has no effect.

4.3 Accumulation
----------------

For every kept sample of victim line v, tone index i, symbol s and half h,
each disturber d updates word (h, v, i) of bank d:

* the probe code c is bits [2(d mod 4)+1 : 2(d mod 4)] of probe byte
  (s, d div 4);
* the sample is added when bit 0 of c is 0 and subtracted when it is 1;
* the real and imaginary parts are updated separately, each saturated to
  the 16-bit range -32768 to 32767.

Codes 10 and 11 act as 00 and 01. The second revision changes code 10
(section 7). Each sample updates all eight banks in one core cycle. At most one sample is taken from the lines in each core
cycle, so the sustained rate is eight pair updates a cycle between register
accesses.

5 Registers
===========

5.1 Access
----------

Addresses are byte addresses and every register is 32 bits wide. Address
bits [1:0] are ignored. The port
takes one access at a time. When a write and a read are both waiting, the
write is taken first. Each access uses exactly one cycle of the merge
arbiter, in which no sample is taken, and the responses return in the order
of the accesses. Responses are given in Table 6.

.. table:: Table 6. Responses

   ============  =====  ======================================================
   Response      Code   Given for
   ============  =====  ======================================================
   OKAY          00     every other access
   SLVERR        10     a bank access to a half that is not closed, ROUND_START
                        while not idle, an access cut by a core reset
   DECERR        11     an address in no region of Table 7
   ============  =====  ======================================================

Read data is zero with SLVERR and DECERR. Reads of write-only registers
and of reserved bits return zero. Writes to read-only registers are
ignored.

5.2 Map
-------

.. table:: Table 7. Register map

   ==============  ===========  ====  =====================================================
   Address         Name         Type  Contents
   ==============  ===========  ====  =====================================================
   0x0000          ID           RO    0x45464301
   0x0004          LINES        RW    [7:0] lines that the round waits for, reset 0xFF
   0x0008          ROUND_START  WO    [4:0] first round of collection
   0x000C          STOP         WO    any write stops collection after the open round
   0x0010          DEADLINE     RW    [7:0] D in strobes, reset 8
   0x0014          TIMEOUT      RW    [15:0] core cycles, reset 4096
   0x0018          WINDOW       RW    [11:0] first tone F, [18:16] spacing S, reset 0
   0x001C          STATUS       RO    see Table 8
   0x0020          HALF0        RO    see Table 9
   0x0024          HALF1        RO    see Table 9
   0x0028          RELEASE      WO    bit h set releases half h if it is closed
   0x0030          PERF_CYCLES  RO    cycles in the last measurement window
   0x0034          PERF_GRANTS  RO    samples taken in that window
   0x0038          PERF_SLOTS   RO    register access cycles in that window
   0x003C          PERF_GAP     RO    cycles without a sample at the last round change
   0x0100-0x017C   COUNT        RW    drop counters, see 5.3
   0x1000-0x1FFC   PROBE        RW    probe byte k = {symbol, group} at 0x1000 + 4k, bits [7:0]
   0x4000-0x7FFC   BANK         RW    word {d, h, v, i} at 0x4000 + 4 * (d * 512 + h * 256 + v * 32 + i)
   0x8000-0xBFFC   BANK_RC      RW    the same words, read and clear
   ==============  ===========  ====  =====================================================

A bank word holds the real part in bits [15:0] and the imaginary part in
bits [31:16], in two's complement. A read of BANK returns the word. A
write to BANK or BANK_RC sets the word to zero, whatever the data. A read
of BANK_RC returns the word and sets it to zero. A bank access is taken
only when its half is closed (Table 6).

.. table:: Table 8. STATUS

   ======  ===============================================================
   Bits    Meaning
   ======  ===============================================================
   4:0     open round (the last one opened)
   8       collection active (ROUND_START taken, STOP not yet in effect)
   9       a round is open and taking headers
   10      init sweep in progress
   24:16   symbol count
   ======  ===============================================================

.. table:: Table 9. HALF0 and HALF1

   ======  ===============================================================
   Bits    Meaning
   ======  ===============================================================
   4:0     round that last used the half
   8       closed
   9       released
   23:16   missing reports of that round, 0 to 128, valid while closed
   ======  ===============================================================

5.3 Drop counters
-----------------

Counter (n, c) is at 0x0100 + 4 * (4n + c), for line n and reason c: 0 late,
1 duplicate, 2 wrong line, 3 truncated. Each is 16 bits and stops at
0xFFFF. A read leaves it unchanged and any write sets it to zero. A report that is counted in the same
cycle as the write is kept, so the counter then reads 1. Every report is
counted at most once.

5.4 Measurement
---------------

PERF_CYCLES, PERF_GRANTS and PERF_SLOTS describe the window of the last
round that has closed, from its first sample taken until the first enabled
line has all 16 symbols complete. The sustained rate is
``1000 * 8 * PERF_GRANTS / (PERF_CYCLES - PERF_SLOTS)`` pair updates per
thousand cycles. When no enabled line completes, the window ends when the
round has no report left open. The registers read 0 until the first
measurement and keep their values through a round that takes no sample.
PERF_GAP is the number of cycles without a sample between the last sample
of a round and the first of the next. It is updated only when the next
round opened before the half of the first closed.

6 Requests that meet
====================

The outcome where two requests meet on one address or resource is listed
in Table 10.

.. table:: Table 10. Outcomes

   =====================================  ============================================================
   Requests                               Outcome
   =====================================  ============================================================
   BANK_RC read and a sample, one word    Cannot meet: samples use the half in use and bank accesses a
                                          closed half. The access to a half not closed gets SLVERR.
   Probe write and a sample               Samples taken before the write's arbiter cycle use the old
                                          byte, later ones the new. The order between a write and a
                                          report arriving at the same time is free.
   Two register accesses, one word        Done in the order taken, the second sees the first.
   Counter write and a drop of that line  The drop is counted after the clear (reads 1).
   Write and read waiting together        The write is taken first.
   RELEASE and a waiting round            The round opens at the earliest one core cycle later.
   Reset during a transfer                Table 2.
   Two samples to one word in a row       The second adds to the sum of the first.
   =====================================  ============================================================

7 Second revision
=================

7.1 Probe codes
---------------

The second revision differs from the base revision only in probe code 10,
which becomes a zero element. The firmware sends it while a line joins.
Everything else in this document applies to both revisions, and the ID
register reads the same in both. The codes are listed in Table 11.

.. table:: Table 11. Probe codes in the second revision

   ====  ===========================================================
   Code  Effect on word (h, v, i) of bank d
   ====  ===========================================================
   00    the sample is added
   01    the sample is subtracted
   10    the word is left unchanged
   11    the sample is subtracted (reserved, as in the base revision)
   ====  ===========================================================

A zero element concerns only its own disturber. The same sample updates
the other seven banks by their own codes.

7.2 Bank contents
-----------------

A BANK or BANK_RC read returns the word built by section 4.3 from the
samples whose code for that disturber is not 10, in the order they were
taken. The word is saturated after each of those samples, and a zero
element neither saturates it nor releases it from a limit. A word that gets
only zero elements in a round keeps the value it had when the round opened.

7.3 Samples after a zero element
--------------------------------

Samples to one word can be taken in consecutive core cycles, and a zero
element between them changes nothing that the later ones add to. Table 12
gives sequences to word w of bank d, one core cycle apart, from a cleared
word. A, B and C are samples with code 00 for d, Z is a sample with code
10 for d, and a dash is a cycle without a sample to w (an empty cycle, a
register access or a sample to another word). The sums stay within the
16-bit range.

.. table:: Table 12. Samples after a zero element

   ========  ==============================  ============
   Distance  Sequence to w                   Word after B
   ========  ==============================  ============
   1         A, Z, B                         A + B
   2         A, Z, -, B                      A + B
   2         A, Z, C, B                      A + C + B
   3         A, Z, -, -, B                   A + B
   4         A, Z, -, -, -, B                A + B
   1 and 2   A, Z, Z, B                      A + B
   ========  ==============================  ============

The distance is the number of core cycles from Z to B. At every distance
the word is the one that the same sequence gives without Z.

7.4 Counters
------------

A sample with zero elements counts as one sample taken. PERF_GRANTS counts
it, and the rate of section 5.4 counts its eight pair updates, the
unchanged words included. PERF_CYCLES, PERF_SLOTS and PERF_GAP do not
depend on the codes. The drop counters and the missing reports of HALF0
and HALF1 count reports, so zero elements do not change them. A probe
write that turns a code into 10 or back takes effect as in Table 10.
