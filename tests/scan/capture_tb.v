`timescale 1ns/1ps
// Scan capture testbench: the gate-level hiz_unit against its RTL from the same loaded state
module capture_tb;

localparam PERIOD = 10;
localparam REPORT_LIMIT = 20;

reg gates_core_clk = 1'b0;
reg gates_apb_clk = 1'b0;
reg rtl_core_clk = 1'b0;
reg rtl_apb_clk = 1'b0;
reg scan_en = 1'b1;
reg [7:0] scan_in = 8'd0;
wire [7:0] scan_out;

// Functional inputs
// Both copies see the same random inputs in the capture cycle, with both resets inactive and
// test_mode high as on the tester.
reg         quad_in_valid;
reg  [1:0]  quad_in_op;
reg  [3:0]  quad_in_x;
reg  [3:0]  quad_in_y;
reg  [15:0] quad_in_coverage;
reg  [511:0] quad_in_depth;
reg         res_out_ready;
reg         tile_out_ready;
reg         tile_in_valid;
reg         tile_in_last;
reg  [255:0] tile_in_data;
reg         apb_psel;
reg         apb_penable;
reg         apb_pwrite;
reg  [7:0]  apb_paddr;
reg  [31:0] apb_pwdata;

// Ports that both copies share
`define SHARED_PORTS \
    .core_rst_n       (1'b1), \
    .apb_rst_n        (1'b1), \
    .quad_in_valid    (quad_in_valid), \
    .quad_in_ready    (), \
    .quad_in_op       (quad_in_op), \
    .quad_in_x        (quad_in_x), \
    .quad_in_y        (quad_in_y), \
    .quad_in_coverage (quad_in_coverage), \
    .quad_in_depth    (quad_in_depth), \
    .res_out_valid    (), \
    .res_out_ready    (res_out_ready), \
    .res_out_mask     (), \
    .res_out_x        (), \
    .res_out_y        (), \
    .res_out_culled   (), \
    .tile_out_valid   (), \
    .tile_out_ready   (tile_out_ready), \
    .tile_out_last    (), \
    .tile_out_data    (), \
    .tile_in_valid    (tile_in_valid), \
    .tile_in_ready    (), \
    .tile_in_last     (tile_in_last), \
    .tile_in_data     (tile_in_data), \
    .apb_psel         (apb_psel), \
    .apb_penable      (apb_penable), \
    .apb_pwrite       (apb_pwrite), \
    .apb_paddr        (apb_paddr), \
    .apb_pwdata       (apb_pwdata), \
    .apb_prdata       (), \
    .apb_pready       (), \
    .apb_pslverr      (), \
    .test_mode        (1'b1)

hiz_unit_gates gates (
    `SHARED_PORTS,
    .core_clk         (gates_core_clk),
    .apb_clk          (gates_apb_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
);

hiz_unit rtl (
    `SHARED_PORTS,
    .core_clk         (rtl_core_clk),
    .apb_clk          (rtl_apb_clk),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
);

integer seed;
integer first_seed;
integer word;
reg [127:0] fill;
reg [863:0] inputs;

`include "capture_sizes.vh"

integer chain_length [0:CHAINS-1];

// Per chain, bit p is flop p counted from scan_in.
reg [LONGEST:1] load_state [0:CHAINS-1];
reg [LONGEST:1] load_parity [0:CHAINS-1];
reg [LONGEST:1] out_parity [0:CHAINS-1];
reg [LONGEST:1] mapped [0:CHAINS-1];
reg [LONGEST:1] fixed_mask [0:CHAINS-1];
reg [LONGEST:1] fixed_value [0:CHAINS-1];
reg [LONGEST:1] expected [0:CHAINS-1];
reg [LONGEST:1] captured [0:CHAINS-1];

integer chain;
integer position;
integer edge_count;
integer load_errors [0:CHAINS-1];
integer capture_errors [0:CHAINS-1];
integer unload_errors [0:CHAINS-1];
integer unknown [0:CHAINS-1];
integer compared [0:CHAINS-1];
integer reports;
integer failures;
reg bit_out;

`include "capture_chains.vh"

// One high phase of the chosen clocks, on the netlist alone or on both copies, then a low phase
task pulse(input core, input apb, input both_copies);
begin
    gates_core_clk = core;
    gates_apb_clk = apb;
    rtl_core_clk = core & both_copies;
    rtl_apb_clk = apb & both_copies;
    #(PERIOD / 2);
    {gates_core_clk, gates_apb_clk, rtl_core_clk, rtl_apb_clk} = 4'b0000;
    #(PERIOD / 2);
end
endtask

task report(input [8*8:1] stage, input integer chain, input integer position, input value, input wanted);
begin
    if (reports < REPORT_LIMIT)
        $display("MISMATCH %0s chain %0d flop %0d: %b, RTL %b", stage, chain, position, value, wanted);
    reports = reports + 1;
end
endtask

// Counter wrap, read from the RTL copy
task check_counter(input [8*8:1] name, input [31:0] value, input [31:0] wanted);
begin
    if (value !== wanted) begin
        $display("counter %0s is %h after the capture, expected %h", name, value, wanted);
        failures = failures + 1;
    end else begin
        $display("counter %0s wrapped from ffffffff to %h", name, value);
    end
end
endtask

initial begin
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    first_seed = seed;
    failures = 0;
    reports = 0;
    chain_setup;

    // Loaded state
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        load_errors[chain] = 0;
        capture_errors[chain] = 0;
        unload_errors[chain] = 0;
        unknown[chain] = 0;
        compared[chain] = 0;
        for (position = 1; position <= LONGEST; position = position + 1)
            load_state[chain][position] = fixed_mask[chain][position] ? fixed_value[chain][position] : $random(seed);
    end
    for (word = 0; word < 27; word = word + 1)
        inputs[32 * word +: 32] = $random(seed);
    {quad_in_valid, quad_in_op, quad_in_x, quad_in_y, quad_in_coverage, quad_in_depth, res_out_ready,
     tile_out_ready, tile_in_valid, tile_in_last, tile_in_data, apb_psel, apb_penable, apb_pwrite,
     apb_paddr, apb_pwdata} = inputs[841:0];

    // Load
    // The bit shifted in before edge e reaches flop LONGEST - e, inverted once for every
    // inversion before that flop's D.
    for (edge_count = 0; edge_count < LONGEST; edge_count = edge_count + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            position = LONGEST - edge_count;
            if (position <= chain_length[chain])
                scan_in[chain] = load_state[chain][position] ^ load_parity[chain][position];
            else
                scan_in[chain] = 1'b0;
        end
        #(PERIOD / 2);
        pulse(1, 1, 0);
    end
    gates_state;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (position = 1; position <= chain_length[chain]; position = position + 1)
            if (captured[chain][position] !== load_state[chain][position]) begin
                report("load", chain, position, captured[chain][position], load_state[chain][position]);
                load_errors[chain] = load_errors[chain] + 1;
            end

    // Same state in the RTL copy, and the same macro contents in both
    rtl_deposit;
    macro_setup;
    scan_en = 1'b0;
    #(PERIOD / 2);

    // Capture: one core_clk edge, then one apb_clk edge, on both copies
    pulse(1, 0, 1);
    pulse(0, 1, 1);

    rtl_expected;
    gates_state;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (position = 1; position <= chain_length[chain]; position = position + 1)
            if (mapped[chain][position]) begin
                compared[chain] = compared[chain] + 1;
                if (expected[chain][position] !== 1'b0 && expected[chain][position] !== 1'b1)
                    unknown[chain] = unknown[chain] + 1;
                else if (captured[chain][position] !== expected[chain][position]) begin
                    report("capture", chain, position, captured[chain][position], expected[chain][position]);
                    capture_errors[chain] = capture_errors[chain] + 1;
                end
            end
    check_counter("QUADS", rtl.u_apb_registers.quads, 32'd0);
    check_counter("CULLED", rtl.u_apb_registers.culled, 32'd0);
    check_counter("PASSED", rtl.u_apb_registers.passed, 32'd15);
    check_counter("STORED", rtl.u_apb_registers.stored, 32'd0);
    check_counter("RELOADED", rtl.u_apb_registers.reloaded, 32'd0);
    check_counter("ERRORS", rtl.u_apb_registers.errors, 32'd2);

    // Unload
    // After k edges scan_out shows flop length - k, with the inversions after its D.
    scan_en = 1'b1;
    for (edge_count = 0; edge_count < LONGEST; edge_count = edge_count + 1) begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            position = chain_length[chain] - edge_count;
            if (position >= 1 && mapped[chain][position] && (expected[chain][position] === 1'b0 || expected[chain][position] === 1'b1)) begin
                bit_out = expected[chain][position] ^ out_parity[chain][position];
                if (scan_out[chain] !== bit_out) begin
                    report("unload", chain, position, scan_out[chain] ^ out_parity[chain][position], expected[chain][position]);
                    unload_errors[chain] = unload_errors[chain] + 1;
                end
            end
        end
        #(PERIOD / 2 - 1);
        pulse(1, 1, 0);
    end

    // Result
    $display("chain  flops  compared  unknown  load  capture  unload  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (load_errors[chain] || capture_errors[chain] || unload_errors[chain] || unknown[chain] || compared[chain] == 0)
            failures = failures + 1;
        $display("%5d  %5d  %8d  %7d  %4d  %7d  %6d  %0s", chain, chain_length[chain], compared[chain], unknown[chain],
                 load_errors[chain], capture_errors[chain], unload_errors[chain],
                 (load_errors[chain] || capture_errors[chain] || unload_errors[chain] || unknown[chain] || compared[chain] == 0) ? "FAIL" : "PASS");
    end
    $display("%0d flops not mapped to an RTL register, seed %0d", UNMAPPED, first_seed);
    if (failures)
        $display("CAPTURE FAIL");
    else
        $display("CAPTURE PASS");
    $finish;
end

endmodule
