.. ===========================================================================
.. units.rst : unit boundaries and handshakes inside gianyar_efc
.. ===========================================================================

====================================
Gianyar-EFC unit interfaces
====================================

This document fixes the signals between the units of ``gianyar_efc``. The
behaviour seen at the ports is defined in the interface specification. All
signals below are active high unless named ``_n``. Per-line vectors are
flattened with line n in bits [W*n+W-1 : W*n].

1 Common wrappers
=================

The wrappers are listed in Table 1.

.. table:: Table 1. Wrappers

   ================  =========================================================  =====================================
   Module            Ports                                                      Function
   ================  =========================================================  =====================================
   efc_reset_sync    clk, rst_n_in, scan_mode, rst_n_out                        asynchronous assertion, two-flop release,
                                                                                rst_n_out forced high when scan_mode = 1
   efc_sync          #(WIDTH, RESET_VALUE) clk, rst_n, d[WIDTH], q[WIDTH]       two-stage synchronizer, flops reset to
                                                                                RESET_VALUE
   efc_clock_gate    clk, enable, scan_en, gclk                                 sky130_fd_sc_hd__sdlclkp_1 (GATE = enable,
                                                                                SCE = scan_en)
   efc_bank          clk, w_en, w_addr[9], w_data[32], r_en, r_addr[9],         sky130_sram_2kbyte_1rw1r_32x512_8,
                     r_data[32]                                                 port 0 writes, port 1 reads
   efc_probe_ram     clk, en0, we0, addr0[10], wdata0[8], rdata0[8], en1,       sky130_sram_1kbyte_1rw1r_8x1024_8
                     addr1[10], rdata1[8]
   ================  =========================================================  =====================================

The SRAM read data is valid after the falling edge of the cycle in which
the address was latched, and is registered by the user at the next rising
edge. A write latched at edge t is seen by a read latched at t+1 or later.

2 Top-level reset signals
=========================

``gianyar_efc`` makes, with one ``efc_reset_sync`` each, ``rst_core_sync_n``,
``rst_axi_sync_n`` and ``rst_dsp_sync_n``. ``core_ready`` is a clk_core flop
that is low in reset and during the init sweep (``~sweep_busy``).

3 Stream FIFO (efc_stream_fifo, one per line)
=============================================

.. table:: Table 2. efc_stream_fifo ports

   =============  ====  ======  =========================================================
   Port           Dir   Clock   Function
   =============  ====  ======  =========================================================
   clk_dsp        in
   rst_dsp_n      in            synchronized DSP reset
   s_tdata[8]     in    dsp     stream byte
   s_tvalid       in    dsp
   s_tlast        in    dsp
   s_tready       out   dsp     registered
   clk_core       in
   rst_core_n     in            synchronized core reset
   core_ready     in    core    core out of reset and init sweep done
   rd_data[8]     out   core    head byte
   rd_last        out   core    head byte is the report's last
   rd_valid       out   core    a byte is available
   rd_pop         in    core    take the head byte
   dsp_down       out   core    DSP side in reset, seen through a synchronizer
   =============  ====  ======  =========================================================

Depth 16, entries of 9 bits (byte and last) in flip-flops written on
clk_dsp, Gray-coded pointers through two-stage synchronizers. Neither
pointer is cleared by a reset of one side: the pointers, their
synchronizers and the storage are reset only when both ``rst_dsp_n`` and
``rst_core_n`` are asserted (each side uses its own reset AND the other
side's reset state seen through its synchronizer). A reset of one side
empties the FIFO by moving the read pointer to the write pointer on core
edges, while ``dsp_down`` is high or ``core_ready`` is low. A byte taken
from the port waits one edge in a hold register before it is stored, so
the pointer and the storage take no port input, and the space check counts
the held byte. ``s_tready`` is a flop on clk_dsp, low while the DSP side is
in reset or while ``core_ready`` seen through the synchronizer is low. A DSP-side flag,
cleared only by ``rst_dsp_n``, is set by a transfer without ``tlast`` and
cleared by one with ``tlast``. When the DSP side resumes after the core was
not ready, with the flag set, bytes are taken and discarded up to and
including the next ``tlast``.

4 Parser (efc_parser, one per line, parameter LINE)
===================================================

.. table:: Table 3. efc_parser ports

   ================  ====  ============================================================
   Port              Dir   Function
   ================  ====  ============================================================
   clk, rst_n        in    clk_core, synchronized core reset
   rd_data[8]        in    from the FIFO
   rd_last           in
   rd_valid          in
   rd_pop            out
   dsp_down          in    end the report in progress, count it as truncated
   window_first[12]  in    WINDOW register
   window_step[3]    in
   hdr_valid         out   header received, waiting for a verdict (held while it waits)
   hdr_line[3]       out   line field
   hdr_symbol[9]     out   symbol field
   vrd_valid         in    one-cycle verdict for the waiting header
   vrd_code[2]       in    0 accept, 1 late, 2 duplicate, 3 wrong line
   vrd_half          in    half for an accepted report
   cut               in    one-cycle pulse: end the accepted report (timeout)
   busy              out   an accepted report has not ended, or accepted samples wait
   done              out   one-cycle pulse: an accepted report reached tlast
   trunc             out   one-cycle pulse: a report is counted as truncated
   smp_valid         out   an accepted sample is offered to the arbiter
   smp_grant         in    the arbiter takes it this cycle
   smp_tone[5]       out   tone index i
   smp_symbol[9]     out
   smp_half          out
   smp_re[12]        out
   smp_im[12]        out
   ================  ====  ============================================================

The parser reads the five header bytes, raises ``hdr_valid`` and keeps
unpacking samples into a small buffer (at least two samples) while it
waits. Buffered samples are offered only after an accept verdict. A drop
verdict discards the buffer and the bytes up to ``tlast``. ``done`` and
``trunc`` are never both raised for one report. A report whose ``tlast``
comes within its header raises ``trunc`` and no ``hdr_valid``. ``cut`` and
``dsp_down`` discard buffered samples of the report.

5 Round control (efc_round_ctrl)
================================

.. table:: Table 4. efc_round_ctrl ports

   =================  ====  ==========================================================
   Port               Dir   Function
   =================  ====  ==========================================================
   clk, rst_n         in
   probe_strobe       in    registered at the port first
   hdr_valid[8]       in    from the parsers
   hdr_line[24]       in
   hdr_symbol[72]     in
   vrd_valid[8]       out
   vrd_code[16]       out
   vrd_half           out   half of the open round
   cut[8]             out
   busy[8]            in
   done[8]            in
   trunc[8]           in
   grant_sample       in    the arbiter register holds a new sample this cycle
   grant_half         in    its half
   grant_slot         in    the arbiter register holds a register access this cycle
   sweep_busy         in
   cfg_lines[8]       in    LINES
   cfg_deadline[8]    in    DEADLINE
   cfg_timeout[16]    in    TIMEOUT
   cmd_start          in    one-cycle ROUND_START write, taken only while idle
   cmd_round[5]       in
   cmd_stop           in    one-cycle STOP write
   cmd_release[2]     in    one-cycle RELEASE write
   ev_late[8]         out   one-cycle count events, per line
   ev_dup[8]          out
   ev_wrong[8]        out
   ev_trunc[8]        out
   st_round[5]        out   STATUS fields
   st_active          out
   st_taking          out
   st_symbol[9]       out
   half_status[64]    out   HALF0 in [31:0], HALF1 in [63:32], as read
   half_closed[2]     out
   perf_cycles[32]    out
   perf_grants[32]    out
   perf_slots[32]     out
   perf_gap[32]       out
   irq                out   registered, drives irq_round_done
   =================  ====  ==========================================================

The verdict for a waiting header is given in a later cycle. Held headers get
no verdict until the next round opens. Round control tracks the samples in
the accumulate pipeline with its own five-stage record of ``grant_sample``
and ``grant_half``.

6 Merge arbiter and accumulate datapath
=======================================

``efc_arbiter`` takes at most one sample a cycle from the parsers,
round-robin, and gives a waiting register access the next cycle. After the
core reset it first issues the 512 sweep writes (``sweep_busy`` high).

.. table:: Table 5. Register access slot

   =================  ====  ==========================================================
   Signal             Dir   Function (arbiter side)
   =================  ====  ==========================================================
   reg_req            in    level, held until reg_grant
   reg_grant          out   one-cycle: the access is in the arbiter register
   reg_op[3]          in    1 bank read, 2 bank clear, 3 bank read and clear,
                            4 probe read, 5 probe write, 0 none (the slot is used
                            but nothing is accessed)
   reg_bank[3]        in    d
   reg_word[9]        in    {h, v, i}
   reg_probe[10]      in    probe byte index
   reg_wdata[8]       in    probe byte
   resp_valid         out   one-cycle: read data of the granted access (all ops)
   resp_data[32]      out
   =================  ====  ==========================================================

``resp_valid`` follows ``reg_grant`` by a fixed number of cycles for every
op, including op 0 and writes (data zero then).

In the second revision the lanes and lane controls gain the ports listed in
Table 6, which carry bit 1 of each probe code and the zero-element flag.
The top level wires bit 1 of every code from the probe table to the lane
controls. The base revision has none of them.

.. table:: Table 6. Lane ports of the second revision

   ==============  ===============  ====  ================================================
   Unit            Signal           Dir   Function
   ==============  ===============  ====  ================================================
   efc_lane_ctrl   probe_high[2P]   in    bit 1 of the probe code of each lane, per phase
   efc_lane_ctrl   lane_high[2]     out   bit 1 of the code of each of its two lanes
   efc_lane_ctrl   lane_zero[2]     in    zero-element flag of each of its two lanes
   efc_lane        probe_high       in    bit 1 of the lane's code, registered at E2
   efc_lane        zero_element     out   the op is a sample and the registered code is 10
   ==============  ===============  ====  ================================================

7 Register file and AXI4-Lite slave
===================================

``efc_axil_slave`` (clk_axi) and ``efc_regs`` (clk_core) exchange one access
at a time through toggles.

.. table:: Table 7. Register request crossing

   =================  =========  =================================================
   Signal             From       Function
   =================  =========  =================================================
   req_toggle         axi        changes once for each access passed to the core
   req_write          axi        held while the access is in flight
   req_addr[16]       axi
   req_wdata[32]      axi
   resp_toggle        core       changes once for each answered access
   resp_code[2]       core       held until the next response
   resp_rdata[32]     core
   core_ready         core       seen through efc_sync by the slave
   =================  =========  =================================================

The toggles and the request and response fields are reset only when both
resets are asserted. The slave's copy of ``resp_toggle`` and the core's copy
of ``req_toggle`` are likewise reset only then, and are clocked in either
side's reset. The slave takes the request fields on the edge that raises
its readys, while the master holds them, keeps them until the access is
answered, and changes ``req_toggle`` one edge after the handshake, only if
its side was out of reset on that edge. Its readys fall at once when ``rst_axi_n`` is
asserted. An access is in flight while ``req_toggle`` differs from the
slave's copy of ``resp_toggle``. While the core is not ready, ``efc_regs``
answers a waiting request at once with SLVERR and zero data.
