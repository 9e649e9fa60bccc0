// ===========================================================================
// clock_gates_steps.svh
// Edge enables, tables, traffic and run of the gate harnesses
// ===========================================================================

  // -------------------------------------------------------------------------
  // Figures of the run
  // -------------------------------------------------------------------------
  localparam int      LOCATIONS      = 8;
  localparam int      EDGE_GATES     = 32;
  localparam int      RULE_COUNT     = 24;
  localparam int      DEEP_RULES     = 6;
  localparam int      WORKLOAD_NAMES = 600;
  localparam int      RESET_TRIES    = 30;
  localparam int      REPORTED_LIMIT = 40;

  // -------------------------------------------------------------------------
  // Partition request ports and the edge SRAM gates' stated enables
  // -------------------------------------------------------------------------
  // Index [p][c] is partition copy p, channel c. Only key bits 9:8 and 0
  // enter the enables, and the ports are the same in RTL and netlist.
  logic [1:0] request_valid [4];
  logic [1:0] request_op    [4][2];
  logic [9:0] request_key   [4][2];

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

  // Partition copy p, SRAM 4c + i, with the operations of the partition's
  // request port
  localparam logic [1:0] REQUEST_LOOKUP    = 2'b00;
  localparam logic [1:0] REQUEST_ROW_CLEAR = 2'b11;

  wire [EDGE_GATES-1:0] edge_stated_enable;

  for (genvar g = 0; g < EDGE_GATES; g++) begin : g_edge_stated
    localparam int P = g / 8;
    localparam int C = (g % 8) / 4;
    localparam int I = g % 4;

    logic lookup;
    logic lookup_term;
    logic row_term;

    assign lookup      = request_op[P][C] == REQUEST_LOOKUP;
    assign lookup_term = (BUCKET_ENTRIES == 8) || (request_key[P][C][0] == 1'(I / 2));
    assign row_term    = request_op[P][C] == REQUEST_ROW_CLEAR || request_key[P][C][9:8] == 2'(I);

    assign edge_stated_enable[g] = request_valid[P][C] && (lookup ? lookup_term : row_term);
  end

  // The judge runs from the first edge out of the power-on reset, and a run
  // stopped by the bench still reports its gates.
  bit watching       = 1'b0;
  bit gates_reported = 1'b0;

  final begin
    if (!gates_reported) begin
      void'(report_gates());
    end
  end

  // -------------------------------------------------------------------------
  // Gate counts
  // -------------------------------------------------------------------------
  // A harness sets GATES, gated_clock and gate_name before this file. A
  // location is one partition copy and channel, 2 x bank + channel.
  int     rises [GATES];
  int     seen_rises [GATES];
  longint open_cycles [GATES];
  longint access_cycles [GATES];
  longint gate_errors [GATES];
  longint reset_open [LOCATIONS];
  int     reported = 0;

  initial begin
    foreach (rises[g]) begin
      rises[g]         = 0;
      seen_rises[g]    = 0;
      open_cycles[g]   = 0;
      access_cycles[g] = 0;
      gate_errors[g]   = 0;
    end
    foreach (reset_open[k]) begin
      reset_open[k] = 0;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_rises
    always @(posedge gated_clock[g]) begin
      rises[g]++;
    end
  end

  function automatic void gate_error(int g, string what);
    gate_errors[g]++;
    if (reported < REPORTED_LIMIT) begin
      reported++;
      $error("gate %s %s at %0.3f ns (%s)", gate_name[g], what, $realtime, step);
    end
  endfunction

  // Each gate must have opened, and where needs_access is set passed an
  // access, or the run proves less than it claims.
  function automatic int gate_verdict(int g, bit needs_access);
    if (gate_errors[g] != 0) begin
      $display("GATE FAIL %s: %0d cycles against its enable", gate_name[g], gate_errors[g]);
    end
    if (open_cycles[g] == 0) begin
      $display("COVER FAIL %s: never opened", gate_name[g]);
      return 1;
    end else if (needs_access && access_cycles[g] == 0) begin
      $display("COVER FAIL %s: no access", gate_name[g]);
      return 1;
    end
    return 0;
  endfunction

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
  // The check starts at the first edge out of reset, so the clear sweep is
  // judged too.
  task automatic first_power_on();
    watch_from_reset();
    power_on_to_names();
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
      $display("core reset %0d under traffic at %0.1f ns, %0d names sent", resets, $realtime, bench::names_total);
    end
    core_cycles_wait(300);
    stop_stream();
    ready_percent = 100;
    wait_results();
    $display("%0d core resets under traffic", resets);
    reg_read_when_ready(ADDR_STATUS, status);
  endtask

  task automatic end_checks();
    check_counts();
    $display("%0d names sent, %0d results checked, %0d dropped by core resets, %0d errors, at %0.1f ns",
             bench::names_total, bench::results_total, bench::names_dropped, bench::error_count, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  task automatic begin_step(string name);
    step = name;
    $display("step %s at %0.1f ns, %0d names sent, %0d core cycles", step, $realtime, bench::names_total, core_cycles);
  endtask

  // With +divider=11 the speed grade sequence raises the core clock before
  // the tables are loaded, so every gate is judged at 0.909 ns.
  initial begin : run
    int divider;
    int errors;

    divider = DIV_POWER_ON;
    void'($value$plusargs("divider=%d", divider));
    start_run($sformatf("clock gates at divider %0d", divider), 200000.0);

    first_power_on();
    if (divider != DIV_POWER_ON) begin
      begin_step($sformatf("up to divider %0d", divider));
      divider_sequence(DIV_POWER_ON, divider);
    end
    begin_step("table load");
    load_tables();
    begin_step("table ports");
    every_table_port(100, 3000);
    begin_step("workload names");
    workload_names();
    begin_step("fence, counters and errors");
    fence_and_counters();
    begin_step("mixed names and table accesses");
    mixed_names_and_table(4);
    begin_step("core resets under traffic");
    resets_in_traffic();
    begin_step("names after the resets");
    workload_names();
    end_checks();

    watching = 1'b0;
    repeat (2) @(negedge name_clk);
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
