// Behavioural model of the kit's fakeram_256x128 macro, with overwrite on write
module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

reg [127:0] memory [0:255];

wire read = ce_in & ~we_in;
wire write = ce_in & we_in;

// An unknown enable leaves unknown data, so that four-state runs show it.
always @(posedge clk) begin
    if (write)
        memory[addr_in] <= wd_in;
    else if (write !== 1'b0)
        memory[addr_in] <= {128{1'bx}};
end

always @(posedge clk) begin
    if (read)
        rd_out <= memory[addr_in];
    else if (read !== 1'b0)
        rd_out <= {128{1'bx}};
end

endmodule
