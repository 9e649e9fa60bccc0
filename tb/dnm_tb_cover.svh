// ===========================================================================
// dnm_tb_cover.svh
// Short commands, long names and a power-on in scan capture
// ===========================================================================

// ---------------------------------------------------------------------------
// command_corners: commands answered at once, row operations behind
// favoured deep steps, names past eight beats
// ---------------------------------------------------------------------------
// A deep step that lost two context reads in a row to the completion takes
// the issue lane ahead of a row operation for one cycle. Eight-label names
// among one-label names make such cycles frequent, so a row read issued
// again and again meets some of them and must then wait for its turn.
localparam int CORNER_ROW_READS = 24;

task automatic test_command_corners();
  string     chain;
  string     kept [$];
  bit [33:0] key;
  int        bank;
  int        sram;
  int        row;

  chain = bench::random_path(8, 1, 2);
  void'(bench::add_rule(chain, 50, 1'b0));
  bench::add_random_rules(12, 100);
  flush_table();
  key  = bench::path_key(chain);
  bank = bench::edge_map[key].bank;
  sram = bench::entry_sram(bench::edge_map[key].channel, bench::edge_map[key].bucket, bench::edge_map[key].entry);
  row  = bench::entry_row(bench::edge_map[key].bucket);

  // CLEAR with bit 0 low and ROW_CMD op 0, acknowledged without a sweep
  // or a row operation
  bench::check_row(bank, sram, row);
  reg_sync();
  ready_watch = 1'b1;
  bench::reg_push(1'b1, ADDR_CLEAR, 32'h0000_0000, EXPECT_OK, '0, '0, "CLEAR without bit 0");
  bench::reg_push(1'b1, ADDR_CLEAR, 32'hFFFF_FFFE, EXPECT_OK, '0, '0, "CLEAR without bit 0");
  bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(0, 1'b0, bank, sram, row), EXPECT_ERROR);
  bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(0, 1'b1, bank ^ 1, 7 - sram, 255 - row), EXPECT_ERROR);
  reg_check(ADDR_STATUS, 32'h0, 32'h7);
  core_cycles_wait(20);
  if (ready_low_most != 0) begin
    bench::report_error($sformatf("name_ready went low for %0d cycles during CLEAR writes without bit 0", ready_low_most));
  end
  ready_watch = 1'b0;
  for (int k = 0; k < 4; k++) begin
    reg_check(ADDR_ROW_DATA0 + 16'(4 * k), bench::edge_image[bank][sram][row][32 * k +: 32]);
  end
  bench::check_row(bank, sram, row);
  bench::check_row(bank ^ 1, 7 - sram, 255 - row);
  reg_sync();
  void'(bench::send_text(chain));
  foreach (bench::stream_pool[i]) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  wait_results();
  $display("CLEAR without bit 0 and ROW_CMD op 0 answered at once, table kept");

  // row reads under eight-label names among one-label ones
  kept = bench::stream_pool;
  bench::stream_pool.delete();
  for (int i = 0; i < 24; i++) begin
    bench::stream_pool.push_back(bench::random_label(2 + bench::pick(6)));
  end
  for (int i = 0; i < 8; i++) begin
    bench::stream_pool.push_back(chain);
  end
  stream_depth = 16;
  start_stream();
  core_cycles_wait(100);
  for (int i = 0; i < CORNER_ROW_READS; i++) begin
    bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(2, 1'b0, bank, sram, row));
    if (i % 8 == 7) begin
      bench::check_row(bank, sram, row);
    end
  end
  reg_sync();
  stop_stream();
  wait_results();
  bench::stream_pool = kept;
  stream_depth = 24;

  // names of nine and ten beats end with a name error, and the name after
  // each is matched as usual
  void'(bench::send_text(bench::repeat_text("abcdefg.", 18)));
  void'(bench::send_text(chain));
  void'(bench::send_text({bench::repeat_text("abcdefg.", 19), "com"}));
  void'(bench::send_text(kept[0]));
  void'(bench::send_text({bench::random_label(63), ".", bench::random_label(63), ".", bench::random_label(32)}));
  void'(bench::send_text(chain));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// capture_power_on: both reset pins low in scan capture
// ---------------------------------------------------------------------------
// In scan capture both domains follow their pins without synchronization,
// no clear sweep starts and the core keeps its edge memory. The short pulse
// covers one reg_clk edge and one ref_clk edge, so the register side sees
// the power-on end while the core is already running again.
longint ref_cycles = 0;

always @(posedge ref_clk) begin
  ref_cycles++;
end

task automatic capture_pulse(int reg_edges);
  bit [31:0] data;
  longint    ref_start;
  longint    ref_edges;

  reg_write(ADDR_HASH_SEED, 32'h0000_5A5A);
  reg_check(ADDR_HASH_SEED, 32'h0000_5A5A);

  @(posedge ref_clk);
  repeat (2) @(posedge reg_clk);
  #(0.3);
  rst_n     = 1'b0;
  reg_rst_n = 1'b0;
  ref_start = ref_cycles;
  repeat (reg_edges) @(posedge reg_clk);
  if (name_ready !== 1'b0 || res_valid !== 1'b0 || reg_ack !== 1'b0) begin
    bench::report_error("name_ready, res_valid or reg_ack high in scan capture with both reset pins low");
  end
  #(0.3);
  rst_n     = 1'b1;
  reg_rst_n = 1'b1;
  ref_edges = ref_cycles - ref_start;
  bench::core_reset_taken();
  if (ref_edges == 0) begin
    bench::fail_now("testbench error: the power-on pulse in scan capture held no ref_clk edge");
  end

  repeat (2) @(negedge ref_clk);
  if (name_ready !== 1'b1) begin
    bench::report_error($sformatf("name_ready is low two ref_clk cycles after a power-on of %0d reg_clk edges in scan capture",
                                  reg_edges));
  end
  reg_read_when_ready(ADDR_STATUS, data);
  if (data[2:0] != 3'b000) begin
    bench::report_error($sformatf("STATUS reads 0x%08h after a power-on of %0d reg_clk edges in scan capture, no sweep expected",
                                  data, reg_edges));
  end
  reg_check(ADDR_HASH_SEED, 32'h0);
  reg_check(ADDR_NAMES_IN, 32'h0);
  reg_check(ADDR_ID, ID_VALUE);
  foreach (bench::stream_pool[i]) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  wait_results();
  $display("power-on over %0d reg_clk and %0d ref_clk edges in scan capture: no sweep, table kept",
           reg_edges, ref_edges);
endtask

task automatic test_capture_power_on();
  bench::add_random_rules(6, 200);
  flush_table();
  foreach (bench::stream_pool[i]) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  wait_results();

  core_clock_check = 1'b0;
  @(negedge ref_clk);
  test_mode = 1'b1;
  repeat (4) @(negedge ref_clk);
  capture_pulse(8);
  capture_pulse(1);

  // back to mission mode under a power-on
  rst_n     = 1'b0;
  reg_rst_n = 1'b0;
  repeat (2) @(negedge reg_clk);
  test_mode = 1'b0;
  power_on();
  bench::stream_pool.delete();
  bench::add_random_rules(6, 300);
  flush_table();
  foreach (bench::stream_pool[i]) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  wait_results();
endtask
