// Hierarchical test and summary merge of stage 4. A quad reads its block's
// summary at the end of stage 2 and writes it back at the end of stage 5, so
// the three quads ahead of it may not be in the memory yet. In stage 3 we
// pick the younger of the two older ones that matches, or else the memory
// word, and register it as the fallback summary. In stage 4 the merge
// register replaces it when the quad just ahead hit the same pair and block.
module block_test (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             s3_valid,
    input             s3_live,
    input             s3_pair,
    input      [5:0]  s3_block,
    input      [59:0] front_range,
    input      [63:0] front_mask,

    input             s4_valid,
    input             s4_live,
    input             s4_pair,
    input      [3:0]  s4_x,
    input      [3:0]  s4_y,
    input      [3:0]  s4_quarter,
    input      [2:0]  s4_func,
    input      [15:0] s4_coverage,
    input      [19:0] s4_low,
    input      [20:0] s4_top,
    output     [19:0] s4_high,
    output            s4_reject,

    output reg        merge_valid,
    output reg        merge_pair,
    output reg [5:0]  merge_block,
    output reg [59:0] merge_range,
    output reg [63:0] merge_mask
);

localparam [2:0] FUNC_NEVER = 3'd0;
localparam [2:0] FUNC_LESS = 3'd1;
localparam [2:0] FUNC_EQUAL = 3'd2;
localparam [2:0] FUNC_LEQUAL = 3'd3;
localparam [2:0] FUNC_GREATER = 3'd4;
localparam [2:0] FUNC_GEQUAL = 3'd6;
localparam [2:0] FUNC_ALWAYS = 3'd7;

wire [5:0] s4_block = {s4_y[3:1], s4_x[3:1]};

// Ceiling code of the quad's maximum
assign s4_high = s4_top[20:1] + {19'd0, s4_top[0]};

reg        history1_valid;
reg        history1_pair;
reg [5:0]  history1_block;
reg [59:0] history1_range;
reg [63:0] history1_mask;

// Fallback summary, picked in stage 3
// While quad k is in stage 3, quad k - 2 is in the merge register and quad
// k - 3 in history 1. We match both here and register the younger match, or
// else the memory word, so stage 4 keeps only a 2:1 select between the merge
// register and this register.
wire [6:0] s3_key = {s3_pair, s3_block};
wire       s3_read = s3_valid & s3_live;
wire       match_two_ahead = s3_read & merge_valid & (s3_key == {merge_pair, merge_block});
wire       match_three_ahead = s3_read & history1_valid & (s3_key == {history1_pair, history1_block});
reg [59:0] fallback_range;
reg [63:0] fallback_mask;
wire       fallback_clk;

clock_gate u_fallback_gate (
    .clk         (clk),
    .enable      (s3_read),
    .test_enable (scan_en),
    .gclk        (fallback_clk)
);

always @(posedge fallback_clk) begin
    if (match_two_ahead) begin
        fallback_range <= merge_range;
        fallback_mask <= merge_mask;
    end else if (match_three_ahead) begin
        fallback_range <= history1_range;
        fallback_mask <= history1_mask;
    end else begin
        fallback_range <= front_range;
        fallback_mask <= front_mask;
    end
end

// Merge register forwarding
// The select of the quad just ahead is registered directly, in eight copies
// of 15 or 16 selects each, which keeps the loop's own register off a 124-bit
// fan-out. Each copy lives in a summary_select instance, so synthesis
// keeps them apart.
wire         match_merge = s3_read & s4_valid & s4_live & (s3_key == {s4_pair, s4_block});
wire         use_merge_next = match_merge & ~s4_reject;
wire [123:0] merge_word = {merge_mask, merge_range};
wire [123:0] fallback_word = {fallback_mask, fallback_range};
wire [123:0] summary_word;

genvar c;
generate
    for (c = 0; c < 8; c = c + 1) begin : gen_select
        localparam LOW = 124 * c / 8;
        localparam HIGH = 124 * (c + 1) / 8;

        summary_select #(
            .WIDTH (HIGH - LOW)
        ) u_select (
            .clk      (clk),
            .use_next (use_merge_next),
            .merge    (merge_word[HIGH-1:LOW]),
            .fallback (fallback_word[HIGH-1:LOW]),
            .summary  (summary_word[HIGH-1:LOW])
        );
    end
endgenerate

wire [59:0] range = summary_word[59:0];
wire [63:0] mask = summary_word[123:60];
wire [19:0] zmin = range[19:0];
wire [19:0] zmax = range[39:20];
wire [19:0] pmax = range[59:40];

// Coverage in block mask bits
// The quad's quarter of the block comes one-hot from a register of its own,
// since the mask terms behind it are on the merge's longest path.
wire [63:0] placed = {s4_coverage & {16{s4_quarter[3]}}, s4_coverage & {16{s4_quarter[2]}}, s4_coverage & {16{s4_quarter[1]}}, s4_coverage & {16{s4_quarter[0]}}};

// Test
wire all_set = (placed & ~mask) == 64'd0;
wire none_set = (placed & mask) == 64'd0;
wire low_ge_pmax = s4_low >= pmax;
wire low_ge_zmax = s4_low >= zmax;
wire low_gt_pmax = s4_low > pmax;
wire low_gt_zmax = s4_low > zmax;
wire low_ge_top = (none_set | low_ge_pmax) & (all_set | low_ge_zmax);
wire low_gt_top = (none_set | low_gt_pmax) & (all_set | low_gt_zmax);
wire high_le_bottom = s4_high <= zmin;
wire high_lt_bottom = s4_high < zmin;
reg  function_reject;

always @(*) begin
    case (s4_func)
        FUNC_NEVER: function_reject = 1'b1;
        FUNC_LESS: function_reject = low_ge_top;
        FUNC_LEQUAL: function_reject = low_gt_top;
        FUNC_GREATER: function_reject = high_le_bottom;
        FUNC_GEQUAL: function_reject = high_lt_bottom;
        FUNC_EQUAL: function_reject = high_lt_bottom | low_gt_top;
        default: function_reject = 1'b0;
    endcase
end

assign s4_reject = (s4_coverage == 16'd0) | function_reject;

// Merge for a tested outcome
// The merge runs alongside the test, and the test only decides whether the
// merge register is valid, so the test never delays the merge data.
wire        layer = (s4_func == FUNC_LESS) | (s4_func == FUNC_LEQUAL) | (s4_func == FUNC_ALWAYS);
wire [19:0] new_zmin = (s4_low < zmin) ? s4_low : zmin;
wire [19:0] wide_zmax = (s4_high > zmax) ? s4_high : zmax;
wire [19:0] wide_pmax = (s4_high > pmax) ? s4_high : pmax;
wire        mask_empty = mask == 64'd0;
wire [19:0] layer_pmax = mask_empty ? s4_high : wide_pmax;
wire [63:0] layer_mask = mask | placed;
wire        layer_full = &layer_mask;
reg  [59:0] new_range;
reg  [63:0] new_mask;

always @(*) begin
    if (!layer) begin
        new_range = {wide_pmax, wide_zmax, new_zmin};
        new_mask = mask;
    end else if (layer_full) begin
        new_range = {layer_pmax, layer_pmax, new_zmin};
        new_mask = 64'd0;
    end else begin
        new_range = {layer_pmax, zmax, new_zmin};
        new_mask = layer_mask;
    end
end

// Merge and history registers
wire merge_clk;
wire history1_clk;

clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (s4_valid & s4_live),
    .test_enable (scan_en),
    .gclk        (merge_clk)
);

clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gclk        (history1_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        merge_valid <= 1'b0;
        history1_valid <= 1'b0;
    end else begin
        merge_valid <= s4_valid & s4_live & ~s4_reject;
        history1_valid <= merge_valid;
    end
end

always @(posedge merge_clk) begin
    merge_pair <= s4_pair;
    merge_block <= s4_block;
    merge_range <= new_range;
    merge_mask <= new_mask;
end

always @(posedge history1_clk) begin
    history1_pair <= merge_pair;
    history1_block <= merge_block;
    history1_range <= merge_range;
    history1_mask <= merge_mask;
end

endmodule
