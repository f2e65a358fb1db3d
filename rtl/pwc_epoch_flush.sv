// Flush check: settles the named epoch of a flush request and files it in the pending table.
module pwc_epoch_flush
  import pwc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 5,
  parameter int WAIT_W = 4,
  parameter int FIELDS = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // REQUEST
  input  logic                                request_valid,
  input  logic [CONN_W-1:0]                   request_conn,
  input  logic [EPOCH_W-1:0]                  request_epoch,
  output logic                                request_taken,
  input  logic [1:0][EPOCH_W-1:0]             buffer_epoch,  // both entries of the request buffer
  input  logic                                buffer_head,
  input  logic [1:0]                          buffer_loaded, // loaded in the previous cycle
  input  logic [$clog2(PENDING+1)-1:0]        free_count,

  // COUNT READ
  output logic                                flush_read,
  output logic [CONN_W-1:0]                   flush_conn,
  input  logic [3:0][COUNT_W-1:0]             accepted,      // the cycle after flush_read
  input  logic [3:0][COUNT_W-1:0]             durable,

  // ERROR FLOPS OF THE CONNECTION
  output logic [CONN_W-1:0]                   check_conn,
  input  logic [3:0]                          sticky,
  input  logic                                closed,

  // INCREMENTS NOT YET COUNTED, OLDEST FIRST
  input  logic [QUEUE_DEPTH-1:0]              queue_valid,
  input  logic [QUEUE_DEPTH-1:0][EPOCH_W-1:0] queue_slot,
  input  logic                                arriving_valid,
  input  logic [EPOCH_W-1:0]                  arriving_slot,
  input  logic [1:0]                          held_valid,

  // INCREMENT APPLIED NOW
  input  logic                                increment_valid,
  input  logic [EPOCH_W-1:0]                  increment_slot,

  // EPOCH ORDER
  input  logic [EPOCH_W-1:0]                  oldest,
  input  logic [EPOCH_W-1:0]                  newest_next,
  input  logic                                close_valid,
  input  logic [EPOCH_W-1:0]                  close_slot,

  // NEW PENDING ENTRY
  output logic                                enter_valid,
  output logic [CONN_W-1:0]                   enter_conn,
  output logic [EPOCH_W-1:0]                  enter_epoch,
  output logic                                enter_named_open,
  output logic [WAIT_W-1:0]                   enter_wait,
  output logic [3:0][COUNT_W-1:0]             enter_outstanding,
  output logic [3:0][FIELDS-1:0]              enter_borrow,      // still to take from each upper field
  output logic [3:0]                          enter_drained,
  output logic [3:0]                          enter_sticky,
  output logic                                enter_closed
);

  localparam int LOW_W = MERGE_W;
  localparam int FIELD_W = (COUNT_W - LOW_W) / FIELDS;
  localparam int AHEAD = QUEUE_DEPTH + 1;       // queued increments and the arriving one
  localparam int ITEMS = AHEAD + 2;             // and the held writes, in order

  logic                   check_valid;
  logic [EPOCH_W-1:0]     check_epoch;
  logic                   check_settled;     // named epoch settled while buffered
  logic                   check_named_open;
  logic [WAIT_W-1:0]      check_wait;

  logic [1:0]             buffer_due;        // entry loaded two cycles ago
  logic [1:0]             buffer_named_open;
  logic [1:0][WAIT_W-1:0] buffer_wait;       // writes ahead still to pass the counter
  logic [1:0]             buffer_named_open_next;
  logic [1:0][WAIT_W-1:0] buffer_wait_next;

  logic [EPOCH_W-1:0]     due_epoch;
  logic                   due_named_open;
  logic [WAIT_W-1:0]      due_wait;
  logic [EPOCH_W-1:0]     reach;
  logic [EPOCH_W-1:0]     span;
  logic                   epoch_open;
  logic [EPOCH_W-1:0]     steps;
  logic [EPOCH_W-1:0]     need_index;        // epochs a held write must open beyond newest, less one

  logic [AHEAD-1:0]              ahead_valid;
  logic [AHEAD-1:0][EPOCH_W-1:0] ahead_slot;
  logic [AHEAD-1:0][EPOCH_W-1:0] ahead_steps;
  logic [AHEAD-1:0]              ahead_beyond;   // opens an epoch beyond newest
  logic [3:0]                    known_at_least; // the writes ahead open at least this many
  logic [1:0]                    held_relevant;

  logic [ITEMS-1:0]              item_valid;
  logic [ITEMS-1:0]              item_relevant;
  logic [ITEMS-1:0][WAIT_W-1:0]  item_position;
  logic [WAIT_W-1:0]             position;

  logic [3:0][LOW_W:0]                 low_difference;
  logic [3:0][FIELDS-1:0][FIELD_W:0]   field_difference;

  // COUNT READ
  // Every flush is filed, so the table needs room for this one and for the one filed now.
  assign flush_read = request_valid && (free_count > 1 || (free_count == 1 && !check_valid));
  assign flush_conn = request_conn;
  assign request_taken = flush_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      buffer_due <= '0;
    end else begin
      check_valid <= flush_read;
      buffer_due <= buffer_loaded;
    end
  end

  // NAMED EPOCH
  // Two cycles after its handshake a flush sees exactly the writes accepted before it, so its
  // named epoch is settled then, from the buffer entry even if the table has no room. The
  // increment applied now is already in newest_next and no longer in the queue.
  assign due_epoch = buffer_due[1] ? buffer_epoch[1] : buffer_epoch[0];
  assign reach = due_epoch - oldest;
  assign span = newest_next - oldest;
  assign epoch_open = reach <= span;
  assign due_named_open = epoch_open && !(close_valid && close_slot == due_epoch);

  // WRITES THAT MAY OPEN THE NAMED EPOCH
  // A flushed epoch that is not open yet may be opened by a write of any connection ahead of the
  // flush, so the entry waits until such writes have passed the counter. A held write shows no
  // epoch but opens at most one beyond the epochs opened by the writes ahead of it. Their
  // largest step beyond newest is kept as one flag per value, so no compare chain forms.
  assign steps = due_epoch - newest_next;
  assign ahead_valid = {arriving_valid, queue_valid};
  assign ahead_slot = {arriving_slot, queue_slot};

  always_comb begin
    known_at_least = 4'b0001;
    for (int k = 0; k < AHEAD; k++) begin
      ahead_steps[k] = ahead_slot[k] - newest_next;
      ahead_beyond[k] = ahead_valid[k] && EPOCH_W'(ahead_slot[k] - oldest) > span;
      for (int v = 1; v < 4; v++) begin
        if (ahead_beyond[k] && ahead_steps[k] >= EPOCH_W'(v)) begin
          known_at_least[v] = 1'b1;
        end
      end
    end
  end

  // With four epochs open the fifth takes the oldest one's value, so a flush of an open epoch
  // (no steps) also waits for held writes that may open four epochs.
  assign need_index = steps - 1'b1;
  assign held_relevant[0] = held_valid[0] && known_at_least[need_index];
  assign held_relevant[1] = held_valid[1] && (held_valid[0] ? (need_index == '0 || known_at_least[need_index - 1'b1])
                                                            : known_at_least[need_index]);

  // WAIT IN INCREMENTS
  // Positions count the valid writes up to each one and are ready early. The last relevant write
  // picks its position.
  assign item_valid = {held_valid, ahead_valid};

  always_comb begin
    for (int k = 0; k < AHEAD; k++) begin
      item_relevant[k] = ahead_valid[k] && !epoch_open && ahead_slot[k] == due_epoch;
    end
    item_relevant[AHEAD +: 2] = held_relevant;
  end

  always_comb begin
    position = '0;
    for (int k = 0; k < ITEMS; k++) begin
      position = position + WAIT_W'(item_valid[k]);
      item_position[k] = position;
    end
  end

  always_comb begin
    due_wait = '0;
    for (int k = 0; k < ITEMS; k++) begin
      if (item_relevant[k]) begin
        due_wait = item_position[k];
      end
    end
  end

  // BUFFERED REQUESTS
  // Until it is filed a flush follows the counter like a pending entry: a write ahead of it that
  // carries the flushed value opens the named epoch, and the close of that slot ends it, so
  // writes accepted after the flush never decide what it covers.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (buffer_due[i]) begin
        buffer_named_open_next[i] = due_named_open;
        buffer_wait_next[i] = due_wait;
      end else begin
        buffer_named_open_next[i] = (buffer_named_open[i] && !(close_valid && close_slot == buffer_epoch[i]))
                                  || (increment_valid && buffer_wait[i] != '0 && increment_slot == buffer_epoch[i]);
        buffer_wait_next[i] = (increment_valid && buffer_wait[i] != '0) ? buffer_wait[i] - 1'b1 : buffer_wait[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_named_open <= buffer_named_open_next;
    buffer_wait <= buffer_wait_next;
  end

  // CHECK STAGE
  // A flush read in the cycle after its handshake is settled in the check stage itself.
  always_ff @(posedge clk) begin
    check_conn <= request_conn;
    check_epoch <= request_epoch;
    check_settled <= !buffer_loaded[buffer_head];
    check_named_open <= buffer_named_open_next[buffer_head];
    check_wait <= buffer_wait_next[buffer_head];
  end

  // NEW ENTRY
  assign enter_valid = check_valid;
  assign enter_conn = check_conn;
  assign enter_epoch = check_epoch;
  assign enter_sticky = sticky;
  assign enter_closed = closed;

  always_comb begin
    if (check_settled) begin
      enter_named_open = (check_named_open && !(close_valid && close_slot == check_epoch))
                         || (increment_valid && check_wait != '0 && increment_slot == check_epoch);
      enter_wait = (increment_valid && check_wait != '0) ? check_wait - 1'b1 : check_wait;
    end else begin
      enter_named_open = due_named_open;
      enter_wait = due_wait;
    end
  end

  // SNAPSHOT DIFFERENCE
  // The low bits and each upper field are subtracted apart, and the pending entry takes each
  // borrow from the field above a cycle later, so the count macros' late outputs pass through
  // short subtracters only.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_difference[s] = {1'b0, accepted[s][LOW_W-1:0]} - {1'b0, durable[s][LOW_W-1:0]};
      enter_outstanding[s][LOW_W-1:0] = low_difference[s][LOW_W-1:0];
      enter_borrow[s][0] = low_difference[s][LOW_W];
      for (int f = 0; f < FIELDS; f++) begin
        field_difference[s][f] = {1'b0, accepted[s][LOW_W + f*FIELD_W +: FIELD_W]} - {1'b0, durable[s][LOW_W + f*FIELD_W +: FIELD_W]};
        enter_outstanding[s][LOW_W + f*FIELD_W +: FIELD_W] = field_difference[s][f][FIELD_W-1:0];
      end
      for (int f = 1; f < FIELDS; f++) begin
        enter_borrow[s][f] = field_difference[s][f-1][FIELD_W];
      end
      enter_drained[s] = accepted[s] == durable[s];
    end
  end

endmodule
