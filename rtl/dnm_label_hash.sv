// =============================================================================
// dnm_label_hash.sv : label hashes with labels carried across beats
// =============================================================================

module dnm_label_hash
  import dnm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Label ends of the beat
  input  logic                  split_valid,
  input  logic                  split_first,
  input  logic                  split_last,
  input  logic                  split_abort,
  input  logic                  split_overflow,
  input  logic [31:0]           split_tag,
  input  logic [4:0]            split_ends,
  input  logic [7:0][19:0]      split_sum,
  input  logic [8:0][3:0]       split_position,
  input  logic [7:0]            split_closing,
  input  logic                  split_head_end,
  input  logic [19:0]           split_head_sum,
  input  logic [4:0]            split_head_length,
  input  logic [19:0]           split_tail_sum,
  input  logic                  split_empty,

  // Finished label hashes, most recent first
  output logic                  hash_valid,
  output logic                  hash_first,
  output logic                  hash_last,
  output logic                  hash_abort,
  output logic                  hash_error,
  output logic [31:0]           hash_tag,
  output logic [4:0]            hash_ends,
  output logic [7:0][19:0]      hash_label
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
  logic [19:0] carry_rotation_q;
  logic [19:0] base_sum;
  logic [6:0]  base_length;
  logic [19:0] base_rotation;

  // The rotation is kept one-hot so that the head needs one AND-OR level
  assign base_sum      = split_first ? 20'h0 : carry_sum_q;
  assign base_length   = split_first ? 7'd0 : carry_length_q;
  assign base_rotation = split_first ? 20'h1 : carry_rotation_q;

  // ---------------------------------------------------------------------------
  // Head label: the carried part and the beat's first segment
  // ---------------------------------------------------------------------------
  logic [19:0] head_rotated;
  logic [19:0] head_sum;
  logic [6:0]  head_length;
  logic [19:0] head_label;
  logic        head_empty;
  logic        head_too_long;

  always_comb begin
    head_rotated = '0;
    for (int a = 0; a < 20; a++) begin
      if (base_rotation[a]) begin
        head_rotated = head_rotated | rotl20(split_head_sum, 5'(a));
      end
    end
  end

  assign head_sum      = base_sum ^ head_rotated;
  assign head_length   = base_length + 7'(split_head_length);
  assign head_label    = head_sum ^ length_term(head_length[5:0]);
  assign head_empty    = split_head_end && head_length == 7'd0;
  assign head_too_long = head_length > 7'd63;

  // ---------------------------------------------------------------------------
  // Labels that start inside the beat
  // ---------------------------------------------------------------------------
  logic [7:0][19:0] inner_label;
  logic [7:0][3:0]  inner_length;
  logic [7:0][19:0] slot_label;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      inner_length[i] = split_position[i] - split_position[i+1] - 4'd1 + 4'(split_closing[i]);
      inner_label[i]  = rotate_to_label(split_sum[i], split_position[i+1])
                      ^ length_term({2'b00, inner_length[i]});
    end
  end

  // The head takes the slot of the earliest end
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (split_head_end && split_ends == 5'(i + 1)) begin
        slot_label[i] = head_label;
      end else begin
        slot_label[i] = inner_label[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tail: the label left open at the end of the beat
  // ---------------------------------------------------------------------------
  logic [19:0] tail_sum;
  logic [3:0]  tail_length;
  logic [19:0] tail_rotation;

  assign tail_sum      = rotate_to_label(split_tail_sum, split_position[0]);
  assign tail_length   = 4'd15 - split_position[0];
  assign tail_rotation = 20'h1 << byte_rotation({2'b00, tail_length});

  // A beat without an end holds 16 label bytes, which adds 7 * 16 mod 20 = 12
  always_ff @(posedge clk) begin
    if (split_valid) begin
      if (split_head_end) begin
        carry_sum_q      <= tail_sum;
        carry_length_q   <= 7'(tail_length);
        carry_rotation_q <= tail_rotation;
      end else begin
        carry_sum_q      <= head_sum;
        carry_length_q   <= head_length;
        carry_rotation_q <= rotl20(base_rotation, 5'd12);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_first <= split_first;
    hash_last  <= split_last;
    hash_abort <= split_abort;
    hash_error <= split_overflow || split_empty || head_empty || head_too_long;
    hash_tag   <= split_tag;
    hash_ends  <= split_ends;
    hash_label <= slot_label;
  end

endmodule
