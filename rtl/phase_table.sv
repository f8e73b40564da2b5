// Phase table of 16 phases by 4 tap positions with one lookup per lane and one per row.
module phase_table #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 scan_mode,

  // entry 4p + i
  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [7:0]           write_data,

  input  logic [3:0]           phase_x,
  input  logic                 column_half,   // TAPS = 2: the row's upper half
  input  logic [3:0]           phase_y,
  input  logic [1:0]           row,
  output logic [TAPS-1:0][7:0] spatial_x,
  output logic [7:0]           spatial_y
);

  logic [63:0][7:0] entries;

  // STORAGE

  // Each entry has its own clock gate and no reset, because the table keeps
  // its contents through a reset.
  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic       entry_clock;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_address == 6'(index)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entries[index] = value;
  end

  // LOOKUPS

  // At TAPS = 2 a read covers columns 0 and 1 or, in the upper half, 2 and 3;
  // at TAPS = 4 it covers all four, and the half is not read.
  for (genvar lane = 0; lane < TAPS; lane++) begin : g_lane
    logic [1:0] column;
    if (TAPS == 2) begin : g_half
      assign column = {column_half, 1'(lane)};
    end
    else begin : g_whole
      assign column = 2'(lane);
    end
    assign spatial_x[lane] = entries[{phase_x, column}];
  end

  assign spatial_y = entries[{phase_y, row}];

endmodule
