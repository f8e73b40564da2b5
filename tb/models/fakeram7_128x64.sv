// Simulation model of the 128x64 single-port SRAM macro.

// The testbench holds the reads of all instances to the row reads of the pixels it sends.
package fakeram7_128x64_activity;
   longint unsigned reads = 0;
endpackage

module fakeram7_128x64 (
   output reg [63:0] rd_out,
   input [6:0] addr_in,
   input we_in,
   input [63:0] wd_in,
   input clk,
   input ce_in
);

  import fakeram7_128x64_activity::*;

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
        reads = reads + 1;
      end
    end
  end

endmodule
