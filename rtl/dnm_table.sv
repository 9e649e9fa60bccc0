// =============================================================================
// dnm_table.sv : table controller and core-side registers
// =============================================================================

module dnm_table
  import dnm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_por,
  input  logic         scan_en,
  output logic [15:0]  hash_seed,
  output logic         accept_enable,
  output logic         rowop_valid,
  output logic [1:0]   rowop_op,
  output logic [1:0]   rowop_bank,
  output logic         rowop_chan,
  output logic [35:0]  rowop_key,
  output logic         rowop_all,
  input  logic         rowop_ready,
  input  logic         rowop_done,
  output logic [3:0]   tbl_valid,
  output logic         tbl_we,
  output logic [3:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_rvalid,
  input  logic [127:0] tbl_rdata,
  input  logic [1:0]   complete_valid,
  input  logic [11:0]  complete_slot,
  input  logic [63:0]  busy_slots,
  output logic         act_req_valid,
  output logic         act_req_we,
  output logic [11:0]  act_req_index,
  output logic [38:0]  act_req_wdata,
  input  logic         act_req_ready,
  input  logic         act_rvalid,
  input  logic [38:0]  act_rdata,
  input  logic         name_accepted,
  input  logic         result_sent,
  input  logic [1:0]   edge_corrected,
  input  logic [1:0]   edge_uncorrected,
  input  logic         edge_err_valid,
  input  logic [7:0]   edge_err_row,
  input  logic         edge_err_chan,
  input  logic [1:0]   edge_err_bank,
  input  logic         act_corrected,
  input  logic         act_uncorrected,
  input  logic         creq_valid,
  input  logic         creq_we,
  input  logic [15:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         cresp_valid,
  output logic [31:0]  cresp_rdata,
  output logic         cresp_err
);

  // ---------------------------------------------------------------------------
  // Register selection
  // ---------------------------------------------------------------------------
  typedef enum logic [4:0] {
    SEL_NONE,
    SEL_HASH_SEED,
    SEL_STATUS,
    SEL_CLEAR,
    SEL_EDGE0_LO,
    SEL_EDGE0_HI,
    SEL_EDGE1_LO,
    SEL_EDGE1_HI,
    SEL_ROW_CMD,
    SEL_ROW_DATA0,
    SEL_ROW_DATA1,
    SEL_ROW_DATA2,
    SEL_ROW_DATA3,
    SEL_ACTION_DATA,
    SEL_ACTION_CODE,
    SEL_ACTION_CMD,
    SEL_FENCE,
    SEL_NAMES_IN,
    SEL_RESULTS_OUT,
    SEL_ECC_CORRECTED,
    SEL_ECC_UNCORRECTED,
    SEL_ECC_LAST
  } select_t;

  function automatic select_t decode(input logic [15:0] address);
    case (address)
      16'h0100: return SEL_HASH_SEED;
      16'h0104: return SEL_STATUS;
      16'h0108: return SEL_CLEAR;
      16'h0110: return SEL_EDGE0_LO;
      16'h0114: return SEL_EDGE0_HI;
      16'h0118: return SEL_EDGE1_LO;
      16'h011C: return SEL_EDGE1_HI;
      16'h0120: return SEL_ROW_CMD;
      16'h0130: return SEL_ROW_DATA0;
      16'h0134: return SEL_ROW_DATA1;
      16'h0138: return SEL_ROW_DATA2;
      16'h013C: return SEL_ROW_DATA3;
      16'h0140: return SEL_ACTION_DATA;
      16'h0144: return SEL_ACTION_CODE;
      16'h0148: return SEL_ACTION_CMD;
      16'h0150: return SEL_FENCE;
      16'h0160: return SEL_NAMES_IN;
      16'h0164: return SEL_RESULTS_OUT;
      16'h0168: return SEL_ECC_CORRECTED;
      16'h016C: return SEL_ECC_UNCORRECTED;
      16'h0170: return SEL_ECC_LAST;
      default:  return SEL_NONE;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OP_IDLE,
    OP_SWEEP,
    OP_SWEEP_DRAIN,
    OP_STAGE_WRITE,
    OP_STAGE_FENCE,
    OP_ROW_ISSUE,
    OP_ROW_WAIT,
    OP_STAGE_READ,
    OP_ACT_ISSUE,
    OP_ACT_WAIT
  } op_state_t;

  op_state_t    op_state;
  logic         sweep_busy;
  logic         op_respond;
  logic         row_raw;
  logic [2:0]   issue_count;
  logic [1:0]   read_count;
  logic [8:0]   rowop_outstanding;
  logic [3:0]   bank_select;

  logic         access_pending;
  select_t      access_sel;
  logic         is_command;
  logic         plain_write;
  logic         command_start;
  logic         command_now;
  logic         op_finish;
  logic         row_load;
  logic         action_load;
  logic [31:0]  read_data;

  logic [31:0]  edge0_lo;
  logic [31:0]  edge0_hi;
  logic [31:0]  edge1_lo;
  logic [31:0]  edge1_hi;
  logic [31:0]  row_data [4];
  logic [31:0]  action_data;
  logic [6:0]   action_code;
  logic [63:0]  fence_slots;
  logic [31:0]  names_in;
  logic [31:0]  results_out;
  logic [31:0]  ecc_corrected;
  logic [31:0]  ecc_uncorrected;
  logic [31:0]  ecc_last;

  logic [1:0]   command_op;
  logic [127:0] encoded_row;
  logic [38:0]  encoded_action;
  logic         rowop_taken;
  logic         row_busy;

  // ---------------------------------------------------------------------------
  // Access pipeline
  // ---------------------------------------------------------------------------
  // The request fields from the crossing stay stable until the response, so
  // only the decoded selection is registered here.
  assign is_command    = (access_sel == SEL_ROW_CMD)
                      || (access_sel == SEL_ACTION_CMD)
                      || (access_sel == SEL_CLEAR);
  assign plain_write   = access_pending && creq_we && !is_command;
  assign command_start = access_pending && creq_we && is_command
                      && (op_state == OP_IDLE) && !sweep_busy;
  assign command_op    = creq_wdata[14:13];

  // Commands that finish at once: CLEAR without bit 0, and ROW_CMD op 0
  assign command_now = command_start
                    && (((access_sel == SEL_CLEAR) && !creq_wdata[0])
                     || ((access_sel == SEL_ROW_CMD) && (command_op == OP_LOOKUP)));

  always_comb begin
    case (access_sel)
      SEL_HASH_SEED:       read_data = {16'h0, hash_seed};
      SEL_STATUS:          read_data = {29'h0, row_busy, |fence_slots, sweep_busy};
      SEL_EDGE0_LO:        read_data = edge0_lo;
      SEL_EDGE0_HI:        read_data = edge0_hi;
      SEL_EDGE1_LO:        read_data = edge1_lo;
      SEL_EDGE1_HI:        read_data = edge1_hi;
      SEL_ROW_DATA0:       read_data = row_data[0];
      SEL_ROW_DATA1:       read_data = row_data[1];
      SEL_ROW_DATA2:       read_data = row_data[2];
      SEL_ROW_DATA3:       read_data = row_data[3];
      SEL_ACTION_DATA:     read_data = action_data;
      SEL_ACTION_CODE:     read_data = {25'h0, action_code};
      SEL_FENCE:           read_data = {31'h0, |fence_slots};
      SEL_NAMES_IN:        read_data = names_in;
      SEL_RESULTS_OUT:     read_data = results_out;
      SEL_ECC_CORRECTED:   read_data = ecc_corrected;
      SEL_ECC_UNCORRECTED: read_data = ecc_uncorrected;
      SEL_ECC_LAST:        read_data = ecc_last;
      default:             read_data = 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_sel     <= SEL_NONE;
      cresp_valid    <= 1'b0;
    end else begin
      cresp_valid <= 1'b0;

      if (creq_valid) begin
        access_pending <= 1'b1;
        access_sel     <= decode(creq_addr);
      end else if (access_pending && !creq_we) begin
        access_pending <= 1'b0;
        cresp_valid    <= 1'b1;
      end else if (plain_write) begin
        access_pending <= 1'b0;
        cresp_valid    <= 1'b1;
      end else if (command_start) begin
        access_pending <= 1'b0;
        if (command_now) begin
          cresp_valid <= 1'b1;
        end
      end else if (op_finish && op_respond) begin
        cresp_valid <= 1'b1;
      end
    end
  end

  // Response fields, clocked on a reset or an answer. A command that starts
  // a longer operation is never answered in its own cycle, since op_finish
  // is low in OP_IDLE.
  logic respond;
  logic response_clk;

  assign respond = !creq_valid
                && ((access_pending && !creq_we) || plain_write || command_now || (op_finish && op_respond));

  dnm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      cresp_err   <= 1'b0;
      cresp_rdata <= '0;
    end else if (!creq_valid) begin
      if (access_pending && !creq_we) begin
        cresp_err   <= (access_sel == SEL_NONE);
        cresp_rdata <= read_data;
      end else if (plain_write) begin
        cresp_err   <= (access_sel == SEL_NONE);
        cresp_rdata <= '0;
      end else if (command_now) begin
        cresp_err   <= (access_sel == SEL_ROW_CMD);
        cresp_rdata <= '0;
      end else if (op_finish && op_respond) begin
        cresp_err   <= 1'b0;
        cresp_rdata <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Plain registers
  // ---------------------------------------------------------------------------
  // Each register is clocked only on a reset or its own load
  logic write_hash_seed;
  logic write_edge0_lo;
  logic write_edge0_hi;
  logic write_edge1_lo;
  logic write_edge1_hi;
  logic write_action_data;
  logic write_action_code;
  logic hash_seed_clk;
  logic edge0_lo_clk;
  logic edge0_hi_clk;
  logic edge1_lo_clk;
  logic edge1_hi_clk;
  logic action_data_clk;
  logic row_data_clk;

  assign write_hash_seed   = plain_write && (access_sel == SEL_HASH_SEED);
  assign write_edge0_lo    = plain_write && (access_sel == SEL_EDGE0_LO);
  assign write_edge0_hi    = plain_write && (access_sel == SEL_EDGE0_HI);
  assign write_edge1_lo    = plain_write && (access_sel == SEL_EDGE1_LO);
  assign write_edge1_hi    = plain_write && (access_sel == SEL_EDGE1_HI);
  assign write_action_data = plain_write && (access_sel == SEL_ACTION_DATA);
  assign write_action_code = plain_write && (access_sel == SEL_ACTION_CODE);

  // Hash seed
  dnm_clock_gate u_hash_seed_gate (
    .clk         (clk),
    .enable      (!rst_n || write_hash_seed),
    .test_enable (scan_en),
    .gated_clk   (hash_seed_clk)
  );

  always_ff @(posedge hash_seed_clk) begin
    if (!rst_n) begin
      hash_seed <= '0;
    end else if (write_hash_seed) begin
      hash_seed <= creq_wdata[15:0];
    end
  end

  // Edge words
  dnm_clock_gate u_edge0_lo_gate (
    .clk         (clk),
    .enable      (!rst_n || write_edge0_lo),
    .test_enable (scan_en),
    .gated_clk   (edge0_lo_clk)
  );

  dnm_clock_gate u_edge0_hi_gate (
    .clk         (clk),
    .enable      (!rst_n || write_edge0_hi),
    .test_enable (scan_en),
    .gated_clk   (edge0_hi_clk)
  );

  dnm_clock_gate u_edge1_lo_gate (
    .clk         (clk),
    .enable      (!rst_n || write_edge1_lo),
    .test_enable (scan_en),
    .gated_clk   (edge1_lo_clk)
  );

  dnm_clock_gate u_edge1_hi_gate (
    .clk         (clk),
    .enable      (!rst_n || write_edge1_hi),
    .test_enable (scan_en),
    .gated_clk   (edge1_hi_clk)
  );

  always_ff @(posedge edge0_lo_clk) begin
    if (!rst_n) begin
      edge0_lo <= '0;
    end else if (write_edge0_lo) begin
      edge0_lo <= creq_wdata;
    end
  end

  always_ff @(posedge edge0_hi_clk) begin
    if (!rst_n) begin
      edge0_hi <= '0;
    end else if (write_edge0_hi) begin
      edge0_hi <= creq_wdata;
    end
  end

  always_ff @(posedge edge1_lo_clk) begin
    if (!rst_n) begin
      edge1_lo <= '0;
    end else if (write_edge1_lo) begin
      edge1_lo <= creq_wdata;
    end
  end

  always_ff @(posedge edge1_hi_clk) begin
    if (!rst_n) begin
      edge1_hi <= '0;
    end else if (write_edge1_hi) begin
      edge1_hi <= creq_wdata;
    end
  end

  // Action data, written or read back
  dnm_clock_gate u_action_data_gate (
    .clk         (clk),
    .enable      (!rst_n || write_action_data || action_load),
    .test_enable (scan_en),
    .gated_clk   (action_data_clk)
  );

  always_ff @(posedge action_data_clk) begin
    if (!rst_n) begin
      action_data <= '0;
    end else if (action_load) begin
      action_data <= act_rdata[31:0];
    end else if (write_action_data) begin
      action_data <= creq_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_code <= '0;
    end else if (action_load) begin
      action_code <= act_rdata[38:32];
    end else if (write_action_code) begin
      action_code <= creq_wdata[6:0];
    end
  end

  // Row read words
  dnm_clock_gate u_row_data_gate (
    .clk         (clk),
    .enable      (!rst_n || row_load),
    .test_enable (scan_en),
    .gated_clk   (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    if (!rst_n) begin
      for (int word = 0; word < 4; word++) begin
        row_data[word] <= '0;
      end
    end else if (row_load) begin
      row_data[read_count] <= tbl_rdata[32*rowop_bank +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation engine
  // ---------------------------------------------------------------------------
  // EDGE*_HI bits [31:25] are ignored unless the row is written raw. The
  // EDGE registers cannot change while a row command runs, because the
  // register port waits for its answer, so the words are encoded as sent.
  assign encoded_row = row_raw
                     ? {edge1_hi, edge1_lo, edge0_hi, edge0_lo}
                     : {edge_encode({edge1_hi[24:0], edge1_lo}), edge_encode({edge0_hi[24:0], edge0_lo})};

  assign encoded_action = creq_wdata[13]
                        ? {action_code, action_data}
                        : action_encode(action_data);

  assign rowop_taken = rowop_valid && rowop_ready;
  assign row_busy    = (op_state == OP_STAGE_WRITE)
                    || (op_state == OP_STAGE_FENCE)
                    || (op_state == OP_ROW_ISSUE)
                    || (op_state == OP_ROW_WAIT)
                    || (op_state == OP_STAGE_READ);
  assign row_load    = (op_state == OP_STAGE_READ) && tbl_rvalid[rowop_bank];
  assign action_load = (op_state == OP_ACT_WAIT) && act_rvalid;

  always_comb begin
    case (op_state)
      OP_SWEEP_DRAIN: op_finish = (rowop_outstanding == '0);
      OP_ROW_WAIT:    op_finish = rowop_done && (rowop_op != OP_ROW_READ);
      OP_STAGE_READ:  op_finish = row_load && (read_count == 2'd3);
      OP_ACT_ISSUE:   op_finish = act_req_ready && act_req_we;
      OP_ACT_WAIT:    op_finish = act_rvalid;
      default:        op_finish = 1'b0;
    endcase
  end

  always_comb begin
    bank_select = '0;
    bank_select[rowop_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state      <= OP_IDLE;
      sweep_busy    <= core_por;
      op_respond    <= 1'b0;
      row_raw       <= 1'b0;
      issue_count   <= '0;
      read_count    <= '0;
      rowop_valid   <= 1'b0;
      rowop_op      <= OP_LOOKUP;
      rowop_bank    <= '0;
      rowop_chan    <= 1'b0;
      rowop_all     <= 1'b0;
      tbl_valid     <= '0;
      tbl_we        <= 1'b0;
      tbl_addr      <= '0;
      act_req_valid <= 1'b0;
    end else begin
      tbl_valid <= '0;

      case (op_state)
        OP_IDLE: begin
          if (sweep_busy) begin
            op_state    <= OP_SWEEP;
            rowop_valid <= 1'b1;
            rowop_op    <= OP_ROW_CLEAR;
            rowop_all   <= 1'b1;
          end else if (command_start && !command_now) begin
            op_respond <= 1'b1;
            case (access_sel)
              SEL_CLEAR: begin
                sweep_busy <= 1'b1;
              end
              SEL_ROW_CMD: begin
                rowop_op    <= command_op;
                rowop_bank  <= creq_wdata[12:11];
                rowop_chan  <= creq_wdata[10];
                rowop_all   <= 1'b0;
                row_raw     <= creq_wdata[15];
                issue_count <= '0;
                read_count  <= '0;
                if (command_op == OP_ROW_WRITE) begin
                  op_state <= OP_STAGE_WRITE;
                end else begin
                  op_state    <= OP_ROW_ISSUE;
                  rowop_valid <= 1'b1;
                end
              end
              default: begin
                op_state      <= OP_ACT_ISSUE;
                act_req_valid <= 1'b1;
              end
            endcase
          end
        end

        // Power-on and CLEAR sweep: every row of every channel, one per launch
        OP_SWEEP: begin
          if (rowop_taken && (rowop_key[7:0] == 8'hFF)) begin
            op_state    <= OP_SWEEP_DRAIN;
            rowop_valid <= 1'b0;
          end
        end

        OP_SWEEP_DRAIN: begin
          if (op_finish) begin
            op_state   <= OP_IDLE;
            sweep_busy <= 1'b0;
            rowop_all  <= 1'b0;
            op_respond <= 1'b0;
          end
        end

        // Four staging words, then a read of word 0 whose answer shows that
        // the bus, whatever its latency, has delivered every write.
        OP_STAGE_WRITE: begin
          tbl_valid   <= bank_select;
          tbl_addr    <= {2'b00, issue_count[1:0]};
          tbl_we      <= !issue_count[2];
          issue_count <= issue_count + 3'd1;
          if (issue_count[2]) begin
            op_state <= OP_STAGE_FENCE;
          end
        end

        OP_STAGE_FENCE: begin
          if (tbl_rvalid[rowop_bank]) begin
            op_state    <= OP_ROW_ISSUE;
            rowop_valid <= 1'b1;
          end
        end

        OP_ROW_ISSUE: begin
          if (rowop_taken) begin
            op_state    <= OP_ROW_WAIT;
            rowop_valid <= 1'b0;
          end
        end

        OP_ROW_WAIT: begin
          if (rowop_done) begin
            if (rowop_op == OP_ROW_READ) begin
              op_state    <= OP_STAGE_READ;
              issue_count <= '0;
              read_count  <= '0;
            end else begin
              op_state   <= OP_IDLE;
              op_respond <= 1'b0;
            end
          end
        end

        OP_STAGE_READ: begin
          if (!issue_count[2]) begin
            tbl_valid   <= bank_select;
            tbl_we      <= 1'b0;
            tbl_addr    <= {2'b00, issue_count[1:0]};
            issue_count <= issue_count + 3'd1;
          end
          if (row_load) begin
            read_count <= read_count + 2'd1;
          end
          if (op_finish) begin
            op_state   <= OP_IDLE;
            op_respond <= 1'b0;
          end
        end

        OP_ACT_ISSUE: begin
          if (act_req_ready) begin
            act_req_valid <= 1'b0;
            if (act_req_we) begin
              op_state   <= OP_IDLE;
              op_respond <= 1'b0;
            end else begin
              op_state <= OP_ACT_WAIT;
            end
          end
        end

        OP_ACT_WAIT: begin
          if (op_finish) begin
            op_state   <= OP_IDLE;
            op_respond <= 1'b0;
          end
        end

        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // Row key, cleared for a sweep, loaded by a row command and stepped by
  // the sweep
  logic rowop_key_load;
  logic rowop_key_clk;

  assign rowop_key_load = !rst_n
                       || ((op_state == OP_IDLE) && sweep_busy)
                       || (command_start && !command_now && (access_sel == SEL_ROW_CMD))
                       || ((op_state == OP_SWEEP) && rowop_taken);

  dnm_clock_gate u_rowop_key_gate (
    .clk         (clk),
    .enable      (rowop_key_load),
    .test_enable (scan_en),
    .gated_clk   (rowop_key_clk)
  );

  always_ff @(posedge rowop_key_clk) begin
    if (!rst_n) begin
      rowop_key <= '0;
    end else if (op_state == OP_IDLE) begin
      if (sweep_busy) begin
        rowop_key <= '0;
      end else if (command_start && !command_now && (access_sel == SEL_ROW_CMD)) begin
        rowop_key <= {26'h0, creq_wdata[9:0]};
      end
    end else if ((op_state == OP_SWEEP) && rowop_taken && (rowop_key[7:0] != 8'hFF)) begin
      rowop_key[7:0] <= rowop_key[7:0] + 8'd1;
    end
  end

  // Action request, loaded when an action command starts
  logic action_start;
  logic action_request_clk;
  logic action_wdata_clk;
  logic row_wdata_clk;

  assign action_start = command_start && (access_sel == SEL_ACTION_CMD);

  dnm_clock_gate u_action_request_gate (
    .clk         (clk),
    .enable      (!rst_n || action_start),
    .test_enable (scan_en),
    .gated_clk   (action_request_clk)
  );

  always_ff @(posedge action_request_clk) begin
    if (!rst_n) begin
      act_req_we    <= 1'b0;
      act_req_index <= '0;
    end else if (action_start) begin
      act_req_we    <= !creq_wdata[12];
      act_req_index <= creq_wdata[11:0];
    end
  end

  // Data registers of the engine, loaded when a command starts
  dnm_clock_gate u_action_wdata_gate (
    .clk         (clk),
    .enable      (action_start),
    .test_enable (scan_en),
    .gated_clk   (action_wdata_clk)
  );

  always_ff @(posedge action_wdata_clk) begin
    if (command_start && (access_sel == SEL_ACTION_CMD)) begin
      act_req_wdata <= encoded_action;
    end
  end

  dnm_clock_gate u_row_wdata_gate (
    .clk         (clk),
    .enable      (op_state == OP_STAGE_WRITE),
    .test_enable (scan_en),
    .gated_clk   (row_wdata_clk)
  );

  always_ff @(posedge row_wdata_clk) begin
    if (op_state == OP_STAGE_WRITE) begin
      tbl_wdata <= encoded_row[32*issue_count[1:0] +: 32];
    end
  end

  // Row operations launched and not yet answered
  logic outstanding_clk;

  dnm_clock_gate u_rowop_outstanding_gate (
    .clk         (clk),
    .enable      (!rst_n || rowop_taken || rowop_done),
    .test_enable (scan_en),
    .gated_clk   (outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (!rst_n) begin
      rowop_outstanding <= '0;
    end else begin
      rowop_outstanding <= rowop_outstanding + 9'(rowop_taken) - 9'(rowop_done);
    end
  end

  assign accept_enable = ~sweep_busy;

  // ---------------------------------------------------------------------------
  // Fence
  // ---------------------------------------------------------------------------
  logic [63:0] completed;

  always_comb begin
    completed = '0;
    if (complete_valid[0]) begin
      completed[complete_slot[5:0]] = 1'b1;
    end
    if (complete_valid[1]) begin
      completed[complete_slot[11:6]] = 1'b1;
    end
  end

  // Fence mask, clocked on a reset, a fence write or a completion
  logic fence_write;
  logic fence_clk;

  assign fence_write = plain_write && (access_sel == SEL_FENCE);

  dnm_clock_gate u_fence_gate (
    .clk         (clk),
    .enable      (!rst_n || fence_write || complete_valid[0] || complete_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    if (!rst_n) begin
      fence_slots <= '0;
    end else if (fence_write) begin
      fence_slots <= busy_slots & ~completed;
    end else begin
      fence_slots <= fence_slots & ~completed;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A write that clears a counter wins over an event in the same cycle
  logic clear_names;
  logic clear_results;
  logic clear_corrected;
  logic clear_uncorrected;

  assign clear_names       = plain_write && (access_sel == SEL_NAMES_IN);
  assign clear_results     = plain_write && (access_sel == SEL_RESULTS_OUT);
  assign clear_corrected   = plain_write && (access_sel == SEL_ECC_CORRECTED);
  assign clear_uncorrected = plain_write && (access_sel == SEL_ECC_UNCORRECTED);

  logic names_clk;
  logic results_clk;
  logic corrected_clk;
  logic uncorrected_clk;
  logic last_error_clk;

  // Names in
  dnm_clock_gate u_names_in_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_names || name_accepted),
    .test_enable (scan_en),
    .gated_clk   (names_clk)
  );

  always_ff @(posedge names_clk) begin
    if (!rst_n) begin
      names_in <= '0;
    end else if (clear_names) begin
      names_in <= '0;
    end else begin
      names_in <= names_in + 32'(name_accepted);
    end
  end

  // Results out
  dnm_clock_gate u_results_out_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_results || result_sent),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (!rst_n) begin
      results_out <= '0;
    end else if (clear_results) begin
      results_out <= '0;
    end else begin
      results_out <= results_out + 32'(result_sent);
    end
  end

  // Corrected errors
  dnm_clock_gate u_ecc_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_corrected || (edge_corrected != 2'd0) || act_corrected),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
    end else if (clear_corrected) begin
      ecc_corrected <= '0;
    end else begin
      ecc_corrected <= ecc_corrected + 32'(edge_corrected) + 32'(act_corrected);
    end
  end

  // Uncorrectable errors
  dnm_clock_gate u_ecc_uncorrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_uncorrected || (edge_uncorrected != 2'd0) || act_uncorrected),
    .test_enable (scan_en),
    .gated_clk   (uncorrected_clk)
  );

  always_ff @(posedge uncorrected_clk) begin
    if (!rst_n) begin
      ecc_uncorrected <= '0;
    end else if (clear_uncorrected) begin
      ecc_uncorrected <= '0;
    end else begin
      ecc_uncorrected <= ecc_uncorrected + 32'(edge_uncorrected) + 32'(act_uncorrected);
    end
  end

  // Last uncorrectable edge error
  dnm_clock_gate u_ecc_last_gate (
    .clk         (clk),
    .enable      (!rst_n || edge_err_valid),
    .test_enable (scan_en),
    .gated_clk   (last_error_clk)
  );

  always_ff @(posedge last_error_clk) begin
    if (!rst_n) begin
      ecc_last <= '0;
    end else if (edge_err_valid) begin
      ecc_last <= {1'b1, 20'h0, edge_err_bank, edge_err_chan, edge_err_row};
    end
  end

endmodule
