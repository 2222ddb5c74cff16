// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

reg first_stage;
reg second_stage;

always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
    end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
    end
end

// The tester drives the reset pin directly in test mode.
assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
