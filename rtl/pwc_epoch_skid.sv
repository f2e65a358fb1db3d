// Two-entry skid buffer behind an input pin channel, with a registered ready.
module pwc_epoch_skid #(
  parameter int WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,          // ready may rise

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_pop,

  output logic [1:0][WIDTH-1:0] entry_data,
  output logic                  out_pointer,     // entry at the head
  output logic [1:0]            entry_loaded     // loaded in the previous cycle
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            full;
  logic                  read_pointer;
  logic                  write_pointer;
  logic                  push;
  logic [1:0]            full_next;

  assign push = in_valid && in_ready;
  assign out_valid = full[read_pointer];
  assign out_data = entry[read_pointer];
  assign entry_data = entry;
  assign out_pointer = read_pointer;

  // ENTRIES
  // An empty entry loads the pins every cycle, so its enable comes from registers only.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!full[i]) begin
        entry[i] <= in_data;
      end
    end
  end

  // POINTERS AND READY
  always_comb begin
    full_next = full;
    if (out_pop) begin
      full_next[read_pointer] = 1'b0;
    end
    if (push) begin
      full_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
      entry_loaded <= '0;
    end else begin
      full <= full_next;
      read_pointer <= read_pointer ^ out_pop;
      write_pointer <= write_pointer ^ push;
      in_ready <= enable && !(&full_next);
      for (int i = 0; i < 2; i++) begin
        entry_loaded[i] <= push && write_pointer == 1'(i);
      end
    end
  end

endmodule
