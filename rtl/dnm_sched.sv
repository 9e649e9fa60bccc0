// =============================================================================
// dnm_sched.sv : walk scheduler, issue lane and response stage
// =============================================================================

module dnm_sched
  import dnm_pkg::*;
#(
  parameter int BUCKET_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slot offer
  output logic         free_valid,
  output logic [5:0]   free_slot,
  input  logic         free_take,

  // Context write
  input  logic         ctx_we,
  input  logic [5:0]   ctx_addr,
  input  logic [63:0]  ctx_wdata0,
  input  logic [63:0]  ctx_wdata1,
  input  logic [63:0]  ctx_wdata2,
  input  logic [63:0]  ctx_wdata3,

  // First-step launch
  input  logic         launch_valid,
  input  logic [5:0]   launch_slot,
  input  logic [19:0]  launch_label,
  input  logic [3:0]   launch_count,
  input  logic         launch_trunc,
  input  logic         launch_err,
  output logic         launch_ready,

  // Table controller
  input  logic [15:0]  hash_seed,
  input  logic         rowop_valid,
  input  logic [1:0]   rowop_op,
  input  logic [1:0]   rowop_bank,
  input  logic         rowop_chan,
  input  logic [35:0]  rowop_key,
  input  logic         rowop_all,
  output logic         rowop_ready,
  output logic         rowop_done,
  output logic [1:0]   complete_valid,
  output logic [11:0]  complete_slot,
  output logic [63:0]  busy_slots,
  output logic [1:0]   edge_corrected,
  output logic [1:0]   edge_uncorrected,
  output logic         edge_err_valid,
  output logic [7:0]   edge_err_row,
  output logic         edge_err_chan,
  output logic [1:0]   edge_err_bank,

  // Partition requests, channel n = 2 * partition + channel
  output logic [7:0]   req_valid,
  output logic [15:0]  req_op,
  output logic [287:0] req_key,
  output logic [71:0]  req_id,

  // Partition responses
  input  logic [7:0]   rsp_valid,
  input  logic [71:0]  rsp_id,
  input  logic [7:0]   rsp_hit,
  input  logic [111:0] rsp_child,
  input  logic [95:0]  rsp_rule,
  input  logic [7:0]   rsp_rule_valid,
  input  logic [7:0]   rsp_wildcard,
  input  logic [15:0]  rsp_err,

  // Completion payload
  output logic [23:0]  complete_rule,
  output logic [1:0]   complete_matched,
  output logic [1:0]   complete_wildcard,
  output logic [1:0]   complete_error,

  // Completion reads of context SRAMs 2 and 3
  input  logic         ctx_read_valid,
  input  logic [5:0]   ctx_read_slot,
  output logic         ctx_read_grant,
  input  logic         slot_release,
  output logic [31:0]  ctx_flow_tag,
  output logic         ctx_name_error
);

  localparam int BUCKET_BITS = (BUCKET_ENTRIES == 8) ? 8 : 9;

  // Registers from the request register to the inbound station: this one,
  // the outbound station, four in the partition and the inbound station
  localparam int FLIGHT_STAGES = 7;

  localparam int LANE  = 0;
  localparam int FRONT = 1;

  // Completion queue entries, as in the completion unit
  localparam int QUEUE_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Step in flight
  // ---------------------------------------------------------------------------
  // Slot and depth come back in the response id, so the pipes leave them out
  typedef struct packed {
    logic [3:0]            count;
    logic                  trunc;
    logic                  last;
    logic [RULE_BITS-1:0]  best_rule;
    logic                  best_valid;
    logic                  best_wildcard;
    logic [1:0]            bank;
  } flight_t;

  typedef struct packed {
    logic [3:0] count;
    logic       trunc;
    logic [1:0] bank;
  } first_t;

  // A step at the response stage, with its id
  typedef struct packed {
    logic [5:0]            slot;
    logic [2:0]            depth;
    logic [3:0]            count;
    logic                  trunc;
    logic                  last;
    logic [RULE_BITS-1:0]  best_rule;
    logic                  best_valid;
    logic                  best_wildcard;
    logic [1:0]            bank;
  } done_t;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [63:0] ready_q;
  logic [63:0] active_q;
  logic [63:0] free_q;
  logic [2:0]  depth_q [64];
  logic [63:0] deep;

  logic        offer_valid_q;
  logic [5:0]  offer_slot_q;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      deep[slot] = depth_q[slot][2];
    end
  end

  assign free_valid = offer_valid_q;
  assign free_slot  = offer_slot_q;
  assign busy_slots = active_q;

  // ---------------------------------------------------------------------------
  // Completion reads against deep steps
  // ---------------------------------------------------------------------------
  // Steps at depth 4 to 7 read context SRAM 2 or 3, which completions also
  // read. A deep step that lost to a completion read twice is favoured for
  // one cycle, ahead of a row operation too, so its wait stays bounded.
  logic        lookup_stop_q;
  logic        favour_deep_q;
  logic        deep_lost_q;
  logic        deep_ready;
  logic        deep_lost;
  logic [63:0] step_request;

  assign deep_ready     = |(ready_q & deep);
  assign ctx_read_grant = ctx_read_valid && !favour_deep_q;
  assign deep_lost      = ctx_read_grant && deep_ready && !lookup_stop_q;

  always_comb begin
    step_request = ready_q;
    if (lookup_stop_q) begin
      step_request = '0;
    end else if (favour_deep_q) begin
      step_request = ready_q & deep;
    end else if (ctx_read_grant) begin
      step_request = ready_q & ~deep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deep_lost_q   <= 1'b0;
      favour_deep_q <= 1'b0;
    end else begin
      deep_lost_q   <= deep_lost && !deep_lost_q;
      favour_deep_q <= deep_lost && deep_lost_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue lane pick (c0)
  // ---------------------------------------------------------------------------
  logic [63:0] grant;
  logic [5:0]  grant_slot;
  logic        grant_valid;
  logic        lane_rowop;
  logic        lane_step;
  logic [2:0]  grant_depth;

  dnm_round_robin #(.WIDTH(64)) u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .request     (step_request),
    .advance     (lane_step),
    .grant       (grant),
    .grant_index (grant_slot),
    .grant_valid (grant_valid)
  );

  // Row operations take the lane, except in a favoured cycle
  assign lane_rowop  = rowop_valid && !(favour_deep_q && grant_valid);
  assign lane_step   = grant_valid && !lane_rowop;
  assign rowop_ready = lane_rowop;

  always_comb begin
    grant_depth = '0;
    for (int slot = 0; slot < 64; slot++) begin
      grant_depth = grant_depth | ({3{grant[slot]}} & depth_q[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // Walk-state and context SRAMs
  // ---------------------------------------------------------------------------
  logic        walk_write;
  logic [5:0]  walk_write_slot;
  logic [63:0] walk_write_word;
  logic [63:0] walk_word;
  logic [63:0] ctx_word [4];
  logic [3:0]  ctx_read;
  logic [5:0]  ctx_read_addr [4];
  logic [63:0] ctx_write_word [4];

  assign ctx_write_word[0] = ctx_wdata0;
  assign ctx_write_word[1] = ctx_wdata1;
  assign ctx_write_word[2] = ctx_wdata2;
  assign ctx_write_word[3] = ctx_wdata3;

  // Word k of a slot holds labels 2k and 2k+1
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      ctx_read[word]      = lane_step && grant_depth[2:1] == 2'(word);
      ctx_read_addr[word] = grant_slot;
    end
    for (int word = 2; word < 4; word++) begin
      ctx_read[word]      = ctx_read[word] || ctx_read_grant;
      ctx_read_addr[word] = ctx_read_grant ? ctx_read_slot : grant_slot;
    end
  end

  dnm_ctx_ram u_walk (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (walk_write),
    .read_clock_enable  (lane_step),
    .write_enable       (walk_write),
    .write_addr         (walk_write_slot),
    .write_data         (walk_write_word),
    .read_enable        (lane_step),
    .read_addr          (grant_slot),
    .read_data          (walk_word)
  );

  dnm_ctx_ram u_ctx0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (ctx_we),
    .read_clock_enable  (ctx_read[0]),
    .write_enable       (ctx_we),
    .write_addr         (ctx_addr),
    .write_data         (ctx_write_word[0]),
    .read_enable        (ctx_read[0]),
    .read_addr          (ctx_read_addr[0]),
    .read_data          (ctx_word[0])
  );

  dnm_ctx_ram u_ctx1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (ctx_we),
    .read_clock_enable  (ctx_read[1]),
    .write_enable       (ctx_we),
    .write_addr         (ctx_addr),
    .write_data         (ctx_write_word[1]),
    .read_enable        (ctx_read[1]),
    .read_addr          (ctx_read_addr[1]),
    .read_data          (ctx_word[1])
  );

  dnm_ctx_ram u_ctx2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (ctx_we),
    .read_clock_enable  (ctx_read[2]),
    .write_enable       (ctx_we),
    .write_addr         (ctx_addr),
    .write_data         (ctx_write_word[2]),
    .read_enable        (ctx_read[2]),
    .read_addr          (ctx_read_addr[2]),
    .read_data          (ctx_word[2])
  );

  dnm_ctx_ram u_ctx3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (ctx_we),
    .read_clock_enable  (ctx_read[3]),
    .write_enable       (ctx_we),
    .write_addr         (ctx_addr),
    .write_data         (ctx_write_word[3]),
    .read_enable        (ctx_read[3]),
    .read_addr          (ctx_read_addr[3]),
    .read_data          (ctx_word[3])
  );

  // Flow tag and name status for the completion, valid the cycle after a grant
  assign ctx_flow_tag   = {ctx_word[3][55:40], ctx_word[2][55:40]};
  assign ctx_name_error = ctx_word[3][61];

  // ---------------------------------------------------------------------------
  // Issue register (c0 to c1)
  // ---------------------------------------------------------------------------
  logic         issue_step_q;
  logic         issue_rowop_q;
  logic [5:0]   issue_slot_q;
  logic [2:0]   issue_depth_q;
  logic [1:0]   issue_op_q;
  logic [1:0]   issue_bank_q;
  logic         issue_chan_q;
  logic         issue_all_q;
  logic [35:0]  issue_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_step_q  <= 1'b0;
      issue_rowop_q <= 1'b0;
    end else begin
      issue_step_q  <= lane_step;
      issue_rowop_q <= lane_rowop;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_step) begin
      issue_slot_q  <= grant_slot;
      issue_depth_q <= grant_depth;
    end
  end

  // Row operation fields, clocked only when one takes the lane
  logic rowop_clk;

  dnm_clock_gate u_issue_rowop_gate (
    .clk         (clk),
    .enable      (lane_rowop),
    .test_enable (scan_en),
    .gated_clk   (rowop_clk)
  );

  always_ff @(posedge rowop_clk) begin
    if (lane_rowop) begin
      issue_op_q   <= rowop_op;
      issue_bank_q <= rowop_bank;
      issue_chan_q <= rowop_chan;
      issue_all_q  <= rowop_all;
      issue_key_q  <= rowop_key;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane step hash (c1)
  // ---------------------------------------------------------------------------
  logic [63:0]          label_word;
  logic [19:0]          lane_label;
  logic [13:0]          lane_node;
  logic [3:0]           lane_count;
  logic                 lane_trunc;
  logic                 lane_last;
  logic [1:0]           lane_bank;
  logic [35:0]          lane_key0;
  logic [35:0]          lane_key1;

  assign label_word = ctx_word[issue_depth_q[2:1]];
  assign lane_label = issue_depth_q[0] ? label_word[39:20] : label_word[19:0];
  assign lane_node  = walk_word[13:0];
  assign lane_count = walk_word[20:17];
  assign lane_trunc = walk_word[21];
  assign lane_last  = {1'b0, issue_depth_q} + 4'd1 == lane_count;

  dnm_step_hash #(.BUCKET_ENTRIES(BUCKET_ENTRIES)) u_lane_hash (
    .parent (lane_node),
    .label  (lane_label),
    .seed   (hash_seed),
    .bank   (lane_bank),
    .key0   (lane_key0),
    .key1   (lane_key1)
  );

  // ---------------------------------------------------------------------------
  // First steps from the front end
  // ---------------------------------------------------------------------------
  localparam int LAUNCH_BITS = 6 + 20 + 4 + 1 + 1;

  logic                     front_valid;
  logic [LAUNCH_BITS-1:0]   front_head;
  logic [1:0]               front_count_used;
  logic [5:0]               front_slot;
  logic [19:0]              front_label;
  logic [3:0]               front_count;
  logic                     front_trunc;
  logic                     front_err;
  logic                     front_last;
  logic                     front_issue;
  logic                     front_lookup;
  logic                     front_ended;
  logic [FLIGHT_STAGES-1:0] first_step_q;
  logic [1:0]               front_bank;
  logic [35:0]              front_key0;
  logic [35:0]              front_key1;
  logic                     walk_write_free;
  logic                     partition_free;
  logic                     front_move;
  logic                     front_stalled_q;

  // The buffer takes a launch every cycle and lets the front end run ahead of
  // a partition conflict by one name.
  dnm_fifo #(.WIDTH(LAUNCH_BITS), .DEPTH(2), .CLOCK_GATE(1'b1)) u_launch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (launch_valid && launch_ready),
    .push_data  ({launch_slot, launch_label, launch_count, launch_trunc, launch_err}),
    .pop        (front_issue || front_move),
    .head       (front_head),
    .head_valid (front_valid),
    .count      (front_count_used)
  );

  assign launch_ready = front_count_used != 2'd2;
  assign {front_slot, front_label, front_count, front_trunc, front_err} = front_head;
  assign front_last = front_count == 4'd1;

  dnm_step_hash #(.BUCKET_ENTRIES(BUCKET_ENTRIES)) u_front_hash (
    .parent ('0),
    .label  (front_label),
    .seed   (hash_seed),
    .bank   (front_bank),
    .key0   (front_key0),
    .key1   (front_key1)
  );

  // At most one walk-state write per cycle: a first step goes beside a lane
  // step only if one of the two is the name's last label.
  assign walk_write_free = !issue_step_q || lane_last || front_last;

  always_comb begin
    partition_free = 1'b1;
    if (issue_step_q) begin
      partition_free = lane_bank != front_bank;
    end else if (issue_rowop_q) begin
      partition_free = !issue_all_q && issue_bank_q != front_bank;
    end
  end

  // A name error takes no lookup. It completes at once, in a cycle where no
  // first step reaches the response stage.
  assign front_issue  = front_valid && !lookup_stop_q && !front_move
                        && (front_err ? !first_step_q[FLIGHT_STAGES-1] : walk_write_free && partition_free);
  assign front_lookup = front_issue && !front_err;
  assign front_ended  = front_issue && front_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_stalled_q <= 1'b0;
    end else begin
      front_stalled_q <= front_valid && !front_issue && !front_move;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers (c1)
  // ---------------------------------------------------------------------------
  // Both channels of a partition share the key's upper bits and the id, so
  // one register drives the two channels' ports
  localparam int UPPER_BITS = KEY_BITS - BUCKET_BITS;

  logic [7:0]             req_valid_q;
  logic [1:0]             req_op_q     [4];
  logic [BUCKET_BITS-1:0] req_bucket_q [8];
  logic [UPPER_BITS-1:0]  req_upper_q  [4];
  logic [8:0]             req_id_q     [4];
  logic [7:0]             rowop_here;
  logic [3:0]             rowop_part;
  logic [3:0]             lane_here;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      lane_here[part] = issue_step_q && lane_bank == 2'(part);
      for (int chan = 0; chan < 2; chan++) begin
        rowop_here[2*part+chan] = issue_rowop_q
                                  && (issue_all_q || (issue_bank_q == 2'(part) && issue_chan_q == 1'(chan)));
      end
      rowop_part[part] = rowop_here[2*part] || rowop_here[2*part+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        for (int chan = 0; chan < 2; chan++) begin
          req_valid_q[2*part+chan] <= rowop_here[2*part+chan] || lane_here[part]
                                      || (front_lookup && front_bank == 2'(part));
        end
      end
    end
  end

  // Key, id and operation are loaded every cycle: only valid channels are
  // sampled. A row operation on one channel leaves the other one idle.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      req_op_q[part] <= rowop_part[part] ? issue_op_q : OP_LOOKUP;
      if (rowop_part[part]) begin
        req_upper_q[part]      <= issue_key_q[KEY_BITS-1:BUCKET_BITS];
        req_bucket_q[2*part]   <= issue_key_q[BUCKET_BITS-1:0];
        req_bucket_q[2*part+1] <= issue_key_q[BUCKET_BITS-1:0];
        req_id_q[part]         <= '0;
      end else if (lane_here[part]) begin
        req_upper_q[part]      <= lane_key0[KEY_BITS-1:BUCKET_BITS];
        req_bucket_q[2*part]   <= lane_key0[BUCKET_BITS-1:0];
        req_bucket_q[2*part+1] <= lane_key1[BUCKET_BITS-1:0];
        req_id_q[part]         <= {issue_slot_q, issue_depth_q};
      end else begin
        req_upper_q[part]      <= front_key0[KEY_BITS-1:BUCKET_BITS];
        req_bucket_q[2*part]   <= front_key0[BUCKET_BITS-1:0];
        req_bucket_q[2*part+1] <= front_key1[BUCKET_BITS-1:0];
        req_id_q[part]         <= {front_slot, 3'd0};
      end
    end
  end

  always_comb begin
    for (int chan = 0; chan < 8; chan++) begin
      req_valid[chan]        = req_valid_q[chan];
      req_op[2*chan +: 2]    = req_op_q[chan/2];
      req_key[36*chan +: 36] = {req_upper_q[chan/2], req_bucket_q[chan]};
      req_id[9*chan +: 9]    = req_id_q[chan/2];
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight pipes (c1 to c7)
  // ---------------------------------------------------------------------------
  logic [FLIGHT_STAGES-1:0] lane_step_q;
  logic [FLIGHT_STAGES-1:0] lane_rowop_q;
  flight_t                  lane_flight_q  [FLIGHT_STAGES];
  first_t                   first_flight_q [FLIGHT_STAGES];
  flight_t                  lane_in;
  first_t                   first_in;

  always_comb begin
    lane_in.count         = lane_count;
    lane_in.trunc         = lane_trunc;
    lane_in.last          = lane_last;
    lane_in.best_rule     = walk_word[33:22];
    lane_in.best_valid    = walk_word[34];
    lane_in.best_wildcard = walk_word[35];
    lane_in.bank          = lane_bank;

    first_in.count = front_count;
    first_in.trunc = front_trunc;
    first_in.bank  = front_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step_q  <= '0;
      lane_rowop_q <= '0;
      first_step_q <= '0;
    end else begin
      lane_step_q  <= {lane_step_q[FLIGHT_STAGES-2:0], issue_step_q};
      lane_rowop_q <= {lane_rowop_q[FLIGHT_STAGES-2:0], issue_rowop_q};
      first_step_q <= {first_step_q[FLIGHT_STAGES-2:0], front_lookup};
    end
  end

  always_ff @(posedge clk) begin
    lane_flight_q[0]  <= lane_in;
    first_flight_q[0] <= first_in;
    for (int stage = 1; stage < FLIGHT_STAGES; stage++) begin
      lane_flight_q[stage]  <= lane_flight_q[stage-1];
      first_flight_q[stage] <= first_flight_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Response stage (c8)
  // ---------------------------------------------------------------------------
  done_t                done_entry    [2];
  flight_t              lane_done;
  first_t               first_done;
  logic [8:0]           done_id       [2];
  logic [1:0]           done_step;
  logic [1:0]           done_other;
  logic [1:0]           hit;
  logic [13:0]          hit_child     [2];
  logic [RULE_BITS-1:0] hit_rule      [2];
  logic [1:0]           hit_rule_valid;
  logic [1:0]           hit_wildcard;
  logic [1:0]           seen_corrected;
  logic [1:0]           seen_uncorrected [2];
  logic [1:0]           take_rule;
  logic [1:0]           walk_final;
  logic [1:0]           walk_continue;
  logic [1:0]           walk_error;
  logic [RULE_BITS-1:0] best_rule     [2];
  logic [1:0]           best_valid;
  logic [1:0]           best_wildcard;

  // Responses by channel
  logic [7:0]           channel_hit;
  logic [13:0]          channel_child [8];
  logic [RULE_BITS-1:0] channel_rule  [8];
  logic [7:0]           channel_corrected;
  logic [7:0]           channel_uncorrected;

  always_comb begin
    for (int chan = 0; chan < 8; chan++) begin
      channel_hit[chan]         = rsp_valid[chan] && rsp_hit[chan];
      channel_child[chan]       = rsp_child[14*chan +: 14];
      channel_rule[chan]        = rsp_rule[12*chan +: 12];
      channel_corrected[chan]   = rsp_valid[chan] && rsp_err[2*chan];
      channel_uncorrected[chan] = rsp_valid[chan] && rsp_err[2*chan+1];
    end
  end

  always_comb begin
    lane_done  = lane_flight_q[FLIGHT_STAGES-1];
    first_done = first_flight_q[FLIGHT_STAGES-1];

    // Both channels of a partition return the step's id
    done_id[LANE]  = rsp_id[18*lane_done.bank +: 9];
    done_id[FRONT] = rsp_id[18*first_done.bank +: 9];

    done_entry[LANE].slot          = done_id[LANE][8:3];
    done_entry[LANE].depth         = done_id[LANE][2:0];
    done_entry[LANE].count         = lane_done.count;
    done_entry[LANE].trunc         = lane_done.trunc;
    done_entry[LANE].last          = lane_done.last;
    done_entry[LANE].best_rule     = lane_done.best_rule;
    done_entry[LANE].best_valid    = lane_done.best_valid;
    done_entry[LANE].best_wildcard = lane_done.best_wildcard;
    done_entry[LANE].bank          = lane_done.bank;

    // A name error ends in the cycle it leaves the launch buffer
    done_entry[FRONT]       = '0;
    done_entry[FRONT].slot  = first_step_q[FLIGHT_STAGES-1] ? done_id[FRONT][8:3] : front_slot;
    done_entry[FRONT].count = first_done.count;
    done_entry[FRONT].trunc = first_done.trunc;
    done_entry[FRONT].last  = first_done.count == 4'd1;
    done_entry[FRONT].bank  = first_done.bank;

    done_step[LANE]                = lane_step_q[FLIGHT_STAGES-1];
    done_step[FRONT]               = first_step_q[FLIGHT_STAGES-1];
    done_other[LANE]               = lane_rowop_q[FLIGHT_STAGES-1];
    done_other[FRONT]              = front_ended;

    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] chan0;
      logic [2:0] chan1;
      chan0 = {done_entry[lane].bank, 1'b0};
      chan1 = {done_entry[lane].bank, 1'b1};

      // Merge the two channels, channel 0 first
      hit[lane] = channel_hit[chan0] || channel_hit[chan1];
      if (channel_hit[chan0]) begin
        hit_child[lane]      = channel_child[chan0];
        hit_rule[lane]       = channel_rule[chan0];
        hit_rule_valid[lane] = rsp_rule_valid[chan0];
        hit_wildcard[lane]   = rsp_wildcard[chan0];
      end else begin
        hit_child[lane]      = channel_child[chan1];
        hit_rule[lane]       = channel_rule[chan1];
        hit_rule_valid[lane] = rsp_rule_valid[chan1];
        hit_wildcard[lane]   = rsp_wildcard[chan1];
      end
      seen_corrected[lane]      = channel_corrected[chan0] || channel_corrected[chan1];
      seen_uncorrected[lane][0] = channel_uncorrected[chan0];
      seen_uncorrected[lane][1] = channel_uncorrected[chan1];

      // Exact rules only on the name's last label
      take_rule[lane] = hit[lane] && hit_rule_valid[lane]
                        && (hit_wildcard[lane] || (done_entry[lane].last && !done_entry[lane].trunc));
      best_rule[lane]     = take_rule[lane] ? hit_rule[lane] : done_entry[lane].best_rule;
      best_valid[lane]    = take_rule[lane] || done_entry[lane].best_valid;
      best_wildcard[lane] = take_rule[lane] ? hit_wildcard[lane] : done_entry[lane].best_wildcard;

      walk_final[lane]    = done_step[lane] && (!hit[lane] || done_entry[lane].last);
      walk_continue[lane] = done_step[lane] && hit[lane] && !done_entry[lane].last;
      walk_error[lane]    = !hit[lane] && |seen_uncorrected[lane];
    end
  end

  // Walk-state write: the launch rules allow one continuing walk per cycle
  logic        writer;
  logic [63:0] continue_word;
  logic [63:0] move_word;

  assign writer        = walk_continue[LANE] ? 1'(LANE) : 1'(FRONT);
  assign continue_word = {28'd0,
                          best_wildcard[writer],
                          best_valid[writer],
                          best_rule[writer],
                          done_entry[writer].trunc,
                          done_entry[writer].count,
                          done_entry[writer].depth + 3'd1,
                          hit_child[writer]};
  assign move_word     = {42'd0, front_trunc, front_count, 3'd0, 14'd0};

  // A first step that waits with the launch buffer full moves to the lane.
  // Its walk state is written as a depth-0 step from the root, so the front
  // end keeps taking names while first steps are blocked (back-pressure,
  // busy partitions). The move waits for a cycle with no step at the
  // response stage, which keeps the late response path out of its select.
  assign front_move      = front_stalled_q && front_valid && !front_err && front_count_used == 2'd2
                           && !lane_step_q[FLIGHT_STAGES-1] && !first_step_q[FLIGHT_STAGES-1];
  assign walk_write      = |walk_continue || front_move;
  assign walk_write_slot = front_move ? front_slot : done_entry[writer].slot;
  assign walk_write_word = front_move ? move_word : continue_word;

  // ---------------------------------------------------------------------------
  // Completions and counters (registered)
  // ---------------------------------------------------------------------------
  logic [1:0]  complete_valid_q;
  logic [11:0] complete_slot_q;
  logic [23:0] complete_rule_q;
  logic [1:0]  complete_matched_q;
  logic [1:0]  complete_wildcard_q;
  logic [1:0]  complete_error_q;
  logic        rowop_done_q;
  logic [1:0]  edge_corrected_q;
  logic [1:0]  edge_uncorrected_q;
  logic        edge_err_valid_q;
  logic [7:0]  edge_err_row_q;
  logic        edge_err_chan_q;
  logic [1:0]  edge_err_bank_q;
  logic [1:0]  lookup_corrected;
  logic [1:0]  lookup_uncorrected;
  logic [1:0]  complete_now;
  logic        reporter;

  always_comb begin
    complete_now[LANE]  = walk_final[LANE];
    complete_now[FRONT] = walk_final[FRONT] || done_other[FRONT];
    for (int lane = 0; lane < 2; lane++) begin
      lookup_corrected[lane]   = done_step[lane] && seen_corrected[lane];
      lookup_uncorrected[lane] = done_step[lane] && |seen_uncorrected[lane];
    end
  end

  // The lane's error is reported when both lookups see one
  assign reporter = lookup_uncorrected[LANE] ? 1'(LANE) : 1'(FRONT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid_q   <= '0;
      rowop_done_q       <= 1'b0;
      edge_corrected_q   <= '0;
      edge_uncorrected_q <= '0;
      edge_err_valid_q   <= 1'b0;
    end else begin
      complete_valid_q   <= complete_now;
      rowop_done_q       <= done_other[LANE];
      edge_corrected_q   <= 2'(lookup_corrected[0]) + 2'(lookup_corrected[1]);
      edge_uncorrected_q <= 2'(lookup_uncorrected[0]) + 2'(lookup_uncorrected[1]);
      edge_err_valid_q   <= |lookup_uncorrected;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      complete_slot_q[6*lane +: 6]   <= done_entry[lane].slot;
      complete_rule_q[12*lane +: 12] <= best_rule[lane];
      complete_matched_q[lane]       <= best_valid[lane] && done_step[lane];
      complete_wildcard_q[lane]      <= best_wildcard[lane];
      complete_error_q[lane]         <= walk_error[lane] && done_step[lane];
    end
  end

  // Location of the last uncorrectable error, clocked only when one is seen
  logic edge_error_clk;

  dnm_clock_gate u_edge_error_gate (
    .clk         (clk),
    .enable      (lookup_uncorrected[0] || lookup_uncorrected[1]),
    .test_enable (scan_en),
    .gated_clk   (edge_error_clk)
  );

  always_ff @(posedge edge_error_clk) begin
    if (|lookup_uncorrected) begin
      edge_err_bank_q <= done_entry[reporter].bank;
      edge_err_chan_q <= !seen_uncorrected[reporter][0];
      edge_err_row_q  <= {2'b00, done_entry[reporter].slot};
    end
  end

  assign complete_valid    = complete_valid_q;
  assign complete_slot     = complete_slot_q;
  assign complete_rule     = complete_rule_q;
  assign complete_matched  = complete_matched_q;
  assign complete_wildcard = complete_wildcard_q;
  assign complete_error    = complete_error_q;
  assign rowop_done        = rowop_done_q;
  assign edge_corrected    = edge_corrected_q;
  assign edge_uncorrected  = edge_uncorrected_q;
  assign edge_err_valid    = edge_err_valid_q;
  assign edge_err_row      = edge_err_row_q;
  assign edge_err_chan     = edge_err_chan_q;
  assign edge_err_bank     = edge_err_bank_q;

  // ---------------------------------------------------------------------------
  // Completion queue reservation
  // ---------------------------------------------------------------------------
  // Every step from its issue until it continues, and every walk end until the
  // completion unit releases its slot, holds one queue entry. The stop looks
  // at last cycle's count, so it leaves room for two cycles of two issues.
  logic [4:0] reserved_q;
  logic [4:0] reserved_next;
  logic [1:0] reserve_add;
  logic [1:0] reserve_drop;

  assign reserve_add   = 2'(lane_step) + 2'(front_issue);
  assign reserve_drop  = 2'(walk_continue[LANE]) + 2'(walk_continue[FRONT]) + 2'(slot_release);
  assign reserved_next = reserved_q + 5'(reserve_add) - 5'(reserve_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q    <= '0;
      lookup_stop_q <= 1'b0;
    end else begin
      reserved_q    <= reserved_next;
      lookup_stop_q <= reserved_q > 5'(QUEUE_DEPTH - 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot bookkeeping
  // ---------------------------------------------------------------------------
  logic [63:0] free_first;
  logic [5:0]  free_first_slot;
  logic        free_found;
  logic        offer_load;
  logic [63:0] ready_set;
  logic [63:0] continue_set;
  logic [63:0] move_set;
  logic [63:0] ready_clear;
  logic [63:0] slot_taken;
  logic [63:0] slot_freed;
  logic [63:0] slot_completed;

  dnm_first_one #(.WIDTH(64)) u_free (
    .request (free_q),
    .first   (free_first),
    .index   (free_first_slot),
    .found   (free_found)
  );

  // The offered slot leaves the free set while it is offered
  assign offer_load = !offer_valid_q || free_take;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      continue_set[slot]   = |walk_continue && done_entry[writer].slot == 6'(slot);
      move_set[slot]       = front_move && front_slot == 6'(slot);
      ready_set[slot]      = continue_set[slot] || move_set[slot];
      ready_clear[slot]    = lane_step && grant[slot];
      slot_taken[slot]     = offer_valid_q && free_take && offer_slot_q == 6'(slot);
      slot_freed[slot]     = slot_release && ctx_read_slot == 6'(slot);
      slot_completed[slot] = (complete_now[LANE] && done_entry[LANE].slot == 6'(slot))
                             || (complete_now[FRONT] && done_entry[FRONT].slot == 6'(slot));
    end
  end

  // Ready slots, clocked on a reset, a lane step or a walk-state write
  logic ready_clk;

  dnm_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (!rst_n || lane_step || walk_write),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= (ready_q & ~ready_clear) | ready_set;
    end
  end

  // The active and free sets and the offer stay on the free clock, because
  // they take free_take from the name port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= '0;
      free_q        <= '1;
      offer_valid_q <= 1'b0;
    end else begin
      active_q <= (active_q | slot_taken) & ~slot_completed;
      free_q   <= (free_q & ~(offer_load ? free_first : '0)) | slot_freed;
      if (offer_load) begin
        offer_valid_q <= free_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_slot_q <= free_first_slot;
    end
  end

  // Slot depths, clocked only on a walk-state write
  logic depth_clk;

  dnm_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (walk_write),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (continue_set[slot]) begin
        depth_q[slot] <= continue_word[16:14];
      end else if (move_set[slot]) begin
        depth_q[slot] <= 3'd0;
      end
    end
  end

endmodule
