// Input queue of a bank, which holds writes in arrival order until W1 takes them.
module pwc_bank_input_queue
  import pwc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // WRITE PORT REGISTER
  input  logic                          in_valid,
  input  logic [BANK_LINE_W-1:0]        in_line,
  input  logic [CONN_W-1:0]             in_conn,
  input  logic [EPOCH_W-1:0]            in_epoch,
  input  logic [STRB_W-1:0]             in_byte_en,
  input  logic [DATA_W-1:0]             in_data,

  // HEAD
  output logic                          head_valid,
  output logic [BANK_LINE_W-1:0]        head_line,
  output logic [CONN_W-1:0]             head_conn,
  output logic [EPOCH_W-1:0]            head_epoch,
  output logic [$clog2(WR_CREDITS)-1:0] head_slot,
  input  logic                          head_pop,

  // W3 DATA
  input  logic [$clog2(WR_CREDITS)-1:0] w3_slot,
  output logic [STRB_W-1:0]             w3_byte_en,
  output logic [DATA_W-1:0]             w3_data,

  // DRAIN EPOCH
  input  logic [EPOCH_W-1:0]            drain_epoch,
  output logic                          holds_drain_epoch,

  output logic                          wr_credit
);

  localparam int SLOT_W = $clog2(WR_CREDITS);

  logic [BANK_LINE_W-1:0] slot_line [WR_CREDITS];
  logic [CONN_W-1:0]      slot_conn [WR_CREDITS];
  logic [EPOCH_W-1:0]     slot_epoch [WR_CREDITS];
  logic [STRB_W-1:0]      slot_byte_en [WR_CREDITS];
  logic [DATA_W-1:0]      slot_data [WR_CREDITS];
  logic [WR_CREDITS-1:0]  slot_full;
  logic [WR_CREDITS-1:0]  slot_holds;
  logic [SLOT_W-1:0]      write_pointer;
  logic [SLOT_W-1:0]      read_pointer;
  logic [SLOT_W-1:0]      write_pointer_next;
  logic [SLOT_W-1:0]      read_pointer_next;
  logic                   queue_empty;

  // HEAD
  // With the queue empty the port register goes straight to W1, which keeps
  // the credit loop at four cycles. The write is stored in its slot anyway.
  assign queue_empty = ~slot_full[read_pointer];
  assign head_valid = ~queue_empty | in_valid;
  assign head_line = queue_empty ? in_line : slot_line[read_pointer];
  assign head_conn = queue_empty ? in_conn : slot_conn[read_pointer];
  assign head_epoch = queue_empty ? in_epoch : slot_epoch[read_pointer];
  assign head_slot = read_pointer;

  // SLOTS
  // Each slot has its own clock gate, enabled from registers only.
  for (genvar k = 0; k < WR_CREDITS; k++) begin : g_slot
    logic                   load;
    logic                   slot_clk;
    logic [BANK_LINE_W-1:0] line;
    logic [CONN_W-1:0]      conn;
    logic [EPOCH_W-1:0]     epoch;
    logic [STRB_W-1:0]      byte_en;
    logic [DATA_W-1:0]      data;

    assign load = in_valid & (write_pointer == SLOT_W'(k));

    pwc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= in_line;
      conn <= in_conn;
      epoch <= in_epoch;
      byte_en <= in_byte_en;
      data <= in_data;
    end

    assign slot_line[k] = line;
    assign slot_conn[k] = conn;
    assign slot_epoch[k] = epoch;
    assign slot_byte_en[k] = byte_en;
    assign slot_data[k] = data;
  end

  // POINTERS
  assign write_pointer_next = (write_pointer == SLOT_W'(WR_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == SLOT_W'(WR_CREDITS - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      slot_full <= '0;
      wr_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer_next;
        slot_full[write_pointer] <= 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer_next;
        slot_full[read_pointer] <= 1'b0;
      end
      wr_credit <= head_pop;
    end
  end

  // W3 DATA
  // A slot is read here two cycles after its pop. Its credit needs at least
  // four cycles to come back as a new write, so the data is still intact.
  assign w3_byte_en = slot_byte_en[w3_slot];
  assign w3_data = slot_data[w3_slot];

  // DRAIN EPOCH
  for (genvar k = 0; k < WR_CREDITS; k++) begin : g_holds
    assign slot_holds[k] = slot_full[k] & (slot_epoch[k] == drain_epoch);
  end

  assign holds_drain_epoch = |slot_holds | (in_valid & (in_epoch == drain_epoch));

endmodule
