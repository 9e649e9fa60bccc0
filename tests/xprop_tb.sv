// =============================================================================
// xprop_tb.sv : four-state check of control outputs after reset
// =============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // A domain enters reset at the second rising edge of its clock. The register
  // side gets one edge more, because PLL_CTRL takes its reset value there and
  // drives the forwarded clocks through the PLL.
  localparam int REG_EDGES  = 3;
  localparam int CORE_EDGES = 2;

  localparam realtime SAMPLE_PERIOD = 0.1;
  localparam realtime TIME_LIMIT    = 20000.0;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  `include "dnm_ports.svh"

  initial res_ready = 1'b1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #5.0 ref_clk = ~ref_clk;
  always #2.5 reg_clk = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Windows in which the outputs must be known
  // ---------------------------------------------------------------------------
  int      reg_edges  = 0;
  int      core_edges = 0;
  realtime reg_known  = -1.0;
  realtime core_known = -1.0;

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges == REG_EDGES) begin
      reg_known = $realtime;
    end
  end

  always @(posedge name_clk) begin
    core_edges++;
    if (core_edges == CORE_EDGES) begin
      core_known = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Samples fall between clock edges, which lie on multiples of 0.5 ns.
  int samples  = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic [11:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $error("xprop: %s is %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  initial begin
    #0.05;
    forever begin
      if (reg_known >= 0.0) begin
        samples++;
        if ($isunknown(reg_ack))   report_unknown("reg_ack", 12'(reg_ack));
        if ($isunknown(reg_err))   report_unknown("reg_err", 12'(reg_err));
        if ($isunknown(name_clk))  report_unknown("name_clk", 12'(name_clk));
        if ($isunknown(res_clk))   report_unknown("res_clk", 12'(res_clk));
        if ($isunknown(scan_out))  report_unknown("scan_out", scan_out);
      end
      if (core_known >= 0.0) begin
        if ($isunknown(name_ready)) report_unknown("name_ready", 12'(name_ready));
        if ($isunknown(res_valid))  report_unknown("res_valid", 12'(res_valid));
      end
      #(SAMPLE_PERIOD);
    end
  end

  // ---------------------------------------------------------------------------
  // Gated register groups with a reset value
  // ---------------------------------------------------------------------------
  int gated_checked = 0;

  task automatic check_gated(string path, logic [127:0] value);
    gated_checked++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("xprop: gated register %s is %h at %0.2f ns", path, value, $realtime);
      end
    end
  endtask

  // A gated clock edge from an unknown enable also takes the reset in four
  // states, so each gate must also give a clean rising edge, from a known 0
  // to a known 1, while the core is in reset. A register reset only through
  // an unknown edge is unknown on silicon.
  localparam int RESET_GATES = 19;

  wire   [RESET_GATES-1:0] reset_gate_clock;
  string                   reset_gate_name [RESET_GATES];
  bit    [RESET_GATES-1:0] reset_edge_seen = '0;

  `define RESET_GATE(g, gate) \
    assign reset_gate_clock[g] = dut.gate.u_icg.GCLK; \
    initial reset_gate_name[g] = `"gate`";

  `RESET_GATE(0,  u_sched.u_ready_gate)
  `RESET_GATE(1,  u_sched.u_pick.u_above_gate)
  `RESET_GATE(2,  u_table.u_row_data_gate)
  `RESET_GATE(3,  u_table.u_fence_gate)
  `RESET_GATE(4,  u_table.u_action_request_gate)
  `RESET_GATE(5,  u_table.u_rowop_key_gate)
  `RESET_GATE(6,  u_table.u_rowop_outstanding_gate)
  `RESET_GATE(7,  u_table.u_hash_seed_gate)
  `RESET_GATE(8,  u_table.u_edge0_lo_gate)
  `RESET_GATE(9,  u_table.u_edge0_hi_gate)
  `RESET_GATE(10, u_table.u_edge1_lo_gate)
  `RESET_GATE(11, u_table.u_edge1_hi_gate)
  `RESET_GATE(12, u_table.u_action_data_gate)
  `RESET_GATE(13, u_table.u_response_gate)
  `RESET_GATE(14, u_table.u_names_in_gate)
  `RESET_GATE(15, u_table.u_results_out_gate)
  `RESET_GATE(16, u_table.u_ecc_corrected_gate)
  `RESET_GATE(17, u_table.u_ecc_uncorrected_gate)
  `RESET_GATE(18, u_table.u_ecc_last_gate)

  for (genvar g = 0; g < RESET_GATES; g++) begin : g_reset_edge
    logic level = 1'bx;

    always @(reset_gate_clock[g]) begin
      if (level === 1'b0 && reset_gate_clock[g] === 1'b1 && dut.core_rst_n === 1'b0) begin
        reset_edge_seen[g] = 1'b1;
      end
      level = reset_gate_clock[g];
    end
  end

  task automatic check_reset_edges();
    for (int g = 0; g < RESET_GATES; g++) begin
      gated_checked++;
      if (!reset_edge_seen[g]) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("xprop: gate %s gave no known rising edge in the core reset", reset_gate_name[g]);
        end
      end
    end
  endtask

  task automatic check_gated_registers();
    check_gated("u_sched.ready_q",           dut.u_sched.ready_q);
    check_gated("u_sched.u_pick.above_q",    dut.u_sched.u_pick.above_q);
    check_gated("u_table.row_data[0]",       dut.u_table.row_data[0]);
    check_gated("u_table.row_data[1]",       dut.u_table.row_data[1]);
    check_gated("u_table.row_data[2]",       dut.u_table.row_data[2]);
    check_gated("u_table.row_data[3]",       dut.u_table.row_data[3]);
    check_gated("u_table.fence_slots",       dut.u_table.fence_slots);
    check_gated("u_table.act_req_index",     dut.u_table.act_req_index);
    check_gated("u_table.act_req_we",        dut.u_table.act_req_we);
    check_gated("u_table.rowop_key",         dut.u_table.rowop_key);
    check_gated("u_table.rowop_outstanding", dut.u_table.rowop_outstanding);
    check_gated("u_table.hash_seed",         dut.u_table.hash_seed);
    check_gated("u_table.edge0_lo",          dut.u_table.edge0_lo);
    check_gated("u_table.edge0_hi",          dut.u_table.edge0_hi);
    check_gated("u_table.edge1_lo",          dut.u_table.edge1_lo);
    check_gated("u_table.edge1_hi",          dut.u_table.edge1_hi);
    check_gated("u_table.action_data",       dut.u_table.action_data);
    check_gated("u_table.cresp_rdata",       dut.u_table.cresp_rdata);
    check_gated("u_table.cresp_err",         dut.u_table.cresp_err);
    check_gated("u_table.names_in",          dut.u_table.names_in);
    check_gated("u_table.results_out",       dut.u_table.results_out);
    check_gated("u_table.ecc_corrected",     dut.u_table.ecc_corrected);
    check_gated("u_table.ecc_uncorrected",   dut.u_table.ecc_uncorrected);
    check_gated("u_table.ecc_last",          dut.u_table.ecc_last);
  endtask

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b1);
    data  = reg_rdata;
    error = reg_err;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Power-on and a short run
  // ---------------------------------------------------------------------------
  logic [31:0] data;
  logic        error;
  realtime     ready_time;

  initial begin
    repeat (8) @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    wait (name_ready === 1'b1);
    ready_time = $realtime;
    check_gated_registers();
    check_reset_edges();

    register_read(16'h0000, data, error);
    if (data !== 32'h444E_4D04 || error !== 1'b0) begin
      $error("xprop: ID read gave %h, error %b", data, error);
    end
    register_read(16'h0104, data, error);
    if (error !== 1'b0) begin
      $error("xprop: STATUS read ended with error %b", error);
    end

    repeat (100) @(posedge reg_clk);
    check_gated_registers();
    if (unknowns > 0) begin
      $display("XPROP FAIL: %0d unknown values in %0d samples", unknowns, samples);
    end else begin
      $display("XPROP PASS: %0d samples and %0d gated register and gate checks, none unknown, register side checked from %0.2f ns, core side from %0.2f ns, name_ready at %0.2f ns",
               samples, gated_checked, reg_known, core_known, ready_time);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("xprop: name_ready did not rise within %0.0f ns", TIME_LIMIT);
    $display("XPROP FAIL: time limit, %0d unknown values in %0d samples", unknowns, samples);
    $finish;
  end

endmodule
