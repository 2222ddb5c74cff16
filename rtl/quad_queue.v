// Queue between the front end and the back end, and the back end's issue
// stage. Stage 4 writes one entry in any cycle, and the head moves to the
// issue register at the end of stage 5, which returns its credit. The entry's
// test result follows one cycle after its payload. The issue register fires
// when its bank slot, the output and the bank state allow it, so every entry
// costs exactly its stated number of cycles.
module quad_queue #(
    parameter LANES = 16,
    parameter DEPTH = 6
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              s4_valid,
    input              s4_quad,
    input              s4_live,
    input              s4_open,
    input              s4_close,
    input              s4_flag,
    input      [3:0]   s4_x,
    input      [3:0]   s4_y,
    input      [2:0]   s4_func,
    input      [15:0]  s4_coverage,
    input      [479:0] s4_depth,
    input              s4_reject,
    output             credit_return,

    input              bank_ready,
    input              bank_open_ok,
    input              bank_close_ok,
    input              result_space,

    output             issue_fire,
    output             issue_quad,
    output             issue_tested,
    output             issue_close,
    output             issue_flag,
    output     [3:0]   issue_x,
    output     [3:0]   issue_y,
    output     [2:0]   issue_func,
    output     [15:0]  issue_coverage,
    output     [479:0] issue_depth,
    output             issue_valid_tested,
    output             open_fire,
    output             discard_fire,
    output             result_issue
);

localparam WIDTH = 511;
localparam [2:0] LAST = DEPTH - 1;

// Entry: depth, coverage, func, y, x, flag, close, open, quad
wire [WIDTH-1:0] s4_entry = {s4_depth, s4_coverage, s4_func, s4_y, s4_x, s4_flag, s4_close, s4_open, s4_quad};

// Storage
reg  [2:0]       write_pointer;
reg  [2:0]       read_pointer;
reg  [2:0]       count;
wire [WIDTH*DEPTH-1:0] storage;

genvar e;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
        reg  [WIDTH-1:0] data;
        wire             entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (s4_valid & (write_pointer == e)),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always @(posedge entry_clk) begin
            data <= s4_entry;
        end

        assign storage[WIDTH * e +: WIDTH] = data;
    end
endgenerate

// Test results
// The test result comes out of the summary loop late in stage 4, too late to
// reach entries spread over the bank region in the same cycle. We register it
// here and write it to its entry one cycle after the payload, and a pop in
// that cycle takes it from the register.
reg              late_valid;
reg  [2:0]       late_pointer;
reg              late_tested;
reg  [DEPTH-1:0] entry_tested;

always @(posedge clk) begin
    late_pointer <= write_pointer;
    late_tested <= s4_live & ~s4_reject;
end

always @(posedge clk) begin
    if (late_valid)
        entry_tested[late_pointer] <= late_tested;
end

wire late_head = late_valid & (late_pointer == read_pointer);
wire head_tested = late_head ? late_tested : entry_tested[read_pointer];

// Issue register
reg              issue_valid;
reg  [WIDTH-1:0] issue_entry;
reg              issue_tested_q;
wire             fire;
wire             pop = (count != 3'd0) & (~issue_valid | fire);
wire             issue_clk;

clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (issue_clk)
);

always @(posedge issue_clk) begin
    issue_entry <= storage[WIDTH * read_pointer +: WIDTH];
    issue_tested_q <= head_tested;
end

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 3'd0;
        issue_valid <= 1'b0;
        late_valid <= 1'b0;
    end else begin
        if (s4_valid)
            write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
        if (pop)
            read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
        count <= count + {2'd0, s4_valid} - {2'd0, pop};
        issue_valid <= pop | (issue_valid & ~fire);
        late_valid <= s4_valid;
    end
end

assign credit_return = pop;

// Issue fields
assign issue_quad = issue_entry[0];
assign issue_tested = issue_tested_q;
wire   issue_open = issue_entry[1];
assign issue_close = issue_entry[2];
assign issue_flag = issue_entry[3];
assign issue_x = issue_entry[7:4];
assign issue_y = issue_entry[11:8];
assign issue_func = issue_entry[14:12];
assign issue_coverage = issue_entry[30:15];
assign issue_depth = issue_entry[510:31];

// Bank slots
// A tested quad reads its bank when it fires and writes it two cycles later
// (three with eight lanes). With eight lanes nothing fires in the three
// cycles after a tested quad, so its four cycles are contiguous. With sixteen
// lanes no tested quad fires in a cycle in which a write lands, and the
// tested quad's second cycle is the first idle cycle after it, or else its
// write cycle, which is then held for every entry. A rejected quad or a
// command may therefore take the write cycle of a tested quad whose next
// cycle went idle, and the back end never runs ahead of the stated cost.
localparam HISTORY = (LANES == 16) ? 2 : 3;

reg  [HISTORY-1:0] tested_history;
wire               slot_free;
wire               tested_free;

always @(posedge clk) begin
    if (!rst_n)
        tested_history <= {HISTORY{1'b0}};
    else
        tested_history <= {tested_history[HISTORY-2:0], fire & issue_tested};
end

generate
    if (LANES == 16) begin : gen_slots16
        // owed_now marks a tested quad of two cycles ago whose second cycle
        // is still owed. The one of last cycle is tested_history[0], and it
        // keeps its cycle owed unless the cycle after it went idle.
        reg owed_now;

        always @(posedge clk) begin
            if (!rst_n)
                owed_now <= 1'b0;
            else
                owed_now <= tested_history[0] & (owed_now | fire);
        end

        assign slot_free = ~owed_now;
        assign tested_free = ~tested_history[1];
    end else begin : gen_slots8
        assign slot_free = ~(|tested_history);
        assign tested_free = 1'b1;
    end
endgenerate

// Fire
reg kind_ok;

always @(*) begin
    if (issue_open)
        kind_ok = bank_open_ok;
    else if (issue_close)
        kind_ok = bank_close_ok;
    else if (issue_tested)
        kind_ok = bank_ready & tested_free & result_space;
    else if (issue_quad)
        kind_ok = result_space;
    else
        kind_ok = 1'b1;
end

assign fire = issue_valid & slot_free & kind_ok;
assign issue_fire = fire;
assign issue_valid_tested = issue_valid & issue_tested;
assign open_fire = fire & issue_open;
assign discard_fire = fire & issue_close & ~issue_flag;
assign result_issue = fire & issue_quad;

endmodule
