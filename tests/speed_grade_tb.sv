// ===========================================================================
// speed_grade_tb.sv
// Divider sequence and resets at the 1.1 GHz grade
// ===========================================================================

module speed_grade_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Speed grade figures
  // -------------------------------------------------------------------------
  localparam int      PERIOD_CYCLES    = 500;
  localparam int      SWEEP_CYCLES     = 256;
  localparam int      RULE_COUNT       = 40;
  localparam int      FIRST_RULE       = 100;

  // -------------------------------------------------------------------------
  // PLL bypass pin
  // -------------------------------------------------------------------------
  always @(pll_bypass_pin) begin
    if (pll_watch && pll_bypass_pin !== 1'b0) begin
      bench::report_error("PLL bypass pin raised in mission mode");
    end
  end

  // -------------------------------------------------------------------------
  // Stopped core clock
  // -------------------------------------------------------------------------
  // A stopped core clock would leave a wait on name_clk hanging, so it ends
  // the run where the clock must run.
  realtime name_clk_edge = 0.0;

  always @(posedge name_clk) begin
    name_clk_edge = $realtime;
  end

  always @(negedge reg_clk) begin
    if (core_clock_check && name_clk_edge > 0.0 && $realtime - name_clk_edge > 1000.0) begin
      bench::fail_now($sformatf("core clock stopped for %0.0f ns (%s)", $realtime - name_clk_edge, step));
    end
  end

  // -------------------------------------------------------------------------
  // Power-on queue
  // -------------------------------------------------------------------------
  // Beats still queued at a power-on belong to names the parser sends again
  // later, except the beat on the port, which the parser holds. Its name is
  // kept whole, and taken after the clear sweep.
  function automatic void power_on_queue();
    beat_t     kept [$];
    bit [31:0] owner;
    bit        have;
    bit        removed [bit [31:0]];
    have  = beat_offered && bench::beat_queue.size() > 0;
    owner = have ? bench::beat_queue[0].owner : '0;
    foreach (bench::beat_queue[i]) begin
      if (have && bench::beat_queue[i].owner == owner) begin
        kept.push_back(bench::beat_queue[i]);
      end else if (!removed.exists(bench::beat_queue[i].owner)) begin
        removed[bench::beat_queue[i].owner] = 1'b1;
        if (bench::board.exists(bench::beat_queue[i].owner) && !bench::board[bench::beat_queue[i].owner].accepted) begin
          bench::board.delete(bench::beat_queue[i].owner);
          bench::outstanding--;
        end
      end
    end
    bench::beat_queue = kept;
    $display("power-on: %s on the name port", !have ? "no beat" : kept[0].first ? "a first beat" : "a later beat");
    // an empty edge memory after the sweep: a valid name matches nothing
    if (have && kept[0].first) begin
      bench::expect_only(owner, {48'b0, owner});
    end
  endfunction

  // -------------------------------------------------------------------------
  // Register steps
  // -------------------------------------------------------------------------
  // One read raised by hand at the current falling edge of reg_clk.
  task automatic read_now(bit [15:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    reg_drive(1'b0, address, '0);
    reg_wait(data, error, aborted);
    if (aborted) begin
      bench::report_error($sformatf("read of 0x%03h abandoned", address));
    end
  endtask

  task automatic expect_read_now(bit [15:0] address, bit [31:0] expected, string when);
    bit [31:0] data;
    bit        error;
    read_now(address, data, error);
    $display("%s: read of 0x%03h gave 0x%08h, err %0b", when, address, data, error);
    if (error || data != expected) begin
      bench::report_error($sformatf("%s: read of 0x%03h gave 0x%08h, err %0b, expected 0x%08h",
                                    when, address, data, error, expected));
    end
  endtask

  task automatic expect_error_now(bit [15:0] address, string when);
    bit [31:0] data;
    bit        error;
    read_now(address, data, error);
    $display("%s: read of 0x%03h gave 0x%08h, err %0b", when, address, data, error);
    if (!error) begin
      bench::report_error($sformatf("%s: core-side read of 0x%03h gave 0x%08h without reg_err",
                                    when, address, data));
    end
  endtask

  // Either reg_err or the reset value, never an older value.
  task automatic expect_reset_or_error_now(bit [15:0] address, string when);
    bit [31:0] data;
    bit        error;
    read_now(address, data, error);
    $display("%s: read of 0x%03h gave 0x%08h, err %0b", when, address, data, error);
    if (!error && data != 32'h0) begin
      bench::report_error($sformatf("%s: read of 0x%03h gave 0x%08h, expected reg_err or 0",
                                    when, address, data));
    end
  endtask

  // -------------------------------------------------------------------------
  // Name port after a core reset
  // -------------------------------------------------------------------------
  // Called at the falling edge of name_clk at which rst_n rises. The core
  // leaves reset at the second rising edge, so no beat may be taken at the
  // first two, and with every slot free name_ready is 1 one cycle later at
  // the latest. Whatever beat is offered counts: a later beat is taken and
  // discarded, a first beat starts a name.
  task automatic name_port_after_core_reset(string when);
    bit ready [4];
    for (int k = 0; k < 4; k++) begin
      if (k > 0) begin
        @(negedge name_clk);
      end
      #(0.05);
      ready[k] = (name_ready === 1'b1);
      if (name_valid !== 1'b1) begin
        bench::report_error($sformatf("%s: testbench offered no beat %0d cycles after rst_n rose", when, k));
      end
    end
    $display("%s: name_ready at the rising edges 1 to 4 after rst_n rose: %b %b %b %b",
             when, ready[0], ready[1], ready[2], ready[3]);
    if (ready[0] || ready[1]) begin
      bench::report_error($sformatf("%s: name_ready high before the core left reset (edges 1 and 2: %b %b)",
                                    when, ready[0], ready[1]));
    end
    if (!ready[2] && !ready[3]) begin
      bench::report_error($sformatf("%s: name_ready still low at the fourth edge after rst_n rose", when));
    end
  endtask

  // A core reset alone at a phase within the core cycle, ended at a falling
  // edge with a beat on the name port and an access raised on the register
  // port in the first cycle after.
  task automatic core_reset_running(int cycles, bit [15:0] first_address, string when);
    @(posedge name_clk);
    #(0.1 + 0.1 * real'(bench::pick(3)));
    rst_n = 1'b0;
    valid_percent = 100;
    core_cycles_wait(4);
    core_reset_seen();
    core_cycles_wait(cycles);
    @(negedge name_clk);
    rst_n = 1'b1;
    core_release_checks(first_address, when);
    valid_percent = 90;
  endtask

  task automatic core_release_checks(bit [15:0] first_address, string when);
    fork
      name_port_after_core_reset(when);
      begin
        @(negedge reg_clk);
        if (first_address == ADDR_PLL_CTRL) begin
          expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0), when);
        end else begin
          expect_reset_or_error_now(first_address, when);
        end
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Register reset alone
  // -------------------------------------------------------------------------
  // Asserted at a phase unrelated to either clock and released at a falling
  // edge of reg_clk, where the caller raises its first access.
  task automatic reg_reset_pulse(int cycles);
    #(0.37 + 0.5 * real'(bench::pick(5)));
    reg_rst_n = 1'b0;
    reg_release();
    reg_cycles(cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Power-on at the speed grade
  // -------------------------------------------------------------------------
  // The pin rises at the first rising edge of reg_clk after both pins fall,
  // and stays asserted through the reset and for 16 reg_clk cycles after
  // reg_rst_n rises. It falls 16 cycles after the register domain leaves
  // reset, at the second edge, and one edge is allowed for the pin's own
  // register. The divider returns to 10 at the next edge after the pin rises.
  task automatic watch_power_on_hold();
    int after;
    int released;
    int edges;
    bit moved;
    after    = 0;
    released = -1;
    edges    = 0;
    moved    = 1'b0;
    @(posedge reg_clk);
    #(0.1);
    while (released < 0) begin
      if (pll_rst_pin !== 1'b1) begin
        released = after;
        if (reg_rst_n !== 1'b1 || after <= PLL_HOLD_CYCLES) begin
          bench::report_error($sformatf("PLL reset pin low %0d reg_clk cycles after reg_rst_n rose (reg_rst_n %b), to be held for %0d",
                                        after, reg_rst_n, PLL_HOLD_CYCLES));
        end
      end else if (edges > 0 && pll_div_pin !== 6'(DIV_POWER_ON) && !moved) begin
        moved = 1'b1;
        bench::report_error($sformatf("PLL divider %0d while held in the power-on reset", pll_div_pin));
      end
      if (after > PLL_HOLD_CYCLES + 3) begin
        bench::report_error($sformatf("PLL reset pin still held %0d reg_clk cycles after reg_rst_n rose", after));
        break;
      end
      @(posedge reg_clk);
      edges++;
      if (reg_rst_n === 1'b1) begin
        after++;
      end
      #(0.1);
    end
    $display("power-on: PLL reset pin released at the rising edge %0d of reg_clk after reg_rst_n rose", released);
  endtask

  // name_ready, res_valid and reg_ack are 0 within a reg_clk period after
  // the second pin falls, and stay 0 while both are low.
  task automatic watch_power_on_ports();
    #(reg_period);
    while (rst_n === 1'b0 && reg_rst_n === 1'b0) begin
      if (name_ready !== 1'b0 || res_valid !== 1'b0 || reg_ack !== 1'b0) begin
        bench::report_error($sformatf("during the power-on reset name_ready %b res_valid %b reg_ack %b",
                                      name_ready, res_valid, reg_ack));
      end
      #(0.25);
    end
  endtask

  // The first name after a power-on waits for the clear sweep, which starts
  // when the core leaves reset, two core_clk edges after lock.
  longint lock_cycles = 0;

  always @(posedge dut.u_pll.lock) begin
    lock_cycles = core_cycles;
  end

  task automatic watch_first_name(bit [31:0] tag);
    realtime start;
    longint  cycles;
    start = $realtime;
    while (!bench::board[tag].accepted) begin
      @(negedge reg_clk);
      if ($realtime - start > 20000.0) begin
        bench::fail_now("no name taken within 20 us of the power-on");
      end
    end
    cycles = longint'(bench::board[tag].accept_cycle) - lock_cycles;
    $display("power-on: first name taken %0d core_clk cycles after lock", cycles);
    if (cycles < SWEEP_CYCLES + 2) begin
      bench::report_error($sformatf("first name taken %0d cycles after lock, before a clear sweep could have ended",
                                    cycles));
    end
  endtask

  // Both resets fall together just after a rising edge of name_clk, so no
  // transfer is half seen by the monitors, and preferably while a beat
  // waits on the name port. They rise together at a falling edge of reg_clk
  // six cycles later, with an access raised there. The table and the
  // actions are lost.
  task automatic power_on_at_grade(bit core_side_first);
    bit [31:0] first_tag;
    reg_sync();
    for (int i = 0; i < 2000; i++) begin
      @(posedge name_clk);
      #(0.2);
      if (beat_offered) begin
        break;
      end
    end
    streaming        = 1'b0;
    core_clock_check = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_seen();
    power_on_queue();
    bench::power_on_reset();
    bench::stream_pool.delete();
    void'(bench::send_text({bench::random_label(6), ".", bench::random_label(3)}));
    foreach (bench::beat_queue[i]) begin
      if (bench::beat_queue[i].first) begin
        first_tag = bench::beat_queue[i].owner;
        break;
      end
    end
    fork
      watch_power_on_hold();
      watch_power_on_ports();
    join_none
    reg_cycles(6);
    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    fork
      watch_first_name(first_tag);
      begin
        if (core_side_first) begin
          expect_error_now(ADDR_EDGE0_LO, step);
        end else begin
          expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0), step);
        end
        reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
        reg_check(ADDR_PLL_STATUS, 32'h2);
        reg_check_error(1'b0, ADDR_HASH_SEED);
        poll_status(32'h1, 32'h3);
      end
    join
    wait_results();
    core_running(DIV_POWER_ON);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
    check_pll_pins(1'b0, DIV_POWER_ON, 1'b0, "after the power-on");
    measure_clocks(PERIOD_CYCLES, POWER_ON_PERIOD);
    load_table(FIRST_RULE + 200);
  endtask

  // -------------------------------------------------------------------------
  // Start of every run
  // -------------------------------------------------------------------------
  task automatic load_table(int first_rule);
    bench::add_random_rules(RULE_COUNT, first_rule);
    bench::write_action(0, bench::action_value(0));
    flush_table();
  endtask

  task automatic power_on();
    power_on_with_pll();
    pll_watch = 1'b1;
    measure_clocks(PERIOD_CYCLES, POWER_ON_PERIOD);
    load_table(FIRST_RULE);
  endtask

  task automatic traffic();
    valid_percent = 90;
    ready_percent = 70;
    start_stream();
    core_cycles_wait(300);
  endtask

  task automatic end_checks();
    stop_stream();
    ready_percent = 100;
    wait_results();
    core_cycles_wait(300);
    check_counts();
    check_dropped();
    $display("%0d names sent, %0d results checked, %0d errors, at %0.1f ns",
             bench::names_total, bench::results_total, bench::error_count, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // speed_divider: the divider sequence to 11 in mid-traffic
  // -------------------------------------------------------------------------
  task automatic test_speed_divider();
    traffic();

    step = "divider 11 written with reset 0 while the PLL runs";
    pll_kept = 1'b1;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
    core_cycles_wait(200);
    pll_kept = 1'b0;

    // the divider of the write that raises reset is ignored too
    step = "reset write carrying divider 11";
    pll_hold(DIV_GRADE, DIV_POWER_ON);
    reg_cycles(10);
    step = "divider 11 written with reset held";
    pll_divider(DIV_GRADE);
    reg_cycles(10);
    step = "release at divider 11";
    pll_release(DIV_GRADE);
    poll_status(32'h1, 32'h3);
    core_running(DIV_GRADE);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "divider 11 running");
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);

    step = "traffic at divider 11";
    core_cycles_wait(1500);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // speed_core_reset: rst_n alone during the sequence and at divider 11
  // -------------------------------------------------------------------------
  task automatic test_speed_core_reset();
    traffic();
    reg_write(ADDR_EDGE0_LO, 32'h5EED_C0DE);
    bench::staging_known[0] = 1'b0;

    step = "rst_n held from mid-traffic through the sequence";
    @(posedge name_clk);
    #(0.3);
    rst_n = 1'b0;
    core_cycles_wait(4);
    core_reset_seen();
    pll_hold(DIV_POWER_ON, DIV_POWER_ON);
    pll_divider(DIV_GRADE);
    pll_release(DIV_GRADE);
    poll_status(32'h1, 32'h1);
    reg_check(ADDR_PLL_STATUS, 32'h3);
    reg_check_error(1'b0, ADDR_HASH_SEED);
    core_period      = ref_period / real'(DIV_GRADE);
    last_core_edge   = 0.0;
    core_clock_check = 1'b1;
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);

    step = "rst_n released after lock at divider 11";
    valid_percent = 100;
    @(negedge name_clk);
    rst_n = 1'b1;
    core_release_checks(ADDR_EDGE0_LO, step);
    valid_percent = 90;
    poll_status(32'h1, 32'h3);
    reg_check(ADDR_EDGE0_LO, 32'h0);
    core_running(DIV_GRADE);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    core_cycles_wait(800);

    step = "core reset at divider 11";
    pll_kept = 1'b1;
    reg_write(ADDR_EDGE0_LO, 32'h5EED_0011);
    core_reset_running(20, ADDR_EDGE0_LO, step);
    poll_status(32'h1, 32'h3);
    reg_check(ADDR_EDGE0_LO, 32'h0);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    core_cycles_wait(600);

    step = "short core reset at divider 11";
    core_reset_running(7, ADDR_PLL_CTRL, step);
    poll_status(32'h1, 32'h3);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "after the core resets");
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);
    pll_kept = 1'b0;
    core_cycles_wait(600);

    // With the core clock stopped the first pulse may be missed, and the
    // core is in reset anyway, so only the PLL side is checked.
    step = "down to divider 10";
    divider_sequence(DIV_GRADE, DIV_POWER_ON);
    measure_clocks(PERIOD_CYCLES, POWER_ON_PERIOD);
    step = "rst_n pulse with the PLL held";
    pll_hold(DIV_POWER_ON, DIV_POWER_ON);
    pll_kept = 1'b1;
    rst_n = 1'b0;
    reg_cycles(6);
    rst_n = 1'b1;
    reg_cycles(2);
    pll_kept = 1'b0;
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    reg_check(ADDR_PLL_STATUS, 32'h2);
    pll_divider(DIV_GRADE);
    pll_release(DIV_GRADE);
    reg_cycles(4);
    step = "rst_n pulse while the PLL locks";
    pll_kept = 1'b1;
    rst_n = 1'b0;
    reg_cycles(4);
    rst_n = 1'b1;
    pll_kept = 1'b0;
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    poll_status(32'h1, 32'h3);
    core_running(DIV_GRADE);
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "after the pulses in the sequence");
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);

    step = "traffic at divider 11";
    core_cycles_wait(800);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // speed_register_reset: reg_rst_n alone during the sequence and at 11
  // -------------------------------------------------------------------------
  task automatic test_speed_register_reset();
    bit     acknowledged;
    longint dropped_before;

    traffic();

    // The access gets no acknowledge, and the sequence goes on.
    step = "register reset during the reset write";
    core_clock_check = 1'b0;
    @(negedge reg_clk);
    reg_drive(1'b1, ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    acknowledged = 1'b0;
    repeat (2) begin
      @(negedge reg_clk);
      acknowledged |= (reg_ack === 1'b1);
    end
    if (acknowledged) begin
      bench::fail_now("testbench: the reset write was acknowledged before the register reset");
    end
    #(0.37);
    reg_rst_n = 1'b0;
    reg_release();
    reg_cycles(5);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1), step);
    reg_cycles(4);
    check_pll_pins(1'b1, DIV_POWER_ON, 1'b0, step);
    core_reset_seen();
    expect_core_stopped = 1'b1;
    reg_check(ADDR_PLL_STATUS, 32'h2);

    step = "register reset with the PLL held at divider 11";
    pll_divider(DIV_GRADE);
    pll_kept = 1'b1;
    reg_reset_pulse(6);
    expect_error_now(ADDR_EDGE0_LO, step);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b1));
    check_pll_pins(1'b1, DIV_GRADE, 1'b0, step);
    pll_kept = 1'b0;

    step = "register reset while the PLL locks";
    pll_release(DIV_GRADE);
    reg_cycles(2);
    pll_kept = 1'b1;
    reg_reset_pulse(4);
    expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0), step);
    poll_status(32'h1, 32'h3);
    core_running(DIV_GRADE);
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "after the register resets in the sequence");
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);
    core_cycles_wait(600);

    // Names carry on, and the next core-side access completes with its data.
    dropped_before = bench::names_dropped;
    reg_write(ADDR_EDGE0_LO, 32'hC0DE_0B11);
    bench::staging_known[0] = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      step = $sformatf("register reset %0d cycles into a core-side read at divider 11", k);
      @(negedge reg_clk);
      reg_drive(1'b0, ADDR_EDGE1_LO, '0);
      for (int i = 0; i < k; i++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          break;
        end
      end
      reg_reset_pulse(3 + k % 2);
      expect_read_now(ADDR_EDGE0_LO, 32'hC0DE_0B11, step);
      reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
      core_cycles_wait(200);
    end

    step = "request held through a register reset at divider 11";
    @(negedge reg_clk);
    #(0.37);
    reg_rst_n = 1'b0;
    reg_release();
    reg_cycles(2);
    reg_drive(1'b0, ADDR_PLL_CTRL, '0);
    reg_cycles(5);
    reg_rst_n = 1'b1;
    expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0), step);
    reg_check(ADDR_PLL_STATUS, 32'h1);
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "after the register resets at divider 11");
    pll_kept = 1'b0;
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);

    step = "traffic at divider 11";
    core_cycles_wait(600);
    stop_stream();
    wait_results();
    if (bench::names_dropped != dropped_before) begin
      bench::report_error($sformatf("%0d names dropped by register resets", bench::names_dropped - dropped_before));
    end
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // speed_both_resets: a power-on at divider 11 in mid-traffic
  // -------------------------------------------------------------------------
  task automatic test_speed_both_resets();
    traffic();
    step = "up to divider 11";
    divider_sequence(DIV_POWER_ON, DIV_GRADE);
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);
    core_cycles_wait(600);
    step = "power-on at divider 11, register-domain access first";
    power_on_at_grade(1'b0);

    traffic();
    step = "up to divider 11 again";
    divider_sequence(DIV_POWER_ON, DIV_GRADE);
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);
    core_cycles_wait(600);
    step = "power-on at divider 11, core-side access first";
    power_on_at_grade(1'b1);

    step = "traffic at divider 10";
    traffic();
    core_cycles_wait(600);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  initial begin : run
    string test_name;

    start_test(150000.0, test_name);
    power_on();
    case (test_name)
      "speed_divider":        test_speed_divider();
      "speed_core_reset":     test_speed_core_reset();
      "speed_register_reset": test_speed_register_reset();
      "speed_both_resets":    test_speed_both_resets();
      default:                bench::fail_now($sformatf("unknown test %s", test_name));
    endcase

    if (bench::error_count == 0) begin
      $display("SPEED GRADE PASS %s", test_name);
    end else begin
      bench::fail_now($sformatf("%0d errors", bench::error_count));
    end
    $finish;
  end

endmodule
