// =============================================================================
// efc_regs.sv : register file, drop counters and register slot
// =============================================================================

module efc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        core_ready,
  input  logic        sweep_busy,
  input  logic        scan_en,

  // Request crossing
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_toggle,
  output logic [1:0]  resp_code,
  output logic [31:0] resp_rdata,

  // Arbiter slot
  output logic        reg_req,
  input  logic        reg_grant,
  output logic [2:0]  reg_op,
  output logic [2:0]  reg_bank,
  output logic [8:0]  reg_word,
  output logic [9:0]  reg_probe,
  output logic [7:0]  reg_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_data,

  // Configuration and commands
  output logic [11:0] window_first,
  output logic [2:0]  window_step,
  output logic [7:0]  cfg_lines,
  output logic [7:0]  cfg_deadline,
  output logic [15:0] cfg_timeout,
  output logic        cmd_start,
  output logic [4:0]  cmd_round,
  output logic        cmd_stop,
  output logic [1:0]  cmd_release,

  // Round control
  input  logic [7:0]  ev_late,
  input  logic [7:0]  ev_dup,
  input  logic [7:0]  ev_wrong,
  input  logic [7:0]  ev_trunc,
  input  logic [4:0]  st_round,
  input  logic        st_active,
  input  logic        st_taking,
  input  logic [8:0]  st_symbol,
  input  logic [63:0] half_status,
  input  logic [1:0]  half_closed,
  input  logic [31:0] perf_cycles,
  input  logic [31:0] perf_grants,
  input  logic [31:0] perf_slots,
  input  logic [31:0] perf_gap
);

  import efc_pkg::*;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE    = 32'h4546_4301;

  // Control register index, address bits 5:2
  localparam logic [3:0]  REG_ID          = 4'd0;
  localparam logic [3:0]  REG_LINES       = 4'd1;
  localparam logic [3:0]  REG_ROUND_START = 4'd2;
  localparam logic [3:0]  REG_STOP        = 4'd3;
  localparam logic [3:0]  REG_DEADLINE    = 4'd4;
  localparam logic [3:0]  REG_TIMEOUT     = 4'd5;
  localparam logic [3:0]  REG_WINDOW      = 4'd6;
  localparam logic [3:0]  REG_STATUS      = 4'd7;
  localparam logic [3:0]  REG_HALF0       = 4'd8;
  localparam logic [3:0]  REG_HALF1       = 4'd9;
  localparam logic [3:0]  REG_RELEASE     = 4'd10;
  localparam logic [3:0]  REG_UNUSED      = 4'd11;
  localparam logic [3:0]  REG_PERF_CYCLES = 4'd12;
  localparam logic [3:0]  REG_PERF_GRANTS = 4'd13;
  localparam logic [3:0]  REG_PERF_SLOTS  = 4'd14;
  localparam logic [3:0]  REG_PERF_GAP    = 4'd15;

  localparam logic [1:0]  STATE_IDLE    = 2'd0;
  localparam logic [1:0]  STATE_REQUEST = 2'd1;
  localparam logic [1:0]  STATE_WAIT    = 2'd2;

  // ===========================================================================
  // Handshake reset
  // ===========================================================================

  // The synchronizer has no reset of its own, so that the core side keeps
  // seeing the true state of the register port while it is itself in reset.
  logic axi_up;
  logic link_rst_n;

  efc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_axi_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_axi_n),
    .q     (axi_up)
  );

  assign link_rst_n = rst_n | axi_up;

  // ===========================================================================
  // Address decode
  // ===========================================================================

  logic [3:0] reg_index;
  logic [4:0] count_index;
  logic       in_control;
  logic       in_count;
  logic       in_probe;
  logic       in_bank;
  logic [2:0] decode_op;
  logic [1:0] decode_code;

  assign reg_index   = req_addr[5:2];
  assign count_index = req_addr[6:2];
  assign in_control  = (req_addr[15:6] == '0) & (reg_index != REG_UNUSED);
  assign in_count    = req_addr[15:7] == 9'd2;
  assign in_probe    = req_addr[15:12] == 4'd1;
  assign in_bank     = (req_addr[15:14] == 2'b01) | (req_addr[15:14] == 2'b10);

  // Bank accesses to a half that is not closed keep their slot but touch
  // no RAM
  always_comb begin
    decode_op   = OP_NONE;
    decode_code = RESP_OKAY;
    if (in_probe) begin
      decode_op = req_write ? OP_PROBE_WRITE : OP_PROBE_READ;
    end else if (in_bank) begin
      if (~half_closed[req_addr[10]]) begin
        decode_code = RESP_SLVERR;
      end else if (req_write) begin
        decode_op = OP_BANK_CLEAR;
      end else if (req_addr[15]) begin
        decode_op = OP_BANK_READ_CLEAR;
      end else begin
        decode_op = OP_BANK_READ;
      end
    end else if (~in_control & ~in_count) begin
      decode_code = RESP_DECERR;
    end
  end

  assign reg_bank  = req_addr[13:11];
  assign reg_word  = req_addr[10:2];
  assign reg_probe = req_addr[11:2];
  assign reg_wdata = req_wdata[7:0];

  // ===========================================================================
  // Access sequence
  // ===========================================================================

  logic       req_seen;
  logic       pending;
  logic       refuse;
  logic       granted;
  logic       answer;
  logic [1:0] state;
  logic [1:0] code;
  logic       control_write;
  logic       start_refused;
  logic       core_open;
  logic       reply_first;
  logic       reply_second;
  logic       replying;

  assign pending       = req_seen ^ resp_toggle;
  assign refuse        = pending & ~core_open;
  assign replying      = reply_first | reply_second;
  assign granted       = (state == STATE_REQUEST) & reg_grant;
  assign answer        = (state == STATE_WAIT) & resp_valid;
  assign control_write = granted & req_write & in_control;
  assign start_refused = control_write & (reg_index == REG_ROUND_START) & st_active;
  assign reg_req       = state == STATE_REQUEST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= STATE_IDLE;
      reg_op <= OP_NONE;
      code   <= RESP_OKAY;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pending & core_ready & core_open & ~replying) begin
            state  <= STATE_REQUEST;
            reg_op <= decode_op;
            code   <= decode_code;
          end
        end
        STATE_REQUEST: begin
          if (reg_grant) begin
            state <= STATE_WAIT;
          end
          if (start_refused) begin
            code <= RESP_SLVERR;
          end
        end
        default: begin
          if (resp_valid) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Commands
  // ===========================================================================

  assign cmd_start   = control_write & (reg_index == REG_ROUND_START) & ~st_active;
  assign cmd_round   = req_wdata[4:0];
  assign cmd_stop    = control_write & (reg_index == REG_STOP);
  assign cmd_release = {2{control_write & (reg_index == REG_RELEASE)}} & req_wdata[1:0];

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  // These stay on the free clock. Their reset values are not zero, and a
  // two-state simulator resets a flop behind a closed gate only on an edge
  // of rst_n.
  logic write_lines;
  logic write_deadline;
  logic write_timeout;
  logic write_window;

  assign write_lines    = control_write & (reg_index == REG_LINES);
  assign write_deadline = control_write & (reg_index == REG_DEADLINE);
  assign write_timeout  = control_write & (reg_index == REG_TIMEOUT);
  assign write_window   = control_write & (reg_index == REG_WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lines    <= 8'hFF;
      cfg_deadline <= 8'd8;
      cfg_timeout  <= 16'd4096;
      window_first <= '0;
      window_step  <= '0;
    end else begin
      if (write_lines) begin
        cfg_lines <= req_wdata[7:0];
      end
      if (write_deadline) begin
        cfg_deadline <= req_wdata[7:0];
      end
      if (write_timeout) begin
        cfg_timeout <= req_wdata[15:0];
      end
      if (write_window) begin
        window_first <= req_wdata[11:0];
        window_step  <= req_wdata[18:16];
      end
    end
  end

  // ===========================================================================
  // Drop counters
  // ===========================================================================

  // Counter 4n + c counts reason c of line n: late, duplicate, wrong line,
  // truncated. Each counter has its own clock gate, opened by a write or by
  // an event below the limit.
  logic [31:0]  count_event;
  logic [511:0] count_value;

  for (genvar n = 0; n < 8; n++) begin : g_event
    assign count_event[4*n]   = ev_late[n];
    assign count_event[4*n+1] = ev_dup[n];
    assign count_event[4*n+2] = ev_wrong[n];
    assign count_event[4*n+3] = ev_trunc[n];
  end

  for (genvar i = 0; i < 32; i++) begin : g_count
    logic [15:0] value;
    logic        clear;
    logic        count_clk;

    assign clear = granted & req_write & in_count & (count_index == 5'(i));

    efc_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear | (count_event[i] & ~(&value))),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    // An event in the cycle of the clear is kept
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {15'd0, count_event[i]};
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count_value[16*i +: 16] = value;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] control_rdata;
  logic [31:0] read_data;

  always_comb begin
    case (reg_index)
      REG_ID:          control_rdata = ID_VALUE;
      REG_LINES:       control_rdata = {24'd0, cfg_lines};
      REG_DEADLINE:    control_rdata = {24'd0, cfg_deadline};
      REG_TIMEOUT:     control_rdata = {16'd0, cfg_timeout};
      REG_WINDOW:      control_rdata = {13'd0, window_step, 4'd0, window_first};
      REG_STATUS:      control_rdata = {7'd0, st_symbol, 5'd0, sweep_busy, st_taking, st_active, 3'd0, st_round};
      REG_HALF0:       control_rdata = half_status[31:0];
      REG_HALF1:       control_rdata = half_status[63:32];
      REG_PERF_CYCLES: control_rdata = perf_cycles;
      REG_PERF_GRANTS: control_rdata = perf_grants;
      REG_PERF_SLOTS:  control_rdata = perf_slots;
      REG_PERF_GAP:    control_rdata = perf_gap;
      default:         control_rdata = '0;
    endcase
  end

  assign read_data = in_count ? {16'd0, count_value[16*count_index +: 16]} : control_rdata;

  // ===========================================================================
  // Response
  // ===========================================================================

  // The handshake flops take only registers of their own reset domain, so
  // that a core reset alone acts on them at an edge. A reply waits two edges
  // in the reply registers, and core_open, sampled on the edge after the
  // reply was taken, decides between it and SLVERR. A reply taken while the
  // core reset fell is therefore always refused, and its data never crosses.
  logic [1:0]  reply_code;
  logic [31:0] reply_data;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_open    <= 1'b0;
      reply_first  <= 1'b0;
      reply_second <= 1'b0;
      reply_code   <= RESP_OKAY;
      reply_data   <= '0;
    end else begin
      core_open    <= core_ready;
      reply_first  <= answer;
      reply_second <= reply_first;

      if (answer) begin
        reply_code <= code;
      end

      if (answer & (code != RESP_OKAY)) begin
        reply_data <= '0;
      end else if (answer & (reg_op != OP_NONE)) begin
        reply_data <= resp_data;
      end else if (granted) begin
        reply_data <= read_data;
      end
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_seen    <= 1'b0;
      resp_toggle <= 1'b0;
      resp_code   <= RESP_OKAY;
      resp_rdata  <= '0;
    end else begin
      req_seen <= req_toggle;

      if (refuse) begin
        resp_toggle <= ~resp_toggle;
        resp_code   <= RESP_SLVERR;
        resp_rdata  <= '0;
      end else if (pending & reply_second) begin
        resp_toggle <= ~resp_toggle;
        resp_code   <= reply_code;
        resp_rdata  <= reply_data;
      end
    end
  end

endmodule
