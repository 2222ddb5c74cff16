// East port register with a small buffer behind it. An entry that gives a
// result may fire only while it holds one of the buffer's slots, so results
// never stall the back end and res_out_ready drives only the port side.
module result_output #(
    parameter SLOTS = 4
) (
    input         clk,
    input         rst_n,
    input         gate_rst_n,

    input         result_issue,
    output        result_space,
    input         result_valid,
    input  [15:0] result_mask,
    input  [3:0]  result_x,
    input  [3:0]  result_y,
    input         result_culled,

    output        res_out_valid,
    input         res_out_ready,
    output [15:0] res_out_mask,
    output [3:0]  res_out_x,
    output [3:0]  res_out_y,
    output        res_out_culled,

    output        count_culled,
    output [4:0]  count_passed
);

localparam WIDTH = 25;
localparam BUFFER = SLOTS - 1;
localparam [2:0] SLOT_COUNT = SLOTS;
localparam integer LAST = BUFFER - 1;

// Slot credits
reg  [2:0] slots;
reg        space;
reg        out_valid;
wire       take = out_valid & res_out_ready;
wire [2:0] slots_issued = slots - {2'd0, result_issue};

always @(posedge clk) begin
    if (!rst_n) begin
        slots <= SLOT_COUNT;
        space <= 1'b1;
    end else begin
        slots <= slots_issued + {2'd0, take};
        space <= take | (slots_issued != 3'd0);
    end
end

assign result_space = space;

// Buffer
// Every result is written at write_pointer, even one that goes straight to the port register,
// which then pops it in the same cycle. The credits keep that entry free, so res_out_ready
// drives only the read side and none of the write enables.
reg  [WIDTH-1:0] buffer [0:BUFFER-1];
reg  [1:0]       write_pointer;
reg  [1:0]       read_pointer;
reg  [2:0]       count;
wire [WIDTH-1:0] incoming = {result_culled, result_y, result_x, result_mask};
wire             out_free = ~out_valid | res_out_ready;
wire             buffer_empty = count == 3'd0;
wire             out_load = out_free & (~buffer_empty | result_valid);

always @(posedge clk) begin
    if (result_valid)
        buffer[write_pointer] <= incoming;
end

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
    end else begin
        if (result_valid)
            write_pointer <= (write_pointer == LAST[1:0]) ? 2'd0 : write_pointer + 2'd1;
        if (out_load)
            read_pointer <= (read_pointer == LAST[1:0]) ? 2'd0 : read_pointer + 2'd1;
        count <= count + {2'd0, result_valid} - {2'd0, out_load};
    end
end

// Port register
reg  [15:0] out_mask;
reg  [3:0]  out_x;
reg  [3:0]  out_y;
reg         out_culled;
wire [WIDTH-1:0] next_out = buffer_empty ? incoming : buffer[read_pointer];

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_culled <= 1'b0;
    end else begin
        if (out_free)
            out_valid <= ~buffer_empty | result_valid;
        if (out_load)
            out_culled <= next_out[24];
    end
end

always @(posedge clk) begin
    if (out_load) begin
        out_mask <= next_out[15:0];
        out_x <= next_out[19:16];
        out_y <= next_out[23:20];
    end
end

assign res_out_valid = out_valid & gate_rst_n;
assign res_out_mask = out_mask;
assign res_out_x = out_x;
assign res_out_y = out_y;
assign res_out_culled = out_culled;

// Counter events
reg [4:0] passed;
integer   i;

always @(*) begin
    passed = 5'd0;
    for (i = 0; i < 16; i = i + 1)
        passed = passed + {4'd0, out_mask[i]};
end

assign count_culled = take & out_culled;
assign count_passed = take ? passed : 5'd0;

endmodule
