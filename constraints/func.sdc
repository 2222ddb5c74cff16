# hiz_unit functional mode, in ps and fF
source /opt/signoff/sdc.tcl

set core_period 1000
set apb_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Sign-off holds the test inputs at their functional value, and scan_out then reads 0 as the
# RTL has it. The flow sets free_test_pins and times them instead, so that the shift paths get
# hold repair from the same constraints.
if {![info exists ::free_test_pins]} {
    # functional mode by definition
    set_case_analysis 0 [get_ports scan_en]
    # functional mode by definition
    set_case_analysis 0 [get_ports test_mode]
    # the chains shift only with scan_en high, so their inputs are unused here
    set_case_analysis 0 [get_ports scan_in]
}

source constraints/common.tcl

# core_clk
set outside [at_mean_arrival core_clk]

# quad input, west
set quad_inputs [get_ports {quad_in_valid quad_in_op quad_in_x quad_in_y quad_in_coverage quad_in_depth}]
set_input_delay {*}$outside -max 450 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 450 [get_ports quad_in_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_in_ready]

# result output, east
set result_outputs [get_ports {res_out_valid res_out_mask res_out_x res_out_y res_out_culled}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 500 [get_ports res_out_ready]
set_input_delay {*}$outside -min 0 [get_ports res_out_ready]

# tile store and reload, north
set tile_outputs [get_ports {tile_out_valid tile_out_last tile_out_data tile_in_ready}]
set tile_inputs [get_ports {tile_out_ready tile_in_valid tile_in_last tile_in_data}]
set_output_delay {*}$outside -max 550 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
set_input_delay {*}$outside -max 550 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# core reset, south
set_input_delay {*}$outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains 0 to 6, south, in the flow only
if {[info exists ::free_test_pins]} {
    set core_scan_in {}
    set core_scan_out {}
    foreach chain {0 1 2 3 4 5 6} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
    set_input_delay {*}$outside -max 0 [get_ports $core_scan_in]
    set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
    set_output_delay {*}$outside -max 0 [get_ports $core_scan_out]
    set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
}

# apb_clk
set outside [at_mean_arrival apb_clk]

# registers, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# register reset, south
set_input_delay {*}$outside -max 0 [get_ports apb_rst_n]
set_input_delay {*}$outside -min 0 [get_ports apb_rst_n]

# scan chain 7 and test pins, south, in the flow only
# The test pins are static and switch between shift cycles, so the flow gives their paths the
# shift cycle less its 4 ns port budget.
if {[info exists ::free_test_pins]} {
    set_input_delay {*}$outside -max 0 [get_ports {scan_in[7]}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$outside -max 0 [get_ports {scan_out[7]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    # static test pins, settled within one shift cycle
    set_max_delay 6000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}
