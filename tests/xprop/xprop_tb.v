`timescale 1ps/1ps
// Four-state check that the control outputs of hiz_unit are known after both resets
module xprop_tb;

// Clocks, asynchronous to each other
reg core_clk = 1'b0;
reg apb_clk = 1'b0;

always #500 core_clk = ~core_clk;

initial begin
    #1370;
    forever #5000 apb_clk = ~apb_clk;
end

// Idle inputs
reg         core_rst_n;
reg         apb_rst_n;
wire        quad_in_ready;
wire        res_out_valid;
wire [15:0] res_out_mask;
wire [3:0]  res_out_x;
wire [3:0]  res_out_y;
wire        res_out_culled;
wire        tile_out_valid;
wire        tile_out_last;
wire [255:0] tile_out_data;
wire        tile_in_ready;
wire [31:0] apb_prdata;
wire        apb_pready;
wire        apb_pslverr;
wire [7:0]  scan_out;

hiz_unit dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .quad_in_valid    (1'b0),
    .quad_in_ready    (quad_in_ready),
    .quad_in_op       (2'd0),
    .quad_in_x        (4'd0),
    .quad_in_y        (4'd0),
    .quad_in_coverage (16'd0),
    .quad_in_depth    (512'd0),
    .res_out_valid    (res_out_valid),
    .res_out_ready    (1'b1),
    .res_out_mask     (res_out_mask),
    .res_out_x        (res_out_x),
    .res_out_y        (res_out_y),
    .res_out_culled   (res_out_culled),
    .tile_out_valid   (tile_out_valid),
    .tile_out_ready   (1'b1),
    .tile_out_last    (tile_out_last),
    .tile_out_data    (tile_out_data),
    .tile_in_valid    (1'b0),
    .tile_in_ready    (tile_in_ready),
    .tile_in_last     (1'b0),
    .tile_in_data     (256'd0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (8'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
);

// Resets
// Both are asserted from time 0 for the specification's minimum length of
// 60 ns. +reset_ns=N changes the length, and 0 leaves them never asserted.
localparam MINIMUM_RESET_PS = 60000;
integer reset_ns;
integer cycles;
reg checking = 1'b0;

initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns))
        reset_ns = 60;
    if (!$value$plusargs("cycles=%d", cycles))
        cycles = 2000;
    core_rst_n = (reset_ns == 0);
    apb_rst_n = (reset_ns == 0);
    if (reset_ns > 0) begin
        #(reset_ns * 1000);
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
    end
end

initial begin
    #MINIMUM_RESET_PS;
    checking = 1'b1;
end

// Checks
integer unknown_samples = 0;
integer core_samples = 0;
integer apb_samples = 0;
reg [7:0] reported = 8'd0;

task check_known(input value, input integer index, input [8*16-1:0] name);
    begin
        if (value !== 1'b0 && value !== 1'b1) begin
            unknown_samples = unknown_samples + 1;
            if (!reported[index])
                $display("XPROP FAIL %0s is %b at %0d ns", name, value, $time / 1000);
            reported[index] = 1'b1;
        end
    end
endtask

always @(negedge core_clk) begin
    if (checking) begin
        core_samples = core_samples + 1;
        check_known(quad_in_ready, 0, "quad_in_ready");
        check_known(res_out_valid, 1, "res_out_valid");
        check_known(res_out_culled, 2, "res_out_culled");
        check_known(tile_out_valid, 3, "tile_out_valid");
        check_known(tile_out_last, 7, "tile_out_last");
        check_known(tile_in_ready, 4, "tile_in_ready");
    end
end

always @(negedge apb_clk) begin
    if (checking) begin
        apb_samples = apb_samples + 1;
        check_known(apb_pready, 5, "apb_pready");
        check_known(apb_pslverr, 6, "apb_pslverr");
    end
end

// Result
initial begin
    #MINIMUM_RESET_PS;
    repeat (cycles)
        @(posedge core_clk);
    if (unknown_samples == 0)
        $display("XPROP PASS %0d core and %0d apb samples", core_samples, apb_samples);
    else
        $display("XPROP FAIL %0d unknown samples", unknown_samples);
    $finish;
end

endmodule
