// West port register, command decode and depth normalization. Every quad or
// tile command that is accepted lands in the port register and moves to
// stage 2 in the next cycle, except a tile open, which waits there until the
// streamer grants it a summary pair. quad_in_ready is a registered credit,
// taken at acceptance and returned when the entry leaves the back-end queue.
module quad_input #(
    parameter CREDITS = 6
) (
    input              clk,
    input              rst_n,
    input              gate_rst_n,
    input              scan_en,

    input              quad_in_valid,
    output             quad_in_ready,
    input      [1:0]   quad_in_op,
    input      [3:0]   quad_in_x,
    input      [3:0]   quad_in_y,
    input      [15:0]  quad_in_coverage,
    input      [511:0] quad_in_depth,

    input      [2:0]   func,
    input      [31:0]  clear_depth,
    input              credit_return,

    output             open_request,
    output             open_resume,
    output             open_pair,
    output     [15:0]  open_tile,
    input              open_grant,
    output             close_event,
    output             close_store,
    output             close_pair,
    output             tile_open,
    output             command_error,
    output             count_quad,

    output reg         s2_valid,
    output reg         s2_quad,
    output reg         s2_live,
    output reg         s2_open,
    output reg         s2_close,
    output reg         s2_flag,
    output reg         s2_pair,
    output reg [3:0]   s2_x,
    output reg [3:0]   s2_y,
    output reg [2:0]   s2_func,
    output reg [15:0]  s2_coverage,
    output reg [479:0] s2_depth
);

localparam [2:0] CREDIT_COUNT = CREDITS;
localparam [30:0] MAGNITUDE_ONE = 31'h3F80_0000;
localparam [30:0] MAGNITUDE_INF = 31'h7F80_0000;
localparam [29:0] DEPTH_ONE = 30'h3F80_0000;
localparam [1:0] OP_QUAD = 2'd0;
localparam [1:0] OP_OPEN = 2'd1;
localparam [1:0] OP_CLOSE = 2'd2;

reg         ready_q;
reg  [2:0]  credits;
reg         s1_valid;
reg  [1:0]  s1_op;
reg  [3:0]  s1_x;
reg  [3:0]  s1_y;
reg  [15:0] s1_coverage;
reg  [511:0] s1_depth;
reg  [2:0]  s1_func;
reg  [31:0] s1_clear;
reg         tile_open_q;
reg         next_pair;

// Port register
// The port register is clocked only while quad_in_ready is high, so
// quad_in_valid drives no enable and a waiting tile open holds its fields.
wire west_clk;

clock_gate u_west_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (west_clk)
);

always @(posedge west_clk) begin
    s1_op <= quad_in_op;
    s1_x <= quad_in_x;
    s1_y <= quad_in_y;
    s1_coverage <= quad_in_coverage;
    s1_depth <= quad_in_depth;
    s1_func <= func;
    s1_clear <= clear_depth;
end

// Command decode
wire s1_is_quad = s1_op == OP_QUAD;
wire s1_is_open = s1_op == OP_OPEN;
wire s1_is_close = s1_op == OP_CLOSE;
wire s1_open_ok = s1_is_open & ~tile_open_q;
wire s1_close_ok = s1_is_close & tile_open_q;
wire s1_error = ~(s1_open_ok | s1_close_ok | (s1_is_quad & tile_open_q));
wire s1_hold = s1_valid & s1_open_ok & ~open_grant;

always @(posedge clk) begin
    if (!rst_n)
        s1_valid <= 1'b0;
    else if (ready_q)
        s1_valid <= quad_in_valid;
    else
        s1_valid <= s1_hold;
end

always @(posedge clk) begin
    if (!rst_n) begin
        tile_open_q <= 1'b0;
        next_pair <= 1'b0;
    end else if (s1_valid && s1_open_ok && open_grant) begin
        tile_open_q <= 1'b1;
        next_pair <= ~next_pair;
    end else if (s1_valid && s1_close_ok) begin
        tile_open_q <= 1'b0;
    end
end

// Credits and ready
// Both outcomes of the acceptance are prepared from registers, so
// quad_in_valid and quad_in_op pass only a mux before the ready flop.
wire       take = quad_in_valid & ready_q;
wire [2:0] credits_kept = credits + {2'd0, credit_return};
wire       kept_one = credits_kept != 3'd0;
wire       kept_two = credits_kept > 3'd1;
wire       ready_after_take = kept_two & (quad_in_op == OP_QUAD);
wire       ready_next = ~s1_hold & (take ? ready_after_take : kept_one);

always @(posedge clk) begin
    if (!rst_n) begin
        credits <= CREDIT_COUNT;
        ready_q <= 1'b0;
    end else begin
        credits <= credits_kept - {2'd0, take};
        ready_q <= ready_next;
    end
end

assign quad_in_ready = ready_q & gate_rst_n;

// Normalization
// Stage 1 has no other work, so the range checks are done here and stage 2
// is left to the rounding and the first two levels of the range tree. A
// normalized depth never sets bits [31:30], so samples go on as 30 bits.
function [29:0] normalize;
    input [31:0] word;
    begin
        if (word[30:0] > MAGNITUDE_INF)
            normalize = DEPTH_ONE;
        else if (word[31])
            normalize = 30'd0;
        else if (word[30:0] > MAGNITUDE_ONE)
            normalize = DEPTH_ONE;
        else
            normalize = word[29:0];
    end
endfunction

// A tile open carries the clear depth that was current at its acceptance in
// sample 0 with coverage 1, so it is normalized here and the range tree gives
// its floor and ceiling codes.
reg [479:0] normal;
integer     i;

always @(*) begin
    normal[29:0] = normalize(s1_open_ok ? s1_clear : s1_depth[31:0]);
    for (i = 1; i < 16; i = i + 1)
        normal[30 * i +: 30] = normalize(s1_depth[32 * i +: 32]);
end

// Stage 2 register
wire s2_clk;

clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (s2_clk)
);

always @(posedge clk) begin
    if (!rst_n)
        s2_valid <= 1'b0;
    else
        s2_valid <= s1_valid & ~s1_hold;
end

always @(posedge s2_clk) begin
    s2_quad <= s1_is_quad;
    s2_live <= s1_is_quad & tile_open_q;
    s2_open <= s1_open_ok;
    s2_close <= s1_close_ok;
    s2_flag <= s1_depth[16];
    s2_pair <= next_pair ^ ~s1_open_ok;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_func <= s1_func;
    s2_coverage <= s1_open_ok ? 16'h0001 : s1_coverage;
    s2_depth <= normal;
end

// Streamer requests
assign open_request = s1_valid & s1_open_ok;
assign open_resume = s1_depth[16];
assign open_pair = next_pair;
assign open_tile = s1_depth[15:0];
assign close_event = s1_valid & s1_close_ok;
assign close_store = s1_depth[16];
assign close_pair = ~next_pair;
assign tile_open = tile_open_q;
assign command_error = s1_valid & s1_error;
assign count_quad = s1_valid & s1_is_quad;

endmodule
