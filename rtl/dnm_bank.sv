// =============================================================================
// dnm_bank.sv : bank partition, two lookup channels and eight SRAMs
// =============================================================================

module dnm_bank
  import dnm_pkg::*;
#(
  parameter int BUCKET_ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,

  input  logic                  l0_req_valid,
  input  logic [1:0]            l0_req_op,
  input  logic [KEY_BITS-1:0]   l0_req_key,
  input  logic [ID_BITS-1:0]    l0_req_id,
  output logic                  l0_rsp_valid,
  output logic [ID_BITS-1:0]    l0_rsp_id,
  output logic                  l0_rsp_hit,
  output logic [NODE_BITS-1:0]  l0_rsp_child,
  output logic [RULE_BITS-1:0]  l0_rsp_rule,
  output logic                  l0_rsp_rule_valid,
  output logic                  l0_rsp_wildcard,
  output logic [1:0]            l0_rsp_err,

  input  logic                  l1_req_valid,
  input  logic [1:0]            l1_req_op,
  input  logic [KEY_BITS-1:0]   l1_req_key,
  input  logic [ID_BITS-1:0]    l1_req_id,
  output logic                  l1_rsp_valid,
  output logic [ID_BITS-1:0]    l1_rsp_id,
  output logic                  l1_rsp_hit,
  output logic [NODE_BITS-1:0]  l1_rsp_child,
  output logic [RULE_BITS-1:0]  l1_rsp_rule,
  output logic                  l1_rsp_rule_valid,
  output logic                  l1_rsp_wildcard,
  output logic [1:0]            l1_rsp_err,

  input  logic                  tbl_valid,
  input  logic                  tbl_we,
  input  logic [3:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  output logic                  tbl_rvalid,
  output logic [31:0]           tbl_rdata
);

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] staging_q;
  logic             row_valid0;
  logic             row_valid1;
  logic [127:0]     row_data0;
  logic [127:0]     row_data1;
  logic             row_load;
  logic [127:0]     row_data;
  logic             table_write;

  // A row read load wins over a table write in the same cycle. Row reads on
  // both channels in one cycle are not expected, and channel 0 is loaded if they occur.
  assign row_load    = row_valid0 || row_valid1;
  assign row_data    = row_valid0 ? row_data0 : row_data1;
  assign table_write = tbl_valid && tbl_we && rst_n && (tbl_addr[3:2] == 2'b00);

  for (genvar k = 0; k < 4; k++) begin : g_staging
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_enable = row_load || (table_write && tbl_addr[1:0] == 2'(k));

    dnm_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= row_load ? row_data[32 * k +: 32] : tbl_wdata;
    end

    assign staging_q[k] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Table bus read
  // ---------------------------------------------------------------------------
  logic       table_read_q;
  logic [3:0] table_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
      tbl_rvalid   <= 1'b0;
    end else begin
      table_read_q <= tbl_valid && !tbl_we;
      tbl_rvalid   <= table_read_q;
    end
  end

  always_ff @(posedge clk) begin
    table_addr_q <= tbl_addr;
  end

  always_ff @(posedge clk) begin
    if (table_read_q && table_addr_q[3:2] == 2'b00) begin
      tbl_rdata <= staging_q[table_addr_q[1:0]];
    end else begin
      tbl_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup channels
  // ---------------------------------------------------------------------------
  logic [3:0]        ram0_clock_enable;
  logic [3:0]        ram0_ce;
  logic [3:0]        ram0_we;
  logic [7:0]        ram0_addr;
  logic [127:0]      ram0_wdata;
  logic [3:0][127:0] ram0_rdata;
  logic [3:0]        ram1_clock_enable;
  logic [3:0]        ram1_ce;
  logic [3:0]        ram1_we;
  logic [7:0]        ram1_addr;
  logic [127:0]      ram1_wdata;
  logic [3:0][127:0] ram1_rdata;

  dnm_bank_channel #(
    .BUCKET_ENTRIES (BUCKET_ENTRIES)
  ) u_channel0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .req_valid        (l0_req_valid),
    .req_op           (l0_req_op),
    .req_key          (l0_req_key),
    .req_id           (l0_req_id),
    .staging          (staging_q),
    .ram_clock_enable (ram0_clock_enable),
    .ram_ce           (ram0_ce),
    .ram_we           (ram0_we),
    .ram_addr         (ram0_addr),
    .ram_wdata        (ram0_wdata),
    .ram_rdata        (ram0_rdata),
    .row_valid        (row_valid0),
    .row_data         (row_data0),
    .rsp_valid        (l0_rsp_valid),
    .rsp_id           (l0_rsp_id),
    .rsp_hit          (l0_rsp_hit),
    .rsp_child        (l0_rsp_child),
    .rsp_rule         (l0_rsp_rule),
    .rsp_rule_valid   (l0_rsp_rule_valid),
    .rsp_wildcard     (l0_rsp_wildcard),
    .rsp_err          (l0_rsp_err)
  );

  dnm_bank_channel #(
    .BUCKET_ENTRIES (BUCKET_ENTRIES)
  ) u_channel1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .req_valid        (l1_req_valid),
    .req_op           (l1_req_op),
    .req_key          (l1_req_key),
    .req_id           (l1_req_id),
    .staging          (staging_q),
    .ram_clock_enable (ram1_clock_enable),
    .ram_ce           (ram1_ce),
    .ram_we           (ram1_we),
    .ram_addr         (ram1_addr),
    .ram_wdata        (ram1_wdata),
    .ram_rdata        (ram1_rdata),
    .row_valid        (row_valid1),
    .row_data         (row_data1),
    .rsp_valid        (l1_rsp_valid),
    .rsp_id           (l1_rsp_id),
    .rsp_hit          (l1_rsp_hit),
    .rsp_child        (l1_rsp_child),
    .rsp_rule         (l1_rsp_rule),
    .rsp_rule_valid   (l1_rsp_rule_valid),
    .rsp_wildcard     (l1_rsp_wildcard),
    .rsp_err          (l1_rsp_err)
  );

  // ---------------------------------------------------------------------------
  // Edge SRAMs, channel 0 group
  // ---------------------------------------------------------------------------
  dnm_edge_ram u_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram0_clock_enable[0]),
    .ce           (ram0_ce[0]),
    .we           (ram0_we[0]),
    .addr         (ram0_addr),
    .wdata        (ram0_wdata),
    .rdata        (ram0_rdata[0])
  );

  dnm_edge_ram u_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram0_clock_enable[1]),
    .ce           (ram0_ce[1]),
    .we           (ram0_we[1]),
    .addr         (ram0_addr),
    .wdata        (ram0_wdata),
    .rdata        (ram0_rdata[1])
  );

  dnm_edge_ram u_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram0_clock_enable[2]),
    .ce           (ram0_ce[2]),
    .we           (ram0_we[2]),
    .addr         (ram0_addr),
    .wdata        (ram0_wdata),
    .rdata        (ram0_rdata[2])
  );

  dnm_edge_ram u_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram0_clock_enable[3]),
    .ce           (ram0_ce[3]),
    .we           (ram0_we[3]),
    .addr         (ram0_addr),
    .wdata        (ram0_wdata),
    .rdata        (ram0_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Edge SRAMs, channel 1 group
  // ---------------------------------------------------------------------------
  dnm_edge_ram u_ram4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram1_clock_enable[0]),
    .ce           (ram1_ce[0]),
    .we           (ram1_we[0]),
    .addr         (ram1_addr),
    .wdata        (ram1_wdata),
    .rdata        (ram1_rdata[0])
  );

  dnm_edge_ram u_ram5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram1_clock_enable[1]),
    .ce           (ram1_ce[1]),
    .we           (ram1_we[1]),
    .addr         (ram1_addr),
    .wdata        (ram1_wdata),
    .rdata        (ram1_rdata[1])
  );

  dnm_edge_ram u_ram6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram1_clock_enable[2]),
    .ce           (ram1_ce[2]),
    .we           (ram1_we[2]),
    .addr         (ram1_addr),
    .wdata        (ram1_wdata),
    .rdata        (ram1_rdata[2])
  );

  dnm_edge_ram u_ram7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (ram1_clock_enable[3]),
    .ce           (ram1_ce[3]),
    .we           (ram1_we[3]),
    .addr         (ram1_addr),
    .wdata        (ram1_wdata),
    .rdata        (ram1_rdata[3])
  );

endmodule
