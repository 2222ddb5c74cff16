# Global route, repair on routed parasitics, antennas

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl

set block [ord::get_db_block]
file mkdir $build/reports

proc report_margins {label} {
    foreach {corner side} {slow max fast min} {
        set scene [sta::find_scene $corner]
        set slack [sta::format_time [sta::worst_slack_scene $scene $side] 2]
        set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2]
        puts "$label: $corner $side slack $slack tns $tns"
    }
}

# Routing resources
# A quarter of every layer is held back from the global router as room for the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
# Overflow stops the stage. The failed database is kept for a look at the congestion map.
# Every route of the stage, full or incremental, assigns layers by resistance as well
# (-resistance_aware), so that the router's critical nets, the clock nets among them, go to
# the low-resistance upper layers, as the final route lays them, before any repair trusts the
# estimate. An incremental route takes the flag afresh at each -start_incremental and
# -end_incremental, and lays the nets that it reroutes without it otherwise.
# Release 1.1 ended this stage at -6.1 ps setup on one lane net of 61 um that both of its
# routes took 26 to 31 um round the banks' north ends, the last one mostly on M2 and M3
# (28.5 fF, 72 ps of wire). From release 1.1's tree, the stage with both routes resistance
# aware read -17.1 ps setup and -3.7 ps hold after its first route (release 1.1: -137.7 and
# -65.8 ps), added 494 hold buffers instead of 1,430, and ended at +26.3 ps setup and +8.0 ps
# hold (trial r16ra1, runs/r16.rst).
set congestion_report $build/reports/5_1_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build/5_1_grt_failed.odb
    utl::error FLW 30 "global route failed: $message"
}

estimate_parasitics -global_routing
read_constraints
report_margins "after global route"

# Electrical repair
repair_design
global_route -start_incremental -congestion_iterations 100 -resistance_aware
detailed_placement
global_route -end_incremental -congestion_iterations 100 -resistance_aware -congestion_report_file $build/reports/5_1_congestion_design.rpt

# Timing repair
# The same margins as after the tree, but bounded, because every move reroutes its nets. A
# full pass over about 1,000 failing endpoints had not ended after 15 minutes. Setup gets 200
# iterations on the worst paths, and hold is capped at 2% more buffers. SLVT is freed for setup
# under the 32% cap.
estimate_parasitics -global_routing
read_constraints
report_margins "before repair"
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_base
repair_timing -setup -setup_margin 20 -repair_tns 0 -max_iterations 200 -verbose
# Reaching the buffer cap stops the repair with RSZ-0060, and what is left stays in the reports.
unset_dont_use [get_lib_cells $hold_repair_buffer]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 3 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use $dont_use

# Legalize and route again from scratch
# The hold repair of run r7 moved 4.8% more area into the rows, and legalizing it raised the
# wire length by 10%. The incremental global route after that had not ended after 55 minutes,
# where a whole global route takes under 4, so the repaired design is routed again in full.
# The repaired and legalized database is kept, since the repair takes most of the stage.
detailed_placement
write_db $build/5_1_grt_repaired.odb
if {[catch {global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $build/reports/5_1_congestion_timing.rpt -verbose} message]} {
    write_db $build/5_1_grt_failed.odb
    utl::error FLW 32 "global route after repair failed: $message"
}
estimate_parasitics -global_routing
read_constraints
report_margins "after second route"

# Repair on the final global route
# In run r9 the second full route took setup at SS from +40.9 to -53.0 ps and left 87 pins
# over the slew limit, on lane nets that it routed longer than the first route had, and
# nothing repaired them before detailed routing. Electrical and setup repair run again here,
# on the nets of this route, which is what detailed routing follows. The setup margin is
# 40 ps, 10 ps over the specification's stage margin after global route, since r9's extracted
# setup read 29 ps below this route's estimate and a clean build of r14's flow ended the stage
# at +31.0 ps. The changes are a few hundred cells, so the incremental route is short.
global_route -start_incremental -congestion_iterations 100 -resistance_aware
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_base
repair_timing -setup -setup_margin 40 -repair_tns 0 -max_iterations 300 -verbose
# The second route moves clock wires as well, and in a trial it left 350 ps of hold misses
# (worst -37.1 ps on a shift path) that the first hold repair had not seen. They are repaired
# here, keeping the 40 ps of setup: without -setup_margin the repair may take setup down to
# 0, and in the first release 1.1 build it took the stage from +40 to +14.3 ps.
unset_dont_use [get_lib_cells $hold_repair_buffer]
if {[catch {repair_timing -hold -setup_margin 40 -hold_margin 8 -max_buffer_percent 3 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_iterations 100 -resistance_aware -congestion_report_file $build/reports/5_1_congestion_final.rpt
estimate_parasitics -global_routing
read_constraints
report_margins "after repair"

# Antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell, so this finds
# nothing on ASAP7. It stays for the macro pins' sake should their LEFs gain antenna values.
repair_antennas -iterations 5
check_placement
check_antennas

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        incr slvt [string match *_SL [$master getName]]
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    utl::error FLW 31 [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

global_connect
write_db $build/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
read_constraints
utl::teeFileBegin $build/reports/5_1_grt.txt
foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts "worst slack $side [sta::format_time [sta::worst_slack_scene $scene $side] 2] ($corner)"
    puts "tns $side [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2] ($corner)"
}
report_design_area
report_cell_usage
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
utl::redirectFileBegin $build/reports/5_1_grt_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
utl::redirectFileEnd
