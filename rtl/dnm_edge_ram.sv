// =============================================================================
// dnm_edge_ram.sv : edge memory wrapper, one 256x128 SRAM
// =============================================================================

module dnm_edge_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Clock gate
  logic ram_clk;

  dnm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // The memory sees an edge in every cycle of an access
  assert property (@(posedge clk) ce |-> clock_enable);

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
