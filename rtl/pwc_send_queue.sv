// Send queue: a small FIFO ahead of a two-entry output buffer, bypassed while empty.
module pwc_send_queue #(
  parameter int FIFO_DEPTH = 4,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,        // the sender keeps count of the room
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             fifo_empty;
  logic [WIDTH-1:0] fifo_head;
  logic             fifo_push;
  logic             fifo_pop;
  logic             buffer_room;
  logic             buffer_load;
  logic [WIDTH-1:0] buffer_data;

  // FIFO TO BUFFER
  assign fifo_pop = buffer_room && !fifo_empty;
  assign fifo_push = in_valid && !(fifo_empty && buffer_room);
  assign buffer_load = buffer_room && (in_valid || !fifo_empty);
  assign buffer_data = fifo_empty ? in_data : fifo_head;

  pwc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (WIDTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (in_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty)
  );

  // OUTPUT BUFFER
  pwc_out_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (buffer_load),
    .in_data   (buffer_data),
    .room      (buffer_room),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
