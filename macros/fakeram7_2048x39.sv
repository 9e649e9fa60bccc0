// =============================================================================
// fakeram7_2048x39.sv : single-port 2048x39 SRAM model
// =============================================================================

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // Random start, as the silicon has
  initial begin
    for (int row = 0; row < 2048; row++) begin
      mem[row] = 39'({$urandom, $urandom});
    end
    rd_out = 39'({$urandom, $urandom});
  end

  // Write overwrites, read data holds between reads
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
