// Register ring node: forwards packets and serves those for its own node from the core registers.
module pwc_ring_node
  import pwc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,               // core_clk level, synchronized here
  input  logic        scan_en,

  // REGISTER RING
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  // REQUESTS TO THE CORE REGISTERS
  output logic        reg_request,
  output logic        reg_write,
  output logic [5:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic        reg_acknowledge,          // core_clk level
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] STATUS_RESET = 2'd1;

  typedef enum logic [2:0] {
    HEADER,
    FORWARD,
    DATA,
    REQUEST,
    REPLY_HEADER,
    REPLY_DATA,
    RELEASE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_pop;
  logic        out_room;
  logic        out_push;
  logic [31:0] out_data;
  logic        ours;

  logic        acknowledge_sync;
  logic        core_running;
  logic [1:0]  release_count_q;
  logic [31:0] header_q;
  logic [31:0] data_q;
  logic [1:0]  reply_status_q;
  logic [31:0] reply_data_q;
  logic        header_load;
  logic        data_load;
  logic        reply_load;
  logic        header_clk;
  logic        data_clk;
  logic        reply_clk;

  // RING INPUT AND OUTPUT
  pwc_skid_buffer #(
    .WIDTH (32)
  ) u_in (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .enable     (1'b1),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .in_data    (ring_in_data),
    .out_valid  (in_valid),
    .out_ready  (in_pop),
    .out_data   (in_data),
    .next_valid (),
    .next_data  ()
  );

  pwc_out_buffer #(
    .WIDTH (32)
  ) u_out (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_en   (scan_en),
    .in_valid  (out_push),
    .in_data   (out_data),
    .room      (out_room),
    .out_valid (ring_out_valid),
    .out_ready (ring_out_ready),
    .out_data  (ring_out_data)
  );

  // CROSSING
  pwc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (reg_acknowledge),
    .sync_out (acknowledge_sync)
  );

  pwc_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  assign reg_write = header_q[30];
  assign reg_index = header_q[7:2];
  assign reg_wdata = data_q;

  // PACKET STEPS
  assign ours = in_data[31:30] inside {2'd0, 2'd1} && in_data[27:20] == RING_NODE;

  always_comb begin
    in_pop = 1'b0;
    out_push = 1'b0;
    out_data = in_data;
    case (state_q)
      HEADER: begin
        in_pop = in_valid && (ours || out_room);
        out_push = in_valid && !ours && out_room;
      end
      FORWARD: begin
        in_pop = in_valid && out_room;
        out_push = in_valid && out_room;
      end
      DATA: begin
        in_pop = in_valid;
      end
      REPLY_HEADER: begin
        out_push = out_room;
        out_data = {1'b1, header_q[30], reply_status_q, header_q[27:0]};
      end
      REPLY_DATA: begin
        out_push = out_room;
        out_data = reply_data_q;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      HEADER: begin
        if (in_valid && ours) begin
          state_next = DATA;
        end else if (in_pop) begin
          state_next = FORWARD;
        end
      end
      FORWARD: begin
        if (in_pop) begin
          state_next = HEADER;
        end
      end
      DATA: begin
        if (in_valid) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_sync || !core_running) begin
          state_next = REPLY_HEADER;
        end
      end
      REPLY_HEADER: begin
        if (out_room) begin
          state_next = REPLY_DATA;
        end
      end
      REPLY_DATA: begin
        if (out_room) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (release_count_q == 2'd3 && !acknowledge_sync) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  // A request dropped on a core reset can still draw an acknowledge from the
  // core, so the node waits three cycles after any drop and then for a low
  // acknowledge before it raises the next request. This holds while five
  // core_clk periods fit in two ring_clk periods, as they do in func mode.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q <= RELEASE;
      reg_request <= 1'b0;
      release_count_q <= '0;
    end else begin
      state_q <= state_next;
      reg_request <= state_next == REQUEST;
      if (reg_request) begin
        release_count_q <= '0;
      end else if (release_count_q != 2'd3) begin
        release_count_q <= release_count_q + 1'b1;
      end
    end
  end

  // REQUEST AND REPLY FIELDS
  // The core answers status 1 itself when it was reset under a request, and
  // the node does so when it sees the core in reset.
  assign header_load = state_q == HEADER && in_valid && ours;
  assign data_load = state_q == DATA && in_valid;
  assign reply_load = state_q == REQUEST && (acknowledge_sync || !core_running);

  pwc_clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  pwc_clock_gate u_data_gate (
    .clk       (ring_clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  pwc_clock_gate u_reply_gate (
    .clk       (ring_clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= in_data;
  end

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  always_ff @(posedge reply_clk) begin
    if (acknowledge_sync) begin
      reply_status_q <= reg_status;
      reply_data_q <= header_q[30] ? data_q : reg_rdata;
    end else begin
      reply_status_q <= STATUS_RESET;
      reply_data_q <= header_q[30] ? data_q : 32'd0;
    end
  end

endmodule
