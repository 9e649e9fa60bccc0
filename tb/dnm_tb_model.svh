// ===========================================================================
// dnm_tb_model.svh
// Reference model of hashing, SEC-DED and the walk
// ===========================================================================

// ---------------------------------------------------------------------------
// Sizes and types
// ---------------------------------------------------------------------------
// Must follow the default of the partition's BUCKET_ENTRIES parameter.
localparam int BUCKET_ENTRIES = 8;
localparam int TEXT_BYTES     = 160;

typedef struct {
  bit [7:0] text [TEXT_BYTES];
  int       length;
} name_t;

typedef struct packed {
  bit             name_error;
  bit             trunc;
  bit [3:0]       count;
  bit [7:0][19:0] hash;
} labels_t;

typedef struct packed {
  bit [1:0]  bank;
  bit [8:0]  bucket0;
  bit [8:0]  bucket1;
  bit [27:0] tag;
} place_t;

typedef struct packed {
  bit [56:0] data;
  bit        corrected;
  bit        uncorrectable;
} edge_decoded_t;

typedef struct packed {
  bit [31:0] data;
  bit        corrected;
  bit        uncorrectable;
} action_decoded_t;

typedef struct packed {
  bit [79:0]      result;
  bit [3:0]       steps;
  bit [3:0][3:0]  bank_steps;
  bit [4:0]       corrected;
  bit [4:0]       uncorrected;
  bit             last_valid;
  bit [10:0]      last_location;
  bit             missing_action;
} walk_t;

// The model lives in classes because their methods are compiled once,
// while the simulator copies a module's tasks and functions into every caller.
// Class code never drives a port, since a write from a class does not wake
// the combinational logic behind it.
class ref_model;

  // -------------------------------------------------------------------------
  // Reporting and random numbers
  // -------------------------------------------------------------------------
  static int        error_count = 0;
  static bit [31:0] test_state  = 32'h1234_5678;
  static bit [31:0] drive_state = 32'h2345_6789;
  static bit [31:0] ready_state = 32'h3456_789A;

  static function void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  static function void fail_now(string message);
    $display("BENCH FAIL %s (at %0.3f ns, %0d earlier errors)", message, $realtime, error_count);
    $error("bench failed");
    $finish;
  endfunction

  static function bit [31:0] xorshift(bit [31:0] s);
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  static function void seed_random(int seed);
    test_state  = xorshift(32'h1234_5678 ^ 32'(seed));
    drive_state = xorshift(32'h2345_6789 ^ 32'(seed));
    ready_state = xorshift(32'h3456_789A ^ 32'(seed));
  endfunction

  static function bit [31:0] test_random();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  static function int pick(int range);
    return int'(test_random() % 32'(range));
  endfunction

  static function bit drive_chance(int percent);
    drive_state = xorshift(drive_state);
    return (drive_state % 100) < 32'(percent);
  endfunction

  static function bit [31:0] drive_noise();
    drive_state = xorshift(drive_state);
    return drive_state;
  endfunction

  static function bit ready_chance(int percent);
    ready_state = xorshift(ready_state);
    return (ready_state % 100) < 32'(percent);
  endfunction

  // -------------------------------------------------------------------------
  // Table image
  // -------------------------------------------------------------------------
  static bit [127:0] edge_image [4][8][256];
  static bit [38:0]  action_image [4096];
  static bit         action_written [4096];
  static bit [15:0]  model_seed = '0;

  static function void clear_edge_image();
    for (int bank = 0; bank < 4; bank++) begin
      for (int sram = 0; sram < 8; sram++) begin
        for (int row = 0; row < 256; row++) begin
          edge_image[bank][sram][row] = '0;
        end
      end
    end
  endfunction

  static function void forget_actions();
    for (int i = 0; i < 4096; i++) begin
      action_written[i] = 1'b0;
      action_image[i]   = '0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Case fold and label hash
  // -------------------------------------------------------------------------
  static function bit [7:0] fold_case(bit [7:0] c);
    if (c >= 8'h41 && c <= 8'h5A) begin
      return c + 8'h20;
    end
    return c;
  endfunction

  static function bit [19:0] rotl20(bit [19:0] x, int r);
    if (r == 0) begin
      return x;
    end
    return (x << r) | (x >> (20 - r));
  endfunction

  static function bit [19:0] byte_term(bit [7:0] c, int position);
    bit [7:0] f;
    f = fold_case(c);
    return rotl20({f[3:0], f ^ 8'h3C, f}, (7 * position) % 20);
  endfunction

  static function bit [19:0] length_term(int length);
    bit [5:0] n;
    n = length[5:0];
    return {n, 8'h00, n};
  endfunction

  static function bit [19:0] hash_of_label(string label);
    bit [19:0] h;
    h = '0;
    for (int i = 0; i < label.len(); i++) begin
      h ^= byte_term(label[i], i);
    end
    return h ^ length_term(label.len());
  endfunction

  // A label of seven bytes from 8'h80 up, with a chosen hash. Case fold
  // leaves these bytes alone, so the hash is linear in their low seven bits
  // and a set of those bits is found by elimination. Fewer than seven bytes
  // do not reach every hash.
  static function string label_of_hash(bit [19:0] target);
    localparam int LENGTH = 7;
    localparam int BITS   = 7 * LENGTH;
    bit [19:0]     column [BITS];
    bit [19:0]     pivot_vector [20];
    bit [BITS-1:0] pivot_choice [20];
    bit            pivot_used [20];
    bit [19:0]     vector;
    bit [BITS-1:0] choice;
    bit [19:0]     base;
    string         label;

    label = "";
    for (int i = 0; i < LENGTH; i++) begin
      label = {label, $sformatf("%c", 8'h80)};
    end
    base = hash_of_label(label);
    for (int b = 0; b < 20; b++) begin
      pivot_used[b] = 1'b0;
    end
    for (int k = 0; k < BITS; k++) begin
      column[k] = byte_term(8'h80 | (8'h01 << (k % 7)), k / 7) ^ byte_term(8'h80, k / 7);
      vector = column[k];
      choice = '0;
      choice[k] = 1'b1;
      for (int b = 19; b >= 0; b--) begin
        if (vector[b]) begin
          if (pivot_used[b]) begin
            vector ^= pivot_vector[b];
            choice ^= pivot_choice[b];
          end else begin
            pivot_used[b]   = 1'b1;
            pivot_vector[b] = vector;
            pivot_choice[b] = choice;
            break;
          end
        end
      end
    end

    vector = target ^ base;
    choice = '0;
    for (int b = 19; b >= 0; b--) begin
      if (vector[b]) begin
        if (!pivot_used[b]) begin
          fail_now($sformatf("testbench error: no label hashes to %05h", target));
        end
        vector ^= pivot_vector[b];
        choice ^= pivot_choice[b];
      end
    end
    label = "";
    for (int i = 0; i < LENGTH; i++) begin
      label = {label, $sformatf("%c", 8'h80 | 8'(choice[7 * i +: 7]))};
    end
    return label;
  endfunction

  // -------------------------------------------------------------------------
  // Name parse
  // -------------------------------------------------------------------------
  static function labels_t split_labels(name_t name);
    labels_t   result;
    bit [19:0] hashes [$];
    bit [19:0] h;
    int        length;
    int        label_length;
    int        total;

    result = '0;
    length = name.length;
    if (length > 128) begin
      result.name_error = 1'b1;
    end

    // one trailing dot is dropped
    if (length > 0 && name.text[length - 1] == 8'h2E) begin
      length--;
    end
    if (length == 0) begin
      result.name_error = 1'b1;
      return result;
    end

    h = '0;
    label_length = 0;
    for (int i = 0; i <= length; i++) begin
      if (i == length || name.text[i] == 8'h2E) begin
        if (label_length == 0 || label_length > 63) begin
          result.name_error = 1'b1;
        end
        hashes.push_back(h ^ length_term(label_length));
        h = '0;
        label_length = 0;
      end else begin
        h ^= byte_term(name.text[i], label_length);
        label_length++;
      end
    end

    // keep the eight labels nearest the top-level domain
    total = hashes.size();
    result.trunc = (total > 8);
    result.count = (total > 8) ? 4'd8 : 4'(total);
    for (int d = 0; d < 8 && d < total; d++) begin
      result.hash[d] = hashes[total - 1 - d];
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Step hash
  // -------------------------------------------------------------------------
  static function bit [16:0] rotl17(bit [16:0] x, int r);
    return (x << r) | (x >> (17 - r));
  endfunction

  static function bit [16:0] round_function(bit [16:0] v, bit [16:0] k);
    return (rotl17(v, 1) & rotl17(v, 8)) ^ rotl17(v, 2) ^ k;
  endfunction

  static function bit [33:0] step_hash(bit [13:0] parent, bit [19:0] label_hash, bit [15:0] seed);
    bit [16:0] left;
    bit [16:0] right;
    bit [16:0] previous;
    bit [16:0] keys [3];

    keys[0] = {1'b0, seed} ^ 17'h0B5A3;
    keys[1] = {1'b0, seed} ^ 17'h1C6E9;
    keys[2] = {1'b0, seed} ^ 17'h0793D;
    left  = {parent, label_hash[19:17]};
    right = label_hash[16:0];
    for (int r = 0; r < 3; r++) begin
      previous = right;
      right    = left ^ round_function(right, keys[r]);
      left     = previous;
    end
    return {left, right};
  endfunction

  // the key {parent, label_hash} that hashes to h
  static function bit [33:0] step_unhash(bit [33:0] h, bit [15:0] seed);
    bit [16:0] left;
    bit [16:0] right;
    bit [16:0] previous;
    bit [16:0] keys [3];

    keys[0] = {1'b0, seed} ^ 17'h0B5A3;
    keys[1] = {1'b0, seed} ^ 17'h1C6E9;
    keys[2] = {1'b0, seed} ^ 17'h0793D;
    left  = h[33:17];
    right = h[16:0];
    for (int r = 2; r >= 0; r--) begin
      previous = left;
      left     = right ^ round_function(left, keys[r]);
      right    = previous;
    end
    return {left, right};
  endfunction

  static function bit [8:0] tag_fold(bit [27:0] tag);
    if (BUCKET_ENTRIES == 8) begin
      return {1'b0, tag[7:0] ^ tag[15:8] ^ tag[23:16]};
    end
    return tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]};
  endfunction

  // step hash of a key with this tag, bank and channel 0 bucket
  static function bit [33:0] hash_for(bit [27:0] tag, bit [8:0] bucket0, bit [1:0] bank);
    if (BUCKET_ENTRIES == 8) begin
      return {tag[23:0], bucket0[7:0], bank};
    end
    return {tag[22:0], bucket0, bank};
  endfunction

  static function place_t place_of(bit [13:0] parent, bit [19:0] label_hash, bit [15:0] seed);
    place_t    p;
    bit [33:0] h;
    bit [8:0]  fold_tag;

    h = step_hash(parent, label_hash, seed);
    p.bank = h[1:0];
    if (BUCKET_ENTRIES == 8) begin
      p.bucket0 = {1'b0, h[9:2]};
      p.tag     = {4'b0, h[33:10]};
      fold_tag  = {1'b0, p.tag[7:0] ^ p.tag[15:8] ^ p.tag[23:16]};
    end else begin
      p.bucket0 = h[10:2];
      p.tag     = {5'b0, h[33:11]};
      fold_tag  = p.tag[8:0] ^ p.tag[17:9] ^ {4'b0, p.tag[22:18]};
    end
    p.bucket1 = p.bucket0 ^ fold_tag;
    return p;
  endfunction

  // -------------------------------------------------------------------------
  // SEC-DED (64,57) and (39,32)
  // -------------------------------------------------------------------------
  static function bit [5:0] hamming_check(bit [56:0] data, int width, int last_position);
    bit [5:0] c;
    int       j;
    c = '0;
    j = 0;
    for (int position = 3; position <= last_position && j < width; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[j]) begin
          c ^= position[5:0];
        end
        j++;
      end
    end
    return c;
  endfunction

  // data bit index at a Hamming position that is not a power of two
  static function int data_index(int position);
    int index;
    index = -1;
    for (int p = 3; p <= position; p++) begin
      if ((p & (p - 1)) != 0) begin
        index++;
      end
    end
    return index;
  endfunction

  static function bit [63:0] edge_encode(bit [56:0] data);
    bit [62:0] word;
    word = {hamming_check(data, 57, 63), data};
    return {^word, word};
  endfunction

  static function bit [38:0] action_encode(bit [31:0] data);
    bit [37:0] word;
    word = {hamming_check({25'b0, data}, 32, 38), data};
    return {^word, word};
  endfunction

  static function edge_decoded_t edge_decode(bit [63:0] word);
    edge_decoded_t d;
    bit [5:0]      s;
    d.data          = word[56:0];
    d.corrected     = 1'b0;
    d.uncorrectable = 1'b0;
    s = word[62:57] ^ hamming_check(word[56:0], 57, 63);
    if (^word) begin
      d.corrected = 1'b1;
      if ((s & (s - 6'd1)) != 0) begin
        d.data = d.data ^ (57'h1 << data_index(s));
      end
    end else if (s != 0) begin
      d.uncorrectable = 1'b1;
    end
    return d;
  endfunction

  static function action_decoded_t action_decode(bit [38:0] word);
    action_decoded_t d;
    bit [5:0]        s;
    d.data          = word[31:0];
    d.corrected     = 1'b0;
    d.uncorrectable = 1'b0;
    s = word[37:32] ^ hamming_check({25'b0, word[31:0]}, 32, 38);
    if (^word) begin
      if (s > 6'd38) begin
        d.uncorrectable = 1'b1;
      end else begin
        d.corrected = 1'b1;
        if ((s & (s - 6'd1)) != 0) begin
          d.data = d.data ^ (32'h1 << data_index(s));
        end
      end
    end else if (s != 0) begin
      d.uncorrectable = 1'b1;
    end
    return d;
  endfunction

  // -------------------------------------------------------------------------
  // Bucket layout
  // -------------------------------------------------------------------------
  static function int entry_sram(int channel, bit [8:0] bucket, int entry);
    if (BUCKET_ENTRIES == 8) begin
      return 4 * channel + entry / 2;
    end
    return 4 * channel + 2 * bucket[0] + entry / 2;
  endfunction

  static function int entry_row(bit [8:0] bucket);
    if (BUCKET_ENTRIES == 8) begin
      return bucket[7:0];
    end
    return bucket[8:1];
  endfunction

  static function bit [63:0] read_entry(int bank, int channel, bit [8:0] bucket, int entry);
    bit [127:0] row;
    row = edge_image[bank][entry_sram(channel, bucket, entry)][entry_row(bucket)];
    return (entry % 2 == 0) ? row[63:0] : row[127:64];
  endfunction

  static function void write_entry(int bank, int channel, bit [8:0] bucket, int entry, bit [63:0] word);
    int sram;
    int row;
    sram = entry_sram(channel, bucket, entry);
    row  = entry_row(bucket);
    if (entry % 2 == 0) begin
      edge_image[bank][sram][row][63:0] = word;
    end else begin
      edge_image[bank][sram][row][127:64] = word;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Walk and result
  // -------------------------------------------------------------------------
  // With stop_at of 0 or more, the step at that depth misses as in a cleared row.
  static function walk_t walk_name(name_t name, bit [31:0] tag, int stop_at = -1);
    walk_t           w;
    labels_t         labels;
    place_t          p;
    edge_decoded_t   entry;
    edge_decoded_t   found;
    action_decoded_t act;
    bit [13:0]       node;
    bit [8:0]        bucket;
    bit              hit;
    bit              any_uncorrectable;
    bit              channel_corrected;
    bit              channel_uncorrectable;
    bit              step_corrected;
    bit              best_valid;
    bit              best_wildcard;
    bit [11:0]       best_rule;
    bit              error;
    bit [31:0]       action;

    w = '0;
    labels = split_labels(name);
    if (labels.name_error) begin
      w.result = {1'b1, 47'b0, tag};
      return w;
    end

    node          = '0;
    best_valid    = 1'b0;
    best_wildcard = 1'b0;
    best_rule     = '0;
    error         = 1'b0;
    found         = '0;
    for (int d = 0; d < int'(labels.count); d++) begin
      p = place_of(node, labels.hash[d], model_seed);
      w.steps++;
      w.bank_steps[p.bank]++;
      hit = 1'b0;
      any_uncorrectable = 1'b0;
      step_corrected = 1'b0;

      // both candidate buckets
      for (int c = 0; c < 2; c++) begin
        bucket = (c == 0) ? p.bucket0 : p.bucket1;
        channel_corrected     = 1'b0;
        channel_uncorrectable = 1'b0;
        for (int e = 0; e < BUCKET_ENTRIES; e++) begin
          entry = edge_decode(read_entry(p.bank, c, bucket, e));
          channel_corrected     |= entry.corrected;
          channel_uncorrectable |= entry.uncorrectable;
          if (!hit && !entry.uncorrectable && entry.data[0] && entry.data[28:1] == p.tag) begin
            hit   = 1'b1;
            found = entry;
          end
        end
        if (channel_corrected) begin
          step_corrected = 1'b1;
        end
        if (channel_uncorrectable) begin
          if (!any_uncorrectable) begin
            w.last_valid    = 1'b1;
            w.last_location = {p.bank, c[0], 8'(entry_row(bucket))};
          end
          any_uncorrectable = 1'b1;
        end
      end

      if (d == stop_at) begin
        hit               = 1'b0;
        any_uncorrectable = 1'b0;
      end

      // the counters count a step once, whichever channels saw the error
      if (step_corrected) begin
        w.corrected++;
      end
      if (any_uncorrectable) begin
        w.uncorrected++;
      end

      if (!hit) begin
        error = any_uncorrectable;
        break;
      end

      // rule on the edge
      if (found.data[55] && (found.data[56] || (d == int'(labels.count) - 1 && !labels.trunc))) begin
        best_valid    = 1'b1;
        best_rule     = found.data[54:43];
        best_wildcard = found.data[56];
      end
      node = found.data[42:29];
    end

    // action of the deepest rule
    action = '0;
    if (best_valid) begin
      if (!action_written[best_rule]) begin
        w.missing_action = 1'b1;
      end
      act = action_decode(action_image[best_rule]);
      if (act.corrected) begin
        w.corrected++;
      end
      if (act.uncorrectable) begin
        w.uncorrected++;
        error = 1'b1;
      end else begin
        action = act.data;
      end
    end
    w.result = {1'b0, error, best_wildcard, best_valid, best_valid ? best_rule : 12'd0, action, tag};
    return w;
  endfunction

  // -------------------------------------------------------------------------
  // Text
  // -------------------------------------------------------------------------
  static function name_t name_of(string text);
    name_t n;
    for (int i = 0; i < TEXT_BYTES; i++) begin
      n.text[i] = '0;
    end
    n.length = text.len();
    for (int i = 0; i < text.len() && i < TEXT_BYTES; i++) begin
      n.text[i] = text[i];
    end
    return n;
  endfunction

  static function string repeat_text(string piece, int count);
    string s;
    s = "";
    for (int i = 0; i < count; i++) begin
      s = {s, piece};
    end
    return s;
  endfunction

  // -------------------------------------------------------------------------
  // Known answers of the reference model
  // -------------------------------------------------------------------------
  static function void check_known_answers();
    int        file;
    int        lines;
    int        fields;
    int        entries;
    string     line;
    string     kind;
    string     text;
    bit [63:0] v [11];
    place_t    p;
    bit [35:0] key0;
    bit [35:0] key1;
    bit [33:0] h;

    file = $fopen("tests/cases/known_answers.txt", "r");
    if (file == 0) begin
      report_error("tests/cases/known_answers.txt cannot be read");
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (kind == "label") begin
        fields = $sscanf(line, "%s %s %h", kind, text, v[0]);
        if (fields != 3 || hash_of_label(text) != v[0][19:0]) begin
          report_error($sformatf("label hash of %s is %05h, known answer %05h", text, hash_of_label(text), v[0][19:0]));
        end
        lines++;
      end else if (kind == "step") begin
        fields = $sscanf(line, "%s %d %h %h %h %h %h %h %h %h %h %h", kind, entries,
                         v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9]);
        h = step_hash(v[0][13:0], v[1][19:0], v[2][15:0]);
        if (fields != 12 || h != v[3][33:0]) begin
          report_error($sformatf("step hash %09h, known answer %09h", h, v[3][33:0]));
        end
        if (entries == BUCKET_ENTRIES) begin
          p = place_of(v[0][13:0], v[1][19:0], v[2][15:0]);
          key0 = (BUCKET_ENTRIES == 8) ? {p.tag, p.bucket0[7:0]} : {p.tag[26:0], p.bucket0};
          key1 = (BUCKET_ENTRIES == 8) ? {p.tag, p.bucket1[7:0]} : {p.tag[26:0], p.bucket1};
          if (p.bank != v[4][1:0] || p.bucket0 != v[5][8:0] || p.bucket1 != v[6][8:0] ||
              p.tag != v[7][27:0] || key0 != v[8][35:0] || key1 != v[9][35:0]) begin
            report_error($sformatf("step placement differs from the known answer: %s", line));
          end
        end
        lines++;
      end else if (kind == "edge") begin
        fields = $sscanf(line, "%s %h %h", kind, v[0], v[1]);
        if (fields != 3 || edge_encode(v[0][56:0]) != v[1]) begin
          report_error($sformatf("edge code %016h, known answer %016h", edge_encode(v[0][56:0]), v[1]));
        end
        for (int b = 0; b < 64; b++) begin
          if (edge_decode(v[1] ^ (64'h1 << b)).data != v[0][56:0]) begin
            report_error($sformatf("edge bit %0d not corrected in %016h", b, v[1]));
          end
        end
        lines++;
      end else if (kind == "action") begin
        fields = $sscanf(line, "%s %h %h", kind, v[0], v[1]);
        if (fields != 3 || action_encode(v[0][31:0]) != v[1][38:0]) begin
          report_error($sformatf("action code %010h, known answer %010h", action_encode(v[0][31:0]), v[1][38:0]));
        end
        for (int b = 0; b < 39; b++) begin
          if (action_decode(v[1][38:0] ^ (39'h1 << b)).data != v[0][31:0]) begin
            report_error($sformatf("action bit %0d not corrected in %010h", b, v[1][38:0]));
          end
        end
        lines++;
      end
    end
    $fclose(file);
    if (lines < 20) begin
      report_error($sformatf("only %0d known answers read", lines));
    end
  endfunction

endclass
