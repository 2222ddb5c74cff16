// Four depth banks, one pixel of every quad each, with the port select
// between the lanes and the streamer. The banks keep one 256-bit valid vector
// and their own clear depth, so an address that was not written since the
// tile's open reads as the clear depth. The select is registered from the
// bank state, and the two sides never access the banks in the same cycle.
// The lanes register the read's hit and put the clear depth in place of an
// unwritten word, for themselves and for the streamer.
module depth_banks (
    input          clk,
    input          rst_n,

    input          stream_owner,

    input          lane_read,
    input  [7:0]   lane_read_address,
    input          lane_write,
    input  [7:0]   lane_write_address,
    input  [511:0] lane_write_data,

    input          stream_read,
    input          stream_write,
    input          stream_half,
    input  [7:0]   stream_address,
    input  [255:0] stream_data,

    input          open_fire,
    input  [29:0]  open_depth,
    input          bank_apply,

    output [511:0] bank_word,
    output         bank_take,
    output         bank_hit,
    output [119:0] bank_clear
);

// Lane side
wire       lane_access = lane_read | lane_write;
wire [7:0] lane_address = lane_write ? lane_write_address : lane_read_address;

// Streamer side
// A reload beat carries two pixels, so it writes banks 0 and 1 or banks 2
// and 3 at one address.
wire       stream_low = stream_read | (stream_write & ~stream_half);
wire       stream_high = stream_read | (stream_write & stream_half);

// Port select
wire [3:0] access = stream_owner ? {stream_high, stream_high, stream_low, stream_low} : {4{lane_access}};
wire       write = stream_owner ? stream_write : lane_write;
wire [7:0] address = stream_owner ? stream_address : lane_address;
wire [511:0] write_word = stream_owner ? {stream_data, stream_data} : lane_write_data;
wire [511:0] read_word;

sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (access[0]),
    .we    (write),
    .addr  (address),
    .wdata (write_word[127:0]),
    .rdata (read_word[127:0])
);

sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (access[1]),
    .we    (write),
    .addr  (address),
    .wdata (write_word[255:128]),
    .rdata (read_word[255:128])
);

sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (access[2]),
    .we    (write),
    .addr  (address),
    .wdata (write_word[383:256]),
    .rdata (read_word[383:256])
);

sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (access[3]),
    .we    (write),
    .addr  (address),
    .wdata (write_word[511:384]),
    .rdata (read_word[511:384])
);

// Valid vector
wire        valid_set = stream_owner ? (stream_write & stream_half) : lane_write;
reg  [255:0] valid;

always @(posedge clk) begin
    if (!rst_n)
        valid <= 256'd0;
    else if (bank_apply)
        valid <= 256'd0;
    else if (valid_set)
        valid[address] <= 1'b1;
end

// Clear depth
// The next tile's clear depth waits in the pending register while the
// streamer still reads the previous tile with the current one.
reg  [29:0]  pending_depth;
wire [29:0]  next_clear = open_fire ? open_depth : pending_depth;
reg  [119:0] clear_depth;
genvar       bank;

always @(posedge clk) begin
    if (open_fire)
        pending_depth <= open_depth;
end

// Every bank has its own copy of the clear depth, placed beside the selects
// of its four lanes, and keep stops synthesis from merging them. A single
// register for all sixteen lanes missed the placement margin.
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_clear
        (* keep *)
        always @(posedge clk) begin
            if (bank_apply)
                clear_depth[30 * bank +: 30] <= next_clear;
        end
    end
endgenerate

// Read data
// The issue rule keeps a lane read out of every cycle in which a lane write
// lands, so the hit lookup takes the read address directly. That keeps the
// write stage's mask test out of the lookup's path.
wire       read = stream_owner ? stream_read : lane_read;
wire [7:0] read_address = stream_owner ? stream_address : lane_read_address;

assign bank_word = read_word;
assign bank_take = read;
assign bank_hit = valid[read_address];
assign bank_clear = clear_depth;

endmodule
