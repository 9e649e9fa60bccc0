// =============================================================================
// pll_1g.sv : behavioural model of the core clock PLL
// =============================================================================

module pll_1g (
  input  logic       ref_clk,
  input  logic       rst,
  input  logic       bypass,
  input  logic [5:0] div,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 32;

  realtime last_edge;
  realtime ref_period;
  logic    oscillator;
  int      lock_count;

  // Reference period measurement
  initial begin
    last_edge  = 0.0;
    ref_period = 0.0;
  end

  always @(posedge ref_clk) begin
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // Lock counter
  always @(posedge ref_clk) begin
    if (rst !== 1'b0) begin
      lock_count <= 0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end
  end

  assign lock = (rst === 1'b0) && (lock_count >= LOCK_CYCLES);

  // Output oscillator
  // The half period is taken again on every edge, so a new divider after a
  // reset is followed from the first cycle.
  initial begin
    oscillator = 1'b0;
    forever begin
      if (rst !== 1'b0 || ref_period == 0.0 || div == 6'd0) begin
        oscillator = 1'b0;
        @(posedge ref_clk or negedge rst);
      end else begin
        #(ref_period / (2.0 * real'(div)));
        oscillator = ~oscillator;
      end
    end
  end

  assign clk_out = bypass ? ref_clk : (oscillator & (rst === 1'b0));

  // Divider must only move while the PLL is held in reset. The check starts
  // at the first reset, because the pins are undefined at power-up.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge rst) begin
    reset_seen = 1'b1;
  end

  always @(div) begin
    if (reset_seen && rst === 1'b0 && bypass === 1'b0) begin
      $error("pll_1g: divider changed to %0d while the PLL runs", div);
    end
  end

endmodule
