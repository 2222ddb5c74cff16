// Models of the ASAP7 clock gates, which read_liberty leaves out since the cells have a statetable
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

// The latch is written with a blocking assignment, so that the gated clock settles in the
// same step as its source and a flop behind the gate never sees its neighbours change first.
reg enable;

always @(CLK or ENA or SE) begin
    if (!CLK)
        enable = ENA | SE;
end

assign GCLK = CLK & enable;

endmodule

// The clock tree stage puts the LVT ICGx5 in place of every gate, with the same function.
module ICGx5_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

ICGx1_ASAP7_75t_R gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
);

endmodule
