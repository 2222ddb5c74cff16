// Behavioural model of the kit's fakeregfile_64x64 macro, with the pins of its LEF
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

reg [63:0] memory [0:63];

// Write port, a set mask bit writes that bit
always @(posedge wclk) begin
    if (wen_in)
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    else if (wen_in !== 1'b0)
        memory[waddr_in] <= {64{1'bx}};
end

// Read port, the old word on a read of the address written at the same edge
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
        rdata_out <= {64{1'bx}};
end

endmodule
