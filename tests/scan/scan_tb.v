`timescale 1ns/1ps
// Scan shift testbench for the gate-level hiz_unit, with the chains traced by trace.tcl
module scan_tb;

localparam CHAINS = 8;
localparam PERIOD = 10;
localparam MARGIN = 32;
localparam MARKER_BITS = 8;

reg core_clk = 1'b0;
reg apb_clk = 1'b0;
reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;

// Shift mode
// scan_en and test_mode are high as in the shift constraints, and both resets are held
// inactive. Every other input is held at 0 to keep unknowns out of the functional logic.
hiz_unit dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .apb_clk          (apb_clk),
    .apb_rst_n        (1'b1),
    .quad_in_valid    (1'b0),
    .quad_in_ready    (),
    .quad_in_op       (2'd0),
    .quad_in_x        (4'd0),
    .quad_in_y        (4'd0),
    .quad_in_coverage (16'd0),
    .quad_in_depth    (512'd0),
    .res_out_valid    (),
    .res_out_ready    (1'b0),
    .res_out_mask     (),
    .res_out_x        (),
    .res_out_y        (),
    .res_out_culled   (),
    .tile_out_valid   (),
    .tile_out_ready   (1'b0),
    .tile_out_last    (),
    .tile_out_data    (),
    .tile_in_valid    (1'b0),
    .tile_in_ready    (),
    .tile_in_last     (1'b0),
    .tile_in_data     (256'd0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (8'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
);

// Chains
reg chain_traced [0:CHAINS-1];
integer chain_length [0:CHAINS-1];
integer chain_inversions [0:CHAINS-1];
reg [8*32:1] chain_clock [0:CHAINS-1];
integer loose_flops;

// Pattern
// Each chain gets a marker with its number in it, then 0011 repeated, so that a wrong delay,
// polarity or swapped chain shows and every flop sees both values and both transitions.
function pattern(input integer chain, input integer index);
    reg [MARKER_BITS-1:0] marker;
    begin
        marker = {4'b1110, chain[2:0], 1'b1};
        if (index < MARKER_BITS)
            pattern = marker[MARKER_BITS-1-index];
        else
            pattern = index[1];
    end
endfunction

// Checks
integer edges = 0;
integer samples [0:CHAINS-1];
integer unknown_samples [0:CHAINS-1];
integer wrong_samples [0:CHAINS-1];
integer unknown_flops [0:CHAINS-1];
integer wrong_flops [0:CHAINS-1];
integer chain;

task check_flop(input integer chain, input integer position, input inverted, input value);
    reg expected;
    begin
        expected = pattern(chain, edges - position) ^ inverted;
        if (value !== 1'b0 && value !== 1'b1) begin
            if (unknown_flops[chain] == 0)
                $display("chain %0d: flop %0d is %b after loading", chain, position, value);
            unknown_flops[chain] = unknown_flops[chain] + 1;
        end else if (value !== expected) begin
            if (wrong_flops[chain] == 0)
                $display("chain %0d: flop %0d is %b after loading, expected %b", chain, position, value, expected);
            wrong_flops[chain] = wrong_flops[chain] + 1;
        end
    end
endtask

task check_outputs;
    reg expected;
    integer chain;
    begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_traced[chain] && edges >= chain_length[chain]) begin
                expected = pattern(chain, edges - chain_length[chain]) ^ chain_inversions[chain][0];
                samples[chain] = samples[chain] + 1;
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                    if (unknown_samples[chain] == 0)
                        $display("chain %0d: scan_out is %b after %0d edges", chain, scan_out[chain], edges);
                    unknown_samples[chain] = unknown_samples[chain] + 1;
                end else if (scan_out[chain] !== expected) begin
                    if (wrong_samples[chain] == 0)
                        $display("chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain], edges, expected);
                    wrong_samples[chain] = wrong_samples[chain] + 1;
                end
            end
        end
    end
endtask

`include "scan_chains.vh"

// Shift
// Every flop is read once the longest chain is loaded, and MARGIN more edges bring the marker
// and the first 0011 groups out of it. scan_in changes with the clocks low and scan_out is read
// late in the high phase, when the zero-delay netlist has settled.
integer longest;
integer total_edges;
integer failures;

initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        samples[chain] = 0;
        unknown_samples[chain] = 0;
        wrong_samples[chain] = 0;
        unknown_flops[chain] = 0;
        wrong_flops[chain] = 0;
        if (chain_length[chain] > longest)
            longest = chain_length[chain];
    end
    total_edges = longest + MARGIN;

    while (edges < total_edges) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = pattern(chain, edges);
        #(PERIOD / 2);
        core_clk = 1'b1;
        apb_clk = 1'b1;
        edges = edges + 1;
        #(PERIOD / 2 - 1);
        check_outputs;
        if (edges == longest)
            check_flops;
        #1;
        core_clk = 1'b0;
        apb_clk = 1'b0;
    end

    // Result
    failures = 0;
    $display("chain  flops  inversions  clock     result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!chain_traced[chain]) begin
            $display("%5d  %5d  %10s  %-8s  FAIL (trace)", chain, chain_length[chain], "-", "-");
            failures = failures + 1;
        end else if (samples[chain] <= MARGIN || unknown_samples[chain] || wrong_samples[chain]
                     || unknown_flops[chain] || wrong_flops[chain]) begin
            $display("%5d  %5d  %10d  %-8s  FAIL (%0d samples, %0d unknown, %0d wrong, flops %0d unknown, %0d wrong)",
                     chain, chain_length[chain], chain_inversions[chain], chain_clock[chain], samples[chain],
                     unknown_samples[chain], wrong_samples[chain], unknown_flops[chain], wrong_flops[chain]);
            failures = failures + 1;
        end else begin
            $display("%5d  %5d  %10d  %-8s  PASS", chain, chain_length[chain], chain_inversions[chain], chain_clock[chain]);
        end
    end
    if (loose_flops) begin
        $display("%0d scan flops are on no chain", loose_flops);
        failures = failures + 1;
    end
    $display("%0d edges at %0d ns", total_edges, PERIOD);
    if (failures)
        $display("SCAN FAIL");
    else
        $display("SCAN PASS");
    $finish;
end

endmodule
