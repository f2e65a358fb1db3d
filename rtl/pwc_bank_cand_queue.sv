// Candidate queue of a bank, where lines read for the drain wait for their grant.
module pwc_bank_cand_queue
  import pwc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  // ARRIVAL
  input  logic                        arrive_valid,
  input  logic [SET_W-1:0]            arrive_set,
  input  logic [$clog2(WAYS)-1:0]     arrive_way,
  input  logic [ENTRY_W-1:0]          arrive_entry,
  input  logic [EPOCH_W-1:0]          arrive_epoch,
  input  logic [MERGE_W-1:0]          arrive_merge,
  input  logic [WAYS-1:0][45:0]       tag_word,
  input  logic [DATA_W-1:0]           line_data,
  input  logic [STRB_W-1:0]           line_strb,

  // GRANT
  input  logic                        grant_valid,
  output logic [BANK_LINE_W-1:0]      head_line,
  output logic [$clog2(WAYS)-1:0]     head_way,
  output logic [ENTRY_W-1:0]          head_entry,

  // CANDIDATE PORT
  output logic                        cand_push,
  output logic [EPOCH_W-1:0]          cand_push_epoch,
  output logic                        cand_valid,
  output logic [BANK_LINE_W-1:0]      cand_line,
  output logic [DATA_W-1:0]           cand_data,
  output logic [STRB_W-1:0]           cand_strb,
  output logic [CONN_W-1:0]           cand_conn,
  output logic [EPOCH_W-1:0]          cand_epoch,
  output logic [MERGE_W-1:0]          cand_merge,
  output logic [ENTRY_W-1:0]          cand_entry
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int SLOT_W = (CAND_DEPTH > 1) ? $clog2(CAND_DEPTH) : 1;

  logic [TAG_W+CONN_W-1:0] arrive_word;
  logic [BANK_LINE_W-1:0] slot_line [CAND_DEPTH];
  logic [WAY_W-1:0]       slot_way [CAND_DEPTH];
  logic [CONN_W-1:0]      slot_conn [CAND_DEPTH];
  logic [EPOCH_W-1:0]     slot_epoch [CAND_DEPTH];
  logic [MERGE_W-1:0]     slot_merge [CAND_DEPTH];
  logic [ENTRY_W-1:0]     slot_entry [CAND_DEPTH];
  logic [DATA_W-1:0]      slot_data [CAND_DEPTH];
  logic [STRB_W-1:0]      slot_strb [CAND_DEPTH];
  logic [SLOT_W-1:0]      write_pointer;
  logic [SLOT_W-1:0]      read_pointer;

  // SLOTS
  // The drain pick reserves a slot for every line it picks, so an arrival
  // always finds one.
  assign arrive_word = tag_word[arrive_way][TAG_W+CONN_W-1:0];

  for (genvar k = 0; k < CAND_DEPTH; k++) begin : g_slot
    logic                   load;
    logic                   slot_clk;
    logic [BANK_LINE_W-1:0] line;
    logic [WAY_W-1:0]       way;
    logic [CONN_W-1:0]      conn;
    logic [EPOCH_W-1:0]     epoch;
    logic [MERGE_W-1:0]     merge;
    logic [ENTRY_W-1:0]     entry;
    logic [DATA_W-1:0]      data;
    logic [STRB_W-1:0]      strb;

    assign load = arrive_valid & (write_pointer == SLOT_W'(k));

    pwc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= {arrive_word[TAG_W-1:0], arrive_set};
      way <= arrive_way;
      conn <= arrive_word[TAG_W +: CONN_W];
      epoch <= arrive_epoch;
      merge <= arrive_merge;
      entry <= arrive_entry;
      data <= line_data;
      strb <= line_strb;
    end

    assign slot_line[k] = line;
    assign slot_way[k] = way;
    assign slot_conn[k] = conn;
    assign slot_epoch[k] = epoch;
    assign slot_merge[k] = merge;
    assign slot_entry[k] = entry;
    assign slot_data[k] = data;
    assign slot_strb[k] = strb;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (arrive_valid) begin
        write_pointer <= (write_pointer == SLOT_W'(CAND_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (grant_valid) begin
        read_pointer <= (read_pointer == SLOT_W'(CAND_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head_line = slot_line[read_pointer];
  assign head_way = slot_way[read_pointer];
  assign head_entry = slot_entry[read_pointer];

  // CANDIDATE PORT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cand_push <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      cand_push <= arrive_valid;
      cand_valid <= grant_valid;
    end
  end

  // The payload registers follow the head on every cycle, so in the cycle
  // after a grant they hold the popped entry. cand_valid marks that cycle.
  always_ff @(posedge core_clk) begin
    cand_push_epoch <= arrive_epoch;
    cand_line <= slot_line[read_pointer];
    cand_data <= slot_data[read_pointer];
    cand_strb <= slot_strb[read_pointer];
    cand_conn <= slot_conn[read_pointer];
    cand_epoch <= slot_epoch[read_pointer];
    cand_merge <= slot_merge[read_pointer];
    cand_entry <= slot_entry[read_pointer];
  end

endmodule
