# Global placement

set stage_input $::env(BUILD_DIR)/2_2_pdn.odb
source flow/setup.tcl

# Ties
# One tie cell for each load in place of synthesis' single ties, placed with the rest
foreach tie {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $kit($tie) cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffers
# ABC's buffers go, since the placer and repair size the nets again, and every port gets a
# buffer of its own next to its pin.
remove_buffers
buffer_ports

# Placement
# About 38% of the free rows hold cells before repair. A target density of 0.55 keeps the
# placer from packing the queue into channel A and the north strip, which 0.60 allowed.
global_placement -timing_driven -routability_driven -density 0.55

# New cells join the supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/3_1_place.odb
