// =============================================================================
// dnm_name_queue.sv : finished-name queue with two write ports
// =============================================================================

module dnm_name_queue #(
  parameter int WIDTH = 198,
  parameter int DEPTH = 5,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Second write goes to the entry after the first
  input  logic                  push,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [WIDTH-1:0]      second_data,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head
);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_after;
  logic [POINTER_BITS-1:0] read_next;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign write_next  = advance(write_q);
  assign write_after = advance(write_next);
  assign read_next   = advance(read_q);

  assign head_valid = count_q != '0;

  always_comb begin
    head = entry_q[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_q == POINTER_BITS'(e)) begin
        head = entry_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_q == POINTER_BITS'(e)) begin
        entry_q[e] <= push_data;
      end else if (push_second && write_next == POINTER_BITS'(e)) begin
        entry_q[e] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push_second) begin
        write_q <= write_after;
      end else if (push) begin
        write_q <= write_next;
      end
      if (pop) begin
        read_q <= read_next;
      end
      count_q <= count_q + COUNT_BITS'(push) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

endmodule
