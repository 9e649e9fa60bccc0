// =============================================================================
// dnm_round_robin.sv : round-robin arbiter with one-hot grant
// =============================================================================

module dnm_round_robin #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic                  grant_valid
);

  logic [WIDTH-1:1]      above_q;
  logic [WIDTH-1:0]      upper_first;
  logic [WIDTH-1:0]      lower_first;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;
  logic                  upper_found;

  // Requesters above the last grant first, then from the bottom
  dnm_first_one #(.WIDTH(WIDTH)) u_upper (
    .request (request & {above_q, 1'b0}),
    .first   (upper_first),
    .index   (upper_index),
    .found   (upper_found)
  );

  dnm_first_one #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .first   (lower_first),
    .index   (lower_index),
    .found   (grant_valid)
  );

  assign grant       = upper_found ? upper_first : lower_first;
  assign grant_index = upper_found ? upper_index : lower_index;

  // Priority pointer, clocked on a reset or a taken grant
  logic pointer_clk;

  dnm_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (!rst_n || (advance && grant_valid)),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && grant_valid) begin
      for (int position = 1; position < WIDTH; position++) begin
        above_q[position] <= position > int'(grant_index);
      end
    end
  end

endmodule
