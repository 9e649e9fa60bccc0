// ===========================================================================
// dnm_ports.svh
// Ports of the matcher and its instance
// ===========================================================================

  // -------------------------------------------------------------------------
  // Ports of the matcher
  // -------------------------------------------------------------------------
  logic         ref_clk    = 1'b0;
  logic         rst_n      = 1'b0;
  logic         reg_rst_n  = 1'b0;

  wire          name_clk;
  logic         name_valid = 1'b0;
  wire          name_ready;
  logic         name_first = 1'b0;
  logic         name_last  = 1'b0;
  logic [3:0]   name_bytes = '0;
  logic [127:0] name_data  = '0;
  logic [31:0]  name_tag   = '0;

  logic         reg_clk    = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;

  wire          res_clk;
  wire          res_valid;
  logic         res_ready  = 1'b0;
  wire  [79:0]  res_data;

  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [11:0]  scan_in    = '0;
  wire  [11:0]  scan_out;

  millau_dnm dut (
    .ref_clk    (ref_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .name_clk   (name_clk),
    .name_valid (name_valid),
    .name_ready (name_ready),
    .name_first (name_first),
    .name_last  (name_last),
    .name_bytes (name_bytes),
    .name_data  (name_data),
    .name_tag   (name_tag),
    .reg_clk    (reg_clk),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .res_clk    (res_clk),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
