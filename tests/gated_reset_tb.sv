// ===========================================================================
// gated_reset_tb.sv
// Core reset alone while idle, fence busy
// ===========================================================================

module gated_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Figures of the run
  // -------------------------------------------------------------------------
  localparam int      RESET_CYCLES   = 2;
  localparam int      HELD_NAMES     = 40;
  localparam int      FEWEST_SLOTS   = 8;
  localparam int      RULE_COUNT     = 30;
  localparam int      READY_EDGES    = 2;

  // -------------------------------------------------------------------------
  // Gated register groups and their reset values
  // -------------------------------------------------------------------------
  // One line for each group, with its path below the matcher. The groups
  // are read once before the reset, so the report says how many the reset
  // had to change.
  int register_errors = 0;
  int groups          = 0;
  int groups_set      = 0;
  bit before_reset    = 1'b0;
  string groups_clear = "";

  function automatic void check_register(string path, logic [127:0] value, logic [127:0] reset_value);
    groups++;
    if (before_reset) begin
      if (value !== reset_value) begin
        groups_set++;
      end else begin
        groups_clear = {groups_clear, " ", path};
      end
    end else if (value !== reset_value) begin
      register_errors++;
      bench::report_error($sformatf("%s: %s is 0x%0h, reset value 0x%0h", step, path, value, reset_value));
    end
  endfunction

  function automatic void check_gated_registers();
    check_register("u_sched.ready_q",           dut.u_sched.ready_q,           64'h0);
    check_register("u_sched.u_pick.above_q",    dut.u_sched.u_pick.above_q,    63'h0);
    check_register("u_table.row_data[0]",       dut.u_table.row_data[0],       32'h0);
    check_register("u_table.row_data[1]",       dut.u_table.row_data[1],       32'h0);
    check_register("u_table.row_data[2]",       dut.u_table.row_data[2],       32'h0);
    check_register("u_table.row_data[3]",       dut.u_table.row_data[3],       32'h0);
    check_register("u_table.fence_slots",       dut.u_table.fence_slots,       64'h0);
    check_register("u_table.act_req_index",     dut.u_table.act_req_index,     12'h0);
    check_register("u_table.act_req_we",        dut.u_table.act_req_we,        1'b0);
    check_register("u_table.rowop_key",         dut.u_table.rowop_key,         36'h0);
    check_register("u_table.rowop_outstanding", dut.u_table.rowop_outstanding, 9'h0);
    check_register("u_table.hash_seed",         dut.u_table.hash_seed,         16'h0);
    check_register("u_table.edge0_lo",          dut.u_table.edge0_lo,          32'h0);
    check_register("u_table.edge0_hi",          dut.u_table.edge0_hi,          32'h0);
    check_register("u_table.edge1_lo",          dut.u_table.edge1_lo,          32'h0);
    check_register("u_table.edge1_hi",          dut.u_table.edge1_hi,          32'h0);
    check_register("u_table.action_data",       dut.u_table.action_data,       32'h0);
    check_register("u_table.cresp_rdata",       dut.u_table.cresp_rdata,       32'h0);
    check_register("u_table.cresp_err",         dut.u_table.cresp_err,         1'b0);
    check_register("u_table.names_in",          dut.u_table.names_in,          32'h0);
    check_register("u_table.results_out",       dut.u_table.results_out,       32'h0);
    check_register("u_table.ecc_corrected",     dut.u_table.ecc_corrected,     32'h0);
    check_register("u_table.ecc_uncorrected",   dut.u_table.ecc_uncorrected,   32'h0);
    check_register("u_table.ecc_last",          dut.u_table.ecc_last,          32'h0);
  endfunction

  function automatic void count_set_groups();
    groups       = 0;
    groups_set   = 0;
    groups_clear = "";
    before_reset = 1'b1;
    check_gated_registers();
    before_reset = 1'b0;
    $display("%s: %0d of %0d gated groups away from their reset values before the reset, at them:%s",
             step, groups_set, groups, groups_clear);
  endfunction

  // -------------------------------------------------------------------------
  // Edges around the reset
  // -------------------------------------------------------------------------
  // The probe check runs at the falling edge after the core domain leaves
  // reset, before any transfer can change a register. Edges are counted from
  // that rising edge to the one that takes the next first beat.
  bit probe_armed     = 1'b0;
  bit probe_done      = 1'b0;
  int reset_entries   = 0;
  int edges_out       = -1;
  int first_beat_edge = -1;

  always @(negedge dut.core_rst_n) begin
    reset_entries++;
  end

  always @(posedge dut.core_rst_n) begin
    if (probe_armed) begin
      probe_armed = 1'b0;
      edges_out   = 0;
      @(negedge dut.core_clk);
      check_gated_registers();
      probe_done = 1'b1;
    end
  end

  always @(posedge dut.core_clk) begin
    if (edges_out >= 0 && first_beat_edge < 0) begin
      edges_out++;
      if (name_valid === 1'b1 && name_ready === 1'b1 && name_first === 1'b1) begin
        first_beat_edge = edges_out;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Power-on and table
  // -------------------------------------------------------------------------
  task automatic first_power_on();
    power_on_to_names();

    // The counters start from a write, so that a count lost at power-on is
    // left to the four-state run and this run judges the core reset alone.
    reg_write(ADDR_NAMES_IN, 32'h0);
    reg_write(ADDR_RESULTS_OUT, 32'h0);
    reg_write(ADDR_ECC_CORRECTED, 32'h0);
    reg_write(ADDR_ECC_UNCORRECTED, 32'h0);
    bench::names_accepted   = 0;
    bench::results_received = 0;
  endtask

  task automatic load_table();
    bench::add_random_rules(RULE_COUNT, 100);
    plant_errors();
  endtask

  // -------------------------------------------------------------------------
  // Steps of one reset
  // -------------------------------------------------------------------------
  task automatic count_events();
    valid_percent = 90;
    ready_percent = 70;
    void'(bench::send_text(corrected_text));
    void'(bench::send_text(uncorrected_text));
    start_stream();
    core_cycles_wait(600);
    stop_stream();
    ready_percent = 100;
    wait_results();
  endtask

  // Names held in flight by res_ready low, then the fence over them
  task automatic fence_over_held_names();
    int busy;
    ready_percent = 0;
    valid_percent = 100;
    for (int i = 0; i < HELD_NAMES; i++) begin
      void'(bench::send_text(bench::stream_pool[bench::pick(bench::stream_pool.size())]));
    end
    while (bench::beat_queue.size() > 0) begin
      @(negedge name_clk);
    end
    core_cycles_wait(300);
    reg_write(ADDR_FENCE, 32'h1);
    reg_cycles(20);
    reg_check(ADDR_FENCE, 32'h1, 32'h1);
    reg_check(ADDR_STATUS, 32'h2, 32'h2);
    busy = $countones(dut.u_table.fence_slots);
    $display("%s: fence pending on %0d slots", step, busy);
    if (busy < FEWEST_SLOTS) begin
      bench::fail_now($sformatf("%s: the fence is pending on %0d slots, fewer than %0d", step, busy, FEWEST_SLOTS));
    end
  endtask

  task automatic counters_not_zero();
    bit [15:0] addresses [4] = '{ADDR_NAMES_IN, ADDR_RESULTS_OUT, ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTED};
    bit [31:0] data;
    foreach (addresses[i]) begin
      reg_read(addresses[i], data);
      $display("%s: register 0x%03h reads %0d before the reset", step, addresses[i], data);
      if (data == 32'h0) begin
        bench::fail_now($sformatf("%s: register 0x%03h reads 0 before the reset", step, addresses[i]));
      end
    end
    reg_read(ADDR_ECC_LAST, data);
    if (!data[31]) begin
      bench::fail_now($sformatf("%s: ECC_LAST reads 0x%08h before the reset", step, data));
    end
  endtask

  // A row read leaves ROW_DATA set, and the hash seed is written without
  // telling the model. Names held before it are dropped by the reset, and
  // none leaves in between because res_ready is low.
  task automatic seed_and_row_data();
    bit [31:0] data;
    int        row;
    row = 0;
    while (row < 255 && bench::edge_image[0][0][row] == '0) begin
      row++;
    end
    bench::check_row(0, 0, row);
    reg_sync();
    reg_write(ADDR_HASH_SEED, 32'h0000_5A3C);
    reg_read(ADDR_HASH_SEED, data);
  endtask

  // The reset pin is held low for the specification's least length. With
  // first_cycle set, a name is offered while the core is still in reset, so
  // that its first beat meets the first cycle out of reset.
  task automatic reset_alone(bit first_cycle, output bit [31:0] tag);
    int entries;
    tag         = '0;
    entries     = reset_entries;
    probe_done  = 1'b0;
    probe_armed = 1'b1;
    edges_out   = -1;
    first_beat_edge = -1;
    core_cycles_wait(50);
    if (name_valid !== 1'b0 || bench::beat_queue.size() != 0) begin
      bench::fail_now($sformatf("%s: the name port is not idle before the reset", step));
    end

    count_set_groups();
    @(negedge name_clk);
    rst_n = 1'b0;
    core_cycles_wait(RESET_CYCLES);
    rst_n = 1'b1;
    bench::core_reset_taken();
    if (reset_entries == entries || dut.core_rst_n !== 1'b0) begin
      bench::fail_now($sformatf("%s: the core did not enter reset", step));
    end
    ready_percent = 100;
    if (first_cycle) begin
      tag = bench::send_text(bench::stream_pool[0]);
    end

    while (!probe_done) begin
      @(negedge name_clk);
    end
  endtask

  task automatic check_after_reset(int names, int results);
    bit [31:0] status;
    reg_read_when_ready(ADDR_PLL_STATUS, status);
    while (status[1:0] != 2'b01) begin
      reg_read(ADDR_PLL_STATUS, status);
    end
    reg_check(ADDR_FENCE, 32'h0);
    reg_check(ADDR_STATUS, 32'h0);
    reg_check(ADDR_HASH_SEED, 32'h0);
    reg_check(ADDR_ECC_CORRECTED, 32'h0);
    reg_check(ADDR_ECC_UNCORRECTED, 32'h0);
    reg_check(ADDR_ECC_LAST, 32'h0);
    reg_check(ADDR_NAMES_IN, 32'(names));
    reg_check(ADDR_RESULTS_OUT, 32'(results));
  endtask

  // -------------------------------------------------------------------------
  // Rounds
  // -------------------------------------------------------------------------
  // In the first round the registers are read with the ports idle, and a
  // name follows. In the second a name meets the first cycle out of reset,
  // and the counters read its one name and result.
  task automatic round(bit first_cycle);
    bit [31:0] tag;

    count_events();
    fence_over_held_names();
    counters_not_zero();
    seed_and_row_data();
    reset_alone(first_cycle, tag);
    if (first_cycle) begin
      wait_results();
      $display("%s: first beat taken at edge %0d after the core left reset", step, first_beat_edge);
      if (first_beat_edge < 1 || first_beat_edge > READY_EDGES) begin
        bench::report_error($sformatf("%s: first beat taken at edge %0d after the core left reset, expected 1 to %0d",
                                      step, first_beat_edge, READY_EDGES));
      end
      check_after_reset(1, 1);
    end else begin
      check_after_reset(0, 0);
      void'(bench::send_text(bench::stream_pool[0]));
      wait_results();
      reg_check(ADDR_NAMES_IN, 32'h1);
      reg_check(ADDR_RESULTS_OUT, 32'h1);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  initial begin : run
    start_run("gated reset", 200000.0);

    first_power_on();
    load_table();
    step = "reset with the ports idle";
    round(1'b0);
    step = "reset with a name in its first cycle out";
    round(1'b1);

    $display("%0d names sent, %0d results checked, %0d dropped by core resets, %0d register errors, %0d errors",
             bench::names_total, bench::results_total, bench::names_dropped, register_errors, bench::error_count);
    if (bench::error_count != 0) begin
      $display("GATED RESET FAIL: %0d errors", bench::error_count);
      $error("gated reset run failed");
    end else begin
      $display("GATED RESET PASS");
    end
    $finish;
  end

endmodule
