// =============================================================================
// dnm_label_split.sv : byte classes, prefix sums and label compaction
// =============================================================================

module dnm_label_split
  import dnm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Beat at the name port, taken when beat_valid is set
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  beat_abort,
  input  logic                  beat_overflow,
  input  logic [3:0]            beat_bytes,
  input  logic [127:0]          beat_data,
  input  logic [31:0]           beat_tag,

  // Label ends of the beat, most recent first
  output logic                  split_valid,
  output logic                  split_first,
  output logic                  split_last,
  output logic                  split_abort,
  output logic                  split_overflow,
  output logic [31:0]           split_tag,
  output logic [4:0]            split_ends,
  output logic [7:0][19:0]      split_sum,
  output logic [8:0][3:0]       split_position,
  output logic [7:0]            split_closing,
  output logic                  split_head_end,
  output logic [19:0]           split_head_sum,
  output logic [4:0]            split_head_length,
  output logic [19:0]           split_tail_sum,
  output logic                  split_empty
);

  // ---------------------------------------------------------------------------
  // Port register: byte classes and case fold
  // ---------------------------------------------------------------------------
  logic [15:0]      is_dot;
  logic [15:0]      in_name;
  logic [15:0][7:0] folded;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      is_dot[j]  = beat_data[8*j +: 8] == 8'h2E;
      in_name[j] = !beat_last || 4'(j) <= beat_bytes;
      folded[j]  = fold_byte(beat_data[8*j +: 8]);
    end
  end

  logic             p_valid;
  logic             p_first;
  logic             p_last;
  logic             p_abort;
  logic             p_overflow;
  logic [31:0]      p_tag;
  logic [15:0][7:0] p_byte;
  logic [15:0]      p_in_name;
  logic [15:0]      p_final;
  logic [15:0]      p_is_dot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= beat_valid;
    end
  end

  // Only decodes stand in front of this register, because the port
  // inputs arrive late in the cycle
  always_ff @(posedge clk) begin
    p_first    <= beat_first;
    p_last     <= beat_last;
    p_abort    <= beat_abort;
    p_overflow <= beat_overflow;
    p_tag      <= beat_tag;
    p_byte     <= folded;
    p_in_name  <= in_name;
    p_is_dot   <= is_dot;
    for (int j = 0; j < 16; j++) begin
      p_final[j] <= beat_last && 4'(j) == beat_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: prefix XOR and end counts
  // ---------------------------------------------------------------------------
  logic [15:0]       label_byte;
  logic [15:0]       dot_byte;
  logic [15:0]       closing_byte;
  logic [15:0]       end_byte;
  logic [15:0][19:0] term;
  logic [15:0][19:0] prefix;
  logic [3:0][2:0]   group_count;
  logic [3:0][3:0]   group_after;
  logic [15:0][1:0]  local_after;
  logic [15:0]       end_before;
  logic [15:0]       first_end;
  logic              double_dot;

  // The last byte of a name ends its last label unless it is the trailing dot
  assign label_byte   = p_in_name & ~p_is_dot;
  assign dot_byte     = p_in_name & p_is_dot;
  assign closing_byte = p_final & ~p_is_dot;
  assign end_byte     = dot_byte | closing_byte;

  // Label bytes are expanded and rotated by their position in the beat
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      term[j] = label_byte[j] ? rotl20(expand_byte(p_byte[j]), byte_rotation(6'(j))) : 20'h0;
    end
  end

  // Prefix XOR over the beat, four levels
  always_comb begin
    prefix = term;
    for (int level = 0; level < 4; level++) begin
      for (int j = 0; j < 16; j++) begin
        if (j[level]) begin
          prefix[j] = prefix[j] ^ prefix[((j >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
  end

  // The rank of an end is the number of ends after it in the beat. It is
  // counted per group of four bytes and inside the end's own group here,
  // and the two parts are matched against each rank in the next stage.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_count[k] = 3'($countones(end_byte[4*k +: 4]));
    end
    for (int j = 0; j < 16; j++) begin
      local_after[j] = 2'($countones(end_byte[4*(j/4) +: 4] >> (j % 4 + 1)));
    end
  end

  assign group_after[3] = 4'd0;
  assign group_after[2] = 4'(group_count[3]);
  assign group_after[1] = 4'(group_count[3]) + 4'(group_count[2]);
  assign group_after[0] = 4'(group_count[3]) + 4'(group_count[2]) + 4'(group_count[1]);

  // First end in the beat closes the label carried in from earlier beats
  always_comb begin
    end_before = end_byte;
    for (int span = 1; span < 16; span = span * 2) begin
      end_before = end_before | (end_before << span);
    end
    first_end = end_byte & ~(end_before << 1);
  end

  assign double_dot = |(dot_byte[15:1] & dot_byte[14:0]);

  logic              r_valid;
  logic              r_first;
  logic              r_last;
  logic              r_abort;
  logic              r_overflow;
  logic [31:0]       r_tag;
  logic [15:0][19:0] r_prefix;
  logic [15:0]       r_end;
  logic [15:0]       r_closing;
  logic [3:0][3:0]   r_group_after;
  logic [15:0][1:0]  r_local_after;
  logic [15:0]       r_first_end;
  logic [2:0]        r_group_zero;
  logic              r_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_first        <= p_first;
    r_last         <= p_last;
    r_abort        <= p_abort;
    r_overflow     <= p_overflow;
    r_tag          <= p_tag;
    r_prefix       <= prefix;
    r_end          <= end_byte;
    r_closing      <= closing_byte;
    r_group_after  <= group_after;
    r_local_after  <= local_after;
    r_first_end    <= first_end;
    r_group_zero   <= group_count[0];
    r_empty        <= double_dot;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: compaction by rank, head and tail of the beat
  // ---------------------------------------------------------------------------
  logic [3:0][8:0]  group_is;
  logic [15:0][3:0] local_is;
  logic [8:0][15:0] select;
  logic [8:0][19:0] slot_prefix;
  logic [8:0][3:0]  slot_position;
  logic [8:0]       slot_closing;
  logic [7:0][19:0] slot_sum;
  logic             any_end;
  logic [19:0]      first_prefix;
  logic [3:0]       first_position;
  logic             first_closing;
  logic [19:0]      head_sum;
  logic [4:0]       head_length;
  logic [4:0]       end_count;

  assign end_count = 5'(r_group_after[0]) + 5'(r_group_zero);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 9; c++) begin
        group_is[k][c] = r_group_after[k] == 4'(c);
      end
    end
    for (int j = 0; j < 16; j++) begin
      for (int w = 0; w < 4; w++) begin
        local_is[j][w] = r_local_after[j] == 2'(w);
      end
    end
  end

  // An end of rank i has i ends after it, so it lies at or below 15 - i
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 16; j++) begin
        select[i][j] = 1'b0;
        if (j <= 15 - i) begin
          for (int w = 0; w < 4 && w <= i; w++) begin
            select[i][j] = select[i][j] || (local_is[j][w] && group_is[j/4][i-w]);
          end
          select[i][j] = select[i][j] && r_end[j];
        end
      end
    end
  end

  always_comb begin
    slot_prefix   = '0;
    slot_position = '0;
    slot_closing  = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (select[i][j]) begin
          slot_prefix[i]   = slot_prefix[i] | r_prefix[j];
          slot_position[i] = slot_position[i] | 4'(j);
          slot_closing[i]  = slot_closing[i] | r_closing[j];
        end
      end
    end
  end

  // A label's sum is the prefix at its end XOR the prefix at the end before
  // it. The earliest end has none, so its sum runs from byte 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_sum[i] = slot_prefix[i] ^ slot_prefix[i+1];
    end
  end

  always_comb begin
    first_prefix   = '0;
    first_position = '0;
    first_closing  = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (r_first_end[j]) begin
        first_prefix   = first_prefix | r_prefix[j];
        first_position = first_position | 4'(j);
        first_closing  = first_closing | r_closing[j];
      end
    end
  end

  assign any_end     = r_end != 16'h0;
  assign head_sum    = any_end ? first_prefix : r_prefix[15];
  assign head_length = any_end ? 5'(first_position) + 5'(first_closing) : 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_first       <= r_first;
    split_last        <= r_last;
    split_abort       <= r_abort;
    split_overflow    <= r_overflow;
    split_tag         <= r_tag;
    split_ends        <= end_count;
    split_sum         <= slot_sum;
    split_position    <= slot_position;
    split_closing     <= slot_closing[7:0];
    split_head_end    <= any_end;
    split_head_sum    <= head_sum;
    split_head_length <= head_length;
    split_tail_sum    <= r_prefix[15] ^ slot_prefix[0];
    split_empty       <= r_empty;
  end

endmodule
