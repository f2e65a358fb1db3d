// Drain pick of a bank, which chooses the lines to drain and reads them into the candidate queue.
module pwc_bank_drain_pick
  import pwc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // EPOCH ORDER
  input  logic [EPOCH_W-1:0]          drain_epoch,
  input  logic                        next_open,
  input  logic                        lines_hold,      // a line of the drain epoch
  input  logic                        queue_hold,      // a queued write of the drain epoch
  input  logic                        in_valid,
  input  logic [EPOCH_W-1:0]          in_epoch,
  input  logic                        w2_valid,
  input  logic [SET_W-1:0]            w2_set,
  input  logic [EPOCH_W-1:0]          w2_epoch,
  input  logic                        w3_valid,
  input  logic [EPOCH_W-1:0]          w3_epoch,
  output logic                        prefetch,

  // PICK
  input  logic [LINES-1:0]            pickable,
  input  logic                        entry_free,
  input  logic [ENTRY_W-1:0]          free_entry,
  input  logic                        grant_valid,
  output logic                        pick_valid,
  output logic [$clog2(LINES)-1:0]    pick_line,
  output logic [ENTRY_W-1:0]          pick_entry,

  // TAG PORT
  input  logic                        head_valid,
  input  logic [SET_W-1:0]            head_set,
  input  logic [WAYS-1:0]             head_ways_used,
  output logic                        drain_takes_port,

  // LINE READ
  output logic                        read_valid,
  output logic [$clog2(LINES)-1:0]    read_line,
  input  logic [MERGE_W-1:0]          read_merge,

  // ARRIVAL
  output logic                        arrive_valid,
  output logic [SET_W-1:0]            arrive_set,
  output logic [$clog2(WAYS)-1:0]     arrive_way,
  output logic [ENTRY_W-1:0]          arrive_entry,
  output logic [EPOCH_W-1:0]          arrive_epoch,
  output logic [MERGE_W-1:0]          arrive_merge
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int LINE_W = $clog2(LINES);
  localparam int CAND_COUNT_W = $clog2(CAND_DEPTH + 1);

  logic                    holds_now;
  logic                    drain_clear;
  logic [EPOCH_W-1:0]      drain_clear_epoch;
  logic [EPOCH_W-1:0]      pick_epoch;

  logic [LINES-1:0]        excluded;
  logic [LINES-1:0]        at_or_after;
  logic [LINES-1:0]        candidates;
  logic                    upper_found;
  logic [LINE_W-1:0]       upper_line;
  logic                    any_found;
  logic [LINE_W-1:0]       first_line;
  logic [LINE_W-1:0]       round_robin;
  logic [CAND_COUNT_W-1:0] cand_used;
  logic                    slot_free;

  logic [LINE_W-1:0]       pending_line [2];
  logic [ENTRY_W-1:0]      pending_entry [2];
  logic [EPOCH_W-1:0]      pending_epoch [2];
  logic [1:0]              pending_count;
  logic                    pending_write;
  logic                    pending_read;
  logic                    read_pending;
  logic [SET_W-1:0]        read_set;
  logic [WAY_W-1:0]        read_way;
  logic                    read_waited;
  logic                    port_conflict;

  // PREFETCH OF THE NEXT EPOCH
  // The drain epoch's lines and writes are looked at one cycle late, so a
  // write of the drain epoch in the port register now is checked directly.
  assign holds_now = lines_hold
                   | queue_hold
                   | (w2_valid & (w2_epoch == drain_epoch))
                   | (w3_valid & (w3_epoch == drain_epoch));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_clear <= 1'b0;
    end else begin
      drain_clear <= ~holds_now;
    end
  end

  always_ff @(posedge core_clk) begin
    drain_clear_epoch <= drain_epoch;
  end

  assign prefetch = drain_clear
                  & (drain_clear_epoch == drain_epoch)
                  & next_open
                  & ~(in_valid & (in_epoch == drain_epoch));
  assign pick_epoch = drain_epoch + EPOCH_W'(prefetch);

  // LINE PICK
  // W2 may still combine into any line of its set and write it after the
  // read, so that set is left out. W1 sees the pick in the line state and W3
  // writes before the read.
  for (genvar i = 0; i < LINES; i++) begin : g_line
    assign excluded[i] = w2_valid & (SET_W'(i / WAYS) == w2_set);
    assign at_or_after[i] = LINE_W'(i) >= round_robin;
  end

  assign candidates = pickable & ~excluded;

  pwc_bank_find_first #(
    .WIDTH (LINES)
  ) u_upper (
    .bits  (candidates & at_or_after),
    .found (upper_found),
    .index (upper_line)
  );

  pwc_bank_find_first #(
    .WIDTH (LINES)
  ) u_first (
    .bits  (candidates),
    .found (any_found),
    .index (first_line)
  );

  assign slot_free = (cand_used != CAND_COUNT_W'(CAND_DEPTH)) | grant_valid;
  assign pick_valid = any_found & entry_free & slot_free & (pending_count != 2'd2);
  assign pick_line = upper_found ? upper_line : first_line;
  assign pick_entry = free_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_robin <= '0;
      cand_used <= '0;
    end else begin
      if (pick_valid) begin
        round_robin <= pick_line + 1'b1;
      end
      cand_used <= cand_used + CAND_COUNT_W'(pick_valid) - CAND_COUNT_W'(grant_valid);
    end
  end

  // PICKED LINES
  // Two picked lines can wait for their read, so a pick does not depend on
  // whether the read ahead of it wins the tag port in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_count <= '0;
      pending_write <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      pending_count <= pending_count + 2'(pick_valid) - 2'(read_valid);
      if (pick_valid) begin
        pending_write <= ~pending_write;
      end
      if (read_valid) begin
        pending_read <= ~pending_read;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_valid) begin
      pending_line[pending_write] <= pick_line;
      pending_entry[pending_write] <= pick_entry;
      pending_epoch[pending_write] <= pick_epoch;
    end
  end

  assign read_pending = pending_count != '0;
  assign read_line = pending_line[pending_read];
  assign read_set = read_line[LINE_W-1:WAY_W];
  assign read_way = read_line[WAY_W-1:0];

  // TAG PORT
  // W1 reads the tag macros of the ways in use in its set. A drain read of
  // another row of one of them waits one cycle at most, then takes the port
  // and W1 holds. A head held by a full set still counts, which keeps the
  // free-way search off this path.
  assign port_conflict = head_valid & (head_set != read_set) & head_ways_used[read_way];
  assign read_valid = read_pending & (~port_conflict | read_waited);
  assign drain_takes_port = read_pending & port_conflict & read_waited;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_waited <= 1'b0;
    end else begin
      read_waited <= read_pending & ~read_valid;
    end
  end

  // ARRIVAL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      arrive_set <= read_set;
      arrive_way <= read_way;
      arrive_entry <= pending_entry[pending_read];
      arrive_epoch <= pending_epoch[pending_read];
      arrive_merge <= read_merge;
    end
  end

endmodule
