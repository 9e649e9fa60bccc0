// ===========================================================================
// dnm_tb_table.svh
// Trie builder, bucket placement and table register commands
// ===========================================================================

// ---------------------------------------------------------------------------
// Register map
// ---------------------------------------------------------------------------
localparam bit [15:0] ADDR_ID              = 16'h000;
localparam bit [15:0] ADDR_PLL_CTRL        = 16'h004;
localparam bit [15:0] ADDR_PLL_STATUS      = 16'h008;
localparam bit [15:0] ADDR_HASH_SEED       = 16'h100;
localparam bit [15:0] ADDR_STATUS          = 16'h104;
localparam bit [15:0] ADDR_CLEAR           = 16'h108;
localparam bit [15:0] ADDR_EDGE0_LO        = 16'h110;
localparam bit [15:0] ADDR_EDGE0_HI        = 16'h114;
localparam bit [15:0] ADDR_EDGE1_LO        = 16'h118;
localparam bit [15:0] ADDR_EDGE1_HI        = 16'h11C;
localparam bit [15:0] ADDR_ROW_CMD         = 16'h120;
localparam bit [15:0] ADDR_ROW_DATA0       = 16'h130;
localparam bit [15:0] ADDR_ACTION_DATA     = 16'h140;
localparam bit [15:0] ADDR_ACTION_CODE     = 16'h144;
localparam bit [15:0] ADDR_ACTION_CMD      = 16'h148;
localparam bit [15:0] ADDR_FENCE           = 16'h150;
localparam bit [15:0] ADDR_NAMES_IN        = 16'h160;
localparam bit [15:0] ADDR_RESULTS_OUT     = 16'h164;
localparam bit [15:0] ADDR_ECC_CORRECTED   = 16'h168;
localparam bit [15:0] ADDR_ECC_UNCORRECTED = 16'h16C;
localparam bit [15:0] ADDR_ECC_LAST        = 16'h170;

localparam bit [23:0] ID_DEVICE   = 24'h444E4D;
localparam bit [7:0]  ID_REVISION = 8'h04;
localparam bit [31:0] ID_VALUE    = {ID_DEVICE, ID_REVISION};

// ---------------------------------------------------------------------------
// Register commands
// ---------------------------------------------------------------------------
typedef enum int {
  EXPECT_OK,           // acknowledged without reg_err
  EXPECT_VALUE,        // no reg_err, read data matches under the mask
  EXPECT_ERROR,        // reg_err
  EXPECT_VALUE_OR_ERROR,
  RETRY_UNTIL_OK       // repeated while it ends with reg_err
} expect_t;

typedef struct {
  bit        write;
  bit [15:0] address;
  bit [31:0] data;
  expect_t   expect_kind;
  bit [31:0] expected;
  bit [31:0] mask;
  int        tries;
  string     what;
} reg_command_t;

// ---------------------------------------------------------------------------
// Trie placement
// ---------------------------------------------------------------------------
typedef struct packed {
  bit [1:0]  bank;
  bit        channel;
  bit [8:0]  bucket;
  bit [3:0]  entry;
  bit [13:0] child;
} edge_place_t;

typedef string text_list_t [$];

class trie_builder extends ref_model;

  // -------------------------------------------------------------------------
  // Builder state
  // -------------------------------------------------------------------------
  static edge_place_t edge_map [bit [33:0]];
  static bit [3:0]    bucket_fill [4][2][512];
  static bit          row_dirty [4][8][256];
  static bit [12:0]   dirty_rows [$];
  static int          next_node        = 1;
  static bit [11:0]   pending_actions [$];
  static bit [31:0]   staging_value [4] = '{0, 0, 0, 0};
  static bit          staging_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  static int          channel_edges [2] = '{0, 0};
  static int          rows_written     = 0;
  static int          register_writes  = 0;

  static function bit [33:0] edge_key(bit [13:0] parent, bit [19:0] label_hash);
    return {parent, label_hash};
  endfunction

  // The table image follows an empty table, as after power-on or CLEAR.
  static function void forget_table();
    clear_edge_image();
    edge_map.delete();
    dirty_rows.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int bucket = 0; bucket < 512; bucket++) begin
          bucket_fill[bank][channel][bucket] = '0;
        end
      end
      for (int sram = 0; sram < 8; sram++) begin
        for (int row = 0; row < 256; row++) begin
          row_dirty[bank][sram][row] = 1'b0;
        end
      end
    end
    next_node     = 1;
    channel_edges = '{0, 0};
  endfunction

  static function void mark_dirty(int bank, int sram, int row);
    if (!row_dirty[bank][sram][row]) begin
      row_dirty[bank][sram][row] = 1'b1;
      dirty_rows.push_back({2'(bank), 3'(sram), 8'(row)});
    end
  endfunction

  static function void mark_entry_dirty(int bank, int channel, bit [8:0] bucket, int entry);
    mark_dirty(bank, entry_sram(channel, bucket, entry), entry_row(bucket));
  endfunction

  static function bit [31:0] action_value(int rule);
    bit [11:0] r;
    r = rule[11:0];
    return {4'hA, r, ~r[3:0], r} ^ 32'h0F3C_5A69;
  endfunction

  // -------------------------------------------------------------------------
  // Text
  // -------------------------------------------------------------------------
  static function text_list_t split_text(string text);
    text_list_t parts;
    string      label;
    label = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == 8'h2E) begin
        parts.push_back(label);
        label = "";
      end else begin
        label = {label, text.substr(i, i)};
      end
    end
    parts.push_back(label);
    return parts;
  endfunction

  static function string join_labels(text_list_t labels);
    string text;
    text = labels[0];
    for (int i = 1; i < labels.size(); i++) begin
      text = {text, ".", labels[i]};
    end
    return text;
  endfunction

  static function string random_label(int length);
    string label;
    int    c;
    label = "";
    for (int i = 0; i < length; i++) begin
      c = pick(36);
      label = {label, $sformatf("%c", (c < 26) ? 8'h61 + 8'(c) : 8'h30 + 8'(c - 26))};
    end
    return label;
  endfunction

  // a path of random labels, deepest first
  static function string random_path(int depth, int shortest, int longest);
    text_list_t labels;
    for (int d = 0; d < depth; d++) begin
      labels.push_back(random_label(shortest + pick(longest - shortest + 1)));
    end
    return join_labels(labels);
  endfunction

  // the first labels of a chain kept top-level domain first
  static function string chain_text(string chain [8], int length);
    text_list_t labels;
    for (int d = length - 1; d >= 0; d--) begin
      labels.push_back(chain[d]);
    end
    return join_labels(labels);
  endfunction

  // -------------------------------------------------------------------------
  // Edges and rules
  // -------------------------------------------------------------------------
  // Places a new edge in the less full of its two buckets, channel 0 on a tie.
  // With fill_first the channel 0 bucket is filled before channel 1 is used,
  // which software may also do, to build a full bucket. Software may also
  // place an edge in the channel of its choice.
  static function bit [13:0] add_edge(bit [13:0] parent, bit [19:0] label_hash, int child = -1,
                                      bit fill_first = 1'b0, int only_channel = -1);
    place_t      p;
    edge_place_t where;
    bit [33:0]   key;
    int          fill0;
    int          fill1;
    int          channel;
    int          entry;
    bit [8:0]    bucket;
    bit [13:0]   node;

    key = edge_key(parent, label_hash);
    if (edge_map.exists(key)) begin
      return edge_map[key].child;
    end
    p = place_of(parent, label_hash, model_seed);
    fill0 = bucket_fill[p.bank][0][p.bucket0];
    fill1 = bucket_fill[p.bank][1][p.bucket1];
    if (fill0 >= BUCKET_ENTRIES && fill1 >= BUCKET_ENTRIES) begin
      fail_now($sformatf("testbench table full: bank %0d buckets %0d and %0d", p.bank, p.bucket0, p.bucket1));
    end
    if (only_channel >= 0) begin
      channel = only_channel;
      if ((channel == 0) ? fill0 >= BUCKET_ENTRIES : fill1 >= BUCKET_ENTRIES) begin
        fail_now($sformatf("testbench table full: bank %0d channel %0d", p.bank, channel));
      end
    end else if (fill_first) begin
      channel = (fill0 < BUCKET_ENTRIES) ? 0 : 1;
    end else begin
      channel = (fill1 < fill0) ? 1 : 0;
    end
    bucket  = (channel == 0) ? p.bucket0 : p.bucket1;
    entry   = 0;
    while (edge_decode(read_entry(p.bank, channel, bucket, entry)).data[0]) begin
      entry++;
    end
    node = (child >= 0) ? 14'(child) : 14'(next_node);
    if (child < 0) begin
      next_node++;
    end
    write_entry(p.bank, channel, bucket, entry, edge_encode({1'b0, 1'b0, 12'b0, node, p.tag, 1'b1}));
    mark_entry_dirty(p.bank, channel, bucket, entry);
    bucket_fill[p.bank][channel][bucket]++;
    channel_edges[channel]++;
    where.bank    = p.bank;
    where.channel = channel[0];
    where.bucket  = bucket;
    where.entry   = 4'(entry);
    where.child   = node;
    edge_map[key] = where;
    return node;
  endfunction

  static function bit [56:0] edge_data(bit [27:0] tag, bit [13:0] child, bit [11:0] rule, bit is_wildcard);
    return {is_wildcard, 1'b1, rule, child, tag, 1'b1};
  endfunction

  static function void set_edge_rule(bit [33:0] key, int rule, bit is_wildcard);
    edge_place_t where;
    bit [56:0]   data;
    where = edge_map[key];
    data = read_entry(where.bank, where.channel, where.bucket, where.entry);
    data[54:43] = rule[11:0];
    data[55]    = 1'b1;
    data[56]    = is_wildcard;
    write_entry(where.bank, where.channel, where.bucket, where.entry, edge_encode(data));
    mark_entry_dirty(where.bank, where.channel, where.bucket, where.entry);
  endfunction

  static function void remove_edge(bit [33:0] key);
    edge_place_t where;
    where = edge_map[key];
    write_entry(where.bank, where.channel, where.bucket, where.entry, 64'h0);
    mark_entry_dirty(where.bank, where.channel, where.bucket, where.entry);
    bucket_fill[where.bank][where.channel][where.bucket]--;
    channel_edges[where.channel]--;
    edge_map.delete(key);
  endfunction

  // A row clear drops every edge held in the bucket.
  static function void forget_bucket(int bank, int channel, bit [8:0] bucket);
    bit [33:0] keys [$];
    foreach (edge_map[key]) begin
      if (edge_map[key].bank == 2'(bank) && edge_map[key].channel == channel[0] && edge_map[key].bucket == bucket) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      edge_map.delete(keys[i]);
    end
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      write_entry(bank, channel, bucket, e, 64'h0);
    end
    bucket_fill[bank][channel][bucket] = '0;
  endfunction

  static function void need_action(int rule);
    if (!action_written[rule]) begin
      foreach (pending_actions[i]) begin
        if (pending_actions[i] == 12'(rule)) begin
          return;
        end
      end
      pending_actions.push_back(12'(rule));
    end
  endfunction

  // Adds the path of a rule written as text (leftmost label deepest) and
  // returns the key of its last edge.
  static function bit [33:0] add_rule(string text, int rule, bit is_wildcard, bit fill_first = 1'b0);
    text_list_t labels;
    bit [13:0]  node;
    bit [13:0]  child;
    bit [19:0]  label_hash;
    labels = split_text(text);
    node = '0;
    for (int d = labels.size() - 1; d >= 0; d--) begin
      label_hash = hash_of_label(labels[d]);
      child = add_edge(node, label_hash, -1, fill_first);
      if (d == 0) begin
        set_edge_rule(edge_key(node, label_hash), rule, is_wildcard);
        need_action(rule);
        return edge_key(node, label_hash);
      end
      node = child;
    end
    return '0;
  endfunction

  // key of the edge that ends the path of a text
  static function bit [33:0] path_key(string text);
    text_list_t labels;
    bit [13:0]  node;
    bit [33:0]  key;
    labels = split_text(text);
    node = '0;
    key  = '0;
    for (int d = labels.size() - 1; d >= 0; d--) begin
      key = edge_key(node, hash_of_label(labels[d]));
      if (!edge_map.exists(key)) begin
        fail_now($sformatf("testbench error: no edge for %s", text));
      end
      node = edge_map[key].child;
    end
    return key;
  endfunction

  // -------------------------------------------------------------------------
  // Register command queue
  // -------------------------------------------------------------------------
  // The register port process takes these in order and leaves the read data
  // of the last one in reg_data.
  static reg_command_t reg_commands [$];
  static int           reg_issued = 0;
  static bit [31:0]    reg_data   = '0;

  static function void reg_push(bit write, bit [15:0] address, bit [31:0] data,
                                expect_t expect_kind = EXPECT_OK,
                                bit [31:0] expected = '0, bit [31:0] mask = 32'hFFFF_FFFF,
                                string what = "", int tries = 1);
    reg_command_t command;
    command.write       = write;
    command.address     = address;
    command.data        = data;
    command.expect_kind = expect_kind;
    command.expected    = expected;
    command.mask        = mask;
    command.tries       = tries;
    command.what        = what;
    reg_commands.push_back(command);
    reg_issued++;
  endfunction

  // Checks one finished access against its command.
  static function void reg_finish(reg_command_t command, bit [31:0] data, bit error, bit aborted);
    string name;
    reg_data = data;
    name = (command.what != "") ? command.what : $sformatf("register 0x%03h", command.address);
    if (aborted) begin
      report_error($sformatf("register access at 0x%03h abandoned by a register reset", command.address));
      return;
    end
    case (command.expect_kind)
      EXPECT_OK, RETRY_UNTIL_OK: begin
        if (error && command.write) begin
          report_error($sformatf("write of 0x%08h to 0x%03h ended with reg_err", command.data, command.address));
        end else if (error) begin
          report_error($sformatf("read of 0x%03h ended with reg_err", command.address));
        end
      end
      EXPECT_VALUE: begin
        if (error) begin
          report_error($sformatf("read of 0x%03h ended with reg_err", command.address));
        end else if ((data & command.mask) != (command.expected & command.mask)) begin
          report_error($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                                 name, data, command.expected, command.mask));
        end
      end
      EXPECT_ERROR: begin
        if (!error) begin
          report_error($sformatf("%s of 0x%03h was acknowledged without reg_err",
                                 command.write ? "write" : "read", command.address));
        end
      end
      EXPECT_VALUE_OR_ERROR: begin
        if (!error && (data & command.mask) != (command.expected & command.mask)) begin
          report_error($sformatf("%s reads 0x%08h without reg_err, expected 0x%08h",
                                 name, data, command.expected));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Table commands
  // -------------------------------------------------------------------------
  static function bit [31:0] row_command(int op, bit raw, int bank, int sram, int row);
    return {16'b0, raw, 2'(op), 2'(bank), 1'(sram / 4), 2'(sram % 4), 8'(row)};
  endfunction

  static function void write_staging(int index, bit [31:0] value);
    if (!staging_known[index] || staging_value[index] != value) begin
      reg_push(1'b1, ADDR_EDGE0_LO + 16'(4 * index), value);
      staging_value[index] = value;
      staging_known[index] = 1'b1;
      register_writes++;
    end
  endfunction

  // A row whose words are not both clean codewords is written raw.
  static function void write_row(int bank, int sram, int row);
    bit [127:0] image;
    bit [63:0]  word0;
    bit [63:0]  word1;
    bit         raw;
    image = edge_image[bank][sram][row];
    word0 = image[63:0];
    word1 = image[127:64];
    raw   = (word0 != edge_encode(word0[56:0])) || (word1 != edge_encode(word1[56:0]));
    if (raw) begin
      write_staging(0, word0[31:0]);
      write_staging(1, word0[63:32]);
      write_staging(2, word1[31:0]);
      write_staging(3, word1[63:32]);
    end else begin
      write_staging(0, word0[31:0]);
      write_staging(1, {7'b0, word0[56:32]});
      write_staging(2, word1[31:0]);
      write_staging(3, {7'b0, word1[56:32]});
    end
    reg_push(1'b1, ADDR_ROW_CMD, row_command(1, raw, bank, sram, row));
    register_writes++;
    row_dirty[bank][sram][row] = 1'b0;
    rows_written++;
  endfunction

  static function void write_action(int rule, bit [31:0] value);
    reg_push(1'b1, ADDR_ACTION_DATA, value);
    reg_push(1'b1, ADDR_ACTION_CMD, {20'b0, 12'(rule)});
    register_writes += 2;
    action_image[rule]   = action_encode(value);
    action_written[rule] = 1'b1;
  endfunction

  static function void write_action_raw(int rule, bit [38:0] word);
    reg_push(1'b1, ADDR_ACTION_DATA, word[31:0]);
    reg_push(1'b1, ADDR_ACTION_CODE, {25'b0, word[38:32]});
    reg_push(1'b1, ADDR_ACTION_CMD, {18'b0, 1'b1, 1'b0, 12'(rule)});
    action_image[rule]   = word;
    action_written[rule] = 1'b1;
  endfunction

  static function void flush_table();
    bit [12:0] id;
    while (dirty_rows.size() > 0) begin
      id = dirty_rows.pop_front();
      if (row_dirty[id[12:11]][id[10:8]][id[7:0]]) begin
        write_row(id[12:11], id[10:8], id[7:0]);
      end
    end
    while (pending_actions.size() > 0) begin
      id = {1'b0, pending_actions.pop_front()};
      write_action(id, action_value(id));
    end
  endfunction

  // Reads a row back and compares it, word by word, with the image.
  static function void check_row(int bank, int sram, int row);
    bit [127:0] image;
    image = edge_image[bank][sram][row];
    reg_push(1'b1, ADDR_ROW_CMD, row_command(2, 1'b0, bank, sram, row));
    for (int k = 0; k < 4; k++) begin
      reg_push(1'b0, ADDR_ROW_DATA0 + 16'(4 * k), '0, EXPECT_VALUE, image[32 * k +: 32], 32'hFFFF_FFFF,
               $sformatf("row read bank %0d SRAM %0d row %0d word %0d", bank, sram, row, k));
    end
  endfunction

  static function void check_action(int rule);
    reg_push(1'b1, ADDR_ACTION_CMD, {19'b0, 1'b1, 12'(rule)});
    reg_push(1'b0, ADDR_ACTION_DATA, '0, EXPECT_VALUE, action_image[rule][31:0], 32'hFFFF_FFFF,
             $sformatf("action %0d data", rule));
    reg_push(1'b0, ADDR_ACTION_CODE, '0, EXPECT_VALUE, {25'b0, action_image[rule][38:32]}, 32'h7F,
             $sformatf("action %0d code", rule));
  endfunction

  static function void set_seed(bit [15:0] seed);
    reg_push(1'b1, ADDR_HASH_SEED, {16'b0, seed});
    model_seed = seed;
  endfunction

endclass
