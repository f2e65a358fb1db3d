// Write pipeline of a bank, which combines each write into a line or gives it a new one.
module pwc_bank_write_pipe
  import pwc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // W1
  input  logic                            head_valid,
  input  logic [BANK_LINE_W-1:0]          head_line,
  input  logic [CONN_W-1:0]               head_conn,
  input  logic [EPOCH_W-1:0]              head_epoch,
  input  logic [$clog2(WR_CREDITS)-1:0]   head_slot,
  input  logic [WAYS-1:0]                 head_ways_used,
  input  logic [INFLIGHT-1:0]             head_match,
  input  logic                            drain_takes_port,
  output logic                            head_pop,

  // W2
  input  logic [WAYS-1:0][45:0]           tag_word,
  input  logic [WAYS-1:0]                 set_used,
  input  logic [WAYS-1:0]                 set_open,
  input  logic [WAYS-1:0]                 set_next_valid,
  input  logic [WAYS-1:0][EPOCH_W-1:0]    set_epoch,
  input  logic [WAYS-1:0][MERGE_W-1:0]    set_merge,
  output logic                            w2_valid,
  output logic [SET_W-1:0]                w2_set,
  output logic [EPOCH_W-1:0]              w2_epoch,

  // GRANT AND RELEASE IN THIS CYCLE
  input  logic                            grant_valid,
  input  logic [SET_W-1:0]                grant_set,
  input  logic [$clog2(WAYS)-1:0]         grant_way,
  input  logic [ENTRY_W-1:0]              grant_entry,
  input  logic                            release_valid,
  input  logic [ENTRY_W-1:0]              release_entry,

  // W3
  output logic                            w3_valid,
  output logic                            w3_alloc,
  output logic [SET_W-1:0]                w3_set,
  output logic [$clog2(WAYS)-1:0]         w3_way,
  output logic [TAG_W-1:0]                w3_tag,
  output logic [CONN_W-1:0]               w3_conn,
  output logic [EPOCH_W-1:0]              w3_epoch,
  output logic [MERGE_W-1:0]              w3_merge,
  output logic [$clog2(WR_CREDITS)-1:0]   w3_slot,
  output logic                            w3_link_line,
  output logic                            w3_link_entry,
  output logic [$clog2(WAYS)-1:0]         w3_holder_way,
  output logic [ENTRY_W-1:0]              w3_holder_entry,
  output logic                            w3_waiting
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int SLOT_W = $clog2(WR_CREDITS);

  logic [SET_W-1:0]         head_set;
  logic                     head_ready;
  logic [WAYS-1:0]          ways_taken;
  logic                     way_free;
  logic [WAY_W-1:0]         free_way;

  logic [BANK_LINE_W-1:0]   w2_line;
  logic [TAG_W-1:0]         w2_tag;
  logic [CONN_W-1:0]        w2_conn;
  logic [SLOT_W-1:0]        w2_slot;
  logic [WAY_W-1:0]         w2_reserve;
  logic [INFLIGHT-1:0]      w2_match;

  logic                     w4_valid;
  logic [SET_W-1:0]         w4_set;
  logic [WAY_W-1:0]         w4_way;
  logic [TAG_W-1:0]         w4_tag;
  logic [CONN_W-1:0]        w4_conn;

  logic                     w3_tag_hit;
  logic                     w3_conn_hit;
  logic                     w4_tag_hit;
  logic                     w4_conn_hit;
  logic [WAYS-1:0]          alloc_w3;
  logic [WAYS-1:0]          alloc_w4;
  logic [WAYS-1:0]          update_w3;
  logic [WAYS-1:0]          link_w3;
  logic [WAYS-1:0]          tag_hit;
  logic [WAYS-1:0]          conn_hit;
  logic [WAYS-1:0]          used;
  logic [WAYS-1:0]          open;
  logic [WAYS-1:0]          has_next;
  logic [WAYS-1:0]          tail;
  logic [WAYS-1:0]          can_combine;
  logic [WAYS-1:0][EPOCH_W-1:0] epoch;
  logic [WAYS-1:0][MERGE_W-1:0] merge;
  logic [WAYS-1:0][MERGE_W-1:0] merge_plus_one;
  logic                     combine;
  logic [WAY_W-1:0]         combine_way;
  logic                     tail_found;
  logic [WAY_W-1:0]         tail_way;
  logic                     tail_granted;
  logic [INFLIGHT-1:0]      entry_match;
  logic                     entry_found;
  logic [ENTRY_W-1:0]       entry_index;
  logic                     w3_clk;

  // W1: FREE WAY FOR THE HEAD
  // The way reserved by W2 counts as taken even when W2 will combine, since
  // that is decided only at the end of W2. A set with no way left holds the
  // head, so the credits stop.
  assign head_set = head_line[SET_W-1:0];

  for (genvar w = 0; w < WAYS; w++) begin : g_taken
    assign ways_taken[w] = head_ways_used[w]
                         | (w2_valid & (w2_set == head_set) & (w2_reserve == WAY_W'(w)))
                         | (w3_valid & w3_alloc & (w3_set == head_set) & (w3_way == WAY_W'(w)));
  end

  pwc_bank_find_first #(
    .WIDTH (WAYS)
  ) u_free_way (
    .bits  (~ways_taken),
    .found (way_free),
    .index (free_way)
  );

  assign head_ready = head_valid & way_free;
  assign head_pop = head_ready & ~drain_takes_port;

  // W2 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= head_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      w2_line <= head_line;
      w2_conn <= head_conn;
      w2_epoch <= head_epoch;
      w2_slot <= head_slot;
      w2_reserve <= free_way;
      w2_match <= head_match;
    end
  end

  assign w2_set = w2_line[SET_W-1:0];
  assign w2_tag = w2_line[BANK_LINE_W-1:SET_W];

  // W2: FORWARDING
  // W3 writes its tag and line state at the end of this cycle, and W4 wrote
  // its tag in the same cycle as this write's tag read, which returns the old
  // word. Both are taken from their registers instead.
  assign w3_tag_hit = w3_tag == w2_tag;
  assign w3_conn_hit = w3_conn == w2_conn;
  assign w4_tag_hit = w4_tag == w2_tag;
  assign w4_conn_hit = w4_conn == w2_conn;

  for (genvar w = 0; w < WAYS; w++) begin : g_forward
    assign update_w3[w] = w3_valid & (w3_set == w2_set) & (w3_way == WAY_W'(w));
    assign alloc_w3[w] = update_w3[w] & w3_alloc;
    assign alloc_w4[w] = w4_valid & (w4_set == w2_set) & (w4_way == WAY_W'(w));
    assign link_w3[w] = w3_link_line & (w3_set == w2_set) & (w3_holder_way == WAY_W'(w));
  end

  // W2: COMPARE
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic macro_tag_hit;
    logic macro_conn_hit;

    assign macro_tag_hit = tag_word[w][TAG_W-1:0] == w2_tag;
    assign macro_conn_hit = tag_word[w][TAG_W +: CONN_W] == w2_conn;

    always_comb begin
      if (alloc_w3[w]) begin
        tag_hit[w] = w3_tag_hit;
        conn_hit[w] = w3_conn_hit;
      end else if (alloc_w4[w]) begin
        tag_hit[w] = w4_tag_hit;
        conn_hit[w] = w4_conn_hit;
      end else begin
        tag_hit[w] = macro_tag_hit;
        conn_hit[w] = macro_conn_hit;
      end
    end

    assign used[w] = set_used[w] | alloc_w3[w];
    assign open[w] = set_open[w] | alloc_w3[w];
    assign epoch[w] = alloc_w3[w] ? w3_epoch : set_epoch[w];
    assign merge[w] = update_w3[w] ? w3_merge : set_merge[w];
    assign merge_plus_one[w] = merge[w] + 1'b1;
    assign has_next[w] = ~alloc_w3[w] & (set_next_valid[w] | link_w3[w]);

    // Only the youngest holder of the address, the line no other waits
    // behind, may take the write.
    assign tail[w] = used[w] & tag_hit[w] & ~has_next[w];
    assign can_combine[w] = tail[w] & open[w] & conn_hit[w] & (epoch[w] == w2_epoch)
                          & (merge[w] != MERGE_W'(MERGE_MAX));
  end

  pwc_bank_find_first #(
    .WIDTH (WAYS)
  ) u_combine_way (
    .bits  (can_combine),
    .found (combine),
    .index (combine_way)
  );

  pwc_bank_find_first #(
    .WIDTH (WAYS)
  ) u_tail_way (
    .bits  (tail),
    .found (tail_found),
    .index (tail_way)
  );

  // W2: IN-FLIGHT HOLDER
  // An entry released in this cycle no longer holds the address. The entry
  // is the youngest holder only when no line of the address is in the set.
  for (genvar e = 0; e < INFLIGHT; e++) begin : g_entry
    assign entry_match[e] = w2_match[e] & ~(release_valid & (release_entry == ENTRY_W'(e)));
  end

  pwc_bank_find_first #(
    .WIDTH (INFLIGHT)
  ) u_entry (
    .bits  (entry_match),
    .found (entry_found),
    .index (entry_index)
  );

  // A grant in this cycle turns the youngest line into its in-flight entry.
  assign tail_granted = tail_found & grant_valid & (grant_set == w2_set) & (grant_way == tail_way);

  // W3 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w3_valid <= 1'b0;
      w3_link_line <= 1'b0;
      w3_link_entry <= 1'b0;
    end else begin
      w3_valid <= w2_valid;
      w3_link_line <= w2_valid & ~combine & tail_found & ~tail_granted;
      w3_link_entry <= w2_valid & ~combine & (tail_granted | (~tail_found & entry_found));
    end
  end

  pwc_clock_gate u_w3_gate (
    .clk       (core_clk),
    .enable    (w2_valid),
    .scan_en   (scan_en),
    .gated_clk (w3_clk)
  );

  always_ff @(posedge w3_clk) begin
    w3_alloc <= ~combine;
    w3_way <= combine ? combine_way : w2_reserve;
    w3_set <= w2_set;
    w3_tag <= w2_tag;
    w3_conn <= w2_conn;
    w3_epoch <= w2_epoch;
    w3_merge <= combine ? merge_plus_one[combine_way] : MERGE_W'(1);
    w3_slot <= w2_slot;
    w3_holder_way <= tail_way;
    w3_holder_entry <= tail_granted ? grant_entry : entry_index;
  end

  // A release of the holder entry in the W3 cycle finds no link yet, so
  // the new line starts without the wait.
  assign w3_waiting = w3_link_line
                    | (w3_link_entry & ~(release_valid & (release_entry == w3_holder_entry)));

  // W4 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= w3_valid & w3_alloc;
    end
  end

  always_ff @(posedge core_clk) begin
    w4_set <= w3_set;
    w4_way <= w3_way;
    w4_tag <= w3_tag;
    w4_conn <= w3_conn;
  end

endmodule
