// AXI ID unit: free IDs, tokens to the drain, the ID table and the lookup of every B response.
module pwc_epoch_ids
  import pwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_busy,

  // TOKENS
  output logic                 id_push,
  output logic [ID_W-1:0]      id_value,

  // ISSUE
  input  logic                 issue_valid,
  input  logic [ID_W-1:0]      issue_id,
  input  logic [1:0]           issue_bank,
  input  logic [ENTRY_W-1:0]   issue_entry,
  input  logic [CONN_W-1:0]    issue_conn,
  input  logic [EPOCH_W-1:0]   issue_epoch,
  input  logic [MERGE_W-1:0]   issue_merge,

  // B RESPONSE
  input  logic                 response_valid,
  input  logic [ID_W-1:0]      response_id,
  input  logic                 response_error,

  // LOOKUP, THE CYCLE AFTER THE RESPONSE
  output logic                 durable_valid,
  output logic [CONN_W-1:0]    durable_conn,
  output logic [EPOCH_W-1:0]   durable_slot,
  output logic [MERGE_W-1:0]   durable_merge,
  output logic                 durable_error,

  // RELEASE AND STATUS
  output logic [BANKS-1:0]     rel_valid,
  output logic [ENTRY_W-1:0]   rel_entry,
  output logic                 stat_error
);

  localparam int TOKEN_W = $clog2(ID_TOKENS + 1);
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = AXI_IDS / GROUP_BITS;
  localparam int GROUP_W = $clog2(GROUPS);

  // ID TABLE FIELDS
  localparam int MERGE_LSB = 0;
  localparam int EPOCH_LSB = MERGE_LSB + MERGE_W;
  localparam int CONN_LSB = EPOCH_LSB + EPOCH_W;
  localparam int ENTRY_LSB = CONN_LSB + CONN_W;
  localparam int BANK_LSB = ENTRY_LSB + ENTRY_W;

  logic [AXI_IDS-1:0]           free;            // may be offered as a token
  logic [AXI_IDS-1:0]           outstanding;     // issued, B not yet seen
  logic [TOKEN_W-1:0]           tokens;          // offered, not yet issued
  logic                         known;
  logic                         offer;
  logic                         returned;

  logic [GROUPS-1:0]            group_free;
  logic [GROUP_W-1:0]           group;
  logic [GROUP_BITS-1:0]        group_bits;
  logic [$clog2(GROUP_BITS)-1:0] bit_index;
  logic [ID_W-1:0]              first_free;

  logic [63:0]                  table_write;
  logic [63:0]                  table_read;
  logic                         lookup_valid;
  logic                         lookup_error;

  // FIRST FREE ID
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        group = GROUP_W'(g);
      end
    end
  end

  assign group_bits = free[group*GROUP_BITS +: GROUP_BITS];

  always_comb begin
    bit_index = '0;
    for (int b = GROUP_BITS - 1; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = $clog2(GROUP_BITS)'(b);
      end
    end
  end

  assign first_free = {group, bit_index};

  // TOKENS
  // An issue that returns a token frees room for the next one in the same cycle. An ID freed by
  // a B goes straight out as the next token when there is room, a cycle sooner than through
  // the free flops.
  assign returned = issue_valid && tokens != '0;
  assign offer = !init_busy && (known || |group_free) && (tokens < TOKEN_W'(ID_TOKENS) || returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      id_push <= 1'b0;
    end else begin
      tokens <= tokens + TOKEN_W'(offer) - TOKEN_W'(returned);
      id_push <= offer;
    end
  end

  always_ff @(posedge clk) begin
    id_value <= known ? response_id : first_free;
  end

  // ID STATE
  // A response whose ID is not outstanding is dropped here and changes nothing.
  assign known = response_valid && outstanding[response_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      outstanding <= '0;
    end else begin
      if (offer && !known) begin
        free[first_free] <= 1'b0;
      end
      if (known && !offer) begin
        free[response_id] <= 1'b1;
      end
      if (known) begin
        outstanding[response_id] <= 1'b0;
      end
      if (issue_valid) begin
        outstanding[issue_id] <= 1'b1;
      end
    end
  end

  // ID TABLE
  assign table_write = 64'({issue_bank, issue_entry, issue_conn, issue_epoch, issue_merge});

  pwc_ram_128x64 u_table (
    .clk           (clk),
    .read_enable   (known),
    .read_address  (response_id),
    .read_data     (table_read),
    .write_enable  (issue_valid),
    .write_address (issue_id),
    .write_data    (table_write),
    .write_mask    ('1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      lookup_valid <= known;
      stat_error <= known && response_error;
    end
  end

  always_ff @(posedge clk) begin
    lookup_error <= response_error;
  end

  // LOOKUP RESULT
  assign durable_valid = lookup_valid;
  assign durable_conn = table_read[CONN_LSB +: CONN_W];
  assign durable_slot = table_read[EPOCH_LSB +: EPOCH_W];
  assign durable_merge = table_read[MERGE_LSB +: MERGE_W];
  assign durable_error = lookup_error;

  // RELEASE TO THE BANK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rel_valid[b] <= lookup_valid && table_read[BANK_LSB +: 2] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    rel_entry <= table_read[ENTRY_LSB +: ENTRY_W];
  end

endmodule
