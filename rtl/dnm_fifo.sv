// =============================================================================
// dnm_fifo.sv : small FIFO with the head in a register
// =============================================================================

module dnm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit CLOCK_GATE = 1'b0,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  head_valid,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] fill;

  assign head       = entry_q[0];
  assign head_valid = count_q != '0;
  assign count      = count_q;

  // Entries move toward the head on a pop, a push lands behind the last
  assign fill = pop ? count_q - 1'b1 : count_q;

  // Entry clock, gated to pushes and pops
  logic entry_clk;

  if (CLOCK_GATE) begin : g_entry_gate
    dnm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push || pop),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
  end else begin : g_entry_clock
    assign entry_clk = clk;
  end

  always_ff @(posedge entry_clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (push && fill == COUNT_BITS'(position)) begin
        entry_q[position] <= push_data;
      end else if (pop && position < DEPTH - 1) begin
        entry_q[position] <= entry_q[(position + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= fill + COUNT_BITS'(push);
    end
  end

endmodule
