# Taps and power grid

set stage_input $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]

# Taps
# Rows end 1.08 um from every macro, and a row segment shorter than 2 um is dropped. Every
# segment starts and ends on a tap and has one at least every 25 um, so no cell is farther
# than that from a tap, beside the macros too.
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 1.08 \
    -halo_width_y 1.08 \
    -row_min_width 2

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails on every row, M5 straps over the rows and the macros, and an M8 and M9 mesh
# with the block's supply pins on M9. The vias between M5 and M8 and between M8 and M9 are
# spread out (-cut_pitch), since pdngen's default arrays break the cut spacing above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supplies are M4 strips across the whole macro, reached by the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
global_connect

# Supply check
source flow/checks/supply.tcl

report_design_area
write_db $build/2_2_pdn.odb
