// Spine register stage between the top and one partition, in both directions.
module spine_stage (
  input  logic         clk_core,
  input  logic         core_rst_n,

  // TOP SIDE, TO THE PARTITION
  input  logic         top_pix_valid,
  input  logic [5:0]   top_pix_origin_x,
  input  logic [4:0]   top_pix_origin_y,
  input  logic [3:0]   top_pix_phase_x,
  input  logic [3:0]   top_pix_phase_y,
  input  logic [7:0]   top_pix_guide,
  input  logic [7:0]   top_pix_mask,
  input  logic         top_tap_we,
  input  logic [7:0]   top_tap_addr,
  input  logic [255:0] top_tap_wdata,
  input  logic         top_cfg_we,
  input  logic [6:0]   top_cfg_addr,
  input  logic [7:0]   top_cfg_wdata,
  input  logic         top_out_credit,

  // TOP SIDE, FROM THE PARTITION
  output logic         top_out_valid,
  output logic [23:0]  top_out_rgb,
  output logic         top_rd_done,
  output logic         top_pix_credit,

  // PARTITION SIDE
  output logic         part_rst_n,
  output logic         pix_valid,
  output logic [5:0]   pix_origin_x,
  output logic [4:0]   pix_origin_y,
  output logic [3:0]   pix_phase_x,
  output logic [3:0]   pix_phase_y,
  output logic [7:0]   pix_guide,
  output logic [7:0]   pix_mask,
  input  logic         pix_credit,
  output logic         tap_we,
  output logic [7:0]   tap_addr,
  output logic [255:0] tap_wdata,
  output logic         cfg_we,
  output logic [6:0]   cfg_addr,
  output logic [7:0]   cfg_wdata,
  input  logic         out_valid,
  input  logic [23:0]  out_rgb,
  output logic         out_credit,
  input  logic         rd_done
);

  // PARTITION RESET

  // The partition takes its reset from a local flop, one cycle behind the
  // top. Every reset lasts far longer than that cycle.
  always_ff @(posedge clk_core) begin
    part_rst_n <= core_rst_n;
  end

  // TOWARDS THE PARTITION

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pix_valid <= 1'b0;
      tap_we <= 1'b0;
      cfg_we <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      pix_valid <= top_pix_valid;
      tap_we <= top_tap_we;
      cfg_we <= top_cfg_we;
      out_credit <= top_out_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    pix_origin_x <= top_pix_origin_x;
    pix_origin_y <= top_pix_origin_y;
    pix_phase_x <= top_pix_phase_x;
    pix_phase_y <= top_pix_phase_y;
    pix_guide <= top_pix_guide;
    pix_mask <= top_pix_mask;
    tap_addr <= top_tap_addr;
    tap_wdata <= top_tap_wdata;
    cfg_addr <= top_cfg_addr;
    cfg_wdata <= top_cfg_wdata;
  end

  // SPINE RETURN REGISTER

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      top_out_valid <= 1'b0;
      top_rd_done <= 1'b0;
      top_pix_credit <= 1'b0;
    end else begin
      top_out_valid <= out_valid;
      top_rd_done <= rd_done;
      top_pix_credit <= pix_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    top_out_rgb <= out_rgb;
  end

endmodule
