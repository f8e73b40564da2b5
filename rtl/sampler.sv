// Top level of the Elecampane-TU sampler.
module sampler (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fill,
  input  logic         rst_fill_n,

  // REQUEST LINK
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_config,
  input  logic [103:0] req_data,
  output logic         req_issued,

  // RESULT LINK
  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_id,
  output logic [95:0]  res_rgb,
  output logic [7:0]   res_drops,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_guide,
  input  logic [7:0]   fill_tile_x,
  input  logic [7:0]   fill_tile_y,
  input  logic [4:0]   fill_beat,
  input  logic         fill_flush,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // The issue queue holds the head and one entry for each of stages 2 to 4,
  // so a burst of requests fills those stages while the head waits.
  localparam int QUEUE_DEPTH = 4;

  // resets
  logic              reset_n;
  logic              core_rst_n;
  logic              fill_rst_n;

  // fill FIFO head
  logic              head_valid;
  logic              head_flush;
  logic              head_guide;
  logic [7:0]        head_tile_x;
  logic [7:0]        head_tile_y;
  logic [4:0]        head_beat;
  logic [255:0]      head_data;
  logic              head_pop;

  // tags, slot state and fill writes
  logic [7:0]        tap_valid;
  logic [7:0][7:2]   tap_tag_x;
  logic [7:0][7:1]   tap_tag_y;
  logic [7:0]        guide_valid;
  logic [7:0][7:2]   guide_tag_x;
  logic [7:0][7:1]   guide_tag_y;
  logic [7:0]        tap_replace_wait;
  logic [7:0]        guide_replace_wait;
  logic [7:0]        tap_busy;
  logic [7:0]        guide_busy;
  logic              inval_waiting;
  logic              inval_clear;
  logic              tap_we;
  logic [7:0]        tap_addr;
  logic [255:0]      tap_wdata;
  logic [1:0]        guide_we;
  logic              guide_row;
  logic [1:0][7:0]   guide_waddr;
  logic [1:0][63:0]  guide_wdata;
  logic [1:0]        guide_wdone;

  // stage 1 and descriptor
  logic              advance;
  logic              stage1_table_write;
  logic              stage1_invalidate;
  logic              stage1_quad;
  logic [1:0]        stage1_pass;
  logic [7:0]        stage1_id;
  logic [11:0]       stage1_x;
  logic [11:0]       stage1_y;
  logic [12:0]       width;
  logic [12:0]       height;
  logic [16:0]       scale_x;
  logic [16:0]       scale_y;
  logic [2:0]        stage_valid;
  logic [2:0]        queue_count;

  // stage 4 entry
  logic              entry_valid;
  logic              entry_table_write;
  logic              entry_invalidate;
  logic              entry_quad;
  logic [1:0]        entry_pass;
  logic [7:0]        entry_id;
  logic [11:0]       entry_x;
  logic [11:0]       entry_y;
  logic [12:0]       entry_origin_x;
  logic [12:0]       entry_origin_y;
  logic [3:0]        entry_phase_x;
  logic [3:0]        entry_phase_y;
  logic              entry_step_x;
  logic              entry_step_y;
  logic [3:0]        entry_next_phase_x;
  logic [3:0]        entry_next_phase_y;
  logic [4:0]        entry_columns;
  logic [4:0]        entry_rows;
  logic              entry_tap_need;
  logic [1:0]        entry_tile_step_x;
  logic [1:0]        entry_tile_step_y;

  // guide read
  logic [3:0]        gr_valid;
  logic [3:0][7:0]   gr_addr;
  logic [3:0][1:0]   gr_bank;
  logic [3:0][2:0]   gr_byte;
  logic [3:0][7:0]   guide_byte;

  // dispatch, stage 7
  logic [3:0]        pix_valid;
  logic [3:0][5:0]   pix_origin_x;
  logic [3:0][4:0]   pix_origin_y;
  logic [3:0][3:0]   pix_phase_x;
  logic [3:0][3:0]   pix_phase_y;
  logic [3:0][7:0]   pix_mask;
  logic              cfg_we;
  logic [6:0]        cfg_addr;
  logic [7:0]        cfg_wdata;
  logic              id_push;
  logic [7:0]        id_value;

  // spine return, stage 24
  logic [3:0]        ret_valid;
  logic [3:0][23:0]  ret_rgb;
  logic [3:0]        rd_done;
  logic [3:0]        pix_credit;
  logic [3:0]        out_credit;

  // partition ports
  logic [3:0]        part_rst_n;
  logic [3:0]        part_pix_valid;
  logic [3:0][5:0]   part_pix_origin_x;
  logic [3:0][4:0]   part_pix_origin_y;
  logic [3:0][3:0]   part_pix_phase_x;
  logic [3:0][3:0]   part_pix_phase_y;
  logic [3:0][7:0]   part_pix_guide;
  logic [3:0][7:0]   part_pix_mask;
  logic [3:0]        part_pix_credit;
  logic [3:0]        part_tap_we;
  logic [3:0][7:0]   part_tap_addr;
  logic [3:0][255:0] part_tap_wdata;
  logic [3:0]        part_cfg_we;
  logic [3:0][6:0]   part_cfg_addr;
  logic [3:0][7:0]   part_cfg_wdata;
  logic [3:0]        part_out_valid;
  logic [3:0][23:0]  part_out_rgb;
  logic [3:0]        part_out_credit;
  logic [3:0]        part_rd_done;
  logic [3:0][3:0]   chain;

  // RESETS

  // Either reset input resets the whole sampler, so both domains release
  // from the AND of the two.
  assign reset_n = rst_core_n & rst_fill_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (reset_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_fill_reset (
    .clk         (clk_fill),
    .async_rst_n (reset_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (fill_rst_n)
  );

  // REQUEST PATH

  request_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_request_port (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_config  (req_config),
    .req_data    (req_data),
    .stage_valid (stage_valid),
    .queue_count (queue_count),
    .advance     (advance),
    .table_write (stage1_table_write),
    .invalidate  (stage1_invalidate),
    .quad        (stage1_quad),
    .pass        (stage1_pass),
    .id          (stage1_id),
    .x           (stage1_x),
    .y           (stage1_y),
    .width       (width),
    .height      (height),
    .scale_x     (scale_x),
    .scale_y     (scale_y)
  );

  coord_pipe u_coord_pipe (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .advance         (advance),
    .in_table_write  (stage1_table_write),
    .in_invalidate   (stage1_invalidate),
    .in_quad         (stage1_quad),
    .in_pass         (stage1_pass),
    .in_id           (stage1_id),
    .in_x            (stage1_x),
    .in_y            (stage1_y),
    .width           (width),
    .height          (height),
    .scale_x         (scale_x),
    .scale_y         (scale_y),
    .stage_valid     (stage_valid),
    .out_valid       (entry_valid),
    .out_table_write (entry_table_write),
    .out_invalidate  (entry_invalidate),
    .out_quad        (entry_quad),
    .out_pass        (entry_pass),
    .out_id          (entry_id),
    .out_x           (entry_x),
    .out_y           (entry_y),
    .origin_x        (entry_origin_x),
    .origin_y        (entry_origin_y),
    .phase_x         (entry_phase_x),
    .phase_y         (entry_phase_y),
    .step_x          (entry_step_x),
    .step_y          (entry_step_y),
    .next_phase_x    (entry_next_phase_x),
    .next_phase_y    (entry_next_phase_y),
    .columns         (entry_columns),
    .rows            (entry_rows),
    .tap_need        (entry_tap_need),
    .tile_step_x     (entry_tile_step_x),
    .tile_step_y     (entry_tile_step_y)
  );

  issue_unit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue_unit (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .in_valid           (entry_valid),
    .in_table_write     (entry_table_write),
    .in_invalidate      (entry_invalidate),
    .in_quad            (entry_quad),
    .in_pass            (entry_pass),
    .in_id              (entry_id),
    .in_x               (entry_x),
    .in_y               (entry_y),
    .in_origin_x        (entry_origin_x),
    .in_origin_y        (entry_origin_y),
    .in_phase_x         (entry_phase_x),
    .in_phase_y         (entry_phase_y),
    .in_step_x          (entry_step_x),
    .in_step_y          (entry_step_y),
    .in_next_phase_x    (entry_next_phase_x),
    .in_next_phase_y    (entry_next_phase_y),
    .in_columns         (entry_columns),
    .in_rows            (entry_rows),
    .in_tap_need        (entry_tap_need),
    .in_tile_step_x     (entry_tile_step_x),
    .in_tile_step_y     (entry_tile_step_y),
    .queue_count        (queue_count),
    .tap_valid          (tap_valid),
    .tap_tag_x          (tap_tag_x),
    .tap_tag_y          (tap_tag_y),
    .guide_valid        (guide_valid),
    .guide_tag_x        (guide_tag_x),
    .guide_tag_y        (guide_tag_y),
    .tap_replace_wait   (tap_replace_wait),
    .guide_replace_wait (guide_replace_wait),
    .tap_busy           (tap_busy),
    .guide_busy         (guide_busy),
    .inval_waiting      (inval_waiting),
    .inval_clear        (inval_clear),
    .pix_credit         (pix_credit),
    .rd_done            (rd_done),
    .gr_valid           (gr_valid),
    .gr_addr            (gr_addr),
    .gr_bank            (gr_bank),
    .gr_byte            (gr_byte),
    .pix_valid          (pix_valid),
    .pix_origin_x       (pix_origin_x),
    .pix_origin_y       (pix_origin_y),
    .pix_phase_x        (pix_phase_x),
    .pix_phase_y        (pix_phase_y),
    .pix_mask           (pix_mask),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .req_issued         (req_issued),
    .id_push            (id_push),
    .id_value           (id_value)
  );

  // FILL PATH

  fill_fifo u_fill_fifo (
    .clk_fill    (clk_fill),
    .fill_rst_n  (fill_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_guide  (fill_guide),
    .fill_tile_x (fill_tile_x),
    .fill_tile_y (fill_tile_y),
    .fill_beat   (fill_beat),
    .fill_flush  (fill_flush),
    .head_valid  (head_valid),
    .head_flush  (head_flush),
    .head_guide  (head_guide),
    .head_tile_x (head_tile_x),
    .head_tile_y (head_tile_y),
    .head_beat   (head_beat),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  fill_control u_fill_control (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .head_valid         (head_valid),
    .head_flush         (head_flush),
    .head_guide         (head_guide),
    .head_tile_x        (head_tile_x),
    .head_tile_y        (head_tile_y),
    .head_beat          (head_beat),
    .head_data          (head_data),
    .head_pop           (head_pop),
    .tap_valid          (tap_valid),
    .tap_tag_x          (tap_tag_x),
    .tap_tag_y          (tap_tag_y),
    .guide_valid        (guide_valid),
    .guide_tag_x        (guide_tag_x),
    .guide_tag_y        (guide_tag_y),
    .tap_replace_wait   (tap_replace_wait),
    .guide_replace_wait (guide_replace_wait),
    .tap_busy           (tap_busy),
    .guide_busy         (guide_busy),
    .inval_waiting      (inval_waiting),
    .inval_clear        (inval_clear),
    .tap_we             (tap_we),
    .tap_addr           (tap_addr),
    .tap_wdata          (tap_wdata),
    .guide_we           (guide_we),
    .guide_row          (guide_row),
    .guide_waddr        (guide_waddr),
    .guide_wdata        (guide_wdata),
    .guide_wdone        (guide_wdone),
    .res_drops          (res_drops)
  );

  guide_cache u_guide_cache (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .gr_valid    (gr_valid),
    .gr_addr     (gr_addr),
    .gr_bank     (gr_bank),
    .gr_byte     (gr_byte),
    .guide_byte  (guide_byte),
    .guide_we    (guide_we),
    .guide_row   (guide_row),
    .guide_waddr (guide_waddr),
    .guide_wdata (guide_wdata),
    .guide_wdone (guide_wdone)
  );

  // SPINE

  spine_stage u_spine0 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .top_pix_valid    (pix_valid[0]),
    .top_pix_origin_x (pix_origin_x[0]),
    .top_pix_origin_y (pix_origin_y[0]),
    .top_pix_phase_x  (pix_phase_x[0]),
    .top_pix_phase_y  (pix_phase_y[0]),
    .top_pix_guide    (guide_byte[0]),
    .top_pix_mask     (pix_mask[0]),
    .top_tap_we       (tap_we),
    .top_tap_addr     (tap_addr),
    .top_tap_wdata    (tap_wdata),
    .top_cfg_we       (cfg_we),
    .top_cfg_addr     (cfg_addr),
    .top_cfg_wdata    (cfg_wdata),
    .top_out_credit   (out_credit[0]),
    .top_out_valid    (ret_valid[0]),
    .top_out_rgb      (ret_rgb[0]),
    .top_rd_done      (rd_done[0]),
    .top_pix_credit   (pix_credit[0]),
    .part_rst_n       (part_rst_n[0]),
    .pix_valid        (part_pix_valid[0]),
    .pix_origin_x     (part_pix_origin_x[0]),
    .pix_origin_y     (part_pix_origin_y[0]),
    .pix_phase_x      (part_pix_phase_x[0]),
    .pix_phase_y      (part_pix_phase_y[0]),
    .pix_guide        (part_pix_guide[0]),
    .pix_mask         (part_pix_mask[0]),
    .pix_credit       (part_pix_credit[0]),
    .tap_we           (part_tap_we[0]),
    .tap_addr         (part_tap_addr[0]),
    .tap_wdata        (part_tap_wdata[0]),
    .cfg_we           (part_cfg_we[0]),
    .cfg_addr         (part_cfg_addr[0]),
    .cfg_wdata        (part_cfg_wdata[0]),
    .out_valid        (part_out_valid[0]),
    .out_rgb          (part_out_rgb[0]),
    .out_credit       (part_out_credit[0]),
    .rd_done          (part_rd_done[0])
  );

  spine_stage u_spine1 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .top_pix_valid    (pix_valid[1]),
    .top_pix_origin_x (pix_origin_x[1]),
    .top_pix_origin_y (pix_origin_y[1]),
    .top_pix_phase_x  (pix_phase_x[1]),
    .top_pix_phase_y  (pix_phase_y[1]),
    .top_pix_guide    (guide_byte[1]),
    .top_pix_mask     (pix_mask[1]),
    .top_tap_we       (tap_we),
    .top_tap_addr     (tap_addr),
    .top_tap_wdata    (tap_wdata),
    .top_cfg_we       (cfg_we),
    .top_cfg_addr     (cfg_addr),
    .top_cfg_wdata    (cfg_wdata),
    .top_out_credit   (out_credit[1]),
    .top_out_valid    (ret_valid[1]),
    .top_out_rgb      (ret_rgb[1]),
    .top_rd_done      (rd_done[1]),
    .top_pix_credit   (pix_credit[1]),
    .part_rst_n       (part_rst_n[1]),
    .pix_valid        (part_pix_valid[1]),
    .pix_origin_x     (part_pix_origin_x[1]),
    .pix_origin_y     (part_pix_origin_y[1]),
    .pix_phase_x      (part_pix_phase_x[1]),
    .pix_phase_y      (part_pix_phase_y[1]),
    .pix_guide        (part_pix_guide[1]),
    .pix_mask         (part_pix_mask[1]),
    .pix_credit       (part_pix_credit[1]),
    .tap_we           (part_tap_we[1]),
    .tap_addr         (part_tap_addr[1]),
    .tap_wdata        (part_tap_wdata[1]),
    .cfg_we           (part_cfg_we[1]),
    .cfg_addr         (part_cfg_addr[1]),
    .cfg_wdata        (part_cfg_wdata[1]),
    .out_valid        (part_out_valid[1]),
    .out_rgb          (part_out_rgb[1]),
    .out_credit       (part_out_credit[1]),
    .rd_done          (part_rd_done[1])
  );

  spine_stage u_spine2 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .top_pix_valid    (pix_valid[2]),
    .top_pix_origin_x (pix_origin_x[2]),
    .top_pix_origin_y (pix_origin_y[2]),
    .top_pix_phase_x  (pix_phase_x[2]),
    .top_pix_phase_y  (pix_phase_y[2]),
    .top_pix_guide    (guide_byte[2]),
    .top_pix_mask     (pix_mask[2]),
    .top_tap_we       (tap_we),
    .top_tap_addr     (tap_addr),
    .top_tap_wdata    (tap_wdata),
    .top_cfg_we       (cfg_we),
    .top_cfg_addr     (cfg_addr),
    .top_cfg_wdata    (cfg_wdata),
    .top_out_credit   (out_credit[2]),
    .top_out_valid    (ret_valid[2]),
    .top_out_rgb      (ret_rgb[2]),
    .top_rd_done      (rd_done[2]),
    .top_pix_credit   (pix_credit[2]),
    .part_rst_n       (part_rst_n[2]),
    .pix_valid        (part_pix_valid[2]),
    .pix_origin_x     (part_pix_origin_x[2]),
    .pix_origin_y     (part_pix_origin_y[2]),
    .pix_phase_x      (part_pix_phase_x[2]),
    .pix_phase_y      (part_pix_phase_y[2]),
    .pix_guide        (part_pix_guide[2]),
    .pix_mask         (part_pix_mask[2]),
    .pix_credit       (part_pix_credit[2]),
    .tap_we           (part_tap_we[2]),
    .tap_addr         (part_tap_addr[2]),
    .tap_wdata        (part_tap_wdata[2]),
    .cfg_we           (part_cfg_we[2]),
    .cfg_addr         (part_cfg_addr[2]),
    .cfg_wdata        (part_cfg_wdata[2]),
    .out_valid        (part_out_valid[2]),
    .out_rgb          (part_out_rgb[2]),
    .out_credit       (part_out_credit[2]),
    .rd_done          (part_rd_done[2])
  );

  spine_stage u_spine3 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .top_pix_valid    (pix_valid[3]),
    .top_pix_origin_x (pix_origin_x[3]),
    .top_pix_origin_y (pix_origin_y[3]),
    .top_pix_phase_x  (pix_phase_x[3]),
    .top_pix_phase_y  (pix_phase_y[3]),
    .top_pix_guide    (guide_byte[3]),
    .top_pix_mask     (pix_mask[3]),
    .top_tap_we       (tap_we),
    .top_tap_addr     (tap_addr),
    .top_tap_wdata    (tap_wdata),
    .top_cfg_we       (cfg_we),
    .top_cfg_addr     (cfg_addr),
    .top_cfg_wdata    (cfg_wdata),
    .top_out_credit   (out_credit[3]),
    .top_out_valid    (ret_valid[3]),
    .top_out_rgb      (ret_rgb[3]),
    .top_rd_done      (rd_done[3]),
    .top_pix_credit   (pix_credit[3]),
    .part_rst_n       (part_rst_n[3]),
    .pix_valid        (part_pix_valid[3]),
    .pix_origin_x     (part_pix_origin_x[3]),
    .pix_origin_y     (part_pix_origin_y[3]),
    .pix_phase_x      (part_pix_phase_x[3]),
    .pix_phase_y      (part_pix_phase_y[3]),
    .pix_guide        (part_pix_guide[3]),
    .pix_mask         (part_pix_mask[3]),
    .pix_credit       (part_pix_credit[3]),
    .tap_we           (part_tap_we[3]),
    .tap_addr         (part_tap_addr[3]),
    .tap_wdata        (part_tap_wdata[3]),
    .cfg_we           (part_cfg_we[3]),
    .cfg_addr         (part_cfg_addr[3]),
    .cfg_wdata        (part_cfg_wdata[3]),
    .out_valid        (part_out_valid[3]),
    .out_rgb          (part_out_rgb[3]),
    .out_credit       (part_out_credit[3]),
    .rd_done          (part_rd_done[3])
  );

  // PARTITIONS

  // Chains 0 to 3 run through the partitions in series. The flow stitches
  // chains 4 and 5 through the top's own flops, so their inputs have no
  // load here and their outputs are tied low.
  filter_part u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[0]),
    .pix_valid    (part_pix_valid[0]),
    .pix_origin_x (part_pix_origin_x[0]),
    .pix_origin_y (part_pix_origin_y[0]),
    .pix_phase_x  (part_pix_phase_x[0]),
    .pix_phase_y  (part_pix_phase_y[0]),
    .pix_guide    (part_pix_guide[0]),
    .pix_mask     (part_pix_mask[0]),
    .pix_credit   (part_pix_credit[0]),
    .tap_we       (part_tap_we[0]),
    .tap_addr     (part_tap_addr[0]),
    .tap_wdata    (part_tap_wdata[0]),
    .cfg_we       (part_cfg_we[0]),
    .cfg_addr     (part_cfg_addr[0]),
    .cfg_wdata    (part_cfg_wdata[0]),
    .out_valid    (part_out_valid[0]),
    .out_rgb      (part_out_rgb[0]),
    .out_credit   (part_out_credit[0]),
    .rd_done      (part_rd_done[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (chain[0])
  );

  filter_part u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[1]),
    .pix_valid    (part_pix_valid[1]),
    .pix_origin_x (part_pix_origin_x[1]),
    .pix_origin_y (part_pix_origin_y[1]),
    .pix_phase_x  (part_pix_phase_x[1]),
    .pix_phase_y  (part_pix_phase_y[1]),
    .pix_guide    (part_pix_guide[1]),
    .pix_mask     (part_pix_mask[1]),
    .pix_credit   (part_pix_credit[1]),
    .tap_we       (part_tap_we[1]),
    .tap_addr     (part_tap_addr[1]),
    .tap_wdata    (part_tap_wdata[1]),
    .cfg_we       (part_cfg_we[1]),
    .cfg_addr     (part_cfg_addr[1]),
    .cfg_wdata    (part_cfg_wdata[1]),
    .out_valid    (part_out_valid[1]),
    .out_rgb      (part_out_rgb[1]),
    .out_credit   (part_out_credit[1]),
    .rd_done      (part_rd_done[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (chain[0]),
    .scan_out     (chain[1])
  );

  filter_part u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[2]),
    .pix_valid    (part_pix_valid[2]),
    .pix_origin_x (part_pix_origin_x[2]),
    .pix_origin_y (part_pix_origin_y[2]),
    .pix_phase_x  (part_pix_phase_x[2]),
    .pix_phase_y  (part_pix_phase_y[2]),
    .pix_guide    (part_pix_guide[2]),
    .pix_mask     (part_pix_mask[2]),
    .pix_credit   (part_pix_credit[2]),
    .tap_we       (part_tap_we[2]),
    .tap_addr     (part_tap_addr[2]),
    .tap_wdata    (part_tap_wdata[2]),
    .cfg_we       (part_cfg_we[2]),
    .cfg_addr     (part_cfg_addr[2]),
    .cfg_wdata    (part_cfg_wdata[2]),
    .out_valid    (part_out_valid[2]),
    .out_rgb      (part_out_rgb[2]),
    .out_credit   (part_out_credit[2]),
    .rd_done      (part_rd_done[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (chain[1]),
    .scan_out     (chain[2])
  );

  filter_part u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[3]),
    .pix_valid    (part_pix_valid[3]),
    .pix_origin_x (part_pix_origin_x[3]),
    .pix_origin_y (part_pix_origin_y[3]),
    .pix_phase_x  (part_pix_phase_x[3]),
    .pix_phase_y  (part_pix_phase_y[3]),
    .pix_guide    (part_pix_guide[3]),
    .pix_mask     (part_pix_mask[3]),
    .pix_credit   (part_pix_credit[3]),
    .tap_we       (part_tap_we[3]),
    .tap_addr     (part_tap_addr[3]),
    .tap_wdata    (part_tap_wdata[3]),
    .cfg_we       (part_cfg_we[3]),
    .cfg_addr     (part_cfg_addr[3]),
    .cfg_wdata    (part_cfg_wdata[3]),
    .out_valid    (part_out_valid[3]),
    .out_rgb      (part_out_rgb[3]),
    .out_credit   (part_out_credit[3]),
    .rd_done      (part_rd_done[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (chain[2]),
    .scan_out     (chain[3])
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in[5:4];
  assign scan_out = {2'b00, chain[3]};

  // RESULT PATH

  result_unit u_result_unit (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .ret_valid  (ret_valid),
    .ret_rgb    (ret_rgb),
    .out_credit (out_credit),
    .id_push    (id_push),
    .id_value   (id_value),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_id     (res_id),
    .res_rgb    (res_rgb)
  );

endmodule
