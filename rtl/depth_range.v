// The quad's depth range over its covered samples. Stage 2 reduces the
// samples to one minimum and one maximum per pixel, and stage 3 reduces the
// four pixels to the quad's range. Each 4 to 1 reduction is one level of
// parallel compares and a one-hot select, and the coverage enters only the
// select. The minimum is taken over floor codes and the maximum over the
// floor code with a fraction bit appended, which orders samples as their
// ceiling codes do, so the ceiling's increment is made once, on the quad's
// maximum, in stage 4.
module depth_range (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              s2_valid,
    input              s2_quad,
    input              s2_live,
    input              s2_open,
    input              s2_close,
    input              s2_flag,
    input              s2_pair,
    input      [3:0]   s2_x,
    input      [3:0]   s2_y,
    input      [2:0]   s2_func,
    input      [15:0]  s2_coverage,
    input      [479:0] s2_depth,

    output reg         s3_valid,
    output reg         s3_live,
    output reg         s3_pair,
    output     [5:0]   s3_block,

    output reg         s4_valid,
    output reg         s4_quad,
    output reg         s4_live,
    output reg         s4_open,
    output reg         s4_close,
    output reg         s4_flag,
    output reg         s4_pair,
    output reg [3:0]   s4_x,
    output reg [3:0]   s4_y,
    output reg [3:0]   s4_quarter,
    output reg [2:0]   s4_func,
    output reg [15:0]  s4_coverage,
    output reg [479:0] s4_depth,
    output reg [19:0]  s4_low,
    output reg [20:0]  s4_top
);

localparam [19:0] CODE_NONE = 20'hFFFFF;

// Lowest and highest of four
// Every pair is compared once, and a value is selected when it is covered and
// beats every other covered value, the lower index winning a tie. The select
// is one-hot, so an AND-OR replaces a second compare level. With no value
// covered the lowest is CODE_NONE and the highest 0, which lose to any
// covered value in the next reduction.
function [19:0] lowest;
    input [79:0] values;
    input [3:0]  covered;
    integer      i;
    integer      j;
    reg          wins;
    begin
        lowest = (covered == 4'd0) ? CODE_NONE : 20'd0;
        for (i = 0; i < 4; i = i + 1) begin
            wins = covered[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j < i)
                    wins = wins & (~covered[j] | (values[20 * i +: 20] < values[20 * j +: 20]));
                else if (j > i)
                    wins = wins & (~covered[j] | ~(values[20 * j +: 20] < values[20 * i +: 20]));
            end
            lowest = lowest | ({20{wins}} & values[20 * i +: 20]);
        end
    end
endfunction

function [20:0] highest;
    input [83:0] values;
    input [3:0]  covered;
    integer      i;
    integer      j;
    reg          wins;
    begin
        highest = 21'd0;
        for (i = 0; i < 4; i = i + 1) begin
            wins = covered[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j < i)
                    wins = wins & (~covered[j] | (values[21 * i +: 21] > values[21 * j +: 21]));
                else if (j > i)
                    wins = wins & (~covered[j] | ~(values[21 * j +: 21] > values[21 * i +: 21]));
            end
            highest = highest | ({21{wins}} & values[21 * i +: 21]);
        end
    end
endfunction

// Stage 2: 16 to 4
reg [319:0] sample_low;
reg [335:0] sample_top;
reg [79:0]  pixel_low;
reg [83:0]  pixel_top;
integer     s;
integer     p;

always @(*) begin
    for (s = 0; s < 16; s = s + 1) begin
        sample_low[20 * s +: 20] = s2_depth[30 * s + 10 +: 20];
        sample_top[21 * s +: 21] = {s2_depth[30 * s + 10 +: 20], s2_depth[30 * s +: 10] != 10'd0};
    end
    for (p = 0; p < 4; p = p + 1) begin
        pixel_low[20 * p +: 20] = lowest(sample_low[80 * p +: 80], s2_coverage[4 * p +: 4]);
        pixel_top[21 * p +: 21] = highest(sample_top[84 * p +: 84], s2_coverage[4 * p +: 4]);
    end
end

reg  [3:0]  s3_x;
reg  [3:0]  s3_y;
reg         s3_quad;
reg         s3_open;
reg         s3_close;
reg         s3_flag;
reg  [2:0]  s3_func;
reg  [15:0] s3_coverage;
reg  [479:0] s3_depth;
reg  [79:0] s3_pixel_low;
reg  [83:0] s3_pixel_top;
wire        s3_clk;

clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
);

always @(posedge clk) begin
    if (!rst_n)
        s3_valid <= 1'b0;
    else
        s3_valid <= s2_valid;
end

always @(posedge s3_clk) begin
    s3_quad <= s2_quad;
    s3_live <= s2_live;
    s3_open <= s2_open;
    s3_close <= s2_close;
    s3_flag <= s2_flag;
    s3_pair <= s2_pair;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_func <= s2_func;
    s3_coverage <= s2_coverage;
    s3_depth <= s2_depth;
    s3_pixel_low <= pixel_low;
    s3_pixel_top <= pixel_top;
end

assign s3_block = {s3_y[3:1], s3_x[3:1]};

// Stage 3: 4 to 1
wire [19:0] quad_low = lowest(s3_pixel_low, 4'hF);
wire [20:0] quad_top = highest(s3_pixel_top, 4'hF);
wire        s4_clk;

clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
);

always @(posedge clk) begin
    if (!rst_n)
        s4_valid <= 1'b0;
    else
        s4_valid <= s3_valid;
end

always @(posedge s4_clk) begin
    s4_quad <= s3_quad;
    s4_live <= s3_live;
    s4_open <= s3_open;
    s4_close <= s3_close;
    s4_flag <= s3_flag;
    s4_pair <= s3_pair;
    s4_x <= s3_x;
    s4_y <= s3_y;
    s4_quarter <= 4'd1 << {s3_y[0], s3_x[0]};
    s4_func <= s3_func;
    s4_coverage <= s3_coverage;
    s4_depth <= s3_depth;
    s4_low <= quad_low;
    s4_top <= quad_top;
end

endmodule
