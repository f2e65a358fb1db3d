// In-order queue in front of a count pipeline, with one back-pressure cycle per lost read slot.
module pwc_epoch_queue #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 4,
  parameter int LOOP = 2                             // throttle cycles not yet seen as missing pushes
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,

  output logic [DEPTH-1:0]            entry_valid,   // entry 0 is the head
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data,

  input  logic                        throttle,      // the back-pressure register as it is now
  output logic                        throttle_next
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic [COUNT_BITS-1:0]       tail;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [LOOP-2:0]             history;
  logic [COUNT_BITS:0]         in_flight;

  // OCCUPANCY
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign tail = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = COUNT_BITS'(i) < count;
    end
  end

  // ENTRIES
  assign shifted = entry_data >> WIDTH;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && tail == COUNT_BITS'(i)) begin
        entry_data[i] <= push_data;
      end else if (pop) begin
        entry_data[i] <= shifted[i];
      end
    end
  end

  // BACK-PRESSURE
  // A flowing stream keeps one entry, so every entry beyond that needs one cycle without a push.
  // Throttle cycles already sent but not yet seen as missing pushes are counted against it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history[0] <= throttle;
      for (int i = 1; i < LOOP - 1; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_comb begin
    in_flight = (COUNT_BITS+1)'(throttle);
    for (int i = 0; i < LOOP - 1; i++) begin
      in_flight = in_flight + (COUNT_BITS+1)'(history[i]);
    end
  end

  assign throttle_next = (COUNT_BITS+1)'(count_next) > in_flight + 1'b1;

endmodule
