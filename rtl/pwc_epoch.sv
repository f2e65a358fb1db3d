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
  output logic                    inc_hold,       // a covered write came while a flush waits for room: accept no write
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

  localparam int INCREMENT_DEPTH = 5;             // flowing entry, three stall cycles in flight, one more
  localparam int DURABLE_DEPTH = 4;               // flowing entry, two bready cycles in flight, one more
  localparam int WAIT_W = $clog2(INCREMENT_DEPTH + 4);
  localparam int INCREMENT_W = CONN_W + EPOCH_W;
  localparam int DURABLE_W = CONN_W + EPOCH_W + MERGE_W + 1;
  localparam int FLUSH_W = CONN_W + EPOCH_W;
  localparam int ACK_W = CONN_W + EPOCH_W + 1;
  localparam int COUNT_FIELDS = 2;                // upper fields of a pending count, each with its own carry

  // PORT REGISTERS
  logic                        inc_valid_q;
  logic [CONN_W-1:0]           inc_conn_q;
  logic [EPOCH_W-1:0]          inc_epoch_q;
  logic [1:0]                  held_valid_q;
  logic [1:0][CONN_W-1:0]      held_conn_q;
  logic                        issue_valid_q;
  logic [ID_W-1:0]             issue_id_q;
  logic [1:0]                  issue_bank_q;
  logic [ENTRY_W-1:0]          issue_entry_q;
  logic [CONN_W-1:0]           issue_conn_q;
  logic [EPOCH_W-1:0]          issue_epoch_q;
  logic [MERGE_W-1:0]          issue_merge_q;
  logic                        bvalid_q;
  logic                        bready_q;          // bready as it was on the pin
  logic [ID_W-1:0]             bid_q;
  logic                        bresp_error_q;     // SLVERR or DECERR
  logic                        error_clear_valid_q;
  logic [CONN_W-1:0]           error_clear_conn_q;

  // ZEROING
  logic [CONN_W-2:0]           init_row;

  // INCREMENT SIDE
  logic [INCREMENT_DEPTH-1:0]                  increment_queue_valid;
  logic [INCREMENT_DEPTH-1:0][INCREMENT_W-1:0] increment_queue_data;
  logic [INCREMENT_DEPTH-1:0][CONN_W-1:0]      increment_queue_conn;
  logic [INCREMENT_DEPTH-1:0][EPOCH_W-1:0]     increment_queue_slot;
  logic                        increment_taken;
  logic                        inc_stall_next;
  logic                        increment_valid;
  logic [EPOCH_W-1:0]          increment_slot;
  logic [3:0]                  increment_slots;
  logic [3:0][COUNT_W-1:0]     accepted_count;

  // DURABLE SIDE
  logic                        lookup_valid;
  logic [CONN_W-1:0]           lookup_conn;
  logic [EPOCH_W-1:0]          lookup_slot;
  logic [MERGE_W-1:0]          lookup_merge;
  logic                        lookup_error;
  logic [DURABLE_DEPTH-1:0]                durable_queue_valid;
  logic [DURABLE_DEPTH-1:0][DURABLE_W-1:0] durable_queue_data;
  logic [CONN_W-1:0]           durable_queue_conn;
  logic [EPOCH_W-1:0]          durable_queue_slot;
  logic [MERGE_W-1:0]          durable_queue_merge;
  logic                        durable_queue_error;
  logic                        durable_taken;
  logic                        durable_throttle_next;
  logic                        durable_valid;
  logic [CONN_W-1:0]           durable_conn;
  logic [EPOCH_W-1:0]          durable_slot;
  logic                        durable_error;
  logic [3:0][COUNT_W-1:0]     durable_count;

  // FLUSH SIDE
  logic                        request_valid;
  logic [CONN_W-1:0]           request_conn;
  logic [EPOCH_W-1:0]          request_epoch;
  logic                        request_taken;
  logic [1:0][FLUSH_W-1:0]     request_entries;
  logic [1:0][EPOCH_W-1:0]     request_entry_epoch;
  logic                        request_head;
  logic [1:0]                  request_loaded;
  logic                        flush_read;
  logic [CONN_W-1:0]           flush_conn;
  logic [CONN_W-1:0]           check_conn;
  logic [3:0]                  check_sticky;
  logic                        check_closed;
  logic [$clog2(PENDING+1)-1:0] free_count;
  logic                        enter_valid;
  logic [CONN_W-1:0]           enter_conn;
  logic [EPOCH_W-1:0]          enter_epoch;
  logic                        enter_named_open;
  logic [WAIT_W-1:0]           enter_wait;
  logic [3:0][COUNT_W-1:0]     enter_outstanding;
  logic [3:0][COUNT_FIELDS-1:0] enter_borrow;
  logic [3:0]                  enter_drained;
  logic [3:0]                  enter_sticky;
  logic                        enter_closed;
  logic                        ack_space;
  logic                        ack_found;
  logic                        ack_valid;
  logic [CONN_W-1:0]           ack_conn;
  logic [EPOCH_W-1:0]          ack_epoch;
  logic                        ack_error;
  logic                        covered_arriving;
  logic                        room_wait;

  // EPOCH ORDER
  logic [EPOCH_W-1:0]          newest_next;
  logic [EPOCH_W-1:0]          oldest_next;
  logic                        close_valid;
  logic [EPOCH_W-1:0]          close_slot;

  assign scan_out = '0;

  // INPUT PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inc_valid_q <= 1'b0;
      held_valid_q <= '0;
      issue_valid_q <= 1'b0;
      bvalid_q <= 1'b0;
      bready_q <= 1'b0;
      error_clear_valid_q <= 1'b0;
    end else begin
      inc_valid_q <= inc_valid;
      held_valid_q <= held_valid;
      issue_valid_q <= issue_valid;
      bvalid_q <= m_axi_bvalid;
      bready_q <= m_axi_bready;
      error_clear_valid_q <= error_clear_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    inc_conn_q <= inc_conn;
    inc_epoch_q <= inc_epoch;
    held_conn_q <= held_conn;
    issue_id_q <= issue_id;
    issue_bank_q <= issue_bank;
    issue_entry_q <= issue_entry;
    issue_conn_q <= issue_conn;
    issue_epoch_q <= issue_epoch;
    issue_merge_q <= issue_merge;
    bid_q <= m_axi_bid;
    bresp_error_q <= m_axi_bresp[1];
    error_clear_conn_q <= error_clear_conn;
  end

  // COUNT MACRO ZEROING
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // INCREMENT QUEUE AND ACCEPTED COUNTS
  pwc_epoch_queue #(
    .WIDTH (INCREMENT_W),
    .DEPTH (INCREMENT_DEPTH),
    .LOOP  (3)
  ) u_increment_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .push          (inc_valid_q),
    .push_data     ({inc_conn_q, inc_epoch_q}),
    .pop           (increment_taken),
    .entry_valid   (increment_queue_valid),
    .entry_data    (increment_queue_data),
    .throttle      (inc_stall),
    .throttle_next (inc_stall_next)
  );

  always_comb begin
    for (int i = 0; i < INCREMENT_DEPTH; i++) begin
      increment_queue_conn[i] = increment_queue_data[i][INCREMENT_W-1 -: CONN_W];
      increment_queue_slot[i] = increment_queue_data[i][EPOCH_W-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inc_stall <= 1'b0;
    end else begin
      inc_stall <= inc_stall_next;
    end
  end

  pwc_epoch_count u_accepted (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .init_busy      (init_busy),
    .init_row       (init_row),
    .request_valid  (increment_queue_valid[0]),
    .request_conn   (increment_queue_conn[0]),
    .request_slot   (increment_queue_slot[0]),
    .request_amount (MERGE_W'(1)),
    .request_flag   (1'b0),
    .request_taken  (increment_taken),
    .flush_read     (flush_read),
    .flush_conn     (flush_conn),
    .flush_count    (accepted_count),
    .event_valid    (increment_valid),
    .event_conn     (),
    .event_slot     (increment_slot),
    .event_slots    (increment_slots),
    .event_amount   (),
    .event_flag     ()
  );

  // ID UNIT AND B LOOKUP
  pwc_epoch_ids u_ids (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .init_busy      (init_busy),
    .id_push        (id_push),
    .id_value       (id_value),
    .issue_valid    (issue_valid_q),
    .issue_id       (issue_id_q),
    .issue_bank     (issue_bank_q),
    .issue_entry    (issue_entry_q),
    .issue_conn     (issue_conn_q),
    .issue_epoch    (issue_epoch_q),
    .issue_merge    (issue_merge_q),
    .response_valid (bvalid_q && bready_q),
    .response_id    (bid_q),
    .response_error (bresp_error_q),
    .durable_valid  (lookup_valid),
    .durable_conn   (lookup_conn),
    .durable_slot   (lookup_slot),
    .durable_merge  (lookup_merge),
    .durable_error  (lookup_error),
    .rel_valid      (rel_valid),
    .rel_entry      (rel_entry),
    .stat_error     (stat_error)
  );

  // DURABLE QUEUE AND DURABLE COUNTS
  pwc_epoch_queue #(
    .WIDTH (DURABLE_W),
    .DEPTH (DURABLE_DEPTH),
    .LOOP  (2)
  ) u_durable_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .push          (lookup_valid),
    .push_data     ({lookup_conn, lookup_slot, lookup_merge, lookup_error}),
    .pop           (durable_taken),
    .entry_valid   (durable_queue_valid),
    .entry_data    (durable_queue_data),
    .throttle      (!m_axi_bready),
    .throttle_next (durable_throttle_next)
  );

  assign {durable_queue_conn, durable_queue_slot, durable_queue_merge, durable_queue_error} = durable_queue_data[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= !init_busy && !durable_throttle_next;
    end
  end

  pwc_epoch_count u_durable (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .init_busy      (init_busy),
    .init_row       (init_row),
    .request_valid  (durable_queue_valid[0]),
    .request_conn   (durable_queue_conn),
    .request_slot   (durable_queue_slot),
    .request_amount (durable_queue_merge),
    .request_flag   (durable_queue_error),
    .request_taken  (durable_taken),
    .flush_read     (flush_read),
    .flush_conn     (flush_conn),
    .flush_count    (durable_count),
    .event_valid    (durable_valid),
    .event_conn     (durable_conn),
    .event_slot     (durable_slot),
    .event_slots    (),
    .event_amount   (),
    .event_flag     (durable_error)
  );

  // EPOCH ORDER
  pwc_epoch_order u_order (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .increment_taken      (increment_taken),
    .increment_taken_slot (increment_queue_slot[0]),
    .increment_slots      (increment_slots),
    .durable_taken        (durable_taken),
    .durable_slot         (durable_queue_slot),
    .durable_amount       (durable_queue_merge),
    .newest               (newest_epoch),
    .oldest               (drain_epoch),
    .newest_next          (newest_next),
    .oldest_next          (oldest_next),
    .next_open            (next_open),
    .close_valid          (close_valid),
    .close_slot           (close_slot)
  );

  // ERROR FLOPS
  pwc_epoch_errors u_errors (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .error_valid   (durable_valid && durable_error),
    .error_conn    (durable_conn),
    .error_slot    (durable_slot),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .clear_valid   (error_clear_valid_q),
    .clear_conn    (error_clear_conn_q),
    .select_conn   (check_conn),
    .select_sticky (check_sticky),
    .select_closed (check_closed)
  );

  // FLUSH REQUESTS
  pwc_epoch_skid #(
    .WIDTH (FLUSH_W)
  ) u_request (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .enable       (!init_busy && !room_wait),
    .in_valid     (flush_req_valid),
    .in_ready     (flush_req_ready),
    .in_data      ({flush_req_conn, flush_req_epoch}),
    .out_valid    (request_valid),
    .out_data     ({request_conn, request_epoch}),
    .out_pop      (request_taken),
    .entry_data   (request_entries),
    .out_pointer  (request_head),
    .entry_loaded (request_loaded)
  );

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      request_entry_epoch[i] = request_entries[i][EPOCH_W-1:0];
    end
  end

  pwc_epoch_flush #(
    .QUEUE_DEPTH (INCREMENT_DEPTH),
    .WAIT_W      (WAIT_W),
    .FIELDS      (COUNT_FIELDS)
  ) u_flush (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request_valid     (request_valid),
    .request_conn      (request_conn),
    .request_epoch     (request_epoch),
    .request_taken     (request_taken),
    .buffer_epoch      (request_entry_epoch),
    .buffer_head       (request_head),
    .buffer_loaded     (request_loaded),
    .free_count        (free_count),
    .flush_read        (flush_read),
    .flush_conn        (flush_conn),
    .accepted          (accepted_count),
    .durable           (durable_count),
    .check_conn        (check_conn),
    .sticky            (check_sticky),
    .closed            (check_closed),
    .queue_valid       (increment_queue_valid),
    .queue_slot        (increment_queue_slot),
    .arriving_valid    (inc_valid_q),
    .arriving_slot     (inc_epoch_q),
    .held_valid        (held_valid_q),
    .increment_valid   (increment_valid),
    .increment_slot    (increment_slot),
    .oldest            (drain_epoch),
    .newest_next       (newest_next),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .enter_valid       (enter_valid),
    .enter_conn        (enter_conn),
    .enter_epoch       (enter_epoch),
    .enter_named_open  (enter_named_open),
    .enter_wait        (enter_wait),
    .enter_outstanding (enter_outstanding),
    .enter_borrow      (enter_borrow),
    .enter_drained     (enter_drained),
    .enter_sticky      (enter_sticky),
    .enter_closed      (enter_closed)
  );

  // PENDING FLUSHES
  pwc_epoch_pending #(
    .WAIT_W    (WAIT_W),
    .UNCOUNTED (INCREMENT_DEPTH + 1),
    .FIELDS    (COUNT_FIELDS)
  ) u_pending (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .oldest_next       (oldest_next),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .clear_valid       (error_clear_valid_q),
    .clear_conn        (error_clear_conn_q),
    .increment_taken   (increment_taken),
    .increment_conn    (increment_queue_conn[0]),
    .increment_slot    (increment_queue_slot[0]),
    .durable_taken     (durable_taken),
    .durable_conn      (durable_queue_conn),
    .durable_slot      (durable_queue_slot),
    .durable_merge     (durable_queue_merge),
    .increment_valid   (increment_valid),
    .applied_slot      (increment_slot),
    .durable_error     (durable_error),
    .uncounted_valid   ({inc_valid_q, increment_queue_valid}),
    .uncounted_conn    ({inc_conn_q, increment_queue_conn}),
    .uncounted_slot    ({inc_epoch_q, increment_queue_slot}),
    .held_valid        (held_valid_q),
    .held_conn         (held_conn_q),
    .free_count        (free_count),
    .enter_valid       (enter_valid),
    .enter_conn        (enter_conn),
    .enter_epoch       (enter_epoch),
    .enter_named_open  (enter_named_open),
    .enter_wait        (enter_wait),
    .enter_outstanding (enter_outstanding),
    .enter_borrow      (enter_borrow),
    .enter_drained     (enter_drained),
    .enter_sticky      (enter_sticky),
    .enter_closed      (enter_closed),
    .ack_space         (ack_space),
    .ack_found         (ack_found),
    .ack_valid         (ack_valid),
    .ack_conn          (ack_conn),
    .ack_epoch         (ack_epoch),
    .ack_error         (ack_error),
    .covered_arriving  (covered_arriving)
  );

  // FLUSH ACKNOWLEDGEMENTS
  pwc_epoch_outbuf #(
    .WIDTH (ACK_W)
  ) u_ack (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .load      (ack_valid),
    .load_data ({ack_conn, ack_epoch, ack_error}),
    .space     (ack_space),
    .out_valid (flush_ack_valid),
    .out_ready (flush_ack_ready),
    .out_data  ({flush_ack_conn, flush_ack_epoch, flush_ack_error})
  );

  // FLUSH AND WRITE HOLDS
  // An entry covers the writes of its connection accepted while it waits, so
  // eight entries of connections that keep writing to the epochs that they
  // flushed would keep a further flush in the input buffer for as long as
  // they write. While a flush waits there for an entry, the input buffer
  // accepts no further flush (room_wait). Once a write that an entry covers
  // arrives from the ingress meanwhile, the ingress accepts no write
  // (inc_hold), and each entry completes once the writes accepted up to then
  // are durable. Writes of other connections, which no entry waits for, go
  // on until such a write comes. Each hold lasts until every entry that
  // completed meanwhile has its acknowledgement at the head of the
  // acknowledgement buffer; since no flush is accepted for as long, flushes
  // filed behind the waiting one cannot stretch either.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_wait <= 1'b0;
      inc_hold <= 1'b0;
    end else begin
      room_wait <= (request_valid && !flush_read) || (room_wait && (ack_found || !ack_space));
      inc_hold <= (request_valid && !flush_read && (covered_arriving || inc_hold))
               || (inc_hold && (ack_found || !ack_space));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_flush <= 1'b0;
    end else begin
      stat_flush <= flush_ack_valid && flush_ack_ready;
    end
  end

endmodule
