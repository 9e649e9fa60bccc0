// ===========================================================================
// dnm_tb_regport.svh
// Core resets against core-side register accesses
// ===========================================================================

// ---------------------------------------------------------------------------
// Request sequence bit
// ---------------------------------------------------------------------------
// Every access handed to the core toggles the request sequence bit, which
// only a power-on resets. The count follows it because the steps below never
// raise a core-side access while the register side may see the core in
// reset, the only case that is refused without crossing.
int        core_side_accesses = 0;
bit [15:0] address_at_edge    = '0;

always @(posedge reg_clk) begin
  address_at_edge = reg_addr;
end

always @(negedge reg_clk) begin
  if (rst_n === 1'b0 && reg_rst_n === 1'b0) begin
    core_side_accesses = 0;
  end else if (reg_ack === 1'b1 && address_at_edge[15:8] == 8'h01) begin
    core_side_accesses++;
  end
end

// Returns at a falling edge of reg_clk with the sequence bit at the value
// given, after one more core-side read where needed.
task automatic sequence_bit(bit value);
  @(negedge reg_clk);
  if (core_side_accesses[0] != value) begin
    reg_check(ADDR_STATUS, 32'h0, 32'h7);
    @(negedge reg_clk);
  end
endtask

// ---------------------------------------------------------------------------
// Register steps
// ---------------------------------------------------------------------------
// One access raised by hand at the current falling edge of reg_clk.
task automatic raise_now(bit write, bit [15:0] address, bit [31:0] value, output bit [31:0] data,
                         output bit error);
  bit aborted;
  reg_drive(write, address, value);
  reg_wait(data, error, aborted);
endtask

// reg_clk cycles from the raise to the falling edge that sees reg_ack
task automatic round_trip(bit write, bit [15:0] address, bit [31:0] value, output int cycles);
  bit [31:0] data;
  bit        error;
  realtime   start;
  @(negedge reg_clk);
  start = $realtime;
  raise_now(write, address, value, data, error);
  cycles = $rtoi(($realtime - start) / reg_period + 0.5);
  if (error) begin
    bench::report_error($sformatf("access to 0x%03h ended with reg_err while the core ran", address));
  end
endtask

// The access is raised at the current falling edge of reg_clk, and rst_n
// falls `delay` ns later and stays low for `hold` core_clk cycles.
task automatic access_across_reset(bit write, bit [15:0] address, bit [31:0] value, realtime delay, int hold,
                                   output bit [31:0] data, output bit error);
  fork
    raise_now(write, address, value, data, error);
    begin
      #(delay);
      rst_n = 1'b0;
      #(real'(hold) * core_period);
      rst_n = 1'b1;
    end
  join
  bench::core_reset_taken();
endtask

// PLL_STATUS is polled until bit 1 reads 0, and where the reset was long
// enough to be seen, after it has read 1.
task automatic status_clear(bit must_see, string what);
  bit [31:0] data;
  bit        error;
  bit        seen;
  int        polls;
  seen  = 1'b0;
  polls = 0;
  do begin
    read_now(ADDR_PLL_STATUS, data, error);
    seen = seen || data[1];
    polls++;
    if (polls > LOCK_POLLS) begin
      bench::fail_now($sformatf("%s: PLL_STATUS reads 0x%08h after %0d polls", what, data, polls));
    end
  end while (data[1] || (must_see && !seen));
endtask

// The access is raised in the cycle after PLL_STATUS[1] reads 0.
task automatic first_access(bit write, bit [15:0] address, bit [31:0] value, bit [31:0] expected,
                            bit must_see, string what);
  bit [31:0] data;
  bit        error;
  string     kind;
  kind = "read";
  if (write) begin
    kind = "write";
  end
  status_clear(must_see, what);
  raise_now(write, address, value, data, error);
  if (error || (!write && data != expected)) begin
    bench::report_error($sformatf("%s: first %s of 0x%03h after PLL_STATUS[1] read 0 gave 0x%08h, err %0b",
                                  what, kind, address, data, error));
  end
endtask

// ---------------------------------------------------------------------------
// Read outstanding at a core reset
// ---------------------------------------------------------------------------
// EDGE0_LO is read first, so its answer stands in the crossing when the read
// of EDGE1_LO is cut, and a read that ends without reg_err shows it.
task automatic outstanding_read(int phase, bit parity, realtime delay, int hold);
  bit [31:0] stale;
  bit [31:0] value;
  bit [31:0] data;
  bit        error;
  string     what;
  what   = $sformatf("read outstanding, reset %0.2f ns after the raise for %0d cycles, sequence bit %0b",
                     delay, hold, parity);
  stale  = 32'hB0F0_0000 + 32'(2 * phase + parity);
  value  = ~stale;
  reg_write(ADDR_EDGE0_LO, stale);
  reg_write(ADDR_EDGE1_LO, value);
  sequence_bit(!parity);
  reg_check(ADDR_EDGE0_LO, stale);
  @(negedge reg_clk);
  access_across_reset(1'b0, ADDR_EDGE1_LO, '0, delay, hold, data, error);
  if (!error) begin
    bench::report_error($sformatf("%s: ended without reg_err, with 0x%08h%s", what, data,
                                  (data == stale) ? ", the stale answer of the read before" : ""));
  end
  first_access(1'b0, ADDR_EDGE1_LO, '0, 32'h0, real'(hold) * core_period > 2.0 * reg_period, what);
endtask

// ---------------------------------------------------------------------------
// Answer not yet taken at a core reset
// ---------------------------------------------------------------------------
// The core answers at a core_clk edge, and the register side takes the
// answer at the third reg_clk edge after it, behind the two flops of its
// synchronizer. That edge is one reg_clk cycle before reg_ack is seen, and
// the answer lies 2 to 3 reg_clk cycles before it. rst_n acts at the second
// core_clk edge after it falls. The falls are therefore swept in core_clk
// steps from 3 reg_clk and 3 core_clk cycles before that edge up to the edge
// itself, so the first reset comes before the answer. A reset that falls
// within one reg_clk cycle of that edge comes at least one reg_clk cycle
// after the answer, and its access must end normally.
function automatic int window_steps();
  return $rtoi((3.0 * reg_period + 2.0 * core_period) / core_period + 0.999) + 1;
endfunction

function automatic realtime window_delay(int cycles, int step);
  return (real'(cycles) - 3.5) * reg_period - 3.0 * core_period + 0.37 * core_period + real'(step) * core_period;
endfunction

function automatic void window_check(string what, int cycles, int step, bit error);
  if (step == 0 && !error) begin
    bench::report_error($sformatf("%s: ended normally with the reset before the answer", what));
  end
  if (error && window_delay(cycles, step) >= (real'(cycles) - 1.5) * reg_period) begin
    bench::report_error($sformatf("%s: ended with reg_err although the core had answered over a reg_clk cycle before rst_n fell", what));
  end
endfunction

task automatic answered_read(int step, bit parity, int cycles, int hold, inout int errors);
  bit [31:0] value;
  bit [31:0] data;
  bit        error;
  realtime   delay;
  string     what;
  delay = window_delay(cycles, step);
  what  = $sformatf("read answered, reset %0.2f ns after the raise for %0d cycles, sequence bit %0b",
                    delay, hold, parity);
  value = 32'hA115_0000 + 32'(2 * step + parity);
  reg_write(ADDR_EDGE1_LO, value);
  sequence_bit(parity);
  access_across_reset(1'b0, ADDR_EDGE1_LO, '0, delay, hold, data, error);
  if (!error && data != value) begin
    bench::report_error($sformatf("%s: gave 0x%08h without reg_err, expected 0x%08h", what, data, value));
  end
  window_check(what, cycles, step, error);
  errors += error;
  first_access(1'b0, ADDR_EDGE1_LO, '0, 32'h0, real'(hold) * core_period > 2.0 * reg_period, what);
endtask

// An ACTION_CMD write is answered only once the action SRAM is written, and
// the word survives the core reset while ACTION_DATA returns to 0. A normal
// ending must therefore read back the new word, and an error ending the new
// or the old one. A second run after the reset would store the code of 0,
// which neither is, and a second run before it cannot be told apart.
localparam int REGPORT_ACTION = 4001;

bit [31:0] regport_action_value = '0;

task automatic answered_write(int step, bit parity, int cycles, int hold, inout int errors);
  bit [31:0] value;
  bit [31:0] data;
  bit [31:0] code;
  bit [38:0] word;
  bit        error;
  realtime   delay;
  string     what;
  delay = window_delay(cycles, step);
  what  = $sformatf("action write answered, reset %0.2f ns after the raise for %0d cycles, sequence bit %0b",
                    delay, hold, parity);
  value = 32'hAC70_0000 + 32'(2 * step + parity);
  reg_write(ADDR_ACTION_DATA, value);
  sequence_bit(parity);
  access_across_reset(1'b1, ADDR_ACTION_CMD, {20'b0, 12'(REGPORT_ACTION)}, delay, hold, data, error);
  window_check(what, cycles, step, error);
  errors += error;

  first_access(1'b1, ADDR_ACTION_CMD, {19'b0, 1'b1, 12'(REGPORT_ACTION)}, '0,
               real'(hold) * core_period > 2.0 * reg_period, what);
  reg_read(ADDR_ACTION_DATA, data);
  reg_read(ADDR_ACTION_CODE, code);
  word = {code[6:0], data};
  if (word == bench::action_encode(value)) begin
    regport_action_value = value;
  end else if (!error || word != bench::action_encode(regport_action_value)) begin
    bench::report_error($sformatf("%s: action %0d holds 0x%010h after an access that ended with err %0b, written 0x%08h, before 0x%08h",
                                  what, REGPORT_ACTION, word, error, value, regport_action_value));
  end
endtask

// ---------------------------------------------------------------------------
// Second reset in the realign handshake
// ---------------------------------------------------------------------------
// The core leaves realignment while the register side still acknowledges,
// so a second reset soon after PLL_STATUS[1] reads 0 meets that acknowledge,
// which then also serves the second reset.
task automatic reset_in_handshake(int step, int hold, bit must_see);
  realtime delay;
  string   what;
  delay = 0.37 * core_period + real'(step) * core_period;
  what  = $sformatf("second reset %0.2f ns after PLL_STATUS[1] read 0, for %0d cycles", delay, hold);
  @(negedge reg_clk);
  rst_n = 1'b0;
  #(20.0 * core_period);
  rst_n = 1'b1;
  bench::core_reset_taken();
  status_clear(1'b1, what);
  #(delay);
  rst_n = 1'b0;
  #(real'(hold) * core_period);
  rst_n = 1'b1;
  bench::core_reset_taken();
  @(negedge reg_clk);
  first_access(1'b0, ADDR_EDGE1_LO, '0, 32'h0, must_see, what);
endtask

// ---------------------------------------------------------------------------
// reset_in_realign: the same with resets too short to be polled
// ---------------------------------------------------------------------------
// Up to release 3.0 the core waited for the acknowledge to fall before it
// asked again, and the register side took the next access in between, which
// the core refused with reg_err (18 of these 48 cases).
task automatic test_reset_in_realign();
  for (int hold = 2; hold <= 8; hold += 2) begin
    for (int step = 0; step < 12; step++) begin
      reset_in_handshake(step, hold, 1'b0);
    end
  end
endtask

// ---------------------------------------------------------------------------
// Stop request withdrawn after a register reset
// ---------------------------------------------------------------------------
// In bypass the core runs on ref_clk, so the core reset that a PLL_CTRL
// write with reset 1 requests is seen several reg_clk cycles later. A
// register reset abandons that write, and a write with reset 0 raised as the
// reset ends may come before the PLL is held. Lock then never falls.
function automatic bit [31:0] bypass_ctrl(bit reset);
  return pll_ctrl(DIV_POWER_ON, reset) | 32'h2;
endfunction

task automatic withdrawn_stop(int phase, inout int withdrawn);
  bit [31:0] data;
  bit        error;
  reg_cycles(1 + phase);
  reg_drive(1'b1, ADDR_PLL_CTRL, bypass_ctrl(1'b1));
  @(negedge reg_clk);
  reg_rst_n = 1'b0;
  reg_release();
  reg_cycles(2);
  reg_rst_n = 1'b1;
  raise_now(1'b1, ADDR_PLL_CTRL, bypass_ctrl(1'b0), data, error);
  bench::core_reset_taken();
  if (error) begin
    bench::report_error($sformatf("PLL_CTRL write with reset 0 after a register reset ended with reg_err (phase %0d)", phase));
  end
  @(negedge reg_clk);
  read_now(ADDR_PLL_STATUS, data, error);
  withdrawn += data[0];
  $display("stop withdrawn after a register reset, phase %0d: PLL_STATUS 0x%08h right after the write", phase, data);
  reg_check(ADDR_PLL_CTRL, bypass_ctrl(1'b0));
  poll_status(32'h1, 32'h3);
  reg_check(ADDR_HASH_SEED, 32'h0);
endtask

// ---------------------------------------------------------------------------
// core_reset_access: core resets alone around core-side accesses
// ---------------------------------------------------------------------------
task automatic test_core_reset_access();
  int cycles;
  int errors;
  int withdrawn;

  bench::write_action(REGPORT_ACTION, 32'h0);
  reg_sync();

  // read outstanding, reset swept over one reg_clk period
  // The falls keep off the core_clk edges, which lie on the falling edges
  // of reg_clk here, so that no fall races a synchronizer edge.
  for (int phase = 0; phase < 8; phase++) begin
    for (int parity = 0; parity < 2; parity++) begin
      outstanding_read(phase, 1'(parity), 0.23 + 0.7 * real'(phase), (phase % 2 == 0) ? 20 : 2);
    end
  end

  // read answered, reset at every core_clk cycle before the answer is taken
  reg_write(ADDR_EDGE1_LO, 32'h0);
  round_trip(1'b0, ADDR_EDGE1_LO, '0, cycles);
  errors = 0;
  for (int step = 0; step < window_steps(); step++) begin
    for (int parity = 0; parity < 2; parity++) begin
      answered_read(step, 1'(parity), cycles, (step % 2 == 0) ? 20 : 2, errors);
    end
  end
  $display("read answered: round trip %0d reg_clk cycles, %0d of %0d cut reads ended with reg_err",
           cycles, errors, 2 * window_steps());

  // action write answered, as the read
  reg_write(ADDR_ACTION_DATA, regport_action_value);
  round_trip(1'b1, ADDR_ACTION_CMD, {20'b0, 12'(REGPORT_ACTION)}, cycles);
  errors = 0;
  for (int step = 0; step < window_steps(); step++) begin
    for (int parity = 0; parity < 2; parity++) begin
      answered_write(step, 1'(parity), cycles, (step % 2 == 0) ? 20 : 2, errors);
    end
  end
  $display("action write answered: round trip %0d reg_clk cycles, %0d of %0d cut writes ended with reg_err",
           cycles, errors, 2 * window_steps());

  // second reset across the realign handshake
  for (int step = 0; step < 16; step++) begin
    reset_in_handshake(step, 10, 1'b1);
  end

  bench::action_image[REGPORT_ACTION] = bench::action_encode(regport_action_value);
  bench::check_action(REGPORT_ACTION);
  reg_sync();

  // into bypass, where name_clk follows ref_clk
  core_clock_check = 1'b0;
  reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
  bench::core_reset_taken();
  reg_write(ADDR_PLL_CTRL, bypass_ctrl(1'b1));
  reg_write(ADDR_PLL_CTRL, bypass_ctrl(1'b0));
  poll_status(32'h1, 32'h3);

  // stop request withdrawn at both phases of ref_clk
  withdrawn = 0;
  for (int phase = 0; phase < 4; phase++) begin
    withdrawn_stop(phase, withdrawn);
  end
  $display("stop withdrawn after a register reset: lock held in %0d of 4 runs", withdrawn);

  // back to the PLL
  reg_write(ADDR_PLL_CTRL, bypass_ctrl(1'b1));
  bench::core_reset_taken();
  reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
  reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b0));
  poll_status(32'h1, 32'h3);
  core_running(DIV_POWER_ON);
endtask

// ---------------------------------------------------------------------------
// realign_held: a write held in the realign tail across a second reset
// ---------------------------------------------------------------------------
// The write is raised in the cycle after PLL_STATUS[1] reads 0, while the
// register side still waits for the handshake to end, and rst_n falls
// `delay` ns after the raise for `low` ns. Section 7.3 takes a write that
// the register side still holds for the handshake as a new access after
// it, so it may end either way. The check fails a write that ended with
// reg_err and was done after the reset, or one that ended normally without
// its value although rst_n fell well before the answer.
int realign_held_normal = 0;

task automatic held_across_reset(realtime delay, realtime low);
  bit [31:0] value;
  bit [31:0] data;
  bit        error;
  realtime   raised;
  realtime   acknowledged;
  string     what;
  value = 32'hC0DE_0000 + 32'($rtoi(delay * 4.0)) * 32'h100 + 32'($rtoi(low));
  what  = $sformatf("write held in the realign tail, reset %0.2f ns after the raise for %0.1f ns", delay, low);
  @(negedge reg_clk);
  rst_n = 1'b0;
  #(20.0 * core_period);
  rst_n = 1'b1;
  bench::core_reset_taken();
  status_clear(1'b1, what);

  raised = $realtime;
  fork
    begin
      raise_now(1'b1, ADDR_EDGE1_LO, value, data, error);
      acknowledged = $realtime;
    end
    begin
      #(delay);
      rst_n = 1'b0;
      #(low);
      rst_n = 1'b1;
    end
  join
  bench::core_reset_taken();

  // On ref_clk the reset shows on PLL_STATUS only some cycles after rst_n
  // rises, so the poll waits for it.
  reg_cycles(8);
  status_clear(1'b0, what);
  reg_read(ADDR_EDGE1_LO, data);
  realign_held_normal += !error;
  $display("%s: err %0b, acknowledged %0.2f ns after the raise, EDGE1_LO 0x%08h", what, error,
           acknowledged - raised, data);
  if ((error && data != 32'h0)
      || (!error && data == 32'h0 && raised + delay < acknowledged - 2.0 * ref_period - 4.0 * reg_period)) begin
    bench::report_error($sformatf("%s: ended with err %0b and EDGE1_LO reads 0x%08h, written 0x%08h",
                                  what, error, data, value));
  end
endtask

task automatic test_realign_held();
  realign_held_normal = 0;
  for (int hold = 2; hold <= 8; hold += 2) begin
    for (int step = 0; step < 16; step++) begin
      held_across_reset(0.37 * core_period + real'(step) * core_period, real'(hold) * core_period);
    end
  end
  $display("realign_held: %0d of 64 held writes ended normally", realign_held_normal);
endtask

// ---------------------------------------------------------------------------
// realign_slow: the realign tail with the core on ref_clk
// ---------------------------------------------------------------------------
// In bypass and in scan capture the second reset lasts 2 or 3 ref_clk
// cycles, so PLL_STATUS[1] shows it. Held writes take the same check.
task automatic realign_slow_sweep(string mode);
  realign_held_normal = 0;
  for (int cycles = 2; cycles <= 3; cycles++) begin
    for (int step = 0; step < 40; step++) begin
      held_across_reset(0.93 + 0.25 * real'(step) * ref_period, real'(cycles) * ref_period);
    end
    for (int step = 0; step < 10; step++) begin
      reset_in_handshake(step, cycles, 1'b1);
    end
  end
  $display("realign_slow, %s: %0d of 80 held writes ended normally", mode, realign_held_normal);
endtask

task automatic test_realign_slow();
  core_clock_check = 1'b0;
  reg_write(ADDR_PLL_CTRL, pll_ctrl(DIV_POWER_ON, 1'b1));
  bench::core_reset_taken();
  reg_write(ADDR_PLL_CTRL, bypass_ctrl(1'b1));
  reg_write(ADDR_PLL_CTRL, bypass_ctrl(1'b0));
  poll_status(32'h1, 32'h3);
  core_period = ref_period;
  realign_slow_sweep("bypass");

  @(negedge ref_clk);
  test_mode = 1'b1;
  repeat (4) @(negedge ref_clk);
  realign_slow_sweep("scan capture");
endtask
