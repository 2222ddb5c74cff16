# Wire length on each layer as the global-route estimate sees it, and the placement estimate's
# Steiner length, for flow/rc_table.py
# One global-route estimate a layer, with 1 kohm/um and 1 fF/um on that layer and next to
# nothing elsewhere, written as SPEF: each net's capacitance in fF is then its estimated length
# in um on that layer.

set build $::env(BUILD_DIR)
set out $::env(RC_LENGTHS)
source $build/kit.tcl
set_thread_count 4
source $kit(PLATFORM_TCL)
foreach lib [concat $kit(WC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $build/6_final.odb
if {![grt::have_routes]} {
    utl::error FLW 90 "6_final.odb holds no global route guides"
}

file mkdir $out
set layers {M2 M3 M4 M5 M6 M7}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $via -resistance 1e-9
}
foreach layer $layers {
    foreach other [concat M1 $layers] {
        set value [expr {$other eq $layer ? 1.0 : 1e-9}]
        set_layer_rc -layer $other -resistance $value -capacitance $value
    }
    estimate_parasitics -global_routing -spef_file $out/$layer.spef
}

# The estimate's own via resistance, at the kit's values, with next to nothing on the wires
set rc_file [open $kit(SET_RC_TCL)]
foreach command [regexp -all -inline -line {^set_layer_rc -via .*$} [read $rc_file]] {
    eval $command
}
close $rc_file
foreach layer [concat M1 $layers] {
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-9
}
estimate_parasitics -global_routing -spef_file $out/vias.spef

# The placement estimate's Steiner length, the same way
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out/steiner.spef
