// ===========================================================================
// dnm_tb_buckets.svh
// Full buckets in every partition copy and channel
// ===========================================================================

// ---------------------------------------------------------------------------
// Sizes of the full bucket test
// ---------------------------------------------------------------------------
// A location is one partition copy and channel, numbered 2 x bank + channel.
localparam int FULL_LOCATIONS     = 8;
localparam int FULL_PATTERNS      = 2;
localparam int FULL_PHASES        = 8;
localparam int FULL_CHANGE_KINDS  = 6;
localparam int FULL_SEARCH_TRIES  = 1000000;
localparam int FULL_BELOW_RULE    = 3000;

// ---------------------------------------------------------------------------
// Contents of the full buckets
// ---------------------------------------------------------------------------
// Pattern 1 holds the complement of pattern 0 in every field that a hit
// can carry, so each data bit of an entry takes both values. Stored tag
// bits 27:24, valid 0 and rule valid 0 are reached by the later phases.
bit [7:0]  full_rows [FULL_LOCATIONS];
bit [27:0] full_tags [FULL_PATTERNS][BUCKET_ENTRIES];
bit [13:0] full_children [FULL_PATTERNS][BUCKET_ENTRIES];
bit [11:0] full_rules [FULL_PATTERNS][BUCKET_ENTRIES];
bit        full_wildcards [FULL_PATTERNS][BUCKET_ENTRIES];
string     full_probes [FULL_LOCATIONS][FULL_PATTERNS][BUCKET_ENTRIES];
bit [19:0] full_below_hash;
int        full_tries = 0;

function automatic void full_search_limit(string what);
  full_tries++;
  if (full_tries > FULL_SEARCH_TRIES) begin
    bench::fail_now($sformatf("testbench search for %s gave up after %0d tries", what, FULL_SEARCH_TRIES));
  end
endfunction

function automatic int location_bank(int location);
  return location / 2;
endfunction

function automatic int location_channel(int location);
  return location % 2;
endfunction

function automatic bit [8:0] full_bucket_of(int location);
  return {1'b0, full_rows[location]};
endfunction

// the key that a lookup of this tag sends to the bucket of a location
function automatic bit [33:0] probe_key(int location, bit [27:0] tag);
  bit [8:0] bucket0;
  bucket0 = full_bucket_of(location);
  if (location_channel(location) == 1) begin
    bucket0 ^= bench::tag_fold(tag);
  end
  return bench::step_unhash(bench::hash_for(tag, bucket0, 2'(location_bank(location))), bench::model_seed);
endfunction

function automatic bit in_full_bucket(bit [13:0] parent, bit [19:0] label_hash);
  place_t p;
  p = bench::place_of(parent, label_hash, bench::model_seed);
  return p.bucket0[7:0] == full_rows[2 * p.bank] || p.bucket1[7:0] == full_rows[2 * p.bank + 1];
endfunction

// Phases 2 to 7 change one field of each pattern 0 word. Kinds 0 to 3 set
// one of stored tag bits 27:24, kind 4 clears valid and kind 5 clears rule
// valid. Entry e gets kind (e + phase) mod 6, so every entry meets every kind.
function automatic int change_kind(int phase, int entry);
  return (entry + phase) % FULL_CHANGE_KINDS;
endfunction

function automatic int phase_pattern(int phase);
  return (phase == 1) ? 1 : 0;
endfunction

function automatic bit [56:0] full_entry_data(int phase, int entry);
  bit [56:0] data;
  int        p;
  p = phase_pattern(phase);
  data = {full_wildcards[p][entry], 1'b1, full_rules[p][entry], full_children[p][entry], full_tags[p][entry], 1'b1};
  if (phase >= 2) begin
    case (change_kind(phase, entry))
      4:       data[0]  = 1'b0;
      5:       data[55] = 1'b0;
      default: data[25 + change_kind(phase, entry)] = 1'b1;
    endcase
  end
  return data;
endfunction

function automatic bit full_entry_hits(int phase, int entry);
  return phase < 2 || change_kind(phase, entry) == 5;
endfunction

// ---------------------------------------------------------------------------
// Choice of rows, tags, children and rules
// ---------------------------------------------------------------------------
task automatic full_choose_contents();
  bit        good;
  bit [33:0] x;
  bit [8:0]  fold;

  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    full_rows[location] = 8'(bench::test_random());
  end

  // A channel 1 key must not find its tag in the full bucket of channel 0,
  // which holds the same words and would win.
  for (int e = 0; e < BUCKET_ENTRIES; e++) begin
    do begin
      full_search_limit("the tags");
      full_tags[0][e] = {4'b0, 24'(bench::test_random())};
      full_tags[1][e] = {4'b0, ~full_tags[0][e][23:0]};
      good = 1'b1;
      for (int other = 0; other < e; other++) begin
        good &= full_tags[0][e] != full_tags[0][other] && full_tags[0][e] != full_tags[1][other];
      end
      for (int p = 0; p < FULL_PATTERNS; p++) begin
        fold = bench::tag_fold(full_tags[p][e]);
        for (int bank = 0; bank < 4; bank++) begin
          good &= (full_rows[2 * bank + 1] ^ fold[7:0]) != full_rows[2 * bank];
        end
        for (int location = 0; location < FULL_LOCATIONS; location++) begin
          x = probe_key(location, full_tags[p][e]);
          good &= x[33:20] != 14'd0;
        end
      end
    end while (!good);
  end

  // the edge one label below each child must miss every full bucket
  full_below_hash = bench::hash_of_label("z");
  for (int e = 0; e < BUCKET_ENTRIES; e++) begin
    do begin
      full_search_limit("the children");
      full_children[0][e] = 14'(bench::test_random());
      full_children[1][e] = ~full_children[0][e];
      good = full_children[0][e] != 14'd0 && full_children[1][e] != 14'd0;
      for (int other = 0; other < e; other++) begin
        good &= full_children[0][e] != full_children[0][other] && full_children[0][e] != full_children[1][other];
      end
      for (int p = 0; p < FULL_PATTERNS; p++) begin
        good &= !in_full_bucket(full_children[p][e], full_below_hash);
      end
    end while (!good);
  end

  for (int e = 0; e < BUCKET_ENTRIES; e++) begin
    do begin
      full_search_limit("the rules");
      full_rules[0][e] = 12'(bench::test_random());
      full_rules[1][e] = ~full_rules[0][e];
      good = 1'b1;
      for (int p = 0; p < FULL_PATTERNS; p++) begin
        good &= full_rules[p][e] < 12'(FULL_BELOW_RULE) || full_rules[p][e] >= 12'(FULL_BELOW_RULE + FULL_PATTERNS * BUCKET_ENTRIES);
      end
      for (int other = 0; other < e; other++) begin
        good &= full_rules[0][e] != full_rules[0][other] && full_rules[0][e] != full_rules[1][other];
      end
    end while (!good);
    full_wildcards[0][e] = e[0];
    full_wildcards[1][e] = ~e[0];
  end
endtask

// ---------------------------------------------------------------------------
// Edges that lead to the full buckets
// ---------------------------------------------------------------------------
// Every probe key has its own parent, reached from the root by a hub edge,
// and every child an edge with a rule one label below it.
task automatic full_add_paths();
  bit [33:0] x;
  bit [33:0] key;
  bit [19:0] hub_hash;
  string     hub_text;

  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    for (int p = 0; p < FULL_PATTERNS; p++) begin
      for (int e = 0; e < BUCKET_ENTRIES; e++) begin
        do begin
          full_search_limit("the hub edges");
          hub_text = bench::random_label(6);
          hub_hash = bench::hash_of_label(hub_text);
        end while (bench::edge_map.exists(bench::edge_key(14'd0, hub_hash)) || in_full_bucket(14'd0, hub_hash));
        x = probe_key(location, full_tags[p][e]);
        void'(bench::add_edge(14'd0, hub_hash, x[33:20]));
        full_probes[location][p][e] = {bench::label_of_hash(x[19:0]), ".", hub_text};
      end
    end
  end

  for (int p = 0; p < FULL_PATTERNS; p++) begin
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      key = bench::edge_key(full_children[p][e], full_below_hash);
      void'(bench::add_edge(full_children[p][e], full_below_hash));
      bench::set_edge_rule(key, FULL_BELOW_RULE + FULL_PATTERNS * e + p, 1'b0);
      bench::need_action(FULL_BELOW_RULE + FULL_PATTERNS * e + p);
      bench::need_action(full_rules[p][e]);
    end
  end

  // no other edge may be placed in a full bucket
  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    bench::bucket_fill[location_bank(location)][location_channel(location)][full_bucket_of(location)] = 4'(BUCKET_ENTRIES);
  end
  flush_table();
  $display("paths: %0d hub and lower edges, %0d rows written, at %0.1f ns",
           bench::edge_map.num(), bench::rows_written, $realtime);
endtask

// ---------------------------------------------------------------------------
// One phase: write the eight buckets, then look up every entry
// ---------------------------------------------------------------------------
int        full_results_checked [FULL_LOCATIONS];
int        full_hits_expected [FULL_LOCATIONS];
bit [56:0] full_seen_one [BUCKET_ENTRIES];
bit [56:0] full_seen_zero [BUCKET_ENTRIES];

function automatic void full_check_intent(int location, int phase, int entry, bit deeper, bit [79:0] expected);
  int  p;
  bit  hit;
  bit  rule_on;
  bit  fits;
  p       = phase_pattern(phase);
  hit     = full_entry_hits(phase, entry);
  rule_on = hit && !(phase >= 2 && change_kind(phase, entry) == 5);
  if (!hit) begin
    fits = !expected[76];
  end else if (deeper) begin
    fits = expected[76] && expected[75:64] == 12'(FULL_BELOW_RULE + FULL_PATTERNS * entry + p) && !expected[77];
  end else if (rule_on) begin
    fits = expected[76] && expected[75:64] == full_rules[p][entry] && expected[77] == full_wildcards[p][entry];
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
task automatic full_run_phase(int phase);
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
    full_seen_one[e]  |= full_entry_data(phase, e);
    full_seen_zero[e] |= ~full_entry_data(phase, e);
  end
  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      bench::write_entry(location_bank(location), location_channel(location), full_bucket_of(location), e,
                         bench::edge_encode(full_entry_data(phase, e)));
    end
  end
  for (int sram = 0; sram < 4; sram++) begin
    for (int location = 0; location < FULL_LOCATIONS; location++) begin
      bank    = location_bank(location);
      channel = location_channel(location);
      bench::write_row(bank, 4 * channel + sram, full_rows[location]);
    end
  end
  reg_sync();

  p = phase_pattern(phase);
  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      for (int deeper = 0; deeper < 2; deeper++) begin
        text = deeper ? {"z.", full_probes[location][p][e]} : full_probes[location][p][e];
        tag  = bench::send_text(text);
        full_check_intent(location, phase, e, deeper[0], bench::board[tag].expect0);
        full_results_checked[location]++;
        full_hits_expected[location] += full_entry_hits(phase, e);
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
               phase, location_bank(sent_location[i]), location_channel(sent_location[i]), full_rows[sent_location[i]],
               sent_entry[i], score.received[75:64], score.received[76], score.expect0[75:64], score.expect0[76]);
    end
  end
  $display("phase %0d: %0d names, %0d register writes so far, at %0.1f ns",
           phase, 2 * FULL_LOCATIONS * BUCKET_ENTRIES, bench::register_writes, $realtime);
endtask

// ---------------------------------------------------------------------------
// full_buckets: one bucket of every copy and channel filled, every entry read
// ---------------------------------------------------------------------------
task automatic test_full_buckets();
  bench::set_seed(16'(1 + bench::pick(65535)));
  reg_sync();
  full_choose_contents();
  full_add_paths();
  for (int phase = 0; phase < FULL_PHASES; phase++) begin
    full_run_phase(phase);
  end

  for (int e = 0; e < BUCKET_ENTRIES; e++) begin
    if ((full_seen_one[e] & full_seen_zero[e]) != '1) begin
      bench::report_error($sformatf("testbench: data bits %015h of entry %0d never took both values",
                                    ~(full_seen_one[e] & full_seen_zero[e]), e));
    end
  end
  for (int location = 0; location < FULL_LOCATIONS; location++) begin
    $display("bank %0d channel %0d row 0x%02h: %0d results checked, %0d on a hit in the full bucket",
             location_bank(location), location_channel(location), full_rows[location],
             full_results_checked[location], full_hits_expected[location]);
  end
endtask
