// =============================================================================
// mutant_cuts.sv : macro and kit cell cuts for the mutant proofs
// =============================================================================

// The SRAMs are cut out. Read data comes from an input that both designs
// share, and the pins that decide the contents leave through outputs that
// are compared: enable and address always, write data only while written.

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  (* keep *) logic [38:0] cut_read;
  (* keep *) logic [12:0] cut_control;
  (* keep *) logic [38:0] cut_write;

  assign rd_out      = cut_read;
  assign cut_control = {ce_in, we_in, addr_in};
  assign cut_write   = (ce_in && we_in) ? wd_in : '0;

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* keep *) logic [127:0] cut_read;
  (* keep *) logic [9:0]   cut_control;
  (* keep *) logic [127:0] cut_write;

  assign rd_out      = cut_read;
  assign cut_control = {ce_in, we_in, addr_in};
  assign cut_write   = (ce_in && we_in) ? wd_in : '0;

endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  (* keep *) logic [63:0]  cut_read;
  (* keep *) logic [13:0]  cut_control;
  (* keep *) logic [127:0] cut_write;

  assign rdata_out   = cut_read;
  assign cut_control = {wen_in, waddr_in, ren_in, raddr_in};
  assign cut_write   = wen_in ? {wmask_in, wdata_in & wmask_in} : '0;

endmodule

// Kit cells stay boxes, so their pins are compared and gated registers cut
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

(* blackbox *)
module pll_1g (
  input  logic       ref_clk,
  input  logic       rst,
  input  logic       bypass,
  input  logic [5:0] div,
  output logic       clk_out,
  output logic       lock
);
endmodule
