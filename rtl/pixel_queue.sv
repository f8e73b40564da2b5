// Three-entry pixel queue in front of the row sequencer.
module pixel_queue #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst_n,

  // input register, stage 9
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_pixel,

  // head to the row sequencer
  output logic             head_valid,
  output logic [WIDTH-1:0] head_pixel,
  input  logic             take
);

  logic [2:0][WIDTH-1:0] entries;     // entry 0 is the oldest
  logic [1:0]            count;
  logic [2:0][WIDTH-1:0] next_entries;
  logic [1:0]            next_count;
  logic                  empty;
  logic                  pop;
  logic                  push;

  // HEAD

  // An empty queue passes the input register straight to the sequencer.
  assign empty = count == 2'd0;
  assign head_valid = !empty || in_valid;
  assign head_pixel = empty ? in_pixel : entries[0];

  assign pop = take && !empty;
  assign push = in_valid && !(take && empty);

  // SHIFT AND FILL

  always_comb begin
    next_entries = entries;
    next_count = count;
    if (pop) begin
      next_entries[0] = entries[1];
      next_entries[1] = entries[2];
      next_count = count - 2'd1;
    end
    if (push) begin
      next_entries[next_count] = in_pixel;
      next_count = next_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
      count <= 2'd0;
    end
    else begin
      entries <= next_entries;
      count <= next_count;
    end
  end

  // The top sends a pixel only on a pixel credit, so a full queue never
  // receives one. The check starts at the first reset: before it the queue
  // holds its power-on state, and the reset input, which comes from a top
  // register without a reset, can read released at the first clock edge.
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == 2'd3));
    end
  end
`endif

endmodule
