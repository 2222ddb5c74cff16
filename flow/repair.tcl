# Repair after placement: electrical rules, then setup at SS, then legal rows

set stage_input $::env(BUILD_DIR)/3_2_scan.odb
source flow/setup.tcl

estimate_parasitics -placement

# Electrical repair
repair_design

# Setup
# Setup is repaired at the slow corner, up to 10 ps over the specification's stage margin
# after placement (100 ps, 10% of the period). With no margin the repair stopped at the first
# positive slack (+9.9 ps in release 1.0), and aimed at 100 ps it stopped at +100.8 ps (r14). The fast corner is already loaded, but hold waits
# for the clock tree. SLVT is freed here only, for the cells on failing paths, and its share is
# held to the specification's 32% of cells below.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_base
repair_timing -setup -setup_margin 110 -repair_tns 100

# Legal rows
detailed_placement
optimize_mirroring
check_placement

# Gates
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        incr slvt [string match *_SL [$master getName]]
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    utl::error FLW 12 [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}
global_connect
source flow/checks/endpoints.tcl
source flow/checks/supply.tcl

write_db $build/3_3_repair.odb

# Reports
estimate_parasitics -placement
file mkdir $build/reports
utl::teeFileBegin $build/reports/3_3_repair.txt
report_worst_slack -max
report_tns
report_design_area
report_cell_usage
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
utl::redirectFileBegin $build/reports/3_3_repair_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
utl::redirectFileEnd
