// Read select of one depth bank
module bank_read (
    input          clk,
    input          read,
    input          hit,
    input  [29:0]  clear_depth,
    input  [127:0] read_word,
    output [127:0] bank_data
);

reg read_valid;

always @(posedge clk) begin
    if (read)
        read_valid <= hit;
end

assign bank_data = read_valid ? read_word : {4{2'b00, clear_depth}};

endmodule
