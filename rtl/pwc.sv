// Persistent-memory remote write cache: four banks, the epoch partition, ingress, drain and the ring node.
module pwc
  import pwc_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // RECEIVE PIPELINE
  input  logic                  rx_valid,
  output logic                  rx_ready,
  input  logic [DATA_W-1:0]     rx_data,
  input  logic [STRB_W-1:0]     rx_byte_en,
  input  logic [ADDR_W-1:0]     rx_addr,
  input  logic [CONN_W-1:0]     rx_conn,
  input  logic [EPOCH_W-1:0]    rx_epoch,

  // AXI4 WRITE MASTER
  output logic [ID_W-1:0]       m_axi_awid,
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic [3:0]            m_axi_awcache,
  output logic [2:0]            m_axi_awprot,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [DATA_W-1:0]     m_axi_wdata,
  output logic [STRB_W-1:0]     m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [ID_W-1:0]       m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,

  // FLUSH
  input  logic                  flush_req_valid,
  output logic                  flush_req_ready,
  input  logic [CONN_W-1:0]     flush_req_conn,
  input  logic [EPOCH_W-1:0]    flush_req_epoch,
  output logic                  flush_ack_valid,
  input  logic                  flush_ack_ready,
  output logic [CONN_W-1:0]     flush_ack_conn,
  output logic [EPOCH_W-1:0]    flush_ack_epoch,
  output logic                  flush_ack_error,

  // REGISTER RING
  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [31:0]           ring_out_data
);

  // RESETS
  logic                                core_reset_n;     // synchronized
  logic                                ring_reset_n;     // synchronized

  // WRITES TO THE BANKS
  logic [BANKS-1:0]                    wr_valid;
  logic [BANK_LINE_W-1:0]              wr_line;
  logic [CONN_W-1:0]                   wr_conn;
  logic [EPOCH_W-1:0]                  wr_epoch;
  logic [STRB_W-1:0]                   wr_byte_en;
  logic [DATA_W-1:0]                   wr_data;
  logic [BANKS-1:0]                    wr_credit;

  // DRAIN CANDIDATES
  logic [BANKS-1:0]                    cand_push;
  logic [BANKS-1:0][EPOCH_W-1:0]       cand_push_epoch;
  logic [BANKS-1:0]                    cand_grant;
  logic [BANKS-1:0]                    cand_valid;
  logic [BANKS-1:0][BANK_LINE_W-1:0]   cand_line;
  logic [BANKS-1:0][DATA_W-1:0]        cand_data;
  logic [BANKS-1:0][STRB_W-1:0]        cand_strb;
  logic [BANKS-1:0][CONN_W-1:0]        cand_conn;
  logic [BANKS-1:0][EPOCH_W-1:0]       cand_epoch;
  logic [BANKS-1:0][MERGE_W-1:0]       cand_merge;
  logic [BANKS-1:0][ENTRY_W-1:0]       cand_entry;

  // EPOCH PARTITION
  logic                                inc_valid;
  logic [CONN_W-1:0]                   inc_conn;
  logic [EPOCH_W-1:0]                  inc_epoch;
  logic                                inc_stall;
  logic                                inc_hold;
  logic [1:0]                          held_valid;
  logic [2*CONN_W-1:0]                 held_conn;
  logic [EPOCH_W-1:0]                  newest_epoch;
  logic [EPOCH_W-1:0]                  drain_epoch;
  logic                                next_open;
  logic                                init_busy;
  logic                                id_push;
  logic [ID_W-1:0]                     id_value;
  logic                                issue_valid;
  logic [ID_W-1:0]                     issue_id;
  logic [1:0]                          issue_bank;
  logic [ENTRY_W-1:0]                  issue_entry;
  logic [CONN_W-1:0]                   issue_conn;
  logic [EPOCH_W-1:0]                  issue_epoch;
  logic [MERGE_W-1:0]                  issue_merge;
  logic [BANKS-1:0]                    rel_valid;
  logic [ENTRY_W-1:0]                  rel_entry;
  logic                                stat_flush;
  logic                                stat_error;
  logic                                error_clear_valid;
  logic [CONN_W-1:0]                   error_clear_conn;

  // EPOCH ORDER AND RELEASE TO THE BANKS
  logic [EPOCH_W-1:0]                  bank_drain_epoch;
  logic                                bank_next_open;
  logic [BANKS-1:0]                    bank_rel_valid;
  logic [ENTRY_W-1:0]                  bank_rel_entry;

  // REGISTER REQUESTS
  logic                                write_accepted;
  logic                                line_issued;
  logic                                reg_request;
  logic                                reg_write;
  logic [5:0]                          reg_index;
  logic [31:0]                         reg_wdata;
  logic                                reg_acknowledge;
  logic [1:0]                          reg_status;
  logic [31:0]                         reg_rdata;

  // EPOCH HANDSHAKES BEFORE THE RESET GATE
  logic                                epoch_flush_req_ready;
  logic                                epoch_flush_ack_valid;
  logic                                epoch_bready;

  // RESET SYNCHRONIZERS
  pwc_reset_sync u_core_reset (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  pwc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // INGRESS
  pwc_ingress u_ingress (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_byte_en     (rx_byte_en),
    .rx_line        (rx_addr[ADDR_W-1:6]),
    .rx_conn        (rx_conn),
    .rx_epoch       (rx_epoch),
    .init_busy      (init_busy),
    .inc_stall      (inc_stall),
    .inc_hold       (inc_hold),
    .drain_epoch    (drain_epoch),
    .wr_valid       (wr_valid),
    .wr_line        (wr_line),
    .wr_conn        (wr_conn),
    .wr_epoch       (wr_epoch),
    .wr_byte_en     (wr_byte_en),
    .wr_data        (wr_data),
    .wr_credit      (wr_credit),
    .inc_valid      (inc_valid),
    .inc_conn       (inc_conn),
    .inc_epoch      (inc_epoch),
    .held_valid     (held_valid),
    .held_conn      (held_conn),
    .write_accepted (write_accepted)
  );

  // BANKS
  pwc_bank u_bank0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .wr_valid        (wr_valid[0]),
    .wr_line         (wr_line),
    .wr_conn         (wr_conn),
    .wr_epoch        (wr_epoch),
    .wr_byte_en      (wr_byte_en),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[0]),
    .drain_epoch     (bank_drain_epoch),
    .next_open       (bank_next_open),
    .cand_push       (cand_push[0]),
    .cand_push_epoch (cand_push_epoch[0]),
    .cand_grant      (cand_grant[0]),
    .cand_valid      (cand_valid[0]),
    .cand_line       (cand_line[0]),
    .cand_data       (cand_data[0]),
    .cand_strb       (cand_strb[0]),
    .cand_conn       (cand_conn[0]),
    .cand_epoch      (cand_epoch[0]),
    .cand_merge      (cand_merge[0]),
    .cand_entry      (cand_entry[0]),
    .rel_valid       (bank_rel_valid[0]),
    .rel_entry       (bank_rel_entry)
  );

  pwc_bank u_bank1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .wr_valid        (wr_valid[1]),
    .wr_line         (wr_line),
    .wr_conn         (wr_conn),
    .wr_epoch        (wr_epoch),
    .wr_byte_en      (wr_byte_en),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[1]),
    .drain_epoch     (bank_drain_epoch),
    .next_open       (bank_next_open),
    .cand_push       (cand_push[1]),
    .cand_push_epoch (cand_push_epoch[1]),
    .cand_grant      (cand_grant[1]),
    .cand_valid      (cand_valid[1]),
    .cand_line       (cand_line[1]),
    .cand_data       (cand_data[1]),
    .cand_strb       (cand_strb[1]),
    .cand_conn       (cand_conn[1]),
    .cand_epoch      (cand_epoch[1]),
    .cand_merge      (cand_merge[1]),
    .cand_entry      (cand_entry[1]),
    .rel_valid       (bank_rel_valid[1]),
    .rel_entry       (bank_rel_entry)
  );

  pwc_bank u_bank2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .wr_valid        (wr_valid[2]),
    .wr_line         (wr_line),
    .wr_conn         (wr_conn),
    .wr_epoch        (wr_epoch),
    .wr_byte_en      (wr_byte_en),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[2]),
    .drain_epoch     (bank_drain_epoch),
    .next_open       (bank_next_open),
    .cand_push       (cand_push[2]),
    .cand_push_epoch (cand_push_epoch[2]),
    .cand_grant      (cand_grant[2]),
    .cand_valid      (cand_valid[2]),
    .cand_line       (cand_line[2]),
    .cand_data       (cand_data[2]),
    .cand_strb       (cand_strb[2]),
    .cand_conn       (cand_conn[2]),
    .cand_epoch      (cand_epoch[2]),
    .cand_merge      (cand_merge[2]),
    .cand_entry      (cand_entry[2]),
    .rel_valid       (bank_rel_valid[2]),
    .rel_entry       (bank_rel_entry)
  );

  pwc_bank u_bank3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .wr_valid        (wr_valid[3]),
    .wr_line         (wr_line),
    .wr_conn         (wr_conn),
    .wr_epoch        (wr_epoch),
    .wr_byte_en      (wr_byte_en),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[3]),
    .drain_epoch     (bank_drain_epoch),
    .next_open       (bank_next_open),
    .cand_push       (cand_push[3]),
    .cand_push_epoch (cand_push_epoch[3]),
    .cand_grant      (cand_grant[3]),
    .cand_valid      (cand_valid[3]),
    .cand_line       (cand_line[3]),
    .cand_data       (cand_data[3]),
    .cand_strb       (cand_strb[3]),
    .cand_conn       (cand_conn[3]),
    .cand_epoch      (cand_epoch[3]),
    .cand_merge      (cand_merge[3]),
    .cand_entry      (cand_entry[3]),
    .rel_valid       (bank_rel_valid[3]),
    .rel_entry       (bank_rel_entry)
  );

  // The banks get the epoch order and the releases through one register
  // at the top, like every other spine signal.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_drain_epoch <= '0;
      bank_next_open <= 1'b0;
      bank_rel_valid <= '0;
    end else begin
      bank_drain_epoch <= drain_epoch;
      bank_next_open <= next_open;
      bank_rel_valid <= rel_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_rel_entry <= rel_entry;
  end

  // EPOCH PARTITION
  // Flush and B ports are wired straight through, since the partition's
  // port registers are the only registers allowed on them. Its three
  // handshake outputs are held low here by the core's reset flop from the
  // first cycle of a reset, because the registers behind them clear one
  // edge later and the partition's ports stay registered.
  assign flush_req_ready = epoch_flush_req_ready && core_reset_n;
  assign flush_ack_valid = epoch_flush_ack_valid && core_reset_n;
  assign m_axi_bready = epoch_bready && core_reset_n;

  pwc_epoch u_epoch (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*BANKS+1:2*BANKS]),
    .scan_out          (scan_out[2*BANKS+1:2*BANKS]),
    .flush_req_valid   (flush_req_valid),
    .flush_req_ready   (epoch_flush_req_ready),
    .flush_req_conn    (flush_req_conn),
    .flush_req_epoch   (flush_req_epoch),
    .flush_ack_valid   (epoch_flush_ack_valid),
    .flush_ack_ready   (flush_ack_ready),
    .flush_ack_conn    (flush_ack_conn),
    .flush_ack_epoch   (flush_ack_epoch),
    .flush_ack_error   (flush_ack_error),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (epoch_bready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .inc_valid         (inc_valid),
    .inc_conn          (inc_conn),
    .inc_epoch         (inc_epoch),
    .inc_stall         (inc_stall),
    .inc_hold          (inc_hold),
    .held_valid        (held_valid),
    .held_conn         (held_conn),
    .newest_epoch      (newest_epoch),
    .drain_epoch       (drain_epoch),
    .next_open         (next_open),
    .init_busy         (init_busy),
    .id_push           (id_push),
    .id_value          (id_value),
    .issue_valid       (issue_valid),
    .issue_id          (issue_id),
    .issue_bank        (issue_bank),
    .issue_entry       (issue_entry),
    .issue_conn        (issue_conn),
    .issue_epoch       (issue_epoch),
    .issue_merge       (issue_merge),
    .rel_valid         (rel_valid),
    .rel_entry         (rel_entry),
    .stat_flush        (stat_flush),
    .stat_error        (stat_error),
    .error_clear_valid (error_clear_valid),
    .error_clear_conn  (error_clear_conn)
  );

  // DRAIN
  pwc_drain u_drain (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .drain_epoch     (drain_epoch),
    .id_push         (id_push),
    .id_value        (id_value),
    .cand_push       (cand_push),
    .cand_push_epoch (cand_push_epoch),
    .cand_grant      (cand_grant),
    .cand_valid      (cand_valid),
    .cand_line       (cand_line),
    .cand_data       (cand_data),
    .cand_strb       (cand_strb),
    .cand_conn       (cand_conn),
    .cand_epoch      (cand_epoch),
    .cand_merge      (cand_merge),
    .cand_entry      (cand_entry),
    .issue_valid     (issue_valid),
    .issue_id        (issue_id),
    .issue_bank      (issue_bank),
    .issue_entry     (issue_entry),
    .issue_conn      (issue_conn),
    .issue_epoch     (issue_epoch),
    .issue_merge     (issue_merge),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .line_issued     (line_issued)
  );

  // AXI CONSTANTS
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'b110;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0010;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wlast = 1'b1;

  // REGISTERS AND RING NODE
  pwc_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .reg_acknowledge   (reg_acknowledge),
    .reg_status        (reg_status),
    .reg_rdata         (reg_rdata),
    .write_accepted    (write_accepted),
    .line_issued       (line_issued),
    .stat_flush        (stat_flush),
    .stat_error        (stat_error),
    .newest_epoch      (newest_epoch),
    .drain_epoch       (drain_epoch),
    .init_busy         (init_busy),
    .error_clear_valid (error_clear_valid),
    .error_clear_conn  (error_clear_conn)
  );

  pwc_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_acknowledge (reg_acknowledge),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata)
  );

  // SCAN
  // The ring_clk chain is stitched in layout like the others.
  assign scan_out[TOP_CHAINS-1] = 1'b0;

endmodule
