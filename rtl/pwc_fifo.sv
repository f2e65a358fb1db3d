// Small flop FIFO that also takes a push and a pop together while it is empty.
module pwc_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty
);

  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign head = entry[read_pointer];
  assign empty = count == '0;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign load = push && write_pointer == POINTER_W'(i);

    pwc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

endmodule
