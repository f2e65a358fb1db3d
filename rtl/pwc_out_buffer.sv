// Two-entry output buffer whose ready input moves only the read pointer.
module pwc_out_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,        // only when room is high
  input  logic [WIDTH-1:0] in_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLICE = 32;
  localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0]  entry [2];
  logic [1:0]        count;
  logic [1:0]        count_stay;
  logic [1:0]        count_leave;
  logic [COPIES-1:0] read_pointer;      // one copy per output slice
  logic              write_pointer;
  logic              handshake;
  logic              valid;

  // Held low from the first cycle of reset, as the skid buffer's ready.
  assign out_valid = valid && rst_n;

  assign handshake = out_valid && out_ready;
  assign room = !count[1];

  // PIN MUX
  // Every 32 output bits have their own copy of the read pointer, so a pin
  // sees one flop, a short select net and the 2:1 mux. Synthesis must keep
  // the copies apart.
  for (genvar c = 0; c < COPIES; c++) begin : g_slice
    localparam int LOW = c * SLICE;
    localparam int HIGH = LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH;

    assign out_data[HIGH-1:LOW] = read_pointer[c] ? entry[1][HIGH-1:LOW] : entry[0][HIGH-1:LOW];
  end

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign load = in_valid && write_pointer == 1'(i);

    pwc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // POINTERS AND VALID
  // The ready input arrives late, so it only picks one of two next states.
  assign count_stay = count + {1'b0, in_valid};
  assign count_leave = count_stay - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= 1'b0;
      valid <= 1'b0;
    end else begin
      count <= handshake ? count_leave : count_stay;
      read_pointer <= handshake ? ~read_pointer : read_pointer;
      write_pointer <= write_pointer ^ in_valid;
      valid <= handshake ? count_leave != 2'd0 : count_stay != 2'd0;
    end
  end

endmodule
