// The APB register block keeps every register in the core domain, so each
// access is carried to core_clk and back by one four-phase request and
// acknowledge handshake. The command is held in apb_clk registers while the
// request is up, and the read data in core_clk registers while the acknowledge
// is up. An access that starts or is in progress while the core is in reset
// ends with apb_pslverr and no effect.
module apb_registers (
    input         apb_clk,
    input         apb_rst_n,
    input         core_clk,
    input         core_rst_n,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    // Bits [1:0] are the byte offset, which the register map ignores.
    // verilator lint_off UNUSEDSIGNAL
    input  [7:0]  apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output [2:0]  func,
    output [31:0] clear_depth,
    input         count_quad,
    input         count_culled,
    input  [4:0]  count_passed,
    input         count_stored,
    input         count_reloaded,
    input  [1:0]  count_errors,
    input  [2:0]  status
);

// Register indices, paddr[7:2]
localparam [5:0] INDEX_FUNC          = 6'd0;
localparam [5:0] INDEX_CLEAR_DEPTH   = 6'd1;
localparam [5:0] INDEX_STATUS        = 6'd2;
localparam [5:0] INDEX_COUNTER_CLEAR = 6'd3;
localparam [5:0] INDEX_QUADS         = 6'd4;
localparam [5:0] INDEX_CULLED        = 6'd5;
localparam [5:0] INDEX_PASSED        = 6'd6;
localparam [5:0] INDEX_STORED        = 6'd7;
localparam [5:0] INDEX_RELOADED      = 6'd8;
localparam [5:0] INDEX_ERRORS        = 6'd9;

localparam [2:0]  FUNC_RESET        = 3'd1;
localparam [31:0] CLEAR_DEPTH_RESET = 32'h3F80_0000;

// Synchronizers
wire core_ack_sync;
wire core_running_sync;
wire apb_request_sync;
reg  apb_request;
reg  core_ack;

sync_bit u_ack_sync (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
);

sync_bit u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_running_sync)
);

sync_bit u_request_sync (
    .clk (core_clk),
    .d   (apb_request),
    .q   (apb_request_sync)
);

// APB side
reg        apb_pready_reg;
reg        apb_pslverr_reg;
reg [31:0] apb_prdata_reg;
reg [1:0]  reset_wait;
reg [5:0]  held_index;
reg        held_write;
reg [31:0] held_wdata;
reg [31:0] core_rdata;
reg        core_error;

// An access starts in its access phase, and one whose setup phase fell in
// the last cycle of an APB reset is still taken.
wire access_start = apb_psel & apb_penable & ~apb_request & ~apb_pready_reg;
wire request_start = access_start & core_running_sync & ~core_ack_sync;
wire start_fail = access_start & ~core_running_sync & (reset_wait == 2'd3);
wire request_done = apb_request & core_running_sync & core_ack_sync;
wire request_fail = apb_request & ~core_running_sync;
wire access_fail = start_fail | request_fail;

// The view of the core reset lags by the synchronizer, so right after a
// release it can still read as asserted. An access waits four cycles on it
// before failing, to avoid failing one that starts just after the release.
always @(posedge apb_clk) begin
    if (!apb_rst_n)
        reset_wait <= 2'd0;
    else if (access_start && !core_running_sync && !start_fail)
        reset_wait <= reset_wait + 2'd1;
    else
        reset_wait <= 2'd0;
end

always @(posedge apb_clk) begin
    if (!apb_rst_n)
        apb_request <= 1'b0;
    else if (request_start)
        apb_request <= 1'b1;
    else if (request_done || request_fail)
        apb_request <= 1'b0;
end

// Held command, stable while the request is up
always @(posedge apb_clk) begin
    if (request_start) begin
        held_index <= apb_paddr[7:2];
        held_write <= apb_pwrite;
        held_wdata <= apb_pwdata;
    end
end

// Completion
always @(posedge apb_clk) begin
    if (!apb_rst_n)
        apb_pready_reg <= 1'b0;
    else
        apb_pready_reg <= request_done | access_fail;
end

always @(posedge apb_clk) begin
    if (!apb_rst_n)
        apb_pslverr_reg <= 1'b0;
    else if (request_done)
        apb_pslverr_reg <= core_error;
    else
        apb_pslverr_reg <= access_fail;
end

always @(posedge apb_clk) begin
    if (request_done)
        apb_prdata_reg <= core_rdata;
    else if (access_fail)
        apb_prdata_reg <= 32'd0;
end

// apb_pready falls as soon as the APB reset asserts.
assign apb_pready = apb_pready_reg & apb_rst_n;
assign apb_pslverr = apb_pslverr_reg;
assign apb_prdata = apb_prdata_reg;

// Core side
reg        request_last;
reg        command_valid;
reg [5:0]  command_index;
reg        command_write;
reg [31:0] command_wdata;

// request_last resets to 1, so a request still up from before a core reset
// is not taken. Only a rising request starts an access.
wire command_take = apb_request_sync & ~request_last;

always @(posedge core_clk) begin
    if (!core_rst_n)
        request_last <= 1'b1;
    else
        request_last <= apb_request_sync;
end

always @(posedge core_clk) begin
    if (command_take) begin
        command_index <= held_index;
        command_write <= held_write;
        command_wdata <= held_wdata;
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n)
        command_valid <= 1'b0;
    else
        command_valid <= command_take;
end

// Command decode
wire read_only = (command_index == INDEX_STATUS) | (command_index >= INDEX_QUADS);
wire command_fail = (command_index > INDEX_ERRORS) | (command_write & read_only);
wire write_ok = command_valid & command_write & ~command_fail;

// The write strobes are registered, so that the decode does not sit in
// front of the counter clear and its fanout of 192 flops.
reg func_write;
reg clear_depth_write;
reg counter_clear;
reg command_done;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        func_write <= 1'b0;
        clear_depth_write <= 1'b0;
        counter_clear <= 1'b0;
        command_done <= 1'b0;
    end else begin
        func_write <= write_ok & (command_index == INDEX_FUNC);
        clear_depth_write <= write_ok & (command_index == INDEX_CLEAR_DEPTH);
        counter_clear <= write_ok & (command_index == INDEX_COUNTER_CLEAR);
        command_done <= command_valid;
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n)
        core_ack <= 1'b0;
    else if (command_done)
        core_ack <= 1'b1;
    else if (!apb_request_sync)
        core_ack <= 1'b0;
end

// Registers
reg [2:0]  func_reg;
reg [31:0] clear_depth_reg;

always @(posedge core_clk) begin
    if (!core_rst_n)
        func_reg <= FUNC_RESET;
    else if (func_write)
        func_reg <= command_wdata[2:0];
end

always @(posedge core_clk) begin
    if (!core_rst_n)
        clear_depth_reg <= CLEAR_DEPTH_RESET;
    else if (clear_depth_write)
        clear_depth_reg <= command_wdata;
end

assign func = func_reg;
assign clear_depth = clear_depth_reg;

// The events arrive late in the cycle from the output handshakes, so they
// are registered before the 32-bit adds. The reload event comes registered.
reg       event_quad;
reg       event_culled;
reg [4:0] event_passed;
reg       event_stored;
reg [1:0] event_errors;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        event_quad <= 1'b0;
        event_culled <= 1'b0;
        event_passed <= 5'd0;
        event_stored <= 1'b0;
        event_errors <= 2'd0;
    end else begin
        event_quad <= count_quad;
        event_culled <= count_culled;
        event_passed <= count_passed;
        event_stored <= count_stored;
        event_errors <= count_errors;
    end
end

// Counters
reg [31:0] quads;
reg [31:0] culled;
reg [31:0] passed;
reg [31:0] stored;
reg [31:0] reloaded;
reg [31:0] errors;

always @(posedge core_clk) begin
    if (!core_rst_n || counter_clear) begin
        quads <= 32'd0;
        culled <= 32'd0;
        passed <= 32'd0;
        stored <= 32'd0;
        reloaded <= 32'd0;
        errors <= 32'd0;
    end else begin
        quads <= quads + {31'd0, event_quad};
        culled <= culled + {31'd0, event_culled};
        passed <= passed + {27'd0, event_passed};
        stored <= stored + {31'd0, event_stored};
        reloaded <= reloaded + {31'd0, count_reloaded};
        errors <= errors + {30'd0, event_errors};
    end
end

// Read data, held while the acknowledge is up
reg [31:0] read_word;

always @(*) begin
    case (command_index)
        INDEX_FUNC:        read_word = {29'd0, func_reg};
        INDEX_CLEAR_DEPTH: read_word = clear_depth_reg;
        INDEX_STATUS:      read_word = {29'd0, status};
        INDEX_QUADS:       read_word = quads;
        INDEX_CULLED:      read_word = culled;
        INDEX_PASSED:      read_word = passed;
        INDEX_STORED:      read_word = stored;
        INDEX_RELOADED:    read_word = reloaded;
        INDEX_ERRORS:      read_word = errors;
        default:           read_word = 32'd0;
    endcase
end

always @(posedge core_clk) begin
    if (command_valid) begin
        core_rdata <= (command_write | command_fail) ? 32'd0 : read_word;
        core_error <= command_fail;
    end
end

endmodule
