// =============================================================================
// efc_stream_fifo.sv : report byte FIFO from clk_dsp to clk_core
// =============================================================================

module efc_stream_fifo (
  input  logic       clk_dsp,
  input  logic       rst_dsp_n,
  input  logic [7:0] s_tdata,
  input  logic       s_tvalid,
  input  logic       s_tlast,
  output logic       s_tready,

  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       core_ready,
  output logic [7:0] rd_data,
  output logic       rd_last,
  output logic       rd_valid,
  input  logic       rd_pop,
  output logic       dsp_down
);

  localparam int DEPTH = 16;
  localparam int PTR   = 5;

  // Gray code
  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] to_binary(input logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ===========================================================================
  // Reset state of each side
  // ===========================================================================

  // Running flags
  logic dsp_running;
  logic core_running;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_running <= 1'b0;
    end else begin
      dsp_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // These synchronizers have no reset of their own, so that each side keeps
  // seeing the true state of the other while it is itself in reset.
  logic core_up_dsp;
  logic core_ready_dsp;
  logic dsp_up_core;

  efc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_core_state_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     ({core_running, core_ready}),
    .q     ({core_up_dsp, core_ready_dsp})
  );

  efc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_dsp_state_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (dsp_running),
    .q     (dsp_up_core)
  );

  assign dsp_down = ~dsp_up_core;

  // Pointers, their synchronizers and the storage clear only while both
  // sides are in reset
  logic both_down_dsp_n;
  logic both_down_core_n;

  assign both_down_dsp_n  = rst_dsp_n | core_up_dsp;
  assign both_down_core_n = rst_core_n | dsp_up_core;

  // ===========================================================================
  // Write side (clk_dsp)
  // ===========================================================================

  logic [PTR-1:0] write_bin;
  logic [PTR-1:0] write_gray;
  logic [PTR-1:0] read_gray_core;
  logic [PTR-1:0] read_gray_dsp;
  logic [8:0]     storage [DEPTH];
  logic           hold_valid;
  logic [8:0]     hold_byte;
  logic           ready;
  logic           in_report;
  logic           discard;

  efc_sync #(
    .WIDTH       (PTR),
    .RESET_VALUE ('0)
  ) u_read_sync (
    .clk   (clk_dsp),
    .rst_n (both_down_dsp_n),
    .d     (read_gray_core),
    .q     (read_gray_dsp)
  );

  // Transfer and registered ready. A byte waits one edge in the hold
  // register, so it counts against the space until it is stored.
  logic           transfer;
  logic           keep;
  logic [PTR-1:0] write_next;
  logic [PTR-1:0] used;
  logic [PTR:0]   committed;
  logic           space_next;
  logic           in_report_next;

  assign transfer   = s_tvalid & ready;
  assign keep       = transfer & ~discard;
  assign write_next = write_bin + PTR'(hold_valid);
  assign used       = write_bin - to_binary(read_gray_dsp);
  assign committed  = (PTR+1)'(used) + (PTR+1)'(hold_valid) + (PTR+1)'(keep);
  assign space_next = committed < (PTR+1)'(DEPTH);

  // Sender position within its report
  assign in_report_next = transfer ? ~s_tlast : in_report;

  // Hold register. A sender reset with rst_dsp_n drops s_tvalid between
  // edges, so only these flops see the port. The pointer and the storage
  // take them an edge later, and a byte is stored whole or not at all.
  always_ff @(posedge clk_dsp or negedge both_down_dsp_n) begin
    if (!both_down_dsp_n) begin
      hold_valid <= 1'b0;
      hold_byte  <= '0;
    end else begin
      hold_valid <= keep;
      hold_byte  <= {s_tlast, s_tdata};
    end
  end

  // Write pointer
  always_ff @(posedge clk_dsp or negedge both_down_dsp_n) begin
    if (!both_down_dsp_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Storage
  always_ff @(posedge clk_dsp or negedge both_down_dsp_n) begin
    if (!both_down_dsp_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (hold_valid) begin
      storage[write_bin[PTR-2:0]] <= hold_byte;
    end
  end

  // A report cut by a core reset is dropped through its tlast, because the
  // core restarts expecting a header. A DSP reset alone clears these flops
  // on an edge. The port's tready still falls with the reset, and a byte
  // taken on that edge is stored and flushed with the rest.
  always_ff @(posedge clk_dsp or negedge both_down_dsp_n) begin
    if (!both_down_dsp_n) begin
      ready     <= 1'b0;
      in_report <= 1'b0;
      discard   <= 1'b0;
    end else if (!rst_dsp_n) begin
      ready     <= 1'b0;
      in_report <= 1'b0;
      discard   <= 1'b0;
    end else begin
      ready     <= dsp_running & core_ready_dsp & space_next;
      in_report <= in_report_next;
      discard   <= in_report_next & (discard | ~core_ready_dsp);
    end
  end

  assign s_tready = ready & dsp_running;

  // ===========================================================================
  // Read side (clk_core)
  // ===========================================================================

  logic [PTR-1:0] write_gray_core;
  logic [PTR-1:0] read_bin;
  logic           core_open;
  logic           flush;
  logic           take;
  logic [8:0]     head;

  efc_sync #(
    .WIDTH       (PTR),
    .RESET_VALUE ('0)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (both_down_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Either side in reset empties the FIFO. The pointers see the core reset
  // through core_open, a register on their own clock. The parser's pop stops
  // with core_ready at once, so a core reset alone moves the Gray pointer by
  // at most one code at its next edge, and read_bin, which it may leave
  // mixed, is rebased from the write pointer before the core leaves reset.
  always_ff @(posedge clk_core or negedge both_down_core_n) begin
    if (!both_down_core_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_ready;
    end
  end

  assign flush = dsp_down | ~core_open;

  assign rd_valid = core_ready & ~flush & (read_gray_core != write_gray_core);
  assign take     = rd_pop & rd_valid;

  // Read pointer
  always_ff @(posedge clk_core or negedge both_down_core_n) begin
    if (!both_down_core_n) begin
      read_bin       <= '0;
      read_gray_core <= '0;
    end else if (flush) begin
      read_bin       <= to_binary(write_gray_core);
      read_gray_core <= write_gray_core;
    end else if (take) begin
      read_bin       <= read_bin + PTR'(1);
      read_gray_core <= to_gray(read_bin + PTR'(1));
    end
  end

  // Head byte
  assign head    = storage[read_bin[PTR-2:0]];
  assign rd_data = head[7:0];
  assign rd_last = head[8];

endmodule
