// Tile streamer, with the state of the two summary pairs and of the depth
// banks. It runs one job at a time in command order: a store sends the
// header, the storing pair's 32 summary beats and, once the back end has
// passed the close, the 512 depth beats, and a reload sends its request and
// writes the summaries into its pair and then, once the back end has reached
// the open, the depth into the banks. A tile open passes the back end at
// once and is applied to the banks when they are free.
module tile_streamer (
    input          clk,
    input          rst_n,
    input          out_gate_rst_n,
    input          in_gate_rst_n,
    input          scan_en,

    output         tile_out_valid,
    input          tile_out_ready,
    output         tile_out_last,
    output [255:0] tile_out_data,
    input          tile_in_valid,
    output         tile_in_ready,
    input          tile_in_last,
    input  [255:0] tile_in_data,

    input          open_request,
    input          open_resume,
    input          open_pair,
    input  [15:0]  open_tile,
    output         open_grant,
    output         pair_clear,
    input          close_event,
    input          close_store,
    input          close_pair,
    input          tile_open,
    input          command_error,

    input          s4_valid,
    input          s4_close,
    input          s4_flag,
    input          s4_pair,

    output         summary_read,
    output         summary_pair,
    output [5:0]   summary_block,
    input  [59:0]  summary_range,
    input  [63:0]  summary_mask,
    output         reload_write,
    output         reload_pair,
    output [5:0]   reload_block,
    output [59:0]  reload_range,
    output [63:0]  reload_mask,

    input          open_fire,
    input          open_fire_resume,
    input          discard_fire,
    input          close_arrive,
    input          close_arrive_store,
    output         bank_ready,
    output         bank_open_ok,
    output         bank_close_ok,
    output         bank_apply,
    output         stream_owner,
    output         bank_read,
    output         bank_write,
    output         bank_half,
    output [7:0]   bank_address,
    output [255:0] bank_write_data,
    input  [511:0] bank_data,

    output         count_stored,
    output         count_reloaded,
    output [1:0]   count_errors,
    output [2:0]   status
);

localparam [1:0] PAIR_FREE = 2'd0;
localparam [1:0] PAIR_ACTIVE = 2'd1;
localparam [1:0] PAIR_STORING = 2'd2;
localparam [1:0] PAIR_RELOADING = 2'd3;

// Bank states. Bit 1 gives the banks to the streamer.
localparam [1:0] BANK_FREE = 2'd0;
localparam [1:0] BANK_LANES = 2'd1;
localparam [1:0] BANK_DRAIN = 2'd2;
localparam [1:0] BANK_RELOAD = 2'd3;

localparam [3:0] IDLE = 4'd0;
localparam [3:0] HEADER = 4'd1;
localparam [3:0] SUMMARY_EVEN = 4'd2;
localparam [3:0] SUMMARY_ODD = 4'd3;
localparam [3:0] SUMMARY_BEAT = 4'd4;
localparam [3:0] DEPTH_WAIT = 4'd5;
localparam [3:0] DEPTH_LOW = 4'd6;
localparam [3:0] DEPTH_HIGH = 4'd7;
localparam [3:0] REQUEST = 4'd8;
localparam [3:0] RELOAD_SUMMARY = 4'd9;
localparam [3:0] RELOAD_WAIT = 4'd10;
localparam [3:0] RELOAD_DEPTH = 4'd11;

localparam [9:0] LAST_BEAT = 10'd543;
localparam [9:0] SUMMARY_BEATS = 10'd32;

reg  [3:0]  phase;
reg         job_pair;
reg  [4:0]  block_count;
reg  [7:0]  depth_address;
reg         odd;
reg  [1:0]  pair_state0;
reg  [1:0]  pair_state1;
reg  [15:0] tile_number0;
reg  [15:0] tile_number1;
reg  [1:0]  store_wait;
reg  [1:0]  summary_done;
reg         store_next;
reg  [1:0]  bank_state;
reg         open_pending;
reg         pending_resume;
reg         free_event;
reg         free_pair;
reg         skid_valid;

// Pair states
wire [1:0] open_state = open_pair ? pair_state1 : pair_state0;
wire       claim_clear = open_request & ~open_resume & (open_state == PAIR_FREE);
wire       claim_reload = open_request & open_resume & (open_state == PAIR_FREE);
// The job must be this open's own reload. The previous tile's reload can
// still wait for the banks when the next open arrives, in the other pair.
wire       grant_reload = open_request & open_resume & (open_state == PAIR_RELOADING) & (phase == RELOAD_WAIT) & (job_pair == open_pair);
wire       storing = (pair_state0 == PAIR_STORING) | (pair_state1 == PAIR_STORING);
wire       reloading = (pair_state0 == PAIR_RELOADING) | (pair_state1 == PAIR_RELOADING);

assign open_grant = claim_clear | grant_reload;
assign pair_clear = claim_clear;

always @(posedge clk) begin
    if (!rst_n)
        pair_state0 <= PAIR_FREE;
    else if (open_grant && !open_pair)
        pair_state0 <= PAIR_ACTIVE;
    else if (claim_reload && !open_pair)
        pair_state0 <= PAIR_RELOADING;
    else if (close_event && !close_pair)
        pair_state0 <= close_store ? PAIR_STORING : PAIR_FREE;
    else if (free_event && !free_pair)
        pair_state0 <= PAIR_FREE;
end

always @(posedge clk) begin
    if (!rst_n)
        pair_state1 <= PAIR_FREE;
    else if (open_grant && open_pair)
        pair_state1 <= PAIR_ACTIVE;
    else if (claim_reload && open_pair)
        pair_state1 <= PAIR_RELOADING;
    else if (close_event && close_pair)
        pair_state1 <= close_store ? PAIR_STORING : PAIR_FREE;
    else if (free_event && free_pair)
        pair_state1 <= PAIR_FREE;
end

always @(posedge clk) begin
    if ((claim_clear || claim_reload) && !open_pair)
        tile_number0 <= open_tile;
    if ((claim_clear || claim_reload) && open_pair)
        tile_number1 <= open_tile;
end

// Store order
// store_wait marks a closed tile whose packet has not started, and
// summary_done marks one whose last merge write has landed. Two stores can
// wait at once, so store_next keeps the older one.
wire store_start = (phase == IDLE) & summary_done[store_next];
wire reload_start = (phase == IDLE) & open_request & open_resume & (open_state == PAIR_RELOADING) & ~storing;
wire close_stored = close_event & close_store;

always @(posedge clk) begin
    if (!rst_n) begin
        store_wait <= 2'd0;
        summary_done <= 2'd0;
        store_next <= 1'b0;
    end else begin
        if (close_stored)
            store_wait[close_pair] <= 1'b1;
        if (s4_valid && s4_close && s4_flag)
            summary_done[s4_pair] <= 1'b1;
        if (store_start) begin
            store_wait[store_next] <= 1'b0;
            summary_done[store_next] <= 1'b0;
            store_next <= ~store_next;
        end else if (close_stored && !store_wait[~close_pair]) begin
            store_next <= close_pair;
        end
    end
end

// Upstream beat
wire         up_ready = ~skid_valid;
reg          up_valid;
reg  [255:0] up_data;
reg  [127:0] hold;
wire [15:0]  job_tile = job_pair ? tile_number1 : tile_number0;
wire         last_address = depth_address == 8'd255;
wire         drain_last = depth_address == 8'd0;
wire         up_last = ((phase == DEPTH_HIGH) & drain_last) | (phase == REQUEST);
wire         up_store_last = (phase == DEPTH_HIGH) & drain_last;
wire         up_take = up_valid & up_ready;

always @(*) begin
    case (phase)
        HEADER: begin
            up_valid = 1'b1;
            up_data = {238'd0, 2'b01, job_tile};
        end
        REQUEST: begin
            up_valid = 1'b1;
            up_data = {238'd0, 2'b10, job_tile};
        end
        SUMMARY_BEAT: begin
            up_valid = 1'b1;
            up_data = {summary_mask, 4'd0, summary_range, hold};
        end
        DEPTH_LOW: begin
            up_valid = 1'b1;
            up_data = bank_data[255:0];
        end
        DEPTH_HIGH: begin
            up_valid = 1'b1;
            up_data = bank_data[511:256];
        end
        default: begin
            up_valid = 1'b0;
            up_data = bank_data[255:0];
        end
    endcase
end

// Summary reads
// Each beat holds two blocks and the pair has one read port, so a beat takes
// two reads. The even block waits in the hold register.
wire hold_clk;

assign summary_read = (phase == SUMMARY_EVEN) | (phase == SUMMARY_ODD) | ((phase == SUMMARY_BEAT) & up_take & (block_count != 5'd31));
assign summary_pair = job_pair;
assign summary_block = {block_count + {4'd0, phase == SUMMARY_BEAT}, phase == SUMMARY_ODD};

clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (phase == SUMMARY_ODD),
    .test_enable (scan_en),
    .gclk        (hold_clk)
);

always @(posedge hold_clk) begin
    hold <= {summary_mask, 4'd0, summary_range};
end

// Reload input register
// The beat is captured whenever tile_in_ready is high and written from the
// register in the next cycle, so tile_in_valid only drives the valid flop.
reg          in_ready;
reg          in_valid;
reg  [255:0] in_data;
reg  [9:0]   in_count;
reg          frame_error;
wire         in_take = tile_in_valid & in_ready;
wire         in_last_expected = in_count == LAST_BEAT;
wire         in_clk;

clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gclk        (in_clk)
);

always @(posedge in_clk) begin
    in_data <= tile_in_data;
end

// Reload writes
// A summary beat needs two writes into the pair, so tile_in_ready drops for
// one cycle after each summary beat. Depth beats go one a cycle, each to two
// banks.
wire reload_summary = phase == RELOAD_SUMMARY;
wire summary_written = reload_summary & odd & (block_count == 5'd31);
wire depth_write = (phase == RELOAD_DEPTH) & in_valid;
wire reload_done = depth_write & odd & last_address;

assign reload_write = reload_summary & (in_valid | odd);
assign reload_pair = job_pair;
assign reload_block = {block_count, odd};
assign reload_range = odd ? in_data[187:128] : in_data[59:0];
assign reload_mask = odd ? in_data[255:192] : in_data[127:64];

wire in_ready_summary = reload_summary & (in_count < SUMMARY_BEATS) & ~in_take;
wire in_ready_depth = ((phase == RELOAD_WAIT) & (bank_state == BANK_RELOAD)) | ((phase == RELOAD_DEPTH) & (in_count <= LAST_BEAT) & ~(in_take & in_last_expected));
wire in_ready_next = ((phase == REQUEST) & up_take) | in_ready_summary | in_ready_depth;

always @(posedge clk) begin
    if (!rst_n) begin
        in_ready <= 1'b0;
        in_valid <= 1'b0;
        in_count <= 10'd0;
        frame_error <= 1'b0;
    end else begin
        in_ready <= in_ready_next;
        in_valid <= in_take;
        if (phase == REQUEST)
            in_count <= 10'd0;
        else if (in_take)
            in_count <= in_count + 10'd1;
        frame_error <= in_take & (tile_in_last ^ in_last_expected);
    end
end

assign tile_in_ready = in_ready & in_gate_rst_n;

// Bank reads and writes
// A drain moves depth_address on as its low beat leaves, so that the read of
// the next pair in DEPTH_HIGH needs no adder in front of the banks' valid
// lookup. The last pair then shows address 0 in DEPTH_HIGH.
wire drain_done = (phase == DEPTH_HIGH) & up_take & drain_last;

assign bank_read = ((phase == DEPTH_WAIT) & (bank_state == BANK_DRAIN)) | ((phase == DEPTH_HIGH) & up_take & ~drain_last);
assign bank_write = depth_write;
assign bank_half = odd;
assign bank_address = depth_address;
assign bank_write_data = in_data;

// Job sequence
always @(posedge clk) begin
    if (!rst_n) begin
        phase <= IDLE;
        job_pair <= 1'b0;
        block_count <= 5'd0;
        depth_address <= 8'd0;
        odd <= 1'b0;
    end else begin
        case (phase)
            IDLE: begin
                block_count <= 5'd0;
                depth_address <= 8'd0;
                odd <= 1'b0;
                if (store_start) begin
                    phase <= HEADER;
                    job_pair <= store_next;
                end else if (reload_start) begin
                    phase <= REQUEST;
                    job_pair <= open_pair;
                end
            end
            HEADER: begin
                if (up_take)
                    phase <= SUMMARY_EVEN;
            end
            SUMMARY_EVEN: begin
                phase <= SUMMARY_ODD;
            end
            SUMMARY_ODD: begin
                phase <= SUMMARY_BEAT;
            end
            SUMMARY_BEAT: begin
                if (up_take && block_count == 5'd31) begin
                    phase <= DEPTH_WAIT;
                end else if (up_take) begin
                    phase <= SUMMARY_ODD;
                    block_count <= block_count + 5'd1;
                end
            end
            DEPTH_WAIT: begin
                if (bank_state == BANK_DRAIN)
                    phase <= DEPTH_LOW;
            end
            DEPTH_LOW: begin
                if (up_take) begin
                    phase <= DEPTH_HIGH;
                    depth_address <= depth_address + 8'd1;
                end
            end
            DEPTH_HIGH: begin
                if (up_take && drain_last)
                    phase <= IDLE;
                else if (up_take)
                    phase <= DEPTH_LOW;
            end
            REQUEST: begin
                if (up_take)
                    phase <= RELOAD_SUMMARY;
            end
            RELOAD_SUMMARY: begin
                if (reload_write) begin
                    odd <= ~odd;
                    if (odd)
                        block_count <= block_count + 5'd1;
                end
                if (summary_written)
                    phase <= RELOAD_WAIT;
            end
            RELOAD_WAIT: begin
                if (bank_state == BANK_RELOAD)
                    phase <= RELOAD_DEPTH;
            end
            RELOAD_DEPTH: begin
                if (depth_write) begin
                    odd <= ~odd;
                    if (odd)
                        depth_address <= depth_address + 8'd1;
                end
                if (reload_done)
                    phase <= IDLE;
            end
            default: begin
                phase <= IDLE;
            end
        endcase
    end
end

// Bank state
// A close with discard frees the banks as it fires. The issue rule keeps
// the next open at least one cycle behind the write of every tested quad
// ahead of the close, so the open's clear of the valid vector comes after
// those writes. A close with store hands the banks to the streamer only when
// it reaches the write stage. An open waits in open_pending until the banks
// are free.
wire free_now = (bank_state == BANK_FREE) | drain_done;
wire open_now = open_fire & free_now;
wire apply_resume = open_now ? open_fire_resume : pending_resume;

assign bank_apply = (open_fire | open_pending) & free_now;

always @(posedge clk) begin
    if (open_fire)
        pending_resume <= open_fire_resume;
end

always @(posedge clk) begin
    if (!rst_n)
        open_pending <= 1'b0;
    else if (bank_apply)
        open_pending <= 1'b0;
    else if (open_fire)
        open_pending <= 1'b1;
end

always @(posedge clk) begin
    if (!rst_n)
        bank_state <= BANK_FREE;
    else if (bank_apply)
        bank_state <= apply_resume ? BANK_RELOAD : BANK_LANES;
    else if (drain_done || discard_fire)
        bank_state <= BANK_FREE;
    else if (close_arrive && close_arrive_store)
        bank_state <= BANK_DRAIN;
    else if (reload_done)
        bank_state <= BANK_LANES;
end

// The banks in LANES still belong to the previous tile while an open waits.
assign bank_ready = (bank_state == BANK_LANES) & ~open_pending;
assign bank_close_ok = (bank_state == BANK_LANES) & ~open_pending;
assign bank_open_ok = ~open_pending;
assign stream_owner = bank_state[1];

// Output buffer
// Two entries, so that the job sees a registered ready and tile_out_ready
// only drives the two clock gate enables.
reg          out_valid;
reg          out_last;
reg          out_store_last;
reg          out_pair;
reg  [255:0] out_data;
reg          skid_last;
reg          skid_store_last;
reg          skid_pair;
reg  [255:0] skid_data;
wire         out_take = out_valid & tile_out_ready;
wire         out_free = ~out_valid | tile_out_ready;
wire         out_load = out_free & (skid_valid | up_take);
wire         skid_load = up_take & ~out_free;
wire         out_clk;
wire         skid_clk;

clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
);

clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
        out_last <= 1'b0;
    end else begin
        if (out_free)
            out_valid <= skid_valid | up_take;
        if (skid_valid)
            skid_valid <= ~out_free;
        else
            skid_valid <= skid_load;
        if (out_load)
            out_last <= skid_valid ? skid_last : up_last;
    end
end

always @(posedge out_clk) begin
    out_store_last <= skid_valid ? skid_store_last : up_store_last;
    out_pair <= skid_valid ? skid_pair : job_pair;
    out_data <= skid_valid ? skid_data : up_data;
end

always @(posedge skid_clk) begin
    skid_last <= up_last;
    skid_store_last <= up_store_last;
    skid_pair <= job_pair;
    skid_data <= up_data;
end

assign tile_out_valid = out_valid & out_gate_rst_n;
assign tile_out_last = out_last;
assign tile_out_data = out_data;

// The pair of a stored tile is freed once its last beat has left the port.
always @(posedge clk) begin
    if (!rst_n) begin
        free_event <= 1'b0;
        free_pair <= 1'b0;
    end else begin
        free_event <= out_take & out_store_last;
        free_pair <= out_pair;
    end
end

// Counters and status
// The reload event is registered here, beside the tile_in port, because tile_in_valid arrives
// late and the counters sit by the APB pins at the far edge.
reg reloaded_event;

always @(posedge clk) begin
    if (!rst_n)
        reloaded_event <= 1'b0;
    else
        reloaded_event <= in_take & in_last_expected;
end

assign count_stored = out_take & out_store_last;
assign count_reloaded = reloaded_event;
assign count_errors = {command_error & frame_error, command_error ^ frame_error};
assign status = {reloading | (phase == RELOAD_WAIT) | (phase == RELOAD_DEPTH), storing, tile_open};

endmodule
