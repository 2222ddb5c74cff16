# Fill, final database, parasitics, reports and GDS

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/5_4_eco.odb
source flow/setup.tcl

file mkdir $build/reports

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each Vt needs its own, so the kit's whole list is used rather than the set-up's LVT one.
filler_placement [lsearch -all -inline $kit(FILL_CELLS) FILLER*]
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Parasitics
# The kit has one set of extraction rules, read into each corner separately. With a single
# read_spef the fast corner takes the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints

# Reports
utl::teeFileBegin $build/reports/6_final.txt
foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts "worst slack $side [sta::format_time [sta::worst_slack_scene $scene $side] 2] ($corner)"
    puts "tns $side [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2] ($corner)"
}
report_design_area
report_cell_usage
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
utl::teeFileEnd
utl::redirectFileBegin $build/reports/6_final_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
utl::redirectFileEnd

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' GDS as instances.
# The .lyt names its LEFs relative to the DEF's folder, else the vias are lost with only a
# warning. The fakeram and fakeregfile views have no layout and stay empty.
set flow_home [file dirname [file dirname $kit(PLATFORM_DIR)]]
set technology $build/objects/klayout.lyt
file mkdir $build/objects
exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $kit(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $technology \
    --lef-files $kit(TECH_LEF) $kit(SC_LEF) {*}$kit(ADDITIONAL_LEFS) \
    --reference-dir $build

set cell_gds {}
foreach vt {L R SL} {
    lappend cell_gds $kit(PLATFORM_DIR)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[catch {exec klayout -zz \
        -rd design_name=hiz_unit \
        -rd in_def=$build/6_final.def \
        -rd in_files=[join $cell_gds " "] \
        -rd seal_file= \
        -rd out_file=$build/6_final.gds \
        -rd tech_file=$technology \
        -rd layer_map= \
        -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr} message]} {
    utl::error FLW 50 "GDS merge failed: $message"
}
