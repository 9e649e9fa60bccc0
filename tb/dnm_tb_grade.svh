// ===========================================================================
// dnm_tb_grade.svh
// Divider sequence and power-on at divider 11
// ===========================================================================

// ---------------------------------------------------------------------------
// Speed grade figures
// ---------------------------------------------------------------------------
localparam int      DIV_POWER_ON    = 10;
localparam int      DIV_GRADE       = 11;
localparam int      LOCK_REF_CYCLES = 32;
localparam int      PLL_HOLD_CYCLES = 16;
localparam int      SWEEP_CYCLES    = 256;
localparam int      LOCK_POLLS      = 200;
localparam int      PERIOD_CYCLES   = 500;
localparam int      GRADE_RULES     = 40;
localparam realtime MEAN_TOLERANCE  = 0.002;
localparam realtime EDGE_TOLERANCE  = 0.005;

string grade_step = "";

function automatic bit [31:0] pll_ctrl(int div, bit reset);
  return {18'b0, 6'(div), 6'b0, 1'b0, reset};
endfunction

function automatic realtime divided_period(int div);
  return ref_period / real'(div);
endfunction

// ---------------------------------------------------------------------------
// Clock period
// ---------------------------------------------------------------------------
task automatic measure_clock(bit result_side, realtime expected);
  realtime last;
  realtime now;
  realtime period;
  realtime least;
  realtime most;
  realtime start;
  string   name;
  name  = result_side ? "res_clk" : "name_clk";
  least = 1.0e9;
  most  = 0.0;
  if (result_side) begin
    @(posedge res_clk);
  end else begin
    @(posedge name_clk);
  end
  start = $realtime;
  last  = start;
  for (int i = 0; i < PERIOD_CYCLES; i++) begin
    if (result_side) begin
      @(posedge res_clk);
    end else begin
      @(posedge name_clk);
    end
    now    = $realtime;
    period = now - last;
    least  = (period < least) ? period : least;
    most   = (period > most) ? period : most;
    last   = now;
  end
  period = (last - start) / real'(PERIOD_CYCLES);
  $display("clock: %s period %0.4f ns over %0d cycles (shortest %0.4f, longest %0.4f), expected %0.3f ns",
           name, period, PERIOD_CYCLES, least, most, expected);
  if (period > expected + MEAN_TOLERANCE || period < expected - MEAN_TOLERANCE
      || least < expected - EDGE_TOLERANCE || most > expected + EDGE_TOLERANCE) begin
    bench::report_error($sformatf("%s period %0.4f ns (%0.4f to %0.4f), expected %0.3f ns (%s)",
                                  name, period, least, most, expected, grade_step));
  end
endtask

task automatic measure_clocks(int div);
  fork
    measure_clock(1'b0, divided_period(div));
    measure_clock(1'b1, divided_period(div));
  join
endtask

// A stopped core clock would leave a wait on name_clk hanging until the
// watchdog, so it ends the run at once where the clock must run.
realtime name_clk_edge = 0.0;
bit      grade_watch   = 1'b0;

always @(posedge name_clk) begin
  name_clk_edge = $realtime;
end

always @(negedge reg_clk) begin
  if (grade_watch && core_clock_check && name_clk_edge > 0.0 && $realtime - name_clk_edge > 1000.0) begin
    bench::fail_now($sformatf("core clock stopped for %0.0f ns (%s)", $realtime - name_clk_edge, grade_step));
  end
end

// ---------------------------------------------------------------------------
// Names dropped by a core reset
// ---------------------------------------------------------------------------
// A core reset drops every name in flight and every result not yet taken,
// so none of these names may return a result later.
bit grade_dropped [bit [31:0]];

function automatic void core_reset_seen();
  foreach (bench::board[tag]) begin
    if (bench::board[tag].accepted && !bench::board[tag].seen) begin
      grade_dropped[tag] = 1'b1;
    end
  end
  bench::core_reset_taken();
endfunction

function automatic void check_dropped();
  int returned;
  returned = 0;
  foreach (grade_dropped[tag]) begin
    if (bench::board.exists(tag) && bench::board[tag].seen) begin
      returned++;
      if (returned <= 5) begin
        bench::report_error($sformatf("a name in flight across a core reset returned a result: %s",
                                      bench::describe(bench::board[tag].received)));
      end
    end
  end
  $display("%0d names dropped by core resets, %0d of them returned a result", grade_dropped.num(), returned);
endfunction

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

// ---------------------------------------------------------------------------
// Register steps
// ---------------------------------------------------------------------------
// One read raised by hand at the current falling edge of reg_clk.
task automatic read_now(bit [15:0] address, output bit [31:0] data, output bit error);
  bit aborted;
  reg_drive(1'b0, address, '0);
  reg_wait(data, error, aborted);
  if (aborted) begin
    bench::report_error($sformatf("read of 0x%03h abandoned (%s)", address, grade_step));
  end
endtask

task automatic expect_read_now(bit [15:0] address, bit [31:0] expected);
  bit [31:0] data;
  bit        error;
  read_now(address, data, error);
  $display("%s: read of 0x%03h gave 0x%08h, err %0b", grade_step, address, data, error);
  if (error || data != expected) begin
    bench::report_error($sformatf("%s: read of 0x%03h gave 0x%08h, err %0b, expected 0x%08h",
                                  grade_step, address, data, error, expected));
  end
endtask

task automatic expect_error_now(bit [15:0] address);
  bit [31:0] data;
  bit        error;
  read_now(address, data, error);
  $display("%s: read of 0x%03h gave 0x%08h, err %0b", grade_step, address, data, error);
  if (!error) begin
    bench::report_error($sformatf("%s: core-side read of 0x%03h gave 0x%08h without reg_err",
                                  grade_step, address, data));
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
      bench::fail_now($sformatf("PLL_STATUS reads 0x%08h after %0d polls, expected 0x%08h under 0x%08h (%s)",
                                data, polls, expected, mask, grade_step));
    end
    reg_read(ADDR_PLL_STATUS, data);
  end
endtask

// Once PLL_STATUS[1] reads 0 the next core-side access completes.
task automatic core_running(int div);
  reg_check(ADDR_HASH_SEED, 32'h0);
  core_period = divided_period(div);
  core_cycles_wait(16);
  last_core_edge   = 0.0;
  core_clock_check = 1'b1;
endtask

// ---------------------------------------------------------------------------
// Divider sequence
// ---------------------------------------------------------------------------
// The reset write is acknowledged only with the core in reset and the PLL
// held, so the names in flight are dropped by then.
task automatic pll_hold(int div_field, int div_now);
  core_clock_check = 1'b0;
  reg_write(ADDR_PLL_CTRL, pll_ctrl(div_field, 1'b1));
  core_reset_seen();
  expect_core_stopped = 1'b1;
  reg_check(ADDR_PLL_CTRL, pll_ctrl(div_now, 1'b1));
  reg_check(ADDR_PLL_STATUS, 32'h2);
  reg_check_error(1'b0, ADDR_HASH_SEED);
endtask

task automatic pll_divider(int div);
  reg_write(ADDR_PLL_CTRL, pll_ctrl(div, 1'b1));
  reg_check(ADDR_PLL_CTRL, pll_ctrl(div, 1'b1));
endtask

// The release does not wait for lock, which comes 32 ref_clk cycles later.
task automatic pll_release(int div);
  expect_core_stopped = 1'b0;
  reg_write(ADDR_PLL_CTRL, pll_ctrl(div, 1'b0));
  reg_check(ADDR_PLL_STATUS, 32'h2);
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

// ---------------------------------------------------------------------------
// Power-on at divider 11
// ---------------------------------------------------------------------------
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

// The PLL is held from the first reg_clk edge after both pins fall until 16
// reg_clk cycles after the register domain leaves reset, and name_clk is
// low while it is held. One edge is allowed for the synchronizer and one
// for the pin's own register.
longint restart_cycles = 0;

task automatic watch_core_restart(realtime pins_fall, realtime pins_rise);
  realtime restart;
  int      waited;
  if (name_clk_edge > pins_fall + reg_period) begin
    bench::report_error($sformatf("name_clk rose at %0.3f ns, with both reset pins low since %0.3f ns",
                                  name_clk_edge, pins_fall));
  end
  waited = 0;
  while (name_clk_edge <= pins_rise) begin
    @(negedge reg_clk);
    waited++;
    if (waited > 4 * PLL_HOLD_CYCLES) begin
      bench::fail_now($sformatf("name_clk still stopped %0d reg_clk cycles after the power-on", waited));
    end
  end
  restart        = (name_clk_edge - pins_rise) / reg_period;
  restart_cycles = core_cycles;
  $display("power-on: name_clk restarted %0.1f reg_clk cycles after both reset pins rose", restart);
  if (restart < real'(PLL_HOLD_CYCLES) || restart > real'(PLL_HOLD_CYCLES + 4)) begin
    bench::report_error($sformatf("name_clk restarted %0.1f reg_clk cycles after the power-on, the PLL held for %0d",
                                  restart, PLL_HOLD_CYCLES));
  end
endtask

// The first name waits for lock, 32 ref_clk cycles after the restart, and
// for the clear sweep after it.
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
  cycles = longint'(bench::board[tag].accept_cycle) - restart_cycles;
  $display("power-on: first name taken %0d core_clk cycles after the restart", cycles);
  if (cycles < (LOCK_REF_CYCLES - 1) * DIV_POWER_ON + SWEEP_CYCLES) begin
    bench::report_error($sformatf("first name taken %0d cycles after the core clock restarted, before lock and a clear sweep",
                                  cycles));
  end
endtask

// Both resets fall together just after a rising edge of name_clk, so no
// transfer is half seen by the monitors, and preferably while a beat waits
// on the name port. They rise together at a falling edge of reg_clk six
// cycles later, with an access raised there. The table and the actions are
// lost.
task automatic power_on_at_grade(bit core_side_first, int first_rule);
  bit [31:0] first_tag;
  realtime   pins_fall;
  realtime   pins_rise;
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
  pins_fall = $realtime;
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
    watch_power_on_ports();
  join_none
  reg_cycles(6);
  @(negedge reg_clk);
  rst_n     = 1'b1;
  reg_rst_n = 1'b1;
  pins_rise = $realtime;
  fork
    begin
      watch_core_restart(pins_fall, pins_rise);
      watch_first_name(first_tag);
    end
    begin
      if (core_side_first) begin
        expect_error_now(ADDR_EDGE0_LO);
      end else begin
        expect_read_now(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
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
  measure_clocks(DIV_POWER_ON);
  grade_table(first_rule);
endtask

// ---------------------------------------------------------------------------
// Table and traffic
// ---------------------------------------------------------------------------
task automatic grade_table(int first_rule);
  bench::add_random_rules(GRADE_RULES, first_rule);
  bench::write_action(0, bench::action_value(0));
  flush_table();
endtask

task automatic grade_traffic();
  valid_percent = 90;
  ready_percent = 70;
  start_stream();
  core_cycles_wait(300);
endtask

task automatic grade_end();
  stop_stream();
  ready_percent = 100;
  wait_results();
  check_dropped();
  grade_watch = 1'b0;
endtask

// ---------------------------------------------------------------------------
// speed_divider: the divider sequence to 11 in mid-traffic
// ---------------------------------------------------------------------------
task automatic test_speed_divider();
  grade_watch = 1'b1;
  grade_table(100);
  grade_traffic();

  grade_step = "divider 11 written with reset 0 while the PLL runs";
  reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
  reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
  core_cycles_wait(200);

  // the divider of the write that raises reset is ignored too
  grade_step = "reset write carrying divider 11";
  pll_hold(DIV_GRADE, DIV_POWER_ON);
  reg_cycles(10);
  grade_step = "divider 11 written with reset held";
  pll_divider(DIV_GRADE);
  reg_cycles(10);
  grade_step = "release at divider 11";
  pll_release(DIV_GRADE);
  poll_status(32'h1, 32'h3);
  core_running(DIV_GRADE);
  reg_check(ADDR_PLL_CTRL, pll_ctrl(DIV_GRADE, 1'b0));
  measure_clocks(DIV_GRADE);

  grade_step = "traffic at divider 11";
  core_cycles_wait(1500);
  grade_end();
endtask

// ---------------------------------------------------------------------------
// speed_both_resets: a power-on at divider 11 in mid-traffic
// ---------------------------------------------------------------------------
task automatic test_speed_both_resets();
  grade_watch = 1'b1;
  grade_table(100);
  grade_traffic();
  grade_step = "up to divider 11";
  divider_sequence(DIV_POWER_ON, DIV_GRADE);
  measure_clocks(DIV_GRADE);
  core_cycles_wait(600);
  grade_step = "power-on at divider 11, register-domain access first";
  power_on_at_grade(1'b0, 300);

  grade_traffic();
  grade_step = "up to divider 11 again";
  divider_sequence(DIV_POWER_ON, DIV_GRADE);
  measure_clocks(DIV_GRADE);
  core_cycles_wait(600);
  grade_step = "power-on at divider 11, core-side access first";
  power_on_at_grade(1'b1, 500);

  grade_step = "traffic at divider 10";
  grade_traffic();
  core_cycles_wait(600);
  grade_end();
endtask
