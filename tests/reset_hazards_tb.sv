// ===========================================================================
// reset_hazards_tb.sv
// Power-on and scan capture hazards of the register port
// ===========================================================================

module reset_hazards_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Figures of the runs
  // -------------------------------------------------------------------------
  localparam int        PERIOD_CYCLES    = 200;
  localparam int        SYNC_EDGES       = 2;
  localparam int        RULE_COUNT       = 30;
  localparam bit [31:0] PLL_CTRL_RESET   = 32'h0000_0A00;

  int phases     = 10;
  int first_rule = 100;

  // -------------------------------------------------------------------------
  // PLL pins
  // -------------------------------------------------------------------------
  wire       pll_stop       = dut.u_resets.core_stop_req;

  // PLL_CTRL as the register port drives it, with test_mode at 0
  wire [31:0] pll_ctrl_driven = {18'b0, pll_div_pin, 6'b0, pll_bypass_pin, pll_stop};

  // -------------------------------------------------------------------------
  // Register steps
  // -------------------------------------------------------------------------
  // One access raised by hand at the current falling edge of reg_clk
  task automatic access_now(bit write, bit [15:0] address, bit [31:0] value,
                            output bit [31:0] data, output bit error);
    bit aborted;
    reg_drive(write, address, value);
    reg_wait(data, error, aborted);
    if (aborted) begin
      bench::report_error($sformatf("%s: access to 0x%03h abandoned", step, address));
    end
  endtask

  task automatic expect_read_now(bit [15:0] address, bit [31:0] expected, string when);
    bit [31:0] data;
    bit        error;
    access_now(1'b0, address, '0, data, error);
    $display("%s: read of 0x%03h gave 0x%08h, err %0b", when, address, data, error);
    if (error || data != expected) begin
      bench::report_error($sformatf("%s: read of 0x%03h gave 0x%08h, err %0b, expected 0x%08h",
                                    when, address, data, error, expected));
    end
  endtask

  task automatic core_out_of_reset(int div);
    poll_status(32'h1, 32'h3);
    core_running(div);
  endtask

  // -------------------------------------------------------------------------
  // Divider sequence
  // -------------------------------------------------------------------------
  // Steps 1 and 2, with the PLL left held at divider 11
  task automatic hold_at_grade();
    core_clock_check = 1'b0;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    bench::core_reset_taken();
    expect_core_stopped = 1'b1;
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b1));
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b1));
    check_pll_pins(1'b1, DIV_GRADE, 1'b0, "divider 11 taken");
  endtask

  // Step 3. The write is taken at the rising edge that raises reg_ack, and
  // the PLL reset pin falls at the next edge.
  task automatic release_at_grade(output realtime taken);
    expect_core_stopped = 1'b0;
    fork
      reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    join_none
    @(posedge reg_ack);
    taken = $realtime;
  endtask

  task automatic raise_to_grade();
    realtime taken;
    hold_at_grade();
    release_at_grade(taken);
    reg_sync();
    core_out_of_reset(DIV_GRADE);
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, "divider 11 running");
  endtask

  // -------------------------------------------------------------------------
  // Power-on, edge by edge
  // -------------------------------------------------------------------------
  // Started as both reset pins fall. The PLL reset pin must be asserted
  // from the first reg_clk edge, and the divider must be 10 from the second
  // while the pins are low. With edge_order the divider keeps its value at
  // the first edge and PLL_CTRL reads as reset from the second. The pin is
  // held through the 18th edge after reg_rst_n rises (two synchronizer
  // edges and 16 cycles), falls by the 19th plus late_edges if released is
  // set, and the PLL then starts at divider 10 without bypass.
  bit power_on_watched = 1'b1;

  task automatic watch_power_on(bit [5:0] div_before, bit edge_order, bit released, int late_edges);
    int edges;
    int after;
    bit reported;
    edges    = 0;
    after    = 0;
    reported = 1'b0;
    forever begin
      @(posedge reg_clk);
      #(0.1);
      edges++;
      if (reg_rst_n === 1'b1) begin
        after++;
      end

      if (edges == 1) begin
        if (pll_rst_pin !== 1'b1) begin
          bench::report_error($sformatf("%s: PLL reset pin %b after the first reg_clk edge of the power-on",
                                        step, pll_rst_pin));
        end
        if (edge_order && pll_div_pin !== div_before) begin
          bench::report_error($sformatf("%s: PLL divider %0d after the first reg_clk edge of the power-on, the edge that asserts the PLL reset pin, expected %0d",
                                        step, pll_div_pin, div_before));
        end
      end
      if (edges == 2 && edge_order && pll_ctrl_driven !== PLL_CTRL_RESET) begin
        bench::report_error($sformatf("%s: PLL_CTRL 0x%08h after the second reg_clk edge of the power-on, expected 0x%08h",
                                      step, pll_ctrl_driven, PLL_CTRL_RESET));
      end
      if (edges >= 2 && reg_rst_n === 1'b0 && pll_div_pin !== 6'(DIV_POWER_ON) && !reported) begin
        reported = 1'b1;
        bench::report_error($sformatf("%s: PLL divider %0d at reg_clk edge %0d of the power-on, expected %0d",
                                      step, pll_div_pin, edges, DIV_POWER_ON));
      end

      if (edges > 1 && pll_rst_pin !== 1'b1) begin
        $display("%s: PLL reset pin released at reg_clk edge %0d after reg_rst_n rose, divider %0d, bypass %b",
                 step, after, pll_div_pin, pll_bypass_pin);
        if (after <= SYNC_EDGES + PLL_HOLD_CYCLES) begin
          bench::report_error($sformatf("%s: PLL reset pin released at reg_clk edge %0d after reg_rst_n rose, to be held through edge %0d",
                                        step, after, SYNC_EDGES + PLL_HOLD_CYCLES));
        end else if (pll_div_pin !== 6'(DIV_POWER_ON) || pll_bypass_pin !== 1'b0) begin
          bench::report_error($sformatf("%s: PLL started at divider %0d with bypass %b after the power-on",
                                        step, pll_div_pin, pll_bypass_pin));
        end
        break;
      end
      if (!released && after > SYNC_EDGES + PLL_HOLD_CYCLES) begin
        $display("%s: PLL reset pin held through reg_clk edge %0d after reg_rst_n rose", step, after);
        break;
      end
      if (after > SYNC_EDGES + PLL_HOLD_CYCLES + 1 + late_edges) begin
        bench::report_error($sformatf("%s: PLL reset pin still held at reg_clk edge %0d after reg_rst_n rose",
                                      step, after));
        break;
      end
    end
    power_on_watched = 1'b1;
  endtask

  // Both pins fall together. Nothing is in flight, and the table and the
  // actions are lost.
  task automatic power_on_start(bit [5:0] div_before, bit edge_order, bit released = 1'b1, int late_edges = 0);
    core_clock_check    = 1'b0;
    expect_core_stopped = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    bench::core_reset_taken();
    bench::power_on_reset();
    bench::stream_pool.delete();
    power_on_watched = 1'b0;
    fork
      watch_power_on(div_before, edge_order, released, late_edges);
    join_none
  endtask

  task automatic wait_power_on_watch();
    realtime start;
    start = $realtime;
    while (!power_on_watched) begin
      @(negedge reg_clk);
      if ($realtime - start > 1000.0) begin
        bench::fail_now($sformatf("%s: power-on watch did not end", step));
      end
    end
  endtask

  // Both pins rise together at a falling edge of reg_clk, where the first
  // access reads PLL_CTRL. The PLL then locks at divider 10, the clear sweep
  // runs, and the core clock is 1.0 ns.
  task automatic release_both_pins();
    reg_cycles(5);
    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    expect_read_now(ADDR_PLL_CTRL, PLL_CTRL_RESET, {step, ", first access"});
  endtask

  task automatic power_on_end();
    release_both_pins();
    reg_check(ADDR_PLL_STATUS, 32'h2);
    wait_power_on_watch();
    core_out_of_reset(DIV_POWER_ON);
    wait_sweep();
    reg_check(ADDR_PLL_CTRL, PLL_CTRL_RESET);
    check_pll_pins(1'b0, DIV_POWER_ON, 1'b0, {step, ", after lock"});
    measure_clocks(PERIOD_CYCLES, POWER_ON_PERIOD);
  endtask

  // -------------------------------------------------------------------------
  // Table and traffic
  // -------------------------------------------------------------------------
  task automatic load_table();
    bench::add_random_rules(RULE_COUNT, first_rule);
    bench::write_action(0, bench::action_value(0));
    flush_table();
    first_rule += RULE_COUNT;
  endtask

  task automatic traffic(int cycles);
    valid_percent = 90;
    ready_percent = 70;
    start_stream();
    core_cycles_wait(cycles);
    stop_stream();
    ready_percent = 100;
    wait_results();
  endtask

  task automatic end_checks();
    check_counts();
    $display("%0d names sent, %0d results checked, %0d errors, at %0.1f ns",
             bench::names_total, bench::results_total, bench::error_count, $realtime);
  endtask

  task automatic first_power_on();
    power_on_with_pll();
    pll_watch = 1'b1;
    load_table();
  endtask

  // -------------------------------------------------------------------------
  // power_on_phases: both resets at phases of reg_clk, PLL locked at 11
  // -------------------------------------------------------------------------
  task automatic test_power_on_phases();
    realtime offset;
    traffic(300);
    for (int k = 0; k < phases; k++) begin
      offset = reg_period * (real'(k) + 0.5) / real'(phases);
      step = $sformatf("power-on %0.3f ns after a rising edge of reg_clk at divider 11", offset);
      raise_to_grade();
      core_cycles_wait(100);
      @(posedge reg_clk);
      #(offset);
      power_on_start(DIV_GRADE, 1'b1);
      power_on_end();
    end
    step = "traffic after the last power-on";
    load_table();
    traffic(600);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // power_on_after_release: both resets around the edge that releases the PLL
  // -------------------------------------------------------------------------
  // Phases run across the reg_clk period centred on the edge at which the
  // release write lets the PLL reset pin fall, so half of the power-ons are
  // first seen at that edge and half at the next.
  task automatic test_power_on_after_release();
    realtime offset;
    realtime taken;
    bit      pin_before;
    traffic(300);
    for (int k = 0; k < phases; k++) begin
      offset = reg_period * ((real'(k) + 0.5) / real'(phases) - 0.5);
      step = $sformatf("power-on %+0.3f ns from the edge after the release write at divider 11", offset);
      hold_at_grade();
      release_at_grade(taken);
      #(reg_period + offset);
      pin_before = pll_rst_pin;
      power_on_start(DIV_GRADE, 1'b1);
      $display("%s: PLL reset pin %b as both pins fell, release write taken at %0.3f ns",
               step, pin_before, taken);
      reg_sync();
      power_on_end();
    end
    step = "traffic after the last power-on";
    load_table();
    traffic(600);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // register_release_last: power-on synchronizer one edge behind
  // -------------------------------------------------------------------------
  realtime power_on_ended = 0.0;
  realtime last_ack       = 0.0;

  always @(negedge dut.u_resets.reg_por) begin
    power_on_ended = $realtime;
  end

  always @(posedge reg_ack) begin
    last_ack = $realtime;
  end

  // rst_n rises, then reg_rst_n, both just before one rising edge of
  // reg_clk. The power-on synchronizer is modelled as resolving its input one
  // edge later than the register-domain synchronizer: its output is forced
  // low until just after the edge that follows the register domain's
  // release. The PLL_CTRL write of step 1 is raised in the first cycle that
  // the register domain is out of reset, or held from before the release.
  task automatic register_release_last(bit held, bit [5:0] div_before);
    realtime   domain_out;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    power_on_start(div_before, 1'b1, 1'b0, 1);
    reg_cycles(2);
    if (held) begin
      reg_drive(1'b1, ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    end
    reg_cycles(4);

    force dut.u_resets.reg_por_n = 1'b0;
    @(posedge reg_clk);
    #(reg_period - 0.3);
    rst_n = 1'b1;
    #(0.1);
    reg_rst_n = 1'b1;
    @(posedge dut.u_resets.reg_rst_n_sync);
    domain_out = $realtime;
    @(negedge reg_clk);
    if (!held) begin
      reg_drive(1'b1, ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    end
    @(posedge reg_clk);
    #(0.01);
    release dut.u_resets.reg_por_n;

    reg_wait(data, error, aborted);
    $display("%s: register domain out of reset at %0.3f ns, power-on reset ended at %0.3f ns, write acknowledged at %0.3f ns, err %0b",
             step, domain_out, power_on_ended, last_ack, error);
    if (aborted || error) begin
      bench::report_error($sformatf("%s: PLL_CTRL write ended with err %0b, abandoned %0b", step, error, aborted));
    end
    if (power_on_ended <= domain_out || last_ack <= power_on_ended) begin
      bench::report_error($sformatf("%s: write acknowledged at %0.3f ns, the power-on reset ended at %0.3f ns and the register domain left reset at %0.3f ns",
                                    step, last_ack, power_on_ended, domain_out));
    end
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
    reg_check(ADDR_PLL_STATUS, 32'h2);
    check_pll_pins(1'b1, DIV_POWER_ON, 1'b0, {step, ", write taken"});
    wait_power_on_watch();

    // the sequence goes on to divider 11 after the power-on's sweep
    expect_core_stopped = 1'b1;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b1));
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b1));
    expect_core_stopped = 1'b0;
    reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    core_out_of_reset(DIV_GRADE);
    wait_sweep();
    reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
    check_pll_pins(1'b0, DIV_GRADE, 1'b0, {step, ", sequence done"});
    measure_clocks(PERIOD_CYCLES, GRADE_PERIOD);
  endtask

  task automatic test_register_release_last();
    traffic(300);
    step = "reg_rst_n last, PLL_CTRL write raised in the first cycle out of reset";
    register_release_last(1'b0, DIV_POWER_ON);
    load_table();
    traffic(300);
    step = "reg_rst_n last at divider 11, PLL_CTRL write held through the power-on";
    register_release_last(1'b1, DIV_GRADE);
    load_table();
    traffic(600);
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // Scan capture
  // -------------------------------------------------------------------------
  // With no name in flight and no access outstanding
  task automatic enter_capture();
    core_clock_check = 1'b0;
    reg_sync();
    @(negedge reg_clk);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    reg_cycles(4);
    check_pll_pins(1'b1, DIV_POWER_ON, 1'b1, {step, ", in capture"});
  endtask

  // The RTL has no scan chains, which are stitched in layout. The value
  // shifted into PLL_CTRL is modelled by forcing its registers for 10 ps at
  // a falling edge of reg_clk, which they then keep as no write or reset
  // reaches them.
  bit [31:0] shifted_value = '0;

  task automatic shift_into_pll_ctrl(bit [31:0] value);
    shifted_value = value;
    @(negedge reg_clk);
    force dut.u_regs.ctrl_div    = shifted_value[13:8];
    force dut.u_regs.ctrl_bypass = shifted_value[1];
    force dut.u_regs.pll_state   = shifted_value[0] ? dut.u_regs.PLL_HELD : dut.u_regs.PLL_RUN;
    #(0.01);
    release dut.u_regs.ctrl_div;
    release dut.u_regs.ctrl_bypass;
    release dut.u_regs.pll_state;
    reg_cycles(2);
    reg_check(ADDR_PLL_CTRL, value);
    check_pll_pins(1'b1, value[13:8], 1'b1, {step, ", value shifted in"});
  endtask

  // -------------------------------------------------------------------------
  // scan_exit_power_on: capture left under a power-on
  // -------------------------------------------------------------------------
  // Both pins fall at a falling edge of reg_clk, and test_mode falls at the
  // next falling edge, one rising edge later, which is the least allowed.
  task automatic test_scan_exit_power_on();
    bit [31:0] shifted [3];
    shifted = '{pll_ctrl(DIV_GRADE, 1'b0), pll_ctrl(DIV_POWER_ON, 1'b0, 1'b1), pll_ctrl(DIV_GRADE, 1'b1, 1'b1)};
    traffic(300);
    foreach (shifted[i]) begin
      step = $sformatf("capture left under a power-on with 0x%08h in PLL_CTRL", shifted[i]);
      enter_capture();
      shift_into_pll_ctrl(shifted[i]);
      @(negedge reg_clk);
      power_on_start(shifted[i][13:8], 1'b0);
      @(negedge reg_clk);
      test_mode = 1'b0;
      power_on_end();
      load_table();
      traffic(400);
    end
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // scan_exit_core_reset: capture left under a core reset alone
  // -------------------------------------------------------------------------
  // The interface specification does not allow this exit, so what it shows
  // is printed as information and judged by no check. Each case ends with a
  // power-on, which is checked as in the other runs.
  task automatic test_scan_exit_core_reset();
    bit [31:0] shifted [3];
    bit [31:0] read_back;
    bit [31:0] status;
    realtime   start;
    realtime   period;
    longint    edges;
    bit        started;
    bit [5:0]  start_div;
    bit        start_bypass;
    shifted = '{pll_ctrl(DIV_GRADE, 1'b0), pll_ctrl(DIV_POWER_ON, 1'b0, 1'b1), pll_ctrl(DIV_GRADE, 1'b1, 1'b1)};
    traffic(300);
    foreach (shifted[i]) begin
      step = $sformatf("capture left under a core reset alone with 0x%08h in PLL_CTRL", shifted[i]);
      enter_capture();
      shift_into_pll_ctrl(shifted[i]);
      @(negedge reg_clk);
      rst_n = 1'b0;
      bench::core_reset_taken();
      @(negedge reg_clk);
      test_mode = 1'b0;
      #(0.01);
      started      = (pll_rst_pin === 1'b0);
      start_div    = pll_div_pin;
      start_bypass = pll_bypass_pin;
      reg_cycles(5);
      @(negedge reg_clk);
      rst_n = 1'b1;

      start = $realtime;
      reg_read(ADDR_PLL_STATUS, status);
      while (status[1:0] != 2'b01 && $realtime - start < 2000.0) begin
        reg_read(ADDR_PLL_STATUS, status);
      end
      reg_read(ADDR_PLL_CTRL, read_back);
      edges = core_cycles;
      #(100.0);
      if (core_cycles > edges) begin
        measure_clock(1'b0, PERIOD_CYCLES, 0.0, 1'b0, period);
      end else begin
        period = 0.0;
      end
      $display("information: %s: PLL %s as test_mode fell, divider %0d, bypass %b; PLL_CTRL reads 0x%08h, PLL_STATUS 0x%08h, core clock %s",
               step, started ? "started" : "held in reset", start_div, start_bypass, read_back, status,
               period > 0.0 ? $sformatf("%0.3f ns", period) : "stopped");

      step = $sformatf("power-on after the exit with 0x%08h", shifted[i]);
      @(negedge reg_clk);
      power_on_start(pll_div_pin, 1'b1);
      power_on_end();
      load_table();
      traffic(300);
    end
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // Accesses in scan capture
  // -------------------------------------------------------------------------
  // The core runs on ref_clk in capture, ten times slower than at divider
  // 10, so the port's bound of 200 reg_clk cycles becomes 2,000.
  localparam int CAPTURE_ACK_CYCLES = 2000;

  int core_reset_falls = 0;

  always @(negedge dut.u_resets.core_rst_n) begin
    core_reset_falls++;
  end

  // A register reset frees a port that never answers. It leaves PLL_CTRL
  // and the PLL control as they are, so the run goes on to its next write.
  task automatic free_port();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_cycles(4);
    reg_rst_n = 1'b1;
    reg_cycles(2);
  endtask

  // One access raised by hand at a falling edge of reg_clk and held until
  // reg_ack, or until CAPTURE_ACK_CYCLES have passed
  task automatic capture_access(bit write, bit [15:0] address, bit [31:0] value, output int cycles);
    bit answered;
    bit error;
    string what;
    what = $sformatf("%s of 0x%08h to 0x%03h", write ? "write" : "read", value, address);
    reg_sync();
    @(negedge reg_clk);
    reg_drive(write, address, value);
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack === 1'b1 || cycles >= CAPTURE_ACK_CYCLES) begin
        break;
      end
    end
    answered = (reg_ack === 1'b1);
    error    = (reg_err === 1'b1);
    reg_release();

    if (!answered) begin
      bench::report_error($sformatf("%s: %s not acknowledged within %0d reg_clk cycles",
                                    step, what, CAPTURE_ACK_CYCLES));
      free_port();
      $display("%s: port freed by a register reset", step);
    end else if (error) begin
      bench::report_error($sformatf("%s: %s ended with reg_err after %0d reg_clk cycles", step, what, cycles));
    end else begin
      $display("%s: %s acknowledged after %0d reg_clk cycles", step, what, cycles);
    end
  endtask

  // -------------------------------------------------------------------------
  // Power-on in scan capture
  // -------------------------------------------------------------------------
  // test_mode is set before the first clock edge and stays set. The PLL is
  // held and bypassed throughout, the core runs on ref_clk from the release
  // of rst_n, and no clear sweep starts, so CLEAR is written before the
  // table is loaded.
  task automatic capture_power_on();
    int cycles;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    step = "power-on in scan capture";
    power_on_start(DIV_POWER_ON, 1'b0, 1'b0);
    release_both_pins();
    reg_check(ADDR_PLL_STATUS, 32'h0);
    wait_power_on_watch();
    check_pll_pins(1'b1, DIV_POWER_ON, 1'b1, step);

    checks_on = 1'b1;
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_STATUS, 32'h0);
    core_period      = ref_period;
    last_core_edge   = 0.0;
    core_clock_check = 1'b1;

    // clear and load
    capture_access(1'b1, ADDR_CLEAR, 32'h1, cycles);
    bench::forget_table();
    reg_check(ADDR_STATUS, 32'h0);
    load_table();

    // The PLL pins must not move again before the end of the run.
    pll_watch = 1'b1;
    pll_kept  = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // capture_pll_stop: PLL_CTRL writes in scan capture
  // -------------------------------------------------------------------------
  // Names stay in flight across each write. The PLL is already held by
  // test_mode and the core reset ignores the stop request, so the write must
  // be acknowledged without a core reset. A write with reset = 1 comes while
  // the PLL control runs, so its div field is not taken.
  task automatic capture_write(bit [31:0] value);
    int        cycles;
    int        resets_before;
    bit [31:0] expected;
    step = $sformatf("PLL_CTRL write of 0x%08h in scan capture", value);
    expected = pll_ctrl(DIV_POWER_ON, value[0], value[1]);

    resets_before = core_reset_falls;
    valid_percent = 90;
    ready_percent = 70;
    start_stream();
    core_cycles_wait(40);
    capture_access(1'b1, ADDR_PLL_CTRL, value, cycles);
    core_cycles_wait(200);
    if (core_reset_falls != resets_before) begin
      bench::report_error($sformatf("%s: core reset asserted during the write (%0d falling edges)", step,
                                    core_reset_falls - resets_before));
    end
    reg_check(ADDR_PLL_STATUS, 32'h0);
    reg_check(ADDR_PLL_CTRL, expected);
    check_pll_pins(1'b1, DIV_POWER_ON, 1'b1, step);
    stop_stream();
    ready_percent = 100;
    wait_results();
    traffic(200);
  endtask

  task automatic test_capture_pll_stop();
    bit [31:0] stops [2];
    stops = '{32'h0000_0A01, 32'h0000_0B01};
    step = "traffic in scan capture";
    traffic(200);
    foreach (stops[i]) begin
      capture_write(stops[i]);
      capture_write(PLL_CTRL_RESET);
    end
    end_checks();
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  initial begin : run
    string test_name;

    void'($value$plusargs("phases=%d", phases));
    start_test(200000.0, test_name);
    if (test_name == "capture_pll_stop") begin
      capture_power_on();
    end else begin
      first_power_on();
    end

    case (test_name)
      "power_on_phases":        test_power_on_phases();
      "power_on_after_release": test_power_on_after_release();
      "register_release_last":  test_register_release_last();
      "scan_exit_power_on":     test_scan_exit_power_on();
      "scan_exit_core_reset":   test_scan_exit_core_reset();
      "capture_pll_stop":       test_capture_pll_stop();
      default:                  bench::fail_now($sformatf("unknown test %s", test_name));
    endcase

    if (bench::error_count != 0) begin
      bench::fail_now($sformatf("%0d errors", bench::error_count));
    end else if (test_name == "scan_exit_core_reset") begin
      $display("RESET HAZARDS INFORMATION %s", test_name);
    end else begin
      $display("RESET HAZARDS PASS %s", test_name);
    end
    $finish;
  end

endmodule
