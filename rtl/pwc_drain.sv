// Drain: candidate grants, payload mux, ID issue and the AXI write address and data channels.
module pwc_drain
  import pwc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // EPOCH ORDER AND ID TOKENS
  input  logic [EPOCH_W-1:0]                  drain_epoch,
  input  logic                                id_push,
  input  logic [ID_W-1:0]                     id_value,

  // DRAIN CANDIDATES
  input  logic [BANKS-1:0]                    cand_push,
  input  logic [BANKS-1:0][EPOCH_W-1:0]       cand_push_epoch,
  output logic [BANKS-1:0]                    cand_grant,
  input  logic [BANKS-1:0]                    cand_valid,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   cand_line,
  input  logic [BANKS-1:0][DATA_W-1:0]        cand_data,
  input  logic [BANKS-1:0][STRB_W-1:0]        cand_strb,
  input  logic [BANKS-1:0][CONN_W-1:0]        cand_conn,
  input  logic [BANKS-1:0][EPOCH_W-1:0]       cand_epoch,
  input  logic [BANKS-1:0][MERGE_W-1:0]       cand_merge,
  input  logic [BANKS-1:0][ENTRY_W-1:0]       cand_entry,

  // ISSUE TO THE EPOCH PARTITION
  output logic                                issue_valid,
  output logic [ID_W-1:0]                     issue_id,
  output logic [1:0]                          issue_bank,
  output logic [ENTRY_W-1:0]                  issue_entry,
  output logic [CONN_W-1:0]                   issue_conn,
  output logic [EPOCH_W-1:0]                  issue_epoch,
  output logic [MERGE_W-1:0]                  issue_merge,

  // AXI WRITE ADDRESS AND DATA
  output logic [ID_W-1:0]                     m_axi_awid,
  output logic [ADDR_W-1:0]                   m_axi_awaddr,
  output logic                                m_axi_awvalid,
  input  logic                                m_axi_awready,
  output logic [DATA_W-1:0]                   m_axi_wdata,
  output logic [STRB_W-1:0]                   m_axi_wstrb,
  output logic                                m_axi_wvalid,
  input  logic                                m_axi_wready,

  // STATUS
  output logic                                line_issued
);

  // A grant holds a place in the line FIFO for four cycles, from the decision
  // until its payload arrives and moves on into the output buffers.
  localparam int SEND_FIFO = 4;
  localparam int ROOM_W = $clog2(SEND_FIFO + 1);

  typedef struct packed {
    logic [BANK_LINE_W-1:0] line;
    logic [CONN_W-1:0]      conn;
    logic [EPOCH_W-1:0]     epoch;
    logic [MERGE_W-1:0]     merge;
    logic [ENTRY_W-1:0]     entry;
    logic [STRB_W-1:0]      strb;
    logic [DATA_W-1:0]      data;
  } candidate_t;

  typedef struct packed {
    logic [1:0]             bank;
    logic [ENTRY_W-1:0]     entry;
    logic [CONN_W-1:0]      conn;
    logic [EPOCH_W-1:0]     epoch;
    logic [MERGE_W-1:0]     merge;
    logic [LINE_ADDR_W-1:0] address;
    logic [STRB_W-1:0]      strb;
    logic [DATA_W-1:0]      data;
  } line_t;

  function automatic logic [1:0] fold(input logic [BANK_LINE_W-1:0] line);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < BANK_LINE_W; i += 2) begin
      result ^= line[i+:2];
    end
    return result;
  endfunction

  logic [EPOCH_W-1:0]              drain_epoch_q;
  logic                            id_push_q;
  logic [ID_W-1:0]                 id_value_q;
  logic [BANKS-1:0]                cand_push_q;
  logic [BANKS-1:0][EPOCH_W-1:0]   cand_push_epoch_q;
  logic [BANKS-1:0]                cand_valid_q;
  candidate_t                      candidate_q [BANKS];

  logic [BANKS-1:0]                cand_empty;
  logic [BANKS-1:0][EPOCH_W-1:0]   cand_head_epoch;
  logic [BANKS-1:0]                eligible;
  logic                            tokens_empty;
  logic                            token_ready;
  logic [ID_W-1:0]                 token_head;
  logic [ID_W-1:0]                 send_id;
  logic [ROOM_W-1:0]               room_q;
  logic                            grant_allowed;
  logic [1:0]                      last_q;
  logic [BANKS-1:0]                grant_next;
  logic                            granting;
  logic [1:0]                      granted_bank;

  logic                            take;
  logic [1:0]                      take_bank;
  candidate_t                      west;
  candidate_t                      taken;
  line_t                           queued;
  logic                            sending;
  line_t                           outgoing;
  logic [LINE_ADDR_W-1:0]          aw_line;

  // SPINE INPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_epoch_q <= '0;
      id_push_q <= 1'b0;
      cand_push_q <= '0;
      cand_valid_q <= '0;
    end else begin
      drain_epoch_q <= drain_epoch;
      id_push_q <= id_push;
      cand_push_q <= cand_push;
      cand_valid_q <= cand_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    id_value_q <= id_value;
    cand_push_epoch_q <= cand_push_epoch;
    for (int k = 0; k < BANKS; k++) begin
      candidate_q[k] <= '{
        line:  cand_line[k],
        conn:  cand_conn[k],
        epoch: cand_epoch[k],
        merge: cand_merge[k],
        entry: cand_entry[k],
        strb:  cand_strb[k],
        data:  cand_data[k]
      };
    end
  end

  // CANDIDATE EPOCHS PER BANK
  // A candidate pushed in this cycle can be granted at once, so an empty
  // FIFO shows the pushed epoch.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [EPOCH_W-1:0] fifo_head;

    pwc_fifo #(
      .DEPTH (CAND_DEPTH),
      .WIDTH (EPOCH_W)
    ) u_cand_epochs (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (cand_push_q[k]),
      .push_data (cand_push_epoch_q[k]),
      .pop       (grant_next[k]),
      .head      (fifo_head),
      .empty     (cand_empty[k])
    );

    assign cand_head_epoch[k] = cand_empty[k] ? cand_push_epoch_q[k] : fifo_head;
    assign eligible[k] = (!cand_empty[k] || cand_push_q[k]) && cand_head_epoch[k] == drain_epoch_q;
  end

  // ID TOKENS
  // A line takes its ID only as it moves into the output buffers, to keep the
  // ID busy for as short a time as possible. Its issue then reaches the epoch
  // partition no later than its AW reaches the pins, so the ID table row is
  // written before the earliest B. A token is used from its port register in
  // the cycle it arrives.
  assign token_ready = !tokens_empty || id_push_q;
  assign send_id = tokens_empty ? id_value_q : token_head;

  pwc_fifo #(
    .DEPTH (ID_TOKENS),
    .WIDTH (ID_W)
  ) u_tokens (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (id_push_q),
    .push_data (id_value_q),
    .pop       (sending),
    .head      (token_head),
    .empty     (tokens_empty)
  );

  // ROOM IN THE LINE FIFO
  // A grant takes a place, and a line moving into the output buffers gives it
  // back to a grant in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_q <= ROOM_W'(SEND_FIFO);
    end else begin
      room_q <= room_q + ROOM_W'(sending) - ROOM_W'(granting);
    end
  end

  // ROUND-ROBIN GRANT
  assign grant_allowed = room_q != '0 || sending;

  always_comb begin
    grant_next = '0;
    granted_bank = last_q;
    for (int i = BANKS; i >= 1; i--) begin
      if (grant_allowed && eligible[2'(last_q + i)]) begin
        granted_bank = 2'(last_q + i);
      end
    end
    if (grant_allowed && eligible[granted_bank]) begin
      grant_next[granted_bank] = 1'b1;
    end
  end

  assign granting = |grant_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cand_grant <= '0;
      last_q <= '0;
    end else begin
      cand_grant <= grant_next;
      if (granting) begin
        last_q <= granted_bank;
      end
    end
  end

  // PAYLOAD MUX
  // Exactly one bank shows cand_valid in a cycle, since grants go out one at
  // a time. The west pair is combined first, next to its banks.
  assign take = |cand_valid_q;
  assign take_bank = {cand_valid_q[3] || cand_valid_q[2], cand_valid_q[3] || cand_valid_q[1]};

  assign west = ({$bits(candidate_t){cand_valid_q[0]}} & candidate_q[0])
              | ({$bits(candidate_t){cand_valid_q[1]}} & candidate_q[1]);
  assign taken = west
               | ({$bits(candidate_t){cand_valid_q[2]}} & candidate_q[2])
               | ({$bits(candidate_t){cand_valid_q[3]}} & candidate_q[3]);

  // LINE RECORD AND ADDRESS REBUILD
  assign queued = '{
    bank:    take_bank,
    entry:   taken.entry,
    conn:    taken.conn,
    epoch:   taken.epoch,
    merge:   taken.merge,
    address: {taken.line, take_bank ^ fold(taken.line)},
    strb:    taken.strb,
    data:    taken.data
  };

  // SEND QUEUE
  pwc_send_queue #(
    .FIFO_DEPTH (SEND_FIFO),
    .LINE_WIDTH ($bits(line_t)),
    .AW_WIDTH   (ID_W + LINE_ADDR_W),
    .W_WIDTH    (STRB_W + DATA_W)
  ) u_send_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (take),
    .in_line      (queued),
    .send_allowed (token_ready),
    .send         (sending),
    .send_line    (outgoing),
    .send_aw      ({send_id, outgoing.address}),
    .send_w       ({outgoing.strb, outgoing.data}),
    .aw_valid     (m_axi_awvalid),
    .aw_ready     (m_axi_awready),
    .aw_data      ({m_axi_awid, aw_line}),
    .w_valid      (m_axi_wvalid),
    .w_ready      (m_axi_wready),
    .w_data       ({m_axi_wstrb, m_axi_wdata})
  );

  assign m_axi_awaddr = {aw_line, 6'b0};

  // ISSUE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      line_issued <= 1'b0;
    end else begin
      issue_valid <= sending;
      line_issued <= m_axi_awvalid && m_axi_awready;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_id <= send_id;
    issue_bank <= outgoing.bank;
    issue_entry <= outgoing.entry;
    issue_conn <= outgoing.conn;
    issue_epoch <= outgoing.epoch;
    issue_merge <= outgoing.merge;
  end

endmodule
