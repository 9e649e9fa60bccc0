// =============================================================================
// dnm_label_window.sv : last eight labels, count and name status
// =============================================================================

module dnm_label_window (
  input  logic                  clk,

  // Finished label hashes, most recent first
  input  logic                  hash_valid,
  input  logic                  hash_first,
  input  logic                  hash_last,
  input  logic                  hash_abort,
  input  logic                  hash_error,
  input  logic [31:0]           hash_tag,
  input  logic [4:0]            hash_ends,
  input  logic [7:0][19:0]      hash_label,

  // Finished names, up to two a cycle (an aborted name, then a complete one)
  output logic                  done_valid,
  output logic                  done_second,
  output logic [7:0][19:0]      done_label,
  output logic [31:0]           done_tag,
  output logic [3:0]            done_count,
  output logic                  done_trunc,
  output logic                  done_error,
  output logic [31:0]           second_tag,
  output logic [3:0]            second_count,
  output logic                  second_trunc,
  output logic                  second_error
);

  logic [7:0][19:0] window_q;
  logic [3:0]       total_q;
  logic             error_q;
  logic [31:0]      tag_q;

  // ---------------------------------------------------------------------------
  // Window update
  // ---------------------------------------------------------------------------
  logic [7:0][19:0] next_window;
  logic [3:0]       base_total;
  logic [5:0]       sum_total;
  logic [3:0]       next_total;
  logic             next_error;
  logic [31:0]      next_tag;

  // New labels enter at the top-level end, older ones move down by the count
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_window[i] = hash_label[i];
      for (int shift = 0; shift <= i; shift++) begin
        if (hash_ends == 5'(shift)) begin
          next_window[i] = window_q[i - shift];
        end
      end
    end
  end

  // The total saturates at 9, which marks a truncated name
  assign base_total = hash_first ? 4'd0 : total_q;
  assign sum_total  = 6'(base_total) + 6'(hash_ends);
  assign next_total = sum_total > 6'd9 ? 4'd9 : sum_total[3:0];
  assign next_error = (!hash_first && error_q) || hash_error;
  assign next_tag   = hash_first ? hash_tag : tag_q;

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      window_q <= next_window;
      total_q  <= next_total;
      error_q  <= next_error;
      tag_q    <= next_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Finished names
  // ---------------------------------------------------------------------------
  logic       finish;
  logic       abort;
  logic [3:0] finish_count;
  logic       finish_trunc;

  assign finish = hash_valid && hash_last;
  assign abort  = hash_valid && hash_abort;

  // A name with an error reports no labels
  assign finish_count = next_error ? 4'd0 : (next_total > 4'd8 ? 4'd8 : next_total);
  assign finish_trunc = !next_error && next_total > 4'd8;

  // An aborted name goes first, with the tag of its own first beat
  assign done_valid   = finish || abort;
  assign done_second  = finish && abort;
  assign done_label   = next_window;
  assign done_tag     = abort ? tag_q : next_tag;
  assign done_count   = abort ? 4'd0 : finish_count;
  assign done_trunc   = abort ? 1'b0 : finish_trunc;
  assign done_error   = abort ? 1'b1 : next_error;
  assign second_tag   = next_tag;
  assign second_count = finish_count;
  assign second_trunc = finish_trunc;
  assign second_error = next_error;

endmodule
