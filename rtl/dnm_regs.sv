// =============================================================================
// dnm_regs.sv : register port, PLL control and core crossing
// =============================================================================

module dnm_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_por,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        pll_rst,
  output logic        pll_bypass,
  output logic [5:0]  pll_div,
  input  logic        pll_lock,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_stop_req,
  output logic        creq_valid,
  output logic        creq_we,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cresp_valid,
  input  logic [31:0] cresp_rdata,
  input  logic        cresp_err,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Identification (interface specification, section 6.2): device code
  // 0x444E4D ("DNM") in [31:8], revision in [7:0], 0x04 from release 4.1
  localparam logic [23:0] ID_DEVICE     = 24'h444E4D;
  localparam logic [7:0]  ID_REVISION   = 8'h04;
  localparam logic [31:0] ID_VALUE      = {ID_DEVICE, ID_REVISION};
  localparam logic [5:0]  DIV_DEFAULT   = 6'd10;
  localparam int          POR_HOLD_BITS = 5;

  // ---------------------------------------------------------------------------
  // Crossing signals
  // ---------------------------------------------------------------------------
  // Request fields, written by the register side and read by the core side
  logic        cross_we;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        request_seq;
  // Response fields, written by the core side and read by the register side
  logic [31:0] response_rdata;
  logic        response_err;
  logic        answer_seq;
  // Realignment handshake after a core reset
  logic        realign_req;
  logic        realign_ack;

  // Register side views
  logic        answer_seq_seen;
  logic        realign_req_seen;
  logic        core_rst_seen_n;
  logic        lock_seen;
  logic        core_in_reset;

  dnm_sync #(.WIDTH(4)) u_reg_side_sync (
    .clk (reg_clk),
    .d   ({answer_seq, realign_req, core_rst_n, pll_lock}),
    .q   ({answer_seq_seen, realign_req_seen, core_rst_seen_n, lock_seen})
  );

  assign core_in_reset = ~core_rst_seen_n;

  // Core side views
  logic        request_seq_seen;
  logic        realign_ack_seen;

  dnm_sync #(.WIDTH(2)) u_core_side_sync (
    .clk (core_clk),
    .d   ({request_seq, realign_ack}),
    .q   ({request_seq_seen, realign_ack_seen})
  );

  // ---------------------------------------------------------------------------
  // PLL control (power-on reset only)
  // ---------------------------------------------------------------------------
  // The stop request crosses to the core reset synchronizer, so it is a
  // state bit of its own (bit 0) and never a decode that could glitch.
  typedef enum logic [1:0] {
    PLL_RUN      = 2'b00,
    PLL_STOPPING = 2'b11,
    PLL_HELD     = 2'b01
  } pll_state_t;

  pll_state_t                 pll_state;
  logic                       ctrl_bypass;
  logic [5:0]                 ctrl_div;
  logic [POR_HOLD_BITS-1:0]   por_hold_count;
  logic                       pll_rst_q;
  logic                       pll_write;
  logic                       pll_stop_done;

  // The power-on reset is asserted at any time against reg_clk, so the
  // divider and bypass follow a registered copy of it, and only once the PLL
  // reset pin is already asserted. They never move in the same edge as the
  // pin while the PLL runs.
  logic reg_por_q;

  always_ff @(posedge reg_clk) begin
    reg_por_q <= reg_por;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_por) begin
      pll_state <= PLL_RUN;
      if (reg_por_q && pll_rst_q) begin
        ctrl_bypass <= 1'b0;
        ctrl_div    <= DIV_DEFAULT;
      end
    end else begin
      if (pll_write) begin
        ctrl_bypass <= reg_wdata[1];
        if (pll_state == PLL_HELD) begin
          ctrl_div <= reg_wdata[13:8];
        end
      end

      case (pll_state)
        PLL_RUN: begin
          if (pll_write && reg_wdata[0]) begin
            pll_state <= PLL_STOPPING;
          end
        end
        // In test mode the core reset ignores the stop request and the PLL
        // is already held in reset, so the stop is done at once.
        PLL_STOPPING: begin
          if (pll_write && !reg_wdata[0]) begin
            pll_state <= PLL_RUN;
          end else if (core_in_reset || test_mode) begin
            pll_state <= PLL_HELD;
          end
        end
        PLL_HELD: begin
          if (pll_write && !reg_wdata[0]) begin
            pll_state <= PLL_RUN;
          end
        end
        default: begin
          pll_state <= PLL_HELD;
        end
      endcase
    end
  end

  // The reset pin is registered, so it falls one cycle after a divider
  // write that releases the PLL and never moves in the same edge as div.
  always_ff @(posedge reg_clk) begin
    if (reg_por) begin
      por_hold_count <= POR_HOLD_BITS'(16);
      pll_rst_q      <= 1'b1;
    end else begin
      if (por_hold_count != '0) begin
        por_hold_count <= por_hold_count - 1'b1;
      end
      pll_rst_q <= (por_hold_count != '0) || (pll_state == PLL_HELD);
    end
  end

  assign pll_rst       = pll_rst_q | test_mode;
  assign pll_bypass    = ctrl_bypass | test_mode;
  assign pll_div       = ctrl_div;
  assign core_stop_req = pll_state[0];
  assign pll_stop_done = (pll_state == PLL_HELD);

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE_WAIT,
    PORT_PLL_WAIT
  } port_state_t;

  port_state_t port_state;
  logic        ack_q;
  logic        start;
  logic        is_id;
  logic        is_pll_ctrl;
  logic        is_pll_status;
  logic        is_core;
  logic        crossing_ready;
  logic        issue;

  // The two synchronizers can release one edge apart, so an access also
  // waits for the power-on reset to end, or a PLL_CTRL write would be lost.
  assign start         = reg_rst_n && !reg_por && reg_req && !ack_q && (port_state == PORT_IDLE);
  assign is_id         = (reg_addr == 16'h0000);
  assign is_pll_ctrl   = (reg_addr == 16'h0004);
  assign is_pll_status = (reg_addr == 16'h0008);
  // The core side decodes its own page and answers unaligned addresses
  // with an error
  assign is_core       = (reg_addr[15:8] == 8'h01);
  assign pll_write     = start && reg_we && is_pll_ctrl;

  // A new core-side access waits until every earlier request is answered
  // and the last core reset has been acknowledged through the realign
  // handshake.
  assign crossing_ready = (answer_seq_seen == request_seq)
                       && !realign_req_seen
                       && !realign_ack;

  assign issue = start && is_core && !core_in_reset && crossing_ready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      ack_q      <= 1'b0;
      reg_err    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      ack_q <= 1'b0;

      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            if (is_id) begin
              ack_q     <= 1'b1;
              reg_err   <= 1'b0;
              reg_rdata <= reg_we ? 32'h0 : ID_VALUE;
            end else if (is_pll_status) begin
              ack_q     <= 1'b1;
              reg_err   <= 1'b0;
              reg_rdata <= reg_we ? 32'h0 : {30'h0, core_in_reset, lock_seen};
            end else if (is_pll_ctrl) begin
              reg_err   <= 1'b0;
              reg_rdata <= '0;
              if (!reg_we) begin
                ack_q     <= 1'b1;
                reg_rdata <= {18'h0, ctrl_div, 6'h0, ctrl_bypass, core_stop_req};
              end else if (reg_wdata[0] && !pll_stop_done) begin
                port_state <= PORT_PLL_WAIT;
              end else begin
                ack_q <= 1'b1;
              end
            end else if (!is_core) begin
              ack_q     <= 1'b1;
              reg_err   <= 1'b1;
              reg_rdata <= '0;
            end else if (core_in_reset) begin
              ack_q     <= 1'b1;
              reg_err   <= 1'b1;
              reg_rdata <= '0;
            end else if (issue) begin
              port_state <= PORT_CORE_WAIT;
            end
          end
        end

        PORT_CORE_WAIT: begin
          if (answer_seq_seen == request_seq) begin
            port_state <= PORT_IDLE;
            ack_q      <= 1'b1;
            reg_err    <= response_err;
            reg_rdata  <= response_rdata;
          end
        end

        PORT_PLL_WAIT: begin
          if (pll_stop_done) begin
            port_state <= PORT_IDLE;
            ack_q      <= 1'b1;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  assign reg_ack = ack_q & reg_rst_n;

  // Request fields and sequence bit
  // The sequence bit is kept through a register-domain reset, so a late
  // answer to an abandoned request is recognised and discarded.
  always_ff @(posedge reg_clk) begin
    if (reg_por) begin
      request_seq <= 1'b0;
    end else if (issue) begin
      request_seq <= ~request_seq;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (issue) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // The acknowledge is held low while the core is seen in reset, so the
  // core raises its request during the reset and keeps it until it is out.
  always_ff @(posedge reg_clk) begin
    realign_ack <= realign_req_seen && !core_in_reset;
  end

  // ---------------------------------------------------------------------------
  // Core side of the crossing
  // ---------------------------------------------------------------------------
  // The state is the realign request itself, which crosses to the register
  // side, so it stays a single register bit.
  typedef enum logic {
    ALIGN_DONE      = 1'b0,
    ALIGN_WAIT_HIGH = 1'b1
  } align_state_t;

  align_state_t align_state;
  logic         core_busy;
  logic         core_issue;

  // After every core reset the core rejects requests until the register
  // side has acknowledged the reset, so no request crosses a core reset.
  // This also covers a reset too short to be seen in the register domain.
  // The request is raised in reset even while the acknowledge of the last
  // realignment still stands, and that acknowledge then serves this reset
  // too. Waiting for it to fall first left the register side idle in
  // between, so it took an access that the core then rejected.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_state <= ALIGN_WAIT_HIGH;
    end else if (realign_ack_seen) begin
      align_state <= ALIGN_DONE;
    end
  end

  assign realign_req = align_state;

  assign core_issue = core_rst_n
                   && (align_state == ALIGN_DONE)
                   && !core_busy
                   && (request_seq_seen != answer_seq);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy  <= 1'b0;
      creq_valid <= 1'b0;
      answer_seq <= request_seq_seen;
    end else begin
      creq_valid <= core_issue;

      if (align_state != ALIGN_DONE) begin
        if (request_seq_seen != answer_seq) begin
          answer_seq <= request_seq_seen;
        end
      end else if (core_issue) begin
        core_busy <= 1'b1;
      end else if (core_busy && cresp_valid) begin
        core_busy  <= 1'b0;
        answer_seq <= ~answer_seq;
      end
    end
  end

  // Response fields, clocked only when an answer is written. An answer
  // already given is left alone, also in a core reset, because the register
  // side may be sampling it.
  logic response_abandon;
  logic response_answer;
  logic response_clk;

  assign response_abandon = (request_seq_seen != answer_seq) && (!core_rst_n || (align_state != ALIGN_DONE));
  assign response_answer  = core_rst_n && (align_state == ALIGN_DONE) && core_busy && cresp_valid;

  dnm_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_abandon || response_answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_abandon) begin
      response_err   <= 1'b1;
      response_rdata <= '0;
    end else if (response_answer) begin
      response_err   <= cresp_err;
      response_rdata <= cresp_rdata;
    end
  end

  // Request fields, clocked only when a request is issued
  logic request_clk;

  dnm_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (core_issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_issue) begin
      creq_we    <= cross_we;
      creq_addr  <= cross_addr;
      creq_wdata <= cross_wdata;
    end
  end

endmodule
