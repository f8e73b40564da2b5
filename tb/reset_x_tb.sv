`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FILL_PERIOD_NS = 1.25;
  localparam real FILL_OFFSET_NS = 0.3;
  localparam real RESET_NS       = 5.0;   // four periods of clk_fill, the slower clock
  localparam int  IDLE_CYCLES    = 100;
  localparam int  WAIT_LIMIT     = 200;   // core cycles for a handshake or a result
  localparam int  REPORT_LIMIT   = 20;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fill;
  logic         rst_fill_n;
  logic         req_valid;
  logic         req_ready;
  logic         req_config;
  logic [103:0] req_data;
  logic         req_issued;
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_id;
  logic [95:0]  res_rgb;
  logic [7:0]   res_drops;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fill_guide;
  logic [7:0]   fill_tile_x;
  logic [7:0]   fill_tile_y;
  logic [4:0]   fill_beat;
  logic         fill_flush;
  logic         scan_en;
  logic         scan_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  sampler dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fill    (clk_fill),
    .rst_fill_n  (rst_fill_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_config  (req_config),
    .req_data    (req_data),
    .req_issued  (req_issued),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_id      (res_id),
    .res_rgb     (res_rgb),
    .res_drops   (res_drops),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_guide  (fill_guide),
    .fill_tile_x (fill_tile_x),
    .fill_tile_y (fill_tile_y),
    .fill_beat   (fill_beat),
    .fill_flush  (fill_flush),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_fill = 1'b0;
    #(FILL_OFFSET_NS);
    forever #(FILL_PERIOD_NS / 2) clk_fill = ~clk_fill;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, half a cycle
  // after the registers behind them have changed.
  logic checking;
  int   core_cycles;
  int   checks;
  int   unknowns;
  int   steps_done;
  int   steps_failed;

  task automatic check(input string name, input logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %0.3f ns %s %0h", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check("req_ready", req_ready);
      check("req_issued", req_issued);
      check("res_valid", res_valid);
      check("res_drops", res_drops);
      check("scan_out", scan_out);
      if (res_valid === 1'b1) begin
        check("res_id", res_id);
        check("res_rgb", res_rgb);
      end
    end
  end

  always @(negedge clk_fill) begin
    if (checking) begin
      check("fill_ready", fill_ready);
    end
  end

  // A result is taken as soon as it is offered. The ready is unknown
  // whenever no result is offered, which the link allows.
  always @(negedge clk_core) begin
    res_ready <= res_valid === 1'b1 ? 1'b1 : 1'bx;
  end

  // STEPS
  task automatic step(input string name, input logic passed);
    if (passed) begin
      steps_done++;
      $display("STEP %s passed at %0.3f ns", name, $realtime);
    end else begin
      steps_failed++;
      $display("STEP %s FAILED at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic send_request(input string name, input logic is_config, input logic [103:0] data);
    int waited;
    @(negedge clk_core);
    req_valid  = 1'b1;
    req_config = is_config;
    req_data   = data;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (req_ready !== 1'b1 && waited < WAIT_LIMIT);
    step(name, req_ready === 1'b1);
    @(negedge clk_core);
    req_valid  = 1'b0;
    req_config = 1'bx;
    req_data   = 'x;
  endtask

  task automatic wait_result(input string name);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(res_valid === 1'b1 && res_ready === 1'b1) && waited < WAIT_LIMIT);
    step(name, res_valid === 1'b1 && res_ready === 1'b1);
  endtask

  task automatic send_beat(input string name, input logic [4:0] beat);
    int waited;
    @(negedge clk_fill);
    fill_valid  = 1'b1;
    fill_data   = {8{32'h5a5a_0f0f}};
    fill_guide  = 1'b0;
    fill_tile_x = 8'd3;
    fill_tile_y = 8'd1;
    fill_beat   = beat;
    fill_flush  = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_fill);
      waited++;
    end while (fill_ready !== 1'b1 && waited < WAIT_LIMIT);
    step(name, fill_ready === 1'b1);
    @(negedge clk_fill);
    fill_valid  = 1'b0;
    fill_data   = 'x;
    fill_guide  = 1'bx;
    fill_tile_x = 'x;
    fill_tile_y = 'x;
    fill_beat   = 'x;
    fill_flush  = 1'bx;
  endtask

  // A reset input is pulled low a quarter core cycle after a rising edge
  // and held for exactly the minimum length.
  task automatic pulse_reset(input logic core, input logic fill);
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4);
    if (core) rst_core_n = 1'b0;
    if (fill) rst_fill_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
  endtask

  // SEQUENCE
  // Pixel 0 at (40, 24) with its three neighbours makes a quad. Before any
  // descriptor packet every tap is masked, so the result is black at once.
  localparam logic [103:0] QUAD = {8'h5a, 12'd25, 12'd41, 12'd25, 12'd40, 12'd24, 12'd41, 12'd24, 12'd40};
  localparam logic [103:0] NON_QUAD = {8'h5b, 12'd9, 12'd3, 12'd7, 12'd100, 12'd0, 12'd4095, 12'd2, 12'd1};
  localparam logic [103:0] WIDTH_PACKET = {60'd0, 12'h000, 32'd64};

  initial begin
    checking     = 1'b0;
    core_cycles  = 0;
    checks       = 0;
    unknowns     = 0;
    steps_done   = 0;
    steps_failed = 0;

    // Power-on reset with every other input unknown where the ports allow it
    rst_core_n  = 1'b0;
    rst_fill_n  = 1'b0;
    req_valid   = 1'b0;
    req_config  = 1'bx;
    req_data    = 'x;
    fill_valid  = 1'b0;
    fill_data   = 'x;
    fill_guide  = 1'bx;
    fill_tile_x = 'x;
    fill_tile_y = 'x;
    fill_beat   = 'x;
    fill_flush  = 1'bx;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 'x;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
    checking = 1'b1;
    step("power-on reset", 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Traffic
    send_request("quad request", 1'b0, QUAD);
    wait_result("quad result");
    send_request("single-pixel request", 1'b0, NON_QUAD);
    wait_result("single-pixel result");
    send_beat("dropped beat", 5'd5);
    send_request("descriptor packet", 1'b1, WIDTH_PACKET);
    send_request("request waiting for tiles", 1'b0, QUAD);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Each reset alone, in the order core then fill
    pulse_reset(1'b1, 1'b0);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    pulse_reset(1'b0, 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    send_request("request after the resets", 1'b0, QUAD);
    wait_result("result after the resets");
    repeat (IDLE_CYCLES) @(posedge clk_core);

    $display("XSIM DONE core_cycles %0d checks %0d unknown %0d steps %0d failed %0d",
             core_cycles, checks, unknowns, steps_done, steps_failed);
    $finish;
  end

endmodule
