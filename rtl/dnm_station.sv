// =============================================================================
// dnm_station.sv : channel register stage at a partition's ports
// =============================================================================

module dnm_station (
  input  logic         clk,
  input  logic         rst_n,

  // Requests from the scheduler
  input  logic [1:0]   in_req_valid,
  input  logic [3:0]   in_req_op,
  input  logic [71:0]  in_req_key,
  input  logic [17:0]  in_req_id,

  // Requests to the partition
  output logic [1:0]   out_req_valid,
  output logic [3:0]   out_req_op,
  output logic [71:0]  out_req_key,
  output logic [17:0]  out_req_id,

  // Responses from the partition
  input  logic [1:0]   in_rsp_valid,
  input  logic [17:0]  in_rsp_id,
  input  logic [1:0]   in_rsp_hit,
  input  logic [27:0]  in_rsp_child,
  input  logic [23:0]  in_rsp_rule,
  input  logic [1:0]   in_rsp_rule_valid,
  input  logic [1:0]   in_rsp_wildcard,
  input  logic [3:0]   in_rsp_err,

  // Responses to the scheduler
  output logic [1:0]   out_rsp_valid,
  output logic [17:0]  out_rsp_id,
  output logic [1:0]   out_rsp_hit,
  output logic [27:0]  out_rsp_child,
  output logic [23:0]  out_rsp_rule,
  output logic [1:0]   out_rsp_rule_valid,
  output logic [1:0]   out_rsp_wildcard,
  output logic [3:0]   out_rsp_err,

  // Table bus toward the partition
  input  logic         in_tbl_valid,
  input  logic         in_tbl_we,
  input  logic [3:0]   in_tbl_addr,
  input  logic [31:0]  in_tbl_wdata,
  output logic         out_tbl_valid,
  output logic         out_tbl_we,
  output logic [3:0]   out_tbl_addr,
  output logic [31:0]  out_tbl_wdata,

  // Table bus back from the partition
  input  logic         in_tbl_rvalid,
  input  logic [31:0]  in_tbl_rdata,
  output logic         out_tbl_rvalid,
  output logic [31:0]  out_tbl_rdata
);

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_req_valid  <= '0;
      out_rsp_valid  <= '0;
      out_tbl_valid  <= 1'b0;
      out_tbl_rvalid <= 1'b0;
    end else begin
      out_req_valid  <= in_req_valid;
      out_rsp_valid  <= in_rsp_valid;
      out_tbl_valid  <= in_tbl_valid;
      out_tbl_rvalid <= in_tbl_rvalid;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload, no reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_req_op         <= in_req_op;
    out_req_key        <= in_req_key;
    out_req_id         <= in_req_id;
    out_rsp_id         <= in_rsp_id;
    out_rsp_hit        <= in_rsp_hit;
    out_rsp_child      <= in_rsp_child;
    out_rsp_rule       <= in_rsp_rule;
    out_rsp_rule_valid <= in_rsp_rule_valid;
    out_rsp_wildcard   <= in_rsp_wildcard;
    out_rsp_err        <= in_rsp_err;
    out_tbl_we         <= in_tbl_we;
    out_tbl_addr       <= in_tbl_addr;
    out_tbl_wdata      <= in_tbl_wdata;
    out_tbl_rdata      <= in_tbl_rdata;
  end

endmodule
