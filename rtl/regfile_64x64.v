// Two-port 64x64 summary register file macro, written as whole words
module regfile_64x64 (
    input         clk,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata
);

fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    // The kit's views state no mask polarity. We take a set bit as written,
    // as the pin name suggests, and the project's model does the same.
    .wmask_in  ({64{1'b1}})
);

endmodule
