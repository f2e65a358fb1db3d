// Ingress: receive skid buffer, bank hash, bank credits, epoch check and the write broadcast.
module pwc_ingress
  import pwc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // RECEIVE PIPELINE
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [DATA_W-1:0]      rx_data,
  input  logic [STRB_W-1:0]      rx_byte_en,
  input  logic [LINE_ADDR_W-1:0] rx_line,         // rx_addr[45:6]
  input  logic [CONN_W-1:0]      rx_conn,
  input  logic [EPOCH_W-1:0]     rx_epoch,

  // FROM THE EPOCH PARTITION
  input  logic                   init_busy,
  input  logic                   inc_stall,
  input  logic                   inc_hold,        // a covered write came while a flush waits for room
  input  logic [EPOCH_W-1:0]     drain_epoch,

  // WRITES TO THE BANKS
  output logic [BANKS-1:0]       wr_valid,
  output logic [BANK_LINE_W-1:0] wr_line,
  output logic [CONN_W-1:0]      wr_conn,
  output logic [EPOCH_W-1:0]     wr_epoch,
  output logic [STRB_W-1:0]      wr_byte_en,
  output logic [DATA_W-1:0]      wr_data,
  input  logic [BANKS-1:0]       wr_credit,

  // INCREMENTS AND HELD WRITES TO THE EPOCH PARTITION
  output logic                   inc_valid,
  output logic [CONN_W-1:0]      inc_conn,
  output logic [EPOCH_W-1:0]     inc_epoch,
  output logic [1:0]             held_valid,
  output logic [2*CONN_W-1:0]    held_conn,

  // STATUS
  output logic                   write_accepted
);

  localparam int CREDIT_W = $clog2(WR_CREDITS + 1);

  typedef struct packed {
    logic [EPOCH_W-1:0]     epoch;
    logic [CONN_W-1:0]      conn;
    logic [LINE_ADDR_W-1:0] line;
    logic [STRB_W-1:0]      byte_en;
    logic [DATA_W-1:0]      data;
  } rx_write_t;

  function automatic logic [1:0] fold(input logic [LINE_ADDR_W-1:0] line);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < LINE_ADDR_W; i += 2) begin
      result ^= line[i+:2];
    end
    return result;
  endfunction

  logic                   init_busy_q;
  logic                   inc_stall_q;
  logic                   inc_hold_q;
  logic [EPOCH_W-1:0]     drain_epoch_q;
  logic [BANKS-1:0]       wr_credit_q;

  rx_write_t              rx_write;
  rx_write_t              head;
  rx_write_t              next;
  logic                   head_valid;
  logic                   next_valid;

  logic [EPOCH_W-1:0]     newest_q;
  logic [EPOCH_W-1:0]     newest_plus_one;
  logic                   opens_next;
  logic                   four_open;
  logic [EPOCH_W-1:0]     write_epoch;
  logic [1:0]             bank;
  logic [CREDIT_W-1:0]    credits_q [BANKS];
  logic [BANKS-1:0]       has_credit;
  logic                   send;

  // SPINE INPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_busy_q <= 1'b1;
      inc_stall_q <= 1'b0;
      inc_hold_q <= 1'b0;
      drain_epoch_q <= '0;
      wr_credit_q <= '0;
    end else begin
      init_busy_q <= init_busy;
      inc_stall_q <= inc_stall;
      inc_hold_q <= inc_hold;
      drain_epoch_q <= drain_epoch;
      wr_credit_q <= wr_credit;
    end
  end

  // SKID BUFFER
  // No write is accepted while inc_hold is high: a flush waits for a
  // pending entry, and a write that an entry covers has come meanwhile. The
  // entries then complete on the writes already accepted and the flush finds
  // room. Writes in the buffer still leave it.
  assign rx_write = '{
    epoch:   rx_epoch,
    conn:    rx_conn,
    line:    rx_line,
    byte_en: rx_byte_en,
    data:    rx_data
  };

  pwc_skid_buffer #(
    .WIDTH ($bits(rx_write_t))
  ) u_skid (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (!init_busy_q && !inc_hold_q),
    .in_valid   (rx_valid),
    .in_ready   (rx_ready),
    .in_data    (rx_write),
    .out_valid  (head_valid),
    .out_ready  (send),
    .out_data   (head),
    .next_valid (next_valid),
    .next_data  (next)
  );

  // EPOCH CHECK
  // A write for the epoch after the newest opens it, unless four are open
  // already, and then it waits at the head. Any other value counts as newest.
  assign newest_plus_one = newest_q + 1'b1;
  assign opens_next = head.epoch == newest_plus_one;
  assign four_open = newest_plus_one == drain_epoch_q;
  assign write_epoch = opens_next ? newest_plus_one : newest_q;

  // BANK AND CREDIT
  assign bank = fold(head.line);

  // A credit returned in this cycle can be spent at once.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      has_credit[k] = credits_q[k] != '0 || wr_credit_q[k];
    end
  end

  assign send = head_valid && !inc_stall_q && has_credit[bank] && !(opens_next && four_open);

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!core_rst_n) begin
        credits_q[k] <= CREDIT_W'(WR_CREDITS);
      end else begin
        credits_q[k] <= credits_q[k] + CREDIT_W'(wr_credit_q[k]) - CREDIT_W'(send && bank == k[1:0]);
      end
    end
  end

  // NEWEST EPOCH
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      newest_q <= '0;
    end else if (send) begin
      newest_q <= write_epoch;
    end
  end

  // BROADCAST AND INCREMENT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_valid <= '0;
      inc_valid <= 1'b0;
      held_valid <= '0;
      write_accepted <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        wr_valid[k] <= send && bank == k[1:0];
      end
      inc_valid <= send;
      held_valid <= send ? {1'b0, next_valid} : {next_valid, head_valid};
      write_accepted <= rx_valid && rx_ready;
    end
  end

  // The data registers load on every cycle, and wr_valid and inc_valid
  // qualify them.
  always_ff @(posedge core_clk) begin
    wr_line <= head.line[LINE_ADDR_W-1:2];
    wr_conn <= head.conn;
    wr_epoch <= write_epoch;
    wr_byte_en <= head.byte_en;
    wr_data <= head.data;
    inc_conn <= head.conn;
    inc_epoch <= write_epoch;
    held_conn <= send ? {next.conn, next.conn} : {next.conn, head.conn};
  end

endmodule
