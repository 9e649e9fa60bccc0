// =============================================================================
// dnm_resets.sv : core and register domain reset generation
// =============================================================================

module dnm_resets (
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic pll_lock,
  input  logic core_stop_req,
  input  logic test_mode,
  input  logic core_clk,
  input  logic reg_clk,
  output logic core_rst_n,
  output logic core_por,
  output logic reg_rst_n_sync,
  output logic reg_por
);

  // ---------------------------------------------------------------------------
  // Core domain reset
  // ---------------------------------------------------------------------------
  // The lock and stop conditions are left out in test mode, because the PLL
  // is then held in reset and bypassed.
  logic core_condition_n;
  logic power_off_n;

  assign power_off_n = rst_n | reg_rst_n;

  assign core_condition_n = test_mode ? rst_n : (rst_n & pll_lock & ~core_stop_req);

  dnm_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_in_n   (core_condition_n),
    .power_on_n (power_off_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register domain reset
  // ---------------------------------------------------------------------------
  dnm_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .power_on_n (power_off_n),
    .test_mode  (test_mode),
    .rst_out_n  (reg_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Power-on reset
  // ---------------------------------------------------------------------------
  logic reg_por_n;

  dnm_reset_sync u_por_sync (
    .clk        (reg_clk),
    .rst_in_n   (power_off_n),
    .power_on_n (power_off_n),
    .test_mode  (test_mode),
    .rst_out_n  (reg_por_n)
  );

  assign reg_por = ~reg_por_n;

  // ---------------------------------------------------------------------------
  // Power-on request to the core
  // ---------------------------------------------------------------------------
  // The PLL is held in reset during power-on, so the core clock is stopped and
  // cannot sample the condition itself. The register domain holds the request
  // until it has seen the core enter reset and leave it again.
  // The pending request crosses to the core, so it is state bit 0.
  typedef enum logic [1:0] {
    POR_IDLE         = 2'b00,
    POR_WAIT_ENTRY   = 2'b11,
    POR_WAIT_RELEASE = 2'b01
  } por_state_t;

  por_state_t por_state;
  logic       core_rst_seen_n;
  logic       por_pending;
  logic       core_por_sync;

  dnm_sync #(.WIDTH(1)) u_core_rst_seen (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_por) begin
      por_state <= POR_WAIT_ENTRY;
    end else begin
      case (por_state)
        POR_WAIT_ENTRY: begin
          if (core_rst_seen_n == 1'b0) begin
            por_state <= POR_WAIT_RELEASE;
          end
        end
        POR_WAIT_RELEASE: begin
          if (core_rst_seen_n == 1'b1) begin
            por_state <= POR_IDLE;
          end
        end
        default: begin
          por_state <= POR_IDLE;
        end
      endcase
    end
  end

  assign por_pending = por_state[0];

  dnm_sync #(.WIDTH(1)) u_core_por_sync (
    .clk (core_clk),
    .d   (por_pending),
    .q   (core_por_sync)
  );

  assign core_por = core_por_sync & ~test_mode;

endmodule
