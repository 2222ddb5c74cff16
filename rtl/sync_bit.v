// Two-flop synchronizer for one level signal
module sync_bit (
    input  clk,
    input  d,
    output q
);

reg first_stage;
reg second_stage;

always @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
end

assign q = second_stage;

endmodule
