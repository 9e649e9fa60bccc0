// =============================================================================
// scan_shift_tb.sv : shift a random pattern through every scan chain
// =============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, LENGTH and INVERT, traced from the netlist
  `include "scan_chains.svh"

  localparam int EXTRA = 64;

  // ---------------------------------------------------------------------------
  // Device in scan shift
  // ---------------------------------------------------------------------------
  logic              shift_clk = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  millau_dnm dut (
    .ref_clk   (shift_clk),
    .reg_clk   (shift_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  dnm_bank dut (
    .clk      (shift_clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Shift clock at 100 MHz
  always #5.0 shift_clk = ~shift_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  int shifts;
  bit pattern [CHAINS][];

  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = (LENGTH[chain] + EXTRA > shifts) ? LENGTH[chain] + EXTRA : shifts;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int position = 0; position < shifts; position++) begin
        pattern[chain][position] = 1'($urandom_range(1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Every flop starts unknown, so the first known value at a chain's output
  // marks the pattern's head, which must arrive after exactly LENGTH shifts.
  int first_known [CHAINS];
  int mismatches  [CHAINS];
  int compared    [CHAINS];
  int failures;

  initial begin
    #1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain]  = 0;
      compared[chain]    = 0;
      scan_in[chain]     = pattern[chain][0];
    end

    for (int count = 1; count <= shifts; count++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = count;
        end
        if (count >= LENGTH[chain] && count - LENGTH[chain] < shifts) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][count - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
          end
        end
        if (count < shifts) begin
          scan_in[chain] = pattern[chain][count];
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, first known after %5d shifts, %0d of %0d bits wrong",
               chain, LENGTH[chain], first_known[chain], mismatches[chain], compared[chain]);
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
        failures++;
        $error("scan: chain %0d failed", chain);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, each pattern arrived after exactly its chain's length", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
