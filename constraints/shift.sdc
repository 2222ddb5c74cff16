# hiz_unit scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

set core_period 10000
set apb_period 10000

# Clocks
# Both clocks shift at 100 MHz, each from its own pin.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# shift mode by definition
set_case_analysis 1 [get_ports scan_en]
# shift mode by definition
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# Every port has 4 ns in this mode.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk
set outside [at_mean_arrival core_clk]

# quad input, result output, tile links, core reset, test pins and chains 0 to 6
set core_inputs [get_ports [concat {quad_in_valid quad_in_op quad_in_x quad_in_y quad_in_coverage quad_in_depth
    res_out_ready tile_out_ready tile_in_valid tile_in_last tile_in_data core_rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {quad_in_ready res_out_valid res_out_mask res_out_x res_out_y res_out_culled
    tile_out_valid tile_out_last tile_out_data tile_in_ready} $core_scan_out]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# apb_clk
set outside [at_mean_arrival apb_clk]

# registers, register reset and chain 7
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_rst_n scan_in[7]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
