// Two summary pairs, each a range and a mask register file with a 64-bit
// block-valid vector and the clear codes latched at its tile open. The front
// end reads and merges into the active pair while the streamer reads a pair
// that is being stored or writes one that is being reloaded, so each port of
// a pair serves one side at a time. A block that is not valid reads as the
// clear summary of its pair.
module summary_store (
    input         clk,
    input         rst_n,

    input         front_valid,
    input         front_live,
    input         front_pair,
    input  [5:0]  front_block,
    output [59:0] front_range,
    output [63:0] front_mask,

    input         merge_write,
    input         merge_pair,
    input  [5:0]  merge_block,
    input  [59:0] merge_range,
    input  [63:0] merge_mask,

    input         stream_read,
    input         stream_pair,
    input  [5:0]  stream_block,
    output [59:0] stream_range,
    output [63:0] stream_mask,

    input         reload_write,
    input         reload_pair,
    input  [5:0]  reload_block,
    input  [59:0] reload_range,
    input  [63:0] reload_mask,

    input         pair_clear,
    input         pair_clear_pair,
    input         code_valid,
    input         code_open,
    input         code_pair,
    input  [19:0] code_floor,
    input  [19:0] code_ceil
);

wire       front_read = front_valid & front_live;
wire       code_load = code_valid & code_open;

// Port select, pair 0
wire        stream_read0 = stream_read & ~stream_pair;
wire        read0 = stream_read0 | (front_read & ~front_pair);
wire [5:0]  read_block0 = stream_read0 ? stream_block : front_block;
wire        reload_write0 = reload_write & ~reload_pair;
wire        write0 = reload_write0 | (merge_write & ~merge_pair);
wire [5:0]  write_block0 = reload_write0 ? reload_block : merge_block;
wire [59:0] write_range0 = reload_write0 ? reload_range : merge_range;
wire [63:0] write_mask0 = reload_write0 ? reload_mask : merge_mask;

// Port select, pair 1
wire        stream_read1 = stream_read & stream_pair;
wire        read1 = stream_read1 | (front_read & front_pair);
wire [5:0]  read_block1 = stream_read1 ? stream_block : front_block;
wire        reload_write1 = reload_write & reload_pair;
wire        write1 = reload_write1 | (merge_write & merge_pair);
wire [5:0]  write_block1 = reload_write1 ? reload_block : merge_block;
wire [59:0] write_range1 = reload_write1 ? reload_range : merge_range;
wire [63:0] write_mask1 = reload_write1 ? reload_mask : merge_mask;

// Memories
wire [63:0] range_word0;
wire [63:0] range_word1;
wire [63:0] mask_word0;
wire [63:0] mask_word1;

regfile_64x64 u_summary_range0 (
    .clk   (clk),
    .ren   (read0),
    .raddr (read_block0),
    .rdata (range_word0),
    .wen   (write0),
    .waddr (write_block0),
    .wdata ({4'd0, write_range0})
);

regfile_64x64 u_summary_mask0 (
    .clk   (clk),
    .ren   (read0),
    .raddr (read_block0),
    .rdata (mask_word0),
    .wen   (write0),
    .waddr (write_block0),
    .wdata (write_mask0)
);

regfile_64x64 u_summary_range1 (
    .clk   (clk),
    .ren   (read1),
    .raddr (read_block1),
    .rdata (range_word1),
    .wen   (write1),
    .waddr (write_block1),
    .wdata ({4'd0, write_range1})
);

regfile_64x64 u_summary_mask1 (
    .clk   (clk),
    .ren   (read1),
    .raddr (read_block1),
    .rdata (mask_word1),
    .wen   (write1),
    .waddr (write_block1),
    .wdata (write_mask1)
);

// Block-valid vectors
reg [63:0] valid0;
reg [63:0] valid1;

always @(posedge clk) begin
    if (!rst_n)
        valid0 <= 64'd0;
    else if (pair_clear && !pair_clear_pair)
        valid0 <= 64'd0;
    else if (write0)
        valid0[write_block0] <= 1'b1;
end

always @(posedge clk) begin
    if (!rst_n)
        valid1 <= 64'd0;
    else if (pair_clear && pair_clear_pair)
        valid1 <= 64'd0;
    else if (write1)
        valid1[write_block1] <= 1'b1;
end

// Clear codes
reg [19:0] floor0;
reg [19:0] ceil0;
reg [19:0] floor1;
reg [19:0] ceil1;

always @(posedge clk) begin
    if (code_load && !code_pair) begin
        floor0 <= code_floor;
        ceil0 <= code_ceil;
    end
end

always @(posedge clk) begin
    if (code_load && code_pair) begin
        floor1 <= code_floor;
        ceil1 <= code_ceil;
    end
end

// Read side
// The valid bit is sampled at the read edge, together with the address, so
// that it always matches the word that comes back.
reg front_pair_q;
reg front_valid_q;
reg stream_pair_q;
reg stream_valid_q;

always @(posedge clk) begin
    if (front_read) begin
        front_pair_q <= front_pair;
        front_valid_q <= front_pair ? valid1[front_block] : valid0[front_block];
    end
end

always @(posedge clk) begin
    if (stream_read) begin
        stream_pair_q <= stream_pair;
        stream_valid_q <= stream_pair ? valid1[stream_block] : valid0[stream_block];
    end
end

wire [59:0] clear_range0 = {ceil0, ceil0, floor0};
wire [59:0] clear_range1 = {ceil1, ceil1, floor1};
wire [59:0] front_word = front_pair_q ? range_word1[59:0] : range_word0[59:0];
wire [59:0] front_clear = front_pair_q ? clear_range1 : clear_range0;
wire [63:0] front_bits = front_pair_q ? mask_word1 : mask_word0;
wire [59:0] stream_word = stream_pair_q ? range_word1[59:0] : range_word0[59:0];
wire [59:0] stream_clear = stream_pair_q ? clear_range1 : clear_range0;
wire [63:0] stream_bits = stream_pair_q ? mask_word1 : mask_word0;

assign front_range = front_valid_q ? front_word : front_clear;
assign front_mask = front_valid_q ? front_bits : 64'd0;
assign stream_range = stream_valid_q ? stream_word : stream_clear;
assign stream_mask = stream_valid_q ? stream_bits : 64'd0;

endmodule
