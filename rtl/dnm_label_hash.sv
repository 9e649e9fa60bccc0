// =============================================================================
// dnm_label_hash.sv : label hashes with labels carried across beats
// =============================================================================

module dnm_label_hash
  import dnm_pkg::*;
(
  input  logic                  clk,

  // Prefix at each label end of the beat, most recent first
  input  logic                  split_valid,
  input  logic                  split_first,
  input  logic                  split_overflow,
  input  logic [4:0]            split_ends,
  input  logic [8:0][19:0]      split_prefix,
  input  logic [8:0][3:0]       split_position,
  input  logic                  split_closing,
  input  logic [19:0]           split_total,
  input  logic                  split_empty,

  // Label hashes of the beat, most recent first
  output logic [7:0][19:0]      hash_label,
  output logic                  hash_error
);

  // Rotate right by 7 * (position + 1), the rotation of a label that starts
  // after a dot at this position. Right by 7 is left by 13 on 20 bits.
  function automatic logic [19:0] rotate_to_label(input logic [19:0] value,
                                                  input logic [3:0]  position);
    logic [19:0] rotated;
    rotated = rotl20(value, 5'd13);
    for (int b = 0; b < 4; b++) begin
      if (position[b]) begin
        rotated = rotl20(rotated, 5'((13 << b) % 20));
      end
    end
    return rotated;
  endfunction

  // ---------------------------------------------------------------------------
  // Carried label
  // ---------------------------------------------------------------------------
  logic [19:0] carry_sum_q;
  logic [6:0]  carry_length_q;
  logic [4:0]  carry_rotation_q;
  logic [19:0] base_sum;
  logic [6:0]  base_length;
  logic [4:0]  base_rotation;
  logic [5:0]  next_rotation;

  assign base_sum      = split_first ? 20'h0 : carry_sum_q;
  assign base_length   = split_first ? 7'd0 : carry_length_q;
  assign base_rotation = split_first ? 5'd0 : carry_rotation_q;

  // A beat without an end holds 16 label bytes, which adds 7 * 16 mod 20 = 12
  assign next_rotation = 6'(base_rotation) + 6'd12;

  // ---------------------------------------------------------------------------
  // Head label: the carried part and the beat's first segment
  // ---------------------------------------------------------------------------
  logic        head_end;
  logic [19:0] head_segment;
  logic [3:0]  head_position;
  logic [4:0]  head_bytes;
  logic [19:0] head_rotated;
  logic [19:0] head_sum;
  logic [6:0]  head_length;
  logic [19:0] head_label;
  logic        head_empty;
  logic        head_too_long;

  // The earliest end has rank ends - 1 and no end before it, so its prefix
  // is the head's sum. Only the latest end can be the closing byte.
  always_comb begin
    head_segment  = split_total;
    head_position = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (split_ends == 5'(i + 1)) begin
        head_segment  = split_prefix[i];
        head_position = split_position[i];
      end
    end
  end

  assign head_end   = split_ends != 5'd0;
  assign head_bytes = !head_end ? 5'd16
                    : 5'(head_position) + 5'(split_closing && split_ends == 5'd1);

  always_comb begin
    head_rotated = head_segment;
    for (int b = 0; b < 5; b++) begin
      if (base_rotation[b]) begin
        head_rotated = rotl20(head_rotated, 5'(1 << b));
      end
    end
  end

  assign head_sum      = base_sum ^ head_rotated;
  assign head_length   = base_length + 7'(head_bytes);
  assign head_label    = head_sum ^ length_term(head_length[5:0]);
  assign head_empty    = head_end && head_length == 7'd0;
  assign head_too_long = head_length > 7'd63;

  // ---------------------------------------------------------------------------
  // Labels that start inside the beat
  // ---------------------------------------------------------------------------
  logic [7:0][19:0] inner_label;
  logic [7:0][3:0]  inner_length;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      inner_length[i] = split_position[i] - split_position[i+1] - 4'd1
                      + 4'(i == 0 && split_closing);
      inner_label[i]  = rotate_to_label(split_prefix[i] ^ split_prefix[i+1], split_position[i+1])
                      ^ length_term({2'b00, inner_length[i]});
    end
  end

  // The head takes the slot of the earliest end
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (split_ends == 5'(i + 1)) begin
        hash_label[i] = head_label;
      end else begin
        hash_label[i] = inner_label[i];
      end
    end
  end

  assign hash_error = split_overflow || split_empty || head_empty || head_too_long;

  // ---------------------------------------------------------------------------
  // Tail: the label left open at the end of the beat
  // ---------------------------------------------------------------------------
  logic [19:0] tail_sum;
  logic [3:0]  tail_length;
  logic [4:0]  tail_rotation;

  assign tail_sum      = rotate_to_label(split_total ^ split_prefix[0], split_position[0]);
  assign tail_length   = 4'd15 - split_position[0];
  assign tail_rotation = byte_rotation({2'b00, tail_length});

  always_ff @(posedge clk) begin
    if (split_valid) begin
      if (head_end) begin
        carry_sum_q      <= tail_sum;
        carry_length_q   <= 7'(tail_length);
        carry_rotation_q <= tail_rotation;
      end else begin
        carry_sum_q      <= head_sum;
        carry_length_q   <= head_length;
        carry_rotation_q <= next_rotation >= 6'd20 ? 5'(next_rotation - 6'd20) : 5'(next_rotation);
      end
    end
  end

endmodule
