// Depth lanes. A tested quad reads its bank word when it fires, the lanes
// compare every covered sample in the next cycle (two cycles with 8 lanes),
// and the write stage writes the new word and hands the result on. Every
// entry takes the same number of stages, so results leave in issue order.
// The lanes also put the clear depth in place of an unwritten bank word, and
// the streamer reads the banks through that select.
module depth_lanes #(
    parameter LANES = 16
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              issue_fire,
    input              issue_quad,
    input              issue_tested,
    input              issue_close,
    input              issue_flag,
    input      [3:0]   issue_x,
    input      [3:0]   issue_y,
    input      [2:0]   issue_func,
    input      [15:0]  issue_coverage,
    input      [479:0] issue_depth,
    input              issue_valid_tested,

    output             lane_read,
    output     [7:0]   lane_read_address,
    output             lane_write,
    output     [7:0]   lane_write_address,
    output     [511:0] lane_write_data,
    input      [511:0] bank_word,
    input              bank_take,
    input              bank_hit,
    input      [119:0] bank_clear,
    output     [511:0] bank_data,

    output             result_valid,
    output     [15:0]  result_mask,
    output     [3:0]   result_x,
    output     [3:0]   result_y,
    output             result_culled,

    output             close_arrive,
    output             close_store
);

function lane_pass;
    input [2:0] func;
    input       less;
    input       equal;
    begin
        case (func)
            3'd0: lane_pass = 1'b0;
            3'd1: lane_pass = less;
            3'd2: lane_pass = equal;
            3'd3: lane_pass = less | equal;
            3'd4: lane_pass = ~less & ~equal;
            3'd5: lane_pass = ~equal;
            3'd6: lane_pass = ~less;
            default: lane_pass = 1'b1;
        endcase
    end
endfunction

assign lane_read = issue_fire & issue_tested;
assign lane_read_address = {issue_y, issue_x};

// Read hit, one copy per pair of lanes (per bank with 8 lanes)
// The hit is held from the read, because the streamer and the 8-lane half
// stage use the word in later cycles. Each copy drives only the selects of
// its two lanes, and keep stops synthesis from merging them. A single
// register for all 512 bits missed setup by 70.5 ps after a global route
// (run r4). After placement one for each bank left its selects at 88.6 ps
// (run b2), and one for each lane left the valid lookup at 76.1 ps (run b3).
localparam COPIES = (LANES == 16) ? 8 : 4;

reg [COPIES-1:0] bank_found;
genvar           copy;

generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_found
        (* keep *)
        always @(posedge clk) begin
            if (bank_take)
                bank_found[copy] <= bank_hit;
        end
    end
endgenerate

// Lane stage
reg         lane_valid;
reg         lane_quad;
reg         lane_tested;
reg         lane_close;
reg         lane_flag;
reg  [3:0]  lane_x;
reg  [3:0]  lane_y;
reg  [2:0]  lane_func;
reg  [15:0] lane_coverage;
reg  [479:0] lane_depth;
wire        lane_clk;

clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issue_valid_tested),
    .test_enable (scan_en),
    .gclk        (lane_clk)
);

always @(posedge clk) begin
    if (!rst_n)
        lane_valid <= 1'b0;
    else
        lane_valid <= issue_fire;
end

always @(posedge clk) begin
    lane_quad <= issue_quad;
    lane_tested <= issue_tested;
    lane_close <= issue_close;
    lane_flag <= issue_flag;
    lane_x <= issue_x;
    lane_y <= issue_y;
    lane_func <= issue_func;
    lane_coverage <= issue_coverage;
end

always @(posedge lane_clk) begin
    lane_depth <= issue_depth;
end

// Write stage
reg          write_valid;
reg          write_quad;
reg          write_tested;
reg          write_close;
reg          write_flag;
reg  [3:0]   write_x;
reg  [3:0]   write_y;
reg  [15:0]  write_mask;
reg  [511:0] write_data;
wire         half_valid;

always @(posedge clk) begin
    if (!rst_n)
        write_valid <= 1'b0;
    else
        write_valid <= (LANES == 16) ? lane_valid : half_valid;
end

generate
    if (LANES == 16) begin : gen_lanes16
        // Bypass from the write stage
        // A tested quad may read one cycle after the previous one, before
        // that one's write lands, so it takes the pending write word when
        // the addresses match. Each lane has its own copy of the bypass bit
        // beside its selects, and keep stops synthesis from merging them.
        wire         bypass_next = issue_fire & issue_tested & lane_valid & lane_tested & ({issue_y, issue_x} == {lane_y, lane_x});
        reg  [15:0]  lane_bypass;
        wire [511:0] old_word;
        reg  [511:0] new_word;
        reg  [15:0]  pass;
        wire         data_clk;
        genvar       lane;
        integer      i;

        for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
            (* keep *)
            always @(posedge clk) begin
                lane_bypass[lane] <= bypass_next;
            end

            // The select sits in a module of its own, so that synthesis
            // keeps the bank word one gate away from the compare. Flat, the
            // bank word went through five levels (run b1).
            word_select u_select (
                .take_write  (lane_bypass[lane]),
                .take_bank   (~lane_bypass[lane] & bank_found[lane / 2]),
                .take_clear  (~lane_bypass[lane] & ~bank_found[lane / 2]),
                .write_word  (write_data[32 * lane +: 32]),
                .bank_word   (bank_word[32 * lane +: 32]),
                .clear_depth (bank_clear[30 * (lane / 4) +: 30]),
                .old_word    (old_word[32 * lane +: 32])
            );
        end

        always @(*) begin
            for (i = 0; i < 16; i = i + 1) begin
                pass[i] = lane_coverage[i] & lane_pass(lane_func, lane_depth[30 * i +: 30] < old_word[32 * i +: 30], lane_depth[30 * i +: 30] == old_word[32 * i +: 30]);
                new_word[32 * i +: 32] = pass[i] ? {2'b00, lane_depth[30 * i +: 30]} : old_word[32 * i +: 32];
            end
        end

        // The streamer owns the banks only after the close has left the
        // write stage, and no tested quad issues after the close, so the
        // bypass is clear whenever the streamer reads this word.
        assign bank_data = old_word;

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (lane_valid & lane_tested),
            .test_enable (scan_en),
            .gclk        (data_clk)
        );

        always @(posedge clk) begin
            write_quad <= lane_quad;
            write_tested <= lane_tested;
            write_close <= lane_close;
            write_flag <= lane_flag;
            write_x <= lane_x;
            write_y <= lane_y;
            write_mask <= lane_tested ? pass : 16'd0;
        end

        always @(posedge data_clk) begin
            write_data <= new_word;
        end

        assign half_valid = 1'b0;
    end else begin : gen_lanes8
        // Half stage, samples 8 to 15
        reg          half_valid_q;
        reg          half_quad;
        reg          half_tested;
        reg          half_close;
        reg          half_flag;
        reg  [3:0]   half_x;
        reg  [3:0]   half_y;
        reg  [2:0]   half_func;
        reg  [7:0]   half_coverage;
        reg  [239:0] half_depth;
        reg  [255:0] half_word;
        reg  [7:0]   half_mask;
        wire         half_clk;
        wire         data_clk;

        reg  [511:0] bank_view;
        integer      j;

        always @(*) begin
            for (j = 0; j < 4; j = j + 1)
                bank_view[128 * j +: 128] = bank_found[j] ? bank_word[128 * j +: 128] : {4{2'b00, bank_clear[30 * j +: 30]}};
        end

        assign bank_data = bank_view;

        // Shared lanes
        // A tested quad blocks issue for three cycles, so the lane stage
        // never holds a tested quad while the half stage does.
        wire         use_high = half_valid_q & half_tested;
        wire [239:0] lane_q = use_high ? half_depth : lane_depth[239:0];
        wire [255:0] lane_d = use_high ? bank_data[511:256] : bank_data[255:0];
        wire [7:0]   lane_cover = use_high ? half_coverage : lane_coverage[7:0];
        wire [2:0]   lane_function = use_high ? half_func : lane_func;
        reg  [255:0] new_half;
        reg  [7:0]   pass;
        integer      i;

        always @(*) begin
            for (i = 0; i < 8; i = i + 1) begin
                pass[i] = lane_cover[i] & lane_pass(lane_function, lane_q[30 * i +: 30] < lane_d[32 * i +: 30], lane_q[30 * i +: 30] == lane_d[32 * i +: 30]);
                new_half[32 * i +: 32] = pass[i] ? {2'b00, lane_q[30 * i +: 30]} : lane_d[32 * i +: 32];
            end
        end

        clock_gate u_half_gate (
            .clk         (clk),
            .enable      (lane_valid & lane_tested),
            .test_enable (scan_en),
            .gclk        (half_clk)
        );

        always @(posedge clk) begin
            if (!rst_n)
                half_valid_q <= 1'b0;
            else
                half_valid_q <= lane_valid;
        end

        always @(posedge clk) begin
            half_quad <= lane_quad;
            half_tested <= lane_tested;
            half_close <= lane_close;
            half_flag <= lane_flag;
            half_x <= lane_x;
            half_y <= lane_y;
            half_func <= lane_func;
            half_coverage <= lane_coverage[15:8];
            half_mask <= lane_tested ? pass : 8'd0;
        end

        always @(posedge half_clk) begin
            half_depth <= lane_depth[479:240];
            half_word <= new_half;
        end

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (use_high),
            .test_enable (scan_en),
            .gclk        (data_clk)
        );

        always @(posedge clk) begin
            write_quad <= half_quad;
            write_tested <= half_tested;
            write_close <= half_close;
            write_flag <= half_flag;
            write_x <= half_x;
            write_y <= half_y;
            write_mask <= half_tested ? {pass, half_mask} : 16'd0;
        end

        always @(posedge data_clk) begin
            write_data <= {new_half, half_word};
        end

        assign half_valid = half_valid_q;
    end
endgenerate

// Bank write and result
assign lane_write = write_valid & write_tested & (write_mask != 16'd0);
assign lane_write_address = {write_y, write_x};
assign lane_write_data = write_data;
assign result_valid = write_valid & write_quad;
assign result_mask = write_mask;
assign result_x = write_x;
assign result_y = write_y;
assign result_culled = ~write_tested;
assign close_arrive = write_valid & write_close;
assign close_store = write_flag;

endmodule
