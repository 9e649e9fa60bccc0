// =============================================================================
// dnm_bank_channel.sv : one lookup channel of the bank partition
// =============================================================================

module dnm_bank_channel
  import dnm_pkg::*;
#(
  parameter int BUCKET_ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  input  logic [1:0]            req_op,
  input  logic [KEY_BITS-1:0]   req_key,
  input  logic [ID_BITS-1:0]    req_id,

  input  logic [127:0]          staging,
  output logic [3:0]            ram_clock_enable,
  output logic [3:0]            ram_ce,
  output logic [3:0]            ram_we,
  output logic [7:0]            ram_addr,
  output logic [127:0]          ram_wdata,
  input  logic [3:0][127:0]     ram_rdata,

  output logic                  row_valid,
  output logic [127:0]          row_data,

  output logic                  rsp_valid,
  output logic [ID_BITS-1:0]    rsp_id,
  output logic                  rsp_hit,
  output logic [NODE_BITS-1:0]  rsp_child,
  output logic [RULE_BITS-1:0]  rsp_rule,
  output logic                  rsp_rule_valid,
  output logic                  rsp_wildcard,
  output logic [1:0]            rsp_err
);

  localparam int BUCKET_BITS = (BUCKET_ENTRIES == 8) ? 8 : 9;
  localparam int ROW_WORDS   = BUCKET_ENTRIES / 2;
  localparam int KEY_TAG     = KEY_BITS - BUCKET_BITS;

  if (BUCKET_ENTRIES != 8 && BUCKET_ENTRIES != 4) begin : g_bad_entries
    $error("BUCKET_ENTRIES must be 4 or 8");
  end

  // ---------------------------------------------------------------------------
  // Request decode and SRAM pins
  // ---------------------------------------------------------------------------
  // The SRAMs latch address, enable and write data at the request's own
  // edge, so these are driven straight from the ports with no register.
  logic request_lookup;

  assign request_lookup = (req_op == OP_LOOKUP);

  for (genvar i = 0; i < 4; i++) begin : g_ram_control
    logic lookup_enable;
    logic row_enable;

    if (BUCKET_ENTRIES == 8) begin : g_full
      assign lookup_enable = 1'b1;
    end else begin : g_pair
      assign lookup_enable = (req_key[0] == 1'(i / 2));
    end

    assign row_enable = (req_op == OP_ROW_CLEAR) || (req_key[9:8] == 2'(i));

    // The clock gate's enable leaves out the reset, whose path to the
    // enable pin is the partition's longest.
    assign ram_clock_enable[i] = req_valid && (request_lookup ? lookup_enable : row_enable);
    assign ram_ce[i]           = ram_clock_enable[i] && rst_n;
    assign ram_we[i]  = req_op[0];
  end

  if (BUCKET_ENTRIES == 8) begin : g_address_full
    assign ram_addr = req_key[7:0];
  end else begin : g_address_pair
    assign ram_addr = request_lookup ? req_key[8:1] : req_key[7:0];
  end

  // Row write (01) and row clear (11) are the only writes, so op[1] marks a clear
  assign ram_wdata = req_op[1] ? '0 : staging;

  // ---------------------------------------------------------------------------
  // Stage 1: request register beside the SRAM read
  // ---------------------------------------------------------------------------
  logic                s1_valid;
  logic [1:0]          s1_op;
  logic [KEY_TAG-1:0]  s1_tag;
  logic [ID_BITS-1:0]  s1_id;
  logic [1:0]          s1_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op   <= req_op;
    s1_tag  <= req_key[KEY_BITS-1:BUCKET_BITS];
    s1_id   <= req_id;
    s1_sram <= req_key[9:8];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: SRAM output register and syndromes
  // ---------------------------------------------------------------------------
  // The syndrome and parity trees sit in front of the output register, where
  // the SRAM read leaves time, so the correction stage keeps only the flips.
  logic                                 output_enable;
  logic                                 output_clk;
  logic [ROW_WORDS-1:0][127:0]          read_row;
  logic [BUCKET_ENTRIES-1:0][5:0]       syndrome;
  logic [BUCKET_ENTRIES-1:0]            parity;
  logic [ROW_WORDS-1:0][127:0]          output_q;
  logic [BUCKET_ENTRIES-1:0][5:0]       syndrome_q;
  logic [BUCKET_ENTRIES-1:0]            parity_q;
  logic                                 s2_valid;
  logic [1:0]                           s2_op;
  logic [KEY_TAG-1:0]                   s2_tag;
  logic [ID_BITS-1:0]                   s2_id;
  logic [1:0]                           s2_sram;

  assign output_enable = s1_valid && (s1_op == OP_LOOKUP || s1_op == OP_ROW_READ);

  dnm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  if (BUCKET_ENTRIES == 8) begin : g_read_full
    assign read_row = ram_rdata;
  end else begin : g_read_pair
    logic s1_upper_pair;

    // A lookup reads the pair that holds its bucket, a row read the pair of its SRAM
    always_ff @(posedge clk) begin
      s1_upper_pair <= request_lookup ? req_key[0] : req_key[9];
    end

    assign read_row = s1_upper_pair ? ram_rdata[3:2] : ram_rdata[1:0];
  end

  for (genvar e = 0; e < BUCKET_ENTRIES; e++) begin : g_syndrome
    logic [63:0] word;

    assign word        = read_row[e / 2][64 * (e % 2) +: 64];
    assign syndrome[e] = edge_check_bits(word[56:0]) ^ word[62:57];
    assign parity[e]   = ^word;
  end

  always_ff @(posedge output_clk) begin
    output_q   <= read_row;
    syndrome_q <= syndrome;
    parity_q   <= parity;
    s2_tag     <= s1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op   <= s1_op;
    s2_id   <= s1_id;
    s2_sram <= s1_sram;
  end

  // ---------------------------------------------------------------------------
  // Row read data toward the staging register
  // ---------------------------------------------------------------------------
  assign row_valid = s2_valid && (s2_op == OP_ROW_READ);

  if (BUCKET_ENTRIES == 8) begin : g_row_full
    assign row_data = output_q[s2_sram];
  end else begin : g_row_pair
    assign row_data = output_q[s2_sram[0]];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: SEC-DED correction register
  // ---------------------------------------------------------------------------
  // Odd parity is a single error, corrected where the syndrome names a data
  // bit. Even parity with a syndrome is a double error. The bit flip does not
  // wait for the parity, because an entry with a double error never hits and
  // its data is not used.
  logic                                           correct_enable;
  logic                                           correct_clk;
  logic [BUCKET_ENTRIES-1:0][EDGE_DATA_BITS-1:0]  corrected_data;
  logic [BUCKET_ENTRIES-1:0][EDGE_DATA_BITS-1:0]  entry_q;
  logic [BUCKET_ENTRIES-1:0]                      corrected_q;
  logic [BUCKET_ENTRIES-1:0]                      uncorrectable_q;
  logic                                           s3_valid;
  logic                                           s3_lookup;
  logic [KEY_TAG-1:0]                             s3_tag;
  logic [ID_BITS-1:0]                             s3_id;

  assign correct_enable = s2_valid && (s2_op == OP_LOOKUP);

  dnm_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (correct_enable),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  for (genvar e = 0; e < BUCKET_ENTRIES; e++) begin : g_correct
    for (genvar j = 0; j < EDGE_DATA_BITS; j++) begin : g_bit
      logic flip;

      assign flip                 = (syndrome_q[e] == data_position(j));
      assign corrected_data[e][j] = output_q[e / 2][64 * (e % 2) + j] ^ flip;
    end
  end

  always_ff @(posedge correct_clk) begin
    entry_q <= corrected_data;
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      corrected_q[e]     <= parity_q[e];
      uncorrectable_q[e] <= !parity_q[e] && (syndrome_q[e] != 6'd0);
    end
    s3_tag <= s2_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_lookup <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      s3_lookup <= correct_enable;
    end
  end

  always_ff @(posedge clk) begin
    s3_id <= s2_id;
  end

  // ---------------------------------------------------------------------------
  // Tag compare and hit select
  // ---------------------------------------------------------------------------
  // An uncorrectable entry never hits, whatever its tag reads as.
  logic [BUCKET_ENTRIES-1:0] entry_hit;
  logic [BUCKET_ENTRIES-1:0] first_hit;
  logic [EDGE_DATA_BITS-1:0] hit_entry;
  logic                      any_hit;

  always_comb begin
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      entry_hit[e] = s3_lookup
                  && entry_q[e][EDGE_VALID]
                  && !uncorrectable_q[e]
                  && (entry_q[e][EDGE_TAG_LSB +: TAG_BITS] == TAG_BITS'(s3_tag));
    end
  end

  // Lowest entry index wins
  always_comb begin
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      first_hit[e] = entry_hit[e];
      for (int lower = 0; lower < e; lower++) begin
        first_hit[e] = first_hit[e] && !entry_hit[lower];
      end
    end
  end

  always_comb begin
    hit_entry = '0;
    for (int e = 0; e < BUCKET_ENTRIES; e++) begin
      hit_entry = hit_entry | (entry_q[e] & {EDGE_DATA_BITS{first_hit[e]}});
    end
  end

  assign any_hit = |entry_hit;

  // ---------------------------------------------------------------------------
  // Stage 4: response register
  // ---------------------------------------------------------------------------
  // Every field is forced to zero without a valid response, so the port
  // carries no unknown value after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id         <= s3_valid ? s3_id : '0;
    rsp_hit        <= any_hit;
    rsp_child      <= hit_entry[EDGE_CHILD_LSB +: NODE_BITS];
    rsp_rule       <= hit_entry[EDGE_RULE_LSB +: RULE_BITS];
    rsp_rule_valid <= hit_entry[EDGE_RULE_OK];
    rsp_wildcard   <= hit_entry[EDGE_WILDCARD];
    rsp_err[0]     <= s3_lookup && (|corrected_q);
    rsp_err[1]     <= s3_lookup && (|uncorrectable_q);
  end

endmodule
