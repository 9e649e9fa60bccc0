// =============================================================================
// millau_dnm.sv : domain-name rule matcher, top level
// =============================================================================

module millau_dnm (
  // Reference and resets
  input  logic          ref_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  // Names in
  output logic          name_clk,
  input  logic          name_valid,
  output logic          name_ready,
  input  logic          name_first,
  input  logic          name_last,
  input  logic [3:0]    name_bytes,
  input  logic [127:0]  name_data,
  input  logic [31:0]   name_tag,

  // Register port
  input  logic          reg_clk,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_err,
  output logic [31:0]   reg_rdata,

  // Results out
  output logic          res_clk,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [79:0]   res_data,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic        core_por;
  logic        reg_rst_sync_n;
  logic        reg_por;
  logic        pll_rst;
  logic        pll_bypass;
  logic [5:0]  pll_div;
  logic        pll_lock;
  logic        core_stop_req;
  logic        powered_n;
  logic        front_ready;
  logic        result_valid;
  logic        regs_ack;

  pll_1g u_pll (
    .ref_clk (ref_clk),
    .rst     (pll_rst),
    .bypass  (pll_bypass),
    .div     (pll_div),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  dnm_resets u_resets (
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .pll_lock       (pll_lock),
    .core_stop_req  (core_stop_req),
    .test_mode      (test_mode),
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .core_por       (core_por),
    .reg_rst_n_sync (reg_rst_sync_n),
    .reg_por        (reg_por)
  );

  // A power-on reset also closes the handshake outputs directly, so they are 0
  // while both pins are low, whatever state the synchronizers powered up in.
  assign powered_n  = rst_n | reg_rst_n;
  assign name_ready = front_ready & powered_n;
  assign res_valid  = result_valid & powered_n;
  assign reg_ack    = regs_ack & powered_n;

  // Forwarded clocks for the name source and the result sink
  assign name_clk = core_clk;
  assign res_clk  = core_clk;

  // ---------------------------------------------------------------------------
  // Register port and table controller
  // ---------------------------------------------------------------------------
  logic         creq_valid;
  logic         creq_we;
  logic [15:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         cresp_valid;
  logic [31:0]  cresp_rdata;
  logic         cresp_err;

  dnm_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync_n),
    .reg_por       (reg_por),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (regs_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .pll_rst       (pll_rst),
    .pll_bypass    (pll_bypass),
    .pll_div       (pll_div),
    .pll_lock      (pll_lock),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_stop_req (core_stop_req),
    .creq_valid    (creq_valid),
    .creq_we       (creq_we),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cresp_valid   (cresp_valid),
    .cresp_rdata   (cresp_rdata),
    .cresp_err     (cresp_err),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Table controller
  // ---------------------------------------------------------------------------
  logic [15:0]  hash_seed;
  logic         accept_enable;
  logic         rowop_valid;
  logic [1:0]   rowop_op;
  logic [1:0]   rowop_bank;
  logic         rowop_chan;
  logic [35:0]  rowop_key;
  logic         rowop_all;
  logic         rowop_ready;
  logic         rowop_done;
  logic [3:0]   tbl_valid;
  logic         tbl_we;
  logic [3:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic [3:0]   tbl_rvalid;
  logic [127:0] tbl_rdata;
  logic [1:0]   complete_valid;
  logic [11:0]  complete_slot;
  logic [63:0]  busy_slots;
  logic         act_req_valid;
  logic         act_req_we;
  logic [11:0]  act_req_index;
  logic [38:0]  act_req_wdata;
  logic         act_req_ready;
  logic         act_rvalid;
  logic [38:0]  act_rdata;
  logic         name_accepted;
  logic         result_sent;
  logic [1:0]   edge_corrected;
  logic [1:0]   edge_uncorrected;
  logic         edge_err_valid;
  logic [7:0]   edge_err_row;
  logic         edge_err_chan;
  logic [1:0]   edge_err_bank;
  logic         act_corrected;
  logic         act_uncorrected;

  dnm_table u_table (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .core_por         (core_por),
    .scan_en          (scan_en),
    .hash_seed        (hash_seed),
    .accept_enable    (accept_enable),
    .rowop_valid      (rowop_valid),
    .rowop_op         (rowop_op),
    .rowop_bank       (rowop_bank),
    .rowop_chan       (rowop_chan),
    .rowop_key        (rowop_key),
    .rowop_all        (rowop_all),
    .rowop_ready      (rowop_ready),
    .rowop_done       (rowop_done),
    .tbl_valid        (tbl_valid),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rvalid       (tbl_rvalid),
    .tbl_rdata        (tbl_rdata),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .busy_slots       (busy_slots),
    .act_req_valid    (act_req_valid),
    .act_req_we       (act_req_we),
    .act_req_index    (act_req_index),
    .act_req_wdata    (act_req_wdata),
    .act_req_ready    (act_req_ready),
    .act_rvalid       (act_rvalid),
    .act_rdata        (act_rdata),
    .name_accepted    (name_accepted),
    .result_sent      (result_sent),
    .edge_corrected   (edge_corrected),
    .edge_uncorrected (edge_uncorrected),
    .edge_err_valid   (edge_err_valid),
    .edge_err_row     (edge_err_row),
    .edge_err_chan    (edge_err_chan),
    .edge_err_bank    (edge_err_bank),
    .act_corrected    (act_corrected),
    .act_uncorrected  (act_uncorrected),
    .creq_valid       (creq_valid),
    .creq_we          (creq_we),
    .creq_addr        (creq_addr),
    .creq_wdata       (creq_wdata),
    .cresp_valid      (cresp_valid),
    .cresp_rdata      (cresp_rdata),
    .cresp_err        (cresp_err)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         free_take;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [63:0]  ctx_wdata0;
  logic [63:0]  ctx_wdata1;
  logic [63:0]  ctx_wdata2;
  logic [63:0]  ctx_wdata3;
  logic         launch_valid;
  logic [5:0]   launch_slot;
  logic [19:0]  launch_label;
  logic [3:0]   launch_count;
  logic         launch_trunc;
  logic         launch_err;
  logic         launch_ready;

  dnm_front u_front (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .name_valid    (name_valid),
    .name_ready    (front_ready),
    .name_first    (name_first),
    .name_last     (name_last),
    .name_bytes    (name_bytes),
    .name_data     (name_data),
    .name_tag      (name_tag),
    .accept_enable (accept_enable),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .free_take     (free_take),
    .ctx_we        (ctx_we),
    .ctx_addr      (ctx_addr),
    .ctx_wdata0    (ctx_wdata0),
    .ctx_wdata1    (ctx_wdata1),
    .ctx_wdata2    (ctx_wdata2),
    .ctx_wdata3    (ctx_wdata3),
    .launch_valid  (launch_valid),
    .launch_slot   (launch_slot),
    .launch_label  (launch_label),
    .launch_count  (launch_count),
    .launch_trunc  (launch_trunc),
    .launch_err    (launch_err),
    .launch_ready  (launch_ready),
    .name_accepted (name_accepted),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and completion
  // ---------------------------------------------------------------------------
  logic [7:0]   req_valid;
  logic [15:0]  req_op;
  logic [287:0] req_key;
  logic [71:0]  req_id;
  logic [7:0]   rsp_valid;
  logic [71:0]  rsp_id;
  logic [7:0]   rsp_hit;
  logic [111:0] rsp_child;
  logic [95:0]  rsp_rule;
  logic [7:0]   rsp_rule_valid;
  logic [7:0]   rsp_wildcard;
  logic [15:0]  rsp_err;
  logic [23:0]  complete_rule;
  logic [1:0]   complete_matched;
  logic [1:0]   complete_wildcard;
  logic [1:0]   complete_error;
  logic         ctx_read_valid;
  logic [5:0]   ctx_read_slot;
  logic         ctx_read_grant;
  logic [31:0]  ctx_flow_tag;
  logic         ctx_name_error;
  logic         slot_release;

  dnm_sched u_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_take         (free_take),
    .ctx_we            (ctx_we),
    .ctx_addr          (ctx_addr),
    .ctx_wdata0        (ctx_wdata0),
    .ctx_wdata1        (ctx_wdata1),
    .ctx_wdata2        (ctx_wdata2),
    .ctx_wdata3        (ctx_wdata3),
    .launch_valid      (launch_valid),
    .launch_slot       (launch_slot),
    .launch_label      (launch_label),
    .launch_count      (launch_count),
    .launch_trunc      (launch_trunc),
    .launch_err        (launch_err),
    .launch_ready      (launch_ready),
    .hash_seed         (hash_seed),
    .rowop_valid       (rowop_valid),
    .rowop_op          (rowop_op),
    .rowop_bank        (rowop_bank),
    .rowop_chan        (rowop_chan),
    .rowop_key         (rowop_key),
    .rowop_all         (rowop_all),
    .rowop_ready       (rowop_ready),
    .rowop_done        (rowop_done),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .busy_slots        (busy_slots),
    .edge_corrected    (edge_corrected),
    .edge_uncorrected  (edge_uncorrected),
    .edge_err_valid    (edge_err_valid),
    .edge_err_row      (edge_err_row),
    .edge_err_chan     (edge_err_chan),
    .edge_err_bank     (edge_err_bank),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_key           (req_key),
    .req_id            (req_id),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_hit           (rsp_hit),
    .rsp_child         (rsp_child),
    .rsp_rule          (rsp_rule),
    .rsp_rule_valid    (rsp_rule_valid),
    .rsp_wildcard      (rsp_wildcard),
    .rsp_err           (rsp_err),
    .complete_rule     (complete_rule),
    .complete_matched  (complete_matched),
    .complete_wildcard (complete_wildcard),
    .complete_error    (complete_error),
    .ctx_read_valid    (ctx_read_valid),
    .ctx_read_slot     (ctx_read_slot),
    .ctx_read_grant    (ctx_read_grant),
    .ctx_flow_tag      (ctx_flow_tag),
    .ctx_name_error    (ctx_name_error),
    .slot_release      (slot_release)
  );

  dnm_complete u_complete (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .complete_rule     (complete_rule),
    .complete_matched  (complete_matched),
    .complete_wildcard (complete_wildcard),
    .complete_error    (complete_error),
    .ctx_read_valid    (ctx_read_valid),
    .ctx_read_slot     (ctx_read_slot),
    .ctx_read_grant    (ctx_read_grant),
    .ctx_flow_tag      (ctx_flow_tag),
    .ctx_name_error    (ctx_name_error),
    .slot_release      (slot_release),
    .act_req_valid     (act_req_valid),
    .act_req_we        (act_req_we),
    .act_req_index     (act_req_index),
    .act_req_wdata     (act_req_wdata),
    .act_req_ready     (act_req_ready),
    .act_rvalid        (act_rvalid),
    .act_rdata         (act_rdata),
    .act_corrected     (act_corrected),
    .act_uncorrected   (act_uncorrected),
    .result_sent       (result_sent),
    .res_valid         (result_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // ---------------------------------------------------------------------------
  // Partition 0
  // ---------------------------------------------------------------------------
  logic [1:0]   bank0_req_valid;
  logic [3:0]   bank0_req_op;
  logic [71:0]  bank0_req_key;
  logic [17:0]  bank0_req_id;
  logic [1:0]   bank0_rsp_valid;
  logic [17:0]  bank0_rsp_id;
  logic [1:0]   bank0_rsp_hit;
  logic [27:0]  bank0_rsp_child;
  logic [23:0]  bank0_rsp_rule;
  logic [1:0]   bank0_rsp_rule_valid;
  logic [1:0]   bank0_rsp_wildcard;
  logic [3:0]   bank0_rsp_err;
  logic         bank0_tbl_valid;
  logic         bank0_tbl_we;
  logic [3:0]   bank0_tbl_addr;
  logic [31:0]  bank0_tbl_wdata;
  logic         bank0_tbl_rvalid;
  logic [31:0]  bank0_tbl_rdata;

  dnm_station u_station0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .in_req_valid       (req_valid[1:0]),
    .in_req_op          (req_op[3:0]),
    .in_req_key         (req_key[71:0]),
    .in_req_id          (req_id[17:0]),
    .out_req_valid      (bank0_req_valid),
    .out_req_op         (bank0_req_op),
    .out_req_key        (bank0_req_key),
    .out_req_id         (bank0_req_id),
    .in_rsp_valid       (bank0_rsp_valid),
    .in_rsp_id          (bank0_rsp_id),
    .in_rsp_hit         (bank0_rsp_hit),
    .in_rsp_child       (bank0_rsp_child),
    .in_rsp_rule        (bank0_rsp_rule),
    .in_rsp_rule_valid  (bank0_rsp_rule_valid),
    .in_rsp_wildcard    (bank0_rsp_wildcard),
    .in_rsp_err         (bank0_rsp_err),
    .out_rsp_valid      (rsp_valid[1:0]),
    .out_rsp_id         (rsp_id[17:0]),
    .out_rsp_hit        (rsp_hit[1:0]),
    .out_rsp_child      (rsp_child[27:0]),
    .out_rsp_rule       (rsp_rule[23:0]),
    .out_rsp_rule_valid (rsp_rule_valid[1:0]),
    .out_rsp_wildcard   (rsp_wildcard[1:0]),
    .out_rsp_err        (rsp_err[3:0]),
    .in_tbl_valid       (tbl_valid[0]),
    .in_tbl_we          (tbl_we),
    .in_tbl_addr        (tbl_addr),
    .in_tbl_wdata       (tbl_wdata),
    .out_tbl_valid      (bank0_tbl_valid),
    .out_tbl_we         (bank0_tbl_we),
    .out_tbl_addr       (bank0_tbl_addr),
    .out_tbl_wdata      (bank0_tbl_wdata),
    .in_tbl_rvalid      (bank0_tbl_rvalid),
    .in_tbl_rdata       (bank0_tbl_rdata),
    .out_tbl_rvalid     (tbl_rvalid[0]),
    .out_tbl_rdata      (tbl_rdata[31:0])
  );

  dnm_bank u_bank0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .l0_req_valid      (bank0_req_valid[0]),
    .l0_req_op         (bank0_req_op[1:0]),
    .l0_req_key        (bank0_req_key[35:0]),
    .l0_req_id         (bank0_req_id[8:0]),
    .l0_rsp_valid      (bank0_rsp_valid[0]),
    .l0_rsp_id         (bank0_rsp_id[8:0]),
    .l0_rsp_hit        (bank0_rsp_hit[0]),
    .l0_rsp_child      (bank0_rsp_child[13:0]),
    .l0_rsp_rule       (bank0_rsp_rule[11:0]),
    .l0_rsp_rule_valid (bank0_rsp_rule_valid[0]),
    .l0_rsp_wildcard   (bank0_rsp_wildcard[0]),
    .l0_rsp_err        (bank0_rsp_err[1:0]),
    .l1_req_valid      (bank0_req_valid[1]),
    .l1_req_op         (bank0_req_op[3:2]),
    .l1_req_key        (bank0_req_key[71:36]),
    .l1_req_id         (bank0_req_id[17:9]),
    .l1_rsp_valid      (bank0_rsp_valid[1]),
    .l1_rsp_id         (bank0_rsp_id[17:9]),
    .l1_rsp_hit        (bank0_rsp_hit[1]),
    .l1_rsp_child      (bank0_rsp_child[27:14]),
    .l1_rsp_rule       (bank0_rsp_rule[23:12]),
    .l1_rsp_rule_valid (bank0_rsp_rule_valid[1]),
    .l1_rsp_wildcard   (bank0_rsp_wildcard[1]),
    .l1_rsp_err        (bank0_rsp_err[3:2]),
    .tbl_valid         (bank0_tbl_valid),
    .tbl_we            (bank0_tbl_we),
    .tbl_addr          (bank0_tbl_addr),
    .tbl_wdata         (bank0_tbl_wdata),
    .tbl_rvalid        (bank0_tbl_rvalid),
    .tbl_rdata         (bank0_tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partition 1
  // ---------------------------------------------------------------------------
  logic [1:0]   bank1_req_valid;
  logic [3:0]   bank1_req_op;
  logic [71:0]  bank1_req_key;
  logic [17:0]  bank1_req_id;
  logic [1:0]   bank1_rsp_valid;
  logic [17:0]  bank1_rsp_id;
  logic [1:0]   bank1_rsp_hit;
  logic [27:0]  bank1_rsp_child;
  logic [23:0]  bank1_rsp_rule;
  logic [1:0]   bank1_rsp_rule_valid;
  logic [1:0]   bank1_rsp_wildcard;
  logic [3:0]   bank1_rsp_err;
  logic         bank1_tbl_valid;
  logic         bank1_tbl_we;
  logic [3:0]   bank1_tbl_addr;
  logic [31:0]  bank1_tbl_wdata;
  logic         bank1_tbl_rvalid;
  logic [31:0]  bank1_tbl_rdata;

  dnm_station u_station1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .in_req_valid       (req_valid[3:2]),
    .in_req_op          (req_op[7:4]),
    .in_req_key         (req_key[143:72]),
    .in_req_id          (req_id[35:18]),
    .out_req_valid      (bank1_req_valid),
    .out_req_op         (bank1_req_op),
    .out_req_key        (bank1_req_key),
    .out_req_id         (bank1_req_id),
    .in_rsp_valid       (bank1_rsp_valid),
    .in_rsp_id          (bank1_rsp_id),
    .in_rsp_hit         (bank1_rsp_hit),
    .in_rsp_child       (bank1_rsp_child),
    .in_rsp_rule        (bank1_rsp_rule),
    .in_rsp_rule_valid  (bank1_rsp_rule_valid),
    .in_rsp_wildcard    (bank1_rsp_wildcard),
    .in_rsp_err         (bank1_rsp_err),
    .out_rsp_valid      (rsp_valid[3:2]),
    .out_rsp_id         (rsp_id[35:18]),
    .out_rsp_hit        (rsp_hit[3:2]),
    .out_rsp_child      (rsp_child[55:28]),
    .out_rsp_rule       (rsp_rule[47:24]),
    .out_rsp_rule_valid (rsp_rule_valid[3:2]),
    .out_rsp_wildcard   (rsp_wildcard[3:2]),
    .out_rsp_err        (rsp_err[7:4]),
    .in_tbl_valid       (tbl_valid[1]),
    .in_tbl_we          (tbl_we),
    .in_tbl_addr        (tbl_addr),
    .in_tbl_wdata       (tbl_wdata),
    .out_tbl_valid      (bank1_tbl_valid),
    .out_tbl_we         (bank1_tbl_we),
    .out_tbl_addr       (bank1_tbl_addr),
    .out_tbl_wdata      (bank1_tbl_wdata),
    .in_tbl_rvalid      (bank1_tbl_rvalid),
    .in_tbl_rdata       (bank1_tbl_rdata),
    .out_tbl_rvalid     (tbl_rvalid[1]),
    .out_tbl_rdata      (tbl_rdata[63:32])
  );

  dnm_bank u_bank1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .l0_req_valid      (bank1_req_valid[0]),
    .l0_req_op         (bank1_req_op[1:0]),
    .l0_req_key        (bank1_req_key[35:0]),
    .l0_req_id         (bank1_req_id[8:0]),
    .l0_rsp_valid      (bank1_rsp_valid[0]),
    .l0_rsp_id         (bank1_rsp_id[8:0]),
    .l0_rsp_hit        (bank1_rsp_hit[0]),
    .l0_rsp_child      (bank1_rsp_child[13:0]),
    .l0_rsp_rule       (bank1_rsp_rule[11:0]),
    .l0_rsp_rule_valid (bank1_rsp_rule_valid[0]),
    .l0_rsp_wildcard   (bank1_rsp_wildcard[0]),
    .l0_rsp_err        (bank1_rsp_err[1:0]),
    .l1_req_valid      (bank1_req_valid[1]),
    .l1_req_op         (bank1_req_op[3:2]),
    .l1_req_key        (bank1_req_key[71:36]),
    .l1_req_id         (bank1_req_id[17:9]),
    .l1_rsp_valid      (bank1_rsp_valid[1]),
    .l1_rsp_id         (bank1_rsp_id[17:9]),
    .l1_rsp_hit        (bank1_rsp_hit[1]),
    .l1_rsp_child      (bank1_rsp_child[27:14]),
    .l1_rsp_rule       (bank1_rsp_rule[23:12]),
    .l1_rsp_rule_valid (bank1_rsp_rule_valid[1]),
    .l1_rsp_wildcard   (bank1_rsp_wildcard[1]),
    .l1_rsp_err        (bank1_rsp_err[3:2]),
    .tbl_valid         (bank1_tbl_valid),
    .tbl_we            (bank1_tbl_we),
    .tbl_addr          (bank1_tbl_addr),
    .tbl_wdata         (bank1_tbl_wdata),
    .tbl_rvalid        (bank1_tbl_rvalid),
    .tbl_rdata         (bank1_tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partition 2
  // ---------------------------------------------------------------------------
  logic [1:0]   bank2_req_valid;
  logic [3:0]   bank2_req_op;
  logic [71:0]  bank2_req_key;
  logic [17:0]  bank2_req_id;
  logic [1:0]   bank2_rsp_valid;
  logic [17:0]  bank2_rsp_id;
  logic [1:0]   bank2_rsp_hit;
  logic [27:0]  bank2_rsp_child;
  logic [23:0]  bank2_rsp_rule;
  logic [1:0]   bank2_rsp_rule_valid;
  logic [1:0]   bank2_rsp_wildcard;
  logic [3:0]   bank2_rsp_err;
  logic         bank2_tbl_valid;
  logic         bank2_tbl_we;
  logic [3:0]   bank2_tbl_addr;
  logic [31:0]  bank2_tbl_wdata;
  logic         bank2_tbl_rvalid;
  logic [31:0]  bank2_tbl_rdata;

  dnm_station u_station2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .in_req_valid       (req_valid[5:4]),
    .in_req_op          (req_op[11:8]),
    .in_req_key         (req_key[215:144]),
    .in_req_id          (req_id[53:36]),
    .out_req_valid      (bank2_req_valid),
    .out_req_op         (bank2_req_op),
    .out_req_key        (bank2_req_key),
    .out_req_id         (bank2_req_id),
    .in_rsp_valid       (bank2_rsp_valid),
    .in_rsp_id          (bank2_rsp_id),
    .in_rsp_hit         (bank2_rsp_hit),
    .in_rsp_child       (bank2_rsp_child),
    .in_rsp_rule        (bank2_rsp_rule),
    .in_rsp_rule_valid  (bank2_rsp_rule_valid),
    .in_rsp_wildcard    (bank2_rsp_wildcard),
    .in_rsp_err         (bank2_rsp_err),
    .out_rsp_valid      (rsp_valid[5:4]),
    .out_rsp_id         (rsp_id[53:36]),
    .out_rsp_hit        (rsp_hit[5:4]),
    .out_rsp_child      (rsp_child[83:56]),
    .out_rsp_rule       (rsp_rule[71:48]),
    .out_rsp_rule_valid (rsp_rule_valid[5:4]),
    .out_rsp_wildcard   (rsp_wildcard[5:4]),
    .out_rsp_err        (rsp_err[11:8]),
    .in_tbl_valid       (tbl_valid[2]),
    .in_tbl_we          (tbl_we),
    .in_tbl_addr        (tbl_addr),
    .in_tbl_wdata       (tbl_wdata),
    .out_tbl_valid      (bank2_tbl_valid),
    .out_tbl_we         (bank2_tbl_we),
    .out_tbl_addr       (bank2_tbl_addr),
    .out_tbl_wdata      (bank2_tbl_wdata),
    .in_tbl_rvalid      (bank2_tbl_rvalid),
    .in_tbl_rdata       (bank2_tbl_rdata),
    .out_tbl_rvalid     (tbl_rvalid[2]),
    .out_tbl_rdata      (tbl_rdata[95:64])
  );

  dnm_bank u_bank2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .l0_req_valid      (bank2_req_valid[0]),
    .l0_req_op         (bank2_req_op[1:0]),
    .l0_req_key        (bank2_req_key[35:0]),
    .l0_req_id         (bank2_req_id[8:0]),
    .l0_rsp_valid      (bank2_rsp_valid[0]),
    .l0_rsp_id         (bank2_rsp_id[8:0]),
    .l0_rsp_hit        (bank2_rsp_hit[0]),
    .l0_rsp_child      (bank2_rsp_child[13:0]),
    .l0_rsp_rule       (bank2_rsp_rule[11:0]),
    .l0_rsp_rule_valid (bank2_rsp_rule_valid[0]),
    .l0_rsp_wildcard   (bank2_rsp_wildcard[0]),
    .l0_rsp_err        (bank2_rsp_err[1:0]),
    .l1_req_valid      (bank2_req_valid[1]),
    .l1_req_op         (bank2_req_op[3:2]),
    .l1_req_key        (bank2_req_key[71:36]),
    .l1_req_id         (bank2_req_id[17:9]),
    .l1_rsp_valid      (bank2_rsp_valid[1]),
    .l1_rsp_id         (bank2_rsp_id[17:9]),
    .l1_rsp_hit        (bank2_rsp_hit[1]),
    .l1_rsp_child      (bank2_rsp_child[27:14]),
    .l1_rsp_rule       (bank2_rsp_rule[23:12]),
    .l1_rsp_rule_valid (bank2_rsp_rule_valid[1]),
    .l1_rsp_wildcard   (bank2_rsp_wildcard[1]),
    .l1_rsp_err        (bank2_rsp_err[3:2]),
    .tbl_valid         (bank2_tbl_valid),
    .tbl_we            (bank2_tbl_we),
    .tbl_addr          (bank2_tbl_addr),
    .tbl_wdata         (bank2_tbl_wdata),
    .tbl_rvalid        (bank2_tbl_rvalid),
    .tbl_rdata         (bank2_tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partition 3
  // ---------------------------------------------------------------------------
  logic [1:0]   bank3_req_valid;
  logic [3:0]   bank3_req_op;
  logic [71:0]  bank3_req_key;
  logic [17:0]  bank3_req_id;
  logic [1:0]   bank3_rsp_valid;
  logic [17:0]  bank3_rsp_id;
  logic [1:0]   bank3_rsp_hit;
  logic [27:0]  bank3_rsp_child;
  logic [23:0]  bank3_rsp_rule;
  logic [1:0]   bank3_rsp_rule_valid;
  logic [1:0]   bank3_rsp_wildcard;
  logic [3:0]   bank3_rsp_err;
  logic         bank3_tbl_valid;
  logic         bank3_tbl_we;
  logic [3:0]   bank3_tbl_addr;
  logic [31:0]  bank3_tbl_wdata;
  logic         bank3_tbl_rvalid;
  logic [31:0]  bank3_tbl_rdata;

  dnm_station u_station3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .in_req_valid       (req_valid[7:6]),
    .in_req_op          (req_op[15:12]),
    .in_req_key         (req_key[287:216]),
    .in_req_id          (req_id[71:54]),
    .out_req_valid      (bank3_req_valid),
    .out_req_op         (bank3_req_op),
    .out_req_key        (bank3_req_key),
    .out_req_id         (bank3_req_id),
    .in_rsp_valid       (bank3_rsp_valid),
    .in_rsp_id          (bank3_rsp_id),
    .in_rsp_hit         (bank3_rsp_hit),
    .in_rsp_child       (bank3_rsp_child),
    .in_rsp_rule        (bank3_rsp_rule),
    .in_rsp_rule_valid  (bank3_rsp_rule_valid),
    .in_rsp_wildcard    (bank3_rsp_wildcard),
    .in_rsp_err         (bank3_rsp_err),
    .out_rsp_valid      (rsp_valid[7:6]),
    .out_rsp_id         (rsp_id[71:54]),
    .out_rsp_hit        (rsp_hit[7:6]),
    .out_rsp_child      (rsp_child[111:84]),
    .out_rsp_rule       (rsp_rule[95:72]),
    .out_rsp_rule_valid (rsp_rule_valid[7:6]),
    .out_rsp_wildcard   (rsp_wildcard[7:6]),
    .out_rsp_err        (rsp_err[15:12]),
    .in_tbl_valid       (tbl_valid[3]),
    .in_tbl_we          (tbl_we),
    .in_tbl_addr        (tbl_addr),
    .in_tbl_wdata       (tbl_wdata),
    .out_tbl_valid      (bank3_tbl_valid),
    .out_tbl_we         (bank3_tbl_we),
    .out_tbl_addr       (bank3_tbl_addr),
    .out_tbl_wdata      (bank3_tbl_wdata),
    .in_tbl_rvalid      (bank3_tbl_rvalid),
    .in_tbl_rdata       (bank3_tbl_rdata),
    .out_tbl_rvalid     (tbl_rvalid[3]),
    .out_tbl_rdata      (tbl_rdata[127:96])
  );

  dnm_bank u_bank3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .l0_req_valid      (bank3_req_valid[0]),
    .l0_req_op         (bank3_req_op[1:0]),
    .l0_req_key        (bank3_req_key[35:0]),
    .l0_req_id         (bank3_req_id[8:0]),
    .l0_rsp_valid      (bank3_rsp_valid[0]),
    .l0_rsp_id         (bank3_rsp_id[8:0]),
    .l0_rsp_hit        (bank3_rsp_hit[0]),
    .l0_rsp_child      (bank3_rsp_child[13:0]),
    .l0_rsp_rule       (bank3_rsp_rule[11:0]),
    .l0_rsp_rule_valid (bank3_rsp_rule_valid[0]),
    .l0_rsp_wildcard   (bank3_rsp_wildcard[0]),
    .l0_rsp_err        (bank3_rsp_err[1:0]),
    .l1_req_valid      (bank3_req_valid[1]),
    .l1_req_op         (bank3_req_op[3:2]),
    .l1_req_key        (bank3_req_key[71:36]),
    .l1_req_id         (bank3_req_id[17:9]),
    .l1_rsp_valid      (bank3_rsp_valid[1]),
    .l1_rsp_id         (bank3_rsp_id[17:9]),
    .l1_rsp_hit        (bank3_rsp_hit[1]),
    .l1_rsp_child      (bank3_rsp_child[27:14]),
    .l1_rsp_rule       (bank3_rsp_rule[23:12]),
    .l1_rsp_rule_valid (bank3_rsp_rule_valid[1]),
    .l1_rsp_wildcard   (bank3_rsp_wildcard[1]),
    .l1_rsp_err        (bank3_rsp_err[3:2]),
    .tbl_valid         (bank3_tbl_valid),
    .tbl_we            (bank3_tbl_we),
    .tbl_addr          (bank3_tbl_addr),
    .tbl_wdata         (bank3_tbl_wdata),
    .tbl_rvalid        (bank3_tbl_rvalid),
    .tbl_rdata         (bank3_tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Top scan chains, stitched in layout
  // ---------------------------------------------------------------------------
  assign scan_out[11:8] = 4'b0000;

endmodule
