// Pending flush table: flushes that wait until every write they cover is durable.
module pwc_epoch_pending
  import pwc_pkg::*;
#(
  parameter int WAIT_W = 4,
  parameter int UNCOUNTED = 6,
  parameter int FIELDS = 2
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
  input  logic [MERGE_W-1:0]                durable_merge,

  // COUNT UPDATES APPLIED NOW
  input  logic                              increment_valid,
  input  logic [EPOCH_W-1:0]                applied_slot,     // slot of increment_valid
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
  input  logic [3:0][FIELDS-1:0]            enter_borrow,
  input  logic [3:0]                        enter_drained,
  input  logic [3:0]                        enter_sticky,
  input  logic                              enter_closed,

  // ACKNOWLEDGEMENT
  input  logic                              ack_space,
  output logic                              ack_found,        // an entry is ready to acknowledge
  output logic                              ack_valid,
  output logic [CONN_W-1:0]                 ack_conn,
  output logic [EPOCH_W-1:0]                ack_epoch,
  output logic                              ack_error,

  // WRITE HOLD
  output logic                              covered_arriving  // a write that an entry covers arrives
);

  localparam int SLOTS = 1 << EPOCH_W;
  localparam int INDEX_W = $clog2(PENDING);
  localparam int FREE_W = $clog2(PENDING + 1);
  localparam int LOW_W = MERGE_W;                 // a step carries out of these bits by one at most
  localparam int FIELD_W = (COUNT_W - LOW_W) / FIELDS;

  logic [PENDING-1:0]                         valid;
  logic [PENDING-1:0][CONN_W-1:0]             conn;
  logic [PENDING-1:0][EPOCH_W-1:0]            epoch;
  logic [PENDING-1:0]                         named_open;   // the epoch the flush names is open
  logic [PENDING-1:0][WAIT_W-1:0]             wait_count;   // increments still to pass the counter
  logic [PENDING-1:0][SLOTS-1:0][COUNT_W-1:0] outstanding;  // accepted minus durable per slot, with
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_up;     // carries still to add into the fields
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_down;   // and borrows still to take from them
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
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_up_next;
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_down_next;
  logic [PENDING-1:0][SLOTS-1:0]              drained_next;
  logic [PENDING-1:0][SLOTS-1:0]              error_hit;
  logic [PENDING-1:0][SLOTS-1:0]              sticky_next;
  logic [PENDING-1:0]                         closed_next;

  logic [LOW_W-1:0]                           amount;          // merge count of the durable update
  logic [LOW_W-1:0]                           amount_less;     // amount - 1
  logic                                       amount_zero;
  logic [LOW_W-1:0]                           minus_low;       // -amount
  logic                                       minus_negative;
  logic [LOW_W-1:0]                           both_low;        // 1 - amount
  logic                                       both_negative;

  logic [PENDING-1:0][SLOTS-1:0][LOW_W-1:0]   addend_low;
  logic [PENDING-1:0][SLOTS-1:0]              addend_negative;
  logic [PENDING-1:0][SLOTS-1:0][LOW_W:0]     low_sum;
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0][FIELD_W-1:0] field;
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0][FIELD_W-1:0] field_next;
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  field_zero;   // the field with its carry is zero
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  field_ones;   // or all ones
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  upper_zero;   // so are the fields from this one up
  logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  upper_ones;
  logic [PENDING-1:0][SLOTS-1:0][LOW_W-1:0]   target_low;
  logic [PENDING-1:0][SLOTS-1:0]              target_ones;

  logic [PENDING-1:0]                         blocked;
  logic [PENDING-1:0]                         done;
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

  // A field moved by one, written out as toggles: an increment flips the bits up to the lowest
  // zero, a decrement those up to the lowest one. Synthesis rebuilds a written sum as a carry
  // chain of adder cells, which is much slower than these AND terms.
  function automatic logic [FIELD_W-1:0] step_field(
    input logic [FIELD_W-1:0] value,
    input logic               up,
    input logic               down
  );
    logic [FIELD_W-1:0] toggle;
    logic               ones;
    logic               zeros;
    ones = 1'b1;
    zeros = 1'b1;
    for (int b = 0; b < FIELD_W; b++) begin
      toggle[b] = (up && ones) || (down && zeros);
      ones = ones && value[b];
      zeros = zeros && !value[b];
    end
    return value ^ toggle;
  endfunction

  // Whether a field plus its pending carry is zero, or all ones when ones is set.
  function automatic logic field_is(
    input logic [FIELD_W-1:0] value,
    input logic               up,
    input logic               down,
    input logic               ones
  );
    logic rest_zero;
    logic rest_ones;
    rest_zero = value[FIELD_W-1:1] == '0;
    rest_ones = value[FIELD_W-1:1] == '1;
    if (up) begin
      return rest_ones && (value[0] ^ ones);
    end else if (down) begin
      return rest_zero && (value[0] ^ ones);
    end
    return ones ? rest_ones && value[0] : rest_zero && !value[0];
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

  // DURABLE AMOUNT
  // The step of a durable update, and of one that meets an increment, is prepared a cycle ahead
  // from the queue head, so an entry only picks it.
  always_ff @(posedge clk) begin
    amount <= durable_merge;
    amount_less <= durable_merge - 1'b1;
    amount_zero <= durable_merge == '0;
    minus_low <= -durable_merge;
    minus_negative <= durable_merge != '0;
    both_low <= LOW_W'(1) - durable_merge;
    both_negative <= durable_merge > LOW_W'(1);
  end

  // ENTRY UPDATES
  // A step lies between -63 and +1, so it carries out of the low bits by one at most. The upper
  // bits are split in fields, and a carry into a field is kept in a flop and added in the next
  // cycle, so no carry chain is longer than the low bits. Synthesis would rebuild a carry select
  // into one chain over all sixteen bits. The zero check compares the count before the step,
  // carries included, with the negated step, without the adder.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close_mask[s] = close_valid && close_slot == EPOCH_W'(s);
    end
  end

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (durable_hit[i][s]) begin
          addend_low[i][s] = increment_hit[i][s] ? both_low : minus_low;
          addend_negative[i][s] = increment_hit[i][s] ? both_negative : minus_negative;
          target_low[i][s] = increment_hit[i][s] ? amount_less : amount;
          target_ones[i][s] = increment_hit[i][s] && amount_zero;
        end else begin
          addend_low[i][s] = LOW_W'(increment_hit[i][s]);
          addend_negative[i][s] = 1'b0;
          target_low[i][s] = {LOW_W{increment_hit[i][s]}};
          target_ones[i][s] = increment_hit[i][s];
        end
        low_sum[i][s] = {1'b0, outstanding[i][s][LOW_W-1:0]} + {1'b0, addend_low[i][s]};
        carry_up_next[i][s][0] = low_sum[i][s][LOW_W] && !addend_negative[i][s];
        carry_down_next[i][s][0] = !low_sum[i][s][LOW_W] && addend_negative[i][s];

        for (int f = 0; f < FIELDS; f++) begin
          field[i][s][f] = outstanding[i][s][LOW_W + f*FIELD_W +: FIELD_W];
          field_next[i][s][f] = step_field(field[i][s][f], carry_up[i][s][f], carry_down[i][s][f]);
          field_zero[i][s][f] = field_is(field[i][s][f], carry_up[i][s][f], carry_down[i][s][f], 1'b0);
          field_ones[i][s][f] = field_is(field[i][s][f], carry_up[i][s][f], carry_down[i][s][f], 1'b1);
        end
        for (int f = 1; f < FIELDS; f++) begin
          carry_up_next[i][s][f] = carry_up[i][s][f-1] && field_zero[i][s][f-1];
          carry_down_next[i][s][f] = carry_down[i][s][f-1] && field_ones[i][s][f-1];
        end

        // A field that wraps on its own carry needs the fields above one below the target, and
        // one above it when it wraps on a borrow.
        upper_zero[i][s][FIELDS-1] = field_zero[i][s][FIELDS-1];
        upper_ones[i][s][FIELDS-1] = field_ones[i][s][FIELDS-1];
        for (int f = FIELDS - 2; f >= 0; f--) begin
          upper_zero[i][s][f] = field_zero[i][s][f] && (carry_up[i][s][f] ? upper_ones[i][s][f+1] : upper_zero[i][s][f+1]);
          upper_ones[i][s][f] = field_ones[i][s][f] && (carry_down[i][s][f] ? upper_zero[i][s][f+1] : upper_ones[i][s][f+1]);
        end

        outstanding_next[i][s] = {field_next[i][s], low_sum[i][s][LOW_W-1:0]};
        drained_next[i][s] = outstanding[i][s][LOW_W-1:0] == target_low[i][s]
                           && (target_ones[i][s] ? upper_ones[i][s][0] : upper_zero[i][s][0]);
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
        carry_up[i] <= '0;
        carry_down[i] <= enter_borrow;
        drained[i] <= enter_drained;
        sticky[i] <= enter_sticky & ~close_mask;
        closed[i] <= |(enter_sticky & close_mask) || (enter_closed && !(clear_valid && clear_conn == enter_conn));
      end else begin
        wait_count[i] <= wait_next[i];
        outstanding[i] <= outstanding_next[i];
        carry_up[i] <= carry_up_next[i];
        carry_down[i] <= carry_down_next[i];
        drained[i] <= drained_next[i];
        sticky[i] <= sticky_next[i];
        closed[i] <= closed_next[i];
      end
    end
  end

  // COVERED ARRIVAL
  // A write of an entry's connection to a slot that the entry covers, arriving from the ingress
  // (the last of the uncounted writes). Every write that the ingress sends arrives here once.
  always_comb begin
    covered_arriving = 1'b0;
    for (int i = 0; i < PENDING; i++) begin
      if (valid[i] && uncounted_valid[UNCOUNTED-1] && uncounted_conn[UNCOUNTED-1] == conn[i]
          && covered[i][uncounted_slot[UNCOUNTED-1]]) begin
        covered_arriving = 1'b1;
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

  assign ack_found = pick_found;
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
