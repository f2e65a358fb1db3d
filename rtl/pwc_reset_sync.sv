// Reset synchronizer: the pin reset is taken in by two flops and released synchronously.
module pwc_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic first_stage;

  // The scan flops of the kit have no asynchronous reset, so the pin is
  // sampled like data and the domain is reset synchronously.
  always_ff @(posedge clk) begin
    first_stage <= pin_rst_n;
    rst_n <= first_stage;
  end

endmodule
