// One slice of the merge register forwarding select
module summary_select #(
    parameter WIDTH = 16
) (
    input              clk,
    input              use_next,
    input  [WIDTH-1:0] merge,
    input  [WIDTH-1:0] fallback,
    output [WIDTH-1:0] summary
);

reg use_merge;

always @(posedge clk) begin
    use_merge <= use_next;
end

assign summary = use_merge ? merge : fallback;

endmodule
