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

  // A grant holds its place in the AW and W queues for six cycles, from the
  // decision until its entry leaves at the pin. Four FIFO entries ahead of
  // each two-entry output buffer keep one line a cycle going.
  localparam int SEND_FIFO = 4;
  localparam int SEND_SLOTS = SEND_FIFO + 2;
  localparam int SLOT_W = $clog2(SEND_SLOTS + 1);
  localparam int TOKEN_W = $clog2(ID_TOKENS + 1);

  typedef struct packed {
    logic [BANK_LINE_W-1:0] line;
    logic [CONN_W-1:0]      conn;
    logic [EPOCH_W-1:0]     epoch;
    logic [MERGE_W-1:0]     merge;
    logic [ENTRY_W-1:0]     entry;
    logic [STRB_W-1:0]      strb;
    logic [DATA_W-1:0]      data;
  } candidate_t;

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
  logic [TOKEN_W-1:0]              tokens_free_q;
  logic                            token_ready;
  logic [ID_W-1:0]                 token_head;
  logic [SLOT_W-1:0]               aw_slots_q;
  logic [SLOT_W-1:0]               w_slots_q;
  logic                            aw_leaves;
  logic                            w_leaves;
  logic                            grant_allowed;
  logic [1:0]                      last_q;
  logic [BANKS-1:0]                grant_next;
  logic                            granting;
  logic [1:0]                      granted_bank;

  logic                            take;
  logic [1:0]                      take_bank;
  candidate_t                      west;
  candidate_t                      taken;
  logic [LINE_ADDR_W-1:0]          taken_line;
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
  // Tokens are counted free at the grant and taken off the FIFO at the issue.
  assign token_ready = tokens_free_q != '0 || id_push_q;

  pwc_fifo #(
    .DEPTH (ID_TOKENS),
    .WIDTH (ID_W)
  ) u_tokens (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (id_push_q),
    .push_data (id_value_q),
    .pop       (take),
    .head      (token_head),
    .empty     ()
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tokens_free_q <= '0;
    end else begin
      tokens_free_q <= tokens_free_q + TOKEN_W'(id_push_q) - TOKEN_W'(granting);
    end
  end

  // ROOM IN THE SEND QUEUES
  // A slot is taken at the grant and given back when its entry leaves at the
  // pin. The late ready only picks between two sums.
  assign aw_leaves = m_axi_awvalid && m_axi_awready;
  assign w_leaves = m_axi_wvalid && m_axi_wready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_slots_q <= SLOT_W'(SEND_SLOTS);
      w_slots_q <= SLOT_W'(SEND_SLOTS);
    end else begin
      aw_slots_q <= aw_leaves ? aw_slots_q + 1'b1 - SLOT_W'(granting) : aw_slots_q - SLOT_W'(granting);
      w_slots_q <= w_leaves ? w_slots_q + 1'b1 - SLOT_W'(granting) : w_slots_q - SLOT_W'(granting);
    end
  end

  // ROUND-ROBIN GRANT
  assign grant_allowed = token_ready && aw_slots_q != '0 && w_slots_q != '0;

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

  // ADDRESS REBUILD
  assign taken_line = {taken.line, take_bank ^ fold(taken.line)};

  // ISSUE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      line_issued <= 1'b0;
    end else begin
      issue_valid <= take;
      line_issued <= aw_leaves;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_id <= token_head;
    issue_bank <= take_bank;
    issue_entry <= taken.entry;
    issue_conn <= taken.conn;
    issue_epoch <= taken.epoch;
    issue_merge <= taken.merge;
  end

  // SEND QUEUES
  pwc_send_queue #(
    .FIFO_DEPTH (SEND_FIFO),
    .WIDTH      (ID_W + LINE_ADDR_W)
  ) u_aw_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_data   ({token_head, taken_line}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, aw_line})
  );

  assign m_axi_awaddr = {aw_line, 6'b0};

  pwc_send_queue #(
    .FIFO_DEPTH (SEND_FIFO),
    .WIDTH      (STRB_W + DATA_W)
  ) u_w_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_data   ({taken.strb, taken.data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wstrb, m_axi_wdata})
  );

endmodule
