// ===========================================================================
// dnm_tb_driver.svh
// Port drivers, monitors and blocking test steps
// ===========================================================================

// ---------------------------------------------------------------------------
// Register port driver
// ---------------------------------------------------------------------------
localparam int REG_TIMEOUT_CYCLES = 200;

int reg_done = 0;

task automatic reg_drive(bit write, bit [15:0] address, bit [31:0] data);
  reg_req   = 1'b1;
  reg_we    = write;
  reg_addr  = address;
  reg_wdata = data;
endtask

task automatic reg_release();
  reg_req   = 1'b0;
  reg_we    = 1'b0;
  reg_addr  = '0;
  reg_wdata = '0;
endtask

// Waits at falling edges for the acknowledge of the access on the port.
// A register reset seen first abandons the access.
task automatic reg_wait(output bit [31:0] data, output bit error, output bit aborted);
  int cycles;
  cycles  = 0;
  data    = '0;
  error   = 1'b0;
  aborted = 1'b0;
  forever begin
    @(negedge reg_clk);
    if (reg_ack === 1'b1) begin
      data  = reg_rdata;
      error = reg_err;
      break;
    end
    if (reg_rst_n !== 1'b1) begin
      aborted = 1'b1;
      break;
    end
    cycles++;
    if (cycles > REG_TIMEOUT_CYCLES) begin
      bench::fail_now($sformatf("register access at 0x%03h was not acknowledged within %0d cycles",
                                reg_addr, REG_TIMEOUT_CYCLES));
    end
  end
  reg_release();
endtask

// The only process that drives the port, except in the register reset tests,
// which drive it by hand while this queue is empty. A queued access starts
// in the cycle after the previous acknowledge.
initial begin : register_port
  reg_command_t command;
  bit [31:0]    data;
  bit           error;
  bit           aborted;
  int           tries;
  forever begin
    if (bench::reg_commands.size() == 0) begin
      @(negedge reg_clk);
    end else begin
      command = bench::reg_commands.pop_front();
      tries   = 0;
      forever begin
        reg_drive(command.write, command.address, command.data);
        reg_wait(data, error, aborted);
        tries++;
        if (command.expect_kind != RETRY_UNTIL_OK || !error || aborted) begin
          break;
        end
        if (tries >= command.tries) begin
          bench::fail_now($sformatf("core-side register 0x%03h still refused after %0d tries",
                                    command.address, tries));
        end
      end
      bench::reg_finish(command, data, error, aborted);
      reg_done++;
    end
  end
end

// ---------------------------------------------------------------------------
// Blocking register steps
// ---------------------------------------------------------------------------
// The wait is on reg_done alone, so that every caller shares one event.
// The task is inlined at each call in Verilator, and a wait on an expression
// of the caller's own target adds a trigger per call site, each evaluated in
// every delta cycle.
task automatic reg_sync();
  int target;
  target = bench::reg_issued;
  while (reg_done < target) begin
    @(reg_done);
  end
endtask

task automatic reg_write(bit [15:0] address, bit [31:0] data);
  bench::reg_push(1'b1, address, data);
  reg_sync();
endtask

task automatic reg_read(bit [15:0] address, output bit [31:0] data);
  bench::reg_push(1'b0, address, '0);
  reg_sync();
  data = bench::reg_data;
endtask

task automatic reg_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
  bench::reg_push(1'b0, address, '0, EXPECT_VALUE, expected, mask);
  reg_sync();
endtask

task automatic reg_check_error(bit write, bit [15:0] address);
  bench::reg_push(write, address, 32'h0000_0001, EXPECT_ERROR);
  reg_sync();
endtask

// Repeats a core-side read until the crossing answers without reg_err.
task automatic reg_read_when_ready(bit [15:0] address, output bit [31:0] data);
  bench::reg_push(1'b0, address, '0, RETRY_UNTIL_OK, '0, '0, "", 400);
  reg_sync();
  data = bench::reg_data;
endtask

task automatic flush_table();
  bench::flush_table();
  reg_sync();
endtask

task automatic reg_cycles(int count);
  repeat (count) @(negedge reg_clk);
endtask

// ---------------------------------------------------------------------------
// Clock and reset monitors
// ---------------------------------------------------------------------------
bit      checks_on           = 1'b0;
bit      core_clock_check    = 1'b0;
bit      expect_core_stopped = 1'b0;
realtime core_period         = 1.0;
realtime last_core_edge      = 0.0;
longint  core_cycles         = 0;
int      core_reset_edges    = 0;
int      reg_reset_edges     = 0;
bit      reg_req_at_edge     = 1'b0;
bit      reg_ack_before      = 1'b0;

always @(posedge name_clk) begin
  if (core_clock_check && last_core_edge > 0.0) begin
    if ($realtime - last_core_edge > 1.01 * core_period || $realtime - last_core_edge < 0.99 * core_period) begin
      bench::report_error($sformatf("core clock period %0.3f ns, expected %0.3f ns",
                                    $realtime - last_core_edge, core_period));
    end
  end
  last_core_edge = $realtime;
  core_cycles++;
  core_reset_edges = (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
end

// name and result ports
always @(negedge name_clk) begin
  if (checks_on) begin
    if ($isunknown({name_ready, res_valid})) begin
      bench::report_error("name_ready or res_valid is unknown");
    end
    if (res_valid === 1'b1 && $isunknown(res_data)) begin
      bench::report_error("res_data is unknown while res_valid is high");
    end
    if (core_reset_edges >= 3 && (name_ready !== 1'b0 || res_valid !== 1'b0)) begin
      bench::report_error("name_ready or res_valid high while the core is held in reset");
    end
  end
end

always @(posedge reg_clk) begin
  reg_req_at_edge = reg_req;
  reg_reset_edges = (reg_rst_n === 1'b1) ? 0 : reg_reset_edges + 1;
end

// register port, stopped core clock
always @(negedge reg_clk) begin
  if (checks_on) begin
    if ($isunknown(reg_ack)) begin
      bench::report_error("reg_ack is unknown");
    end
    if (reg_ack === 1'b1) begin
      if ($isunknown({reg_err, reg_rdata})) begin
        bench::report_error("reg_err or reg_rdata unknown during an acknowledge");
      end
      if (reg_ack_before) begin
        bench::report_error("reg_ack high for more than one cycle");
      end
      if (!reg_req_at_edge && reg_reset_edges == 0) begin
        bench::report_error("reg_ack without a request");
      end
      if (reg_reset_edges >= 3) begin
        bench::report_error("reg_ack while the register domain is held in reset");
      end
    end
    // After a report the check waits for the next edge, so one stop is reported once.
    if (core_clock_check && last_core_edge > 0.0 && $realtime - last_core_edge > 4.0 * core_period) begin
      bench::report_error($sformatf("core clock stopped for %0.1f ns", $realtime - last_core_edge));
      last_core_edge = 0.0;
    end
    if (expect_core_stopped) begin
      if (name_clk !== 1'b0) begin
        bench::report_error("name_clk not low while the PLL is held in reset");
      end
      if (name_ready !== 1'b0 || res_valid !== 1'b0) begin
        bench::report_error("name_ready or res_valid high while the PLL is held in reset");
      end
    end
  end
  reg_ack_before = (reg_ack === 1'b1);
end

// ---------------------------------------------------------------------------
// Name driver
// ---------------------------------------------------------------------------
bit        beat_offered   = 1'b0;
bit        beat_moves     = 1'b0;
bit        hold_last_beat = 1'b0;
int        valid_percent  = 100;
int        ready_percent  = 100;
bit [31:0] noise;

// While hold_last_beat is set, a last beat stays queued and its name open.
always @(negedge name_clk) begin
  if (!beat_offered && bench::beat_queue.size() > 0 && !(hold_last_beat && bench::beat_queue[0].last)
      && bench::drive_chance(valid_percent)) begin
    name_valid   = 1'b1;
    name_first   = bench::beat_queue[0].first;
    name_last    = bench::beat_queue[0].last;
    name_bytes   = bench::beat_queue[0].bytes;
    name_data    = bench::beat_queue[0].data;
    name_tag     = bench::beat_queue[0].tag;
    beat_offered = 1'b1;
  end else if (!beat_offered) begin
    name_valid   = 1'b0;
    name_first   = bench::drive_chance(50);
    name_last    = bench::drive_chance(50);
    noise        = bench::drive_noise();
    name_bytes   = noise[3:0];
    name_data    = {4{noise}};
    name_tag     = ~noise;
  end
  beat_moves = beat_offered && (name_ready === 1'b1);
end

always @(posedge name_clk) begin
  if (beat_moves) begin
    beat_moves   = 1'b0;
    beat_offered = 1'b0;
    bench::beat_taken(core_cycles);
  end
end

// ---------------------------------------------------------------------------
// Result monitor
// ---------------------------------------------------------------------------
bit        result_moves = 1'b0;
bit [79:0] result_word  = '0;

always @(negedge res_clk) begin
  res_ready    = bench::ready_chance(ready_percent);
  result_moves = (res_valid === 1'b1) && res_ready;
  result_word  = res_data;
end

always @(posedge res_clk) begin
  if (result_moves) begin
    result_moves = 1'b0;
    bench::score_result(result_word, core_cycles);
  end
end

// ---------------------------------------------------------------------------
// Background traffic and traffic monitors
// ---------------------------------------------------------------------------
bit     streaming      = 1'b0;
int     stream_depth   = 24;
longint max_in_flight  = 0;
bit     ready_watch    = 1'b0;
int     ready_low      = 0;
int     ready_low_most = 0;

always @(negedge reg_clk) begin
  if (streaming) begin
    bench::fill_stream(stream_depth);
  end
end

always @(posedge name_clk) begin
  if (bench::names_accepted - bench::results_received > max_in_flight) begin
    max_in_flight = bench::names_accepted - bench::results_received;
  end
end

// longest run of name_ready low while the watch is on
always @(negedge name_clk) begin
  if (ready_watch) begin
    ready_low      = (name_ready === 1'b0) ? ready_low + 1 : 0;
    ready_low_most = (ready_low > ready_low_most) ? ready_low : ready_low_most;
  end else begin
    ready_low      = 0;
    ready_low_most = 0;
  end
end

// ---------------------------------------------------------------------------
// Waits
// ---------------------------------------------------------------------------
// A name's result must leave within 2,000 cycles of its last beat, so a
// pause of 10 us without any result is taken as a hang.
task automatic wait_results(realtime limit_ns = 200000.0);
  realtime start;
  realtime progress;
  longint  seen;
  start    = $realtime;
  progress = $realtime;
  seen     = bench::results_total;
  while (bench::names_pending()) begin
    @(negedge reg_clk);
    if (bench::results_total != seen) begin
      seen     = bench::results_total;
      progress = $realtime;
    end
    if ($realtime - start > limit_ns || $realtime - progress > 10000.0) begin
      bench::report_missing();
      bench::fail_now($sformatf("%0d results missing, %0d beats not sent",
                                bench::outstanding, bench::beat_queue.size()));
    end
  end
endtask

task automatic wait_result_count(longint count);
  realtime progress;
  longint  seen;
  progress = $realtime;
  seen     = bench::results_received;
  while (bench::results_received < count) begin
    @(negedge name_clk);
    if (bench::results_received != seen) begin
      seen     = bench::results_received;
      progress = $realtime;
    end
    if ($realtime - progress > 10000.0) begin
      bench::fail_now($sformatf("only %0d of %0d results arrived", bench::results_received, count));
    end
  end
endtask

task automatic core_cycles_wait(int count);
  repeat (count) @(negedge name_clk);
endtask

task automatic wait_name_ready_low(int cycles, realtime limit_ns = 50000.0);
  realtime start;
  start = $realtime;
  ready_watch = 1'b1;
  while (ready_low < cycles) begin
    @(negedge reg_clk);
    if ($realtime - start > limit_ns) begin
      bench::fail_now("name_ready never stayed low");
    end
  end
  ready_watch = 1'b0;
endtask

task automatic start_stream();
  streaming = 1'b1;
  bench::fill_stream(stream_depth);
endtask

task automatic stop_stream();
  streaming = 1'b0;
  @(negedge reg_clk);
endtask
