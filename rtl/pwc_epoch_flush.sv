// Flush check: settles the named epoch of a flush request and files it in the pending table.
module pwc_epoch_flush
  import pwc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 5,
  parameter int WAIT_W = 4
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
  output logic [3:0]                          enter_drained,
  output logic [3:0]                          enter_sticky,
  output logic                                enter_closed
);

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
  logic [EPOCH_W-1:0]     known_steps;
  logic [EPOCH_W-1:0]     slot_steps;
  logic [QUEUE_DEPTH-1:0] queue_relevant;
  logic                   arriving_relevant;
  logic [1:0][EPOCH_W:0]  held_steps;        // epochs beyond newest a held write may open
  logic [1:0]             held_relevant;
  logic [EPOCH_W:0]       steps_needed;
  logic [WAIT_W-1:0]      position;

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
  // epoch but opens at most one beyond the known_steps opened by the writes ahead of it.
  assign steps = due_epoch - newest_next;

  always_comb begin
    known_steps = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_steps = queue_slot[i] - newest_next;
      if (queue_valid[i] && EPOCH_W'(queue_slot[i] - oldest) > span && slot_steps > known_steps) begin
        known_steps = slot_steps;
      end
    end
    slot_steps = arriving_slot - newest_next;
    if (arriving_valid && EPOCH_W'(arriving_slot - oldest) > span && slot_steps > known_steps) begin
      known_steps = slot_steps;
    end
  end

  // With four epochs open the fifth takes the oldest one's value, so a flush of an open epoch
  // also waits for held writes that may open an epoch of its value before it.
  assign steps_needed = (steps == '0) ? (EPOCH_W+1)'(4) : (EPOCH_W+1)'(steps);

  assign held_steps[0] = (EPOCH_W+1)'(known_steps) + 1'b1;
  assign held_steps[1] = held_steps[0] + (EPOCH_W+1)'(held_valid[0]);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_relevant[i] = queue_valid[i] && !epoch_open && queue_slot[i] == due_epoch;
    end
    arriving_relevant = arriving_valid && !epoch_open && arriving_slot == due_epoch;
    for (int j = 0; j < 2; j++) begin
      held_relevant[j] = held_valid[j] && held_steps[j] >= steps_needed;
    end
  end

  // WAIT IN INCREMENTS
  always_comb begin
    position = '0;
    due_wait = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i]) begin
        position = position + 1'b1;
      end
      if (queue_relevant[i]) begin
        due_wait = position;
      end
    end
    if (arriving_valid) begin
      position = position + 1'b1;
    end
    if (arriving_relevant) begin
      due_wait = position;
    end
    for (int j = 0; j < 2; j++) begin
      if (held_valid[j]) begin
        position = position + 1'b1;
      end
      if (held_relevant[j]) begin
        due_wait = position;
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

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      enter_outstanding[s] = accepted[s] - durable[s];
      enter_drained[s] = accepted[s] == durable[s];
    end
  end

endmodule
