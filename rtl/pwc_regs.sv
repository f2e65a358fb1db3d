// Status and control registers, served to the ring node across the clock crossing.
module pwc_regs
  import pwc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // REQUESTS FROM THE RING NODE
  input  logic               reg_request,       // ring_clk level
  input  logic               reg_write,         // held while reg_request is high
  input  logic [5:0]         reg_index,
  input  logic [31:0]        reg_wdata,
  output logic               reg_acknowledge,
  output logic [1:0]         reg_status,        // held while reg_acknowledge is high
  output logic [31:0]        reg_rdata,

  // EVENTS AND EPOCH STATE
  input  logic               write_accepted,
  input  logic               line_issued,
  input  logic               stat_flush,
  input  logic               stat_error,
  input  logic [EPOCH_W-1:0] newest_epoch,
  input  logic [EPOCH_W-1:0] drain_epoch,
  input  logic               init_busy,

  // ERROR CLEAR
  output logic               error_clear_valid,
  output logic [CONN_W-1:0]  error_clear_conn
);

  localparam logic [31:0] ID_VALUE = 32'h5057_4331;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_EPOCH = 6'h01;
  localparam logic [5:0] REG_WRITES = 6'h02;
  localparam logic [5:0] REG_LINES = 6'h03;
  localparam logic [5:0] REG_FLUSHES = 6'h04;
  localparam logic [5:0] REG_ERRORS = 6'h05;
  localparam logic [5:0] REG_ERROR_CLEAR = 6'h06;
  localparam logic [5:0] REG_SCRATCH = 6'h07;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic               stat_flush_q;
  logic               stat_error_q;
  logic [EPOCH_W-1:0] newest_epoch_q;
  logic [EPOCH_W-1:0] drain_epoch_q;
  logic               init_busy_q;

  logic [31:0]        writes;
  logic [31:0]        lines;
  logic [31:0]        flushes;
  logic [31:0]        errors;
  logic [31:0]        scratch_q;

  logic               request_sync;
  logic [1:0]         settle_q;
  logic               fresh_q;
  logic               taken_q;
  logic               serve_q;
  logic               request_write_q;
  logic [5:0]         request_index_q;
  logic [31:0]        request_data_q;
  logic [31:0]        read_value;
  logic               known;
  logic               request_load;
  logic               scratch_load;
  logic               request_clk;
  logic               reply_clk;
  logic               scratch_clk;

  // SPINE INPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_flush_q <= 1'b0;
      stat_error_q <= 1'b0;
      newest_epoch_q <= '0;
      drain_epoch_q <= '0;
      init_busy_q <= 1'b1;
    end else begin
      stat_flush_q <= stat_flush;
      stat_error_q <= stat_error;
      newest_epoch_q <= newest_epoch;
      drain_epoch_q <= drain_epoch;
      init_busy_q <= init_busy;
    end
  end

  // EVENT COUNTERS
  pwc_counter u_writes (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .increment (write_accepted),
    .value     (writes)
  );

  pwc_counter u_lines (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .increment (line_issued),
    .value     (lines)
  );

  pwc_counter u_flushes (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .increment (stat_flush_q),
    .value     (flushes)
  );

  pwc_counter u_errors (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .increment (stat_error_q),
    .value     (errors)
  );

  // REQUEST CAPTURE
  // The synchronizer shows 0 for two cycles after reset whatever the ring
  // holds, so settle_q waits that out before a low request clears fresh_q.
  // A request still up from before the reset is then answered with status 1
  // and has no effect.
  pwc_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (reg_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_q <= '0;
      fresh_q <= 1'b1;
      taken_q <= 1'b0;
      serve_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] && !request_sync) begin
        fresh_q <= 1'b0;
      end
      serve_q <= settle_q[1] && request_sync && !taken_q;
      if (settle_q[1]) begin
        taken_q <= request_sync;
      end
    end
  end

  // The request fields are held by the ring node, and are taken in only on
  // the cycle the synchronized request rises.
  assign request_load = settle_q[1] && request_sync && !taken_q;

  pwc_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= reg_write;
    request_index_q <= reg_index;
    request_data_q <= reg_wdata;
  end

  // READ MUX
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (request_index_q)
      REG_ID:          read_value = ID_VALUE;
      REG_EPOCH:       read_value = {15'd0, init_busy_q, 6'd0, drain_epoch_q, 6'd0, newest_epoch_q};
      REG_WRITES:      read_value = writes;
      REG_LINES:       read_value = lines;
      REG_FLUSHES:     read_value = flushes;
      REG_ERRORS:      read_value = errors;
      REG_ERROR_CLEAR: read_value = '0;
      REG_SCRATCH:     read_value = scratch_q;
      default:     known = 1'b0;
    endcase
  end

  // SERVE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_acknowledge <= 1'b0;
      error_clear_valid <= 1'b0;
    end else begin
      error_clear_valid <= 1'b0;
      if (serve_q) begin
        reg_acknowledge <= 1'b1;
        if (!fresh_q && known && request_write_q && request_index_q == REG_ERROR_CLEAR) begin
          error_clear_valid <= 1'b1;
        end
      end else if (settle_q[1] && !request_sync) begin
        reg_acknowledge <= 1'b0;
      end
    end
  end

  pwc_clock_gate u_reply_gate (
    .clk       (core_clk),
    .enable    (serve_q),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    error_clear_conn <= request_data_q[CONN_W-1:0];
    if (fresh_q) begin
      reg_status <= STATUS_RESET;
      reg_rdata <= '0;
    end else if (!known) begin
      reg_status <= STATUS_NO_REGISTER;
      reg_rdata <= '0;
    end else begin
      reg_status <= STATUS_OK;
      reg_rdata <= request_write_q ? 32'd0 : read_value;
    end
  end

  // SCRATCH
  // Its clock gate is also open in reset, so that the reset reaches it.
  assign scratch_load = !core_rst_n
                      || (serve_q && !fresh_q && known && request_write_q && request_index_q == REG_SCRATCH);

  pwc_clock_gate u_scratch_gate (
    .clk       (core_clk),
    .enable    (scratch_load),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!core_rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= request_data_q;
    end
  end

endmodule
