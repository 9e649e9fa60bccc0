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

  // Divider check
  // The divider may move only while the PLL is held in reset. A move is
  // judged 1 ps later against the reset pin, because two pins driven from one
  // clock edge change in the same instant in any order, and a move in the
  // instant the pin rises is not yet held. The check starts when the PLL
  // leaves its first reset after time 0, because the pins are undefined at
  // power-up and a netlist from a random start settles at time 0.
  logic    reset_seen;
  realtime rst_rise;

  initial begin
    reset_seen = 1'b0;
    rst_rise   = 0.0;
  end

  always @(posedge rst) begin
    rst_rise = $realtime;
  end

  always @(negedge rst) begin
    if ($realtime > 0.0) begin
      reset_seen = 1'b1;
    end
  end

  always @(div) begin
    realtime moved;
    moved = $realtime;
    #(0.001);
    if (reset_seen && bypass === 1'b0 && (rst !== 1'b1 || rst_rise >= moved)) begin
      $error("pll_1g: divider changed to %0d at %0.3f ns while the PLL was not held in reset", div, moved);
    end
  end

endmodule
