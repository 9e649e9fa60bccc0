// =============================================================================
// dnm_first_one.sv : lowest set bit, one-hot and index
// =============================================================================

module dnm_first_one #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      first,
  output logic [INDEX_BITS-1:0] index,
  output logic                  found
);

  logic [WIDTH-1:0] prefix;

  // Parallel prefix OR, log2(WIDTH) levels
  always_comb begin
    prefix = request;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
  end

  assign first = request & ~(prefix << 1);
  assign found = prefix[WIDTH-1];

  // One-hot to binary
  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position[bit_index]) begin
          index[bit_index] = index[bit_index] | first[position];
        end
      end
    end
  end

endmodule
