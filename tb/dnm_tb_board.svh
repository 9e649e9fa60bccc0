// ===========================================================================
// dnm_tb_board.svh
// Result scoreboard and queue of name beats
// ===========================================================================

typedef struct packed {
  bit [79:0] expect0;
  bit [79:0] expect1;
  bit        two_choices;
  bit        any_result;
  bit        optional;
  bit        accepted;
  bit        seen;
  bit [31:0] accept_cycle;
  bit [31:0] last_cycle;
  bit [31:0] result_cycle;
  bit [79:0] received;
} score_t;

typedef struct packed {
  bit [127:0] data;
  bit         first;
  bit         last;
  bit [3:0]   bytes;
  bit [31:0]  tag;
  bit [31:0]  owner;
} beat_t;

class bench extends trie_builder;

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------
  static score_t    board [bit [31:0]];
  static int        outstanding           = 0;
  static bit [31:0] next_tag              = 32'h0;
  static longint    names_accepted        = 0;
  static longint    results_received      = 0;
  static longint    names_total           = 0;
  static longint    results_total         = 0;
  static longint    names_dropped         = 0;
  static longint    predicted_corrected   = 0;
  static longint    predicted_uncorrected = 0;
  static bit        predicted_last_valid  = 1'b0;
  static bit [10:0] predicted_last        = '0;
  static longint    bank_step_count [4]   = '{0, 0, 0, 0};
  static longint    overtaken             = 0;
  static bit [31:0] last_accept_cycle     = '0;
  static bit        latency_bound         = 1'b0;
  static longint    bound_from            = 0;
  static longint    latency_most          = 0;

  static function string describe(bit [79:0] r);
    return $sformatf("tag %08h action %08h rule %0d matched %0b wildcard %0b ecc %0b name_err %0b",
                     r[31:0], r[63:32], r[75:64], r[76], r[77], r[78], r[79]);
  endfunction

  static function void add_expect(bit [31:0] tag, bit [79:0] result);
    score_t s;
    if (board.exists(tag)) begin
      fail_now($sformatf("testbench reused flow tag %08h", tag));
    end
    s = '0;
    s.expect0 = result;
    s.expect1 = result;
    board[tag] = s;
    outstanding++;
  endfunction

  // a second accepted result, for names that meet a table change
  static function void allow_also(bit [31:0] tag, bit [79:0] result);
    score_t s;
    s = board[tag];
    s.expect1     = {result[79:32], tag};
    s.two_choices = 1'b1;
    board[tag] = s;
  endfunction

  // further accepted results, for names that meet a clear sweep
  static bit [79:0] more_choices [bit [31:0]][$];

  static function void allow_more(bit [31:0] tag, bit [79:0] result);
    bit [79:0] choice;
    choice = {result[79:32], tag};
    if (more_choices.exists(tag)) begin
      foreach (more_choices[tag][i]) begin
        if (more_choices[tag][i] == choice) begin
          return;
        end
      end
    end
    more_choices[tag].push_back(choice);
  endfunction

  // a name in flight across a seed write, which may return any result
  static function void allow_any(bit [31:0] tag);
    board[tag].any_result = 1'b1;
  endfunction

  // one result only, from here on
  static function void expect_only(bit [31:0] tag, bit [79:0] result);
    score_t s;
    s = board[tag];
    s.expect0     = {result[79:32], tag};
    s.expect1     = s.expect0;
    s.two_choices = 1'b0;
    s.any_result  = 1'b0;
    board[tag] = s;
    more_choices.delete(tag);
  endfunction

  static function bit among_choices(bit [31:0] tag, bit [79:0] r);
    if (more_choices.exists(tag)) begin
      foreach (more_choices[tag][i]) begin
        if (more_choices[tag][i] === r) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  static function void score_result(bit [79:0] r, longint cycle);
    score_t    s;
    bit [31:0] tag;
    tag = r[31:0];
    results_received++;
    results_total++;
    if (!board.exists(tag)) begin
      report_error($sformatf("result with unknown tag: %s", describe(r)));
      return;
    end
    s = board[tag];
    if (s.seen) begin
      report_error($sformatf("second result for one name: %s", describe(r)));
      return;
    end
    if (!s.accepted) begin
      report_error($sformatf("result before its name was accepted: %s", describe(r)));
    end
    s.seen         = 1'b1;
    s.result_cycle = cycle[31:0];
    s.received     = r;
    if (s.accept_cycle < last_accept_cycle) begin
      overtaken++;
    end
    last_accept_cycle = s.accept_cycle;
    if (!s.optional) begin
      outstanding--;
    end
    board[tag] = s;
    if (latency_bound && s.last_cycle >= bound_from) begin
      check_latency(s, cycle);
    end
    if (r !== s.expect0 && !(s.two_choices && r === s.expect1) && !s.any_result && !among_choices(tag, r)) begin
      report_error($sformatf("result mismatch\n    got      %s\n    expected %s", describe(r), describe(s.expect0)));
    end
  endfunction

  // The bound holds with res_ready high and no clear sweep, which the tests
  // guarantee from bound_from on while latency_bound is set.
  static function void check_latency(score_t s, longint cycle);
    longint wait_cycles;
    wait_cycles = cycle - longint'(s.last_cycle);
    if (wait_cycles > latency_most) begin
      latency_most = wait_cycles;
    end
    if (wait_cycles > 2000) begin
      report_error($sformatf("result %0d cycles after the last beat: %s", wait_cycles, describe(s.expect0)));
    end
  endfunction

  // Names accepted but not finished when the core reset came may be dropped.
  static function void core_reset_taken();
    foreach (board[tag]) begin
      if (board[tag].accepted && !board[tag].seen && !board[tag].optional) begin
        board[tag].optional = 1'b1;
        outstanding--;
        names_dropped++;
      end
    end
    names_accepted        = 0;
    results_received      = 0;
    predicted_corrected   = 0;
    predicted_uncorrected = 0;
    predicted_last_valid  = 1'b0;
    model_seed            = '0;
    staging_known         = '{1'b0, 1'b0, 1'b0, 1'b0};
  endfunction

  // Every counter and image starts over at power-on.
  static function void power_on_reset();
    forget_table();
    forget_actions();
    model_seed = '0;
  endfunction

  // -------------------------------------------------------------------------
  // Name beats
  // -------------------------------------------------------------------------
  static beat_t beat_queue [$];

  static function bit [31:0] new_tag();
    next_tag = next_tag + 32'h0100_0193;
    return next_tag;
  endfunction

  // Bytes past the end of the name, name_bytes of inner beats and name_tag of
  // later beats are filled with noise, since the front end must ignore them.
  static function void queue_beats(name_t name, bit [31:0] tag, bit with_first = 1'b1, bit with_last = 1'b1);
    beat_t beat;
    int    beats;
    int    k;
    beats = (name.length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 16; i++) begin
        k = 16 * b + i;
        beat.data[8 * i +: 8] = (k < name.length) ? name.text[k] : 8'(test_random());
      end
      beat.first = with_first && (b == 0);
      beat.last  = with_last && (b == beats - 1);
      beat.bytes = (b == beats - 1) ? 4'(name.length - 1 - 16 * b) : 4'(test_random());
      beat.tag   = (b == 0) ? tag : test_random();
      beat.owner = tag;
      beat_queue.push_back(beat);
    end
  endfunction

  static function name_t mix_case(name_t name);
    for (int i = 0; i < name.length; i++) begin
      if (name.text[i] >= 8'h61 && name.text[i] <= 8'h7A && test_random() % 2 == 1) begin
        name.text[i] = name.text[i] - 8'h20;
      end
    end
    return name;
  endfunction

  static function bit [31:0] send_name(name_t name);
    walk_t     w;
    bit [31:0] tag;
    tag = new_tag();
    w = walk_name(name, tag);
    if (w.missing_action) begin
      fail_now("testbench error: a name matches a rule whose action was never written");
    end
    add_expect(tag, w.result);
    predicted_corrected   += w.corrected;
    predicted_uncorrected += w.uncorrected;
    if (w.last_valid) begin
      predicted_last_valid = 1'b1;
      predicted_last       = w.last_location;
    end
    for (int b = 0; b < 4; b++) begin
      bank_step_count[b] += w.bank_steps[b];
    end
    queue_beats(name, tag);
    return tag;
  endfunction

  static function bit [31:0] send_text(string text);
    return send_name(mix_case(name_of(text)));
  endfunction

  // a name whose first beat starts a new one before it ends
  static function void send_cut(string text, int length);
    name_t     cut;
    bit [31:0] tag;
    cut = name_of(text);
    cut.length = length;
    tag = new_tag();
    add_expect(tag, {1'b1, 47'b0, tag});
    queue_beats(cut, tag, 1'b1, 1'b0);
  endfunction

  static function bit [79:0] expected_of(string text);
    walk_t w;
    w = walk_name(name_of(text), 32'h0);
    return w.result;
  endfunction

  // Called on the clock edge that takes a beat.
  static function void beat_taken(longint cycle);
    beat_t beat;
    beat = beat_queue.pop_front();
    if (beat.first) begin
      names_accepted++;
      names_total++;
      if (board.exists(beat.owner)) begin
        board[beat.owner].accepted     = 1'b1;
        board[beat.owner].accept_cycle = cycle[31:0];
      end
    end
    if (beat.last && board.exists(beat.owner)) begin
      board[beat.owner].last_cycle = cycle[31:0];
    end
  endfunction

  static function bit names_pending();
    return beat_queue.size() > 0 || outstanding > 0;
  endfunction

  static function void report_missing();
    foreach (board[tag]) begin
      if (!board[tag].seen && !board[tag].optional) begin
        $display("missing result: %s (accepted %0b)", describe(board[tag].expect0), board[tag].accepted);
        break;
      end
    end
  endfunction

  static function longint latency(bit [31:0] tag);
    return board[tag].result_cycle - board[tag].accept_cycle;
  endfunction

  // -------------------------------------------------------------------------
  // Background traffic
  // -------------------------------------------------------------------------
  static string stream_pool [$];

  static function void fill_stream(int depth);
    while (beat_queue.size() < depth) begin
      void'(send_text(stream_pool[pick(stream_pool.size())]));
    end
  endfunction

  // rules of random depth, also handed to the traffic pool
  static function void add_random_rules(int count, int first_rule);
    string text;
    for (int i = 0; i < count; i++) begin
      text = random_path(1 + pick(5), 1, 9);
      void'(add_rule(text, first_rule + i, pick(3) == 0));
      stream_pool.push_back(text);
      stream_pool.push_back({random_label(4), ".", text});
    end
  endfunction

endclass
