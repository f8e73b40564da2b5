// Issue queue and decision, pixel credits, slot busy tracking and the issue register.
module issue_unit #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic              clk_core,
  input  logic              core_rst_n,

  // STAGE 4 ENTRY
  input  logic              in_valid,
  input  logic              in_table_write,
  input  logic              in_invalidate,
  input  logic              in_quad,
  input  logic [1:0]        in_pass,
  input  logic [7:0]        in_id,
  input  logic [11:0]       in_x,           // table packet: data in 7:0
  input  logic [11:0]       in_y,           // table packet: address in 6:0
  input  logic [12:0]       in_origin_x,
  input  logic [12:0]       in_origin_y,
  input  logic [3:0]        in_phase_x,
  input  logic [3:0]        in_phase_y,
  input  logic              in_step_x,
  input  logic              in_step_y,
  input  logic [3:0]        in_next_phase_x,
  input  logic [3:0]        in_next_phase_y,
  input  logic [4:0]        in_columns,
  input  logic [4:0]        in_rows,
  input  logic              in_tap_need,
  input  logic [1:0]        in_tile_step_x,
  input  logic [1:0]        in_tile_step_y,
  output logic [2:0]        queue_count,

  // TAGS AND SLOT STATE
  input  logic [7:0]        tap_valid,
  input  logic [7:0][7:2]   tap_tag_x,
  input  logic [7:0][7:1]   tap_tag_y,
  input  logic [7:0]        guide_valid,
  input  logic [7:0][7:2]   guide_tag_x,
  input  logic [7:0][7:1]   guide_tag_y,
  input  logic [7:0]        tap_replace_wait,
  input  logic [7:0]        guide_replace_wait,
  output logic [7:0]        tap_busy,
  output logic [7:0]        guide_busy,
  output logic              inval_waiting,
  input  logic              inval_clear,

  // PARTITION RETURN, SPINE RETURN REGISTERS
  input  logic [3:0]        pix_credit,
  input  logic [3:0]        rd_done,

  // GUIDE READ, STAGE 6
  output logic [3:0]        gr_valid,
  output logic [3:0][7:0]   gr_addr,
  output logic [3:0][1:0]   gr_bank,
  output logic [3:0][2:0]   gr_byte,

  // PIXEL, STAGE 7
  output logic [3:0]        pix_valid,
  output logic [3:0][5:0]   pix_origin_x,    // the tap cache address bits
  output logic [3:0][4:0]   pix_origin_y,
  output logic [3:0][3:0]   pix_phase_x,
  output logic [3:0][3:0]   pix_phase_y,
  output logic [3:0][7:0]   pix_mask,

  // TABLE WRITE
  output logic              cfg_we,
  output logic [6:0]        cfg_addr,
  output logic [7:0]        cfg_wdata,

  // REQUEST ORDER
  output logic              req_issued,
  output logic              id_push,
  output logic [7:0]        id_value
);

  // A pixel stays in its partition's pending list from issue to rd_done.
  // Pixel credits bound the pixels not yet taken by the row sequencer to
  // three, and the sequencer takes the next pixel only with the last row
  // read of the one before, so at most four are pending.
  localparam int PENDING_DEPTH = 4;

  // One entry a pass. A quad's second column and row, and both edges of the
  // tile rectangle, are kept as steps of 0 or 1 from the origin, since scale
  // is at most 1.0.
  typedef struct packed {
    logic        table_write;
    logic        invalidate;
    logic        quad;
    logic [1:0]  pass;
    logic [7:0]  id;
    logic [11:0] x;               // table packet: data in 7:0
    logic [11:0] y;               // table packet: address in 6:0
    logic [12:0] origin_x;
    logic [12:0] origin_y;
    logic [3:0]  phase_x;
    logic [3:0]  phase_y;
    logic        step_x;
    logic        step_y;
    logic [3:0]  next_phase_x;
    logic [3:0]  next_phase_y;
    logic [4:0]  columns;
    logic [4:0]  rows;
    logic        tap_need;
    logic [1:0]  tile_step_x;     // low and high tile
    logic [1:0]  tile_step_y;
  } entry_t;

  // Fields of the head that the stage 5 decision reads, decoded. The slot
  // of a tile gives tile_x[1:0] and tile_y[0], so the tags and the tiles
  // compared with them leave those bits out.
  typedef struct packed {
    logic             table_write;
    logic             invalidate;
    logic             final_pass;
    logic [3:0]       pass_pixels;
    logic             tap_need;
    logic [7:2]       tile_x_low;
    logic [7:2]       tile_x_high;
    logic [7:1]       tile_y_low;
    logic [7:1]       tile_y_high;
    logic [3:0]       guide_read;
    logic [6:2]       guide_x_low;
    logic [6:2]       guide_x_high;
    logic [6:1]       guide_y_low;
    logic [6:1]       guide_y_high;
    logic [3:0][7:0]  corner_select;  // one-hot tap slot of each corner
    logic [3:0][7:0]  guide_select;   // one-hot guide slot of each pixel
  } head_t;

  // Pixel k of a quad takes the second column when k[0] is set and the
  // second row when k[1] is set. Any other pass has one column and one row.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0][11:0] pass_columns(input entry_t entry);
    return {entry.x + {11'd0, entry.quad}, entry.x};
  endfunction

  function automatic logic [1:0][11:0] pass_rows(input entry_t entry);
    return {entry.y + {11'd0, entry.quad}, entry.y};
  endfunction

  // The head keeps only what the decision reads. Corner c of the tile
  // rectangle takes the high tile in x when c[0] is set and in y when c[1]
  // is set, and the slot of a tile is {tile_y[0], tile_x[1:0]}.
  function automatic head_t head_of(input entry_t entry);
    head_t            result;
    logic [1:0][11:0] pixel_x;
    logic [1:0][11:0] pixel_y;
    logic [1:0][7:0]  tiles_x;
    logic [1:0][7:0]  tiles_y;
    logic [1:0][3:0]  column_mask;
    logic [1:0][3:0]  row_mask;
    logic [1:0]       column_any;
    logic [1:0]       row_any;
    for (int i = 0; i < 2; i++) begin
      tiles_x[i] = entry.tile_step_x[i] ? entry.origin_x[11:4] + 8'd1 : entry.origin_x[11:4];
      tiles_y[i] = entry.tile_step_y[i] ? entry.origin_y[11:4] + 8'd1 : entry.origin_y[11:4];
    end
    pixel_x = pass_columns(entry);
    pixel_y = pass_rows(entry);
    column_mask[0] = entry.columns[3:0];
    column_mask[1] = (entry.quad & entry.step_x) ? entry.columns[4:1] : entry.columns[3:0];
    row_mask[0] = entry.rows[3:0];
    row_mask[1] = (entry.quad & entry.step_y) ? entry.rows[4:1] : entry.rows[3:0];
    for (int i = 0; i < 2; i++) begin
      column_any[i] = column_mask[i] != 4'd0;
      row_any[i] = row_mask[i] != 4'd0;
    end
    result.table_write = entry.table_write;
    result.invalidate = entry.invalidate;
    result.final_pass = entry.quad | (entry.pass == 2'd3);
    result.pass_pixels = entry.quad ? 4'b1111 : 4'b0001 << entry.pass;
    result.tap_need = entry.tap_need;
    result.tile_x_low = tiles_x[0][7:2];
    result.tile_x_high = tiles_x[1][7:2];
    result.tile_y_low = tiles_y[0][7:1];
    result.tile_y_high = tiles_y[1][7:1];
    for (int c = 0; c < 4; c++) begin
      result.corner_select[c] = 8'd1 << {tiles_y[c[1]][0], tiles_x[c[0]][1:0]};
      result.guide_select[c] = 8'd1 << {pixel_y[c[1]][5], pixel_x[c[0]][6:5]};
      result.guide_read[c] = result.pass_pixels[c] & column_any[c[0]] & row_any[c[1]];
    end
    result.guide_x_low = pixel_x[0][11:7];
    result.guide_x_high = pixel_x[1][11:7];
    result.guide_y_low = pixel_y[0][11:6];
    result.guide_y_high = pixel_y[1][11:6];
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // queue
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]               count;
  logic [2:0]               count_next;
  logic [1:0]               read_ptr;
  logic [1:0]               write_ptr;
  entry_t                   incoming;
  entry_t                   current;
  entry_t                   behind;
  head_t                    head;
  head_t                    follow;
  logic                     head_valid;

  // stage 5 decision
  logic [7:0]               tap_usable;
  logic [7:0]               guide_usable;
  logic [3:0][7:0]          corner_select;
  logic [3:0][7:2]          corner_x;
  logic [3:0][7:1]          corner_y;
  logic [3:0]               corner_hit;
  logic [3:0][7:0]          guide_select;
  logic [3:0][6:2]          guide_tile_x;
  logic [3:0][6:1]          guide_tile_y;
  logic [3:0]               guide_hit;
  logic [3:0]               guide_read;
  logic                     tap_ready;
  logic                     guide_ready;
  logic                     credit_ready;
  logic                     issue;
  logic                     drained;
  logic                     table_go;
  logic                     pop;
  logic [7:0]               pass_tap_slots;
  logic [7:0]               pass_guide_slots;

  // credits and pending reads
  logic [3:0]               credit_available;
  logic [3:0]               pending_push;
  logic [3:0][7:0]          partition_busy;
  logic [3:0]               partition_idle;
  logic [7:0]               guide_busy_6;
  logic [7:0]               guide_busy_7;

  // issue register, stage 6
  logic [1:0][11:0]         payload_x;
  logic [1:0][11:0]         payload_y;
  logic [3:0][7:0]          read_addr;
  logic [3:0][1:0]          read_bank;
  logic [3:0][2:0]          read_byte;
  logic [3:0]               issue_pixels;
  logic [5:0]               origin_x_6;      // the tap cache address bits
  logic [4:0]               origin_y_6;
  logic                     step_x_6;
  logic                     step_y_6;
  logic [1:0][3:0]          phase_x_6;       // by column
  logic [1:0][3:0]          phase_y_6;       // by row
  logic [1:0][3:0]          columns_6;
  logic [1:0][3:0]          rows_6;

  // pixel register, stage 7
  logic [1:0][5:0]          origin_x_7;      // the tap cache address bits
  logic [1:0][4:0]          origin_y_7;
  logic [1:0][3:0]          phase_x_7;
  logic [1:0][3:0]          phase_y_7;
  logic [1:0][3:0]          columns_7;
  logic [1:0][3:0]          rows_7;

  // QUEUE

  always_comb begin
    incoming.table_write = in_table_write;
    incoming.invalidate = in_invalidate;
    incoming.quad = in_quad;
    incoming.pass = in_pass;
    incoming.id = in_id;
    incoming.x = in_x;
    incoming.y = in_y;
    incoming.origin_x = in_origin_x;
    incoming.origin_y = in_origin_y;
    incoming.phase_x = in_phase_x;
    incoming.phase_y = in_phase_y;
    incoming.step_x = in_step_x;
    incoming.step_y = in_step_y;
    incoming.next_phase_x = in_next_phase_x;
    incoming.next_phase_y = in_next_phase_y;
    incoming.columns = in_columns;
    incoming.rows = in_rows;
    incoming.tap_need = in_tap_need;
    incoming.tile_step_x = in_tile_step_x;
    incoming.tile_step_y = in_tile_step_y;
  end

  // Entries stay where they were written. Only the read pointer, the count
  // and the small head register below depend on the issue decision.
  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      queue[write_ptr] <= incoming;
    end
  end

  assign count_next = count + {2'd0, in_valid} - {2'd0, pop};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count <= 3'd0;
      read_ptr <= 2'd0;
      write_ptr <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 3'd0;
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
    end
  end

  assign queue_count = count;
  assign current = queue[read_ptr];
  assign behind = queue[read_ptr + 2'd1];

  // HEAD REGISTER

  // The head takes the entry behind it, or the stage 4 entry straight away
  // when nothing is behind it, so an empty queue costs no cycle.
  assign follow = head_of((count >= 3'd2) ? behind : incoming);

  always_ff @(posedge clk_core) begin
    if (pop || !head_valid) begin
      head <= follow;
    end
  end

  // TAP TAG COMPARE

  // The pass view holds the corners of its tile rectangle. Corners repeat
  // when the rectangle is one tile wide or high, and then compare twice.
  // The slot selects are one-hot registers, so each tag mux is an AND-OR.
  assign tap_usable = tap_valid & ~tap_replace_wait;
  assign corner_select = head.corner_select;
  assign corner_x = {head.tile_x_high, head.tile_x_low, head.tile_x_high, head.tile_x_low};
  assign corner_y = {head.tile_y_high, head.tile_y_high, head.tile_y_low, head.tile_y_low};

  for (genvar c = 0; c < 4; c++) begin : g_corner
    logic [7:2] tag_x;
    logic [7:1] tag_y;

    always_comb begin
      tag_x = 6'd0;
      tag_y = 7'd0;
      for (int slot = 0; slot < 8; slot++) begin
        tag_x = tag_x | (tap_tag_x[slot] & {6{corner_select[c][slot]}});
        tag_y = tag_y | (tap_tag_y[slot] & {7{corner_select[c][slot]}});
      end
    end

    assign corner_hit[c] = ((corner_select[c] & tap_usable) != 8'd0)
                         & (tag_x == corner_x[c])
                         & (tag_y == corner_y[c]);

    always_ff @(posedge clk_core) begin
      if (core_rst_n) begin
        assert (!(issue && head.tap_need && (corner_select[c] & tap_valid) == 8'd0));
      end
    end
  end

  assign tap_ready = ~head.tap_need | (&corner_hit);

  // GUIDE TAG COMPARE

  // Pixel k lies in the guide tile of corner k, like the tap tiles.
  assign guide_usable = guide_valid & ~guide_replace_wait;
  assign guide_read = head.guide_read;
  assign guide_select = head.guide_select;
  assign guide_tile_x = {head.guide_x_high, head.guide_x_low, head.guide_x_high, head.guide_x_low};
  assign guide_tile_y = {head.guide_y_high, head.guide_y_high, head.guide_y_low, head.guide_y_low};

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    logic [7:2] tag_x;
    logic [7:1] tag_y;

    always_comb begin
      tag_x = 6'd0;
      tag_y = 7'd0;
      for (int slot = 0; slot < 8; slot++) begin
        tag_x = tag_x | (guide_tag_x[slot] & {6{guide_select[k][slot]}});
        tag_y = tag_y | (guide_tag_y[slot] & {7{guide_select[k][slot]}});
      end
    end

    assign guide_hit[k] = ((guide_select[k] & guide_usable) != 8'd0)
                        & (tag_x == {1'b0, guide_tile_x[k]})
                        & (tag_y == {1'b0, guide_tile_y[k]});

    always_ff @(posedge clk_core) begin
      if (core_rst_n) begin
        assert (!(issue && guide_read[k] && (guide_select[k] & guide_valid) == 8'd0));
      end
    end
  end

  assign guide_ready = &(guide_hit | ~guide_read);

  // ISSUE DECISION

  assign credit_ready = &(credit_available | ~head.pass_pixels);

  assign issue = head_valid & ~head.table_write & ~head.invalidate & tap_ready & guide_ready & credit_ready;

  assign drained = &partition_idle;
  assign table_go = head_valid & head.table_write & drained;
  assign inval_waiting = head_valid & head.invalidate;

  assign pop = issue | table_go | inval_clear;

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!(in_valid && !pop && count == 3'(QUEUE_DEPTH)));
      assert (!(inval_clear && !inval_waiting));
    end
  end

  // CREDITS AND PENDING READS

  assign pass_tap_slots = (corner_select[0] | corner_select[1] | corner_select[2] | corner_select[3])
                        & {8{head.tap_need}};
  assign pending_push = {4{issue}} & head.pass_pixels;

  for (genvar q = 0; q < 4; q++) begin : g_partition
    logic [1:0]                    credit;
    logic [PENDING_DEPTH-1:0]      pending_valid;
    logic [PENDING_DEPTH-1:0][7:0] pending_slots;
    logic [1:0]                    pending_write;
    logic [1:0]                    pending_read;
    logic [7:0]                    busy;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        credit <= 2'd3;
      end else begin
        credit <= credit - {1'b0, pending_push[q]} + {1'b0, pix_credit[q]};
      end
    end

    assign credit_available[q] = credit != 2'd0;

    // A pixel that completes and one that issues in the same cycle can
    // share an entry, so the clear comes before the set.
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        pending_valid <= '0;
        pending_write <= 2'd0;
        pending_read <= 2'd0;
      end else begin
        if (rd_done[q]) begin
          pending_valid[pending_read] <= 1'b0;
          pending_read <= pending_read + 2'd1;
        end
        if (pending_push[q]) begin
          pending_valid[pending_write] <= 1'b1;
          pending_write <= pending_write + 2'd1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (pending_push[q]) begin
        pending_slots[pending_write] <= pass_tap_slots;
      end
    end

    always_comb begin
      busy = 8'd0;
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        busy = busy | (pending_slots[e] & {8{pending_valid[e]}});
      end
    end

    assign partition_busy[q] = busy;
    assign partition_idle[q] = pending_valid == '0;

    always_ff @(posedge clk_core) begin
      if (core_rst_n) begin
        assert (!(pix_credit[q] && credit == 2'd3));
        assert (!(pending_push[q] && pending_valid[pending_write]));
        assert (!(rd_done[q] && !pending_valid[pending_read]));
      end
    end
  end

  assign tap_busy = partition_busy[0] | partition_busy[1] | partition_busy[2] | partition_busy[3];

  // GUIDE SLOTS BUSY

  // The guide read is made at the end of stage 6. The slot stays busy in
  // stage 7 too, so a replacing beat 0 never meets a read in flight.
  assign pass_guide_slots = (guide_select[0] & {8{guide_read[0]}}) | (guide_select[1] & {8{guide_read[1]}})
                          | (guide_select[2] & {8{guide_read[2]}}) | (guide_select[3] & {8{guide_read[3]}});

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      guide_busy_6 <= 8'd0;
      guide_busy_7 <= 8'd0;
    end else begin
      guide_busy_6 <= pass_guide_slots & {8{issue}};
      guide_busy_7 <= guide_busy_6;
    end
  end

  assign guide_busy = guide_busy_6 | guide_busy_7;

  // ISSUE REGISTER, STAGE 6

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      issue_pixels <= 4'd0;
      gr_valid <= 4'd0;
      req_issued <= 1'b0;
      id_push <= 1'b0;
      cfg_we <= 1'b0;
    end else begin
      issue_pixels <= {4{issue}} & head.pass_pixels;
      gr_valid <= {4{issue}} & guide_read;
      req_issued <= issue;
      id_push <= issue & head.final_pass;
      cfg_we <= table_go;
    end
  end

  // Bank address {slot, yi[4:1], xi[4]}, bank {y[0], x[0]}, byte xi[3:1].
  assign payload_x = pass_columns(current);
  assign payload_y = pass_rows(current);

  for (genvar k = 0; k < 4; k++) begin : g_guide_address
    assign read_addr[k] = {payload_y[k/2][5], payload_x[k%2][6:5], payload_y[k/2][4:1], payload_x[k%2][4]};
    assign read_bank[k] = {payload_y[k/2][0], payload_x[k%2][0]};
    assign read_byte[k] = payload_x[k%2][3:1];
  end

  // The second column and row of any other pass repeat its first, so each
  // partition can take its pixel from either.
  always_ff @(posedge clk_core) begin
    gr_addr <= read_addr;
    gr_bank <= read_bank;
    gr_byte <= read_byte;
    origin_x_6 <= current.origin_x[5:0];
    origin_y_6 <= current.origin_y[4:0];
    step_x_6 <= current.quad & current.step_x;
    step_y_6 <= current.quad & current.step_y;
    phase_x_6 <= {current.quad ? current.next_phase_x : current.phase_x, current.phase_x};
    phase_y_6 <= {current.quad ? current.next_phase_y : current.phase_y, current.phase_y};
    columns_6 <= {(current.quad & current.step_x) ? current.columns[4:1] : current.columns[3:0],
                  current.columns[3:0]};
    rows_6 <= {(current.quad & current.step_y) ? current.rows[4:1] : current.rows[3:0], current.rows[3:0]};
    cfg_addr <= current.y[6:0];
    cfg_wdata <= current.x[7:0];
    id_value <= current.id;
  end

  // PIXEL REGISTER, STAGE 7

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pix_valid <= 4'd0;
    end else begin
      pix_valid <= issue_pixels;
    end
  end

  always_ff @(posedge clk_core) begin
    origin_x_7 <= {origin_x_6 + {5'd0, step_x_6}, origin_x_6};
    origin_y_7 <= {origin_y_6 + {4'd0, step_y_6}, origin_y_6};
    phase_x_7 <= phase_x_6;
    phase_y_7 <= phase_y_6;
    columns_7 <= columns_6;
    rows_7 <= rows_6;
  end

  // Partition k takes column k[0] and row k[1].
  for (genvar k = 0; k < 4; k++) begin : g_pixel_out
    assign pix_origin_x[k] = origin_x_7[k%2];
    assign pix_origin_y[k] = origin_y_7[k/2];
    assign pix_phase_x[k] = phase_x_7[k%2];
    assign pix_phase_y[k] = phase_y_7[k/2];
    assign pix_mask[k] = {rows_7[k/2], columns_7[k%2]};
  end

endmodule
