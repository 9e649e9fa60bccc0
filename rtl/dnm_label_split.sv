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
  input  logic [5:0]            beat_slot,

  // Prefix at each label end of the beat, most recent first
  output logic                  split_valid,
  output logic                  split_first,
  output logic                  split_last,
  output logic                  split_abort,
  output logic                  split_overflow,
  output logic [31:0]           split_tag,
  output logic [5:0]            split_slot,
  output logic [4:0]            split_ends,
  output logic [8:0][19:0]      split_prefix,
  output logic [8:0][3:0]       split_position,
  output logic                  split_closing,
  output logic [19:0]           split_total,
  output logic                  split_empty
);

  // ---------------------------------------------------------------------------
  // Port register: byte classes and case fold
  // ---------------------------------------------------------------------------
  logic [15:0]      is_dot;
  logic [15:0]      in_name;
  logic [15:0]      final_byte;
  logic [15:0]      end_byte;
  logic [15:0][7:0] masked;

  // The last byte of a name ends its last label unless it is the trailing
  // dot. Dots are cleared so that they add nothing to a label's sum. Bytes
  // after the last one stay, because no label sum reaches past the final end.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      is_dot[j]     = beat_data[8*j +: 8] == 8'h2E;
      in_name[j]    = !beat_last || 4'(j) <= beat_bytes;
      final_byte[j] = beat_last && 4'(j) == beat_bytes;
      end_byte[j]   = is_dot[j] ? in_name[j] : final_byte[j];
      masked[j]     = is_dot[j] ? 8'h00 : fold_byte(beat_data[8*j +: 8]);
    end
  end

  logic             p_valid;
  logic             p_first;
  logic             p_last;
  logic             p_abort;
  logic             p_overflow;
  logic [31:0]      p_tag;
  logic [5:0]       p_slot;
  logic [15:0][7:0] p_byte;
  logic [15:0]      p_dot;
  logic [15:0]      p_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_first    <= beat_first;
    p_last     <= beat_last;
    p_abort    <= beat_abort;
    p_overflow <= beat_overflow;
    p_tag      <= beat_tag;
    p_slot     <= beat_slot;
    p_byte     <= masked;
    p_dot      <= is_dot;
    p_end      <= end_byte;
  end

  // ---------------------------------------------------------------------------
  // Prefix XOR of the expanded bytes
  // ---------------------------------------------------------------------------
  logic [15:0]       closing_byte;
  logic [15:0]       dot_end;
  logic              empty;
  logic [15:0][19:0] term;
  logic [15:0][19:0] prefix;

  // Two dots in a row leave an empty label
  assign closing_byte = p_end & ~p_dot;
  assign dot_end      = p_end & p_dot;
  assign empty        = |(dot_end[15:1] & dot_end[14:0]);

  // A cleared dot must expand to zero, so the constant 8'h3C is applied only
  // to other bytes. Each byte is rotated by its position in the beat.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [7:0] byte_value;
      byte_value = p_byte[j];
      term[j] = rotl20({byte_value[3:0], byte_value ^ (p_dot[j] ? 8'h00 : 8'h3C), byte_value},
                       byte_rotation(6'(j)));
    end
  end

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

  // ---------------------------------------------------------------------------
  // Rank of each end
  // ---------------------------------------------------------------------------
  logic [3:0][2:0]  group_count;
  logic [3:0][3:0]  group_after;
  logic [15:0][1:0] local_after;
  logic [3:0][8:0]  group_is;
  logic [15:0][3:0] local_is;
  logic [8:0][15:0] select;
  logic [4:0]       end_count;

  // The rank of an end is the number of ends after it in the beat, counted
  // per group of four bytes and inside the end's own group
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_count[k] = 3'($countones(p_end[4*k +: 4]));
    end
    for (int j = 0; j < 16; j++) begin
      local_after[j] = 2'($countones(p_end[4*(j/4) +: 4] >> (j % 4 + 1)));
    end
  end

  assign group_after[3] = 4'd0;
  assign group_after[2] = 4'(group_count[3]);
  assign group_after[1] = 4'(group_count[3]) + 4'(group_count[2]);
  assign group_after[0] = 4'(group_count[3]) + 4'(group_count[2]) + 4'(group_count[1]);
  assign end_count      = 5'(group_after[0]) + 5'(group_count[0]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 9; c++) begin
        group_is[k][c] = group_after[k] == 4'(c);
      end
    end
    for (int j = 0; j < 16; j++) begin
      for (int w = 0; w < 4; w++) begin
        local_is[j][w] = local_after[j] == 2'(w);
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
          select[i][j] = select[i][j] && p_end[j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction by rank
  // ---------------------------------------------------------------------------
  logic [8:0][19:0] slot_prefix;
  logic [8:0][3:0]  slot_position;

  always_comb begin
    slot_prefix   = '0;
    slot_position = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (select[i][j]) begin
          slot_prefix[i]   = slot_prefix[i] | prefix[j];
          slot_position[i] = slot_position[i] | 4'(j);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_first       <= p_first;
    split_last        <= p_last;
    split_abort       <= p_abort;
    split_overflow    <= p_overflow;
    split_tag         <= p_tag;
    split_slot        <= p_slot;
    split_ends        <= end_count;
    split_prefix      <= slot_prefix;
    split_position    <= slot_position;
    split_closing     <= |closing_byte;
    split_total       <= prefix[15];
    split_empty       <= empty;
  end

endmodule
