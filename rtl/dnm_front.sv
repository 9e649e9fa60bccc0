// =============================================================================
// dnm_front.sv : name input, label hashing and first-step launch
// =============================================================================

module dnm_front
  import dnm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Name port
  input  logic         name_valid,
  output logic         name_ready,
  input  logic         name_first,
  input  logic         name_last,
  input  logic [3:0]   name_bytes,
  input  logic [127:0] name_data,
  input  logic [31:0]  name_tag,

  input  logic         accept_enable,

  // Slot offer
  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  output logic         free_take,

  // Context write
  output logic         ctx_we,
  output logic [5:0]   ctx_addr,
  output logic [63:0]  ctx_wdata0,
  output logic [63:0]  ctx_wdata1,
  output logic [63:0]  ctx_wdata2,
  output logic [63:0]  ctx_wdata3,

  // First-step launch
  output logic         launch_valid,
  output logic [5:0]   launch_slot,
  output logic [19:0]  launch_label,
  output logic [3:0]   launch_count,
  output logic         launch_trunc,
  output logic         launch_err,
  input  logic         launch_ready,

  output logic         name_accepted,
  input  logic         scan_en
);

  localparam int LAUNCH_DEPTH = 5;
  localparam int LAUNCH_BITS  = SLOT_BITS + LABEL_BITS + 6;

  // ---------------------------------------------------------------------------
  // Port register and name tracking
  // ---------------------------------------------------------------------------
  logic         room;
  logic         open_q;
  logic [3:0]   beats_q;
  logic         accept;
  logic         continues;

  // A first beat takes the offered slot as it is accepted, so the port also
  // waits for an offer. Room in the launch queue comes from a register.
  assign name_ready = room && rst_n && accept_enable && free_valid;
  assign accept     = name_valid && name_ready;
  assign free_take  = accept && name_first;

  // Beats that neither start a name nor continue one are dropped
  assign continues = name_first || open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      beats_q <= 4'd0;
    end else if (accept) begin
      open_q <= continues && !name_last;
      if (name_first) begin
        beats_q <= 4'd1;
      end else if (beats_q != 4'd9) begin
        beats_q <= beats_q + 4'd1;
      end
    end
  end

  logic beat_valid;
  logic beat_abort;
  logic beat_overflow;

  assign beat_valid    = accept && continues;
  assign beat_abort    = name_first && open_q;
  assign beat_overflow = !name_first && beats_q >= 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      name_accepted <= 1'b0;
    end else begin
      name_accepted <= free_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Label split, hash and window
  // ---------------------------------------------------------------------------
  logic             split_valid;
  logic             split_first;
  logic             split_last;
  logic             split_abort;
  logic             split_overflow;
  logic [31:0]      split_tag;
  logic [5:0]       split_slot;
  logic [4:0]       split_ends;
  logic [8:0][19:0] split_prefix;
  logic [8:0][3:0]  split_position;
  logic             split_closing;
  logic [19:0]      split_total;
  logic             split_empty;

  dnm_label_split u_split (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_first        (name_first),
    .beat_last         (name_last),
    .beat_abort        (beat_abort),
    .beat_overflow     (beat_overflow),
    .beat_bytes        (name_bytes),
    .beat_data         (name_data),
    .beat_tag          (name_tag),
    .beat_slot         (free_slot),
    .split_valid       (split_valid),
    .split_first       (split_first),
    .split_last        (split_last),
    .split_abort       (split_abort),
    .split_overflow    (split_overflow),
    .split_tag         (split_tag),
    .split_slot        (split_slot),
    .split_ends        (split_ends),
    .split_prefix      (split_prefix),
    .split_position    (split_position),
    .split_closing     (split_closing),
    .split_total       (split_total),
    .split_empty       (split_empty)
  );

  logic [7:0][19:0] hash_label;
  logic             hash_error;

  dnm_label_hash u_hash (
    .clk               (clk),
    .split_valid       (split_valid),
    .split_first       (split_first),
    .split_overflow    (split_overflow),
    .split_ends        (split_ends),
    .split_prefix      (split_prefix),
    .split_position    (split_position),
    .split_closing     (split_closing),
    .split_total       (split_total),
    .split_empty       (split_empty),
    .hash_label        (hash_label),
    .hash_error        (hash_error)
  );

  logic             done_valid;
  logic [5:0]       done_slot;
  logic [7:0][19:0] done_label;
  logic [31:0]      done_tag;
  logic [3:0]       done_count;
  logic             done_trunc;
  logic             done_error;

  dnm_label_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .split_valid (split_valid),
    .split_first (split_first),
    .split_last  (split_last),
    .split_abort (split_abort),
    .split_tag   (split_tag),
    .split_slot  (split_slot),
    .split_ends  (split_ends),
    .hash_label  (hash_label),
    .hash_error  (hash_error),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_label  (done_label),
    .done_tag    (done_tag),
    .done_count  (done_count),
    .done_trunc  (done_trunc),
    .done_error  (done_error)
  );

  // ---------------------------------------------------------------------------
  // Context write
  // ---------------------------------------------------------------------------
  assign ctx_we     = done_valid;
  assign ctx_addr   = done_slot;
  assign ctx_wdata0 = {24'h0, done_label[1], done_label[0]};
  assign ctx_wdata1 = {24'h0, done_label[3], done_label[2]};
  assign ctx_wdata2 = {8'h0, done_tag[15:0], done_label[5], done_label[4]};
  assign ctx_wdata3 = {2'b00, done_error, done_trunc, done_count, done_tag[31:16],
                       done_label[7], done_label[6]};

  // ---------------------------------------------------------------------------
  // Launch queue
  // ---------------------------------------------------------------------------
  // The label of a name with an error is cleared, because window entries are
  // unknown after reset and the scheduler still forms a step hash from it.
  logic [19:0]            done_first_label;
  logic [LAUNCH_BITS-1:0] launch_head;

  assign done_first_label = done_error ? 20'h0 : done_label[0];

  dnm_name_queue #(
    .WIDTH (LAUNCH_BITS),
    .DEPTH (LAUNCH_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (free_take),
    .room       (room),
    .push       (done_valid),
    .push_data  ({done_slot, done_first_label, done_count, done_trunc, done_error}),
    .pop        (launch_valid && launch_ready),
    .head_valid (launch_valid),
    .head       (launch_head)
  );

  assign {launch_slot, launch_label, launch_count, launch_trunc, launch_err} = launch_head;

endmodule
