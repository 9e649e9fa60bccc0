// =============================================================================
// dnm_label_window.sv : last eight labels, count and name status
// =============================================================================

module dnm_label_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Beat with its label hashes, most recent first
  input  logic                  split_valid,
  input  logic                  split_first,
  input  logic                  split_last,
  input  logic                  split_abort,
  input  logic [31:0]           split_tag,
  input  logic [5:0]            split_slot,
  input  logic [4:0]            split_ends,
  input  logic [7:0][19:0]      hash_label,
  input  logic                  hash_error,

  // Finished name, at most one a cycle
  output logic                  done_valid,
  output logic [5:0]            done_slot,
  output logic [7:0][19:0]      done_label,
  output logic [31:0]           done_tag,
  output logic [3:0]            done_count,
  output logic                  done_trunc,
  output logic                  done_error
);

  logic [7:0][19:0] window_q;
  logic [3:0]       total_q;
  logic             error_q;
  logic [31:0]      tag_q;
  logic [5:0]       slot_q;
  logic             finish_q;

  // ---------------------------------------------------------------------------
  // Window update
  // ---------------------------------------------------------------------------
  logic [7:0][19:0] next_window;
  logic [3:0]       base_total;
  logic [5:0]       sum_total;

  // New labels enter at the top-level end, older ones move down by the count
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_window[i] = hash_label[i];
      for (int shift = 0; shift <= i; shift++) begin
        if (split_ends == 5'(shift)) begin
          next_window[i] = window_q[i - shift];
        end
      end
    end
  end

  // The total saturates at 9, which marks a truncated name
  assign base_total = split_first ? 4'd0 : total_q;
  assign sum_total  = 6'(base_total) + 6'(split_ends);

  always_ff @(posedge clk) begin
    if (split_valid) begin
      window_q <= next_window;
      total_q  <= sum_total > 6'd9 ? 4'd9 : sum_total[3:0];
      error_q  <= (!split_first && error_q) || hash_error;
    end
    if (split_valid && split_first) begin
      slot_q <= split_slot;
    end
  end

  // Flow tag, clocked only on a first beat
  logic tag_clk;

  dnm_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (split_valid && split_first),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (split_valid && split_first) begin
      tag_q <= split_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= split_valid && split_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Finished names
  // ---------------------------------------------------------------------------
  logic abort;

  // A name is reported from the registers in the cycle after its last beat.
  // An aborted name is reported in the cycle its successor's first beat
  // arrives, before the registers take the new name. The two never meet,
  // because a beat that ends a name leaves none open to abort.
  assign abort = split_valid && split_abort;

  assign done_valid = finish_q || abort;
  assign done_slot  = slot_q;
  assign done_label = window_q;
  assign done_tag   = tag_q;
  assign done_error = abort || error_q;
  assign done_count = done_error ? 4'd0 : (total_q > 4'd8 ? 4'd8 : total_q);
  assign done_trunc = !done_error && total_q > 4'd8;

endmodule
