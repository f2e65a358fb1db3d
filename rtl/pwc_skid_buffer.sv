// Two-entry skid buffer with a registered ready.
module pwc_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,          // lets ready rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             next_valid,      // the entry behind the head
  output logic [WIDTH-1:0] next_data
);

  localparam int SLICE = 32;
  localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0]  entry [2];
  logic [1:0]        valid;
  logic [1:0]        valid_next;
  logic [COPIES-1:0] read_pointer;     // one copy per output slice
  logic              write_pointer;
  logic              push;
  logic              pop;
  logic              ready;

  // The reset is itself a flop, so the port stays registered and falls in the
  // first cycle of reset rather than one edge later.
  assign in_ready = ready && rst_n;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  assign out_valid = valid[read_pointer[0]];
  assign next_valid = valid[!read_pointer[0]];

  // HEAD AND NEXT
  // Each 32-bit slice has its own copy of the read pointer, which keeps the
  // select net short ahead of the logic that reads the head.
  for (genvar c = 0; c < COPIES; c++) begin : g_slice
    localparam int LOW = c * SLICE;
    localparam int HIGH = LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH;

    assign out_data[HIGH-1:LOW] = read_pointer[c] ? entry[1][HIGH-1:LOW] : entry[0][HIGH-1:LOW];
    assign next_data[HIGH-1:LOW] = read_pointer[c] ? entry[0][HIGH-1:LOW] : entry[1][HIGH-1:LOW];
  end

  // ENTRIES
  // The entries load through an enable mux on the ungated clock, so they stay
  // on the balanced register tree, against whose mean arrival the input
  // budgets are timed. A gated branch is balanced apart and adds its own skew.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] data;

    assign load = !valid[i] && write_pointer == 1'(i);

    always_ff @(posedge clk) begin
      if (load) begin
        data <= in_data;
      end
    end

    assign entry[i] = data;
  end

  // POINTERS AND READY
  always_comb begin
    valid_next = valid;
    if (pop) begin
      valid_next[read_pointer[0]] = 1'b0;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      read_pointer <= '0;
      write_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      read_pointer <= read_pointer ^ {COPIES{pop}};
      write_pointer <= write_pointer ^ push;
      ready <= enable && !(&valid_next);
    end
  end

endmodule
