// =============================================================================
// dnm_complete.sv : completion queue, action read and results
// =============================================================================

module dnm_complete
  import dnm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Walks ending, up to two a cycle
  input  logic [1:0]   complete_valid,
  input  logic [11:0]  complete_slot,
  input  logic [23:0]  complete_rule,
  input  logic [1:0]   complete_matched,
  input  logic [1:0]   complete_wildcard,
  input  logic [1:0]   complete_error,

  // Context SRAMs 2 and 3
  output logic         ctx_read_valid,
  output logic [5:0]   ctx_read_slot,
  input  logic         ctx_read_grant,
  output logic         slot_release,
  input  logic [31:0]  ctx_flow_tag,
  input  logic         ctx_name_error,

  // Action port of the table controller
  input  logic         act_req_valid,
  input  logic         act_req_we,
  input  logic [11:0]  act_req_index,
  input  logic [38:0]  act_req_wdata,
  output logic         act_req_ready,
  output logic         act_rvalid,
  output logic [38:0]  act_rdata,

  // Counters
  output logic         act_corrected,
  output logic         act_uncorrected,
  output logic         result_sent,

  // Results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [79:0]  res_data
);

  // ---------------------------------------------------------------------------
  // Completion queue
  // ---------------------------------------------------------------------------
  // The scheduler stops lookups before its steps in flight and the entries
  // here could pass QUEUE_DEPTH, and both units must use the same figure.
  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [5:0]            slot;
    logic [RULE_BITS-1:0]  rule;
    logic                  matched;
    logic                  wildcard_rule;
    logic                  error;
  } walk_end_t;

  walk_end_t   queue_q [QUEUE_DEPTH];
  logic [3:0]  queue_write_q;
  logic [3:0]  queue_read_q;
  logic [4:0]  queue_count_q;
  logic [4:0]  queue_count_next;
  walk_end_t   arrival [2];
  walk_end_t   queue_first;
  walk_end_t   queue_head;
  logic        queue_pop;
  logic [1:0]  queue_push;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      arrival[lane].slot          = complete_slot[6*lane +: 6];
      arrival[lane].rule          = complete_rule[12*lane +: 12];
      arrival[lane].matched       = complete_matched[lane];
      arrival[lane].wildcard_rule = complete_wildcard[lane];
      arrival[lane].error         = complete_error[lane];
    end
  end

  // Two arrivals take two entries in lane order, one takes the next entry
  assign queue_first = complete_valid[0] ? arrival[0] : arrival[1];
  assign queue_push  = 2'(complete_valid[0]) + 2'(complete_valid[1]);

  assign queue_head       = queue_q[queue_read_q];
  assign queue_count_next = queue_count_q + 5'(queue_push) - 5'(queue_pop);

  // Entries, clocked only on an arrival
  logic queue_clk;

  dnm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (complete_valid[0] || complete_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push != 2'd0) begin
      queue_q[queue_write_q] <= queue_first;
    end
    if (queue_push == 2'd2) begin
      queue_q[queue_write_q + 4'd1] <= arrival[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + 4'(queue_push);
      queue_read_q  <= queue_read_q + 4'(queue_pop);
      queue_count_q <= queue_count_next;
    end
  end


  // ---------------------------------------------------------------------------
  // Context and action reads
  // ---------------------------------------------------------------------------
  // The head reads the flow tag and its action in the same cycle. A table
  // request takes the action SRAM first, and a head that needs the action
  // then waits.
  localparam int RESULT_DEPTH = 3;

  logic        head_action;
  logic        own_read;
  logic [1:0]  ram_enable;
  logic [10:0] ram_addr;
  logic        ram_write;
  logic [38:0] ram_word [2];
  logic        ram_last_q;
  logic        act_rvalid_q;
  logic [1:0]  result_count;
  logic        assemble_q;
  logic        ctx_read_valid_q;

  assign head_action = queue_head.matched;

  // The request is a register because it steers the issue lane's pick. A
  // head that waits for the action SRAM leaves its grant unused.
  assign ctx_read_valid = ctx_read_valid_q;
  assign ctx_read_slot  = queue_head.slot;
  assign queue_pop      = ctx_read_valid && ctx_read_grant && !(head_action && act_req_valid);
  assign slot_release   = queue_pop;
  assign own_read       = queue_pop && head_action;

  assign act_req_ready = 1'b1;
  assign ram_addr      = act_req_valid ? act_req_index[10:0] : queue_head.rule[10:0];
  assign ram_write     = act_req_valid && act_req_we;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ram_enable[bank] = (act_req_valid && act_req_index[11] == 1'(bank))
                         || (own_read && queue_head.rule[11] == 1'(bank));
    end
  end

  dnm_action_ram u_act0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram_enable[0]),
    .enable       (ram_enable[0]),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   (act_req_wdata),
    .read_data    (ram_word[0])
  );

  dnm_action_ram u_act1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram_enable[1]),
    .enable       (ram_enable[1]),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   (act_req_wdata),
    .read_data    (ram_word[1])
  );

  // SRAM of the last read
  always_ff @(posedge clk) begin
    if (act_req_valid && !act_req_we) begin
      ram_last_q <= act_req_index[11];
    end else if (own_read) begin
      ram_last_q <= queue_head.rule[11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_rvalid_q <= 1'b0;
    end else begin
      act_rvalid_q <= act_req_valid && !act_req_we;
    end
  end

  assign act_rvalid = act_rvalid_q;
  assign act_rdata  = ram_word[ram_last_q];

  // ---------------------------------------------------------------------------
  // Result assembly
  // ---------------------------------------------------------------------------
  walk_end_t      assemble;
  action_decode_t action;
  logic           action_used;
  logic           action_bad;
  logic [79:0]    result;
  logic           act_corrected_q;
  logic           act_uncorrected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assemble_q <= 1'b0;
    end else begin
      assemble_q <= queue_pop;
    end
  end

  // Read the entry popped last cycle in place. A push can land on it no
  // earlier than the end of this cycle.
  assign assemble = queue_q[queue_read_q - 4'd1];

  assign action      = action_decode(ram_word[ram_last_q]);
  assign action_used = assemble.matched && !ctx_name_error;
  assign action_bad  = action_used && action.uncorrectable;

  // A name error carries the flow tag alone
  always_comb begin
    result       = '0;
    result[31:0] = ctx_flow_tag;
    result[79]   = ctx_name_error;
    if (!ctx_name_error) begin
      if (assemble.matched) begin
        result[63:32] = action_bad ? '0 : action.data;
        result[75:64] = assemble.rule;
        result[76]    = 1'b1;
        result[77]    = assemble.wildcard_rule;
      end
      result[78] = assemble.error || action_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_corrected_q   <= 1'b0;
      act_uncorrected_q <= 1'b0;
    end else begin
      act_corrected_q   <= assemble_q && action_used && action.corrected;
      act_uncorrected_q <= assemble_q && action_bad;
    end
  end

  assign act_corrected   = act_corrected_q;
  assign act_uncorrected = act_uncorrected_q;

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  logic       result_pop;
  logic       res_valid_q;
  logic       result_sent_q;
  logic [2:0] result_count_next;

  // The result entries stay on the free clock, because res_clk leaves from
  // the tree nets that clock the registers behind the result port.
  dnm_fifo #(.WIDTH(RESULT_BITS), .DEPTH(RESULT_DEPTH)) u_results (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (assemble_q),
    .push_data  (result),
    .pop        (result_pop),
    .head       (res_data),
    .head_valid (),
    .count      (result_count)
  );

  // The valid is a register of its own and is held low by the core reset
  assign res_valid         = res_valid_q && rst_n;
  assign result_pop        = res_valid && res_ready;
  assign result_count_next = 3'(result_count) + 3'(assemble_q) - 3'(result_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q   <= 1'b0;
      result_sent_q <= 1'b0;
    end else begin
      res_valid_q   <= result_count_next != '0;
      result_sent_q <= result_pop;
    end
  end

  // A context read needs room in the result queue for its entry and the one
  // being assembled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_read_valid_q <= 1'b0;
    end else begin
      ctx_read_valid_q <= queue_count_next != '0 && 3'(queue_pop) + result_count_next < 3'(RESULT_DEPTH);
    end
  end

  assign result_sent = result_sent_q;

endmodule
