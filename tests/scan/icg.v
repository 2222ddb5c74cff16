// Model of the ASAP7 clock gate, which read_liberty leaves out since the cell has a statetable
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
