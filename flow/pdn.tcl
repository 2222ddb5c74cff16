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
# M1 and M2 rails on every row, then a strap on every layer from M5 to M9, each layer joined only
# to the next. No via stack skips a layer, so each stack lands on a strap of every layer that
# it crosses (a stack from M5 straight to M8 gets M6 pads wider than M6.W.2 allows). The
# strap widths and pitches are derived in the specification's power grid section.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# The M9 offset puts every feed point of the integration notes on a strap of its own net.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.25

# Vias
# pdngen's default cut arrays above M5 break the deck's cut spacing (V6 and V7 want 45 nm,
# and V8 arrays fail the GDS check), so they are spread out with -cut_pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supplies are M4 strips across the whole macro. Each macro gets its own M5 straps,
# at 1.08 um over a register file and 2.16 um over a bank, which meet every strip and reach the
# core's M6 straps.
define_pdn_grid -name files -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
global_connect

# Supply check
source flow/checks/supply.tcl

report_design_area
write_db $build/2_2_pdn.odb
