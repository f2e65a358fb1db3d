// Epoch order: newest and oldest open epoch, outstanding writes per slot and the slot close.
module pwc_epoch_order
  import pwc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // COUNT UPDATES
  input  logic               increment_taken,       // applied next cycle
  input  logic [EPOCH_W-1:0] increment_taken_slot,
  input  logic [3:0]         increment_slots,       // applied now, decoded, zero without one
  input  logic               durable_taken,         // applied next cycle
  input  logic [EPOCH_W-1:0] durable_slot,
  input  logic [MERGE_W-1:0] durable_amount,

  // ORDER
  output logic [EPOCH_W-1:0] newest,
  output logic [EPOCH_W-1:0] oldest,
  output logic [EPOCH_W-1:0] newest_next,
  output logic [EPOCH_W-1:0] oldest_next,
  output logic               next_open,
  output logic               close_valid,
  output logic [EPOCH_W-1:0] close_slot
);

  localparam int SLOTS = 1 << EPOCH_W;
  localparam int TOTAL_W = 20;                         // above 640 lines of 63 writes

  logic [SLOTS-1:0][TOTAL_W-1:0] total;               // accepted minus durable, all connections
  logic [SLOTS-1:0][MERGE_W-1:0] durable_drop;        // merge count applied this cycle

  // OUTSTANDING PER SLOT
  // Increments reach this point in order, so a write of the oldest epoch is counted here
  // before the increment that moves newest past it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_drop <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        durable_drop[s] <= (durable_taken && durable_slot == EPOCH_W'(s)) ? durable_amount : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        total[s] <= total[s] - TOTAL_W'(durable_drop[s]) + TOTAL_W'(increment_slots[s]);
      end
    end
  end

  // SLOT CLOSE
  // The slot closes in the cycle its last B is applied, a compare instead of a zero check after
  // the adder. No increment reaches the oldest slot once newest has moved on.
  assign close_valid = oldest != newest && total[oldest] == TOTAL_W'(durable_drop[oldest]);
  assign close_slot = oldest;

  // NEWEST AND OLDEST
  // An increment taken now is applied next cycle, so the newest epoch after that cycle is
  // registered now and reaches the flush check without logic.
  assign oldest_next = close_valid ? oldest + 1'b1 : oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_next <= '0;
      newest <= '0;
      oldest <= '0;
      next_open <= 1'b0;
    end else begin
      if (increment_taken && increment_taken_slot == newest_next + 1'b1) begin
        newest_next <= increment_taken_slot;
      end
      newest <= newest_next;
      oldest <= oldest_next;
      next_open <= newest_next != oldest_next;
    end
  end

endmodule
