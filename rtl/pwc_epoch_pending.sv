// Pending flush table: flushes that wait until every write they cover is durable.
module pwc_epoch_pending
  import pwc_pkg::*;
#(
  parameter int WAIT_W = 4,
  parameter int UNCOUNTED = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // EPOCH ORDER
  input  logic [EPOCH_W-1:0]                oldest_next,
  input  logic                              close_valid,
  input  logic [EPOCH_W-1:0]                close_slot,
  input  logic                              clear_valid,
  input  logic [CONN_W-1:0]                 clear_conn,

  // COUNT UPDATES TAKEN NOW, APPLIED NEXT CYCLE
  input  logic                              increment_taken,
  input  logic [CONN_W-1:0]                 increment_conn,
  input  logic [EPOCH_W-1:0]                increment_slot,
  input  logic                              durable_taken,
  input  logic [CONN_W-1:0]                 durable_conn,
  input  logic [EPOCH_W-1:0]                durable_slot,

  // COUNT UPDATES APPLIED NOW
  input  logic                              increment_valid,
  input  logic [EPOCH_W-1:0]                applied_slot,     // slot of increment_valid
  input  logic [MERGE_W-1:0]                durable_amount,
  input  logic                              durable_error,

  // WRITES NOT YET COUNTED
  input  logic [UNCOUNTED-1:0]              uncounted_valid,
  input  logic [UNCOUNTED-1:0][CONN_W-1:0]  uncounted_conn,
  input  logic [UNCOUNTED-1:0][EPOCH_W-1:0] uncounted_slot,
  input  logic [1:0]                        held_valid,
  input  logic [1:0][CONN_W-1:0]            held_conn,

  // NEW ENTRY
  output logic [$clog2(PENDING+1)-1:0]      free_count,
  input  logic                              enter_valid,
  input  logic [CONN_W-1:0]                 enter_conn,
  input  logic [EPOCH_W-1:0]                enter_epoch,
  input  logic                              enter_named_open,
  input  logic [WAIT_W-1:0]                 enter_wait,
  input  logic [3:0][COUNT_W-1:0]           enter_outstanding,
  input  logic [3:0]                        enter_drained,
  input  logic [3:0]                        enter_sticky,
  input  logic                              enter_closed,

  // ACKNOWLEDGEMENT
  input  logic                              ack_space,
  output logic                              ack_valid,
  output logic [CONN_W-1:0]                 ack_conn,
  output logic [EPOCH_W-1:0]                ack_epoch,
  output logic                              ack_error
);

  localparam int SLOTS = 1 << EPOCH_W;
  localparam int INDEX_W = $clog2(PENDING);
  localparam int FREE_W = $clog2(PENDING + 1);

  logic [PENDING-1:0]                         valid;
  logic [PENDING-1:0][CONN_W-1:0]             conn;
  logic [PENDING-1:0][EPOCH_W-1:0]            epoch;
  logic [PENDING-1:0]                         named_open;   // the epoch the flush names is open
  logic [PENDING-1:0][WAIT_W-1:0]             wait_count;   // increments still to pass the counter
  logic [PENDING-1:0][SLOTS-1:0][COUNT_W-1:0] outstanding;  // accepted minus durable per slot
  logic [PENDING-1:0][SLOTS-1:0]              drained;
  logic [PENDING-1:0][SLOTS-1:0]              sticky;
  logic [PENDING-1:0]                         closed;
  logic [PENDING-1:0][SLOTS-1:0]              covered;
  logic [PENDING-1:0][SLOTS-1:0]              increment_hit;  // the increment applied now
  logic [PENDING-1:0][SLOTS-1:0]              durable_hit;

  logic [PENDING-1:0]                         entering;
  logic [PENDING-1:0][CONN_W-1:0]             conn_next;
  logic [PENDING-1:0][EPOCH_W-1:0]            epoch_next;
  logic [PENDING-1:0]                         named_open_next;
  logic [PENDING-1:0][WAIT_W-1:0]             wait_next;
  logic [PENDING-1:0][SLOTS-1:0][COUNT_W-1:0] outstanding_next;
  logic [PENDING-1:0][SLOTS-1:0]              drained_next;
  logic [PENDING-1:0][SLOTS-1:0]              error_hit;
  logic [PENDING-1:0][SLOTS-1:0]              sticky_next;
  logic [PENDING-1:0]                         closed_next;

  logic [PENDING-1:0]                         blocked;
  logic [PENDING-1:0]                         done;
  logic [COUNT_W-1:0]                         minus_amount;
  logic [SLOTS-1:0]                           close_mask;
  logic [INDEX_W-1:0]                         enter_index;
  logic [INDEX_W-1:0]                         turn;
  logic [INDEX_W-1:0]                         pick;
  logic                                       pick_found;

  // Slots from the oldest open epoch up to the flushed one.
  function automatic logic [SLOTS-1:0] coverage(
    input logic [EPOCH_W-1:0] flushed,
    input logic [EPOCH_W-1:0] first
  );
    logic [SLOTS-1:0]   result;
    logic [EPOCH_W-1:0] reach;
    reach = flushed - first;
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = EPOCH_W'(EPOCH_W'(s) - first) <= reach;
    end
    return result;
  endfunction

  // FREE ENTRIES
  always_comb begin
    free_count = '0;
    enter_index = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      free_count = free_count + FREE_W'(!valid[i]);
      if (!valid[i]) begin
        enter_index = INDEX_W'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      entering[i] = enter_valid && enter_index == INDEX_W'(i);
      conn_next[i] = entering[i] ? enter_conn : conn[i];
      epoch_next[i] = entering[i] ? enter_epoch : epoch[i];
    end
  end

  // NAMED EPOCH
  // The entry covers slots only while the epoch it names is open. A write ahead of the flush that
  // carries the flushed value opens it, or a fifth epoch of that value, and the slot's close ends
  // it. Writes after the flush come after the wait count has run out, so they never open it.
  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      if (entering[i]) begin
        named_open_next[i] = enter_named_open;
      end else begin
        named_open_next[i] = (named_open[i] && !(close_valid && close_slot == epoch[i]))
                           || (increment_valid && wait_count[i] != '0 && applied_slot == epoch[i]);
      end
    end
  end

  // UPDATE MATCHES AND COVERED SLOTS
  // Both are registered a cycle ahead to keep the connection compare and the range check out of
  // the adders and the release pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_hit <= '0;
      durable_hit <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          increment_hit[i][s] <= increment_taken && increment_conn == conn_next[i] && increment_slot == EPOCH_W'(s);
          durable_hit[i][s] <= durable_taken && durable_conn == conn_next[i] && durable_slot == EPOCH_W'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      covered[i] <= named_open_next[i] ? coverage(epoch_next[i], oldest_next) : '0;
    end
  end

  // ENTRY UPDATES
  assign minus_amount = -COUNT_W'(durable_amount);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close_mask[s] = close_valid && close_slot == EPOCH_W'(s);
    end
  end

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        outstanding_next[i][s] = outstanding[i][s]
                               + (durable_hit[i][s] ? minus_amount : '0)
                               + COUNT_W'(increment_hit[i][s]);
        drained_next[i][s] = outstanding_next[i][s] == '0;
      end
      error_hit[i] = durable_error ? durable_hit[i] : '0;
      sticky_next[i] = (sticky[i] | error_hit[i]) & ~close_mask;
      closed_next[i] = |((sticky[i] | error_hit[i]) & close_mask) || (closed[i] && !(clear_valid && clear_conn == conn[i]));
      wait_next[i] = (increment_valid && wait_count[i] != '0) ? wait_count[i] - 1'b1 : wait_count[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      conn[i] <= conn_next[i];
      epoch[i] <= epoch_next[i];
      named_open[i] <= named_open_next[i];
      if (entering[i]) begin
        wait_count[i] <= enter_wait;
        outstanding[i] <= enter_outstanding;
        drained[i] <= enter_drained;
        sticky[i] <= enter_sticky & ~close_mask;
        closed[i] <= |(enter_sticky & close_mask) || (enter_closed && !(clear_valid && clear_conn == enter_conn));
      end else begin
        wait_count[i] <= wait_next[i];
        outstanding[i] <= outstanding_next[i];
        drained[i] <= drained_next[i];
        sticky[i] <= sticky_next[i];
        closed[i] <= closed_next[i];
      end
    end
  end

  // RELEASE CHECK
  // A write of the entry's connection to a covered slot that has reached the ports but not the
  // copy holds the release back, as does a held write of that connection. A write accepted four
  // cycles before the acknowledgement rises is then always covered, also after a wait for room.
  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      blocked[i] = |(increment_hit[i] & covered[i]);
      for (int k = 0; k < UNCOUNTED; k++) begin
        if (uncounted_valid[k] && uncounted_conn[k] == conn[i] && covered[i][uncounted_slot[k]]) begin
          blocked[i] = 1'b1;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (held_valid[j] && held_conn[j] == conn[i]) begin
          blocked[i] = 1'b1;
        end
      end
      done[i] = valid[i] && wait_count[i] == '0 && !blocked[i] && &(drained[i] | ~covered[i]);
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick = turn;
    for (int k = 0; k < PENDING; k++) begin
      if (!pick_found && done[INDEX_W'(turn + INDEX_W'(k))]) begin
        pick_found = 1'b1;
        pick = INDEX_W'(turn + INDEX_W'(k));
      end
    end
  end

  assign ack_valid = pick_found && ack_space;
  assign ack_conn = conn[pick];
  assign ack_epoch = epoch[pick];
  assign ack_error = closed[pick] || |(sticky[pick] & covered[pick]);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      turn <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        if (entering[i]) begin
          valid[i] <= 1'b1;
        end else if (ack_valid && pick == INDEX_W'(i)) begin
          valid[i] <= 1'b0;
        end
      end
      if (ack_valid) begin
        turn <= pick + 1'b1;
      end
    end
  end

endmodule
