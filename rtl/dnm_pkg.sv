// =============================================================================
// dnm_pkg.sv : shared sizes, hashes and SEC-DED codes
// =============================================================================

package dnm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SLOTS          = 64;
  localparam int SLOT_BITS      = 6;
  localparam int DEPTH_BITS     = 3;
  localparam int MAX_LABELS     = 8;
  localparam int NODE_BITS      = 14;
  localparam int LABEL_BITS     = 20;
  localparam int RULE_BITS      = 12;
  localparam int TAG_BITS       = 28;
  localparam int KEY_BITS       = 36;
  localparam int ID_BITS        = 9;
  localparam int HASH_BITS      = 34;
  localparam int SEED_BITS      = 16;
  localparam int EDGE_DATA_BITS = 57;
  localparam int EDGE_BITS      = 64;
  localparam int ACTION_BITS    = 32;
  localparam int ACTION_WORD    = 39;
  localparam int FLOW_TAG_BITS  = 32;
  localparam int RESULT_BITS    = 80;

  // ---------------------------------------------------------------------------
  // Partition operations
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_LOOKUP    = 2'b00;
  localparam logic [1:0] OP_ROW_WRITE = 2'b01;
  localparam logic [1:0] OP_ROW_READ  = 2'b10;
  localparam logic [1:0] OP_ROW_CLEAR = 2'b11;

  // ---------------------------------------------------------------------------
  // Edge fields
  // ---------------------------------------------------------------------------
  localparam int EDGE_VALID     = 0;
  localparam int EDGE_TAG_LSB   = 1;
  localparam int EDGE_CHILD_LSB = 29;
  localparam int EDGE_RULE_LSB  = 43;
  localparam int EDGE_RULE_OK   = 55;
  localparam int EDGE_WILDCARD  = 56;

  // ---------------------------------------------------------------------------
  // Case fold and label hash
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] fold_byte(input logic [7:0] c);
    if (c >= 8'h41 && c <= 8'h5A) begin
      return c + 8'h20;
    end
    return c;
  endfunction

  function automatic logic [19:0] expand_byte(input logic [7:0] c);
    return {c[3:0], c ^ 8'h3C, c};
  endfunction

  function automatic logic [19:0] rotl20(input logic [19:0] x, input logic [4:0] r);
    logic [39:0] doubled;
    doubled = {x, x} << r;
    return doubled[39:20];
  endfunction

  // Rotation of the byte at position p of its label: (7 * p) mod 20
  function automatic logic [4:0] byte_rotation(input logic [5:0] position);
    logic [8:0] product;
    product = 9'(position) * 9'd7;
    return 5'(product % 9'd20);
  endfunction

  function automatic logic [19:0] length_term(input logic [5:0] length);
    return {length, 8'h00, length};
  endfunction

  // ---------------------------------------------------------------------------
  // Step hash: three Feistel rounds on 17-bit halves, a bijection for each seed
  // ---------------------------------------------------------------------------
  function automatic logic [16:0] rotl17(input logic [16:0] x, input int r);
    logic [33:0] doubled;
    doubled = {x, x} << r;
    return doubled[33:17];
  endfunction

  function automatic logic [16:0] feistel_round(input logic [16:0] v, input logic [16:0] key);
    return (rotl17(v, 1) & rotl17(v, 8)) ^ rotl17(v, 2) ^ key;
  endfunction

  function automatic logic [33:0] step_hash(input logic [13:0] parent,
                                            input logic [19:0] label,
                                            input logic [15:0] seed);
    logic [33:0] x;
    logic [16:0] left;
    logic [16:0] right;
    logic [16:0] next_right;
    logic [16:0] round_key [3];
    round_key[0] = {1'b0, seed} ^ 17'h0B5A3;
    round_key[1] = {1'b0, seed} ^ 17'h1C6E9;
    round_key[2] = {1'b0, seed} ^ 17'h0793D;
    x = {parent, label};
    left = x[33:17];
    right = x[16:0];
    for (int r = 0; r < 3; r++) begin
      next_right = left ^ feistel_round(right, round_key[r]);
      left = right;
      right = next_right;
    end
    return {left, right};
  endfunction

  // Second bucket offset: XOR of the tag's chunks of the bucket width
  function automatic logic [8:0] tag_fold(input logic [27:0] tag, input int bucket_bits);
    logic [8:0] folded;
    folded = '0;
    if (bucket_bits == 8) begin
      folded[7:0] = tag[7:0] ^ tag[15:8] ^ tag[23:16];
    end else begin
      folded = tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]};
    end
    return folded;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED: Hamming positions 1..N with check bits at powers of two, plus
  // an overall parity bit. Data bit j takes the j-th position that is not a
  // power of two, counting from 3.
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] data_position(input int j);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < j) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return 6'(position);
  endfunction

  function automatic logic [5:0] edge_check_bits(input logic [56:0] data);
    logic [5:0] check;
    logic [5:0] position;
    check = '0;
    for (int j = 0; j < 57; j++) begin
      position = data_position(j);
      for (int k = 0; k < 6; k++) begin
        if (position[k]) begin
          check[k] = check[k] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] edge_encode(input logic [56:0] data);
    logic [62:0] body;
    body = {edge_check_bits(data), data};
    return {^body, body};
  endfunction

  function automatic logic [5:0] action_check_bits(input logic [31:0] data);
    logic [5:0] check;
    logic [5:0] position;
    check = '0;
    for (int j = 0; j < 32; j++) begin
      position = data_position(j);
      for (int k = 0; k < 6; k++) begin
        if (position[k]) begin
          check[k] = check[k] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [38:0] action_encode(input logic [31:0] data);
    logic [37:0] body;
    body = {action_check_bits(data), data};
    return {^body, body};
  endfunction

  // Decode results: corrected data, a single error seen, a double error seen
  typedef struct packed {
    logic [56:0] data;
    logic        corrected;
    logic        uncorrectable;
  } edge_decode_t;

  typedef struct packed {
    logic [31:0] data;
    logic        corrected;
    logic        uncorrectable;
  } action_decode_t;

  function automatic edge_decode_t edge_decode(input logic [63:0] word);
    edge_decode_t result;
    logic [5:0] syndrome;
    logic parity;
    syndrome = edge_check_bits(word[56:0]) ^ word[62:57];
    parity = ^word;
    result.data = word[56:0];
    for (int j = 0; j < 57; j++) begin
      if (parity && syndrome == data_position(j)) begin
        result.data[j] = ~word[j];
      end
    end
    result.corrected = parity;
    result.uncorrectable = !parity && (syndrome != 6'd0);
    return result;
  endfunction

  // A syndrome above 38 with odd parity points at no bit: a multiple error
  function automatic action_decode_t action_decode(input logic [38:0] word);
    action_decode_t result;
    logic [5:0] syndrome;
    logic parity;
    syndrome = action_check_bits(word[31:0]) ^ word[37:32];
    parity = ^word;
    result.data = word[31:0];
    for (int j = 0; j < 32; j++) begin
      if (parity && syndrome == data_position(j)) begin
        result.data[j] = ~word[j];
      end
    end
    result.corrected = parity && (syndrome <= 6'd38);
    result.uncorrectable = (!parity && (syndrome != 6'd0)) || (parity && (syndrome > 6'd38));
    return result;
  endfunction

endpackage
