// ===========================================================================
// dnm_harness.svh
// Run start, power-on and divider steps of the harnesses
// ===========================================================================

  // -------------------------------------------------------------------------
  // Clock and reset figures
  // -------------------------------------------------------------------------
  localparam int      DIV_POWER_ON    = 10;
  localparam int      DIV_GRADE       = 11;
  localparam realtime POWER_ON_PERIOD = 1.0;
  localparam realtime GRADE_PERIOD    = 0.909;
  localparam int      PLL_HOLD_CYCLES = 16;
  localparam int      LOCK_POLLS      = 200;
  localparam realtime SWEEP_LIMIT     = 20000.0;

  string step = "power-on";

  function automatic bit [31:0] pll_ctrl(int div, bit reset, bit bypass = 1'b0);
    return {18'b0, 6'(div), 6'b0, bypass, reset};
  endfunction

  // -------------------------------------------------------------------------
  // Start of a run
  // -------------------------------------------------------------------------
  task automatic start_run(string title, realtime limit);
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench::seed_random(seed);
    bench::next_tag = bench::test_random();
    $display("%s, seed %0d", title, seed);

    run_clocks();
    fork
      begin
        #(limit);
        bench::fail_now($sformatf("watchdog: %s still running at step: %s", title, step));
      end
    join_none
  endtask

  // A run of a harness with several tests, named by +test=NAME
  task automatic start_test(realtime limit, output string test_name);
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    start_run({"test ", test_name}, limit);
    bench::check_known_answers();
  endtask

  // -------------------------------------------------------------------------
  // Power-on
  // -------------------------------------------------------------------------
  // Both pins low together, then released together at a falling edge of
  // reg_clk. The PLL locks at divider 10 and the clear sweep follows.
  task automatic power_on_release();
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
  endtask

  task automatic wait_sweep();
    realtime start;
    start = $realtime;
    while (name_ready !== 1'b1) begin
      @(negedge reg_clk);
      if ($realtime - start > SWEEP_LIMIT) begin
        bench::fail_now($sformatf("%s: name_ready still low %0.0f ns after the core left reset", step, SWEEP_LIMIT));
      end
    end
  endtask

  task automatic power_on_ready();
    reg_check(ADDR_PLL_STATUS, 32'h2);
    wait_sweep();
    checks_on = 1'b1;
    reg_check(ADDR_ID, ID_VALUE);
  endtask

  task automatic core_clock_at(int div);
    core_period      = ref_period / real'(div);
    last_core_edge   = 0.0;
    core_clock_check = 1'b1;
  endtask

  // Up to the first name at divider 10, with action 0 written
  task automatic power_on_to_names();
    bit [31:0] status;
    power_on_release();
    power_on_ready();
    reg_read_when_ready(ADDR_STATUS, status);
    core_clock_at(DIV_POWER_ON);
    bench::write_action(0, bench::action_value(0));
    reg_sync();
  endtask

  // Up to the first name at divider 10, with the PLL control checked
  task automatic power_on_with_pll();
    power_on_release();
    power_on_ready();
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
    reg_check(ADDR_PLL_STATUS, 32'h1);
    core_running(DIV_POWER_ON);
    check_pll_pins(1'b0, DIV_POWER_ON, 1'b0, "after the first power-on");
  endtask

  // -------------------------------------------------------------------------
  // PLL pins and status
  // -------------------------------------------------------------------------
  wire       pll_rst_pin    = dut.u_pll.rst;
  wire [5:0] pll_div_pin    = dut.u_pll.div;
  wire       pll_bypass_pin = dut.u_pll.bypass;

  // With pll_watch set, the divider may move only while the PLL is held,
  // and with pll_kept set neither pin may move. A divider move is judged
  // 1 ps later, so the order in which the simulator updates two pins in one
  // instant cannot hide a move at the edge that raises the reset pin.
  bit      pll_watch    = 1'b0;
  bit      pll_kept     = 1'b0;
  realtime pll_rst_rise = 0.0;

  always @(pll_rst_pin) begin
    if (pll_rst_pin === 1'b1) begin
      pll_rst_rise = $realtime;
    end
    if (pll_kept) begin
      bench::report_error($sformatf("PLL reset pin moved to %b where the PLL keeps its state (%s)", pll_rst_pin, step));
    end
  end

  always @(pll_div_pin) begin
    realtime  moved;
    bit [5:0] value;
    moved = $realtime;
    value = pll_div_pin;
    if (pll_watch) begin
      #(0.001);
      if (pll_kept) begin
        bench::report_error($sformatf("PLL divider moved to %0d where the PLL keeps its state (%s)", value, step));
      end
      if (pll_rst_pin !== 1'b1) begin
        bench::report_error($sformatf("PLL divider moved to %0d at %0.3f ns while the PLL runs (%s)",
                                      value, moved, step));
      end else if (pll_rst_rise >= moved) begin
        bench::report_error($sformatf("PLL divider moved to %0d at %0.3f ns, the instant the PLL reset pin rose, so the PLL was not yet held (%s)",
                                      value, moved, step));
      end
    end
  end

  task automatic check_pll_pins(bit reset, int div, bit bypass, string when);
    if (pll_rst_pin !== reset || pll_div_pin !== 6'(div) || pll_bypass_pin !== bypass) begin
      bench::report_error($sformatf("%s: PLL pins rst %b div %0d bypass %b, expected rst %b div %0d bypass %b",
                                    when, pll_rst_pin, pll_div_pin, pll_bypass_pin, reset, div, bypass));
    end
  endtask

  // Polls PLL_STATUS until the bits under the mask read as expected.
  task automatic poll_status(bit [31:0] expected, bit [31:0] mask);
    bit [31:0] data;
    int        polls;
    polls = 0;
    reg_read(ADDR_PLL_STATUS, data);
    while ((data & mask) != expected) begin
      polls++;
      if (polls > LOCK_POLLS) begin
        bench::fail_now($sformatf("%s: PLL_STATUS reads 0x%08h after %0d polls, expected 0x%08h under 0x%08h",
                                  step, data, polls, expected, mask));
      end
      reg_read(ADDR_PLL_STATUS, data);
    end
  endtask

  // Once PLL_STATUS[1] reads 0 the next core-side access completes.
  task automatic core_running(int div);
    reg_check(ADDR_HASH_SEED, 32'h0);
    core_cycles_wait(16);
    core_clock_at(div);
  endtask

  // -------------------------------------------------------------------------
  // Forwarded clock periods
  // -------------------------------------------------------------------------
  // Mean and edge to edge period of name_clk or res_clk over a number of
  // cycles, judged against the expected period where judged is set
  localparam realtime MEAN_TOLERANCE = 0.002;
  localparam realtime EDGE_TOLERANCE = 0.005;

  task automatic measure_clock(bit result_side, int cycles, realtime expected, bit judged, output realtime period);
    realtime start;
    realtime last;
    realtime now;
    realtime least;
    realtime most;
    string   name;
    name  = result_side ? "res_clk" : "name_clk";
    least = 1.0e9;
    most  = 0.0;
    if (result_side) @(posedge res_clk); else @(posedge name_clk);
    start = $realtime;
    last  = start;
    repeat (cycles) begin
      if (result_side) @(posedge res_clk); else @(posedge name_clk);
      now   = $realtime;
      least = (now - last < least) ? now - last : least;
      most  = (now - last > most) ? now - last : most;
      last  = now;
    end
    period = (last - start) / real'(cycles);
    $display("%s: %s period %0.4f ns over %0d cycles (%0.4f to %0.4f), expected %0.3f ns",
             step, name, period, cycles, least, most, expected);
    if (judged && (period > expected + MEAN_TOLERANCE || period < expected - MEAN_TOLERANCE
                   || least < expected - EDGE_TOLERANCE || most > expected + EDGE_TOLERANCE)) begin
      bench::report_error($sformatf("%s: %s period %0.4f ns (%0.4f to %0.4f), expected %0.3f ns",
                                    step, name, period, least, most, expected));
    end
  endtask

  task automatic measure_clocks(int cycles, realtime expected);
    realtime name_period;
    realtime result_period;
    fork
      measure_clock(1'b0, cycles, expected, 1'b1, name_period);
      measure_clock(1'b1, cycles, expected, 1'b1, result_period);
    join
  endtask

  // -------------------------------------------------------------------------
  // Names dropped by a core reset
  // -------------------------------------------------------------------------
  // A core reset drops every name in flight and every result not yet taken,
  // so none of these names may return a result later.
  bit dropped [bit [31:0]];

  function automatic void core_reset_seen();
    foreach (bench::board[tag]) begin
      if (bench::board[tag].accepted && !bench::board[tag].seen) begin
        dropped[tag] = 1'b1;
      end
    end
    bench::core_reset_taken();
  endfunction

  function automatic void check_dropped();
    int returned;
    returned = 0;
    foreach (dropped[tag]) begin
      if (bench::board.exists(tag) && bench::board[tag].seen) begin
        returned++;
        if (returned <= 5) begin
          bench::report_error($sformatf("a name in flight across a core reset returned a result: %s",
                                        bench::describe(bench::board[tag].received)));
        end
      end
    end
    $display("%0d names dropped by core resets, %0d of them returned a result", dropped.num(), returned);
  endfunction

  // -------------------------------------------------------------------------
  // Divider sequence
  // -------------------------------------------------------------------------
  // The reset write is acknowledged only with the core in reset and the PLL
  // held, so the names in flight are dropped by then.
  task automatic pll_hold(int div_field, int div_now);
    core_clock_check = 1'b0;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(div_field, 1'b1));
    core_reset_seen();
    check_pll_pins(1'b1, div_now, 1'b0, "reset write acknowledged");
    expect_core_stopped = 1'b1;
    reg_check(ADDR_PLL_CTRL, pll_ctrl(div_now, 1'b1));
    reg_check(ADDR_PLL_STATUS, 32'h2);
    reg_check_error(1'b0, ADDR_HASH_SEED);
  endtask

  task automatic pll_divider(int div);
    reg_write(ADDR_PLL_CTRL, pll_ctrl(div, 1'b1));
    reg_check(ADDR_PLL_CTRL, pll_ctrl(div, 1'b1));
    check_pll_pins(1'b1, div, 1'b0, "divider write");
  endtask

  // The release does not wait for lock, which comes 32 ref_clk cycles later.
  task automatic pll_release(int div);
    expect_core_stopped = 1'b0;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(div, 1'b0));
    reg_check(ADDR_PLL_STATUS, 32'h2);
    check_pll_pins(1'b0, div, 1'b0, "release write");
  endtask

  task automatic divider_sequence(int div_before, int div);
    pll_hold(div_before, div_before);
    pll_divider(div);
    pll_release(div);
    poll_status(32'h1, 32'h3);
    core_running(div);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(div, 1'b0));
    $display("divider %0d set at %0.1f ns", div, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Planted errors
  // -------------------------------------------------------------------------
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

  // -------------------------------------------------------------------------
  // Counters at the end of a run
  // -------------------------------------------------------------------------
  task automatic check_counts();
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
  endtask
