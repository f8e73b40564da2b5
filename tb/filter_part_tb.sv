module filter_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE LIMITS
  localparam int OPERATION_DEPTH = 4096;
  localparam int RESULT_DEPTH    = 4096;
  localparam int LENGTH_WORDS    = 4;

  // OPERATION KINDS
  localparam logic [1:0] PIXEL       = 2'd0;
  localparam logic [1:0] TAP_WRITE   = 2'd1;
  localparam logic [1:0] TABLE_WRITE = 2'd2;
  localparam logic [1:0] RESET       = 2'd3;

  // RUN LIMITS
  localparam int PIXEL_CREDITS   = 3;
  localparam int RESULT_CREDITS  = 6;
  localparam int RESET_CYCLES    = 4;
  localparam int TABLE_GAP       = 2;     // idle cycles from the last rd_done to a table write
  localparam int WRITE_SETTLE    = 4;     // cycles from a write to a reset that must keep it
  localparam int IDLE_LIMIT      = 2000;
  localparam int DRAIN_CYCLES    = 64;
  localparam int MACROS_PER_READ = 4;     // both slices of one depth half in both word columns

  // DUT PORTS
  logic         clk_core     = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         pix_valid    = 1'b0;
  logic [5:0]   pix_origin_x = '0;
  logic [4:0]   pix_origin_y = '0;
  logic [3:0]   pix_phase_x  = '0;
  logic [3:0]   pix_phase_y  = '0;
  logic [7:0]   pix_guide    = '0;
  logic [7:0]   pix_mask     = '0;
  logic         pix_credit;
  logic         tap_we       = 1'b0;
  logic [7:0]   tap_addr     = '0;
  logic [255:0] tap_wdata    = '0;
  logic         cfg_we       = 1'b0;
  logic [6:0]   cfg_addr     = '0;
  logic [7:0]   cfg_wdata    = '0;
  logic         out_valid;
  logic [23:0]  out_rgb;
  logic         out_credit   = 1'b0;
  logic         rd_done;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [3:0]   scan_in      = '0;
  logic [3:0]   scan_out;

  filter_part dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pix_valid    (pix_valid),
    .pix_origin_x (pix_origin_x),
    .pix_origin_y (pix_origin_y),
    .pix_phase_x  (pix_phase_x),
    .pix_phase_y  (pix_phase_y),
    .pix_guide    (pix_guide),
    .pix_mask     (pix_mask),
    .pix_credit   (pix_credit),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .out_valid    (out_valid),
    .out_rgb      (out_rgb),
    .out_credit   (out_credit),
    .rd_done      (rd_done),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE MEMORIES
  logic [351:0] operation_memory [OPERATION_DEPTH];
  logic [31:0]  result_memory    [RESULT_DEPTH];
  logic [31:0]  length_memory    [LENGTH_WORDS];

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         core_period_ns;
  int          operation_count;
  int          result_count;
  int          taps_per_cycle;
  int          credit_pattern;
  int          cycle_limit;
  logic [31:0] random_state;
  logic [31:0] credit_random;

  // PARTITION STATE SEEN AT THE PORTS
  int         core_cycle;
  int         pixel_credits;
  int         results_held;         // results in the bench's six slots, credit not yet returned
  logic [7:0] pending_slots [$];    // tap slots of each pixel sent and not yet rd_done
  int         last_rd_done_cycle;
  int         last_write_cycle;
  int         results_received;     // index of the next expected result
  int         results_matched;
  int         results_lost;         // cut off by a reset
  int         pixels_sent;
  int         operations_done;
  int         idle_cycles;
  logic       in_reset;
  int         reset_edges;
  logic       released;             // the power-on reset has ended

  // OUT_CREDIT PATTERN
  logic       credit_open;
  int         credit_left;

  // TAP MACRO READS
  longint unsigned tap_reads_base;

  // ENDING
  logic failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, operation %0d, core cycle %0d)", message, test_name, operations_done,
             core_cycle);
    $finish;
  endtask

  // HELPERS
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = (value == 32'd0) ? 32'h6d2b79f5 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = scramble(random_state);
    return random_state;
  endfunction

  // Slot of a texel in the 64 x 32 window of the tap cache.
  function automatic int texel_slot(input int x, input int y);
    return 4 * ((y >> 4) & 1) + ((x >> 4) & 3);
  endfunction

  // Tap slots that hold an unmasked tap of the pixel.
  function automatic logic [7:0] footprint_slots(input logic [5:0] origin_x, input logic [4:0] origin_y,
                                                 input logic [7:0] mask);
    logic [7:0] slots;
    slots = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (mask[i] && mask[4 + j]) begin
          slots[texel_slot((int'(origin_x) + i) % 64, (int'(origin_y) + j) % 32)] = 1'b1;
        end
      end
    end
    return slots;
  endfunction

  function automatic logic [7:0] busy_slots();
    logic [7:0] slots;
    slots = '0;
    foreach (pending_slots[i]) slots |= pending_slots[i];
    return slots;
  endfunction

  // CASE LOADING
  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(handle);
    end
  endtask

  task automatic read_settings();
    string stem;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    stem = {"tests/cases/", test_name};

    open_check({stem, ".len.mem"});
    if (failed) return;
    foreach (length_memory[i]) length_memory[i] = '1;
    $readmemh({stem, ".len.mem"}, length_memory);
    if (length_memory[LENGTH_WORDS - 1] === '1) begin
      fail($sformatf("%s.len.mem holds fewer than %0d words", stem, LENGTH_WORDS));
      return;
    end
    operation_count = int'(length_memory[0]);
    result_count    = int'(length_memory[1]);
    taps_per_cycle  = int'(length_memory[2]);
    credit_pattern  = int'(length_memory[3]);
    if (operation_count > OPERATION_DEPTH || result_count > RESULT_DEPTH) begin
      fail($sformatf("%s is larger than the bench memories", stem));
      return;
    end
    if (taps_per_cycle != 2 && taps_per_cycle != 4) begin
      fail($sformatf("%s.len.mem gives %0d taps per cycle", stem, taps_per_cycle));
      return;
    end

    // Preset the last entry to all ones, so that a short file leaves its zero field set.
    open_check({stem, ".ops.mem"});
    if (failed) return;
    operation_memory[operation_count - 1] = '1;
    $readmemh({stem, ".ops.mem"}, operation_memory, 0, operation_count - 1);
    if (operation_memory[operation_count - 1][335:330] != '0) begin
      fail($sformatf("%s.ops.mem holds fewer than %0d entries", stem, operation_count));
      return;
    end
    open_check({stem, ".exp.mem"});
    if (failed) return;
    result_memory[result_count - 1] = '1;
    $readmemh({stem, ".exp.mem"}, result_memory, 0, result_count - 1);
    if (result_memory[result_count - 1][31:24] != '0) begin
      fail($sformatf("%s.exp.mem holds fewer than %0d entries", stem, result_count));
      return;
    end

    random_state  = scramble(32'(seed) ^ 32'h9e3779b9);
    credit_random = scramble(32'(seed) ^ 32'h85ebca6b);
    cycle_limit  = 20000 + 40 * operation_count;
    $display("test %s seed %0d clk_core %0.3f ns: %0d operations, %0d results, TAPS %0d, credit pattern %0d",
             test_name, seed, core_period_ns, operation_count, result_count, taps_per_cycle, credit_pattern);
  endtask

  // CLOCK
  task automatic run_clock();
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  endtask

  // INPUTS BETWEEN TRANSFERS
  // Fields that no strobe qualifies carry noise, so a stage that takes them
  // without its strobe shows in the results.
  task automatic scatter_fields();
    pix_valid    = 1'b0;
    tap_we       = 1'b0;
    cfg_we       = 1'b0;
    pix_origin_x = 6'(next_random());
    pix_origin_y = 5'(next_random());
    {pix_phase_x, pix_phase_y, pix_guide, pix_mask} = 24'(next_random());
    tap_addr     = 8'(next_random());
    for (int k = 0; k < 8; k++) tap_wdata[32*k +: 32] = next_random();
    {cfg_addr, cfg_wdata} = 15'(next_random());
  endtask

  task automatic next_cycle();
    @(negedge clk_core);
    scatter_fields();
  endtask

  // RESET
  task automatic reset_partition();
    rst_core_n = 1'b0;
    in_reset   = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);

    // Pixels and results in flight are lost with their credits.
    pixel_credits = PIXEL_CREDITS;
    results_held  = 0;
    pending_slots.delete();
    rst_core_n = 1'b1;
    in_reset   = 1'b0;
  endtask

  // OPERATION DRIVER
  task automatic play_operations();
    logic [351:0] entry;
    logic [1:0]   kind;
    logic [7:0]   slots;
    int           resume;

    for (int n = 0; n < operation_count; n++) begin
      entry = operation_memory[n];
      kind  = entry[321:320];

      repeat (int'(entry[329:322])) next_cycle();

      case (kind)
        PIXEL: begin
          while (pixel_credits == 0) next_cycle();
          pix_valid    = 1'b1;
          pix_origin_x = entry[285:280];
          pix_origin_y = entry[292:288];
          pix_phase_x  = entry[299:296];
          pix_phase_y  = entry[303:300];
          pix_guide    = entry[311:304];
          pix_mask     = entry[319:312];
          pixel_credits--;
          pixels_sent++;
          pending_slots.push_back(footprint_slots(entry[285:280], entry[292:288], entry[319:312]));
        end

        // The top writes a slot only while no pixel sent to the partition
        // still reads it.
        TAP_WRITE: begin
          slots = 8'd1 << (4 * int'(entry[263]) + int'(entry[262:261]));
          while ((busy_slots() & slots) != '0) next_cycle();
          tap_we    = 1'b1;
          tap_addr  = entry[263:256];
          tap_wdata = entry[255:0];
          last_write_cycle = core_cycle;
        end

        // The top drains every rd_done before a table write. Two idle cycles
        // then keep the write three cycles behind the last range lookup.
        TABLE_WRITE: begin
          while (pending_slots.size() != 0 || core_cycle - last_rd_done_cycle < TABLE_GAP) next_cycle();
          cfg_we    = 1'b1;
          cfg_addr  = entry[270:264];
          cfg_wdata = entry[279:272];
          last_write_cycle = core_cycle;
        end

        RESET: begin
          while (core_cycle - last_write_cycle < WRITE_SETTLE) next_cycle();
          resume = int'(entry[351:336]);
          reset_partition();
          if (results_received > resume) begin
            fail($sformatf("%0d results before the reset, its pixels give %0d", results_received, resume));
          end
          $display("reset after %0d of %0d results of the pixels before it", results_received, resume);
          results_lost += resume - results_received;
          results_received = resume;
          operations_done++;
          continue;
        end
      endcase

      operations_done++;
      next_cycle();
    end
    scatter_fields();
  endtask

  // OUT_CREDIT DRIVER
  // Pattern 1 frees slots in bursts of 1 to 12 cycles between pauses of 0 to
  // 40, so the partition often runs out of result credits.
  always @(negedge clk_core) begin
    out_credit = 1'b0;
    if (!in_reset && rst_core_n) begin
      if (credit_pattern == 1) begin
        while (credit_left == 0) begin
          credit_random = scramble(credit_random);
          credit_open   = !credit_open;
          credit_left   = credit_open ? 1 + int'(credit_random[15:0]) % 12 : int'(credit_random[15:0]) % 41;
        end
        credit_left--;
      end else begin
        credit_open = 1'b1;
      end
      if (credit_open && results_held > 0) begin
        out_credit = 1'b1;
        results_held--;
      end
    end
  end

  // PORT MONITOR
  always @(posedge clk_core) begin
    logic progress;
    logic [31:0] expected;

    core_cycle++;
    progress = pix_valid || tap_we || cfg_we || out_credit;

    // Outputs from the first reset edge on
    if (reset_edges > 0) begin
      assert (!out_valid)  else fail("out_valid high in reset");
      assert (!pix_credit) else fail("pix_credit high in reset");
      assert (!rd_done)    else fail("rd_done high in reset");
    end
    reset_edges = rst_core_n ? 0 : reset_edges + 1;

    if (released && rst_core_n) begin
      assert (!$isunknown({out_valid, pix_credit, rd_done})) else fail("unknown value on a control output");

      if (pix_credit) begin
        progress = 1'b1;
        pixel_credits++;
        if (pixel_credits > PIXEL_CREDITS) fail("pix_credit for a pixel that was never sent");
      end

      if (rd_done) begin
        progress = 1'b1;
        last_rd_done_cycle = core_cycle;
        if (pending_slots.size() == 0) begin
          fail("rd_done with no pixel outstanding");
        end else begin
          void'(pending_slots.pop_front());
        end
      end

      if (out_valid) begin
        progress = 1'b1;
        assert (!$isunknown(out_rgb)) else fail("unknown value in a valid result");
        results_held++;
        if (results_held > RESULT_CREDITS) begin
          fail($sformatf("result with all %0d result slots full", RESULT_CREDITS));
        end
        if (results_received >= result_count) begin
          fail($sformatf("result beyond the %0d expected", result_count));
        end else begin
          expected = result_memory[results_received];
          if (out_rgb !== expected[23:0]) begin
            $display("result %0d: received B %0d G %0d R %0d, expected B %0d G %0d R %0d", results_received,
                     out_rgb[23:16], out_rgb[15:8], out_rgb[7:0], expected[23:16], expected[15:8],
                     expected[7:0]);
            fail("result differs from the model");
          end
          results_matched++;
        end
        results_received++;
      end
    end

    // Watchdog
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if ((idle_cycles > IDLE_LIMIT || core_cycle > cycle_limit) && !failed) begin
      fail($sformatf("stalled: %0d of %0d operations, %0d of %0d results, %0d pixels outstanding, %0d pixel credits, %0d results held",
                     operations_done, operation_count, results_received, result_count, pending_slots.size(),
                     pixel_credits, results_held));
    end
  end

  // TAP MACRO MONITOR
  // A pixel makes 16 / TAPS row reads, each on four macros, and none before
  // it is sent.
  always @(negedge clk_core) begin
    longint unsigned reads;
    longint unsigned allowed;
    if (released && !failed) begin
      reads   = fakeram7_128x64_activity::reads - tap_reads_base;
      allowed = longint'(MACROS_PER_READ * 16 / taps_per_cycle);
      allowed *= longint'(pixels_sent);
      if (reads > allowed) begin
        fail($sformatf("%0d tap macro reads, the row reads of %0d pixels make at most %0d", reads, pixels_sent,
                       allowed));
      end
    end
  end

  // RUN
  initial begin
    core_cycle         = 0;
    pixel_credits      = PIXEL_CREDITS;
    results_held       = 0;
    last_rd_done_cycle = -1000;
    last_write_cycle   = -1000;
    results_received   = 0;
    results_matched    = 0;
    results_lost       = 0;
    pixels_sent        = 0;
    operations_done    = 0;
    idle_cycles        = 0;
    in_reset           = 1'b1;
    reset_edges        = 0;
    released           = 1'b0;
    credit_open        = 1'b0;
    credit_left        = 0;
    credit_pattern     = 0;
    taps_per_cycle     = 2;
    core_period_ns     = 1.0;

    read_settings();
    if (failed) $finish;

    fork
      run_clock();
    join_none

    // Power-on reset
    repeat (RESET_CYCLES) @(negedge clk_core);
    tap_reads_base = fakeram7_128x64_activity::reads;
    rst_core_n = 1'b1;
    in_reset   = 1'b0;
    released   = 1'b1;

    play_operations();

    // Drain
    while (results_received < result_count || pending_slots.size() != 0 || results_held != 0) next_cycle();
    repeat (DRAIN_CYCLES) next_cycle();
    if (pixel_credits != PIXEL_CREDITS) begin
      fail($sformatf("%0d of %0d pixel credits returned", pixel_credits, PIXEL_CREDITS));
    end
    if (results_held != 0) fail($sformatf("%0d result slots never freed", results_held));

    $display("%0d results matched, %0d lost in resets, %0d pixels sent, %0d tap macro reads", results_matched,
             results_lost, pixels_sent, fakeram7_128x64_activity::reads - tap_reads_base);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
