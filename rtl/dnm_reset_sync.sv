// =============================================================================
// dnm_reset_sync.sv : two-flop reset synchronizer with test bypass
// =============================================================================

module dnm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic power_on_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  // A reset of one domain alone is synchronized on assertion as well as on
  // release, so it reaches the port gates with a full cycle. Only a power-on
  // reset (both reset pins low) clears the flops at once, because the core
  // clock is stopped then and the flops would otherwise start unknown.
  always_ff @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= rst_in_n;
      stable <= meta;
    end
  end

  // The test bypass is a kept gate of its own. Synthesis otherwise merges
  // it into the output choice with a redundant term in which the raw reset
  // stays a live input under test_mode = 0, and timing then traces the raw
  // reset through to every register of the domain.
  (* dont_touch = "true" *) logic bypass_n;

  assign bypass_n  = test_mode & rst_in_n;
  assign rst_out_n = bypass_n | (~test_mode & stable);

endmodule
