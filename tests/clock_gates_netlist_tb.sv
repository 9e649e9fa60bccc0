// ===========================================================================
// clock_gates_netlist_tb.sv
// Clock gate cells of the routed netlists against their enables
// ===========================================================================

module clock_gates_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "dnm_device.svh"
  `include "dnm_harness.svh"

  // -------------------------------------------------------------------------
  // Gate cell pins and memory enables
  // -------------------------------------------------------------------------
  // The figures, the pins of every gate cell and the enable pin of its
  // memory, written from the netlists. Gates 0 to 73 are those of the RTL
  // run in its order, and the partition's own register gates follow.
  `include "gate_probes.svh"
  `include "clock_gates_steps.svh"

  localparam int KEPT_GATES [16] = '{DEPTH_GATE, READY_GATE, QUEUE_GATE, FENCE_GATE, ROW_WDATA_GATE, HASH_SEED_GATE,
                                     EDGE0_LO_GATE, EDGE0_HI_GATE, EDGE1_LO_GATE, EDGE1_HI_GATE, ACTION_DATA_GATE,
                                     NAMES_IN_GATE, RESULTS_OUT_GATE, CORRECTED_GATE, UNCORRECTED_GATE, ECC_LAST_GATE};

  wire [3:0] partition_reset_n = {dut.u_bank3.rst_n, dut.u_bank2.rst_n, dut.u_bank1.rst_n, dut.u_bank0.rst_n};

  // -------------------------------------------------------------------------
  // Stated enables that the netlist still shows
  // -------------------------------------------------------------------------
  // The edge SRAM gates' come from the partition ports. The RTL drives each
  // of the other memory gates and its memory's enable pin from one signal,
  // so that pin stands for the stated enable, and the walk-state SRAM's two
  // pins give those of the depth and ready gates. Fourteen register gates'
  // are rebuilt from registers kept by name, and the core reset is the
  // partition's reset port. Of the other gates with a reset term only that
  // term is left.
  wire [GATES-1:0] stated_enable;
  bit  [GATES-1:0] stated_known = '0;

  for (genvar g = 0; g < MEMORY_GATES; g++) begin : g_memory_stated
    if (g < PORT_GATES) begin : g_ports
      assign stated_enable[g] = edge_stated_enable[g];
    end else begin : g_pin
      assign stated_enable[g] = memory_enable[g];
    end
    initial stated_known[g] = 1'b1;
  end

  assign stated_enable[DEPTH_GATE] = memory_enable[WALK_WRITE_GATE];
  assign stated_enable[READY_GATE] = !partition_reset_n[0] || memory_enable[WALK_READ_GATE]
                                     || memory_enable[WALK_WRITE_GATE];

  // Register port selections and operation state of the table controller
  // in the RTL's encoding, which the kept registers hold
  localparam logic [4:0] SEL_HASH_SEED       = 5'd1;
  localparam logic [4:0] SEL_EDGE0_LO        = 5'd4;
  localparam logic [4:0] SEL_EDGE0_HI        = 5'd5;
  localparam logic [4:0] SEL_EDGE1_LO        = 5'd6;
  localparam logic [4:0] SEL_EDGE1_HI        = 5'd7;
  localparam logic [4:0] SEL_ACTION_DATA     = 5'd13;
  localparam logic [4:0] SEL_FENCE           = 5'd16;
  localparam logic [4:0] SEL_NAMES_IN        = 5'd17;
  localparam logic [4:0] SEL_RESULTS_OUT     = 5'd18;
  localparam logic [4:0] SEL_ECC_CORRECTED   = 5'd19;
  localparam logic [4:0] SEL_ECC_UNCORRECTED = 5'd20;
  localparam logic [3:0] OP_STAGE_WRITE      = 4'd3;
  localparam logic [3:0] OP_ACT_WAIT         = 4'd9;

  // A register write that is no command, to the selected register
  wire table_reset = !partition_reset_n[0];
  wire plain_write = table_access_pending && regs_creq_we;

  `define WRITE_OF(select) (plain_write && table_access_sel == select)

  assign stated_enable[QUEUE_GATE]       = |sched_complete_valid;
  assign stated_enable[FENCE_GATE]       = table_reset || `WRITE_OF(SEL_FENCE) || |sched_complete_valid;
  assign stated_enable[ROW_WDATA_GATE]   = table_op_state == OP_STAGE_WRITE;
  assign stated_enable[HASH_SEED_GATE]   = table_reset || `WRITE_OF(SEL_HASH_SEED);
  assign stated_enable[EDGE0_LO_GATE]    = table_reset || `WRITE_OF(SEL_EDGE0_LO);
  assign stated_enable[EDGE0_HI_GATE]    = table_reset || `WRITE_OF(SEL_EDGE0_HI);
  assign stated_enable[EDGE1_LO_GATE]    = table_reset || `WRITE_OF(SEL_EDGE1_LO);
  assign stated_enable[EDGE1_HI_GATE]    = table_reset || `WRITE_OF(SEL_EDGE1_HI);
  assign stated_enable[ACTION_DATA_GATE] = table_reset || `WRITE_OF(SEL_ACTION_DATA)
                                           || (table_op_state == OP_ACT_WAIT && complete_act_rvalid);
  assign stated_enable[NAMES_IN_GATE]    = table_reset || `WRITE_OF(SEL_NAMES_IN) || front_name_accepted;
  assign stated_enable[RESULTS_OUT_GATE] = table_reset || `WRITE_OF(SEL_RESULTS_OUT) || complete_result_sent;
  assign stated_enable[CORRECTED_GATE]   = table_reset || `WRITE_OF(SEL_ECC_CORRECTED)
                                           || sched_edge_corrected != 2'd0 || complete_act_corrected;
  assign stated_enable[UNCORRECTED_GATE] = table_reset || `WRITE_OF(SEL_ECC_UNCORRECTED)
                                           || sched_edge_uncorrected != 2'd0 || complete_act_uncorrected;
  assign stated_enable[ECC_LAST_GATE]    = table_reset || sched_edge_err_valid;

  initial begin
    foreach (KEPT_GATES[k]) begin
      stated_known[KEPT_GATES[k]] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Cycle by cycle check
  // -------------------------------------------------------------------------
  // Every clock tree leaf of the zero-delay netlist rises in the time step of
  // the root, in no fixed order, so each gate is read at the falling edge of
  // its own clock pin: its pins as they stand for the next rising edge, and
  // the gated clock's rising edges since the previous falling edge.
  logic [GATES-1:0] enable_seen;
  logic [GATES-1:0] test_seen;
  logic [GATES-1:0] memory_seen;
  logic [GATES-1:0] stated_seen;
  logic [GATES-1:0] reset_seen;
  bit   [GATES-1:0] sampled = '0;
  longint           judged_edges [GATES];
  longint           reset_cycles [GATES];

  initial begin
    foreach (judged_edges[g]) begin
      judged_edges[g] = 0;
      reset_cycles[g] = 0;
    end
  end

  function automatic void judge_gate(int g, int rose);
    bit open;
    bit cell_open;
    open = (rose != 0);
    judged_edges[g]++;
    if ($isunknown({enable_seen[g], test_seen[g], memory_seen[g], reset_seen[g]})) begin
      gate_error(g, $sformatf("has an unknown pin (ENA %b, SE %b, memory enable %b, partition reset %b)",
                              enable_seen[g], test_seen[g], memory_seen[g], reset_seen[g]));
      return;
    end
    cell_open = enable_seen[g] || test_seen[g];
    if (rose > 1) begin
      gate_error(g, $sformatf("gave %0d rising edges in one cycle", rose));
    end
    if (test_seen[g]) begin
      gate_error(g, "has SE high in mission mode");
    end
    if (open && !cell_open) begin
      gate_error(g, "pulsed with ENA and SE low");
    end else if (!open && cell_open) begin
      gate_error(g, "gave no pulse with ENA high");
    end
    if (memory_seen[g] && !open) begin
      gate_error(g, "closed in a cycle where its memory is enabled");
    end

    if (stated_known[g]) begin
      if ($isunknown(stated_seen[g])) begin
        gate_error(g, "has an unknown stated enable");
      end else if (stated_seen[g] && !open) begin
        gate_error(g, "closed while its stated enable is asserted");
      end else if (open && !stated_seen[g]) begin
        gate_error(g, "open while its stated enable is not asserted");
      end
    end
    if (RESET_TERM[g] && !reset_seen[g]) begin
      reset_cycles[g]++;
      if (!open) begin
        gate_error(g, "closed in a core reset");
      end
    end
    if (g < PORT_GATES && open && !reset_seen[g]) begin
      reset_open[g / 4]++;
    end

    if (open) begin
      open_cycles[g]++;
      if (memory_seen[g]) begin
        access_cycles[g]++;
      end
    end
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_judge
    localparam int BANK = (g < PORT_GATES) ? g / 8 : 0;

    always @(negedge gate_clock[g]) begin
      int rose;
      rose          = rises[g] - seen_rises[g];
      seen_rises[g] = rises[g];
      if (watching && sampled[g]) begin
        judge_gate(g, rose);
      end
      sampled[g]     = watching;
      enable_seen[g] = gate_enable[g];
      test_seen[g]   = gate_test[g];
      memory_seen[g] = memory_enable[g];
      stated_seen[g] = stated_enable[g];
      reset_seen[g]  = partition_reset_n[BANK];
    end
  end

  task automatic watch_from_reset();
    fork
      begin
        wait (partition_reset_n === 4'hF);
        @(negedge name_clk);
        watching = 1'b1;
      end
    join_none
  endtask

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------
  function automatic string share(longint count, longint total);
    return $sformatf("%0.3f%%", 100.0 * real'(count) / real'(total > 0 ? total : 1));
  endfunction

  // Each memory gate must have passed an access, and each gate with a reset
  // term met a core reset.
  function automatic int report_gates();
    int     errors;
    longint judged;
    string  check;
    errors = 0;
    judged = 0;
    foreach (gate_errors[g]) begin
      errors += gate_errors[g];
      judged += judged_edges[g];
    end
    $display("%0d gate edges judged", judged);
    for (int g = 0; g < GATES; g++) begin
      check = (g < PORT_GATES) ? "ports" : (g < MEMORY_GATES) ? "sram" : stated_known[g] ? "kept" : RESET_TERM[g] ? "reset" : "cell";
      $display("GATE %-58s %-5s edges %6d open %7s access %7s in reset %4d", gate_name[g], check, judged_edges[g],
               share(open_cycles[g], judged_edges[g]), share(access_cycles[g], judged_edges[g]), reset_cycles[g]);
      errors += gate_verdict(g, g < MEMORY_GATES);
      if (RESET_TERM[g] && reset_cycles[g] == 0) begin
        $display("COVER FAIL %s: no core reset met", gate_name[g]);
        errors++;
      end
    end
    for (int k = 0; k < LOCATIONS; k++) begin
      $display("COVER u_bank%0d channel %0d: gate openings with the partition in reset: %0d", k / 2, k % 2, reset_open[k]);
    end
    return errors;
  endfunction

endmodule
