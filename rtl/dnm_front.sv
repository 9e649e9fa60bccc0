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

  localparam int QUEUE_DEPTH  = 5;
  localparam int LAUNCH_DEPTH = 4;
  localparam int ENTRY_BITS   = 8 * LABEL_BITS + FLOW_TAG_BITS + 6;
  localparam int LAUNCH_BITS  = SLOT_BITS + LABEL_BITS + 6;

  // ---------------------------------------------------------------------------
  // Port register and name tracking
  // ---------------------------------------------------------------------------
  logic         ready_q;
  logic         open_q;
  logic [3:0]   beats_q;
  logic         accept;
  logic         continues;
  logic [1:0]   names_ending;

  // Ready comes from a register and is gated with the synchronous reset
  assign name_ready = ready_q && rst_n && accept_enable;
  assign accept     = name_valid && name_ready;

  // Beats that neither start a name nor continue one are dropped
  assign continues    = name_first || open_q;
  assign names_ending = 2'(name_first && open_q) + 2'(continues && name_last);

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
      name_accepted <= accept && name_first;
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
  logic [4:0]       split_ends;
  logic [7:0][19:0] split_sum;
  logic [8:0][3:0]  split_position;
  logic [7:0]       split_closing;
  logic             split_head_end;
  logic [19:0]      split_head_sum;
  logic [4:0]       split_head_length;
  logic [19:0]      split_tail_sum;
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
    .split_valid       (split_valid),
    .split_first       (split_first),
    .split_last        (split_last),
    .split_abort       (split_abort),
    .split_overflow    (split_overflow),
    .split_tag         (split_tag),
    .split_ends        (split_ends),
    .split_sum         (split_sum),
    .split_position    (split_position),
    .split_closing     (split_closing),
    .split_head_end    (split_head_end),
    .split_head_sum    (split_head_sum),
    .split_head_length (split_head_length),
    .split_tail_sum    (split_tail_sum),
    .split_empty       (split_empty)
  );

  logic             hash_valid;
  logic             hash_first;
  logic             hash_last;
  logic             hash_abort;
  logic             hash_error;
  logic [31:0]      hash_tag;
  logic [4:0]       hash_ends;
  logic [7:0][19:0] hash_label;

  dnm_label_hash u_hash (
    .clk               (clk),
    .rst_n             (rst_n),
    .split_valid       (split_valid),
    .split_first       (split_first),
    .split_last        (split_last),
    .split_abort       (split_abort),
    .split_overflow    (split_overflow),
    .split_tag         (split_tag),
    .split_ends        (split_ends),
    .split_sum         (split_sum),
    .split_position    (split_position),
    .split_closing     (split_closing),
    .split_head_end    (split_head_end),
    .split_head_sum    (split_head_sum),
    .split_head_length (split_head_length),
    .split_tail_sum    (split_tail_sum),
    .split_empty       (split_empty),
    .hash_valid        (hash_valid),
    .hash_first        (hash_first),
    .hash_last         (hash_last),
    .hash_abort        (hash_abort),
    .hash_error        (hash_error),
    .hash_tag          (hash_tag),
    .hash_ends         (hash_ends),
    .hash_label        (hash_label)
  );

  logic             done_valid;
  logic             done_second;
  logic [7:0][19:0] done_label;
  logic [31:0]      done_tag;
  logic [3:0]       done_count;
  logic             done_trunc;
  logic             done_error;
  logic [31:0]      second_tag;
  logic [3:0]       second_count;
  logic             second_trunc;
  logic             second_error;

  dnm_label_window u_window (
    .clk          (clk),
    .hash_valid   (hash_valid),
    .hash_first   (hash_first),
    .hash_last    (hash_last),
    .hash_abort   (hash_abort),
    .hash_error   (hash_error),
    .hash_tag     (hash_tag),
    .hash_ends    (hash_ends),
    .hash_label   (hash_label),
    .done_valid   (done_valid),
    .done_second  (done_second),
    .done_label   (done_label),
    .done_tag     (done_tag),
    .done_count   (done_count),
    .done_trunc   (done_trunc),
    .done_error   (done_error),
    .second_tag   (second_tag),
    .second_count (second_count),
    .second_trunc (second_trunc),
    .second_error (second_error)
  );

  // ---------------------------------------------------------------------------
  // Finished names
  // ---------------------------------------------------------------------------
  logic                  queue_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  take;

  dnm_name_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (done_valid),
    .push_second (done_second),
    .push_data   ({done_error, done_trunc, done_count, done_tag, done_label}),
    .second_data ({second_error, second_trunc, second_count, second_tag, done_label}),
    .pop         (take),
    .head_valid  (queue_valid),
    .head        (queue_head)
  );

  // Every name that can still reach the queue holds an entry from the cycle
  // its ending beat is taken. Two more are kept free for the beat that the
  // registered ready admits next, which can end two names. The sums are
  // formed ahead of the port inputs, which arrive late.
  logic [3:0] reserved_q;
  logic [3:0] reserved_base;
  logic [3:0] reserved_one;
  logic [3:0] reserved_two;
  logic       fits_none;
  logic       fits_one;
  logic       fits_two;
  logic       ends_one;
  logic       ends_two;
  logic [3:0] reserved_next;
  logic       ready_next;

  assign reserved_base = reserved_q - 4'(take);
  assign reserved_one  = reserved_base + 4'd1;
  assign reserved_two  = reserved_base + 4'd2;
  assign fits_none     = reserved_base <= 4'(QUEUE_DEPTH - 2);
  assign fits_one      = reserved_base <= 4'(QUEUE_DEPTH - 3);
  assign fits_two      = reserved_base <= 4'(QUEUE_DEPTH - 4);

  assign ends_two = accept && name_first && open_q && name_last;
  assign ends_one = accept && names_ending == 2'd1;

  assign reserved_next = ends_two ? reserved_two : (ends_one ? reserved_one : reserved_base);
  assign ready_next    = ends_two ? fits_two : (ends_one ? fits_one : fits_none);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 4'd0;
      ready_q    <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      ready_q    <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot, context write and launch
  // ---------------------------------------------------------------------------
  logic [7:0][19:0] head_label;
  logic [31:0]      head_tag;
  logic [3:0]       head_count;
  logic             head_trunc;
  logic             head_error;
  logic [2:0]       launch_used;

  assign {head_error, head_trunc, head_count, head_tag, head_label} = queue_head;

  // A launch is staged for a cycle, so the room check counts it as well
  logic                   staged_q;
  logic [LAUNCH_BITS-1:0] staged_launch_q;

  assign take      = queue_valid && free_valid && 3'(launch_used) + 3'(staged_q) < 3'(LAUNCH_DEPTH);
  assign free_take = take;

  // Context is written as the slot is taken, two cycles before the launch
  assign ctx_we     = take;
  assign ctx_addr   = free_slot;
  assign ctx_wdata0 = {24'h0, head_label[1], head_label[0]};
  assign ctx_wdata1 = {24'h0, head_label[3], head_label[2]};
  assign ctx_wdata2 = {8'h0, head_tag[15:0], head_label[5], head_label[4]};
  assign ctx_wdata3 = {2'b00, head_error, head_trunc, head_count, head_tag[31:16],
                       head_label[7], head_label[6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    staged_launch_q <= {free_slot, head_error ? 20'h0 : head_label[0], head_count, head_trunc,
                        head_error};
  end

  logic [LAUNCH_BITS-1:0] launch_head;

  dnm_fifo #(
    .WIDTH (LAUNCH_BITS),
    .DEPTH (LAUNCH_DEPTH)
  ) u_launch (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (staged_q),
    .push_data  (staged_launch_q),
    .pop        (launch_valid && launch_ready),
    .head       (launch_head),
    .head_valid (launch_valid),
    .count      (launch_used)
  );

  assign {launch_slot, launch_label, launch_count, launch_trunc, launch_err} = launch_head;

endmodule
