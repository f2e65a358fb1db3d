// Flush check: reads the counts of a flush request and files it in the pending table.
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

  // EPOCH ORDER
  input  logic [EPOCH_W-1:0]                  newest,
  input  logic [EPOCH_W-1:0]                  oldest,

  // NEW PENDING ENTRY
  output logic                                enter_valid,
  output logic [CONN_W-1:0]                   enter_conn,
  output logic [EPOCH_W-1:0]                  enter_epoch,
  output logic [WAIT_W-1:0]                   enter_wait,
  output logic [3:0][COUNT_W-1:0]             enter_outstanding,
  output logic [3:0]                          enter_drained,
  output logic [3:0]                          enter_sticky,
  output logic                                enter_closed
);

  logic                   check_valid;
  logic [EPOCH_W-1:0]     check_epoch;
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
    end else begin
      check_valid <= flush_read;
    end
  end

  always_ff @(posedge clk) begin
    check_conn <= request_conn;
    check_epoch <= request_epoch;
  end

  // COVERED RANGE
  assign reach = check_epoch - oldest;
  assign span = newest - oldest;
  assign epoch_open = reach <= span;

  // WRITES THAT MAY OPEN THE FLUSHED EPOCH
  // A flushed epoch that is not open yet may be opened by a write of any connection ahead of the
  // flush, so the entry waits until such writes have passed the counter. A held write shows no
  // epoch but opens at most one beyond the known_steps opened by the writes ahead of it.
  assign steps = reach - span;

  always_comb begin
    known_steps = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_steps = EPOCH_W'(queue_slot[i] - oldest) - span;
      if (queue_valid[i] && EPOCH_W'(queue_slot[i] - oldest) > span && slot_steps > known_steps) begin
        known_steps = slot_steps;
      end
    end
    slot_steps = EPOCH_W'(arriving_slot - oldest) - span;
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
      queue_relevant[i] = queue_valid[i] && !epoch_open && queue_slot[i] == check_epoch;
    end
    arriving_relevant = arriving_valid && !epoch_open && arriving_slot == check_epoch;
    for (int j = 0; j < 2; j++) begin
      held_relevant[j] = held_valid[j] && held_steps[j] >= steps_needed;
    end
  end

  // WAIT IN INCREMENTS
  always_comb begin
    position = '0;
    enter_wait = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i]) begin
        position = position + 1'b1;
      end
      if (queue_relevant[i]) begin
        enter_wait = position;
      end
    end
    if (arriving_valid) begin
      position = position + 1'b1;
    end
    if (arriving_relevant) begin
      enter_wait = position;
    end
    for (int j = 0; j < 2; j++) begin
      if (held_valid[j]) begin
        position = position + 1'b1;
      end
      if (held_relevant[j]) begin
        enter_wait = position;
      end
    end
  end

  // NEW ENTRY
  assign enter_valid = check_valid;
  assign enter_conn = check_conn;
  assign enter_epoch = check_epoch;
  assign enter_sticky = sticky;
  assign enter_closed = closed;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      enter_outstanding[s] = accepted[s] - durable[s];
      enter_drained[s] = accepted[s] == durable[s];
    end
  end

endmodule
