// =============================================================================
// dnm_action_ram.sv : 2048x39 action SRAM wrapper
// =============================================================================

module dnm_action_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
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
  assert property (@(posedge clk) enable |-> clock_enable);

  fakeram7_2048x39 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
