// =============================================================================
// efc_lane_tb.sv : unit testbench of one lane channel and its banks
// =============================================================================

`timescale 1ns/1ps

module efc_lane_tb;

  import efc_ref_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS  = 1.0;

  localparam int KIND_IDLE       = 0;
  localparam int KIND_SAMPLE     = 1;
  localparam int KIND_READ       = 2;
  localparam int KIND_CLEAR      = 3;
  localparam int KIND_READ_CLEAR = 4;
  localparam int KIND_SWEEP      = 5;
  localparam int KIND_SLOT       = 6;

  localparam bit [1:0] CODE_ADD  = 2'b00;
  localparam bit [1:0] CODE_SUB  = 2'b01;
  localparam bit [1:0] CODE_ZERO = 2'b10;
  localparam bit [1:0] CODE_RESERVED   = 2'b11;

  // ===========================================================================
  // Register A and the arbiter's read pipeline
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic [8:0]  op_address;
  logic [1:0]  op_use;
  logic [1:0]  op_write;
  logic        op_add;
  logic [11:0] op_re;
  logic [11:0] op_im;
  logic [1:0]  bank_read;
  logic        probe_read;
  logic [1:0]  probe_code [2];
  logic [1:0]  slot_read;
  logic [1:0]  l1_read;
  logic [1:0]  read_select;

  always @(posedge clk) begin
    l1_read     <= slot_read;
    read_select <= l1_read;
  end

  // ===========================================================================
  // Probe table port
  // ===========================================================================

  // Codes are latched at E1 like the bank reads and valid after the falling
  // edge. Outside that window the output is random.
  logic       probe_latched;
  logic [1:0] code_latched [2];
  logic [1:0] code_out     [2];

  always @(posedge clk) begin
    probe_latched   = probe_read;
    code_latched[0] = probe_code[0];
    code_latched[1] = probe_code[1];
    #(DRIVE_NS);
    code_out[0] = 2'($urandom);
    code_out[1] = 2'($urandom);
  end

  always @(negedge clk)
    if (probe_latched) begin
      code_out[0] = code_latched[0];
      code_out[1] = code_latched[1];
    end

  // ===========================================================================
  // Channel under test
  // ===========================================================================

  logic [63:0] bank_rdata;
  logic [1:0]  probe_sub;
  logic [1:0]  lane_enable;
  logic [63:0] lane_rdata;
  logic [1:0]  lane_sub;
  logic [7:0]  lane_select;
  logic        lane_add;
  logic [1:0]  bank_write;
  logic [8:0]  bank_waddr;
  logic [63:0] write_data;
  logic [63:0] chain;

  assign probe_sub = {code_out[1][0], code_out[0][0]};

`ifdef EFC_REV2
  logic [1:0]  probe_high;
  logic [1:0]  lane_high;
  logic [1:0]  lane_zero;

  assign probe_high = {code_out[1][1], code_out[0][1]};
`endif

  efc_lane_ctrl #(
    .LANES (8)
  ) u_lane_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_address  (op_address),
    .op_use      (op_use),
    .op_write    (op_write),
    .op_add      (op_add),
    .bank_rdata  (bank_rdata),
    .probe_sub   (probe_sub),
`ifdef EFC_REV2
    .probe_high  (probe_high),
    .lane_high   (lane_high),
    .lane_zero   (lane_zero),
`endif
    .lane_enable (lane_enable),
    .lane_rdata  (lane_rdata),
    .lane_sub    (lane_sub),
    .lane_select (lane_select),
    .lane_add    (lane_add),
    .bank_write  (bank_write),
    .bank_waddr  (bank_waddr)
  );

  for (genvar d = 0; d < 2; d++) begin : u_lane
    logic [31:0] chain_in;

    if (d == 1) begin : g_chain_end
      assign chain_in = '0;
    end else begin : g_chain_link
      assign chain_in = chain[32*(d + 1) +: 32];
    end

    efc_lane u_lane (
      .clk            (clk),
      .scan_en        (1'b0),
      .enable         (lane_enable[d]),
      .sample_re      (op_re),
      .sample_im      (op_im),
      .bank_rdata     (lane_rdata[32*d +: 32]),
      .probe_sub      (lane_sub[d]),
`ifdef EFC_REV2
      .probe_high     (lane_high[d]),
      .zero_element   (lane_zero[d]),
`endif
      .forward_select (lane_select[4*d +: 4]),
      .add            (lane_add),
      .write_data     (write_data[32*d +: 32]),
      .read_select    (read_select[d]),
      .chain_in       (chain_in),
      .chain_out      (chain[32*d +: 32])
    );

    efc_bank_model u_bank (
      .clk    (clk),
      .w_en   (bank_write[d]),
      .w_addr (bank_waddr),
      .w_data (write_data[32*d +: 32]),
      .r_en   (bank_read[d]),
      .r_addr (op_address),
      .r_data (bank_rdata[32*d +: 32])
    );
  end

  // ===========================================================================
  // Ops and expected events
  // ===========================================================================

  class lane_op;
    int       kind;
    int       lane;
    bit [8:0] address;
    int       re;
    int       im;
    bit [1:0] code [2];
    string    name;
  endclass

  class lane_event;
    longint    due;
    longint    issued;
    int        lane;
    bit [8:0]  address;
    bit [31:0] value;
    bit        skipped;
    string     name;
  endclass

  efc_ref_model model;
  lane_op       ops [$];
  lane_event    writes [2][$];
  lane_event    reads [$];

  longint cycle;
  string  case_name;
  int     errors;
  int     max_errors;
  string  first_error;
  int     ops_issued [7];
  int     writes_checked;
  int     writes_skipped;
  int     reads_checked;

  function automatic void mismatch(string name, string text);
    string line;
    line = $sformatf("%0d ns, case %s: %s", longint'($realtime), name, text);
    if (errors == 0)
      first_error = line;
    errors++;
    if (errors <= max_errors)
      $display("ERROR %s", line);
  endfunction

  function automatic int word_index(int lane, bit [8:0] address);
    return bank_word(lane, address[8], address[7:5], address[4:0]);
  endfunction

  function automatic string word_text(bit [31:0] value);
    return $sformatf("0x%08x (re %0d, im %0d)", value, $signed(value[15:0]), $signed(value[31:16]));
  endfunction

  // ===========================================================================
  // Checks at every edge
  // ===========================================================================

  // Each sum must be latched by port 0 at E4, and a read word must be on the
  // chain end at E3, where the arbiter takes it. In the second revision a
  // lane with a zero element must leave port 0 idle in its write slot.
  always @(posedge clk) begin
    longint    edge_now;
    lane_event expected;
    edge_now = cycle + 1;

    for (int d = 0; d < 2; d++) begin
      if (writes[d].size() > 0 && writes[d][0].due == edge_now) begin
        expected = writes[d].pop_front();
        if (expected.skipped && bank_write[d])
          mismatch(expected.name, $sformatf("lane %0d: zero element of edge %0d writes %s to word %0d",
                                            d, expected.issued, word_text(write_data[32*d +: 32]), bank_waddr));
        else if (expected.skipped)
          writes_skipped++;
        else if (!bank_write[d])
          mismatch(expected.name, $sformatf("lane %0d: no write at E4 of the op of edge %0d", d, expected.issued));
        else if (bank_waddr != expected.address || write_data[32*d +: 32] != expected.value)
          mismatch(expected.name, $sformatf("lane %0d: op of edge %0d writes %s to word %0d, expected %s to word %0d",
                                            d, expected.issued, word_text(write_data[32*d +: 32]), bank_waddr,
                                            word_text(expected.value), expected.address));
        else
          writes_checked++;
      end else if (bank_write[d] && rst_n) begin
        mismatch(case_name, $sformatf("lane %0d: write of %s to word %0d that no op asked for",
                                      d, word_text(write_data[32*d +: 32]), bank_waddr));
      end
    end

    if (reads.size() > 0 && reads[0].due == edge_now) begin
      expected = reads.pop_front();
      if (chain[31:0] != expected.value)
        mismatch(expected.name, $sformatf("lane %0d: read of word %0d from the op of edge %0d gives %s, expected %s",
                                          expected.lane, expected.address, expected.issued,
                                          word_text(chain[31:0]), word_text(expected.value)));
      else
        reads_checked++;
    end else if (read_select == 0 && chain[31:0] != 0 && rst_n) begin
      mismatch(case_name, $sformatf("chain carries %s with no lane selected", word_text(chain[31:0])));
    end

    cycle <= edge_now;
  end

  // ===========================================================================
  // Driver
  // ===========================================================================

  function automatic void expect_event(ref lane_event queue [$], input longint due, longint issued, int lane,
                                       bit [8:0] address, bit [31:0] value, string name);
    lane_event item;
    item          = new();
    item.due      = due;
    item.issued   = issued;
    item.lane     = lane;
    item.address  = address;
    item.value    = value;
    item.skipped  = 0;
    item.name     = name;
    queue.push_back(item);
  endfunction

  function automatic void clear_word(int lane, bit [8:0] address);
    model.bank_re[word_index(lane, address)] = 0;
    model.bank_im[word_index(lane, address)] = 0;
  endfunction

  // Register A is loaded at E0 and driven just after it. The model takes
  // each op in issue order, which is the order the pipeline must keep. An
  // idle cycle holds the address, as the arbiter does.
  task automatic play();
    while (ops.size() > 0) begin
      lane_op op;
      longint e0;
      op = ops.pop_front();
      @(posedge clk);
      #(DRIVE_NS);
      e0 = cycle;
      case_name = op.name;
      ops_issued[op.kind]++;

      op_use        = 0;
      op_write      = 0;
      op_add        = 0;
      bank_read     = 0;
      probe_read    = 0;
      slot_read     = 0;
      op_re         = 12'($urandom);
      op_im         = 12'($urandom);
      probe_code[0] = 2'($urandom);
      probe_code[1] = 2'($urandom);
      if (op.kind != KIND_IDLE)
        op_address = op.address;

      case (op.kind)
        KIND_SAMPLE: begin
          op_use         = 2'b11;
          op_write       = 2'b11;
          op_add         = 1;
          bank_read      = 2'b11;
          probe_read     = 1;
          op_re          = 12'(op.re);
          op_im          = 12'(op.im);
          probe_code[0]  = op.code[0];
          probe_code[1]  = op.code[1];
          model.probe[0] = {4'($urandom), op.code[1], op.code[0]};
          model.accumulate(op.address[7:5], 0, op.address[8], op.address[4:0], op.re, op.im);
          for (int d = 0; d < 2; d++) begin
            expect_event(writes[d], e0 + 4, e0, d, op.address,
                         model.word_value(word_index(d, op.address)), op.name);
`ifdef EFC_REV2
            writes[d][$].skipped = op.code[d] == CODE_ZERO;
`endif
          end
        end
        KIND_READ, KIND_READ_CLEAR: begin
          op_use[op.lane]    = 1;
          bank_read[op.lane] = 1;
          slot_read[op.lane] = 1;
          expect_event(reads, e0 + 3, e0, op.lane, op.address,
                       model.word_value(word_index(op.lane, op.address)), op.name);
          if (op.kind == KIND_READ_CLEAR) begin
            op_write[op.lane] = 1;
            clear_word(op.lane, op.address);
            expect_event(writes[op.lane], e0 + 4, e0, op.lane, op.address, 0, op.name);
          end
        end
        KIND_CLEAR: begin
          op_use[op.lane]   = 1;
          op_write[op.lane] = 1;
          clear_word(op.lane, op.address);
          expect_event(writes[op.lane], e0 + 4, e0, op.lane, op.address, 0, op.name);
        end
        KIND_SWEEP: begin
          op_use   = 2'b11;
          op_write = 2'b11;
          for (int d = 0; d < 2; d++) begin
            clear_word(d, op.address);
            expect_event(writes[d], e0 + 4, e0, d, op.address, 0, op.name);
          end
        end
        default: ;
      endcase
    end
  endtask

  // Every word of both banks against the model, read straight from the
  // bank models once the pipeline is empty
  task automatic compare_banks(string where);
    idle(6);
    play();
    for (int d = 0; d < 2; d++)
      for (int a = 0; a < 512; a++) begin
        bit [31:0] value;
        value = (d == 0) ? u_lane[0].u_bank.memory[a] : u_lane[1].u_bank.memory[a];
        if (value != model.word_value(word_index(d, 9'(a)))) begin
          mismatch(where, $sformatf("bank %0d word %0d holds %s, expected %s", d, a, word_text(value),
                                    word_text(model.word_value(word_index(d, 9'(a))))));
          return;
        end
      end
  endtask

  // ===========================================================================
  // Op lists
  // ===========================================================================

  function automatic void push(int kind, int lane, bit [8:0] address, int re, int im,
                               bit [1:0] code0, bit [1:0] code1);
    lane_op op;
    op         = new();
    op.kind    = kind;
    op.lane    = lane;
    op.address = address;
    op.re      = re;
    op.im      = im;
    op.code[0] = code0;
    op.code[1] = code1;
    op.name    = case_name;
    ops.push_back(op);
  endfunction

  function automatic void sample(bit [8:0] address, int re, int im, bit [1:0] code0, bit [1:0] code1);
    push(KIND_SAMPLE, 0, address, re, im, code0, code1);
  endfunction

  // Nonzero parts, so that every update changes the sum unless it saturates
  function automatic int random_part(bit full_scale);
    int value;
    if (full_scale)
      value = $urandom_range(1) ? 2047 - int'($urandom_range(63)) : -2048 + int'($urandom_range(63));
    else
      value = int'($urandom_range(400)) - 200;
    if (value == 0)
      value = 1;
    return value;
  endfunction

  function automatic void random_sample(bit [8:0] address, bit full_scale = 0);
    sample(address, random_part(full_scale), random_part(full_scale), 2'($urandom), 2'($urandom));
  endfunction

  function automatic void read(int lane, bit [8:0] address, bit clear = 0);
    push(clear ? KIND_READ_CLEAR : KIND_READ, lane, address, 0, 0, 0, 0);
  endfunction

  function automatic void clear(int lane, bit [8:0] address);
    push(KIND_CLEAR, lane, address, 0, 0, 0, 0);
  endfunction

  function automatic void idle(int count = 1);
    repeat (count)
      push(KIND_IDLE, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic void slot(bit [8:0] address);
    push(KIND_SLOT, 0, address, 0, 0, 0, 0);
  endfunction

  // Steps of a pattern: 0 idle, 1 sample of the word, 2 sample of the other
  // word, 3 read on lane 0, 4 clear on lane 1, 5 read and clear on lane 1,
  // 6 a register slot that names the word but touches no bank.
  function automatic void step(int code, bit [8:0] word, bit [8:0] other);
    case (code)
      0: idle();
      1: random_sample(word);
      2: random_sample(other);
      3: read(0, word);
      4: clear(1, word);
      5: read(1, word, 1);
      default: slot(word);
    endcase
  endfunction

  // The word read on both lanes once the pipeline is empty
  function automatic void settle_word(bit [8:0] word);
    idle(6);
    read(0, word);
    read(1, word);
    idle(6);
  endfunction

  // Another word whose address differs in one bit, so that every address
  // bit of the compares is used
  function automatic bit [8:0] neighbour(bit [8:0] word, int bit_index);
    return word ^ (9'd1 << (bit_index % 9));
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic run_sweep();
    case_name = "init sweep";
    for (int a = 0; a < 512; a++)
      push(KIND_SWEEP, 0, 9'(a), 0, 0, 0, 0);
    compare_banks(case_name);
  endtask

  // Two samples of one word at distances 1 to 5, with each kind of op
  // between them, and a read at each distance from the second
  task automatic run_distances();
    for (int distance = 1; distance <= 5; distance++)
      for (int filler = 0; filler < 4; filler++)
        for (int after = 1; after <= 5; after++) begin
          bit [8:0] word;
          bit [8:0] other;
          word  = 9'($urandom);
          other = neighbour(word, $urandom_range(8));
          case_name = $sformatf("distance %0d, filler %0d, read %0d after", distance, filler, after);
          random_sample(word);
          for (int k = 1; k < distance; k++)
            step((filler == 0) ? 0 : (filler == 1) ? 2 : (filler == 2) ? 6 : 3, word, other);
          random_sample(word);
          idle(after - 1);
          read(after % 2, word);
          settle_word(word);
        end
    compare_banks("distances");
  endtask

  // Every sequence of five steps from idle, the word and a neighbour, so
  // that W, W1 and W2 match in every combination, followed by a sample and
  // reads of the word
  task automatic run_priority();
    for (int pattern = 0; pattern < 243; pattern++) begin
      bit [8:0] word;
      bit [8:0] other;
      int       code;
      word  = 9'($urandom);
      other = neighbour(word, pattern);
      code  = pattern;
      case_name = $sformatf("priority pattern %0d", pattern);
      for (int k = 0; k < 5; k++) begin
        step(code % 3, word, other);
        code /= 3;
      end
      random_sample(word);
      read(0, word);
      read(1, word);
      settle_word(other);
    end
    compare_banks("priority");
  endtask

  // Every sequence of four steps of all seven kinds on one word
  task automatic run_mixed();
    for (int pattern = 0; pattern < 2401; pattern++) begin
      bit [8:0] word;
      bit [8:0] other;
      int       code;
      word  = 9'($urandom);
      other = neighbour(word, pattern);
      code  = pattern;
      case_name = $sformatf("mixed pattern %0d", pattern);
      for (int k = 0; k < 4; k++) begin
        step(code % 7, word, other);
        code /= 7;
      end
      random_sample(word);
      read(pattern % 2, word);
      settle_word(word);
    end
    compare_banks("mixed");
  endtask

  // Full-scale samples drive both parts of a word to each limit and past
  // it at every distance, then back
  task automatic run_saturation();
    bit [8:0] word;
    word = 9'($urandom);
    for (int direction = 0; direction < 2; direction++)
      for (int distance = 1; distance <= 4; distance++) begin
        int re;
        int im;
        re = direction ? -2048 : 2047;
        im = direction ? 2047 : -2048;
        case_name = $sformatf("saturation direction %0d distance %0d", direction, distance);
        for (int k = 0; k < 20; k++) begin
          sample(word, re, im, CODE_ADD, CODE_SUB);
          idle(distance - 1);
        end
        read(0, word);
        read(1, word);
        for (int k = 0; k < 6; k++) begin
          sample(word, re, im, CODE_SUB, CODE_ADD);
          idle(distance - 1);
        end
        settle_word(word);
      end
    compare_banks("saturation");
  endtask

  // Codes 10 and 11 beside each other and beside 00 and 01
  task automatic run_codes();
    for (int code0 = 0; code0 < 4; code0++)
      for (int code1 = 0; code1 < 4; code1++)
        for (int distance = 1; distance <= 4; distance++) begin
          bit [8:0] word;
          word = 9'($urandom);
          case_name = $sformatf("codes %02b and %02b, distance %0d", 2'(code0), 2'(code1), distance);
          random_sample(word);
          idle(distance - 1);
          sample(word, random_part(0), random_part(0), 2'(code0), 2'(code1));
          idle(distance - 1);
          sample(word, random_part(0), random_part(0), 2'(code1), 2'(code0));
          settle_word(word);
        end
    compare_banks("codes");
  endtask

  // Code 10 at distances 1 to 4 after a normal update and before the next,
  // on small sums and on saturated ones
  task automatic run_zero();
    for (int gap_in = 1; gap_in <= 4; gap_in++)
      for (int gap_out = 1; gap_out <= 4; gap_out++)
        for (int saturated = 0; saturated < 2; saturated++)
          for (int lanes = 1; lanes < 4; lanes++) begin
            bit [8:0] word;
            bit [1:0] code0;
            bit [1:0] code1;
            word  = 9'($urandom);
            code0 = lanes[0] ? CODE_ZERO : CODE_ADD;
            code1 = lanes[1] ? CODE_ZERO : CODE_SUB;
            case_name = $sformatf("code 10 %0d after and %0d before an update, saturated %0d, lanes %0d",
                                  gap_in, gap_out, saturated, lanes);
            if (saturated)
              repeat (17)
                sample(word, 2047, -2048, CODE_ADD, CODE_SUB);
            random_sample(word, saturated);
            idle(gap_in - 1);
            sample(word, random_part(saturated), random_part(saturated), code0, code1);
            idle(gap_out - 1);
            random_sample(word, saturated);
            read(0, word);
            read(1, word);
            settle_word(word);
          end
    compare_banks("code 10");
  endtask

  // Every sequence of five steps from a normal sample, a sample with code
  // 10 and an idle cycle, with code 10 on lane 0, lane 1 or both, followed
  // by a normal sample and reads. Zero elements then sit in W, W1 and W2 in
  // every combination with valid entries.
  task automatic run_zero_patterns();
    for (int lanes = 1; lanes < 4; lanes++)
      for (int pattern = 0; pattern < 243; pattern++) begin
        bit [8:0] word;
        int       code;
        word = 9'($urandom);
        code = pattern;
        case_name = $sformatf("code 10 pattern %0d, lanes %0d", pattern, lanes);
        for (int k = 0; k < 5; k++) begin
          case (code % 3)
            0: idle();
            1: sample(word, random_part(0), random_part(0), CODE_SUB, CODE_RESERVED);
            default: sample(word, random_part(0), random_part(0),
                            lanes[0] ? CODE_ZERO : CODE_ADD, lanes[1] ? CODE_ZERO : CODE_SUB);
          endcase
          code /= 3;
        end
        sample(word, random_part(0), random_part(0), CODE_ADD, CODE_ADD);
        read(0, word);
        read(1, word);
        settle_word(word);
      end
    compare_banks("code 10 patterns");
  endtask

  // Random ops over a few neighbouring words
  task automatic run_random(int count);
    bit [8:0] words [4];
    words[0] = 9'($urandom);
    words[1] = neighbour(words[0], $urandom_range(8));
    words[2] = neighbour(words[0], $urandom_range(8));
    words[3] = neighbour(words[1], $urandom_range(8));
    case_name = "random";
    for (int k = 0; k < count; k++) begin
      bit [8:0] word;
      int       choice;
      word   = words[$urandom_range(3)];
      choice = $urandom_range(99);
      if (choice < 55)
        random_sample(word, $urandom_range(3) == 0);
      else if (choice < 70)
        idle();
      else if (choice < 80)
        read($urandom_range(1), word);
      else if (choice < 85)
        read($urandom_range(1), word, 1);
      else if (choice < 90)
        clear($urandom_range(1), word);
      else if (choice < 95)
        slot(word);
      else
        sample(word, random_part(1), random_part(1), 2'($urandom), CODE_ZERO);
    end
    compare_banks("random");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    int seed;
    int random_ops;
    seed       = 1;
    random_ops = 20000;
    max_errors = 10;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("random_ops=%d", random_ops)) ;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    void'($urandom(seed));

    model                = new();
    model.probe_known[0] = 1;
    model.probe_known[1] = 1;
    cycle                = 0;
    errors               = 0;
    writes_checked       = 0;
    writes_skipped       = 0;
    reads_checked        = 0;
    case_name            = "reset";
    for (int k = 0; k < 7; k++)
      ops_issued[k] = 0;

    rst_n      = 0;
    op_address = 0;
    op_use     = 0;
    op_write   = 0;
    op_add     = 0;
    bank_read  = 0;
    probe_read = 0;
    slot_read  = 0;
    repeat (4) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1;

    run_sweep();
    run_distances();
    run_priority();
    run_mixed();
    run_saturation();
    run_codes();
    run_zero();
    run_zero_patterns();
    run_random(random_ops);

    case_name = "end";
    while (model.errors.size() > 0)
      mismatch(case_name, $sformatf("model: %s", model.errors.pop_front()));
    for (int d = 0; d < 2; d++)
      if (writes[d].size() > 0)
        mismatch(case_name, $sformatf("lane %0d: %0d expected writes never came", d, writes[d].size()));
    if (reads.size() > 0)
      mismatch(case_name, $sformatf("%0d expected reads never came", reads.size()));

`ifdef EFC_REV2
    $display("revision 2 update rule, seed %0d", seed);
`else
    $display("base update rule, seed %0d", seed);
`endif
    $display("ops: %0d samples, %0d reads, %0d read-clears, %0d clears, %0d sweeps, %0d slots, %0d idle",
             ops_issued[KIND_SAMPLE], ops_issued[KIND_READ], ops_issued[KIND_READ_CLEAR],
             ops_issued[KIND_CLEAR], ops_issued[KIND_SWEEP], ops_issued[KIND_SLOT], ops_issued[KIND_IDLE]);
    $display("checked: %0d writes, %0d skipped writes, %0d read-backs, %0d cycles, %0d errors",
             writes_checked, writes_skipped, reads_checked, cycle, errors);
    if (errors == 0)
      $display("LANE BENCH PASS");
    else
      $display("LANE BENCH FAIL: %s", first_error);
    $finish;
  end

endmodule
