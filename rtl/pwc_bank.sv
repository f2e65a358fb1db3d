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

endmodule
