// Fill port registers, the eight-entry asynchronous fill FIFO and its
// prefetch head register.
module fill_fifo (
  input  logic         clk_fill,
  input  logic         fill_rst_n,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_mode,    // holds the entry clock gates open

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_guide,
  input  logic [7:0]   fill_tile_x,
  input  logic [7:0]   fill_tile_y,
  input  logic [4:0]   fill_beat,
  input  logic         fill_flush,

  // HEAD IN THE CORE DOMAIN
  output logic         head_valid,
  output logic         head_flush,
  output logic         head_guide,
  output logic [7:0]   head_tile_x,
  output logic [7:0]   head_tile_y,
  output logic [4:0]   head_beat,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;  // one bit more than the entry index
  localparam int WORD_W = 279;
  // The head mux's select is copied once for each slice of the word, so that
  // no select register drives more than about 70 gates.
  localparam int SELECT_COPIES = 4;
  localparam int SLICE_W = (WORD_W + SELECT_COPIES - 1) / SELECT_COPIES;

  typedef struct packed {
    logic         flush;
    logic         guide;
    logic [7:0]   tile_x;
    logic [7:0]   tile_y;
    logic [4:0]   beat;
    logic [255:0] data;
  } fill_entry_t;

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [PTR_W-1:0] binary_to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each entry is a register of its own behind its own clock gate, in the
  // generate block storage[e], and entry_word gathers them for the head mux.
  logic [DEPTH-1:0][WORD_W-1:0] entry_word;

  // fill domain
  logic              port_valid;
  fill_entry_t       port_entry;
  logic              ready_q;
  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  wr_gray;
  logic [PTR_W-1:0]  rd_gray_fill;
  logic              core_alive_fill;
  logic [PTR_W-1:0]  occupancy;
  logic [PTR_W-1:0]  committed;

  // core domain
  logic              core_alive;
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W-1:0]  rd_gray;
  logic [PTR_W-1:0]  wr_gray_core;
  logic              word_ready;
  logic              head_load;
  logic              head_valid_q;
  fill_entry_t       head_q;
  logic              head_clock;
  (* keep *) logic [DEPTH-1:0] rd_select [SELECT_COPIES];
  logic [WORD_W-1:0] storage_word;

  // FILL DOMAIN

  // port registers
  always_ff @(posedge clk_fill) begin
    if (!fill_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_valid & fill_ready;
    end
  end

  // The word is written only in the cycle after a transfer, so the port
  // register loads on every edge.
  always_ff @(posedge clk_fill) begin
    port_entry.flush  <= fill_flush;
    port_entry.guide  <= fill_guide;
    port_entry.tile_x <= fill_tile_x;
    port_entry.tile_y <= fill_tile_y;
    port_entry.beat   <= fill_beat;
    port_entry.data   <= fill_data;
  end

  // storage write: each entry through a clock gate of its own, so that the
  // storage needs no hold muxes
  for (genvar e = 0; e < DEPTH; e++) begin : storage
    logic              entry_clock;
    logic [WORD_W-1:0] word;

    clock_gate u_gate (
      .clk         (clk_fill),
      .enable      (port_valid && wr_ptr[PTR_W-2:0] == (PTR_W-1)'(e)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= port_entry;
    end

    assign entry_word[e] = word;
  end

  always_ff @(posedge clk_fill) begin
    if (!fill_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (port_valid) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= binary_to_gray(wr_ptr + 1'b1);
    end
  end

  sync_cell #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk (clk_fill),
    .d   (rd_gray),
    .q   (rd_gray_fill)
  );

  sync_cell #(.WIDTH(1)) u_core_alive_sync (
    .clk (clk_fill),
    .d   (core_alive),
    .q   (core_alive_fill)
  );

  // A beat taken in this cycle is written two edges later, so the count
  // takes the port register and a possible transfer now as already written.
  // An entry is free again once the head register has copied it.
  assign occupancy = wr_ptr - gray_to_binary(rd_gray_fill);
  assign committed = occupancy + PTR_W'(port_valid) + PTR_W'(ready_q);

  always_ff @(posedge clk_fill) begin
    if (!fill_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_alive_fill & (committed <= PTR_W'(DEPTH - 1));
    end
  end

  // The reset term drops fill_ready as soon as the reset asserts, so that no
  // beat is taken at the first edge of a reset.
  assign fill_ready = ready_q & fill_rst_n;

  // CORE DOMAIN

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_cell #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  // The entry at the read pointer holds a word once the synchronized write
  // pointer shows it, two core edges after it was written. The head register
  // copies it when empty or popped, and the read pointer advances at that
  // copy, so the entry is free for the writer from then on.
  assign word_ready = rd_gray != wr_gray_core;
  assign head_load  = word_ready & (~head_valid_q | head_pop);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rd_ptr       <= '0;
      rd_gray      <= '0;
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= word_ready | (head_valid_q & ~head_pop);
      if (head_load) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= binary_to_gray(rd_ptr + 1'b1);
      end
    end
  end

  // The head mux selects from registered one-hot copies of the read
  // pointer's entry index, which advance with the pointer.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        rd_select[c] <= DEPTH'(1);
      end else if (head_load) begin
        rd_select[c] <= {rd_select[c][DEPTH-2:0], rd_select[c][DEPTH-1]};
      end
    end
  end

  for (genvar b = 0; b < WORD_W; b++) begin : g_head_bit
    logic [DEPTH-1:0] column;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry_bit
      assign column[e] = entry_word[e][b];
    end

    assign storage_word[b] = |(column & rd_select[b / SLICE_W]);
  end

  // The head register loads through a clock gate of its own.
  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (scan_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= storage_word;
  end

  assign head_valid  = head_valid_q;
  assign head_flush  = head_q.flush;
  assign head_guide  = head_q.guide;
  assign head_tile_x = head_q.tile_x;
  assign head_tile_y = head_q.tile_y;
  assign head_beat   = head_q.beat;
  assign head_data   = head_q.data;

endmodule
