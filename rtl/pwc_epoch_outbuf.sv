// Two-entry output buffer for a sent channel, whose ready input moves only the read pointer.
module pwc_epoch_outbuf #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load,            // only with space
  input  logic [WIDTH-1:0] load_data,
  output logic             space,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            read_pointer;     // entry index and wrap bit
  logic [1:0]            write_pointer;

  assign out_valid = read_pointer != write_pointer;
  assign out_data = entry[read_pointer[0]];
  assign space = write_pointer != {~read_pointer[1], read_pointer[0]};

  always_ff @(posedge clk) begin
    if (load) begin
      entry[write_pointer[0]] <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (out_valid && out_ready) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

endmodule
