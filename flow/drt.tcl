# Detailed route

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/5_1_grt.odb
source flow/setup.tcl

file mkdir $build/reports

if {![grt::have_routes]} {
    utl::error FLW 40 "5_1_grt.odb has no global routes"
}

# Route
set drc_report $build/reports/5_2_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -output_maze $build/reports/5_2_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas

# Router markers
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "drc violations $markers"

# The database goes out before extraction, which drops the router's patches.
write_db $build/5_2_route.odb
if {![design_is_routed]} {
    utl::error FLW 41 "5_2_route.odb has unrouted nets"
}

# Timing on extracted parasitics
# The kit has one set of extraction rules, read into each corner separately. With a single
# read_spef the fast corner takes the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $build/5_2_route.spef
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
read_constraints

utl::teeFileBegin $build/reports/5_2_route.txt
foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts "worst slack $side [sta::format_time [sta::worst_slack_scene $scene $side] 2] ($corner)"
    puts "tns $side [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2] ($corner)"
}
report_design_area
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
