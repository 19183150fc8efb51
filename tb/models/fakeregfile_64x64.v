// Simulation model of the fakeregfile_64x64 register file macro: masked write on wclk, registered read on rclk.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input [5:0] waddr_in,
  input [5:0] raddr_in,
  input wen_in,
  input ren_in,
  input wclk,
  input rclk
);

  reg [63:0] mem [0:63];

  // FAULT INJECTION
  // With +ram_fault_ns=N, bit 0 of row 0 reads inverted from N ns on, alike in every instance.
  integer fault_ns;
  reg fault_on;

  initial begin
    fault_on = 1'b0;
    // The time literal keeps the delay in ns with or without a timescale
    if ($value$plusargs("ram_fault_ns=%d", fault_ns)) begin
      #(fault_ns * 1ns);
      fault_on = 1'b1;
    end
  end

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // A read of the row being written in the same cycle returns unknown data
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else if (fault_on && raddr_in == 6'd0)
        rdata_out <= mem[raddr_in] ^ 64'd1;
      else
        rdata_out <= mem[raddr_in];
    end

endmodule
