// =============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM
// =============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Random start contents, because an unwritten row must never read as a
  // clean all-zero codeword in simulation
  initial begin
    for (int row = 0; row < 256; row++) begin
      memory[row] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // A write replaces the whole word and leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
