// One bank of the write cache: four ways of LINES/4 sets, write combining and drain selection.
module pwc_bank
  import pwc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,      // synchronized at the top
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // WRITES FROM INGRESS
  input  logic                   wr_valid,
  input  logic [BANK_LINE_W-1:0] wr_line,
  input  logic [CONN_W-1:0]      wr_conn,
  input  logic [EPOCH_W-1:0]     wr_epoch,
  input  logic [STRB_W-1:0]      wr_byte_en,
  input  logic [DATA_W-1:0]      wr_data,
  output logic                   wr_credit,

  // EPOCH ORDER
  input  logic [EPOCH_W-1:0]     drain_epoch,
  input  logic                   next_open,

  // DRAIN CANDIDATES
  output logic                   cand_push,
  output logic [EPOCH_W-1:0]     cand_push_epoch,
  input  logic                   cand_grant,
  output logic                   cand_valid,
  output logic [BANK_LINE_W-1:0] cand_line,
  output logic [DATA_W-1:0]      cand_data,
  output logic [STRB_W-1:0]      cand_strb,
  output logic [CONN_W-1:0]      cand_conn,
  output logic [EPOCH_W-1:0]     cand_epoch,
  output logic [MERGE_W-1:0]     cand_merge,
  output logic [ENTRY_W-1:0]     cand_entry,

  // RELEASE BY B RESPONSE
  input  logic                   rel_valid,
  input  logic [ENTRY_W-1:0]     rel_entry
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int LINE_W = $clog2(LINES);
  localparam int SLOT_W = $clog2(WR_CREDITS);
  localparam int TAG_WORD_W = 46;
  localparam int DATA_MACROS = DATA_W / 64;

  // Port registers
  logic                          reset_n;
  logic                          in_valid;
  logic [BANK_LINE_W-1:0]        in_line;
  logic [CONN_W-1:0]             in_conn;
  logic [EPOCH_W-1:0]            in_epoch;
  logic [STRB_W-1:0]             in_byte_en;
  logic [DATA_W-1:0]             in_data;
  logic [EPOCH_W-1:0]            drain_epoch_q;
  logic                          next_open_q;
  logic                          grant_valid;
  logic                          release_valid;
  logic [ENTRY_W-1:0]            release_entry;

  // Input queue and W1
  logic                          head_valid;
  logic [BANK_LINE_W-1:0]        head_line;
  logic [CONN_W-1:0]             head_conn;
  logic [EPOCH_W-1:0]            head_epoch;
  logic [SLOT_W-1:0]             head_slot;
  logic [SET_W-1:0]              head_set;
  logic [WAYS-1:0]               head_ways_used;
  logic [INFLIGHT-1:0]           head_match;
  logic                          head_pop;
  logic                          queue_hold;

  // W2 and W3
  logic                          w2_valid;
  logic [SET_W-1:0]              w2_set;
  logic [EPOCH_W-1:0]            w2_epoch;
  logic [WAYS-1:0]               set_used;
  logic [WAYS-1:0]               set_open;
  logic [WAYS-1:0]               set_next_valid;
  logic [WAYS-1:0][EPOCH_W-1:0]  set_epoch;
  logic [WAYS-1:0][MERGE_W-1:0]  set_merge;
  logic                          w3_valid;
  logic                          w3_alloc;
  logic [SET_W-1:0]              w3_set;
  logic [WAY_W-1:0]              w3_way;
  logic [TAG_W-1:0]              w3_tag;
  logic [CONN_W-1:0]             w3_conn;
  logic [EPOCH_W-1:0]            w3_epoch;
  logic [MERGE_W-1:0]            w3_merge;
  logic [SLOT_W-1:0]             w3_slot;
  logic                          w3_link_line;
  logic                          w3_link_entry;
  logic [WAY_W-1:0]              w3_holder_way;
  logic [ENTRY_W-1:0]            w3_holder_entry;
  logic                          w3_waiting;
  logic [STRB_W-1:0]             w3_byte_en;
  logic [DATA_W-1:0]             w3_data;

  // Drain
  logic                          prefetch;
  logic [LINES-1:0]              pickable;
  logic                          lines_hold;
  logic                          entry_free;
  logic [ENTRY_W-1:0]            free_entry;
  logic                          pick_valid;
  logic [LINE_W-1:0]             pick_line;
  logic [ENTRY_W-1:0]            pick_entry;
  logic                          drain_takes_port;
  logic                          read_valid;
  logic [LINE_W-1:0]             read_line;
  logic [MERGE_W-1:0]            read_merge;
  logic                          arrive_valid;
  logic [SET_W-1:0]              arrive_set;
  logic [WAY_W-1:0]              arrive_way;
  logic [ENTRY_W-1:0]            arrive_entry;
  logic [EPOCH_W-1:0]            arrive_epoch;
  logic [MERGE_W-1:0]            arrive_merge;

  // Grant and release
  logic [BANK_LINE_W-1:0]        grant_line;
  logic [WAY_W-1:0]              grant_way;
  logic [ENTRY_W-1:0]            grant_entry;
  logic                          grant_next_valid;
  logic [WAY_W-1:0]              grant_next_way;
  logic                          wake_valid;
  logic [LINE_W-1:0]             wake_line;

  // Macros
  logic [WAYS-1:0]               tag_read_enable;
  logic [WAYS-1:0][4:0]          tag_read_address;
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_word;
  logic [TAG_WORD_W-1:0]         tag_write_word;
  logic [DATA_W-1:0]             data_mask;
  logic [DATA_W-1:0]             line_data;
  logic [STRB_W-1:0]             line_strb;
  logic [STRB_W-1:0]             valid_write_data;
  logic [STRB_W-1:0]             valid_write_mask;

  assign scan_out = '0;

  // PORT REGISTERS
  // The reset has its own register too, so that its tree to every control
  // flop gets a whole cycle.
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      drain_epoch_q <= '0;
      next_open_q <= 1'b0;
      grant_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
      drain_epoch_q <= drain_epoch;
      next_open_q <= next_open;
      grant_valid <= cand_grant;
      release_valid <= rel_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_line <= wr_line;
    in_conn <= wr_conn;
    in_epoch <= wr_epoch;
    in_byte_en <= wr_byte_en;
    in_data <= wr_data;
    release_entry <= rel_entry;
  end

  // INPUT QUEUE
  pwc_bank_input_queue u_input_queue (
    .core_clk          (core_clk),
    .core_rst_n        (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_conn           (in_conn),
    .in_epoch          (in_epoch),
    .in_byte_en        (in_byte_en),
    .in_data           (in_data),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_conn         (head_conn),
    .head_epoch        (head_epoch),
    .head_slot         (head_slot),
    .head_pop          (head_pop),
    .w3_slot           (w3_slot),
    .w3_byte_en        (w3_byte_en),
    .w3_data           (w3_data),
    .drain_epoch       (drain_epoch_q),
    .holds_drain_epoch (queue_hold),
    .wr_credit         (wr_credit)
  );

  assign head_set = head_line[SET_W-1:0];

  // WRITE PIPELINE
  pwc_bank_write_pipe u_write_pipe (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_conn        (head_conn),
    .head_epoch       (head_epoch),
    .head_slot        (head_slot),
    .head_ways_used   (head_ways_used),
    .head_match       (head_match),
    .drain_takes_port (drain_takes_port),
    .head_pop         (head_pop),
    .tag_word         (tag_word),
    .set_used         (set_used),
    .set_open         (set_open),
    .set_next_valid   (set_next_valid),
    .set_epoch        (set_epoch),
    .set_merge        (set_merge),
    .w2_valid         (w2_valid),
    .w2_set           (w2_set),
    .w2_epoch         (w2_epoch),
    .grant_valid      (grant_valid),
    .grant_set        (grant_line[SET_W-1:0]),
    .grant_way        (grant_way),
    .grant_entry      (grant_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .w3_valid         (w3_valid),
    .w3_alloc         (w3_alloc),
    .w3_set           (w3_set),
    .w3_way           (w3_way),
    .w3_tag           (w3_tag),
    .w3_conn          (w3_conn),
    .w3_epoch         (w3_epoch),
    .w3_merge         (w3_merge),
    .w3_slot          (w3_slot),
    .w3_link_line     (w3_link_line),
    .w3_link_entry    (w3_link_entry),
    .w3_holder_way      (w3_holder_way),
    .w3_holder_entry    (w3_holder_entry),
    .w3_waiting       (w3_waiting)
  );

  // LINE STATE
  pwc_bank_line_state u_line_state (
    .core_clk          (core_clk),
    .core_rst_n        (reset_n),
    .head_set          (head_set),
    .head_ways_used    (head_ways_used),
    .w2_set            (w2_set),
    .set_used          (set_used),
    .set_open          (set_open),
    .set_next_valid    (set_next_valid),
    .set_epoch         (set_epoch),
    .set_merge         (set_merge),
    .w3_valid          (w3_valid),
    .w3_alloc          (w3_alloc),
    .w3_set            (w3_set),
    .w3_way            (w3_way),
    .w3_epoch          (w3_epoch),
    .w3_merge          (w3_merge),
    .w3_waiting        (w3_waiting),
    .w3_link_line      (w3_link_line),
    .w3_holder_way       (w3_holder_way),
    .prefetch          (prefetch),
    .pickable          (pickable),
    .pick_valid        (pick_valid),
    .pick_line         (pick_line),
    .read_line         (read_line),
    .read_merge        (read_merge),
    .grant_valid       (grant_valid),
    .grant_line        ({grant_line[SET_W-1:0], grant_way}),
    .grant_next_valid  (grant_next_valid),
    .grant_next_way    (grant_next_way),
    .wake_valid        (wake_valid),
    .wake_line         (wake_line),
    .drain_epoch       (drain_epoch_q),
    .holds_drain_epoch (lines_hold)
  );

  // IN-FLIGHT LIST AND RELEASE
  pwc_bank_inflight u_inflight (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .scan_en          (scan_en),
    .head_line        (head_line),
    .head_match       (head_match),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .reserve_valid    (pick_valid),
    .reserve_entry    (pick_entry),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_line       (grant_line),
    .grant_next_valid (grant_next_valid),
    .grant_next_way   (grant_next_way),
    .w3_link_entry    (w3_link_entry),
    .w3_holder_entry    (w3_holder_entry),
    .w3_way           (w3_way),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .wake_valid       (wake_valid),
    .wake_line        (wake_line)
  );

  // DRAIN PICK AND LINE READ
  pwc_bank_drain_pick u_drain_pick (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .drain_epoch      (drain_epoch_q),
    .next_open        (next_open_q),
    .lines_hold       (lines_hold),
    .queue_hold       (queue_hold),
    .in_valid         (in_valid),
    .in_epoch         (in_epoch),
    .w2_valid         (w2_valid),
    .w2_set           (w2_set),
    .w2_epoch         (w2_epoch),
    .w3_valid         (w3_valid),
    .w3_epoch         (w3_epoch),
    .prefetch         (prefetch),
    .pickable         (pickable),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .grant_valid      (grant_valid),
    .pick_valid       (pick_valid),
    .pick_line        (pick_line),
    .pick_entry       (pick_entry),
    .head_valid       (head_valid),
    .head_set         (head_set),
    .head_ways_used   (head_ways_used),
    .drain_takes_port (drain_takes_port),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .read_merge       (read_merge),
    .arrive_valid     (arrive_valid),
    .arrive_set       (arrive_set),
    .arrive_way       (arrive_way),
    .arrive_entry     (arrive_entry),
    .arrive_epoch     (arrive_epoch),
    .arrive_merge     (arrive_merge)
  );

  // CANDIDATE QUEUE
  pwc_bank_cand_queue u_cand_queue (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .scan_en         (scan_en),
    .arrive_valid    (arrive_valid),
    .arrive_set      (arrive_set),
    .arrive_way      (arrive_way),
    .arrive_entry    (arrive_entry),
    .arrive_epoch    (arrive_epoch),
    .arrive_merge    (arrive_merge),
    .tag_word        (tag_word),
    .line_data       (line_data),
    .line_strb       (line_strb),
    .grant_valid     (grant_valid),
    .head_line       (grant_line),
    .head_way        (grant_way),
    .head_entry      (grant_entry),
    .cand_push       (cand_push),
    .cand_push_epoch (cand_push_epoch),
    .cand_valid      (cand_valid),
    .cand_line       (cand_line),
    .cand_data       (cand_data),
    .cand_strb       (cand_strb),
    .cand_conn       (cand_conn),
    .cand_epoch      (cand_epoch),
    .cand_merge      (cand_merge),
    .cand_entry      (cand_entry)
  );

  // TAG MACROS
  // W1 reads only the ways in use in its set, which leaves the others free
  // for a drain read in the same cycle.
  assign tag_write_word = TAG_WORD_W'({w3_conn, w3_tag});

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic drain_read;

    assign drain_read = read_valid & (read_line[WAY_W-1:0] == WAY_W'(w));
    assign tag_read_enable[w] = drain_read | (head_valid & head_ways_used[w]);
    assign tag_read_address[w] = 5'(drain_read ? read_line[LINE_W-1:WAY_W] : head_set);

    pwc_ram_32x46 u_tag (
      .clk           (core_clk),
      .read_enable   (tag_read_enable[w]),
      .read_address  (tag_read_address[w]),
      .read_data     (tag_word[w]),
      .write_enable  (w3_valid & w3_alloc & (w3_way == WAY_W'(w))),
      .write_address (5'(w3_set)),
      .write_data    (tag_write_word),
      .write_mask    ({TAG_WORD_W{1'b1}})
    );
  end

  // LINE DATA MACROS
  // Row = set * 4 + way
  for (genvar b = 0; b < STRB_W; b++) begin : g_mask
    assign data_mask[8 * b +: 8] = {8{w3_byte_en[b]}};
  end

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    pwc_ram_128x64 u_data (
      .clk           (core_clk),
      .read_enable   (read_valid),
      .read_address  (7'(read_line)),
      .read_data     (line_data[64 * m +: 64]),
      .write_enable  (w3_valid),
      .write_address (7'({w3_set, w3_way})),
      .write_data    (w3_data[64 * m +: 64]),
      .write_mask    (data_mask[64 * m +: 64])
    );
  end

  // BYTE VALID MACRO
  // An allocation writes the byte enables over the whole word, a combine
  // writes ones under its enables.
  assign valid_write_data = w3_alloc ? w3_byte_en : '1;
  assign valid_write_mask = w3_alloc ? '1 : w3_byte_en;

  pwc_ram_128x64 u_valid (
    .clk           (core_clk),
    .read_enable   (read_valid),
    .read_address  (7'(read_line)),
    .read_data     (line_strb),
    .write_enable  (w3_valid),
    .write_address (7'({w3_set, w3_way})),
    .write_data    (valid_write_data),
    .write_mask    (valid_write_mask)
  );

endmodule
