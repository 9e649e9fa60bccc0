// ===========================================================================
// millau_dnm_tb.sv
// Self-checking top-level testbench of the name matcher
// ===========================================================================

module millau_dnm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Ports of the matcher
  // -------------------------------------------------------------------------
  logic         ref_clk    = 1'b0;
  logic         rst_n      = 1'b0;
  logic         reg_rst_n  = 1'b0;

  wire          name_clk;
  logic         name_valid = 1'b0;
  wire          name_ready;
  logic         name_first = 1'b0;
  logic         name_last  = 1'b0;
  logic [3:0]   name_bytes = '0;
  logic [127:0] name_data  = '0;
  logic [31:0]  name_tag   = '0;

  logic         reg_clk    = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;

  wire          res_clk;
  wire          res_valid;
  logic         res_ready  = 1'b0;
  wire  [79:0]  res_data;

  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [11:0]  scan_in    = '0;
  wire  [11:0]  scan_out;

  millau_dnm dut (
    .ref_clk    (ref_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .name_clk   (name_clk),
    .name_valid (name_valid),
    .name_ready (name_ready),
    .name_first (name_first),
    .name_last  (name_last),
    .name_bytes (name_bytes),
    .name_data  (name_data),
    .name_tag   (name_tag),
    .reg_clk    (reg_clk),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .res_clk    (res_clk),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  realtime ref_period = 10.0;
  realtime reg_period = 5.0;

  task automatic run_clocks();
    fork
      forever begin
        #(ref_period / 2.0);
        ref_clk = ~ref_clk;
      end
      begin
        // reg_clk starts off the reference edges, as from another source
        #(1.3);
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  endtask

  `include "dnm_tb_model.svh"
  `include "dnm_tb_table.svh"
  `include "dnm_tb_board.svh"
  `include "dnm_tb_driver.svh"
  `include "dnm_tb_grade.svh"
  `include "dnm_tb_tests.svh"
  `include "dnm_tb_buckets.svh"
  `include "dnm_tb_regport.svh"
  `include "dnm_tb_cover.svh"

  // -------------------------------------------------------------------------
  // Power-on
  // -------------------------------------------------------------------------
  // Both resets low together start the PLL, the core and the clear sweep.
  longint power_on_cycles = 0;

  task automatic power_on_release();
    checks_on        = 1'b0;
    core_clock_check = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_release();
    bench::core_reset_taken();
    bench::power_on_reset();
    #(100.0);
    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    power_on_cycles = core_cycles;
  endtask

  task automatic power_on_ready();
    realtime start;
    start = $realtime;
    while (name_ready !== 1'b1) begin
      @(negedge reg_clk);
      if ($realtime - start > 20000.0) begin
        bench::fail_now("name_ready did not rise after power-on");
      end
    end
    $display("power-on: name_ready after %0.1f ns and %0d core cycles", $realtime - start, core_cycles - power_on_cycles);
    if (core_cycles - power_on_cycles < 256) begin
      bench::report_error("name_ready rose before a clear sweep could have run");
    end
    if ($isunknown({name_clk, name_ready, reg_ack, res_clk, res_valid, scan_out})) begin
      bench::report_error("an output is unknown after reset");
    end
    checks_on        = 1'b1;
    core_period      = ref_period / 10.0;
    last_core_edge   = 0.0;
    core_clock_check = 1'b1;
  endtask

  task automatic power_on();
    power_on_release();
    reg_check(ADDR_PLL_STATUS, 32'h2, 32'h3);
    power_on_ready();

    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_PLL_CTRL, 32'h0000_0A00);
    reg_check(ADDR_PLL_STATUS, 32'h1, 32'h3);
    reg_check(ADDR_STATUS, 32'h0, 32'h7);
    reg_check(ADDR_NAMES_IN, 32'h0);
    reg_check(ADDR_RESULTS_OUT, 32'h0);
    reg_check(ADDR_ECC_LAST, 32'h0, 32'h8000_0000);
    bench::write_action(0, bench::action_value(0));
    reg_sync();
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------
  task automatic final_checks();
    bit [31:0] names_in;
    bit [31:0] results_out;
    streaming = 1'b0;
    ready_percent = 100;
    wait_results();
    core_cycles_wait(300);
    reg_read(ADDR_NAMES_IN, names_in);
    reg_read(ADDR_RESULTS_OUT, results_out);
    if (names_in != 32'(bench::names_accepted) || results_out != 32'(bench::results_received)) begin
      bench::report_error($sformatf("NAMES_IN %0d and RESULTS_OUT %0d, the testbench counted %0d and %0d",
                                    names_in, results_out, bench::names_accepted, bench::results_received));
    end
    check_ecc_counters();
    if (bench::outstanding != 0) begin
      bench::report_error($sformatf("%0d results missing", bench::outstanding));
    end
    $display("%0d names sent, %0d results checked, %0d dropped by core resets, %0d errors",
             bench::names_total, bench::results_total, bench::names_dropped, bench::error_count);
  endtask

  // -------------------------------------------------------------------------
  // Bench state between tests of one run
  // -------------------------------------------------------------------------
  // Every test after the first starts from its own power-on, with the
  // drivers and the traffic pool as at the start of a run.
  task automatic fresh_start();
    checks_on           = 1'b0;
    core_clock_check    = 1'b0;
    expect_core_stopped = 1'b0;
    streaming           = 1'b0;
    hold_last_beat      = 1'b0;
    valid_percent       = 100;
    ready_percent       = 100;
    stream_depth        = 24;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    grade_watch         = 1'b0;
    bench::latency_bound = 1'b0;
    bench::stream_pool.delete();
    bench::core_reset_taken();
  endtask

  task automatic run_test(string test_name);
    case (test_name)
      "workload":          test_workload();
      "labels":            test_labels();
      "table_update":      test_table_update();
      "fence":             test_fence();
      "rewrite":           test_rewrite();
      "reg_reset":         test_reg_reset();
      "handshake_reset":   test_handshake_reset();
      "core_reset":        test_core_reset();
      "backpressure":      test_backpressure();
      "ecc":               test_ecc();
      "names":             test_names();
      "slots":             test_slots();
      "sweep_ops":         test_sweep_ops();
      "seed_walks":        test_seed_walks();
      "sweep_names":       test_sweep_names();
      "rowop_first":       test_rowop_first();
      "row_select":        test_row_select();
      "sweep_reset":       test_sweep_reset();
      "full_buckets":      test_full_buckets();
      "speed_divider":     test_speed_divider();
      "speed_both_resets": test_speed_both_resets();
      "core_reset_access": test_core_reset_access();
      "reset_in_realign":  test_reset_in_realign();
      "command_corners":   test_command_corners();
      "capture_power_on":  test_capture_power_on();
      "realign_held":      test_realign_held();
      "realign_slow":      test_realign_slow();
      default:             bench::fail_now($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  // The test plusarg names one test, or several separated by commas.
  initial begin : run
    string   test_list;
    string   tests [$];
    string   period_text;
    int      seed;
    int      start;
    realtime limit_ns;

    test_list = "workload";
    void'($value$plusargs("test=%s", test_list));
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    // The partition's runs pass the core clock's period at divider 11. The
    // reference is eleven times it, rounded to 10 ps, so that 0.909 ns gives
    // the same 10 ns reference as the top.
    if ($value$plusargs("period_ns=%s", period_text)) begin
      ref_period = period_text.atoreal();
      if (ref_period < 5.0) begin
        ref_period = real'($rtoi(ref_period * real'(DIV_GRADE) * 100.0 + 0.5)) / 100.0;
      end
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench::seed_random(seed);
    bench::next_tag = bench::test_random();
    $display("test %s, seed %0d, ref_clk %0.3f ns", test_list, seed, ref_period);

    run_clocks();
    limit_ns = 0.0;
    foreach (tests[i]) begin
      limit_ns += (tests[i] == "table_update") ? 300000.0 : 200000.0;
    end
    fork
      begin
        #(limit_ns);
        bench::fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_list, limit_ns));
      end
    join_none

    bench::check_known_answers();
    foreach (tests[i]) begin
      if (i > 0) begin
        fresh_start();
      end
      $display("test %s at %0.1f ns", tests[i], $realtime);
      power_on();
      run_test(tests[i]);
      final_checks();
    end

    if (bench::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      bench::fail_now($sformatf("%0d errors", bench::error_count));
    end
    $finish;
  end

endmodule
