// Filter partition that reads a pixel's 4x4 footprint and returns its bilateral-filtered colour.
module filter_part #(
  parameter int TAPS = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // pixel dispatch
  input  logic         pix_valid,
  input  logic [5:0]   pix_origin_x,   // the tap cache address bits of the
  input  logic [4:0]   pix_origin_y,   // footprint origin
  input  logic [3:0]   pix_phase_x,
  input  logic [3:0]   pix_phase_y,
  input  logic [7:0]   pix_guide,
  input  logic [7:0]   pix_mask,
  output logic         pix_credit,

  // tap write
  input  logic         tap_we,
  input  logic [7:0]   tap_addr,
  input  logic [255:0] tap_wdata,

  // table write
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [7:0]   cfg_wdata,

  // result
  output logic         out_valid,
  output logic [23:0]  out_rgb,
  input  logic         out_credit,
  output logic         rd_done,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Pixel record in the queue. The tap cache address needs only origin x
  // bits 5:0 and origin y bits 4:0, and the masks come from the top, so the
  // ports carry no more of the origin.
  localparam int PIXEL_BITS = 35;

  logic                   pixel_valid_9;
  logic [PIXEL_BITS-1:0]  pixel_9;
  logic                   tap_we_q;
  logic [7:0]             tap_addr_q;
  logic [255:0]           tap_wdata_q;
  logic                   cfg_we_q;
  logic [6:0]             cfg_addr_q;
  logic [7:0]             cfg_wdata_q;
  logic                   out_credit_q;

  logic                   head_valid;
  logic [PIXEL_BITS-1:0]  head_pixel;
  logic [5:0]             head_origin_x;
  logic [4:0]             head_origin_y;
  logic [3:0]             head_phase_x;
  logic [3:0]             head_phase_y;
  logic [7:0]             head_guide;
  logic [7:0]             head_mask;
  logic                   take;

  logic                   read_valid;
  logic [7:0]             read_even_address;
  logic [7:0]             read_odd_address;
  logic [2:0]             read_offset;
  logic                   read_odd_first;
  logic                   read_blocked;
  logic                   read_done;
  logic [3:0]             lookup_phase_x;
  logic                   lookup_half;
  logic [3:0]             lookup_phase_y;
  logic [1:0]             lookup_row;

  logic                   tag_valid;
  logic                   tag_first;
  logic                   tag_last;
  logic [7:0]             tag_guide;
  logic [TAPS-1:0]        tag_unmask;
  logic [TAPS-1:0]        tag_nearest;

  logic [TAPS-1:0][31:0]  row_texels;
  logic [TAPS-1:0][7:0]   spatial_x;
  logic [7:0]             spatial_y;
  logic                   phase_write;
  logic                   range_write;

  logic [TAPS-1:0][23:0]  lane_colour;
  logic [TAPS-1:0][15:0]  lane_weight;
  logic [TAPS-1:0][23:0]  lane_red;
  logic [TAPS-1:0][23:0]  lane_green;
  logic [TAPS-1:0][23:0]  lane_blue;

  logic [15:12]           row_valid;      // indexed by stage
  logic [15:12]           row_first;
  logic [15:12]           row_last;
  logic [14:12][TAPS-1:0] row_nearest;
  logic [23:0]            nearest_select;
  logic                   nearest_valid_15;
  logic [23:0]            nearest_colour_15;

  logic                   sums_valid;
  logic [19:0]            sum_weight;
  logic [27:0]            sum_red;
  logic [27:0]            sum_green;
  logic [27:0]            sum_blue;
  logic [23:0]            nearest;
  logic                   result_valid;
  logic [23:0]            result_rgb;

  // INPUT REGISTERS

  // The scan inputs have no load in the RTL. The flow stitches the scan
  // chains.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unused_scan_en;
  logic [3:0]  unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_en = scan_en;
  assign unused_scan_in = scan_in;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pixel_valid_9 <= 1'b0;
      pixel_9 <= '0;
      tap_we_q <= 1'b0;
      tap_addr_q <= '0;
      tap_wdata_q <= '0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      out_credit_q <= 1'b0;
    end
    else begin
      pixel_valid_9 <= pix_valid;
      pixel_9 <= {pix_mask, pix_guide, pix_phase_y, pix_phase_x, pix_origin_y, pix_origin_x};
      tap_we_q <= tap_we;
      tap_addr_q <= tap_addr;
      tap_wdata_q <= tap_wdata;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      out_credit_q <= out_credit;
    end
  end

  // PIXEL QUEUE

  pixel_queue #(
    .WIDTH (PIXEL_BITS)
  ) u_queue (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .in_valid   (pixel_valid_9),
    .in_pixel   (pixel_9),
    .head_valid (head_valid),
    .head_pixel (head_pixel),
    .take       (take)
  );

  assign {head_mask, head_guide, head_phase_y, head_phase_x, head_origin_y, head_origin_x} = head_pixel;

  // ROW SEQUENCER

  row_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .head_valid        (head_valid),
    .head_origin_x     (head_origin_x),
    .head_origin_y     (head_origin_y),
    .head_phase_x      (head_phase_x),
    .head_phase_y      (head_phase_y),
    .head_guide        (head_guide),
    .head_mask         (head_mask),
    .take              (take),
    .result_credit     (out_credit_q),
    .read_blocked      (read_blocked),
    .read_valid        (read_valid),
    .read_even_address (read_even_address),
    .read_odd_address  (read_odd_address),
    .read_offset       (read_offset),
    .read_odd_first    (read_odd_first),
    .read_done         (read_done),
    .lookup_phase_x    (lookup_phase_x),
    .lookup_half       (lookup_half),
    .lookup_phase_y    (lookup_phase_y),
    .lookup_row        (lookup_row),
    .tag_valid         (tag_valid),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_guide         (tag_guide),
    .tag_unmask        (tag_unmask),
    .tag_nearest       (tag_nearest)
  );

  // TAP CACHE

  tap_cache #(
    .TAPS (TAPS)
  ) u_tap_cache (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .write_enable      (tap_we_q),
    .write_address     (tap_addr_q),
    .write_data        (tap_wdata_q),
    .read_valid        (read_valid),
    .read_even_address (read_even_address),
    .read_odd_address  (read_odd_address),
    .read_offset       (read_offset),
    .read_odd_first    (read_odd_first),
    .read_blocked      (read_blocked),
    .row_texels        (row_texels)
  );

  // TABLES

  // Addresses 0 to 63 are PT[cfg_addr >> 2][cfg_addr & 3], 64 to 95 are
  // RT[cfg_addr - 64] in every lane, and 96 to 127 write nothing.
  assign phase_write = cfg_we_q && !cfg_addr_q[6];
  assign range_write = cfg_we_q && cfg_addr_q[6:5] == 2'b10;

  phase_table #(
    .TAPS (TAPS)
  ) u_phase_table (
    .clk           (clk_core),
    .scan_mode     (scan_mode),
    .write_enable  (phase_write),
    .write_address (cfg_addr_q[5:0]),
    .write_data    (cfg_wdata_q),
    .phase_x       (lookup_phase_x),
    .column_half   (lookup_half),
    .phase_y       (lookup_phase_y),
    .row           (lookup_row),
    .spatial_x     (spatial_x),
    .spatial_y     (spatial_y)
  );

  // LANES

  for (genvar lane = 0; lane < TAPS; lane++) begin : g_lane
    weight_lane u_lane (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .scan_mode     (scan_mode),
      .table_write   (range_write),
      .table_address (cfg_addr_q[4:0]),
      .table_data    (cfg_wdata_q),
      .spatial_x     (spatial_x[lane]),
      .spatial_y     (spatial_y),
      .guide         (tag_guide),
      .unmask        (tag_unmask[lane]),
      .texel         (row_texels[lane]),
      .colour        (lane_colour[lane]),
      .weight        (lane_weight[lane]),
      .red           (lane_red[lane]),
      .green         (lane_green[lane]),
      .blue          (lane_blue[lane])
    );
  end

  // ROW TAGS TO THE ACCUMULATOR

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      row_valid <= '0;
      row_first <= '0;
      row_last <= '0;
      row_nearest <= '0;
    end
    else begin
      row_valid <= {row_valid[14:12], tag_valid};
      row_first <= {row_first[14:12], tag_first};
      row_last <= {row_last[14:12], tag_last};
      row_nearest <= {row_nearest[13:12], tag_nearest};
    end
  end

  // NEAREST TAP CAPTURE

  // The nearest tap is unmasked, so its lane still holds its colour in
  // stage 14.
  always_comb begin
    nearest_select = '0;
    for (int lane = 0; lane < TAPS; lane++) begin
      nearest_select = nearest_select | (lane_colour[lane] & {24{row_nearest[14][lane]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      nearest_valid_15 <= 1'b0;
      nearest_colour_15 <= '0;
    end
    else begin
      nearest_valid_15 <= row_nearest[14] != '0;
      nearest_colour_15 <= nearest_select;
    end
  end

  // ROW ACCUMULATOR

  row_accumulator #(
    .TAPS (TAPS)
  ) u_accumulator (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .row_valid      (row_valid[15]),
    .row_first      (row_first[15]),
    .row_last       (row_last[15]),
    .weight         (lane_weight),
    .red            (lane_red),
    .green          (lane_green),
    .blue           (lane_blue),
    .nearest_valid  (nearest_valid_15),
    .nearest_colour (nearest_colour_15),
    .sums_valid     (sums_valid),
    .sum_weight     (sum_weight),
    .sum_red        (sum_red),
    .sum_green      (sum_green),
    .sum_blue       (sum_blue),
    .nearest        (nearest)
  );

  // NORMALIZER

  normalizer u_normalizer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .sums_valid   (sums_valid),
    .sum_weight   (sum_weight),
    .sum_red      (sum_red),
    .sum_green    (sum_green),
    .sum_blue     (sum_blue),
    .nearest      (nearest),
    .result_valid (result_valid),
    .result_rgb   (result_rgb)
  );

  // OUTPUT REGISTERS

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pix_credit <= 1'b0;
      rd_done <= 1'b0;
      out_valid <= 1'b0;
      out_rgb <= '0;
    end
    else begin
      pix_credit <= take;
      rd_done <= read_done;
      out_valid <= result_valid;
      out_rgb <= result_rgb;
    end
  end

  assign scan_out = '0;

endmodule
