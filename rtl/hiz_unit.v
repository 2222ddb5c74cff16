// hiz_unit top level
module hiz_unit #(
    parameter LANES = 16
) (
    input          core_clk,
    input          core_rst_n,
    input          apb_clk,
    input          apb_rst_n,

    input          quad_in_valid,
    output         quad_in_ready,
    input  [1:0]   quad_in_op,
    input  [3:0]   quad_in_x,
    input  [3:0]   quad_in_y,
    input  [15:0]  quad_in_coverage,
    input  [511:0] quad_in_depth,

    output         res_out_valid,
    input          res_out_ready,
    output [15:0]  res_out_mask,
    output [3:0]   res_out_x,
    output [3:0]   res_out_y,
    output         res_out_culled,

    output         tile_out_valid,
    input          tile_out_ready,
    output         tile_out_last,
    output [255:0] tile_out_data,

    input          tile_in_valid,
    output         tile_in_ready,
    input          tile_in_last,
    input  [255:0] tile_in_data,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [7:0]   apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

// The credit loop runs from acceptance to the head leaving the queue at the
// end of stage 5, six cycles. Result slots cover the back end from issue to
// the output transfer.
localparam QUEUE_DEPTH = 6;
localparam RESULT_SLOTS = (LANES == 16) ? 4 : 5;

assign scan_out = 8'd0;

// Resets
// The reset gates of quad_in_ready, res_out_valid, tile_out_valid and
// tile_in_ready take port_rst_n[0] to [3], each from a synchronizer of its
// own, so that no gate waits at the end of the buffer tree that carries
// core_rst_sync_n to every register. A port synchronizer may release one
// cycle apart from u_core_reset, which no port can show, since the register
// behind each gate is held low by core_rst_sync_n until after the release.
wire       core_rst_sync_n;
wire [3:0] port_rst_n;
wire       apb_rst_sync_n;
genvar     gate;

reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
);

generate
    for (gate = 0; gate < 4; gate = gate + 1) begin : gen_port_reset
        reset_sync u_reset (
            .clk       (core_clk),
            .rst_n_in  (core_rst_n),
            .test_mode (test_mode),
            .rst_n_out (port_rst_n[gate])
        );
    end
endgenerate

reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
);

// Registers
wire [2:0]  func;
wire [31:0] clear_depth;
wire        count_quad;
wire        count_culled;
wire [4:0]  count_passed;
wire        count_stored;
wire        count_reloaded;
wire [1:0]  count_errors;
wire [2:0]  status;

apb_registers u_apb_registers (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .func           (func),
    .clear_depth    (clear_depth),
    .count_quad     (count_quad),
    .count_culled   (count_culled),
    .count_passed   (count_passed),
    .count_stored   (count_stored),
    .count_reloaded (count_reloaded),
    .count_errors   (count_errors),
    .status         (status)
);

// West port
wire         credit_return;
wire         open_request;
wire         open_resume;
wire         open_pair;
wire [15:0]  open_tile;
wire         open_grant;
wire         close_event;
wire         close_store;
wire         close_pair;
wire         tile_open;
wire         command_error;
wire         s2_valid;
wire         s2_quad;
wire         s2_live;
wire         s2_open;
wire         s2_close;
wire         s2_flag;
wire         s2_pair;
wire [3:0]   s2_x;
wire [3:0]   s2_y;
wire [2:0]   s2_func;
wire [15:0]  s2_coverage;
wire [479:0] s2_depth;

quad_input #(
    .CREDITS (QUEUE_DEPTH)
) u_quad_input (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .gate_rst_n       (port_rst_n[0]),
    .scan_en          (scan_en),
    .quad_in_valid    (quad_in_valid),
    .quad_in_ready    (quad_in_ready),
    .quad_in_op       (quad_in_op),
    .quad_in_x        (quad_in_x),
    .quad_in_y        (quad_in_y),
    .quad_in_coverage (quad_in_coverage),
    .quad_in_depth    (quad_in_depth),
    .func             (func),
    .clear_depth      (clear_depth),
    .credit_return    (credit_return),
    .open_request     (open_request),
    .open_resume      (open_resume),
    .open_pair        (open_pair),
    .open_tile        (open_tile),
    .open_grant       (open_grant),
    .close_event      (close_event),
    .close_store      (close_store),
    .close_pair       (close_pair),
    .tile_open        (tile_open),
    .command_error    (command_error),
    .count_quad       (count_quad),
    .s2_valid         (s2_valid),
    .s2_quad          (s2_quad),
    .s2_live          (s2_live),
    .s2_open          (s2_open),
    .s2_close         (s2_close),
    .s2_flag          (s2_flag),
    .s2_pair          (s2_pair),
    .s2_x             (s2_x),
    .s2_y             (s2_y),
    .s2_func          (s2_func),
    .s2_coverage      (s2_coverage),
    .s2_depth         (s2_depth)
);

// Depth range
wire         s3_valid;
wire         s3_live;
wire         s3_pair;
wire [5:0]   s3_block;
wire         s4_valid;
wire         s4_quad;
wire         s4_live;
wire         s4_open;
wire         s4_close;
wire         s4_flag;
wire         s4_pair;
wire [3:0]   s4_x;
wire [3:0]   s4_y;
wire [3:0]   s4_quarter;
wire [2:0]   s4_func;
wire [15:0]  s4_coverage;
wire [479:0] s4_depth;
wire [19:0]  s4_low;
wire [20:0]  s4_top;
wire [19:0]  s4_high;

depth_range u_depth_range (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .s2_valid    (s2_valid),
    .s2_quad     (s2_quad),
    .s2_live     (s2_live),
    .s2_open     (s2_open),
    .s2_close    (s2_close),
    .s2_flag     (s2_flag),
    .s2_pair     (s2_pair),
    .s2_x        (s2_x),
    .s2_y        (s2_y),
    .s2_func     (s2_func),
    .s2_coverage (s2_coverage),
    .s2_depth    (s2_depth),
    .s3_valid    (s3_valid),
    .s3_live     (s3_live),
    .s3_pair     (s3_pair),
    .s3_block    (s3_block),
    .s4_valid    (s4_valid),
    .s4_quad     (s4_quad),
    .s4_live     (s4_live),
    .s4_open     (s4_open),
    .s4_close    (s4_close),
    .s4_flag     (s4_flag),
    .s4_pair     (s4_pair),
    .s4_x        (s4_x),
    .s4_y        (s4_y),
    .s4_quarter  (s4_quarter),
    .s4_func     (s4_func),
    .s4_coverage (s4_coverage),
    .s4_depth    (s4_depth),
    .s4_low      (s4_low),
    .s4_top      (s4_top)
);

// Summaries
wire [59:0] front_range;
wire [63:0] front_mask;
wire        s4_reject;
wire        merge_valid;
wire        merge_pair;
wire [5:0]  merge_block;
wire [59:0] merge_range;
wire [63:0] merge_mask;
wire        pair_clear;
wire        summary_read;
wire        summary_pair;
wire [5:0]  summary_block;
wire [59:0] summary_range;
wire [63:0] summary_mask;
wire        reload_write;
wire        reload_pair;
wire [5:0]  reload_block;
wire [59:0] reload_range;
wire [63:0] reload_mask;

block_test u_block_test (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .s3_valid    (s3_valid),
    .s3_live     (s3_live),
    .s3_pair     (s3_pair),
    .s3_block    (s3_block),
    .front_range (front_range),
    .front_mask  (front_mask),
    .s4_valid    (s4_valid),
    .s4_live     (s4_live),
    .s4_pair     (s4_pair),
    .s4_x        (s4_x),
    .s4_y        (s4_y),
    .s4_quarter  (s4_quarter),
    .s4_func     (s4_func),
    .s4_coverage (s4_coverage),
    .s4_low      (s4_low),
    .s4_top      (s4_top),
    .s4_high     (s4_high),
    .s4_reject   (s4_reject),
    .merge_valid (merge_valid),
    .merge_pair  (merge_pair),
    .merge_block (merge_block),
    .merge_range (merge_range),
    .merge_mask  (merge_mask)
);

summary_store u_summary_store (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .front_valid     (s2_valid),
    .front_live      (s2_live),
    .front_pair      (s2_pair),
    .front_block     ({s2_y[3:1], s2_x[3:1]}),
    .front_range     (front_range),
    .front_mask      (front_mask),
    .merge_write     (merge_valid),
    .merge_pair      (merge_pair),
    .merge_block     (merge_block),
    .merge_range     (merge_range),
    .merge_mask      (merge_mask),
    .stream_read     (summary_read),
    .stream_pair     (summary_pair),
    .stream_block    (summary_block),
    .stream_range    (summary_range),
    .stream_mask     (summary_mask),
    .reload_write    (reload_write),
    .reload_pair     (reload_pair),
    .reload_block    (reload_block),
    .reload_range    (reload_range),
    .reload_mask     (reload_mask),
    .pair_clear      (pair_clear),
    .pair_clear_pair (open_pair),
    .code_valid      (s4_valid),
    .code_open       (s4_open),
    .code_pair       (s4_pair),
    .code_floor      (s4_low),
    .code_ceil       (s4_high)
);

// Queue and issue
wire         bank_ready;
wire         bank_open_ok;
wire         bank_close_ok;
wire         result_space;
wire         issue_fire;
wire         issue_quad;
wire         issue_tested;
wire         issue_close;
wire         issue_flag;
wire [3:0]   issue_x;
wire [3:0]   issue_y;
wire [2:0]   issue_func;
wire [15:0]  issue_coverage;
wire [479:0] issue_depth;
wire         issue_valid_tested;
wire         open_fire;
wire         discard_fire;
wire         result_issue;

quad_queue #(
    .LANES (LANES),
    .DEPTH (QUEUE_DEPTH)
) u_quad_queue (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .s4_valid           (s4_valid),
    .s4_quad            (s4_quad),
    .s4_live            (s4_live),
    .s4_open            (s4_open),
    .s4_close           (s4_close),
    .s4_flag            (s4_flag),
    .s4_x               (s4_x),
    .s4_y               (s4_y),
    .s4_func            (s4_func),
    .s4_coverage        (s4_coverage),
    .s4_depth           (s4_depth),
    .s4_reject          (s4_reject),
    .credit_return      (credit_return),
    .bank_ready         (bank_ready),
    .bank_open_ok       (bank_open_ok),
    .bank_close_ok      (bank_close_ok),
    .result_space       (result_space),
    .issue_fire         (issue_fire),
    .issue_quad         (issue_quad),
    .issue_tested       (issue_tested),
    .issue_close        (issue_close),
    .issue_flag         (issue_flag),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_func         (issue_func),
    .issue_coverage     (issue_coverage),
    .issue_depth        (issue_depth),
    .issue_valid_tested (issue_valid_tested),
    .open_fire          (open_fire),
    .discard_fire       (discard_fire),
    .result_issue       (result_issue)
);

// Lanes and banks
wire         lane_read;
wire [7:0]   lane_read_address;
wire         lane_write;
wire [7:0]   lane_write_address;
wire [511:0] lane_write_data;
wire [511:0] bank_word;
wire         bank_take;
wire         bank_hit;
wire [119:0] bank_clear;
wire [511:0] bank_data;
wire         result_valid;
wire [15:0]  result_mask;
wire [3:0]   result_x;
wire [3:0]   result_y;
wire         result_culled;
wire         close_arrive;
wire         close_arrive_store;
wire         bank_apply;
wire         stream_owner;
wire         bank_read;
wire         bank_write;
wire         bank_half;
wire [7:0]   bank_address;
wire [255:0] bank_write_data;

depth_lanes #(
    .LANES (LANES)
) u_depth_lanes (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .issue_fire         (issue_fire),
    .issue_quad         (issue_quad),
    .issue_tested       (issue_tested),
    .issue_close        (issue_close),
    .issue_flag         (issue_flag),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_func         (issue_func),
    .issue_coverage     (issue_coverage),
    .issue_depth        (issue_depth),
    .issue_valid_tested (issue_valid_tested),
    .lane_read          (lane_read),
    .lane_read_address  (lane_read_address),
    .lane_write         (lane_write),
    .lane_write_address (lane_write_address),
    .lane_write_data    (lane_write_data),
    .bank_word          (bank_word),
    .bank_take          (bank_take),
    .bank_hit           (bank_hit),
    .bank_clear         (bank_clear),
    .bank_data          (bank_data),
    .result_valid       (result_valid),
    .result_mask        (result_mask),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_culled      (result_culled),
    .close_arrive       (close_arrive),
    .close_store        (close_arrive_store)
);

depth_banks u_depth_banks (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .stream_owner       (stream_owner),
    .lane_read          (lane_read),
    .lane_read_address  (lane_read_address),
    .lane_write         (lane_write),
    .lane_write_address (lane_write_address),
    .lane_write_data    (lane_write_data),
    .stream_read        (bank_read),
    .stream_write       (bank_write),
    .stream_half        (bank_half),
    .stream_address     (bank_address),
    .stream_data        (bank_write_data),
    .open_fire          (open_fire),
    .open_depth         (issue_depth[29:0]),
    .bank_apply         (bank_apply),
    .bank_word          (bank_word),
    .bank_take          (bank_take),
    .bank_hit           (bank_hit),
    .bank_clear         (bank_clear)
);

// Tile link
tile_streamer u_tile_streamer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .out_gate_rst_n   (port_rst_n[2]),
    .in_gate_rst_n    (port_rst_n[3]),
    .scan_en          (scan_en),
    .tile_out_valid   (tile_out_valid),
    .tile_out_ready   (tile_out_ready),
    .tile_out_last    (tile_out_last),
    .tile_out_data    (tile_out_data),
    .tile_in_valid    (tile_in_valid),
    .tile_in_ready    (tile_in_ready),
    .tile_in_last     (tile_in_last),
    .tile_in_data     (tile_in_data),
    .open_request     (open_request),
    .open_resume      (open_resume),
    .open_pair        (open_pair),
    .open_tile        (open_tile),
    .open_grant       (open_grant),
    .pair_clear       (pair_clear),
    .close_event      (close_event),
    .close_store      (close_store),
    .close_pair       (close_pair),
    .tile_open        (tile_open),
    .command_error    (command_error),
    .s4_valid         (s4_valid),
    .s4_close         (s4_close),
    .s4_flag          (s4_flag),
    .s4_pair          (s4_pair),
    .summary_read     (summary_read),
    .summary_pair     (summary_pair),
    .summary_block    (summary_block),
    .summary_range    (summary_range),
    .summary_mask     (summary_mask),
    .reload_write     (reload_write),
    .reload_pair      (reload_pair),
    .reload_block     (reload_block),
    .reload_range     (reload_range),
    .reload_mask      (reload_mask),
    .open_fire        (open_fire),
    .open_fire_resume   (issue_flag),
    .discard_fire       (discard_fire),
    .close_arrive       (close_arrive),
    .close_arrive_store (close_arrive_store),
    .bank_ready       (bank_ready),
    .bank_open_ok     (bank_open_ok),
    .bank_close_ok    (bank_close_ok),
    .bank_apply       (bank_apply),
    .stream_owner     (stream_owner),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .bank_half        (bank_half),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_data        (bank_data),
    .count_stored     (count_stored),
    .count_reloaded   (count_reloaded),
    .count_errors     (count_errors),
    .status           (status)
);

// Results
result_output #(
    .SLOTS (RESULT_SLOTS)
) u_result_output (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .gate_rst_n     (port_rst_n[1]),
    .result_issue   (result_issue),
    .result_space   (result_space),
    .result_valid   (result_valid),
    .result_mask    (result_mask),
    .result_x       (result_x),
    .result_y       (result_y),
    .result_culled  (result_culled),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (res_out_ready),
    .res_out_mask   (res_out_mask),
    .res_out_x      (res_out_x),
    .res_out_y      (res_out_y),
    .res_out_culled (res_out_culled),
    .count_culled   (count_culled),
    .count_passed   (count_passed)
);

endmodule
