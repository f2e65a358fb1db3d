// Lowest set bit of a vector and its index, found by a balanced tree.
module pwc_bank_find_first #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_W = $clog2(WIDTH);
  localparam int PADDED = 1 << INDEX_W;

  logic [PADDED-1:0] found_level;
  logic [INDEX_W-1:0] index_level [PADDED];

  // Each pass halves the level in place, the lower half of a pair winning.
  always_comb begin
    found_level = PADDED'(bits);
    for (int i = 0; i < PADDED; i++) begin
      index_level[i] = INDEX_W'(i);
    end
    for (int size = PADDED / 2; size >= 1; size = size / 2) begin
      for (int n = 0; n < size; n++) begin
        index_level[n] = found_level[2 * n] ? index_level[2 * n] : index_level[2 * n + 1];
        found_level[n] = found_level[2 * n] | found_level[2 * n + 1];
      end
    end
  end

  assign found = found_level[0];
  assign index = index_level[0];

endmodule
