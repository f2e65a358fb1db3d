// In-flight list of a bank, which keeps the address of every granted line until its B response.
module pwc_bank_inflight
  import pwc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  // W1 COMPARE
  input  logic [BANK_LINE_W-1:0]      head_line,
  output logic [INFLIGHT-1:0]         head_match,

  // RESERVE AT PICK
  output logic                        entry_free,
  output logic [ENTRY_W-1:0]          free_entry,
  input  logic                        reserve_valid,
  input  logic [ENTRY_W-1:0]          reserve_entry,

  // GRANT
  input  logic                        grant_valid,
  input  logic [ENTRY_W-1:0]          grant_entry,
  input  logic [BANK_LINE_W-1:0]      grant_line,
  input  logic                        grant_next_valid,
  input  logic [$clog2(WAYS)-1:0]     grant_next_way,

  // W3 LINK
  input  logic                        w3_link_entry,
  input  logic [ENTRY_W-1:0]          w3_holder_entry,
  input  logic [$clog2(WAYS)-1:0]     w3_way,

  // RELEASE
  input  logic                        release_valid,
  input  logic [ENTRY_W-1:0]          release_entry,
  output logic                        wake_valid,
  output logic [$clog2(LINES)-1:0]    wake_line
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int ENTRY_SPAN = 1 << ENTRY_W;        // every value of an entry number

  logic [INFLIGHT-1:0]    entry_busy;
  logic [ENTRY_SPAN-1:0]  entry_next_valid;
  logic [BANK_LINE_W-1:0] entry_line [ENTRY_SPAN];
  logic [WAY_W-1:0]       entry_next_way [ENTRY_SPAN];
  logic                   grant_hit;

  // A grant of the head's address in this cycle counts as a match already.
  assign grant_hit = grant_line == head_line;

  // ENTRIES
  // An entry is busy from the pick that reserves it to its release, and holds
  // an address from the grant on.
  for (genvar e = 0; e < INFLIGHT; e++) begin : g_entry
    logic                   busy;
    logic                   valid;
    logic                   next_valid;
    logic [BANK_LINE_W-1:0] line;
    logic [WAY_W-1:0]       next_way;
    logic                   reserve_here;
    logic                   grant_here;
    logic                   link_here;
    logic                   release_here;
    logic                   line_clk;

    assign reserve_here = reserve_valid & (reserve_entry == ENTRY_W'(e));
    assign grant_here = grant_valid & (grant_entry == ENTRY_W'(e));
    assign link_here = w3_link_entry & (w3_holder_entry == ENTRY_W'(e));
    assign release_here = release_valid & (release_entry == ENTRY_W'(e));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        busy <= 1'b0;
        valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (reserve_here) begin
          busy <= 1'b1;
        end
        if (grant_here) begin
          valid <= 1'b1;
          next_valid <= grant_next_valid;
        end
        if (link_here) begin
          next_valid <= 1'b1;
        end
        if (release_here) begin
          busy <= 1'b0;
          valid <= 1'b0;
          next_valid <= 1'b0;
        end
      end
    end

    pwc_clock_gate u_line_gate (
      .clk       (core_clk),
      .enable    (grant_here),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= grant_line;
    end

    always_ff @(posedge core_clk) begin
      if (grant_here) begin
        next_way <= grant_next_way;
      end
      if (link_here) begin
        next_way <= w3_way;
      end
    end

    assign head_match[e] = ((valid & (line == head_line)) | (grant_here & grant_hit)) & ~release_here;
    assign entry_busy[e] = busy;
    assign entry_next_valid[e] = next_valid;
    assign entry_line[e] = line;
    assign entry_next_way[e] = next_way;
  end

  // NUMBERS PAST THE LIST
  // The release reads these instead of running off the end, so a release of
  // such a number wakes nothing.
  for (genvar e = INFLIGHT; e < ENTRY_SPAN; e++) begin : g_spare
    assign entry_next_valid[e] = 1'b0;
    assign entry_line[e] = '0;
    assign entry_next_way[e] = '0;
  end

  // FREE ENTRY
  pwc_bank_find_first #(
    .WIDTH (INFLIGHT)
  ) u_free_entry (
    .bits  (~entry_busy),
    .found (entry_free),
    .index (free_entry)
  );

  // RELEASE
  // The waiting line is always in the entry's own set.
  assign wake_valid = release_valid & entry_next_valid[release_entry];
  assign wake_line = {entry_line[release_entry][SET_W-1:0], entry_next_way[release_entry]};

endmodule
