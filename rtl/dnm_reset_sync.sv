// =============================================================================
// dnm_reset_sync.sv : two-flop reset synchronizer with test bypass
// =============================================================================

module dnm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  // Assertion is synchronized as well as release, so the reset reaches the
  // domain's registers as an ordinary synchronous input with a full cycle.
  always_ff @(posedge clk) begin
    meta   <= rst_in_n;
    stable <= meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
