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

endmodule
