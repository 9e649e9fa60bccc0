// =============================================================================
// dnm_ctx_ram.sv : 64x64 register file wrapper
// =============================================================================

module dnm_ctx_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_clock_enable,
  input  logic        read_clock_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Clock gates, one for each port
  logic write_clk;
  logic read_clk;

  dnm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  dnm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Each port sees an edge in every cycle of an access
  assert property (@(posedge clk) write_enable |-> write_clock_enable);
  assert property (@(posedge clk) read_enable |-> read_clock_enable);

  // Both ports run on the core clock and write whole words
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
