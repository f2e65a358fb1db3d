// Per-line state of a bank, kept in flops.
module pwc_bank_line_state
  import pwc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // W1 SET
  input  logic [SET_W-1:0]                head_set,
  output logic [WAYS-1:0]                 head_ways_used,

  // W2 SET
  input  logic [SET_W-1:0]                w2_set,
  output logic [WAYS-1:0]                 set_used,
  output logic [WAYS-1:0]                 set_open,
  output logic [WAYS-1:0]                 set_next_valid,
  output logic [WAYS-1:0][EPOCH_W-1:0]    set_epoch,
  output logic [WAYS-1:0][MERGE_W-1:0]    set_merge,

  // W3 UPDATE
  input  logic                            w3_valid,
  input  logic                            w3_alloc,
  input  logic [SET_W-1:0]                w3_set,
  input  logic [$clog2(WAYS)-1:0]         w3_way,
  input  logic [EPOCH_W-1:0]              w3_epoch,
  input  logic [MERGE_W-1:0]              w3_merge,
  input  logic                            w3_waiting,
  input  logic                            w3_link_line,
  input  logic [$clog2(WAYS)-1:0]         w3_holder_way,

  // PICK
  input  logic                            prefetch,
  output logic [LINES-1:0]                pickable,
  input  logic                            pick_valid,
  input  logic [$clog2(LINES)-1:0]        pick_line,

  // LINE READ
  input  logic [$clog2(LINES)-1:0]        read_line,
  output logic [MERGE_W-1:0]              read_merge,

  // GRANT
  input  logic                            grant_valid,
  input  logic [$clog2(LINES)-1:0]        grant_line,
  output logic                            grant_next_valid,
  output logic [$clog2(WAYS)-1:0]         grant_next_way,

  // RELEASE
  input  logic                            wake_valid,
  input  logic [$clog2(LINES)-1:0]        wake_line,

  // DRAIN EPOCH
  input  logic [EPOCH_W-1:0]              drain_epoch,
  output logic                            holds_drain_epoch
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int LINE_W = $clog2(LINES);

  typedef enum logic [1:0] {
    INVALID   = 2'd0,
    OPEN      = 2'd1,
    CANDIDATE = 2'd2
  } line_state_t;

  logic [LINE_W-1:0]   w3_line;
  logic [LINE_W-1:0]   w3_holder_line;
  logic [LINES-1:0]    line_used;
  logic [LINES-1:0]    line_open;
  logic [LINES-1:0]    line_next_valid;
  logic [LINES-1:0]    line_holds;
  logic [EPOCH_W-1:0]  line_epoch [LINES];
  logic [MERGE_W-1:0]  line_merge [LINES];
  logic [WAY_W-1:0]    line_next_way [LINES];
  logic                grant_link;
  logic [EPOCH_W-1:0]  next_epoch;

  assign w3_line = {w3_set, w3_way};
  assign next_epoch = drain_epoch + 1'b1;
  assign w3_holder_line = {w3_set, w3_holder_way};

  // LINES
  for (genvar i = 0; i < LINES; i++) begin : g_line
    line_state_t        state;
    logic               waiting;
    logic               next_valid;
    logic [EPOCH_W-1:0] epoch;
    logic [MERGE_W-1:0] merge;
    logic [WAY_W-1:0]   next_way;
    logic               alloc_here;
    logic               combine_here;
    logic               link_here;
    logic               pick_here;
    logic               grant_here;
    logic               wake_here;

    assign alloc_here = w3_valid & w3_alloc & (w3_line == LINE_W'(i));
    assign combine_here = w3_valid & ~w3_alloc & (w3_line == LINE_W'(i));
    assign link_here = w3_link_line & (w3_holder_line == LINE_W'(i));
    assign pick_here = pick_valid & (pick_line == LINE_W'(i));
    assign grant_here = grant_valid & (grant_line == LINE_W'(i));
    assign wake_here = wake_valid & (wake_line == LINE_W'(i));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        state <= INVALID;
        waiting <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (alloc_here) begin
          state <= OPEN;
          waiting <= w3_waiting;
          next_valid <= 1'b0;
        end
        if (pick_here) begin
          state <= CANDIDATE;
        end
        if (link_here) begin
          next_valid <= 1'b1;
        end
        if (wake_here) begin
          waiting <= 1'b0;
        end
        if (grant_here) begin
          state <= INVALID;
          waiting <= 1'b0;
          next_valid <= 1'b0;
        end
      end
    end

    // A pick and a combine in W3 can meet on one line. Both take effect, as
    // the picked line is read only in the next cycle.
    always_ff @(posedge core_clk) begin
      if (alloc_here) begin
        epoch <= w3_epoch;
      end
      if (alloc_here | combine_here) begin
        merge <= w3_merge;
      end
      if (link_here) begin
        next_way <= w3_way;
      end
    end

    assign line_used[i] = state != INVALID;
    assign line_next_valid[i] = next_valid;
    assign line_epoch[i] = epoch;
    assign line_merge[i] = merge;
    assign line_next_way[i] = next_way;
    assign line_open[i] = state == OPEN;
    assign pickable[i] = line_open[i] & ~waiting & (prefetch ? (epoch == next_epoch) : (epoch == drain_epoch));
    assign line_holds[i] = line_used[i] & (epoch == drain_epoch);
  end

  // SET READS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign head_ways_used[w] = line_used[{head_set, WAY_W'(w)}];
    assign set_used[w] = line_used[{w2_set, WAY_W'(w)}];
    assign set_open[w] = line_open[{w2_set, WAY_W'(w)}];
    assign set_next_valid[w] = line_next_valid[{w2_set, WAY_W'(w)}];
    assign set_epoch[w] = line_epoch[{w2_set, WAY_W'(w)}];
    assign set_merge[w] = line_merge[{w2_set, WAY_W'(w)}];
  end

  // LINE READ
  assign read_merge = line_merge[read_line];

  // GRANT
  // The line's successor moves to the in-flight entry, including one that W3
  // links behind it in the same cycle.
  assign grant_link = w3_link_line & (w3_holder_line == grant_line);
  assign grant_next_valid = grant_link | line_next_valid[grant_line];
  assign grant_next_way = grant_link ? w3_way : line_next_way[grant_line];

  // DRAIN EPOCH
  assign holds_drain_epoch = |line_holds;

endmodule
