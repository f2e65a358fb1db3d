// Epoch partition: per-connection write counts, flush responder, AXI ID unit and epoch order.
module pwc_epoch
  import pwc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,     // synchronized at the top
  input  logic                    scan_en,
  input  logic [EPOCH_CHAINS-1:0] scan_in,
  output logic [EPOCH_CHAINS-1:0] scan_out,

  // FLUSH PORTS
  input  logic                    flush_req_valid,
  output logic                    flush_req_ready,
  input  logic [CONN_W-1:0]       flush_req_conn,
  input  logic [EPOCH_W-1:0]      flush_req_epoch,
  output logic                    flush_ack_valid,
  input  logic                    flush_ack_ready,
  output logic [CONN_W-1:0]       flush_ack_conn,
  output logic [EPOCH_W-1:0]      flush_ack_epoch,
  output logic                    flush_ack_error,

  // AXI B CHANNEL
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [ID_W-1:0]         m_axi_bid,
  input  logic [1:0]              m_axi_bresp,

  // INCREMENTS AND HELD WRITES FROM INGRESS
  input  logic                    inc_valid,
  input  logic [CONN_W-1:0]       inc_conn,
  input  logic [EPOCH_W-1:0]      inc_epoch,
  output logic                    inc_stall,
  input  logic [1:0]              held_valid,
  input  logic [2*CONN_W-1:0]     held_conn,

  // EPOCH ORDER
  output logic [EPOCH_W-1:0]      newest_epoch,
  output logic [EPOCH_W-1:0]      drain_epoch,
  output logic                    next_open,
  output logic                    init_busy,

  // ID TOKENS AND ISSUE FROM DRAIN
  output logic                    id_push,
  output logic [ID_W-1:0]         id_value,
  input  logic                    issue_valid,
  input  logic [ID_W-1:0]         issue_id,
  input  logic [1:0]              issue_bank,
  input  logic [ENTRY_W-1:0]      issue_entry,
  input  logic [CONN_W-1:0]       issue_conn,
  input  logic [EPOCH_W-1:0]      issue_epoch,
  input  logic [MERGE_W-1:0]      issue_merge,

  // RELEASE TO BANKS
  output logic [BANKS-1:0]        rel_valid,
  output logic [ENTRY_W-1:0]      rel_entry,

  // STATUS AND ERROR CLEAR
  output logic                    stat_flush,
  output logic                    stat_error,
  input  logic                    error_clear_valid,
  input  logic [CONN_W-1:0]       error_clear_conn
);

endmodule
