// ===========================================================================
// clock_gates_tb.sv
// Memory and register clock gates against their enables
// ===========================================================================

module clock_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Gates of the run
  // -------------------------------------------------------------------------
  localparam int MEMORY_GATES = 44;
  localparam int GATES        = 74;
  localparam int ACTION_GATE  = 32;
  localparam int WALK_GATE    = 34;
  localparam int CONTEXT_GATE = 36;

  wire [GATES-1:0] gated_clock;
  string           gate_name [GATES];

  `include "clock_gates_steps.svh"

  // -------------------------------------------------------------------------
  // Core reset at the partitions
  // -------------------------------------------------------------------------
  logic partition_reset_n;

  assign partition_reset_n = dut.core_rst_n;

  // -------------------------------------------------------------------------
  // Gated clock pins and memory enables
  // -------------------------------------------------------------------------
  wire [GATES-1:0] stated_enable;
  wire [GATES-1:0] memory_enable;

  `define EDGE_RAM(g, bank, ram) \
    assign gated_clock[g]   = dut.bank.ram.u_macro.clk; \
    assign memory_enable[g] = dut.bank.ram.u_macro.ce_in; \
    initial gate_name[g] = `"bank.ram.u_clock_gate`";

  `EDGE_RAM(0,  u_bank0, u_ram0)
  `EDGE_RAM(1,  u_bank0, u_ram1)
  `EDGE_RAM(2,  u_bank0, u_ram2)
  `EDGE_RAM(3,  u_bank0, u_ram3)
  `EDGE_RAM(4,  u_bank0, u_ram4)
  `EDGE_RAM(5,  u_bank0, u_ram5)
  `EDGE_RAM(6,  u_bank0, u_ram6)
  `EDGE_RAM(7,  u_bank0, u_ram7)
  `EDGE_RAM(8,  u_bank1, u_ram0)
  `EDGE_RAM(9,  u_bank1, u_ram1)
  `EDGE_RAM(10, u_bank1, u_ram2)
  `EDGE_RAM(11, u_bank1, u_ram3)
  `EDGE_RAM(12, u_bank1, u_ram4)
  `EDGE_RAM(13, u_bank1, u_ram5)
  `EDGE_RAM(14, u_bank1, u_ram6)
  `EDGE_RAM(15, u_bank1, u_ram7)
  `EDGE_RAM(16, u_bank2, u_ram0)
  `EDGE_RAM(17, u_bank2, u_ram1)
  `EDGE_RAM(18, u_bank2, u_ram2)
  `EDGE_RAM(19, u_bank2, u_ram3)
  `EDGE_RAM(20, u_bank2, u_ram4)
  `EDGE_RAM(21, u_bank2, u_ram5)
  `EDGE_RAM(22, u_bank2, u_ram6)
  `EDGE_RAM(23, u_bank2, u_ram7)
  `EDGE_RAM(24, u_bank3, u_ram0)
  `EDGE_RAM(25, u_bank3, u_ram1)
  `EDGE_RAM(26, u_bank3, u_ram2)
  `EDGE_RAM(27, u_bank3, u_ram3)
  `EDGE_RAM(28, u_bank3, u_ram4)
  `EDGE_RAM(29, u_bank3, u_ram5)
  `EDGE_RAM(30, u_bank3, u_ram6)
  `EDGE_RAM(31, u_bank3, u_ram7)

  `define ACTION_RAM(g, ram) \
    assign gated_clock[g]   = dut.u_complete.ram.u_macro.clk; \
    assign memory_enable[g] = dut.u_complete.ram.u_macro.ce_in; \
    initial gate_name[g] = `"u_complete.ram.u_clock_gate`";

  `ACTION_RAM(32, u_act0)
  `ACTION_RAM(33, u_act1)

  `define REGISTER_FILE(g, ram) \
    assign gated_clock[g]       = dut.u_sched.ram.u_macro.wclk; \
    assign memory_enable[g]     = dut.u_sched.ram.u_macro.wen_in; \
    assign gated_clock[g + 1]   = dut.u_sched.ram.u_macro.rclk; \
    assign memory_enable[g + 1] = dut.u_sched.ram.u_macro.ren_in; \
    initial gate_name[g]     = `"u_sched.ram.u_write_gate`"; \
    initial gate_name[g + 1] = `"u_sched.ram.u_read_gate`";

  `REGISTER_FILE(34, u_walk)
  `REGISTER_FILE(36, u_ctx0)
  `REGISTER_FILE(38, u_ctx1)
  `REGISTER_FILE(40, u_ctx2)
  `REGISTER_FILE(42, u_ctx3)

  // -------------------------------------------------------------------------
  // Stated enables
  // -------------------------------------------------------------------------
  for (genvar g = 0; g < EDGE_GATES; g++) begin : g_edge_enable
    assign stated_enable[g] = edge_stated_enable[g];
  end

  logic       action_request;
  logic [1:0] action_half;
  logic       own_read;
  logic [1:0] head_half;

  assign action_request = dut.u_complete.act_req_valid;
  assign action_half    = dut.u_complete.act_req_index[11] ? 2'b10 : 2'b01;
  assign own_read       = dut.u_complete.own_read;
  assign head_half      = dut.u_complete.queue_head.rule[11] ? 2'b10 : 2'b01;

  for (genvar b = 0; b < 2; b++) begin : g_action_enable
    assign stated_enable[ACTION_GATE + b] = (action_request && action_half[b]) || (own_read && head_half[b]);
  end

  logic       walk_write;
  logic       lane_step;
  logic       context_write;
  logic [2:0] grant_depth;
  logic       completion_read;

  assign walk_write      = dut.u_sched.walk_write;
  assign lane_step       = dut.u_sched.lane_step;
  assign context_write   = dut.u_sched.ctx_we;
  assign grant_depth     = dut.u_sched.grant_depth;
  assign completion_read = dut.u_sched.ctx_read_grant;

  assign stated_enable[WALK_GATE]     = walk_write;
  assign stated_enable[WALK_GATE + 1] = lane_step;

  for (genvar w = 0; w < 4; w++) begin : g_context_enable
    logic lane_read;

    assign lane_read = lane_step && grant_depth[2:1] == 2'(w);

    assign stated_enable[CONTEXT_GATE + 2 * w] = context_write;
    if (w < 2) begin : g_lane_only
      assign stated_enable[CONTEXT_GATE + 2 * w + 1] = lane_read;
    end else begin : g_with_completion
      assign stated_enable[CONTEXT_GATE + 2 * w + 1] = lane_read || completion_read;
    end
  end

  // -------------------------------------------------------------------------
  // Register gates and their stated enables
  // -------------------------------------------------------------------------
  // A register group's access is its load, reset or clear, which is its
  // stated enable.
  `define REGISTER_GATE(g, gate, enable) \
    assign gated_clock[g]   = dut.gate.u_icg.GCLK; \
    assign stated_enable[g] = enable; \
    assign memory_enable[g] = enable; \
    initial gate_name[g] = `"gate`";

  // Register port, core side
  logic       response_abandon;
  logic       response_answer;

  assign response_abandon = (dut.u_regs.request_seq_seen != dut.u_regs.answer_seq)
                         && (!dut.u_regs.core_rst_n || dut.u_regs.align_state != dut.u_regs.ALIGN_DONE);
  assign response_answer  = dut.u_regs.core_rst_n && dut.u_regs.align_state == dut.u_regs.ALIGN_DONE
                         && dut.u_regs.core_busy && dut.u_regs.cresp_valid;

  // Table controller
  logic       table_reset;
  logic       respond;
  logic       sweep_key;
  logic       command_key;
  logic       step_key;

  assign table_reset = !dut.u_table.rst_n;
  assign respond     = !dut.u_table.creq_valid
                    && ((dut.u_table.access_pending && !dut.u_table.creq_we)
                     || dut.u_table.plain_write
                     || dut.u_table.command_now
                     || (dut.u_table.op_finish && dut.u_table.op_respond));
  assign sweep_key   = dut.u_table.op_state == dut.u_table.OP_IDLE && dut.u_table.sweep_busy;
  assign command_key = dut.u_table.command_start && !dut.u_table.command_now
                    && dut.u_table.access_sel == dut.u_table.SEL_ROW_CMD;
  assign step_key    = dut.u_table.op_state == dut.u_table.OP_SWEEP && dut.u_table.rowop_taken;

  `REGISTER_GATE(44, u_complete.u_queue_gate,
                 dut.u_complete.complete_valid[0] || dut.u_complete.complete_valid[1])
  `REGISTER_GATE(45, u_front.u_queue.u_entries.g_entry_gate.u_entry_gate,
                 dut.u_front.u_queue.u_entries.push || dut.u_front.u_queue.u_entries.pop)
  `REGISTER_GATE(46, u_front.u_window.u_tag_gate,
                 dut.u_front.u_window.split_valid && dut.u_front.u_window.split_first)
  `REGISTER_GATE(47, u_regs.u_request_gate, dut.u_regs.core_issue)
  `REGISTER_GATE(48, u_regs.u_response_gate, response_abandon || response_answer)
  `REGISTER_GATE(49, u_sched.u_depth_gate, dut.u_sched.walk_write)
  `REGISTER_GATE(50, u_sched.u_ready_gate,
                 !dut.u_sched.rst_n || dut.u_sched.lane_step || dut.u_sched.walk_write)
  `REGISTER_GATE(51, u_sched.u_issue_rowop_gate, dut.u_sched.lane_rowop)
  `REGISTER_GATE(52, u_sched.u_edge_error_gate,
                 dut.u_sched.lookup_uncorrected[0] || dut.u_sched.lookup_uncorrected[1])
  `REGISTER_GATE(53, u_sched.u_launch.g_entry_gate.u_entry_gate,
                 dut.u_sched.u_launch.push || dut.u_sched.u_launch.pop)
  `REGISTER_GATE(54, u_sched.u_pick.u_above_gate,
                 !dut.u_sched.u_pick.rst_n || (dut.u_sched.u_pick.advance && dut.u_sched.u_pick.grant_valid))
  `REGISTER_GATE(55, u_table.u_row_data_gate, table_reset || dut.u_table.row_load)
  `REGISTER_GATE(56, u_table.u_fence_gate,
                 table_reset || dut.u_table.fence_write || dut.u_table.complete_valid[0] || dut.u_table.complete_valid[1])
  `REGISTER_GATE(57, u_table.u_action_wdata_gate, dut.u_table.action_start)
  `REGISTER_GATE(58, u_table.u_action_request_gate, table_reset || dut.u_table.action_start)
  `REGISTER_GATE(59, u_table.u_rowop_key_gate, table_reset || sweep_key || command_key || step_key)
  `REGISTER_GATE(60, u_table.u_row_wdata_gate, dut.u_table.op_state == dut.u_table.OP_STAGE_WRITE)
  `REGISTER_GATE(61, u_table.u_rowop_outstanding_gate,
                 table_reset || dut.u_table.rowop_taken || dut.u_table.rowop_done)
  `REGISTER_GATE(62, u_table.u_hash_seed_gate, table_reset || dut.u_table.write_hash_seed)
  `REGISTER_GATE(63, u_table.u_edge0_lo_gate, table_reset || dut.u_table.write_edge0_lo)
  `REGISTER_GATE(64, u_table.u_edge0_hi_gate, table_reset || dut.u_table.write_edge0_hi)
  `REGISTER_GATE(65, u_table.u_edge1_lo_gate, table_reset || dut.u_table.write_edge1_lo)
  `REGISTER_GATE(66, u_table.u_edge1_hi_gate, table_reset || dut.u_table.write_edge1_hi)
  `REGISTER_GATE(67, u_table.u_action_data_gate,
                 table_reset || dut.u_table.write_action_data || dut.u_table.action_load)
  `REGISTER_GATE(68, u_table.u_response_gate, table_reset || respond)
  `REGISTER_GATE(69, u_table.u_names_in_gate,
                 table_reset || dut.u_table.clear_names || dut.u_table.name_accepted)
  `REGISTER_GATE(70, u_table.u_results_out_gate,
                 table_reset || dut.u_table.clear_results || dut.u_table.result_sent)
  `REGISTER_GATE(71, u_table.u_ecc_corrected_gate,
                 table_reset || dut.u_table.clear_corrected || dut.u_table.edge_corrected != 2'd0
                 || dut.u_table.act_corrected)
  `REGISTER_GATE(72, u_table.u_ecc_uncorrected_gate,
                 table_reset || dut.u_table.clear_uncorrected || dut.u_table.edge_uncorrected != 2'd0
                 || dut.u_table.act_uncorrected)
  `REGISTER_GATE(73, u_table.u_ecc_last_gate, table_reset || dut.u_table.edge_err_valid)

  // -------------------------------------------------------------------------
  // Terms of the register enables
  // -------------------------------------------------------------------------
  // Each reset, clear and rare load must have been met at least once.
  localparam int TERMS = 12;

  wire [TERMS-1:0] term;
  string           term_name [TERMS];
  longint          term_cycles [TERMS];

  `define TERM(t, signal, name) \
    assign term[t] = signal; \
    initial term_name[t] = name;

  `TERM(0,  table_reset,                           "core reset")
  `TERM(1,  dut.u_table.clear_names,               "clear_names")
  `TERM(2,  dut.u_table.clear_results,             "clear_results")
  `TERM(3,  dut.u_table.clear_corrected,           "clear_corrected")
  `TERM(4,  dut.u_table.clear_uncorrected,         "clear_uncorrected")
  `TERM(5,  dut.u_table.fence_write,               "fence_write")
  `TERM(6,  dut.u_table.write_hash_seed,           "write_hash_seed")
  `TERM(7,  dut.u_table.act_corrected,             "act_corrected")
  `TERM(8,  dut.u_table.act_uncorrected,           "act_uncorrected")
  `TERM(9,  dut.u_table.edge_err_valid,            "edge_err_valid")
  `TERM(10, response_abandon,                      "response_abandon")
  `TERM(11, dut.u_table.op_finish && dut.u_table.op_respond, "op_finish && op_respond")


  // -------------------------------------------------------------------------
  // Edge by edge check
  // -------------------------------------------------------------------------
  // The enables are read at the rising core clock edge, before its updates,
  // and the gated clock's rising edges are counted until the falling edge.
  bit               edge_pending  = 1'b0;
  logic [GATES-1:0] edge_stated;
  logic [GATES-1:0] edge_memory;
  logic [GATES-1:0] edge_open;
  logic [TERMS-1:0] edge_term;
  logic             edge_reset_n;
  logic [1:0]       edge_completion_only;
  longint           judged_cycles = 0;
  longint           idle_cycles [GATES];
  longint           completion_only [2];

  initial begin
    foreach (idle_cycles[g]) begin
      idle_cycles[g] = 0;
    end
    foreach (term_cycles[t]) begin
      term_cycles[t] = 0;
    end
    completion_only = '{0, 0};
  end

  always @(posedge dut.core_clk) begin
    if (watching) begin
      edge_stated  = stated_enable;
      edge_memory  = memory_enable;
      edge_reset_n = partition_reset_n;
      edge_term    = term;
      for (int w = 2; w < 4; w++) begin
        edge_completion_only[w - 2] = completion_read && !(lane_step && grant_depth[2:1] == 2'(w));
      end
      edge_pending = 1'b1;
    end
  end

  function automatic void judge_gate(int g, int rose);
    bit open;
    open = (rose != 0);
    edge_open[g] = open;
    if ($isunknown({edge_stated[g], edge_memory[g]})) begin
      gate_error(g, $sformatf("has an unknown enable (stated %b, memory %b)", edge_stated[g], edge_memory[g]));
      return;
    end
    if (rose > 1) begin
      gate_error(g, $sformatf("gave %0d rising edges in one cycle", rose));
    end
    if (edge_memory[g] && !open && g >= MEMORY_GATES) begin
      gate_error(g, "closed in a cycle where its group is loaded, reset or cleared");
    end else if (edge_memory[g] && !open) begin
      gate_error(g, "closed in a cycle where its memory is enabled");
    end else if (edge_stated[g] && !open) begin
      gate_error(g, "closed while its stated enable is asserted");
    end
    if (open && !edge_stated[g]) begin
      gate_error(g, "open while its stated enable is not asserted");
    end

    if (open) begin
      open_cycles[g]++;
      if (edge_memory[g]) begin
        access_cycles[g]++;
      end else begin
        idle_cycles[g]++;
      end
    end
  endfunction

  always @(negedge dut.core_clk) begin
    int rose;
    for (int g = 0; g < GATES; g++) begin
      rose          = rises[g] - seen_rises[g];
      seen_rises[g] = rises[g];
      if (edge_pending) begin
        judge_gate(g, rose);
      end
    end

    // widenings reached
    if (edge_pending) begin
      judged_cycles++;
      for (int t = 0; t < TERMS; t++) begin
        if (edge_term[t] === 1'b1) begin
          term_cycles[t]++;
        end
      end
      for (int k = 0; k < LOCATIONS; k++) begin
        if (edge_reset_n === 1'b0 && edge_open[4 * k +: 4] != 4'b0) begin
          reset_open[k]++;
        end
      end
      for (int w = 2; w < 4; w++) begin
        if (edge_open[CONTEXT_GATE + 2 * w + 1] && edge_completion_only[w - 2]) begin
          completion_only[w - 2]++;
        end
      end
    end
    edge_pending = 1'b0;
  end

  // The judge starts at the first edge out of reset, so the clear sweep is
  // judged too.
  task automatic watch_from_reset();
    fork
      begin
        wait (dut.core_rst_n === 1'b1);
        @(negedge dut.core_clk);
        watching = 1'b1;
      end
    join_none
  endtask

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------
  function automatic string share(longint count);
    return $sformatf("%0.3f%%", 100.0 * real'(count) / real'(judged_cycles));
  endfunction

  // The widenings must have been reached too.
  function automatic int report_gates();
    int    errors;
    string location;
    errors = 0;
    foreach (gate_errors[g]) begin
      errors += gate_errors[g];
    end
    $display("%0d core cycles judged", judged_cycles);
    for (int g = 0; g < GATES; g++) begin
      $display("GATE %-51s open %7s access %7s idle-open %6s", gate_name[g],
               share(open_cycles[g]), share(access_cycles[g]), share(idle_cycles[g]));
      errors += gate_verdict(g, 1'b1);
    end
    for (int t = 0; t < TERMS; t++) begin
      $display("COVER term %s: %0d cycles", term_name[t], term_cycles[t]);
      if (term_cycles[t] == 0) begin
        $display("COVER FAIL term %s: never asserted", term_name[t]);
        errors++;
      end
    end
    for (int k = 0; k < LOCATIONS; k++) begin
      location = $sformatf("u_bank%0d channel %0d", k / 2, k % 2);
      $display("COVER %s: gates open with the partition in reset at %0d edges", location, reset_open[k]);
      if (reset_open[k] == 0) begin
        $display("COVER FAIL %s: no request met the first edge of a core reset", location);
        errors++;
      end
    end
    for (int w = 2; w < 4; w++) begin
      $display("COVER u_sched.u_ctx%0d.u_read_gate: %0d edges for a completion read alone", w, completion_only[w - 2]);
      if (completion_only[w - 2] == 0) begin
        $display("COVER FAIL u_sched.u_ctx%0d.u_read_gate: no completion read without a lane read", w);
        errors++;
      end
    end
    return errors;
  endfunction

endmodule
