// Wrapping 32-bit event counter in two halves, so that no carry runs the full width.
module pwc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] value
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;              // low_q is all ones

  assign value = {high_q, low_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      low_q <= low_q + 1'b1;
      low_full_q <= low_q == 16'hFFFE;
      if (low_full_q) begin
        high_q <= high_q + 1'b1;
      end
    end
  end

endmodule
