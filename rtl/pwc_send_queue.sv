// Send queue: a line FIFO ahead of the AW and W output buffers, which take each line in the same cycle.
module pwc_send_queue #(
  parameter int FIFO_DEPTH = 4,
  parameter int LINE_WIDTH = 64,
  parameter int AW_WIDTH = 32,
  parameter int W_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LINES IN
  input  logic                  in_valid,        // the sender keeps count of the room
  input  logic [LINE_WIDTH-1:0] in_line,

  // MOVE INTO THE BUFFERS
  input  logic                  send_allowed,
  output logic                  send,
  output logic [LINE_WIDTH-1:0] send_line,
  input  logic [AW_WIDTH-1:0]   send_aw,         // built from send_line
  input  logic [W_WIDTH-1:0]    send_w,          // built from send_line

  // WRITE ADDRESS AND DATA CHANNELS
  output logic                  aw_valid,
  input  logic                  aw_ready,
  output logic [AW_WIDTH-1:0]   aw_data,
  output logic                  w_valid,
  input  logic                  w_ready,
  output logic [W_WIDTH-1:0]    w_data
);

  logic                  fifo_empty;
  logic [LINE_WIDTH-1:0] fifo_head;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  aw_room;
  logic                  w_room;

  // FIFO TO BUFFERS
  // A line waits until both buffers have room, so AW and W stay in step.
  assign send = (in_valid || !fifo_empty) && aw_room && w_room && send_allowed;
  assign send_line = fifo_empty ? in_line : fifo_head;
  assign fifo_push = in_valid && !(fifo_empty && send);
  assign fifo_pop = send && !fifo_empty;

  pwc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (LINE_WIDTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (in_line),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty)
  );

  // OUTPUT BUFFERS
  pwc_out_buffer #(
    .WIDTH (AW_WIDTH)
  ) u_aw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (send),
    .in_data   (send_aw),
    .room      (aw_room),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  (aw_data)
  );

  pwc_out_buffer #(
    .WIDTH (W_WIDTH)
  ) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (send),
    .in_data   (send_w),
    .room      (w_room),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  (w_data)
  );

endmodule
