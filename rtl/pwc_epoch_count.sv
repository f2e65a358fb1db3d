// Count pipeline over an even and an odd count macro, with forwarding of its own writes.
module pwc_epoch_count
  import pwc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ZEROING
  input  logic                      init_busy,
  input  logic [CONN_W-2:0]         init_row,

  // UPDATE REQUEST
  input  logic                      request_valid,
  input  logic [CONN_W-1:0]         request_conn,
  input  logic [EPOCH_W-1:0]        request_slot,
  input  logic [MERGE_W-1:0]        request_amount,
  input  logic                      request_flag,
  output logic                      request_taken,

  // FLUSH READ
  input  logic                      flush_read,
  input  logic [CONN_W-1:0]         flush_conn,
  output logic [3:0][COUNT_W-1:0]   flush_count,     // all four slots, the cycle after flush_read

  // UPDATE APPLIED
  output logic                      event_valid,
  output logic [CONN_W-1:0]         event_conn,
  output logic [EPOCH_W-1:0]        event_slot,
  output logic [3:0]                event_slots,     // event_slot decoded, zero without an event
  output logic [MERGE_W-1:0]        event_amount,
  output logic                      event_flag
);

  localparam int SLOTS = 1 << EPOCH_W;
  localparam int ROW_W = CONN_W - 1;
  localparam int WORD_W = SLOTS * COUNT_W;

  logic [1:0]               read_enable;
  logic [1:0][ROW_W-1:0]    read_row;
  logic [1:0][WORD_W-1:0]   read_data;
  logic [1:0]               write_enable;
  logic [ROW_W-1:0]         write_row;
  logic [WORD_W-1:0]        write_data;
  logic [WORD_W-1:0]        write_mask;

  logic [COUNT_W-1:0]       event_count;
  logic [COUNT_W-1:0]       event_result;

  logic                     written_valid;      // being written this cycle
  logic [CONN_W-1:0]        written_conn;
  logic [EPOCH_W-1:0]       written_slot;
  logic [COUNT_W-1:0]       written_count;
  logic [COUNT_W-1:0]       write_count;        // copy for the macro write port
  logic [COUNT_W-1:0]       snapshot_written;   // copies for the flush snapshot
  logic [COUNT_W-1:0]       snapshot_last;
  logic [COUNT_W-1:0]       last_count;         // written a cycle ago, missed by a read issued then

  logic                     written_hit;        // stage 2 holds the row next cycle
  logic                     last_hit;           // stage 3 holds it
  logic [SLOTS-1:0]         snapshot_written_next;
  logic [SLOTS-1:0]         snapshot_last_next;

  logic                     event_written_hit;  // one-hot selects of the count, compared a cycle ahead
  logic                     event_last_hit;
  logic [1:0][SLOTS-1:0]    event_pick;         // macro by parity, then slot
  logic [SLOTS-1:0]         snapshot_written_hit;
  logic [SLOTS-1:0]         snapshot_last_hit;
  logic [SLOTS-1:0][1:0]    snapshot_pick;      // slot, then macro by parity

  // READ PORTS
  // A flush read takes its macro, so an update of the same parity waits a cycle in its queue.
  assign request_taken = request_valid && !(flush_read && flush_conn[0] == request_conn[0]);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (flush_read && flush_conn[0] == 1'(p)) begin
        read_enable[p] = 1'b1;
        read_row[p] = flush_conn[CONN_W-1:1];
      end else begin
        read_enable[p] = request_valid && request_conn[0] == 1'(p);
        read_row[p] = request_conn[CONN_W-1:1];
      end
    end
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_slots <= '0;
    end else begin
      event_valid <= request_taken;
      for (int s = 0; s < SLOTS; s++) begin
        event_slots[s] <= request_taken && request_slot == EPOCH_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    event_conn <= request_conn;
    event_slot <= request_slot;
    event_amount <= request_amount;
    event_flag <= request_flag;
  end

  // FORWARDING SELECTS
  // The rows that stages 2 and 3 will hold next cycle are known now, so the forwarding compares
  // and the choice of macro word are registered as one-hot selects, and only an AND-OR follows
  // the macro output. The newer count wins.
  assign written_hit = event_valid && event_conn == request_conn && event_slot == request_slot;
  assign last_hit = written_valid && written_conn == request_conn && written_slot == request_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      snapshot_written_next[s] = event_valid && event_conn == flush_conn && event_slot == EPOCH_W'(s);
      snapshot_last_next[s] = written_valid && written_conn == flush_conn && written_slot == EPOCH_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_written_hit <= 1'b0;
      event_last_hit <= 1'b0;
      event_pick <= '0;
      snapshot_written_hit <= '0;
      snapshot_last_hit <= '0;
      snapshot_pick <= '0;
    end else begin
      event_written_hit <= written_hit;
      event_last_hit <= last_hit && !written_hit;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          event_pick[p][s] <= !written_hit && !last_hit && request_conn[0] == 1'(p) && request_slot == EPOCH_W'(s);
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        snapshot_written_hit[s] <= snapshot_written_next[s];
        snapshot_last_hit[s] <= snapshot_last_next[s] && !snapshot_written_next[s];
        for (int p = 0; p < 2; p++) begin
          snapshot_pick[s][p] <= !snapshot_written_next[s] && !snapshot_last_next[s] && flush_conn[0] == 1'(p);
        end
      end
    end
  end

  // UPDATE WITH FORWARDING
  always_comb begin
    event_count = ({COUNT_W{event_written_hit}} & written_count) | ({COUNT_W{event_last_hit}} & last_count);
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        event_count = event_count | ({COUNT_W{event_pick[p][s]}} & read_data[p][s*COUNT_W +: COUNT_W]);
      end
    end
  end

  // FLUSH SNAPSHOT WITH FORWARDING
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      flush_count[s] = ({COUNT_W{snapshot_written_hit[s]}} & snapshot_written) | ({COUNT_W{snapshot_last_hit[s]}} & snapshot_last);
      for (int p = 0; p < 2; p++) begin
        flush_count[s] = flush_count[s] | ({COUNT_W{snapshot_pick[s][p]}} & read_data[p][s*COUNT_W +: COUNT_W]);
      end
    end
  end

  // COUNT UPDATE
  assign event_result = event_count + COUNT_W'(event_amount);

  // STAGE 2 AND 3 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_conn <= event_conn;
    written_slot <= event_slot;
    written_count <= event_result;
    write_count <= event_result;
    snapshot_written <= event_result;
    last_count <= written_count;
    snapshot_last <= written_count;
  end

  // WRITE PORTS
  assign write_enable[0] = init_busy || (written_valid && !written_conn[0]);
  assign write_enable[1] = init_busy || (written_valid && written_conn[0]);
  assign write_row = init_busy ? init_row : written_conn[CONN_W-1:1];
  // The macros' long write wires hang on a copy of the count, as do the flush snapshot's muxes,
  // so the update's own forwarding sees a light load.
  assign write_data = init_busy ? '0 : {SLOTS{write_count}};
  assign write_mask = init_busy ? '1 : WORD_W'({COUNT_W{1'b1}}) << (written_slot * COUNT_W);

  // COUNT MACROS
  for (genvar p = 0; p < 2; p++) begin : g_parity
    pwc_ram_128x64 u_counts (
      .clk           (clk),
      .read_enable   (read_enable[p]),
      .read_address  (read_row[p]),
      .read_data     (read_data[p]),
      .write_enable  (write_enable[p]),
      .write_address (write_row),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
