module link_128x64 (input clk, input [6:0] addr, input [63:0] data, input write, output [63:0] q);
  fakeregfile_128x64 u_ram (.rclk(clk), .ren_in(1'b1), .raddr_in(addr), .rdata_out(q),
    .wclk(clk), .wen_in(write), .waddr_in(addr), .wdata_in(data), .wmask_in({64{1'b1}}));
endmodule
