// =============================================================================
// dnm_name_queue.sv : launch queue and name admission
// =============================================================================

module dnm_name_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 5,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // A name starts at its first beat and holds an entry until its launch
  input  logic                  start,
  output logic                  room,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head
);

  // ---------------------------------------------------------------------------
  // Names admitted and not yet launched
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] names_q;
  logic [COUNT_BITS-1:0] names_base;
  logic                  room_next;

  // Both outcomes are formed ahead of start, which comes late from the port
  assign names_base = names_q - COUNT_BITS'(pop);
  assign room_next  = start ? names_base < COUNT_BITS'(DEPTH - 1) : names_base < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      names_q <= '0;
      room    <= 1'b0;
    end else begin
      names_q <= names_base + COUNT_BITS'(start);
      room    <= room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  dnm_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH      (DEPTH),
    .CLOCK_GATE (1'b1)
  ) u_entries (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head       (head),
    .head_valid (head_valid),
    .count      ()
  );

endmodule
