// ===========================================================================
// clock_gates_tb.sv
// Memory and register clock gates against their enables
// ===========================================================================

module clock_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"

  // -------------------------------------------------------------------------
  // Figures of the run
  // -------------------------------------------------------------------------
  localparam int      MEMORY_GATES   = 44;
  localparam int      GATES          = 74;
  localparam int      EDGE_GATES     = 32;
  localparam int      ACTION_GATE    = 32;
  localparam int      WALK_GATE      = 34;
  localparam int      CONTEXT_GATE   = 36;
  localparam int      LOCATIONS      = 8;
  localparam int      RULE_COUNT     = 24;
  localparam int      DEEP_RULES     = 6;
  localparam int      WORKLOAD_NAMES = 600;
  localparam int      RESET_TRIES    = 30;
  localparam int      REPORTED_LIMIT = 40;
  localparam realtime SWEEP_LIMIT    = 20000.0;

  string step = "power-on";

  // -------------------------------------------------------------------------
  // Probes of the partition request ports
  // -------------------------------------------------------------------------
  // Index [p][c] is partition copy p, channel c. Only key bits 9:8 and 0
  // enter the enables.
  logic [1:0] request_valid [4];
  logic [1:0] request_op    [4][2];
  logic [9:0] request_key   [4][2];
  logic       partition_reset_n;

  assign partition_reset_n = dut.core_rst_n;

  `define PARTITION_REQUESTS(p, bank) \
    assign request_valid[p]  = {dut.bank.l1_req_valid, dut.bank.l0_req_valid}; \
    assign request_op[p][0]  = dut.bank.l0_req_op; \
    assign request_op[p][1]  = dut.bank.l1_req_op; \
    assign request_key[p][0] = dut.bank.l0_req_key[9:0]; \
    assign request_key[p][1] = dut.bank.l1_req_key[9:0];

  `PARTITION_REQUESTS(0, u_bank0)
  `PARTITION_REQUESTS(1, u_bank1)
  `PARTITION_REQUESTS(2, u_bank2)
  `PARTITION_REQUESTS(3, u_bank3)

  // -------------------------------------------------------------------------
  // Gated clock pins and memory enables
  // -------------------------------------------------------------------------
  wire [GATES-1:0] stated_enable;
  wire [GATES-1:0] memory_enable;
  wire [GATES-1:0] gated_clock;
  string           gate_name [GATES];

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
  // Partition copy p, SRAM 4c + i
  for (genvar g = 0; g < EDGE_GATES; g++) begin : g_edge_enable
    localparam int P = g / 8;
    localparam int C = (g % 8) / 4;
    localparam int I = g % 4;

    logic lookup;
    logic lookup_term;
    logic row_term;

    assign lookup      = request_op[P][C] == dnm_pkg::OP_LOOKUP;
    assign lookup_term = (BUCKET_ENTRIES == 8) || (request_key[P][C][0] == 1'(I / 2));
    assign row_term    = request_op[P][C] == dnm_pkg::OP_ROW_CLEAR || request_key[P][C][9:8] == 2'(I);

    assign stated_enable[g] = request_valid[P][C] && (lookup ? lookup_term : row_term);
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
  bit               watching      = 1'b0;
  bit               edge_pending  = 1'b0;
  logic [GATES-1:0] edge_stated;
  logic [GATES-1:0] edge_memory;
  logic [GATES-1:0] edge_open;
  logic [TERMS-1:0] edge_term;
  logic             edge_reset_n;
  logic [1:0]       edge_completion_only;
  int               rises [GATES];
  int               seen_rises [GATES];
  longint           judged_cycles = 0;
  longint           open_cycles [GATES];
  longint           access_cycles [GATES];
  longint           idle_cycles [GATES];
  longint           gate_errors [GATES];
  longint           reset_open [LOCATIONS];
  longint           completion_only [2];
  int               reported      = 0;

  initial begin
    foreach (rises[g]) begin
      rises[g]         = 0;
      seen_rises[g]    = 0;
      open_cycles[g]   = 0;
      access_cycles[g] = 0;
      idle_cycles[g]   = 0;
      gate_errors[g]   = 0;
    end
    foreach (reset_open[k]) begin
      reset_open[k] = 0;
    end
    foreach (term_cycles[t]) begin
      term_cycles[t] = 0;
    end
    completion_only = '{0, 0};
  end

  for (genvar g = 0; g < GATES; g++) begin : g_rises
    always @(posedge gated_clock[g]) begin
      rises[g]++;
    end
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

  function automatic void gate_error(int g, string what);
    gate_errors[g]++;
    if (reported < REPORTED_LIMIT) begin
      reported++;
      $error("gate %s %s at %0.3f ns (%s)", gate_name[g], what, $realtime, step);
    end
  endfunction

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

  function automatic bit every_location_reset_open();
    foreach (reset_open[k]) begin
      if (reset_open[k] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Register and power-on steps
  // -------------------------------------------------------------------------
  task automatic wait_sweep();
    realtime start;
    start = $realtime;
    while (name_ready !== 1'b1) begin
      @(negedge reg_clk);
      if ($realtime - start > SWEEP_LIMIT) begin
        bench::fail_now($sformatf("name_ready still low %0.0f ns after the core left reset", SWEEP_LIMIT));
      end
    end
  endtask

  // The check starts at the first edge out of reset, so the clear sweep is
  // judged too.
  task automatic first_power_on();
    bit [31:0] status;
    checks_on = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_release();
    bench::core_reset_taken();
    bench::power_on_reset();
    #(100.0);
    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    fork
      begin
        wait (dut.core_rst_n === 1'b1);
        @(negedge dut.core_clk);
        watching = 1'b1;
      end
    join_none
    reg_check(ADDR_PLL_STATUS, 32'h2);
    wait_sweep();
    checks_on = 1'b1;
    reg_check(ADDR_ID, ID_VALUE);
    reg_read_when_ready(ADDR_STATUS, status);
    core_period      = ref_period / 10.0;
    last_core_edge   = 0.0;
    core_clock_check = 1'b1;
    bench::write_action(0, bench::action_value(0));
    reg_sync();
  endtask

  task automatic row_clear(int bank, int channel, int row);
    bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(3, 1'b0, bank, 4 * channel, row));
  endtask

  function automatic int empty_bucket(int bank, int channel);
    for (int row = 0; row < 256; row++) begin
      if (bench::bucket_fill[bank][channel][row] == 0) begin
        return row;
      end
    end
    bench::fail_now($sformatf("testbench error: no empty bucket in bank %0d channel %0d", bank, channel));
    return 0;
  endfunction

  // One row write and one row read of every SRAM, one row clear of every
  // channel, and an action write and read in both action SRAMs. Rows and
  // actions are written with the contents they hold, so names in flight
  // see no change.
  task automatic every_table_port(int rule_low, int rule_high);
    int row;
    for (int bank = 0; bank < 4; bank++) begin
      for (int sram = 0; sram < 8; sram++) begin
        row = bench::pick(256);
        bench::mark_dirty(bank, sram, row);
        bench::flush_table();
        bench::check_row(bank, sram, row);
      end
      for (int channel = 0; channel < 2; channel++) begin
        row_clear(bank, channel, empty_bucket(bank, channel));
      end
    end
    bench::write_action(rule_low, bench::action_value(rule_low));
    bench::write_action(rule_high, bench::action_value(rule_high));
    bench::check_action(rule_low);
    bench::check_action(rule_high);
    reg_sync();
  endtask

  // -------------------------------------------------------------------------
  // Tables
  // -------------------------------------------------------------------------
  // Rules in both halves of the action index, so that both action SRAMs are
  // written and read, and chains of eight labels, whose lane steps reach
  // context SRAM 3.
  string leaves [2][4][2][4];
  string thirds [2][4][2];
  string seconds [2][4];
  string tlds [2];

  // Two actions with a single and a double error, and an uncorrectable
  // entry beside the edge of "gated", which every walk through that bucket
  // meets
  string corrected_text   = "single.gated";
  string uncorrected_text = "double.gated";

  task automatic plant_errors();
    edge_place_t where;
    int          spare;

    void'(bench::add_rule(corrected_text, 40, 1'b0));
    void'(bench::add_rule(uncorrected_text, 41, 1'b0));
    flush_table();

    where = bench::edge_map[bench::path_key("gated")];
    spare = 0;
    while (bench::read_entry(where.bank, where.channel, where.bucket, spare) != 64'h0) begin
      spare++;
    end
    bench::write_entry(where.bank, where.channel, where.bucket, spare, 64'h0000_0000_0000_0208);
    bench::mark_entry_dirty(where.bank, where.channel, where.bucket, spare);
    flush_table();
    bench::write_action_raw(40, bench::action_encode(bench::action_value(40)) ^ 39'h00_0000_0010);
    bench::write_action_raw(41, bench::action_encode(bench::action_value(41)) ^ 39'h00_0000_0300);
    reg_sync();
  endtask

  task automatic load_tables();
    string chain;
    int    rule;

    rule = 1;
    for (int a = 0; a < 2; a++) begin
      tlds[a] = bench::random_label(3);
      for (int b = 0; b < 4; b++) begin
        seconds[a][b] = bench::random_label(8);
        if (b % 2 == 0) begin
          void'(bench::add_rule({seconds[a][b], ".", tlds[a]}, 2400 + 4 * a + b, 1'b1));
        end
        for (int c = 0; c < 2; c++) begin
          thirds[a][b][c] = bench::random_label(8);
          for (int d = 0; d < 4; d++) begin
            leaves[a][b][c][d] = bench::random_label(10);
            void'(bench::add_rule({leaves[a][b][c][d], ".", thirds[a][b][c], ".", seconds[a][b], ".", tlds[a]},
                                  (rule % 2 == 0) ? rule : 2048 + rule, 1'b0));
            rule++;
          end
        end
      end
    end

    bench::add_random_rules(RULE_COUNT, 100);
    bench::add_random_rules(RULE_COUNT, 3000);
    for (int i = 0; i < DEEP_RULES; i++) begin
      chain = bench::random_path(8, 1, 4);
      void'(bench::add_rule(chain, (i % 2 == 0) ? 200 + i : 3200 + i, i % 3 == 0));
      bench::stream_pool.push_back(chain);
      bench::stream_pool.push_back({bench::random_path(2, 2, 5), ".", chain});
    end
    flush_table();
    plant_errors();
    $display("tables: %0d edges, %0d rows written, at %0.1f ns", bench::edge_map.num(), bench::rows_written, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Traffic
  // -------------------------------------------------------------------------
  // 32-byte names of four labels at full rate, one in ten missing at its
  // last label, as in the workload
  task automatic workload_names();
    string leaf;
    int    a;
    int    b;
    int    c;
    int    d;
    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < WORKLOAD_NAMES; i++) begin
      a = bench::pick(2);
      b = bench::pick(4);
      c = bench::pick(2);
      d = bench::pick(4);
      leaf = (bench::pick(10) == 0) ? bench::random_label(10) : leaves[a][b][c][d];
      void'(bench::send_text({leaf, ".", thirds[a][b][c], ".", seconds[a][b], ".", tlds[a]}));
    end
    wait_results();
  endtask

  task automatic mixed_names_and_table(int rounds);
    valid_percent = 90;
    ready_percent = 70;
    start_stream();
    for (int i = 0; i < rounds; i++) begin
      every_table_port(100 + bench::pick(RULE_COUNT), 3000 + bench::pick(RULE_COUNT));
      core_cycles_wait(100);
    end
    stop_stream();
    ready_percent = 100;
    wait_results();
  endtask

  // The hash seed written and put back while idle, a fence under traffic
  // with the names of the planted errors, and the four counters cleared once
  // the names are out
  task automatic fence_and_counters();
    bit [31:0] fence;
    realtime   start;

    reg_write(ADDR_HASH_SEED, 32'h0000_5A3C);
    reg_check(ADDR_HASH_SEED, 32'h0000_5A3C, 32'h0000_FFFF);
    reg_write(ADDR_HASH_SEED, 32'h0);

    valid_percent = 90;
    ready_percent = 70;
    void'(bench::send_text(corrected_text));
    void'(bench::send_text(uncorrected_text));
    start_stream();
    core_cycles_wait(200);
    reg_write(ADDR_FENCE, 32'h1);
    start = $realtime;
    do begin
      reg_read(ADDR_FENCE, fence);
      if ($realtime - start > SWEEP_LIMIT) begin
        bench::fail_now($sformatf("FENCE still pending %0.0f ns after its write", SWEEP_LIMIT));
      end
    end while (fence[0]);
    stop_stream();
    ready_percent = 100;
    wait_results();

    reg_write(ADDR_NAMES_IN, 32'h0);
    reg_write(ADDR_RESULTS_OUT, 32'h0);
    reg_write(ADDR_ECC_CORRECTED, 32'h0);
    reg_write(ADDR_ECC_UNCORRECTED, 32'h0);
    bench::names_accepted   = 0;
    bench::results_received = 0;
    reg_check(ADDR_ECC_CORRECTED, 32'h0);
    reg_check(ADDR_ECC_UNCORRECTED, 32'h0);
  endtask

  // Core resets alone under traffic, until a request has met the first
  // edge of a reset in every copy and channel. A core-side read is sent
  // with each reset, so that the crossing abandons it.
  task automatic resets_in_traffic();
    int        resets;
    bit [31:0] status;
    valid_percent = 90;
    ready_percent = 70;
    start_stream();
    resets = 0;
    while (!every_location_reset_open() && resets < RESET_TRIES) begin
      core_cycles_wait(150 + bench::pick(150));
      @(negedge name_clk);
      rst_n = 1'b0;
      bench::reg_push(1'b0, ADDR_HASH_SEED, '0, RETRY_UNTIL_OK, '0, '0, "", 400);
      core_cycles_wait(3 + bench::pick(6));
      rst_n = 1'b1;
      bench::core_reset_taken();
      reg_sync();
      resets++;
    end
    core_cycles_wait(300);
    stop_stream();
    ready_percent = 100;
    wait_results();
    $display("%0d core resets under traffic", resets);
    reg_read_when_ready(ADDR_STATUS, status);
  endtask

  task automatic end_checks();
    bit [31:0] names_in;
    bit [31:0] results_out;
    reg_read(ADDR_NAMES_IN, names_in);
    reg_read(ADDR_RESULTS_OUT, results_out);
    if (names_in != 32'(bench::names_accepted) || results_out != 32'(bench::results_received)) begin
      bench::report_error($sformatf("NAMES_IN %0d and RESULTS_OUT %0d, the testbench counted %0d and %0d",
                                    names_in, results_out, bench::names_accepted, bench::results_received));
    end
    if (bench::outstanding != 0) begin
      bench::report_error($sformatf("%0d results missing", bench::outstanding));
    end
    $display("%0d names sent, %0d results checked, %0d dropped by core resets, %0d errors, at %0.1f ns",
             bench::names_total, bench::results_total, bench::names_dropped, bench::error_count, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------
  function automatic string share(longint count);
    return $sformatf("%0.3f%%", 100.0 * real'(count) / real'(judged_cycles));
  endfunction

  // Each gate must have passed an access, and the widenings must have been
  // reached, or the run proves less than it claims.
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
      if (gate_errors[g] != 0) begin
        $display("GATE FAIL %s: %0d cycles against its enable", gate_name[g], gate_errors[g]);
      end
      if (open_cycles[g] == 0) begin
        $display("COVER FAIL %s: never opened", gate_name[g]);
        errors++;
      end else if (access_cycles[g] == 0) begin
        $display("COVER FAIL %s: no access", gate_name[g]);
        errors++;
      end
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

  // A run stopped by the bench still reports its gates.
  bit gates_reported = 1'b0;

  final begin
    if (!gates_reported) begin
      void'(report_gates());
    end
  end

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  initial begin : run
    int seed;
    int errors;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench::seed_random(seed);
    bench::next_tag = bench::test_random();
    $display("clock gates, seed %0d", seed);

    run_clocks();
    fork
      begin
        #(200000.0);
        bench::fail_now($sformatf("watchdog: still running at step: %s", step));
      end
    join_none

    first_power_on();
    step = "table load";
    load_tables();
    step = "table ports";
    every_table_port(100, 3000);
    step = "workload names";
    workload_names();
    step = "fence, counters and errors";
    fence_and_counters();
    step = "mixed names and table accesses";
    mixed_names_and_table(4);
    step = "core resets under traffic";
    resets_in_traffic();
    step = "names after the resets";
    workload_names();
    end_checks();

    watching = 1'b0;
    @(negedge dut.core_clk);
    errors = report_gates();
    gates_reported = 1'b1;
    if (bench::error_count != 0 || errors != 0) begin
      $display("CLOCK GATES FAIL: %0d gate and cover errors, %0d bench errors", errors, bench::error_count);
      $error("clock gate run failed");
    end else begin
      $display("CLOCK GATES PASS");
    end
    $finish;
  end

endmodule
