// Sticky error flops per connection and slot, and the closed-epoch error flop per connection.
module pwc_epoch_errors
  import pwc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // EVENTS
  input  logic               error_valid,
  input  logic [CONN_W-1:0]  error_conn,
  input  logic [EPOCH_W-1:0] error_slot,
  input  logic               close_valid,
  input  logic [EPOCH_W-1:0] close_slot,
  input  logic               clear_valid,
  input  logic [CONN_W-1:0]  clear_conn,

  // ONE CONNECTION READ OUT
  input  logic [CONN_W-1:0]  select_conn,
  output logic [3:0]         select_sticky,
  output logic               select_closed
);

  localparam int SLOTS = 1 << EPOCH_W;

  logic [SLOTS-1:0][CONNS-1:0] sticky;
  logic [CONNS-1:0]            closed;
  logic [CONNS-1:0]            error_here;         // error of this connection applied now
  logic [CONNS-1:0]            closing;            // errors of the slot that closes now

  // ERROR EVENTS
  always_comb begin
    for (int c = 0; c < CONNS; c++) begin
      error_here[c] = error_valid && error_conn == CONN_W'(c);
    end
  end

  // STICKY FLOPS
  // A slot can close in the cycle of its last error, which then goes straight to the closed flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (close_valid && close_slot == EPOCH_W'(s)) begin
          sticky[s] <= '0;
        end else if (error_slot == EPOCH_W'(s)) begin
          sticky[s] <= sticky[s] | error_here;
        end
      end
    end
  end

  // CLOSED-EPOCH FLOPS
  assign closing = close_valid ? sticky[close_slot] | (error_slot == close_slot ? error_here : '0) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
    end else begin
      for (int c = 0; c < CONNS; c++) begin
        if (closing[c]) begin
          closed[c] <= 1'b1;
        end else if (clear_valid && clear_conn == CONN_W'(c)) begin
          closed[c] <= 1'b0;
        end
      end
    end
  end

  // READ OUT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      select_sticky[s] = sticky[s][select_conn];
    end
  end

  assign select_closed = closed[select_conn];

endmodule
