// ===========================================================================
// full_buckets_tb.sv
// Full buckets in every partition copy and channel
// ===========================================================================

module full_buckets_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Sizes of the run
  // -------------------------------------------------------------------------
  // A location is one partition copy and channel, numbered 2 x bank + channel.
  localparam int LOCATIONS     = 8;
  localparam int PATTERNS      = 2;
  localparam int PHASES        = 8;
  localparam int CHANGE_KINDS  = 6;
  localparam int SEARCH_TRIES  = 1000000;
  localparam int BELOW_RULE    = 3000;

  // -------------------------------------------------------------------------
  // Contents of the full buckets
  // -------------------------------------------------------------------------
  // Pattern 1 holds the complement of pattern 0 in every field that a hit
  // can carry, so each data bit of an entry takes both values. Stored tag
  // bits 27:24, valid 0 and rule valid 0 are reached by the later phases.
  bit [7:0]  rows [LOCATIONS];
  bit [27:0] tags [PATTERNS][BUCKET_ENTRIES];
  bit [13:0] children [PATTERNS][BUCKET_ENTRIES];
  bit [11:0] rules [PATTERNS][BUCKET_ENTRIES];
  bit        wildcards [PATTERNS][BUCKET_ENTRIES];
  string     probes [LOCATIONS][PATTERNS][BUCKET_ENTRIES];
  bit [19:0] below_hash;
  int        tries = 0;

  function automatic void search_limit(string what);
    tries++;
    if (tries > SEARCH_TRIES) begin
      bench::fail_now($sformatf("testbench search for %s gave up after %0d tries", what, SEARCH_TRIES));
    end
  endfunction

  function automatic int location_bank(int location);
    return location / 2;
  endfunction

  function automatic int location_channel(int location);
    return location % 2;
  endfunction

  function automatic bit [8:0] bucket_of(int location);
    return {1'b0, rows[location]};
  endfunction

  // the key that a lookup of this tag sends to the bucket of a location
  function automatic bit [33:0] probe_key(int location, bit [27:0] tag);
    bit [8:0] bucket0;
    bucket0 = bucket_of(location);
    if (location_channel(location) == 1) begin
      bucket0 ^= bench::tag_fold(tag);
    end
    return bench::step_unhash(bench::hash_for(tag, bucket0, 2'(location_bank(location))), bench::model_seed);
  endfunction

  function automatic bit in_full_bucket(bit [13:0] parent, bit [19:0] label_hash);
    place_t p;
    p = bench::place_of(parent, label_hash, bench::model_seed);
    return p.bucket0[7:0] == rows[2 * p.bank] || p.bucket1[7:0] == rows[2 * p.bank + 1];
  endfunction

  // Phases 2 to 7 change one field of each pattern 0 word. Kinds 0 to 3 set
  // one of stored tag bits 27:24, kind 4 clears valid and kind 5 clears rule
  // valid. Entry e gets kind (e + phase) mod 6, so every entry meets every kind.
  function automatic int change_kind(int phase, int entry);
    return (entry + phase) % CHANGE_KINDS;
  endfunction

  function automatic int phase_pattern(int phase);
    return (phase == 1) ? 1 : 0;
  endfunction

  function automatic bit [56:0] entry_data(int phase, int entry);
    bit [56:0] data;
    int        p;
    p = phase_pattern(phase);
    data = {wildcards[p][entry], 1'b1, rules[p][entry], children[p][entry], tags[p][entry], 1'b1};
    if (phase >= 2) begin
      case (change_kind(phase, entry))
        4:       data[0]  = 1'b0;
        5:       data[55] = 1'b0;
        default: data[25 + change_kind(phase, entry)] = 1'b1;
      endcase
    end
    return data;
  endfunction

  function automatic bit entry_hits(int phase, int entry);
    return phase < 2 || change_kind(phase, entry) == 5;
  endfunction

  // -------------------------------------------------------------------------
  // Choice of rows, tags, children and rules
  // -------------------------------------------------------------------------
  task automatic choose_contents();
    bit        good;
    bit [33:0] x;
    bit [8:0]  fold;

    for (int location = 0; location < LOCATIONS; location++) begin
      rows[location] = 8'(bench::test_random());
    end

    // A channel 1 key must not find its tag in the full bucket of channel 0,
    // which holds the same words and would win.
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      do begin
        search_limit("the tags");
        tags[0][e] = {4'b0, 24'(bench::test_random())};
        tags[1][e] = {4'b0, ~tags[0][e][23:0]};
        good = 1'b1;
        for (int other = 0; other < e; other++) begin
          good &= tags[0][e] != tags[0][other] && tags[0][e] != tags[1][other];
        end
        for (int p = 0; p < PATTERNS; p++) begin
          fold = bench::tag_fold(tags[p][e]);
          for (int bank = 0; bank < 4; bank++) begin
            good &= (rows[2 * bank + 1] ^ fold[7:0]) != rows[2 * bank];
          end
          for (int location = 0; location < LOCATIONS; location++) begin
            x = probe_key(location, tags[p][e]);
            good &= x[33:20] != 14'd0;
          end
        end
      end while (!good);
    end

    // the edge one label below each child must miss every full bucket
    below_hash = bench::hash_of_label("z");
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      do begin
        search_limit("the children");
        children[0][e] = 14'(bench::test_random());
        children[1][e] = ~children[0][e];
        good = children[0][e] != 14'd0 && children[1][e] != 14'd0;
        for (int other = 0; other < e; other++) begin
          good &= children[0][e] != children[0][other] && children[0][e] != children[1][other];
        end
        for (int p = 0; p < PATTERNS; p++) begin
          good &= !in_full_bucket(children[p][e], below_hash);
        end
      end while (!good);
    end

    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      do begin
        search_limit("the rules");
        rules[0][e] = 12'(bench::test_random());
        rules[1][e] = ~rules[0][e];
        good = 1'b1;
        for (int p = 0; p < PATTERNS; p++) begin
          good &= rules[p][e] < 12'(BELOW_RULE) || rules[p][e] >= 12'(BELOW_RULE + PATTERNS * BUCKET_ENTRIES);
        end
        for (int other = 0; other < e; other++) begin
          good &= rules[0][e] != rules[0][other] && rules[0][e] != rules[1][other];
        end
      end while (!good);
      wildcards[0][e] = e[0];
      wildcards[1][e] = ~e[0];
    end
  endtask

  // -------------------------------------------------------------------------
  // Edges that lead to the full buckets
  // -------------------------------------------------------------------------
  // Every probe key has its own parent, reached from the root by a hub edge,
  // and every child an edge with a rule one label below it.
  task automatic add_paths();
    bit [33:0] x;
    bit [33:0] key;
    bit [19:0] hub_hash;
    string     hub_text;

    for (int location = 0; location < LOCATIONS; location++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        for (int e = 0; e < BUCKET_ENTRIES; e++) begin
          do begin
            search_limit("the hub edges");
            hub_text = bench::random_label(6);
            hub_hash = bench::hash_of_label(hub_text);
          end while (bench::edge_map.exists(bench::edge_key(14'd0, hub_hash)) || in_full_bucket(14'd0, hub_hash));
          x = probe_key(location, tags[p][e]);
          void'(bench::add_edge(14'd0, hub_hash, x[33:20]));
          probes[location][p][e] = {bench::label_of_hash(x[19:0]), ".", hub_text};
        end
      end
    end

    for (int p = 0; p < PATTERNS; p++) begin
      for (int e = 0; e < BUCKET_ENTRIES; e++) begin
        key = bench::edge_key(children[p][e], below_hash);
        void'(bench::add_edge(children[p][e], below_hash));
        bench::set_edge_rule(key, BELOW_RULE + PATTERNS * e + p, 1'b0);
        bench::need_action(BELOW_RULE + PATTERNS * e + p);
        bench::need_action(rules[p][e]);
      end
    end

    // no other edge may be placed in a full bucket
    for (int location = 0; location < LOCATIONS; location++) begin
      bench::bucket_fill[location_bank(location)][location_channel(location)][bucket_of(location)] = 4'(BUCKET_ENTRIES);
    end
    flush_table();
    $display("paths: %0d hub and lower edges, %0d rows written, at %0.1f ns",
             bench::edge_map.num(), bench::rows_written, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // One phase: write the eight buckets, then look up every entry
  // -------------------------------------------------------------------------
  int        results_checked [LOCATIONS];
  int        hits_expected [LOCATIONS];
  bit [56:0] seen_one [BUCKET_ENTRIES];
  bit [56:0] seen_zero [BUCKET_ENTRIES];

  function automatic void check_intent(int location, int phase, int entry, bit deeper, bit [79:0] expected);
    int  p;
    bit  hit;
    bit  rule_on;
    bit  fits;
    p       = phase_pattern(phase);
    hit     = entry_hits(phase, entry);
    rule_on = hit && !(phase >= 2 && change_kind(phase, entry) == 5);
    if (!hit) begin
      fits = !expected[76];
    end else if (deeper) begin
      fits = expected[76] && expected[75:64] == 12'(BELOW_RULE + PATTERNS * entry + p) && !expected[77];
    end else if (rule_on) begin
      fits = expected[76] && expected[75:64] == rules[p][entry] && expected[77] == wildcards[p][entry];
    end else begin
      fits = !expected[76];
    end
    fits &= !expected[78] && !expected[79];
    if (!fits) begin
      bench::fail_now($sformatf("testbench error: the model does not see location %0d entry %0d as meant in phase %0d: %s",
                                location, entry, phase, bench::describe(expected)));
    end
  endfunction

  // The eight buckets hold the same words, so the row writes of one SRAM
  // share their staging words.
  task automatic run_phase(int phase);
    bit [31:0] tag;
    bit [31:0] sent [$];
    int        sent_location [$];
    int        sent_entry [$];
    score_t    score;
    string     text;
    int        bank;
    int        channel;
    int        p;

    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      seen_one[e]  |= entry_data(phase, e);
      seen_zero[e] |= ~entry_data(phase, e);
    end
    for (int location = 0; location < LOCATIONS; location++) begin
      for (int e = 0; e < BUCKET_ENTRIES; e++) begin
        bench::write_entry(location_bank(location), location_channel(location), bucket_of(location), e,
                           bench::edge_encode(entry_data(phase, e)));
      end
    end
    for (int sram = 0; sram < 4; sram++) begin
      for (int location = 0; location < LOCATIONS; location++) begin
        bank    = location_bank(location);
        channel = location_channel(location);
        bench::write_row(bank, 4 * channel + sram, rows[location]);
      end
    end
    reg_sync();

    p = phase_pattern(phase);
    for (int location = 0; location < LOCATIONS; location++) begin
      for (int e = 0; e < BUCKET_ENTRIES; e++) begin
        for (int deeper = 0; deeper < 2; deeper++) begin
          text = deeper ? {"z.", probes[location][p][e]} : probes[location][p][e];
          tag  = bench::send_text(text);
          check_intent(location, phase, e, deeper[0], bench::board[tag].expect0);
          results_checked[location]++;
          hits_expected[location] += entry_hits(phase, e);
          sent.push_back(tag);
          sent_location.push_back(location);
          sent_entry.push_back(e);
        end
      end
    end
    wait_results();

    // the scoreboard reports by flow tag, so name the entry of each mismatch
    foreach (sent[i]) begin
      score = bench::board[sent[i]];
      if (score.received !== score.expect0) begin
        $display("ENTRY FAIL phase %0d bank %0d channel %0d row 0x%02h entry %0d: got rule %0d matched %0b, expected rule %0d matched %0b",
                 phase, location_bank(sent_location[i]), location_channel(sent_location[i]), rows[sent_location[i]],
                 sent_entry[i], score.received[75:64], score.received[76], score.expect0[75:64], score.expect0[76]);
      end
    end
    $display("phase %0d: %0d names, %0d register writes so far, at %0.1f ns",
             phase, 2 * LOCATIONS * BUCKET_ENTRIES, bench::register_writes, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Power-on and end of run
  // -------------------------------------------------------------------------
  task automatic power_on();
    power_on_to_names();
    reg_check(ADDR_PLL_STATUS, 32'h1);
  endtask

  // Every word is a clean codeword, so no step may count an ECC error.
  task automatic end_checks();
    wait_results();
    core_cycles_wait(300);
    check_counts();
    reg_check(ADDR_ECC_CORRECTED, 32'h0);
    reg_check(ADDR_ECC_UNCORRECTED, 32'h0);
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      if ((seen_one[e] & seen_zero[e]) != '1) begin
        bench::report_error($sformatf("testbench: data bits %015h of entry %0d never took both values",
                                      ~(seen_one[e] & seen_zero[e]), e));
      end
    end
    for (int location = 0; location < LOCATIONS; location++) begin
      $display("bank %0d channel %0d row 0x%02h: %0d results checked, %0d on a hit in the full bucket",
               location_bank(location), location_channel(location), rows[location],
               results_checked[location], hits_expected[location]);
    end
    $display("%0d names sent, %0d results checked, %0d errors, at %0.1f ns",
             bench::names_total, bench::results_total, bench::error_count, $realtime);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  initial begin : run
    start_run("full buckets", 200000.0);

    bench::check_known_answers();
    power_on();
    bench::set_seed(16'(1 + bench::pick(65535)));
    reg_sync();
    choose_contents();
    add_paths();
    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(phase);
    end
    end_checks();

    if (bench::error_count == 0) begin
      $display("FULL BUCKETS PASS");
    end else begin
      bench::fail_now($sformatf("%0d errors", bench::error_count));
    end
    $finish;
  end

endmodule
