// ===========================================================================
// dnm_tb_tests.svh
// Test sequences selected by the test plusarg
// ===========================================================================

// ---------------------------------------------------------------------------
// Common steps
// ---------------------------------------------------------------------------
// Waits for the core after a reset, then checks the clock period again.
task automatic wait_core_running();
  bit [31:0] data;
  reg_read_when_ready(ADDR_STATUS, data);
  core_cycles_wait(16);
  last_core_edge   = 0.0;
  core_clock_check = 1'b1;
endtask

task automatic pll_reset_write(bit [31:0] value);
  core_clock_check = 1'b0;
  reg_write(ADDR_PLL_CTRL, value);
  bench::core_reset_taken();
  expect_core_stopped = 1'b1;
endtask

task automatic pll_release_write(bit [31:0] value);
  expect_core_stopped = 1'b0;
  reg_write(ADDR_PLL_CTRL, value);
  core_period = ref_period / real'(value[13:8]);
endtask

// CLEAR must hold name_ready low for the whole 256-cycle sweep.
task automatic clear_table();
  ready_watch = 1'b1;
  reg_write(ADDR_CLEAR, 32'h1);
  if (ready_low_most < 256) begin
    bench::report_error($sformatf("name_ready was low for only %0d cycles during CLEAR", ready_low_most));
  end
  ready_watch = 1'b0;
  bench::forget_table();
endtask

// ---------------------------------------------------------------------------
// workload: rate and activity
// ---------------------------------------------------------------------------
localparam int WORKLOAD_EXACT_STRIDE    = 32;
localparam int WORKLOAD_WILDCARD_STRIDE = 512;

task automatic test_workload();
  string   tld [4];
  string   second [4][4];
  string   third [4][4][2];
  string   fourth [4][4][2][4];
  string   leaf;
  int      rule;
  int      a;
  int      b;
  int      c;
  int      d;
  longint  start_cycles;
  longint  cycles;
  realtime start_time;
  int      matched [2];

  // divider 11 before the table, since the sequence is a core reset
  grade_step = "workload up to divider 11";
  divider_sequence(DIV_POWER_ON, DIV_GRADE);

  // 32-byte names: labels of 10, 8, 8 and 3 bytes. The rules take actions
  // by a fixed stride across all 4,096, as in a full table, so that both
  // action SRAMs are read in equal shares.
  rule = 0;
  for (a = 0; a < 4; a++) begin
    tld[a] = bench::random_label(3);
    for (b = 0; b < 4; b++) begin
      second[a][b] = bench::random_label(8);
      if (b % 2 == 0) begin
        void'(bench::add_rule({second[a][b], ".", tld[a]}, WORKLOAD_WILDCARD_STRIDE * (2 * a + b / 2) + 8, 1'b1));
      end
      for (c = 0; c < 2; c++) begin
        third[a][b][c] = bench::random_label(8);
        for (d = 0; d < 4; d++) begin
          fourth[a][b][c][d] = bench::random_label(10);
          void'(bench::add_rule({fourth[a][b][c][d], ".", third[a][b][c], ".", second[a][b], ".", tld[a]},
                                WORKLOAD_EXACT_STRIDE * rule + 16, 1'b0));
          rule++;
        end
      end
    end
  end
  flush_table();
  $display("workload table: %0d edges, %0d rows written, at %0.1f ns", bench::edge_map.num(), bench::rows_written, $realtime);

  // one name in ten misses at its last label
  valid_percent = 100;
  ready_percent = 100;
  bench::latency_bound = 1'b1;
  bench::bound_from    = core_cycles;
  $display("FIGURE traffic_start_ns %0.1f", $realtime);
  for (int i = 0; i < 1300; i++) begin
    a = bench::pick(4);
    b = bench::pick(4);
    c = bench::pick(2);
    d = bench::pick(4);
    leaf = (bench::pick(10) == 0) ? bench::random_label(10) : fourth[a][b][c][d];
    void'(bench::send_text({leaf, ".", third[a][b][c], ".", second[a][b], ".", tld[a]}));
  end

  // steady state: results 200 to 1200
  wait_result_count(200);
  start_cycles = core_cycles;
  start_time   = $realtime;
  wait_result_count(1200);
  cycles = core_cycles - start_cycles;
  $display("FIGURE steady_start_ns %0.1f", start_time);
  $display("FIGURE steady_end_ns %0.1f", $realtime);
  $display("FIGURE cycles_per_1000_names %0d", cycles);
  $display("FIGURE cycles %0d", cycles);
  if (cycles > 4000) begin
    bench::report_error($sformatf("1000 names took %0d cycles, more than 4000", cycles));
  end
  wait_results();
  bench::latency_bound = 1'b0;
  $display("longest wait after a last beat: %0d cycles", bench::latency_most);

  // matched results by action SRAM
  matched = '{0, 0};
  foreach (bench::board[tag]) begin
    if (bench::board[tag].seen && bench::board[tag].received[76]) begin
      matched[bench::board[tag].received[75]]++;
    end
  end
  $display("workload actions: %0d matched results read action SRAM 0, %0d action SRAM 1", matched[0], matched[1]);
  if (matched[0] == 0 || matched[1] == 0) begin
    bench::report_error("the workload left an action SRAM unread");
  end
endtask

// ---------------------------------------------------------------------------
// labels: depth, wildcards, truncation, case fold (DR-01)
// ---------------------------------------------------------------------------
task automatic test_labels();
  string chain [5][8];
  string one [8];
  string text;
  int    kind;
  string e_acute;
  string e_capital;

  // the review case and the fold boundaries
  e_acute   = $sformatf("%c", 8'hE9);
  e_capital = $sformatf("%c", 8'hC9);
  void'(bench::add_rule("com", 900, 1'b1));
  void'(bench::add_rule("example.com", 901, 1'b0));
  void'(bench::add_rule("x`y.com", 902, 1'b0));
  void'(bench::add_rule("x{y.com", 903, 1'b0));
  void'(bench::add_rule({"caf", e_acute, ".com"}, 904, 1'b0));

  // chains of eight labels: exact, wildcard, mixed and sparse rules
  for (int k = 0; k < 5; k++) begin
    for (int d = 0; d < 8; d++) begin
      chain[k][d] = bench::random_label(1 + bench::pick(12));
    end
    for (int d = 0; d < 8; d++) begin
      case (k)
        0:       kind = 1;
        1:       kind = 2;
        2:       kind = (d % 2 == 0) ? 1 : 2;
        3:       kind = (d == 3) ? 2 : (d == 7) ? 1 : 0;
        default: kind = (d == 0) ? 2 : (d == 5) ? 1 : (d == 6) ? 2 : 0;
      endcase
      if (kind != 0) begin
        one = chain[k];
        void'(bench::add_rule(bench::chain_text(one, d + 1), 10 * k + d + 1, kind == 2));
      end
    end
  end
  flush_table();

  valid_percent = 70;
  ready_percent = 80;
  void'(bench::send_text("WWW.Example.COM"));
  void'(bench::send_text("example.com"));
  void'(bench::send_text("EXAMPLE.COM."));
  void'(bench::send_text("com"));
  void'(bench::send_text("COM."));
  void'(bench::send_text("a.b.example.com"));
  void'(bench::send_text("www.other.com"));
  void'(bench::send_text("Example.ORG"));
  void'(bench::send_text("X@Y.COM"));
  void'(bench::send_text("x[y.com"));
  void'(bench::send_text("X`Y.com"));
  void'(bench::send_text("x{y.COM"));
  void'(bench::send_text({"CAF", e_capital, ".com"}));
  void'(bench::send_text({"caf", e_acute, ".COM"}));

  // each chain at every length, longer, shorter and with a wrong last label
  for (int k = 0; k < 5; k++) begin
    one = chain[k];
    for (int length = 1; length <= 8; length++) begin
      text = bench::chain_text(one, length);
      void'(bench::send_text(text));
      void'(bench::send_text({text, "."}));
      void'(bench::send_text({bench::random_label(3), ".", text}));
      void'(bench::send_text({bench::random_label(2), ".", bench::random_label(2), ".", text}));
      if (length > 1) begin
        void'(bench::send_text({bench::random_label(5), ".", bench::chain_text(one, length - 1)}));
      end
    end
    void'(bench::send_text({bench::random_path(4, 1, 3), ".", bench::chain_text(one, 8)}));
    void'(bench::send_text({bench::random_path(9, 1, 3), ".", bench::chain_text(one, 8), "."}));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// table_update: large load (DR-02), writes under traffic (DR-03)
// ---------------------------------------------------------------------------
localparam int LARGE_TABLE_EDGES = 1000;

task automatic test_table_update();
  string   crowd [$];
  string   rules [$];
  string   fresh [$];
  string   tlds [8];
  string   seconds [200];
  string   text;
  place_t  p;
  int      target;
  int      depth;
  int      spilled;
  realtime start;
  longint  results_before;
  longint  cycles_before;

  bench::set_seed(16'(1 + bench::pick(65535)));
  reg_sync();

  // twelve root edges that share their first bucket, which is filled first
  target = bench::pick(256);
  while (crowd.size() < 12) begin
    text = bench::random_label(6);
    p = bench::place_of(14'd0, bench::hash_of_label(text), bench::model_seed);
    if (p.bank == 2'd0 && p.bucket0 == 9'(target)) begin
      crowd.push_back(text);
    end
  end
  foreach (crowd[i]) begin
    void'(bench::add_rule(crowd[i], 1000 + i, 1'b0, 1'b1));
    rules.push_back(crowd[i]);
  end

  // a trie of a few thousand edges
  for (int i = 0; i < 8; i++) begin
    tlds[i] = bench::random_label(2 + bench::pick(4));
  end
  for (int i = 0; i < 200; i++) begin
    seconds[i] = bench::random_label(3 + bench::pick(8));
  end
  while (bench::edge_map.num() < LARGE_TABLE_EDGES) begin
    depth = 1 + bench::pick(4);
    text = tlds[bench::pick(8)];
    if (depth >= 2) begin
      text = {seconds[bench::pick(200)], ".", text};
    end
    if (depth >= 3) begin
      text = {bench::random_label(1 + bench::pick(10)), ".", text};
    end
    if (depth >= 4) begin
      text = {bench::random_label(1 + bench::pick(10)), ".", text};
    end
    void'(bench::add_rule(text, 1 + bench::pick(255), bench::pick(4) == 0));
    rules.push_back(text);
  end
  start = $realtime;
  flush_table();
  $display("large table: %0d edges (%0d channel 0, %0d channel 1), %0d rows, %0d register writes, %0.1f us",
           bench::edge_map.num(), bench::channel_edges[0], bench::channel_edges[1],
           bench::rows_written, bench::register_writes, ($realtime - start) / 1000.0);

  // the shared bucket overflows into channel 1
  spilled = 0;
  foreach (crowd[i]) begin
    if (bench::edge_map[bench::path_key(crowd[i])].channel) begin
      spilled++;
    end
  end
  $display("shared bucket %0d of bank 0: %0d of 12 edges in channel 0, %0d placed in channel 1",
           target, bench::bucket_fill[0][0][target], spilled);
  if (bench::bucket_fill[0][0][target] != BUCKET_ENTRIES || spilled < 12 - BUCKET_ENTRIES) begin
    bench::report_error("testbench placement did not fill the shared bucket");
  end

  // every rule looked up
  valid_percent = 100;
  ready_percent = 100;
  foreach (rules[i]) begin
    void'(bench::send_text(rules[i]));
    if (i % 8 == 0) begin
      void'(bench::send_text({bench::random_label(7), ".", rules[i]}));
    end
  end
  wait_results();

  // row writes with the name port saturated
  for (int i = 0; i < 256; i++) begin
    bench::stream_pool.push_back(rules[bench::pick(rules.size())]);
  end
  start_stream();
  core_cycles_wait(300);
  results_before = bench::results_received;
  cycles_before  = core_cycles;
  for (int i = 0; i < 32; i++) begin
    text = {bench::random_label(6), ".", seconds[bench::pick(200)], ".", tlds[bench::pick(8)]};
    void'(bench::add_rule(text, 2000 + i, bench::pick(2) == 0));
    fresh.push_back(text);
  end
  start = $realtime;
  flush_table();
  $display("under traffic: %0d results in %0d cycles while 32 rules were written (%0.1f us)",
           bench::results_received - results_before, core_cycles - cycles_before, ($realtime - start) / 1000.0);
  if ((bench::results_received - results_before) * 16 < core_cycles - cycles_before) begin
    bench::report_error("traffic nearly stopped while rows were written");
  end
  stop_stream();
  wait_results();

  // the new rules
  foreach (fresh[i]) begin
    void'(bench::send_text(fresh[i]));
    void'(bench::send_text({bench::random_label(3), ".", fresh[i]}));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// fence: node reuse after a fence (DR-04)
// ---------------------------------------------------------------------------
task automatic wait_fence_clear(realtime limit_ns = 20000.0);
  bit [31:0] data;
  realtime   start;
  start = $realtime;
  data  = 32'h1;
  while (data[0]) begin
    reg_read(ADDR_FENCE, data);
    if ($realtime - start > limit_ns) begin
      bench::fail_now("fence still pending");
    end
  end
endtask

task automatic test_fence();
  string     chain;
  string     held_text;
  bit [33:0] dom_key;
  bit [33:0] z_key;
  bit [13:0] reused;
  bit [79:0] old_x;
  bit [79:0] old_y;
  bit [31:0] tag;
  bit [31:0] held;

  chain = bench::random_path(8, 1, 2);
  held_text = {bench::random_path(3, 5, 8), ".held"};
  void'(bench::add_rule("x.dom", 5, 1'b0));
  void'(bench::add_rule("y.dom", 6, 1'b0));
  void'(bench::add_rule(chain, 7, 1'b0));
  void'(bench::add_rule(held_text, 9, 1'b0));
  flush_table();

  // walks before any change
  void'(bench::send_text("x.dom"));
  void'(bench::send_text("y.dom"));
  void'(bench::send_text("z.dom"));
  void'(bench::send_text(chain));
  wait_results();

  // a fence with no walk in flight clears at once
  reg_write(ADDR_FENCE, 32'h1);
  reg_check(ADDR_FENCE, 32'h0, 32'h1);
  reg_check(ADDR_STATUS, 32'h0, 32'h2);

  // a fence over a name whose last beat is held back (R3-8)
  hold_last_beat = 1'b1;
  held = bench::send_text(held_text);
  while (bench::beat_queue.size() > 1) begin
    @(negedge name_clk);
  end
  core_cycles_wait(20);
  reg_write(ADDR_FENCE, 32'h1);
  reg_check(ADDR_FENCE, 32'h1, 32'h1);
  reg_check(ADDR_STATUS, 32'h2, 32'h2);
  reg_cycles(40);
  reg_check(ADDR_FENCE, 32'h1, 32'h1);
  reg_check(ADDR_STATUS, 32'h2, 32'h2);
  if (bench::beat_queue.size() != 1 || bench::board[held].seen) begin
    bench::report_error("the name with the held last beat ended before its release");
  end

  // This read is under way when the last beat is released, so it samples the
  // fence before the walk can complete.
  bench::reg_push(1'b0, ADDR_FENCE, '0, EXPECT_VALUE, 32'h1, 32'h1, "FENCE at the last beat's release");
  wait (reg_req === 1'b1);
  hold_last_beat = 1'b0;
  reg_sync();
  wait_results();
  wait_fence_clear();

  // a fence that must wait for held walks
  ready_percent = 0;
  for (int i = 0; i < 150; i++) begin
    void'(bench::send_text(chain));
  end
  wait_name_ready_low(200);
  reg_write(ADDR_FENCE, 32'h1);
  reg_check(ADDR_FENCE, 32'h1, 32'h1);
  reg_check(ADDR_STATUS, 32'h2, 32'h2);
  reg_cycles(40);
  reg_check(ADDR_FENCE, 32'h1, 32'h1);

  // new walks started after the write must not hold it
  ready_percent = 100;
  bench::stream_pool.push_back(chain);
  start_stream();
  wait_fence_clear();
  stop_stream();
  wait_results();

  // unlink "dom" while its names are in flight
  dom_key = bench::path_key("dom");
  reused  = bench::edge_map[dom_key].child;
  old_x   = bench::expected_of("x.dom");
  old_y   = bench::expected_of("y.dom");
  bench::remove_edge(dom_key);
  for (int i = 0; i < 30; i++) begin
    tag = bench::send_text((i % 2 == 0) ? "x.dom" : "y.dom");
    bench::allow_also(tag, (i % 2 == 0) ? old_x : old_y);
  end
  flush_table();
  for (int i = 0; i < 10; i++) begin
    void'(bench::send_text((i % 2 == 0) ? "x.dom" : "y.dom"));
  end
  wait_results();

  // after the fence the old node serves "other"
  reg_write(ADDR_FENCE, 32'h1);
  wait_fence_clear();
  bench::remove_edge(bench::edge_key(reused, bench::hash_of_label("x")));
  bench::remove_edge(bench::edge_key(reused, bench::hash_of_label("y")));
  void'(bench::add_edge(14'd0, bench::hash_of_label("other"), reused));
  z_key = bench::edge_key(reused, bench::hash_of_label("z"));
  void'(bench::add_edge(reused, bench::hash_of_label("z")));
  bench::set_edge_rule(z_key, 8, 1'b0);
  bench::need_action(8);
  flush_table();
  void'(bench::send_text("x.dom"));
  void'(bench::send_text("y.dom"));
  void'(bench::send_text("z.other"));
  void'(bench::send_text("x.other"));
  void'(bench::send_text("y.other"));
  void'(bench::send_text("z.dom"));
  void'(bench::send_text(chain));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// Lookups that meet row and action writes
// ---------------------------------------------------------------------------
// Names go back to back while two rows and one action toggle between two
// states, so the writes meet first steps, later steps and completion reads
// of the same rows and index. A name in flight may see either state. The
// state is kept in the module, because a forked process can hold its own
// copy of a task's variables.
bit meet_sending = 1'b0;
int meet_state  = 0;

task automatic lookups_across_writes();
  string     texts [3];
  bit [33:0] keys [2];
  bit [79:0] results [3][2];
  bit [31:0] values [2];
  bit [31:0] tag;
  int        turn;

  texts  = '{"solo", "a.test", "b.test"};
  values = '{32'h0BAD_F00D, 32'hF00D_0BAD};
  void'(bench::add_rule(texts[0], 13, 1'b0));
  keys[0] = bench::path_key(texts[0]);
  keys[1] = bench::path_key(texts[1]);
  bench::need_action(14);
  bench::need_action(5);
  bench::write_action(11, values[0]);
  flush_table();

  // results of both states
  for (int s = 1; s >= 0; s--) begin
    bench::set_edge_rule(keys[0], (s == 1) ? 14 : 13, s == 1);
    bench::set_edge_rule(keys[1], (s == 1) ? 5 : 10, s == 1);
    results[0][s] = bench::expected_of(texts[0]);
    results[1][s] = bench::expected_of(texts[1]);
    results[2][s] = bench::expected_of(texts[2]);
    results[2][s][63:32] = values[s];
  end
  flush_table();

  valid_percent = 100;
  ready_percent = 100;
  meet_state    = 0;
  meet_sending  = 1'b1;
  fork
    begin
      turn = 0;
      while (meet_sending) begin
        if (bench::beat_queue.size() < 2) begin
          tag = bench::send_text(texts[turn]);
          bench::allow_also(tag, results[turn][1 - meet_state]);
          turn = (turn + 1) % 3;
        end
        @(negedge name_clk);
      end
    end
  join_none

  for (int i = 0; i < 16; i++) begin
    meet_state = 1 - meet_state;
    bench::set_edge_rule(keys[0], (meet_state == 1) ? 14 : 13, meet_state == 1);
    bench::set_edge_rule(keys[1], (meet_state == 1) ? 5 : 10, meet_state == 1);
    bench::write_action(11, values[meet_state]);
    flush_table();
  end
  meet_sending = 1'b0;
  wait_results();

  // the last state alone
  foreach (texts[k]) begin
    void'(bench::send_text(texts[k]));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// rewrite: whole-row and action rewrites (DR-05), writes under lookups,
// register map
// ---------------------------------------------------------------------------
task automatic test_rewrite();
  edge_place_t where;
  bit [33:0]   key;
  int          rule;
  int          sram;
  int          row;
  int          partner;
  bit [63:0]   partner_word;

  void'(bench::add_rule("a.test", 10, 1'b0));
  void'(bench::add_rule("b.test", 11, 1'b1));
  void'(bench::add_rule("c.b.test", 12, 1'b0));
  flush_table();
  void'(bench::send_text("a.test"));
  void'(bench::send_text("b.test"));
  void'(bench::send_text("c.b.test"));
  void'(bench::send_text("d.b.test"));
  wait_results();

  // rewrite a row so that bits of the old words clear
  key   = bench::path_key("a.test");
  where = bench::edge_map[key];
  sram  = bench::entry_sram(where.channel, where.bucket, where.entry);
  row   = bench::entry_row(where.bucket);
  bench::check_row(where.bank, sram, row);
  bench::set_edge_rule(key, 5, 1'b1);
  bench::need_action(5);
  partner = where.entry ^ 1;
  partner_word = bench::read_entry(where.bank, where.channel, where.bucket, partner);
  if (!partner_word[0]) begin
    // a valid edge whose tag no key can carry
    bench::write_entry(where.bank, where.channel, where.bucket, partner,
                       bench::edge_encode({1'b1, 1'b1, 12'hFFF, 14'h3FFF, 4'hF, 24'(bench::test_random()), 1'b1}));
  end
  flush_table();
  bench::check_row(where.bank, sram, row);
  reg_sync();
  void'(bench::send_text("a.test"));
  void'(bench::send_text("www.a.test"));
  void'(bench::send_text("b.test"));
  wait_results();

  // then back, which sets bits again
  bench::set_edge_rule(key, 10, 1'b0);
  bench::write_entry(where.bank, where.channel, where.bucket, partner, partner_word);
  flush_table();
  bench::check_row(where.bank, sram, row);
  reg_sync();
  void'(bench::send_text("a.test"));
  void'(bench::send_text("www.a.test"));
  wait_results();

  // action rewrites
  bench::write_action(10, 32'hFFFF_FFFF);
  bench::check_action(10);
  reg_sync();
  void'(bench::send_text("a.test"));
  wait_results();
  bench::write_action(10, 32'h1234_0000);
  bench::check_action(10);
  bench::write_action(11, 32'h0000_0001);
  bench::check_action(11);
  reg_sync();
  void'(bench::send_text("a.test"));
  void'(bench::send_text("b.test"));
  wait_results();

  // row clear of a channel group
  reg_write(ADDR_ROW_CMD, bench::row_command(3, 1'b0, where.bank, sram, row));
  bench::forget_bucket(where.bank, where.channel, where.bucket);
  for (int s = 0; s < 4; s++) begin
    bench::check_row(where.bank, 4 * where.channel + s, row);
  end
  reg_sync();
  void'(bench::send_text("a.test"));
  void'(bench::send_text("c.b.test"));
  wait_results();
  void'(bench::add_rule("a.test", 10, 1'b0));
  flush_table();
  void'(bench::send_text("a.test"));
  wait_results();

  lookups_across_writes();

  // register map
  bench::reg_push(1'b0, ADDR_ID, '0, EXPECT_VALUE, {ID_DEVICE, 8'h00}, 32'hFFFF_FF00, "ID device code");
  bench::reg_push(1'b0, ADDR_ID, '0, EXPECT_VALUE, {24'h0, ID_REVISION}, 32'h0000_00FF, "ID revision");
  reg_write(ADDR_ID, 32'h0);
  reg_check(ADDR_ID, ID_VALUE);
  reg_check(ADDR_PLL_CTRL, 32'h0000_0A00);
  reg_check(ADDR_PLL_STATUS, 32'h1, 32'h3);
  reg_write(ADDR_PLL_STATUS, 32'h0);
  reg_check(ADDR_PLL_STATUS, 32'h1, 32'h3);
  reg_check(ADDR_CLEAR, 32'h0);
  reg_check(ADDR_ROW_CMD, 32'h0);
  reg_check(ADDR_ACTION_CMD, 32'h0);
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_check(ADDR_STATUS, 32'h0, 32'h7);
  reg_write(ADDR_ECC_LAST, 32'hFFFF_FFFF);
  reg_check(ADDR_ECC_LAST, 32'h0, 32'h8000_0000);
  reg_write(ADDR_HASH_SEED, 32'h0000_ABCD);
  reg_check(ADDR_HASH_SEED, 32'h0000_ABCD, 32'h0000_FFFF);
  reg_write(ADDR_HASH_SEED, 32'h0);
  reg_write(ADDR_EDGE0_LO, 32'h5A5A_A5A5);
  reg_check(ADDR_EDGE0_LO, 32'h5A5A_A5A5);
  bench::staging_known[0] = 1'b0;
  reg_write(ADDR_ACTION_DATA, 32'hC001_D00D);
  reg_check(ADDR_ACTION_DATA, 32'hC001_D00D);
  reg_check(ADDR_NAMES_IN, 32'(bench::names_accepted));
  reg_check(ADDR_RESULTS_OUT, 32'(bench::results_received));
  reg_write(ADDR_NAMES_IN, 32'h0);
  reg_write(ADDR_RESULTS_OUT, 32'h0);
  bench::names_accepted   = 0;
  bench::results_received = 0;
  reg_check(ADDR_NAMES_IN, 32'h0);
  reg_check(ADDR_RESULTS_OUT, 32'h0);
  reg_check_error(1'b0, 16'h00C);
  reg_check_error(1'b1, 16'h00C);
  reg_check_error(1'b0, 16'h002);
  reg_check_error(1'b0, 16'h101);
  reg_check_error(1'b1, 16'h106);
  reg_check_error(1'b0, 16'h10C);
  reg_check_error(1'b1, 16'h12C);
  reg_check_error(1'b0, 16'h174);
  reg_check_error(1'b0, 16'h200);
  reg_check_error(1'b1, 16'h8000);
  reg_check_error(1'b0, 16'hFFFC);
  void'(bench::send_text("a.test"));
  void'(bench::send_text("b.test"));
  wait_results();

  // the first and last index of both action SRAMs
  for (int i = 0; i < 4; i++) begin
    rule = (i % 2 == 0) ? 2048 * (i / 2) : 2048 * (i / 2) + 2047;
    bench::write_action(rule, ~bench::action_value(rule));
    bench::check_action(rule);
  end
  bench::write_action_raw(2048, 39'h55_0F0F_A5A5);
  bench::check_action(2048);
  bench::check_action(0);
  reg_sync();

  // all ones through every SRAM, read back beside a row of zeros
  for (int k = 0; k < 4; k++) begin
    bench::write_staging(k, 32'hFFFF_FFFF);
  end
  for (int bank = 0; bank < 4; bank++) begin
    for (int s = 0; s < 8; s++) begin
      bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(1, 1'b1, bank, s, 8'h5A));
      bench::edge_image[bank][s][8'h5A] = '1;
    end
  end
  for (int bank = 0; bank < 4; bank++) begin
    for (int s = 0; s < 8; s++) begin
      bench::check_row(bank, s, 8'h5A);
      bench::check_row(bank, s, 8'hA5);
    end
  end
  reg_sync();
endtask

// ---------------------------------------------------------------------------
// reg_reset: register-domain reset alone (DR-06, DR-09b)
// ---------------------------------------------------------------------------
task automatic test_reg_reset();
  bit [15:0] seed;
  bit [31:0] data;
  bit [31:0] value_a;
  bit [31:0] value_b;
  bit [31:0] value_c;
  bit [15:0] held_address [2];
  bit [31:0] held_value [2];
  bit        error;
  bit        aborted;

  seed = 16'(1 + bench::pick(65535));
  bench::set_seed(seed);
  bench::add_random_rules(30, 100);
  flush_table();

  // reset in mid-traffic, at a phase unrelated to either clock
  valid_percent = 90;
  ready_percent = 70;
  start_stream();
  core_cycles_wait(600);
  #(0.37);
  reg_rst_n = 1'b0;
  reg_release();
  #(37.0);
  @(negedge reg_clk);
  reg_rst_n = 1'b1;
  reg_drive(1'b0, ADDR_ID, '0);
  reg_wait(data, error, aborted);
  if (data != ID_VALUE || error || aborted) begin
    bench::report_error($sformatf("first access after the register reset read 0x%08h, err %0b", data, error));
  end
  reg_check(ADDR_PLL_CTRL, 32'h0000_0A00);
  reg_check(ADDR_PLL_STATUS, 32'h1, 32'h3);
  reg_check(ADDR_HASH_SEED, {16'b0, seed}, 32'h0000_FFFF);
  core_cycles_wait(1000);
  stop_stream();
  wait_results();
  if (bench::names_dropped != 0) begin
    bench::report_error("names were dropped by a register reset");
  end

  // requests raised during the reset and held until it ends
  held_address = '{ADDR_PLL_CTRL, ADDR_HASH_SEED};
  held_value   = '{32'h0000_0A00, {16'b0, seed}};
  foreach (held_address[i]) begin
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_cycles(2);
    reg_drive(1'b0, held_address[i], '0);
    reg_cycles(6);
    reg_rst_n = 1'b1;
    reg_wait(data, error, aborted);
    if (data != held_value[i] || error || aborted) begin
      bench::report_error($sformatf("read of 0x%03h held through a register reset gave 0x%08h, err %0b",
                                    held_address[i], data, error));
    end
  end

  // reset during a core-side access, then an access in the first cycle after
  value_a = 32'hA5A5_0F0F;
  value_b = 32'h1111_2222;
  reg_write(ADDR_EDGE0_LO, value_a);
  reg_write(ADDR_EDGE1_LO, value_b);
  bench::staging_known = '{1'b0, 1'b0, 1'b0, 1'b0};
  for (int k = 1; k <= 14; k++) begin
    value_c = 32'hC000_0000 + 32'(k);
    @(negedge reg_clk);
    if (k % 2 == 1) begin
      reg_drive(1'b0, ADDR_EDGE1_LO, '0);
    end else begin
      reg_drive(1'b1, ADDR_EDGE1_LO, value_c);
    end
    for (int i = 0; i < k; i++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    reg_rst_n = 1'b0;
    reg_release();
    reg_cycles(2 + k % 3);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_drive(1'b0, ADDR_EDGE0_LO, '0);
    reg_wait(data, error, aborted);
    if (data != value_a || error || aborted) begin
      bench::report_error($sformatf("access after a reset %0d cycles into another read 0x%08h, err %0b (stale acknowledge?)",
                                    k, data, error));
    end
    reg_read(ADDR_EDGE1_LO, data);
    if (data != value_b && !(k % 2 == 0 && data == value_c)) begin
      bench::report_error($sformatf("EDGE1_LO reads 0x%08h after an abandoned access", data));
    end
    value_b = data;
  end
  void'(bench::send_text(bench::stream_pool[0]));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// handshake_reset: resets on handshake cycles, PLL reset (DR-07)
// ---------------------------------------------------------------------------
task automatic first_access_after_core_reset();
  bit [31:0] data;
  bit        error;
  bit        aborted;
  @(negedge reg_clk);
  reg_drive(1'b0, ADDR_HASH_SEED, '0);
  reg_wait(data, error, aborted);
  if (!error && data[15:0] != 16'h0) begin
    bench::report_error($sformatf("HASH_SEED reads 0x%08h right after a core reset", data));
  end
  reg_read_when_ready(ADDR_HASH_SEED, data);
  if (data[15:0] != 16'h0) begin
    bench::report_error($sformatf("HASH_SEED reads 0x%08h after a core reset", data));
  end
endtask

// Returns just after the falling edge before a name or result transfer.
task automatic wait_transfer(bit result);
  for (int i = 0; i < 10000; i++) begin
    if (result) begin
      @(negedge res_clk);
    end else begin
      @(negedge name_clk);
    end
    #(0.1);
    if (result ? result_moves : beat_moves) begin
      return;
    end
  end
  if (result) begin
    bench::fail_now("no result transfer in 10000 cycles");
  end
  bench::fail_now("no name transfer in 10000 cycles");
endtask

task automatic reg_reset_on_ack(bit [15:0] address, bit [31:0] expected);
  bit [31:0] data;
  bit        error;
  bit        aborted;
  @(negedge reg_clk);
  reg_drive(1'b0, address, '0);
  for (int i = 0; i <= REG_TIMEOUT_CYCLES; i++) begin
    @(negedge reg_clk);
    if (reg_ack === 1'b1) begin
      break;
    end
  end
  if (reg_ack !== 1'b1) begin
    bench::fail_now($sformatf("read of 0x%03h was not acknowledged", address));
  end
  data = reg_rdata;
  reg_rst_n = 1'b0;
  reg_release();
  if (data != expected) begin
    bench::report_error($sformatf("read of 0x%03h acknowledged as the reset came gave 0x%08h", address, data));
  end
  reg_cycles(4);
  @(negedge reg_clk);
  reg_rst_n = 1'b1;
  reg_drive(1'b0, address, '0);
  reg_wait(data, error, aborted);
  if (data != expected || error || aborted) begin
    bench::report_error($sformatf("first read of 0x%03h after a register reset gave 0x%08h, err %0b", address, data, error));
  end
endtask

task automatic test_handshake_reset();
  bench::add_random_rules(30, 100);
  flush_table();
  valid_percent = 100;
  ready_percent = 100;
  start_stream();
  core_cycles_wait(300);

  // core reset on a name transfer
  wait_transfer(1'b0);
  rst_n = 1'b0;
  core_cycles_wait(20);
  @(negedge name_clk);
  rst_n = 1'b1;
  bench::core_reset_taken();
  first_access_after_core_reset();
  core_cycles_wait(300);

  // core reset on a result transfer
  wait_transfer(1'b1);
  rst_n = 1'b0;
  core_cycles_wait(20);
  @(negedge name_clk);
  rst_n = 1'b1;
  bench::core_reset_taken();
  first_access_after_core_reset();
  core_cycles_wait(300);

  // register reset on an acknowledge, local and core-side
  reg_reset_on_ack(ADDR_ID, ID_VALUE);
  reg_write(ADDR_HASH_SEED, 32'h0);
  reg_reset_on_ack(ADDR_HASH_SEED, 32'h0);
  reg_write(ADDR_EDGE0_LO, 32'h7E57_0001);
  bench::staging_known[0] = 1'b0;
  reg_reset_on_ack(ADDR_EDGE0_LO, 32'h7E57_0001);
  core_cycles_wait(200);

  // PLL reset with name_valid and res_ready high
  pll_reset_write(32'h0000_0A01);
  reg_cycles(4);
  reg_check(ADDR_PLL_STATUS, 32'h2, 32'h3);
  reg_check_error(1'b0, ADDR_HASH_SEED);
  reg_check_error(1'b1, ADDR_ROW_CMD);
  reg_cycles(40);
  pll_release_write(32'h0000_0A00);
  first_access_after_core_reset();
  wait_core_running();
  reg_check(ADDR_PLL_STATUS, 32'h1, 32'h3);
  core_cycles_wait(500);
  stop_stream();
  wait_results();
endtask

// ---------------------------------------------------------------------------
// core_reset: core reset alone, in mid-name and during table access (DR-08)
// ---------------------------------------------------------------------------
task automatic test_core_reset();
  bit [31:0] tag;
  bit [31:0] data;
  string     long_name;

  bench::add_random_rules(30, 100);
  flush_table();
  valid_percent = 100;
  ready_percent = 100;

  // reset between the first and second beats of a three-beat name
  long_name = {bench::random_path(5, 6, 8), ".", bench::stream_pool[0]};
  tag = bench::send_text(long_name);
  for (int i = 0; i < 8; i++) begin
    void'(bench::send_text(bench::stream_pool[bench::pick(bench::stream_pool.size())]));
  end
  while (!bench::board[tag].accepted) begin
    @(posedge name_clk);
  end
  @(negedge name_clk);
  rst_n = 1'b0;
  core_cycles_wait(10);
  @(negedge name_clk);
  rst_n = 1'b1;
  bench::core_reset_taken();
  wait_results();

  // beats without name_first after a reset are dropped
  rst_n = 1'b0;
  core_cycles_wait(6);
  rst_n = 1'b1;
  bench::core_reset_taken();
  bench::queue_beats(bench::name_of({bench::random_path(3, 5, 9), ".", bench::stream_pool[1]}),
                     32'hDEAD_0001, 1'b0, 1'b1);
  void'(bench::send_text(bench::stream_pool[1]));
  wait_results();

  // resets in mid-traffic
  valid_percent = 90;
  ready_percent = 70;
  start_stream();
  for (int i = 0; i < 3; i++) begin
    core_cycles_wait(200 + bench::pick(300));
    #(0.1 * real'(bench::pick(9)));
    rst_n = 1'b0;
    core_cycles_wait(3 + bench::pick(30));
    rst_n = 1'b1;
    bench::core_reset_taken();
  end
  core_cycles_wait(300);
  stop_stream();
  wait_results();

  // register side while the core is in reset
  rst_n = 1'b0;
  core_cycles_wait(10);
  reg_check(ADDR_ID, ID_VALUE);
  reg_cycles(4);
  reg_check(ADDR_PLL_STATUS, 32'h3, 32'h3);
  reg_check_error(1'b0, ADDR_STATUS);
  reg_check_error(1'b1, ADDR_ROW_CMD);
  rst_n = 1'b1;
  bench::core_reset_taken();
  reg_read_when_ready(ADDR_STATUS, data);

  // reset during a CLEAR sweep ends the access with reg_err
  bench::reg_push(1'b1, ADDR_CLEAR, 32'h1, EXPECT_ERROR);
  reg_cycles(12);
  rst_n = 1'b0;
  reg_sync();
  core_cycles_wait(10);
  rst_n = 1'b1;
  bench::core_reset_taken();
  reg_read_when_ready(ADDR_STATUS, data);

  // resets at every point of a core-side read
  for (int k = 1; k <= 10; k++) begin
    reg_write(ADDR_EDGE0_LO, 32'h0BAD_F00D);
    bench::reg_push(1'b0, ADDR_EDGE0_LO, '0, EXPECT_VALUE_OR_ERROR, 32'h0BAD_F00D, 32'hFFFF_FFFF,
                    "read cut by a core reset");
    reg_cycles(k);
    rst_n = 1'b0;
    reg_sync();
    core_cycles_wait(5);
    rst_n = 1'b1;
    bench::core_reset_taken();
    reg_read_when_ready(ADDR_STATUS, data);
  end

  // the table was partly swept: clear it and load again
  clear_table();
  bench::add_random_rules(30, 300);
  flush_table();
  for (int i = 0; i < 40; i++) begin
    void'(bench::send_text(bench::stream_pool[bench::stream_pool.size() - 1 - i]));
  end
  wait_results();

  // a 3 ns pulse resets the seed
  bench::set_seed(16'hBEEF);
  reg_sync();
  #(0.3);
  rst_n = 1'b0;
  #(3.0);
  rst_n = 1'b1;
  bench::core_reset_taken();
  reg_read_when_ready(ADDR_HASH_SEED, data);
  if (data[15:0] != 16'h0) begin
    bench::report_error($sformatf("HASH_SEED is 0x%04h after a 3 ns reset pulse", data[15:0]));
  end

  // and one in mid-traffic
  start_stream();
  core_cycles_wait(400);
  #(0.2);
  rst_n = 1'b0;
  #(3.0);
  rst_n = 1'b1;
  bench::core_reset_taken();
  core_cycles_wait(400);
  stop_stream();
  wait_results();

  scan_capture_reset();
endtask

// In scan capture the core runs on ref_clk, and its reset follows rst_n at
// once, without the synchronizer or the lock condition.
task automatic scan_capture_reset();
  core_clock_check = 1'b0;
  @(negedge ref_clk);
  test_mode = 1'b1;
  repeat (4) @(negedge ref_clk);
  if (name_ready !== 1'b1) begin
    bench::report_error("name_ready is low in scan capture with rst_n high");
  end
  void'(bench::send_text(bench::stream_pool[0]));
  wait_results();

  // a core reset of one ref_clk cycle
  rst_n = 1'b0;
  @(negedge ref_clk);
  if (name_ready !== 1'b0 || res_valid !== 1'b0) begin
    bench::report_error("name_ready or res_valid high in scan capture with rst_n low");
  end
  rst_n = 1'b1;
  bench::core_reset_taken();
  repeat (2) @(negedge ref_clk);
  if (name_ready !== 1'b1) begin
    bench::report_error("name_ready is low in scan capture two cycles after rst_n rose");
  end
  void'(bench::send_text(bench::stream_pool[1]));
  wait_results();

  // back to mission mode under a core reset
  rst_n = 1'b0;
  repeat (3) @(negedge ref_clk);
  test_mode = 1'b0;
  repeat (3) @(negedge ref_clk);
  rst_n = 1'b1;
  bench::core_reset_taken();
  wait_core_running();
  void'(bench::send_text(bench::stream_pool[2]));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// backpressure: table writes with results held, starved deep steps (DR-09, R2-1)
// ---------------------------------------------------------------------------
// A name with a name error takes no lookup, so while lookups are stopped it
// stays at the head of the launch buffer and no launch leaves the front end.
// The names behind it then fill the buffer's second place and the five places
// of the name queue.
task automatic queue_behind_error(int beats);
  longint first_beats;
  int     queued_beats;
  int     taken_beats;

  ready_percent = 0;
  valid_percent = 100;
  for (int i = 0; i < 20; i++) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  while (bench::beat_queue.size() > 0) begin
    @(negedge name_clk);
  end
  core_cycles_wait(200);

  first_beats = bench::names_accepted;
  void'(bench::send_text("a..error"));
  for (int i = 0; i < 10; i++) begin
    void'(bench::send_text((beats == 1) ? bench::random_path(2, 3, 6)
                                        : {bench::random_label(12), ".", bench::random_label(8)}));
  end
  queued_beats = bench::beat_queue.size();
  wait_name_ready_low(100);
  taken_beats = queued_beats - bench::beat_queue.size();
  if (bench::names_accepted - first_beats != 7 || taken_beats != 1 + 6 * beats - (beats - 1)) begin
    bench::report_error($sformatf("%0d first beats and %0d beats taken behind a stopped launch (%0d-beat names), expected 7 and %0d",
                                  bench::names_accepted - first_beats, taken_beats, beats, 1 + 6 * beats - (beats - 1)));
  end
  ready_percent = 100;
  wait_results();
endtask

task automatic test_backpressure();
  string     chain;
  string     fresh [$];
  string     text;
  bit [31:0] deep [$];
  realtime   start;
  longint    held;
  longint    worst;

  chain = bench::random_path(8, 1, 3);
  void'(bench::add_rule(chain, 50, 1'b0));
  bench::add_random_rules(25, 100);
  flush_table();

  // name queue behind a stopped launch, first beats back to back and apart
  queue_behind_error(1);
  queue_behind_error(2);

  // results held back while rows and actions are written
  ready_percent = 0;
  valid_percent = 100;
  for (int i = 0; i < 160; i++) begin
    void'(bench::send_text(bench::stream_pool[bench::pick(bench::stream_pool.size())]));
  end
  wait_name_ready_low(200);
  held  = bench::results_received;
  start = $realtime;
  for (int i = 0; i < 16; i++) begin
    text = bench::random_path(2 + bench::pick(3), 2, 8);
    void'(bench::add_rule(text, 600 + i, 1'b0));
    fresh.push_back(text);
  end
  bench::flush_table();
  bench::check_row(0, 0, 0);
  reg_sync();
  $display("16 rules written in %0.1f us with res_ready low", ($realtime - start) / 1000.0);
  if (bench::results_received != held || res_valid !== 1'b1) begin
    bench::report_error("results moved while res_ready was low");
  end
  while ($realtime - start < 3000.0) begin
    reg_cycles(10);
  end
  ready_percent = 100;
  wait_results();
  foreach (fresh[i]) begin
    void'(bench::send_text(fresh[i]));
  end
  wait_results();

  // one-label names around eight-label ones
  bench::stream_pool.delete();
  for (int i = 0; i < 64; i++) begin
    bench::stream_pool.push_back(bench::random_label(2 + bench::pick(6)));
  end
  stream_depth = 16;
  bench::latency_bound = 1'b1;
  bench::bound_from    = core_cycles;
  start_stream();
  core_cycles_wait(100);
  for (int i = 0; i < 20; i++) begin
    deep.push_back(bench::send_text(chain));
    core_cycles_wait(60);
  end
  core_cycles_wait(300);
  stop_stream();
  wait_results();
  bench::latency_bound = 1'b0;
  worst = 0;
  foreach (deep[i]) begin
    worst = (bench::latency(deep[i]) > worst) ? bench::latency(deep[i]) : worst;
  end
  $display("eight-label names among one-label names: longest %0d cycles from first beat to result", worst);
  if (worst > 400) begin
    bench::report_error($sformatf("an eight-label name waited %0d cycles", worst));
  end
endtask

// ---------------------------------------------------------------------------
// ecc: single and double errors in edges and actions
// ---------------------------------------------------------------------------
// After a mismatch the prediction takes the counter's value, so that each
// later step is judged on its own increments.
task automatic check_ecc_counters();
  bit [31:0] data;
  reg_read(ADDR_ECC_CORRECTED, data);
  if (data != 32'(bench::predicted_corrected)) begin
    bench::report_error($sformatf("ECC_CORRECTED is %0d, expected %0d", data, bench::predicted_corrected));
    bench::predicted_corrected = data;
  end
  reg_read(ADDR_ECC_UNCORRECTED, data);
  if (data != 32'(bench::predicted_uncorrected)) begin
    bench::report_error($sformatf("ECC_UNCORRECTED is %0d, expected %0d", data, bench::predicted_uncorrected));
    bench::predicted_uncorrected = data;
  end
  // the slot field [5:0] depends on slot allocation, which no port shows
  if (bench::predicted_last_valid) begin
    reg_check(ADDR_ECC_LAST, {1'b1, 20'b0, bench::predicted_last[10:8], 8'b0}, 32'h8000_07C0);
  end else begin
    reg_check(ADDR_ECC_LAST, 32'h0, 32'h8000_0000);
  end
endtask

task automatic test_ecc();
  edge_place_t where;
  place_t      p;
  bit [33:0]   key;
  bit [63:0]   clean;
  bit [63:0]   beside;
  bit [38:0]   action_clean;
  bit [8:0]    other_bucket;
  int          spare;
  int          other;
  string       text;
  bit [31:0]   data;
  int          flips [10] = '{0, 1, 5, 40, 3, 60, 57, 63, 62, 20};

  void'(bench::add_rule("ecc", 20, 1'b1));
  void'(bench::add_rule("p.ecc", 21, 1'b0));
  void'(bench::add_rule("q.ecc", 22, 1'b0));
  flush_table();
  check_ecc_counters();
  void'(bench::send_text("p.ecc"));
  void'(bench::send_text("q.ecc"));
  wait_results();
  check_ecc_counters();

  // double errors stop the walk with the error bit
  key   = bench::path_key("p.ecc");
  where = bench::edge_map[key];
  clean = bench::read_entry(where.bank, where.channel, where.bucket, where.entry);
  for (int i = 0; i < 10; i += 2) begin
    bench::write_entry(where.bank, where.channel, where.bucket, where.entry,
                       clean ^ (64'h1 << flips[i]) ^ (64'h1 << flips[i + 1]));
    bench::mark_entry_dirty(where.bank, where.channel, where.bucket, where.entry);
    flush_table();
    void'(bench::send_text("p.ecc"));
    void'(bench::send_text("q.ecc"));
    wait_results();
  end
  check_ecc_counters();

  // an uncorrectable entry that the walk does not need
  bench::write_entry(where.bank, where.channel, where.bucket, where.entry, clean);
  spare = 0;
  while (spare == where.entry || bench::read_entry(where.bank, where.channel, where.bucket, spare) != 64'h0) begin
    spare++;
  end
  bench::write_entry(where.bank, where.channel, where.bucket, spare, 64'h0000_0000_0000_0208);
  bench::mark_entry_dirty(where.bank, where.channel, where.bucket, where.entry);
  bench::mark_entry_dirty(where.bank, where.channel, where.bucket, spare);
  flush_table();
  void'(bench::send_text("p.ecc"));
  wait_results();
  check_ecc_counters();

  // and one in the bucket of the other channel
  p = bench::place_of(bench::edge_map[bench::path_key("ecc")].child, bench::hash_of_label("p"), bench::model_seed);
  other = 1 - where.channel;
  other_bucket = (other == 0) ? p.bucket0 : p.bucket1;
  beside = bench::read_entry(where.bank, other, other_bucket, BUCKET_ENTRIES - 1);
  bench::write_entry(where.bank, other, other_bucket, BUCKET_ENTRIES - 1, beside ^ 64'h0000_0000_0003_0000);
  bench::mark_entry_dirty(where.bank, other, other_bucket, BUCKET_ENTRIES - 1);
  flush_table();
  void'(bench::send_text("p.ecc"));
  void'(bench::send_text("x.p.ecc"));
  wait_results();
  check_ecc_counters();

  // uncorrectable steps of two walks that end in one cycle
  do begin
    text = bench::random_label(5);
    p    = bench::place_of(14'd0, bench::hash_of_label(text), bench::model_seed);
  end while (p.bank == where.bank || bench::read_entry(p.bank, 0, p.bucket0, BUCKET_ENTRIES - 1) != 64'h0);
  bench::write_entry(p.bank, 0, p.bucket0, BUCKET_ENTRIES - 1, 64'h0000_0000_0000_0208);
  bench::mark_entry_dirty(p.bank, 0, p.bucket0, BUCKET_ENTRIES - 1);
  flush_table();
  for (int i = 0; i < 24; i++) begin
    void'(bench::send_text("p.ecc"));
    void'(bench::send_text(text));
  end
  wait_results();
  reg_read(ADDR_ECC_LAST, data);
  if (!data[31] || (data[10:9] != 2'(where.bank) && data[10:9] != p.bank)) begin
    bench::report_error($sformatf("ECC_LAST is 0x%08h after walks in banks %0d and %0d", data, where.bank, p.bank));
  end
  void'(bench::send_text(text));
  wait_results();
  check_ecc_counters();

  // action errors
  action_clean = bench::action_encode(bench::action_value(21));
  for (int b = 0; b < 39; b++) begin
    bench::write_action_raw(21, action_clean ^ (39'h1 << b));
    reg_sync();
    void'(bench::send_text("p.ecc"));
    wait_results();
  end
  check_ecc_counters();
  bench::write_action_raw(21, action_clean ^ 39'h0_0000_0003);
  reg_sync();
  void'(bench::send_text("p.ecc"));
  bench::write_action_raw(22, bench::action_encode(bench::action_value(22)) ^ 39'h40_0000_0001);
  reg_sync();
  void'(bench::send_text("q.ecc"));
  wait_results();
  check_ecc_counters();

  // counters clear on a write
  reg_write(ADDR_ECC_CORRECTED, 32'h0);
  reg_write(ADDR_ECC_UNCORRECTED, 32'h0);
  bench::predicted_corrected   = 0;
  bench::predicted_uncorrected = 0;
  reg_check(ADDR_ECC_CORRECTED, 32'h0);
  reg_check(ADDR_ECC_UNCORRECTED, 32'h0);

  clear_table();
  swept_buckets();
endtask

// ---------------------------------------------------------------------------
// Planted errors in full buckets of all four partitions
// ---------------------------------------------------------------------------
// Entry s of the swept bucket of every partition and channel holds one word,
// the same in all eight places, with the tag chosen first and the key worked
// back through the step hash. The eight row writes of a step then share the
// staging words, and moving an error to the next bit changes two of them.
// Every key has its own parent, reached from the root by a hub edge.
function automatic bit [8:0] sweep_bucket(bit [7:0] row, int position);
  if (BUCKET_ENTRIES == 8) begin
    return {1'b0, row};
  end
  return {row, 1'(position / 4)};
endfunction

// Steps of the single errors: every bit of SRAM 0's two words, then the data
// bits of the other three SRAMs' words. Check-bit errors flip no data, so one
// SRAM's pair of words is enough for them.
localparam int SWEEP_STEPS = 64 + 3 * 57;

function automatic int sweep_sram(int step);
  return (step < 64) ? 0 : 1 + (step - 64) / 57;
endfunction

function automatic int sweep_bit(int step);
  return (step < 64) ? step : (step - 64) % 57;
endfunction

// the second bit of a double error, the parity bit in every second pair
function automatic int double_pair(int index, int which);
  if (which == 0) begin
    return index;
  end
  return (index % 2 == 0) ? 63 : (index + 17) % 63;
endfunction

// a row one address bit away from a live row or from its complement
function automatic bit next_to_row(int row, bit [7:0] live);
  bit [7:0] apart;
  apart = 8'(row) ^ live;
  return $countones(apart) == 1 || $countones(~apart) == 1;
endfunction

function automatic bit meets_sweep_row(bit [13:0] parent, bit [19:0] label_hash, bit [7:0] rows [4][2]);
  place_t p;
  p = bench::place_of(parent, label_hash, bench::model_seed);
  return bench::entry_row(p.bucket0) == int'(rows[p.bank][0]) || bench::entry_row(p.bucket1) == int'(rows[p.bank][1]);
endfunction

// A search in zero simulated time is out of the watchdog's reach, so it
// ends the run itself after a bounded number of tries.
localparam int SEARCH_TRIES = 1000000;

function automatic void search_limit(inout int tries, input string what);
  tries++;
  if (tries > SEARCH_TRIES) begin
    bench::fail_now($sformatf("testbench search for %s gave up after %0d tries", what, SEARCH_TRIES));
  end
endfunction

task automatic swept_buckets();
  bit [7:0]   rows [4][2];
  bit [27:0]  tags [8];
  bit [13:0]  child [8];
  bit [11:0]  rules [8];
  bit [56:0]  data [8];
  string      probe [4][2][8];
  bit [31:0]  sent [8][2];
  bit [33:0]  key;
  bit [33:0]  x;
  bit [8:0]   bucket;
  bit [8:0]   other;
  bit [7:0]   row;
  bit [19:0]  below_hash;
  bit [19:0]  hub_hash;
  bit [63:0]  word;
  bit [63:0]  copy;
  string      hub_text;
  string      text;
  bit         good;
  place_t     hub;
  place_t     lower;
  int         keys;
  int         channel;
  int         target [8 * SWEEP_STEPS];
  int         sent_step [8];
  int         pushed;
  int         position;
  int         bit_index;
  int         first [4];
  int         second [4];
  int         low;
  int         high;
  int         pair;
  int         tries;

  // rows of single ones, one for each partition and channel
  for (int b = 0; b < 4; b++) begin
    for (int c = 0; c < 2; c++) begin
      rows[b][c] = 8'h01 << (2 * b + c);
      for (int s = 0; s < 8; s++) begin
        bench::bucket_fill[b][c][sweep_bucket(rows[b][c], s)] = 4'(BUCKET_ENTRIES);
      end
    end
  end

  // tags whose other bucket is never the swept row of the other channel
  tries = 0;
  for (int s = 0; s < 8; s++) begin
    do begin
      search_limit(tries, "the swept tags");
      tags[s] = (BUCKET_ENTRIES == 8) ? {4'b0, 24'(bench::test_random())} : {5'b0, 23'(bench::test_random())};
      good = 1'b1;
      for (int i = 0; i < s; i++) begin
        good &= tags[i] != tags[s];
      end
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 2; c++) begin
          bucket = sweep_bucket(rows[b][c], s);
          other  = bucket ^ bench::tag_fold(tags[s]);
          good &= bench::entry_row(other) != int'(rows[b][1 - c]);
          x = bench::step_unhash(bench::hash_for(tags[s], (c == 0) ? bucket : other, 2'(b)), bench::model_seed);
          good &= x[33:20] != 14'd0;
        end
      end
    end while (!good);
  end

  // The key of every entry and a hub edge to its parent. The hub edges fill
  // the bucket at the complement of the swept row in each partition and
  // channel, so that every SRAM holds live words at rows that differ in
  // every address bit.
  keys  = 0;
  tries = 0;
  while (keys < 64) begin
    search_limit(tries, "the hub edges");
    hub_text = bench::random_label(6);
    hub_hash = bench::hash_of_label(hub_text);
    hub = bench::place_of(14'd0, hub_hash, bench::model_seed);
    channel = -1;
    for (int c = 0; c < 2; c++) begin
      bucket = (c == 0) ? hub.bucket0 : hub.bucket1;
      row    = ~rows[hub.bank][c];
      if (bench::entry_row(bucket) == int'(row) && bench::bucket_fill[hub.bank][c][bucket] < BUCKET_ENTRIES) begin
        channel = c;
      end
    end
    if (channel < 0 || bench::edge_map.exists(bench::edge_key(14'd0, hub_hash)) || meets_sweep_row(14'd0, hub_hash, rows)) begin
      continue;
    end
    bucket = sweep_bucket(rows[keys / 16][(keys / 8) % 2], keys % 8);
    if ((keys / 8) % 2 == 1) begin
      bucket ^= bench::tag_fold(tags[keys % 8]);
    end
    x = bench::step_unhash(bench::hash_for(tags[keys % 8], bucket, 2'(keys / 16)), bench::model_seed);
    void'(bench::add_edge(14'd0, hub_hash, x[33:20], 1'b0, channel));
    probe[keys / 16][(keys / 8) % 2][keys % 8] = {bench::label_of_hash(x[19:0]), ".", hub_text};
    keys++;
  end

  // rules, and a rule one label below each entry's child
  below_hash = bench::hash_of_label("z");
  tries = 0;
  for (int s = 0; s < 8; s++) begin
    rules[s] = 12'(37 + 301 * s);
    do begin
      search_limit(tries, "the child nodes");
      child[s] = 14'(1 + bench::pick(16383));
      lower = bench::place_of(child[s], below_hash, bench::model_seed);
    end while (meets_sweep_row(child[s], below_hash, rows) || next_to_row(bench::entry_row(lower.bucket0), rows[lower.bank][0])
               || bench::bucket_fill[lower.bank][0][lower.bucket0] >= BUCKET_ENTRIES);
    key = bench::edge_key(child[s], below_hash);
    void'(bench::add_edge(child[s], below_hash, -1, 1'b1));
    bench::set_edge_rule(key, 2048 + rules[s], 1'b0);
    bench::need_action(2048 + rules[s]);
    bench::need_action(rules[s]);
    data[s] = bench::edge_data(tags[s], child[s], rules[s], s % 2 == 1);
  end
  flush_table();
  $display("sweep table: %0d hub and lower edges, %0d rows in all, at %0.1f ns",
           bench::edge_map.num(), bench::rows_written, $realtime);

  // Each word keeps its error at one bit while its row is written in all
  // eight places and looked up there. The writes run ahead of the lookups,
  // but a row is written again only after the names that read it have their
  // results.
  valid_percent = 100;
  ready_percent = 100;
  bench::latency_bound = 1'b1;
  bench::bound_from    = core_cycles;
  pushed = 0;
  for (int i = 0; i < 8; i++) begin
    sent_step[i] = -1;
  end
  fork
    begin : writes
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        for (int location = 0; location < 8; location++) begin
          while (step > 0 && (sent_step[location] != step - 1 || !bench::board[sent[location][0]].seen
                              || !bench::board[sent[location][1]].seen)) begin
            @(negedge reg_clk);
          end
          for (int h = 0; h < 2; h++) begin
            position = 2 * sweep_sram(step) + h;
            bucket = sweep_bucket(rows[location / 2][location % 2], position);
            bench::write_entry(location / 2, location % 2, bucket, position % BUCKET_ENTRIES,
                               bench::edge_encode(data[position]) ^ (64'h1 << sweep_bit(step)));
          end
          bench::write_row(location / 2, 4 * (location % 2) + sweep_sram(step), rows[location / 2][location % 2]);
          target[8 * step + location] = bench::reg_issued;
          pushed++;
        end
      end
    end
    begin : lookups
      for (int index = 0; index < 8 * SWEEP_STEPS; index++) begin
        wait (pushed > index);
        wait (reg_done >= target[index]);
        for (int h = 0; h < 2; h++) begin
          text = probe[(index % 8) / 2][index % 2][2 * sweep_sram(index / 8) + h];
          bit_index = sweep_bit(index / 8);
          sent[index % 8][h] = bench::send_text((bit_index >= 29 && bit_index <= 42) ? {"z.", text} : text);
        end
        sent_step[index % 8] = index / 8;
      end
    end
  join
  wait_results();

  // Every row one address bit away from a swept row or a hub row is cleared,
  // which a stuck address bit in any SRAM would make a clear of live words.
  for (int location = 0; location < 8; location++) begin
    for (int i = 0; i < 8; i++) begin
      for (int side = 0; side < 2; side++) begin
        row = ((side == 0) ? rows[location / 2][location % 2] : ~rows[location / 2][location % 2]) ^ (8'h01 << i);
        bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(3, 1'b0, location / 2, 4 * (location % 2), row));
        for (int k = 0; k < 4; k++) begin
          bench::edge_image[location / 2][4 * (location % 2) + k][row] = '0;
        end
      end
    end
  end
  reg_sync();
  for (int location = 0; location < 8; location++) begin
    for (int e = 0; e < 8; e++) begin
      void'(bench::send_text(probe[location / 2][location % 2][e]));
    end
  end
  wait_results();

  // pairs of one tag, in one row and across SRAMs, where the lower copy wins
  // unless it is uncorrectable
  first  = '{0, 1, 3, 5};
  second = '{7, 2, 4, 6};
  for (int layout = 0; layout < 2; layout++) begin
    for (int i = 0; i < 4; i++) begin
      low  = (layout == 0) ? 2 * i : first[i];
      high = (layout == 0) ? 2 * i + 1 : second[i];
      word = bench::edge_encode(bench::edge_data(tags[low], child[low], rules[low], low % 2 == 1));
      copy = bench::edge_encode(bench::edge_data(tags[low], child[high], rules[high], low % 2 == 0));
      if (layout == 0 && i == 0) begin
        word ^= (64'h1 << 3) | (64'h1 << 57);
      end
      for (int location = 0; location < 8; location++) begin
        bench::write_entry(location / 2, location % 2, sweep_bucket(rows[location / 2][location % 2], low),
                           low % BUCKET_ENTRIES, word);
        bench::write_entry(location / 2, location % 2, sweep_bucket(rows[location / 2][location % 2], high),
                           high % BUCKET_ENTRIES, copy);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int location = 0; location < 8; location++) begin
        bench::write_row(location / 2, 4 * (location % 2) + k, rows[location / 2][location % 2]);
      end
    end
    reg_sync();
    for (int location = 0; location < 8; location++) begin
      for (int i = 0; i < 4; i++) begin
        text = probe[location / 2][location % 2][(layout == 0) ? 2 * i : first[i]];
        void'(bench::send_text(text));
        void'(bench::send_text({"z.", text}));
      end
    end
    wait_results();
  end

  // raw rows of both channels
  for (int location = 0; location < 8; location++) begin
    for (int k = 0; k < 4; k++) begin
      bench::check_row(location / 2, 4 * (location % 2) + k, rows[location / 2][location % 2]);
    end
  end
  reg_sync();

  // double errors, a different pair of bits in every entry of every place
  for (int location = 0; location < 8; location++) begin
    for (int e = 0; e < 8; e++) begin
      pair = e + 8 * location;
      word = bench::edge_encode(bench::edge_data(tags[e], child[e], rules[e], 1'b1));
      word ^= (64'h1 << double_pair(pair, 0)) | (64'h1 << double_pair(pair, 1));
      bench::write_entry(location / 2, location % 2, sweep_bucket(rows[location / 2][location % 2], e),
                         e % BUCKET_ENTRIES, word);
    end
    for (int k = 0; k < 4; k++) begin
      bench::write_row(location / 2, 4 * (location % 2) + k, rows[location / 2][location % 2]);
    end
  end
  reg_sync();
  for (int location = 0; location < 8; location++) begin
    for (int e = 0; e < 8; e++) begin
      void'(bench::send_text(probe[location / 2][location % 2][e]));
    end
  end
  wait_results();
  bench::latency_bound = 1'b0;

  // one uncorrectable walk alone, for ECC_LAST
  void'(bench::send_text(probe[3][1][7]));
  wait_results();
  check_ecc_counters();
endtask

// ---------------------------------------------------------------------------
// names: malformed and longest names, PLL divider change
// ---------------------------------------------------------------------------
task automatic test_names();
  string l63a;
  string l63b;
  string eight;

  l63a = bench::random_label(63);
  l63b = bench::random_label(63);
  eight = bench::random_label(16);
  for (int i = 0; i < 7; i++) begin
    eight = {bench::random_label(15), ".", eight};
  end
  void'(bench::add_rule({l63b, ".", l63a}, 30, 1'b0));
  void'(bench::add_rule(eight, 31, 1'b0));
  void'(bench::add_rule("a.a.a", 32, 1'b1));
  void'(bench::add_rule("com", 33, 1'b1));
  flush_table();

  valid_percent = 80;
  ready_percent = 90;

  // malformed
  void'(bench::send_text(".com"));
  void'(bench::send_text("a..com"));
  void'(bench::send_text("com.."));
  void'(bench::send_text("."));
  void'(bench::send_text(".."));
  void'(bench::send_text({bench::random_label(64), ".com"}));
  void'(bench::send_text({bench::random_label(64), ".", bench::repeat_text("b.", 9), "com"}));
  void'(bench::send_text({l63a, ".", l63b, ".a"}));
  void'(bench::send_text(bench::repeat_text("abcdefg.", 18)));
  void'(bench::send_text({l63a, ".", l63b, ".."}));

  // longest valid names and beat boundaries
  void'(bench::send_text({l63b, ".", l63a, "."}));
  void'(bench::send_text({l63b, ".", l63a}));
  void'(bench::send_text(eight));
  void'(bench::send_text({bench::repeat_text("a.", 63), "a"}));
  void'(bench::send_text({bench::random_label(63), ".com"}));
  void'(bench::send_text("abcdefghij.klmno"));
  void'(bench::send_text("abcdefghij.klmnop"));
  void'(bench::send_text("abcdefghijklmno."));
  void'(bench::send_text("z"));

  // name_first while a name is open
  bench::send_cut({bench::random_path(4, 6, 8), ".com"}, 32);
  void'(bench::send_text("x.a.a.a"));
  void'(bench::send_text("b.com"));
  wait_results();

  // a divider write with the PLL running is ignored
  reg_write(ADDR_PLL_CTRL, 32'h0000_0C00);
  reg_check(ADDR_PLL_CTRL, 32'h0000_0A00);
  core_cycles_wait(100);

  // so is one that raises reset in the same write
  pll_reset_write(32'h0000_0C01);
  reg_check(ADDR_PLL_CTRL, 32'h0000_0A01);
  reg_write(ADDR_PLL_CTRL, 32'h0000_0801);
  reg_check(ADDR_PLL_CTRL, 32'h0000_0801);
  reg_cycles(10);

  // 800 MHz
  pll_release_write(32'h0000_0800);
  wait_core_running();
  for (int i = 0; i < 40; i++) begin
    void'(bench::send_text((i % 2 == 0) ? eight : {bench::random_label(3), ".com"}));
  end
  wait_results();

  // back to 1 GHz
  pll_reset_write(32'h0000_0801);
  reg_write(ADDR_PLL_CTRL, 32'h0000_0A01);
  reg_check(ADDR_PLL_CTRL, 32'h0000_0A01);
  pll_release_write(32'h0000_0A00);
  wait_core_running();
  for (int i = 0; i < 40; i++) begin
    void'(bench::send_text((i % 2 == 0) ? {l63b, ".", l63a} : "q.a.a.a"));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// slots: all 64 slots busy, all four partitions
// ---------------------------------------------------------------------------
// Names taken while results are held back and no slot is freed get slots in
// rising order. Their first steps move to the issue lane and wait there, so
// when results flow again the lane serves them round robin. With equal walks
// the results then leave in a rotation of that order, and each step waits
// for at most one grant to every other waiting name.
localparam int LANE_NAMES = 44;

task automatic lane_order(string chain);
  bit [31:0] waiting [$];
  bit [31:0] order [$];
  int        index [bit [31:0]];
  longint    resumed;
  longint    last_cycle;
  longint    bound;
  int        broken;

  // Three results are read and their slots freed, and the other walk ends
  // hold enough of the completion queue to stop lookups.
  ready_percent = 0;
  valid_percent = 100;
  for (int i = 0; i < 18; i++) begin
    void'(bench::send_text(bench::stream_pool[i]));
  end
  core_cycles_wait(200);

  // The first name takes the slot offered before the wait, and the last one
  // stays in the launch buffer, so both are left out.
  void'(bench::send_text(bench::stream_pool[18]));
  for (int i = 0; i < LANE_NAMES; i++) begin
    waiting.push_back(bench::send_text(chain));
    index[waiting[i]] = i;
  end
  void'(bench::send_text(bench::stream_pool[19]));
  while (bench::beat_queue.size() > 0) begin
    @(negedge name_clk);
  end
  core_cycles_wait(100);

  resumed = core_cycles;
  ready_percent = 100;
  wait_results();
  order = waiting;
  order.sort() with (bench::board[item].result_cycle);
  broken = 0;
  for (int k = 0; k + 1 < LANE_NAMES; k++) begin
    if (index[order[k + 1]] != (index[order[k]] + 1) % LANE_NAMES) begin
      broken++;
      bench::report_error($sformatf("names %0d and %0d of %0d waiting in the lane left in the wrong order",
                                    index[order[k]], index[order[k + 1]], LANE_NAMES));
    end
  end

  // Eight rounds of at most one grant per waiting name and a 9-cycle step,
  // after the held results have drained.
  last_cycle = longint'(bench::board[order[LANE_NAMES - 1]].result_cycle) - resumed;
  bound = 8 * (LANE_NAMES + 9) + 64;
  $display("lane order: %0d names left in order from name %0d, the last %0d cycles after results resumed (bound %0d)",
           LANE_NAMES - broken, index[order[0]], last_cycle, bound);
  if (last_cycle > bound) begin
    bench::report_error($sformatf("the last of %0d names waiting in the lane left %0d cycles after results resumed",
                                  LANE_NAMES, last_cycle));
  end
endtask

task automatic test_slots();
  string  chains [4];
  longint held;

  for (int k = 0; k < 4; k++) begin
    chains[k] = bench::random_path(8, 1, 1);
    void'(bench::add_rule(chains[k], 70 + k, 1'b0));
  end
  bench::add_random_rules(25, 100);
  flush_table();

  // results held back until nothing more is taken
  ready_percent = 0;
  valid_percent = 100;
  for (int i = 0; i < 200; i++) begin
    void'(bench::send_text(chains[bench::pick(4)]));
  end
  wait_name_ready_low(300);
  held = bench::names_accepted - bench::results_received;
  $display("names taken with res_ready low: %0d", held);
  ready_percent = 100;
  wait_results();

  // eight-step walks at full rate, passed by shorter ones
  max_in_flight        = 0;
  bench::overtaken     = 0;
  bench::latency_bound = 1'b1;
  bench::bound_from    = core_cycles;
  for (int i = 0; i < 800; i++) begin
    if (bench::pick(10) < 8) begin
      void'(bench::send_text(chains[bench::pick(4)]));
    end else begin
      void'(bench::send_text(bench::stream_pool[bench::pick(bench::stream_pool.size())]));
    end
  end
  wait_results();
  bench::latency_bound = 1'b0;
  $display("most names in flight with results flowing: %0d, %0d results ahead of an earlier name",
           max_in_flight, bench::overtaken);
  $display("longest wait after a last beat: %0d cycles", bench::latency_most);
  if (bench::overtaken == 0) begin
    bench::report_error("results left in arrival order although walks of one to eight steps were mixed");
  end
  if (held < 64 && max_in_flight < 64) begin
    bench::report_error($sformatf("never more than %0d names in flight", (held > max_in_flight) ? held : max_in_flight));
  end

  // waiting steps in the issue lane
  lane_order(chains[0]);

  // lookups per partition
  $display("lookups per partition: %0d %0d %0d %0d",
           bench::bank_step_count[0], bench::bank_step_count[1], bench::bank_step_count[2], bench::bank_step_count[3]);
  for (int b = 0; b < 4; b++) begin
    if (bench::bank_step_count[b] == 0) begin
      bench::report_error($sformatf("partition %0d saw no lookup", b));
    end
  end
endtask

// ---------------------------------------------------------------------------
// Name senders for tests that meet table changes
// ---------------------------------------------------------------------------
// The sender keeps a few beats queued from the traffic pool and records the
// text of every name, so that a test can work out other accepted results.
bit    sender_on    = 1'b0;
int    sender_depth = 4;
string sender_text [bit [31:0]];
bit    sender_any   = 1'b0;
bit    sender_sweep = 1'b0;
bit [79:0] sender_also [string];

// the results of a walk stopped at each of its steps, as in a partly cleared table
function automatic void allow_partly_cleared(bit [31:0] tag);
  walk_t w;
  w = bench::walk_name(bench::name_of(sender_text[tag]), tag);
  for (int k = 0; k < int'(w.steps); k++) begin
    bench::allow_more(tag, bench::walk_name(bench::name_of(sender_text[tag]), tag, k).result);
  end
endfunction

always @(negedge name_clk) begin
  bit [31:0] tag;
  string     text;
  if (sender_on && bench::beat_queue.size() < sender_depth) begin
    text = bench::stream_pool[bench::pick(bench::stream_pool.size())];
    tag  = bench::send_text(text);
    sender_text[tag] = text;
    if (sender_also.exists(text)) begin
      bench::allow_also(tag, sender_also[text]);
    end
    if (sender_any) begin
      bench::allow_any(tag);
    end
    if (sender_sweep) begin
      allow_partly_cleared(tag);
    end
  end
end

function automatic bit [79:0] result_under_seed(bit [31:0] tag, bit [15:0] seed);
  bit [15:0] kept;
  walk_t     w;
  kept = bench::model_seed;
  bench::model_seed = seed;
  w = bench::walk_name(bench::name_of(sender_text[tag]), tag);
  bench::model_seed = kept;
  return w.result;
endfunction

// name_ready low while beats wait, longest run and where it lies
bit     held_watch = 1'b0;
longint held_run   = 0;
longint held_most  = 0;
longint held_start = 0;
longint held_end   = 0;

always @(negedge name_clk) begin
  if (held_watch) begin
    held_run = (bench::beat_queue.size() > 0 && name_ready === 1'b0) ? held_run + 1 : 0;
    if (held_run > held_most) begin
      held_most  = held_run;
      held_end   = core_cycles;
      held_start = core_cycles - held_run + 1;
    end
  end
end

// ---------------------------------------------------------------------------
// sweep_ops: row and action commands that meet the power-on sweep
// ---------------------------------------------------------------------------
// During CLEAR the register port waits for the sweep itself, but the
// power-on sweep leaves the port free, so commands can be raised while it
// runs. The first core-side read that gets through must still see it busy.
task automatic sweep_busy_after_power_on();
  bit [31:0] data;
  power_on_release();
  reg_read_when_ready(ADDR_STATUS, data);
  $display("first core-side read %0d core cycles after power-on: STATUS 0x%08h, name_ready %0b",
           core_cycles - power_on_cycles, data, name_ready);
  if (!data[0] || name_ready !== 1'b0) begin
    bench::fail_now("the power-on sweep had ended before the first core-side access, so no command can meet it");
  end
endtask

// An access raised at least one round trip of a plain write before the
// sweep ends has reached the core while the sweep ran.
longint ready_rise_cycle = 0;

always @(posedge name_ready) begin
  ready_rise_cycle = core_cycles;
end

task automatic timed_access(bit [15:0] address, bit [31:0] data, output longint raised, output longint acked);
  bench::reg_push(1'b1, address, data);
  wait (reg_req === 1'b1 && reg_addr == address);
  raised = core_cycles;
  reg_sync();
  acked = core_cycles;
endtask

task automatic command_in_sweep(string what, bit [15:0] address, bit [31:0] data, longint round_trip,
                                output bit acked_in_sweep);
  longint raised;
  longint acked;
  timed_access(address, data, raised, acked);
  acked_in_sweep = (name_ready === 1'b0);
  if (!acked_in_sweep) begin
    $display("%s raised %0d cycles before the sweep ended, acknowledged %0d cycles after it (plain write round trip %0d cycles)",
             what, ready_rise_cycle - raised, acked - ready_rise_cycle, round_trip);
  end else begin
    $display("%s raised and acknowledged during the sweep", what);
  end
  if (!acked_in_sweep && ready_rise_cycle - raised <= round_trip) begin
    bench::report_error($sformatf("%s was raised too late to meet the sweep", what));
  end
endtask

// a root label whose edge lands in the last row that a sweep clears
function automatic string label_in_last_row();
  string  text;
  place_t p;
  int     tries;
  tries = 0;
  do begin
    search_limit(tries, "a label in the last row");
    text = bench::random_label(6);
    p = bench::place_of(14'd0, bench::hash_of_label(text), bench::model_seed);
  end while (bench::entry_row(p.bucket0) != 255 || bench::entry_row(p.bucket1) == 255);
  return text;
endfunction

task automatic test_sweep_ops();
  string       text;
  bit [33:0]   key;
  bit [31:0]   value;
  bit [127:0]  image;
  edge_place_t where;
  int          sram;
  int          row;
  longint      raised;
  longint      acked;
  longint      round_trip;
  bit          in_sweep;

  text = label_in_last_row();

  // action write raised during the sweep, done during it or after
  sweep_busy_after_power_on();
  value = 32'h5EE0_A000 ^ bench::test_random();
  timed_access(ADDR_ACTION_DATA, value, raised, acked);
  round_trip = acked - raised;
  command_in_sweep("ACTION_CMD", ADDR_ACTION_CMD, 32'd77, round_trip, in_sweep);
  bench::action_image[77]   = bench::action_encode(value);
  bench::action_written[77] = 1'b1;
  power_on_ready();
  bench::check_action(77);
  void'(bench::add_rule(text, 77, 1'b0));
  flush_table();
  void'(bench::send_text(text));
  void'(bench::send_text({"www.", text}));
  wait_results();

  // A row write raised during the sweep waits for it, so the sweep's clear
  // of the last row cannot undo the write. The EDGE registers read 0 after
  // the reset, so only the words of edge 0 are written.
  sweep_busy_after_power_on();
  key   = bench::add_rule(text, 78, 1'b1);
  where = bench::edge_map[key];
  sram  = bench::entry_sram(where.channel, where.bucket, where.entry);
  row   = bench::entry_row(where.bucket);
  bench::dirty_rows.delete();
  bench::row_dirty[where.bank][sram][row] = 1'b0;
  bench::pending_actions.delete();
  bench::staging_known = '{1'b1, 1'b1, 1'b1, 1'b1};
  bench::staging_value = '{0, 0, 0, 0};
  image = bench::edge_image[where.bank][sram][row];
  bench::write_staging(0, image[31:0]);
  bench::write_staging(1, {7'b0, image[56:32]});
  bench::write_staging(2, image[95:64]);
  bench::write_staging(3, {7'b0, image[120:96]});
  command_in_sweep("ROW_CMD", ADDR_ROW_CMD, bench::row_command(1, 1'b0, where.bank, sram, row), round_trip, in_sweep);
  if (in_sweep) begin
    bench::report_error("ROW_CMD was acknowledged while the sweep still ran");
  end
  power_on_ready();
  bench::check_row(where.bank, sram, row);
  bench::check_row(where.bank, sram, 0);
  bench::write_action(78, bench::action_value(78));
  reg_sync();
  void'(bench::send_text(text));
  void'(bench::send_text({"www.", text}));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// seed_walks: HASH_SEED written while walks are in flight
// ---------------------------------------------------------------------------
// The rules stand in the memory under two seeds at once, with other rule
// indices under the second, so every name has a result under either seed.
// A result that left before the write was raised is the old seed's, a name
// taken after its acknowledge gets the new seed's, and a name in between
// may return any result.
task automatic seed_write_in_flight(bit [15:0] seed);
  bit [15:0]  old_seed;
  bit [31:0]  unfinished [$];
  longint     raised_cycle;
  longint     acked_cycle;
  longint     results_at_raise;
  longint     results_during;
  int         in_flight;
  int         spanning;
  int         neither;

  old_seed = bench::model_seed;
  bench::reg_push(1'b1, ADDR_HASH_SEED, {16'b0, seed});
  wait (reg_req === 1'b1 && reg_addr == ADDR_HASH_SEED);
  raised_cycle     = core_cycles;
  results_at_raise = bench::results_total;
  in_flight = 0;
  foreach (bench::board[tag]) begin
    if (!bench::board[tag].seen && !bench::board[tag].optional) begin
      bench::allow_any(tag);
      unfinished.push_back(tag);
      if (bench::board[tag].accepted) begin
        in_flight++;
      end
    end
  end
  bench::model_seed = seed;
  sender_any = 1'b1;
  reg_sync();
  acked_cycle = core_cycles;
  results_during = bench::results_total - results_at_raise;

  // names not yet taken at the acknowledge use the new seed alone
  sender_any = 1'b0;
  foreach (sender_text[tag]) begin
    if (!bench::board[tag].seen && !bench::board[tag].accepted) begin
      bench::expect_only(tag, result_under_seed(tag, seed));
    end
  end
  core_cycles_wait(300);

  spanning = 0;
  neither  = 0;
  foreach (unfinished[i]) begin
    if (bench::board[unfinished[i]].accepted && bench::board[unfinished[i]].accept_cycle < raised_cycle
        && bench::board[unfinished[i]].seen && bench::board[unfinished[i]].result_cycle > acked_cycle) begin
      spanning++;
    end
    if (bench::board[unfinished[i]].seen
        && bench::board[unfinished[i]].received !== result_under_seed(unfinished[i], old_seed)
        && bench::board[unfinished[i]].received !== result_under_seed(unfinished[i], seed)) begin
      neither++;
    end
  end
  $display("HASH_SEED %04h at cycle %0d: %0d names in flight when the write was raised, %0d results during it (%0d cycles), %0d walks across it, %0d results of neither seed",
           seed, raised_cycle, in_flight, results_during, acked_cycle - raised_cycle, spanning, neither);
  if (in_flight == 0) begin
    bench::report_error("no name was in flight when HASH_SEED was written");
  end
endtask

task automatic test_seed_walks();
  string     rules [$];
  bit [15:0] seeds [2];
  string     text;

  sender_text.delete();
  seeds[0] = 16'(1 + bench::pick(65535));
  do begin
    seeds[1] = 16'(1 + bench::pick(65535));
  end while (seeds[1] == seeds[0]);

  // rules of one to four labels under the first seed
  bench::set_seed(seeds[0]);
  reg_sync();
  for (int i = 0; i < 24; i++) begin
    text = bench::random_path(1 + bench::pick(4), 2, 7);
    void'(bench::add_rule(text, 100 + i, bench::pick(3) == 0));
    rules.push_back(text);
    bench::stream_pool.push_back(text);
    bench::stream_pool.push_back({bench::random_label(3), ".", text});
  end
  flush_table();

  // the same paths under the second seed, beside the first
  bench::edge_map.delete();
  bench::model_seed = seeds[1];
  foreach (rules[i]) begin
    void'(bench::add_rule(rules[i], 200 + i, bench::pick(3) == 0));
  end
  flush_table();
  bench::model_seed = seeds[0];

  valid_percent = 100;
  ready_percent = 100;
  sender_depth  = 4;
  sender_on     = 1'b1;
  core_cycles_wait(300);
  seed_write_in_flight(seeds[1]);
  seed_write_in_flight(seeds[0]);
  sender_on = 1'b0;
  wait_results();
  reg_check(ADDR_HASH_SEED, {16'b0, seeds[0]}, 32'h0000_FFFF);

  // each rule alone under the second seed
  bench::set_seed(seeds[1]);
  reg_sync();
  foreach (rules[i]) begin
    void'(bench::send_text(rules[i]));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// sweep_names: CLEAR written while names are in flight
// ---------------------------------------------------------------------------
// A name in flight when the sweep starts may return the result of a walk
// that stops at any of its steps. Names keep being offered through the
// sweep, and none may be taken until it ends. A name taken after the
// acknowledge sees an empty table.
task automatic test_sweep_names();
  string      chain;
  text_list_t parts;
  longint     raised_cycle;
  longint     acked_cycle;
  int         in_flight;
  int         across;
  int         cut_short;

  // eight-label chains with rules along them, and shorter rules
  sender_text.delete();
  for (int k = 0; k < 6; k++) begin
    chain = bench::random_path(8, 1, 4);
    parts = bench::split_text(chain);
    parts = parts[5:7];
    void'(bench::add_rule(chain, 400 + 8 * k, 1'b0));
    void'(bench::add_rule(bench::join_labels(parts), 401 + 8 * k, 1'b1));
    bench::stream_pool.push_back(chain);
    bench::stream_pool.push_back({bench::random_label(2), ".", chain});
  end
  bench::add_random_rules(12, 500);
  flush_table();

  valid_percent = 100;
  ready_percent = 100;
  sender_depth  = 6;
  sender_on     = 1'b1;
  core_cycles_wait(400);

  // the write, raised with walks in flight
  bench::reg_push(1'b1, ADDR_CLEAR, 32'h1);
  wait (reg_req === 1'b1 && reg_addr == ADDR_CLEAR);
  raised_cycle = core_cycles;
  in_flight    = 0;
  foreach (sender_text[tag]) begin
    if (!bench::board[tag].seen && !bench::board[tag].optional) begin
      allow_partly_cleared(tag);
      if (bench::board[tag].accepted) begin
        in_flight++;
      end
    end
  end
  sender_sweep = 1'b1;
  held_most    = 0;
  held_watch   = 1'b1;
  reg_sync();
  acked_cycle  = core_cycles;
  held_watch   = 1'b0;
  sender_sweep = 1'b0;
  sender_on    = 1'b0;

  // the names still waiting at the acknowledge see an empty table
  bench::forget_table();
  foreach (sender_text[tag]) begin
    if (!bench::board[tag].seen && !bench::board[tag].accepted) begin
      bench::expect_only(tag, bench::walk_name(bench::name_of(sender_text[tag]), tag).result);
    end
  end
  if (held_most < 256) begin
    bench::report_error($sformatf("names offered during CLEAR were held for only %0d cycles", held_most));
  end
  wait_results();

  // names taken before the sweep whose results left after it started
  across    = 0;
  cut_short = 0;
  foreach (sender_text[tag]) begin
    if (bench::board[tag].accept_cycle < held_start && bench::board[tag].result_cycle >= held_start
        && bench::board[tag].accepted) begin
      across++;
      if (bench::board[tag].received !== bench::board[tag].expect0) begin
        cut_short++;
      end
    end
  end
  $display("CLEAR raised at cycle %0d with %0d names in flight, names held from %0d to %0d, acknowledged at %0d: %0d walks met the sweep, %0d of them cut short",
           raised_cycle, in_flight, held_start, held_end, acked_cycle, across, cut_short);
  if (across == 0) begin
    bench::report_error("no name was in flight when the sweep started");
  end

  // the table loads and serves again
  bench::add_random_rules(8, 600);
  flush_table();
  for (int i = 0; i < 8; i++) begin
    void'(bench::send_text(bench::stream_pool[bench::stream_pool.size() - 1 - 2 * i]));
  end
  wait_results();
endtask

// ---------------------------------------------------------------------------
// rowop_first: row operations and first steps in one partition
// ---------------------------------------------------------------------------
// One-label names whose only step goes to one partition arrive back to back,
// so the head of the launch buffer is a first step into that partition in
// most cycles. A first step whose partition receives a row operation in the
// same cycle follows the operation a cycle later, which shows at the result
// port as a longer wait than any name has without row operations.
function automatic void phase_latency(longint from, longint to, output int count, output int least,
                                      output int most);
  int wait_cycles;
  count = 0;
  least = 1 << 30;
  most  = 0;
  foreach (sender_text[tag]) begin
    if (bench::board[tag].seen && bench::board[tag].accept_cycle >= from && bench::board[tag].accept_cycle < to) begin
      wait_cycles = int'(bench::latency(tag));
      count++;
      least = (wait_cycles < least) ? wait_cycles : least;
      most  = (wait_cycles > most) ? wait_cycles : most;
    end
  end
endfunction

function automatic int slower_than(longint from, longint to, int bound);
  int slower;
  slower = 0;
  foreach (sender_text[tag]) begin
    if (bench::board[tag].seen && bench::board[tag].accept_cycle >= from && bench::board[tag].accept_cycle < to
        && int'(bench::latency(tag)) > bound) begin
      slower++;
    end
  end
  return slower;
endfunction

task automatic test_rowop_first();
  string       labels [$];
  string       text;
  place_t      p;
  bit [33:0]   key;
  edge_place_t where;
  bit [79:0]   states [2];
  int          part;
  int          other;
  int          sram;
  int          row;
  int          tries;
  int          count;
  int          least;
  int          most;
  int          slower;
  int          quiet_most;
  longint      marks [4];

  // one-label rules whose edges lie in one partition
  sender_text.delete();
  sender_also.delete();
  part  = bench::pick(4);
  other = (part + 1 + bench::pick(3)) % 4;
  tries = 0;
  while (labels.size() < 12) begin
    search_limit(tries, "labels of one partition");
    text = bench::random_label(6);
    p = bench::place_of(14'd0, bench::hash_of_label(text), bench::model_seed);
    if (p.bank == 2'(part) && !bench::edge_map.exists(bench::edge_key(14'd0, bench::hash_of_label(text)))) begin
      void'(bench::add_rule(text, 300 + labels.size(), 1'b0));
      labels.push_back(text);
      bench::stream_pool.push_back(text);
    end
  end
  key   = bench::path_key(labels[0]);
  where = bench::edge_map[key];
  sram  = bench::entry_sram(where.channel, where.bucket, where.entry);
  row   = bench::entry_row(where.bucket);
  bench::need_action(330);
  flush_table();
  bench::set_edge_rule(key, 330, 1'b1);
  states[1] = bench::expected_of(labels[0]);
  bench::set_edge_rule(key, 300, 1'b0);
  states[0] = bench::expected_of(labels[0]);

  valid_percent = 100;
  ready_percent = 100;
  sender_depth  = 2;
  sender_on     = 1'b1;
  core_cycles_wait(200);

  // waits without row operations
  marks[0] = core_cycles;
  core_cycles_wait(400);

  // row reads in another partition
  marks[1] = core_cycles;
  for (int i = 0; i < 6; i++) begin
    bench::check_row(other, 0, row);
  end
  reg_sync();

  // row reads and writes of the bucket row these names read
  marks[2] = core_cycles;
  for (int i = 0; i < 6; i++) begin
    bench::check_row(part, sram, row);
  end
  reg_sync();
  // a name sees either row, so the sender allows the state not in the model
  sender_also[labels[0]] = states[1];
  for (int i = 0; i < 8; i++) begin
    bench::set_edge_rule(key, (i % 2 == 0) ? 330 : 300, i % 2 == 0);
    sender_also[labels[0]] = states[i % 2];
    flush_table();
  end
  marks[3] = core_cycles;
  sender_on = 1'b0;
  wait_results();
  sender_also.delete();

  phase_latency(marks[0], marks[1], count, least, most);
  quiet_most = most;
  $display("without row operations: %0d names, %0d to %0d cycles from first beat to result", count, least, most);
  phase_latency(marks[1], marks[2], count, least, most);
  slower = slower_than(marks[1], marks[2], quiet_most);
  $display("row reads in partition %0d: %0d names, %0d to %0d cycles, %0d slower than without", other, count, least, most, slower);
  phase_latency(marks[2], marks[3], count, least, most);
  slower = slower_than(marks[2], marks[3], quiet_most);
  $display("row reads and writes in partition %0d: %0d names, %0d to %0d cycles, %0d slower than without", part, count, least, most, slower);
  if (slower == 0) begin
    bench::report_error("no first step was seen to wait for a row operation in its partition");
  end

  // the last state alone
  void'(bench::send_text(labels[0]));
  wait_results();
endtask

// ---------------------------------------------------------------------------
// row_select: row operations reach their own SRAM alone
// ---------------------------------------------------------------------------
// Every SRAM of a partition gets a raw row of its own, in rising SRAM order
// and then in falling order in a second row. A row operation that also
// enabled another SRAM leaves a copy there, which one of the two orders
// shows whichever SRAM was written first.
function automatic bit [127:0] select_pattern(int bank, int sram, int pass);
  bit [127:0] pattern;
  for (int k = 0; k < 4; k++) begin
    pattern[32 * k +: 32] = bench::test_random();
  end
  pattern[7:0] = {1'(pass), 2'(bank), 3'(sram), 2'b01};
  return pattern;
endfunction

task automatic test_row_select();
  int rows [2];
  int sram;
  int channel;

  rows[0] = bench::pick(256);
  rows[1] = (rows[0] + 1 + bench::pick(255)) % 256;

  for (int pass = 0; pass < 2; pass++) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int s = 0; s < 8; s++) begin
        sram = (pass == 0) ? s : 7 - s;
        bench::edge_image[bank][sram][rows[pass]] = select_pattern(bank, sram, pass);
        bench::write_row(bank, sram, rows[pass]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int s = 0; s < 8; s++) begin
        bench::check_row(bank, s, rows[pass]);
      end
    end
    reg_sync();
  end

  // row clear of one channel, the other channel kept
  for (int bank = 0; bank < 4; bank++) begin
    channel = bank % 2;
    bench::reg_push(1'b1, ADDR_ROW_CMD, bench::row_command(3, 1'b0, bank, 4 * channel, rows[1]));
    for (int s = 0; s < 4; s++) begin
      bench::edge_image[bank][4 * channel + s][rows[1]] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      bench::check_row(bank, s, rows[1]);
      bench::check_row(bank, s, rows[0]);
    end
  end
  reg_sync();
  $display("row select: rows %0d and %0d of all 32 SRAMs written in two orders and read back", rows[0], rows[1]);
endtask

// ---------------------------------------------------------------------------
// sweep_reset: core reset in mid-sweep
// ---------------------------------------------------------------------------
// A sweep clears one row of all eight channels per cycle, the partitions
// enter reset at one edge and each drops a request sampled in reset. A
// sweep stopped by a core reset therefore leaves every row cleared in all
// eight channels or in none. The rows around the expected stop hold data
// in every channel beforehand, one SRAM per row.
localparam int SWEEP_WINDOW = 16;

task automatic read_row_data(int bank, int sram, int row, output bit [127:0] data);
  bit [31:0] word;
  reg_write(ADDR_ROW_CMD, bench::row_command(2, 1'b0, bank, sram, row));
  for (int k = 0; k < 4; k++) begin
    reg_read(ADDR_ROW_DATA0 + 16'(4 * k), word);
    data[32 * k +: 32] = word;
  end
endtask

task automatic test_sweep_reset();
  bit [127:0] image;
  bit [127:0] data;
  bit [31:0]  status;
  int         channels_cleared;
  string      cleared_in;
  int         delay;
  int         first_row;
  int         row;
  int         sram;
  int         rows_cleared;
  int         rows_kept;

  // The partitions sample their last row clear about two rows short of the
  // delay from name_ready low to the reset, so the window is set around it.
  delay     = 40 + bench::pick(160);
  first_row = delay - 2 - SWEEP_WINDOW / 2;

  for (int k = 0; k < 4; k++) begin
    image[32 * k +: 32] = bench::test_random() | 32'h0000_0100;
  end
  for (int i = 0; i < SWEEP_WINDOW; i++) begin
    row = first_row + i;
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        sram = 4 * channel + row % 4;
        bench::edge_image[bank][sram][row] = image;
        bench::write_row(bank, sram, row);
      end
    end
  end
  reg_sync();

  // CLEAR cut by a core reset
  bench::reg_push(1'b1, ADDR_CLEAR, 32'h1, EXPECT_ERROR);
  @(negedge name_clk);
  while (name_ready !== 1'b0) begin
    @(negedge name_clk);
  end
  core_cycles_wait(delay);
  rst_n = 1'b0;
  reg_sync();
  core_cycles_wait(10);
  rst_n = 1'b1;
  bench::core_reset_taken();
  reg_read_when_ready(ADDR_STATUS, status);
  if (status[0]) begin
    bench::report_error("STATUS shows the sweep busy after the core reset that stopped it");
  end

  // each row cleared in all channels or in none
  rows_cleared = 0;
  rows_kept    = 0;
  for (int i = 0; i < SWEEP_WINDOW; i++) begin
    row              = first_row + i;
    channels_cleared = 0;
    cleared_in       = "";
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        sram = 4 * channel + row % 4;
        read_row_data(bank, sram, row, data);
        if (data == '0) begin
          channels_cleared++;
          cleared_in = {cleared_in, $sformatf(" bank %0d channel %0d", bank, channel)};
          bench::edge_image[bank][sram][row] = '0;
        end else if (data != image) begin
          bench::report_error($sformatf("row read bank %0d SRAM %0d row %0d after the stopped sweep: 0x%032h, neither kept nor cleared",
                                        bank, sram, row, data));
        end
      end
    end
    if (channels_cleared == 8) begin
      rows_cleared++;
    end else if (channels_cleared == 0) begin
      rows_kept++;
    end else begin
      bench::report_error($sformatf("row %0d after the stopped sweep is cleared in%s and kept in the other channels",
                                    row, cleared_in));
    end
  end
  $display("sweep stopped %0d cycles after it began: rows %0d to %0d hold %0d cleared and %0d kept rows",
           delay, first_row, first_row + SWEEP_WINDOW - 1, rows_cleared, rows_kept);
  if (rows_cleared == 0 || rows_kept == 0) begin
    bench::fail_now("testbench error: the core reset did not stop the sweep inside the rows that hold data");
  end

  // a full CLEAR afterwards
  clear_table();
  for (int i = 0; i < SWEEP_WINDOW; i += 5) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        bench::check_row(bank, 4 * channel + (first_row + i) % 4, first_row + i);
      end
    end
  end
  reg_sync();
endtask
