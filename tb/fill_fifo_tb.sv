// Unit bench of the fill FIFO that measures its acceptance and round trip.
`timescale 1ps / 1ps

// ICG model, latch transparent while CLK is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) latched <= ENA | SE;
  end

  assign GCLK = CLK & latched;
endmodule

module fill_fifo_tb;

  localparam int CORE_HALF_PS = 500;  // clk_core 1.0 ns
  localparam int FILL_HALF_PS = 625;  // clk_fill 1.25 ns
  localparam int TILE_BEATS = 32;
  localparam int DEPTH = 8;
  localparam int RING = 256;          // handshake edges kept, far above the depth
  localparam int RT_BINS = 32;
  localparam int DRAIN_CYCLES = 200;  // fill cycles after the window

  int offset_ps = 0;
  int hold = 0;
  int pop_every = 1;
  int tile_shift = 0;
  int usable = DEPTH;
  int warmup = 16;
  int window = 2048;

  logic         clk_core = 1'b0;
  logic         clk_fill = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fill_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         fill_guide = 1'b0;
  logic [7:0]   fill_tile_x = '0;
  logic [7:0]   fill_tile_y = '0;
  logic [4:0]   fill_beat = '0;
  logic         fill_flush = 1'b0;

  logic         head_valid;
  logic         head_flush;
  logic         head_guide;
  logic [7:0]   head_tile_x;
  logic [7:0]   head_tile_y;
  logic [4:0]   head_beat;
  logic [255:0] head_data;
  logic         head_pop;

  fill_fifo dut (
    .clk_fill    (clk_fill),
    .fill_rst_n  (fill_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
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

  // BEAT CONTENTS
  // The eight data lanes differ, so a lane from another entry shows.
  function automatic logic [255:0] beat_data(input int unsigned n);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[lane*32 +: 32] = n ^ (32'h9e3779b9 * (lane + 1));
    end
    return word;
  endfunction

  // place of beat n in the stream of tiles
  function automatic int unsigned tile_place(input int unsigned n);
    return n + tile_shift;
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // CLOCKS
  initial begin
    #(CORE_HALF_PS);
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF_PS);
      clk_core = 1'b0;
      #(CORE_HALF_PS);
    end
  end

  initial begin
    void'($value$plusargs("offset_ps=%d", offset_ps));
    #(CORE_HALF_PS + offset_ps);
    forever begin
      clk_fill = 1'b1;
      #(FILL_HALF_PS);
      clk_fill = 1'b0;
      #(FILL_HALF_PS);
    end
  end

  // FILL SIDE
  int unsigned fill_edge = 0;       // rising clk_fill edges since the fill reset's release
  int unsigned sent = 0;            // beats taken
  int unsigned released = 0;        // entries released, as rd_gray_fill shows them
  int unsigned timed = 0;           // beats whose round trip is known
  logic [3:0]  rd_seen = '0;
  int unsigned hs_edge [RING];
  bit          hs_in_window [RING];
  bit          started = 1'b0;
  int unsigned win_start = 0;
  int unsigned win_end = 0;
  int unsigned accepted = 0;
  int unsigned window_edges = 0;
  int unsigned valid_low_in_window = 0;
  int unsigned stalls = 0;
  int          committed_max = -1;
  int          committed_min = 99;
  int          rt_max = -1;
  int          rt_min = 999;
  int unsigned rt_max_beat = 0;     // beat within its tile of the first longest round trip
  int unsigned rt_timed_in_window = 0;
  int unsigned rt_hist [RT_BINS];
  int unsigned rt_beat0_max = 0;
  bit          fill_done = 1'b0;
  int unsigned edge_now;
  logic [3:0]  rd_now;
  int          committed_now;
  int          rt;
  // beat 0 handshakes, ps after the last clk_core edge
  int          beat0_phase;
  int          beat0_phase_min = 9999;
  int          beat0_phase_max = -1;

  always @(posedge clk_fill) begin
    if (fill_rst_n) begin
      edge_now = fill_edge + 1;
      fill_edge <= edge_now;

      // window bookkeeping for this edge
      if (started && edge_now >= win_start && edge_now < win_end) begin
        committed_now = int'(dut.committed);
        window_edges++;
        if (!fill_valid) valid_low_in_window++;
        if (committed_now > committed_max) committed_max = committed_now;
        if (committed_now < committed_min) committed_min = committed_now;
      end

      if (started && edge_now < win_end && fill_valid && !fill_ready) stalls++;
      if (dut.occupancy !== 4'(dut.wr_ptr + 4'(DEPTH - usable) - gray_to_binary(dut.rd_gray_fill))) begin
        $display("BENCH FAIL fill edge %0d: occupancy %0d, not %0d entries written and not released plus %0d",
                 edge_now, dut.occupancy, 4'(dut.wr_ptr - gray_to_binary(dut.rd_gray_fill)), DEPTH - usable);
        $finish;
      end

      // handshake
      if (fill_valid && fill_ready) begin
        if (!started) begin
          started = 1'b1;
          win_start = edge_now + warmup;
          win_end = win_start + window;
        end
        hs_edge[sent % RING] = edge_now;
        hs_in_window[sent % RING] = edge_now >= win_start && edge_now < win_end;
        if (hs_in_window[sent % RING]) accepted++;
        sent++;
        if (hs_in_window[(sent - 1) % RING] && tile_place(sent - 1) % TILE_BEATS == 0) begin
          beat0_phase = int'(($time - 64'(CORE_HALF_PS)) % 64'(2 * CORE_HALF_PS));
          if (beat0_phase < beat0_phase_min) beat0_phase_min = beat0_phase;
          if (beat0_phase > beat0_phase_max) beat0_phase_max = beat0_phase;
        end
        fill_data   <= beat_data(sent);
        fill_beat   <= 5'(tile_place(sent) % TILE_BEATS);
        fill_tile_x <= 8'(tile_place(sent) / TILE_BEATS);
        fill_tile_y <= 8'(tile_place(sent) / (TILE_BEATS * 256));
        fill_guide  <= sent[0];
        fill_flush  <= sent[1];
      end

      // The pointer sampled here changed at the previous edge, R.
      rd_now = gray_to_binary(dut.rd_gray_fill);
      released += 32'(4'(rd_now - rd_seen));
      rd_seen = rd_now;
      if (released > sent) begin
        $display("BENCH FAIL fill edge %0d: the read pointer shows %0d entries released, only %0d beats taken",
                 edge_now, released, sent);
        $finish;
      end
      while (timed < released) begin
        rt = int'(edge_now + 1 - hs_edge[timed % RING]);
        if (hs_in_window[timed % RING]) begin
          rt_timed_in_window++;
          if (rt < RT_BINS) rt_hist[rt]++;
          if (rt > rt_max) begin
            rt_max = rt;
            rt_max_beat = tile_place(timed) % TILE_BEATS;
          end
          if (rt < rt_min) rt_min = rt;
          if (tile_place(timed) % TILE_BEATS == 0 && rt > rt_beat0_max) rt_beat0_max = rt;
        end
        timed++;
      end

      if (sent - timed >= RING / 2) begin
        $display("BENCH FAIL fill edge %0d: %0d beats in flight", edge_now, sent - timed);
        $finish;
      end

      // fill_valid is high from the release to the end of the window.
      fill_valid <= !started || edge_now + 1 < win_end;
      if (started && edge_now >= win_end + DRAIN_CYCLES) fill_done = 1'b1;
    end
  end

  // HEAD SIDE
  int unsigned core_cycle = 0;
  int unsigned popped = 0;
  int unsigned waited = 0;          // core cycles the present head has waited
  int unsigned data_errors = 0;

  assign head_pop = head_valid && (core_cycle % pop_every == 0)
                    && (head_beat != 5'd0 || waited >= hold);

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      core_cycle <= core_cycle + 1;
      if (head_valid === 1'bx) begin
        data_errors++;
        $display("DATA ERROR core cycle %0d: head_valid unknown", core_cycle);
      end
      if (head_valid && head_pop) begin
        if (popped >= sent
            || head_data !== beat_data(popped)
            || head_beat !== 5'(tile_place(popped) % TILE_BEATS)
            || head_tile_x !== 8'(tile_place(popped) / TILE_BEATS)
            || head_tile_y !== 8'(tile_place(popped) / (TILE_BEATS * 256))
            || head_guide !== popped[0]
            || head_flush !== popped[1]) begin
          data_errors++;
          if (data_errors <= 5) begin
            $display("DATA ERROR core cycle %0d: pop %0d of %0d taken shows beat %0d tile (%0d,%0d) lane0 %h, expected lane0 %h",
                     core_cycle, popped, sent, head_beat, head_tile_x, head_tile_y, head_data[31:0],
                     32'(beat_data(popped)));
          end
        end
        popped <= popped + 1;
        waited <= 0;
      end else if (head_valid) begin
        waited <= waited + 1;
      end else begin
        waited <= 0;
      end
    end
  end

  // FEWER USABLE ENTRIES
  // A force written as an expression stopped following rd_gray_fill, so
  // the forced occupancy is a bench variable, checked at every fill edge.
  logic [3:0] occupancy_forced;

  always @* begin
    occupancy_forced = dut.wr_ptr + 4'(DEPTH - usable) - gray_to_binary(dut.rd_gray_fill);
  end

  initial begin
    void'($value$plusargs("usable=%d", usable));
    if (usable != DEPTH) force dut.occupancy = occupancy_forced;
  end

  // RUN
  initial begin
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("pop_every=%d", pop_every));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("tile_shift=%d", tile_shift));
    fill_data   = beat_data(0);
    fill_beat   = 5'(tile_place(0) % TILE_BEATS);
    fill_tile_x = 8'(tile_place(0) / TILE_BEATS);
    fill_tile_y = 8'(tile_place(0) / (TILE_BEATS * 256));
    if (pop_every < 1 || hold < 0 || usable < 1 || usable > DEPTH || warmup < 16 || window < 1
        || tile_shift < 0 || tile_shift >= TILE_BEATS) begin
      $display("BENCH FAIL bad plusargs");
      $finish;
    end
    // resets, eight cycles each
    fork
      begin
        repeat (8) @(negedge clk_core);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge clk_fill);
        fill_rst_n = 1'b1;
      end
    join
    fork
      begin
        wait (fill_done);
      end
      begin
        // watchdog
        #((64'(warmup) + 64'(window) + 64'(DRAIN_CYCLES) + 64'd1000) * 64'd2500);
        $display("BENCH FAIL watchdog: sent %0d popped %0d", sent, popped);
        $finish;
      end
    join_any
    if (!started) begin
      $display("BENCH FAIL no handshake");
    end else begin
      $display("RESULT offset_ps=%0d tile_shift=%0d hold=%0d pop_every=%0d usable=%0d window=%0d accepted=%0d per_kcycle=%0d committed_max=%0d committed_min=%0d rt_max=%0d rt_min=%0d rt_max_beat=%0d rt_beat0_max=%0d rt_timed=%0d sent=%0d popped=%0d data_errors=%0d valid_low=%0d window_edges=%0d beat0_phase_min=%0d beat0_phase_max=%0d stalls=%0d",
               offset_ps, tile_shift, hold, pop_every, usable, window, accepted, accepted * 1000 / window,
               committed_max, committed_min, rt_max, rt_min, rt_max_beat, rt_beat0_max,
               rt_timed_in_window, sent, popped, data_errors, valid_low_in_window, window_edges,
               beat0_phase_min, beat0_phase_max, stalls);
      begin : histogram
        string hist;
        hist = "";
        for (int i = 0; i < RT_BINS; i++) begin
          if (rt_hist[i] != 0) hist = {hist, $sformatf(" %0d:%0d", i, rt_hist[i])};
        end
        $display("RT_HIST%s", hist);
      end
      if (data_errors != 0) $display("BENCH FAIL %0d data errors", data_errors);
      else if (popped != sent) $display("BENCH FAIL %0d beats taken, %0d left the head", sent, popped);
      else if (rt_timed_in_window != accepted) $display("BENCH FAIL %0d beats taken in the window, %0d released", accepted, rt_timed_in_window);
      else if (valid_low_in_window != 0 || window_edges != window) $display("BENCH FAIL fill_valid fell in the window");
      else $display("BENCH DONE");
    end
    $finish;
  end

endmodule
