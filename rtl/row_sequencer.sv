// Row sequencer that starts pixels and makes one tap cache read a cycle.
module row_sequencer #(
  parameter int TAPS = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  // pixel queue head
  input  logic            head_valid,
  input  logic [5:0]      head_origin_x,
  input  logic [4:0]      head_origin_y,
  input  logic [3:0]      head_phase_x,
  input  logic [3:0]      head_phase_y,
  input  logic [7:0]      head_guide,
  input  logic [7:0]      head_mask,
  output logic            take,

  input  logic            result_credit,

  // tap cache read, stage 10
  input  logic            read_blocked,
  output logic            read_valid,
  output logic [7:0]      read_even_address,
  output logic [7:0]      read_odd_address,
  output logic [2:0]      read_offset,
  output logic            read_odd_first,
  output logic            read_done,

  // phase table lookups, stage 10
  output logic [3:0]      lookup_phase_x,
  output logic            lookup_half,
  output logic [3:0]      lookup_phase_y,
  output logic [1:0]      lookup_row,

  // row tags, stage 11
  output logic            tag_valid,
  output logic            tag_first,
  output logic            tag_last,
  output logic [7:0]      tag_guide,
  output logic [TAPS-1:0] tag_unmask,
  output logic [TAPS-1:0] tag_nearest
);

  // At TAPS = 2 each row is read in two halves, and bit 0 of the read index
  // selects the half.
  localparam int READS = 16 / TAPS;
  localparam int INDEX_BITS = (TAPS == 2) ? 3 : 2;
  localparam logic [INDEX_BITS-1:0] LAST_READ = INDEX_BITS'(READS - 1);

  // Nearest tap: column 1 below phase 8, else column 2, clamped into the
  // unmasked range. The mask is one contiguous range, so the first unmasked
  // column in this search order is the clamped one.
  function automatic logic [1:0] nearest_tap(input logic [2:0] mask, input logic upper);
    logic [1:0] tap;
    if (upper) begin
      if (mask[2]) begin
        tap = 2'd2;
      end
      else if (mask[1]) begin
        tap = 2'd1;
      end
      else if (mask[0]) begin
        tap = 2'd0;
      end
      else begin
        tap = 2'd3;
      end
    end
    else begin
      if (mask[1]) begin
        tap = 2'd1;
      end
      else if (mask[0]) begin
        tap = 2'd0;
      end
      else if (mask[2]) begin
        tap = 2'd2;
      end
      else begin
        tap = 2'd3;
      end
    end
    return tap;
  endfunction

  // Column address of word wi in row y: {tile_y[0], tile_x[1:0], y[3:0], wi[1]}.
  function automatic logic [7:0] word_address(input logic [3:1] word, input logic [4:0] row_y);
    return {row_y[4], word[3:2], row_y[3:0], word[1]};
  endfunction

  logic [2:0]            credits;

  // current pixel, stage 10
  logic [5:0]            origin_x;
  logic [4:0]            origin_y;
  logic [3:0]            phase_x;
  logic [3:0]            phase_y;
  logic [7:0]            guide;
  logic [3:0]            column_mask;
  logic [3:0]            row_mask;
  logic [1:0]            near_column;
  logic [1:0]            near_row;
  logic                  has_tap;
  logic [INDEX_BITS-1:0] read_index;

  logic                  read_made;
  logic                  last_read;
  logic                  free;
  logic                  advance;
  logic [1:0]            row;
  logic                  half;
  logic [1:0]            column_base;

  logic [5:0]            source_origin_x;
  logic [4:0]            source_origin_y;
  logic [INDEX_BITS-1:0] next_index;
  logic [1:0]            next_row;
  logic                  next_half;
  logic [4:0]            row_y;
  logic [3:0]            first_word;
  logic [3:1]            second_word;
  logic [3:1]            even_word;
  logic [3:1]            odd_word;

  // READ HANDSHAKE

  assign read_made = read_valid && !read_blocked;
  assign last_read = read_index == LAST_READ;
  assign free = !read_valid || (read_made && last_read);
  assign take = free && head_valid && credits != 3'd0;
  assign advance = read_made && !last_read;
  assign read_done = read_made && last_read;

  // RESULT CREDITS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
    end
    else if (take && !result_credit) begin
      credits <= credits - 3'd1;
    end
    else if (result_credit && !take) begin
      credits <= credits + 3'd1;
    end
  end

  // never more than six credits, from the first reset on (see the pixel
  // queue's check)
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
      assert (!(result_credit && !take && credits == 3'd6));
    end
  end
`endif

  // NEXT READ ADDRESS

  assign source_origin_x = take ? head_origin_x : origin_x;
  assign source_origin_y = take ? head_origin_y : origin_y;
  assign next_index = take ? '0 : read_index + 1'b1;
  assign next_row = next_index[INDEX_BITS-1 -: 2];
  assign next_half = (TAPS == 2) && next_index[0];

  assign row_y = source_origin_y + {3'd0, next_row};
  assign first_word = source_origin_x[5:2];
  assign second_word = first_word[3:1] + {2'd0, first_word[0]};
  assign even_word = first_word[0] ? second_word : first_word[3:1];
  assign odd_word = first_word[0] ? first_word[3:1] : second_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_even_address <= '0;
      read_odd_address <= '0;
      read_offset <= '0;
      read_odd_first <= 1'b0;
    end
    else if (take || advance) begin
      read_valid <= 1'b1;
      read_index <= next_index;
      read_even_address <= word_address(even_word, row_y);
      read_odd_address <= word_address(odd_word, row_y);
      read_offset <= {1'b0, source_origin_x[1:0]} + {1'b0, next_half, 1'b0};
      read_odd_first <= source_origin_x[2];
    end
    else if (free) begin
      read_valid <= 1'b0;
    end
  end

  // CURRENT PIXEL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      phase_x <= '0;
      phase_y <= '0;
      guide <= '0;
      column_mask <= '0;
      row_mask <= '0;
      near_column <= '0;
      near_row <= '0;
      has_tap <= 1'b0;
    end
    else if (take) begin
      origin_x <= head_origin_x;
      origin_y <= head_origin_y;
      phase_x <= head_phase_x;
      phase_y <= head_phase_y;
      guide <= head_guide;
      column_mask <= head_mask[3:0];
      row_mask <= head_mask[7:4];
      near_column <= nearest_tap(head_mask[2:0], head_phase_x[3]);
      near_row <= nearest_tap(head_mask[6:4], head_phase_y[3]);
      has_tap <= (head_mask[3:0] != 4'd0) && (head_mask[7:4] != 4'd0);
    end
  end

  // PHASE TABLE LOOKUPS

  assign row = read_index[INDEX_BITS-1 -: 2];
  assign half = (TAPS == 2) && read_index[0];
  assign column_base = {half, 1'b0};

  assign lookup_phase_x = phase_x;
  assign lookup_half = half;
  assign lookup_phase_y = phase_y;
  assign lookup_row = row;

  // ROW TAGS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_guide <= '0;
      tag_unmask <= '0;
      tag_nearest <= '0;
    end
    else begin
      tag_valid <= read_made;
      tag_first <= read_index == '0;
      tag_last <= last_read;
      tag_guide <= guide;
      for (int lane = 0; lane < TAPS; lane++) begin
        tag_unmask[lane] <= read_made && column_mask[column_base + 2'(lane)] && row_mask[row];
        tag_nearest[lane] <= read_made && has_tap && row == near_row && column_base + 2'(lane) == near_column;
      end
    end
  end

endmodule
