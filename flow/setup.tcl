# Technology set-up, sourced at the start of every stage: the kit's own files and lists, only tightened

set build $::env(BUILD_DIR)
set lists $build/setup
file mkdir $lists
source $build/kit.tcl
set_thread_count 8

# Liberty
# Setup is timed at SS and hold at FF. The macros have one typical view for both.
source $kit(PLATFORM_TCL)
define_corners slow fast
foreach lib $kit(WC_NLDM_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $kit(BC_NLDM_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach lib $kit(ADDITIONAL_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# Design
# A stage names its input: the synthesized netlist for the floorplan, else the previous database.
if {[file extension $stage_input] eq ".v"} {
    read_lef $kit(TECH_LEF)
    read_lef $kit(SC_LEF)
    foreach lef $kit(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design hiz_unit
} else {
    read_db $stage_input
}

proc write_list {name items} {
    set out [open $::lists/$name w]
    puts $out [join $items \n]
    close $out
}

proc lib_cell_names {pattern} {
    set names {}
    foreach cell [get_lib_cells -quiet $pattern] {
        lappend names [get_name $cell]
    }
    return [lsort -unique $names]
}

# Don't-use
# DFFHQx4 has no scan twin. RVT and SLVT stay out, since LVT is the working Vt. Only the repair
# stage frees SLVT (dont_use_base), and it holds SLVT to 32% of the cells. The RVT clock gate
# that the RTL instantiates stays, since don't-use binds only new cells.
set dont_use_base [concat $kit(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*]
set dont_use [concat $dont_use_base *_ASAP7_75t_R *_ASAP7_75t_SL]
set_dont_use $dont_use
write_list dont_use.txt $dont_use

# Cell lists
set vt_tag [lindex [split $kit(TAP_CELL_NAME) _] end]
set clock_buffers {}
foreach name [lib_cell_names BUFx*_ASAP7_75t_$vt_tag] {
    set barred 0
    foreach pattern $dont_use {
        set barred [expr {$barred || [string match $pattern $name]}]
    }
    if {!$barred} {
        lappend clock_buffers $name
    }
}
set hold_buffers $kit(HOLD_BUF_CELL)
# The hold repairs may use the RVT BUFx2, which the kit allows and the list above bars. The
# repair takes the slowest buffer it may use, and at FF the RVT BUFx2 is slower than any LVT
# buffer, so a chain needs fewer cells.
set hold_repair_buffer BUFx2_ASAP7_75t_R
set tie_cells [list [lindex $kit(TIEHI_CELL_AND_PORT) 0] [lindex $kit(TIELO_CELL_AND_PORT) 0]]
set fillers [lsearch -all -inline $kit(FILL_CELLS) *_$vt_tag]
set tap_cell $kit(TAP_CELL_NAME)
write_list clock_buffers.txt $clock_buffers
write_list hold_buffers.txt $hold_buffers
write_list tie_cells.txt $tie_cells
write_list fillers.txt $fillers
write_list tap_cell.txt $tap_cell

# Layers
# Signals stay on M1 to M7 (the kit routes them from M2) and M8 and M9 carry only power.
set signal_layers $kit(MIN_ROUTING_LAYER)-$kit(MAX_ROUTING_LAYER)
set clock_layers $kit(MIN_CLK_ROUTING_LAYER)-$kit(MAX_ROUTING_LAYER)
# The floorplan makes the tracks, so its netlist input has no layer range yet.
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
write_list layers.txt [list "signal $signal_layers" "clock $clock_layers"]

# Per-layer RC
# Every value is at least the kit's own (its platform RC file), so the set-up only tightens it.
# The signal layers M2 to M7 and the estimated wires take the larger of the kit's value and the
# table that flow/rc_table.py fitted to a routed run, extracted with the kit's own rules, for
# resistance and capacitance apart. M1, which carries only pin access, and the grid's M8 and M9
# take the larger of the kit's value and its extraction rules: resistance from the rules'
# RESOVER table, capacitance for a minimum-width wire between two neighbours at the smallest
# tabulated spacing, over and under the adjacent layers. M8 and M9 have no kit value, and
# without one the drop analysis stops (PSM-0021).
set measured_file [open flow/rc_table.txt]
set measured_rc {}
foreach line [split [read $measured_file] \n] {
    if {[lindex $line 0] in {layer wire}} {
        dict set measured_rc [lindex $line 0] [lindex $line 1] [lrange $line 2 3]
    }
}
close $measured_file

set rc_file [open $kit(SET_RC_TCL)]
set kit_rc_text [read $rc_file]
close $rc_file
set kit_rc {}
foreach {-> layer res cap} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $kit_rc_text] {
    dict set kit_rc $layer [list [expr {double($res)}] [expr {double($cap)}]]
}

set rules_file [open $kit(RCX_RULES)]
set rules [split [read $rules_file] \n]
close $rules_file
set rules_rc {}
for {set level 1} {$level <= 9} {incr level} {
    set res_at [lsearch -exact $rules "Metal $level RESOVER 0"]
    set res [lindex [lindex $rules [expr {$res_at + 2}]] 3]
    set cap_at [lsearch -exact $rules "Metal $level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]"]
    if {$cap_at < 0} {
        set cap_at [lsearch -exact $rules "Metal $level UNDER [expr {$level + 1}]"]
    }
    lassign [lindex $rules [expr {$cap_at + 2}]] spacing coupling fringe
    # the rules are in pF/um, the session in fF/um
    set cap [expr {(2 * $coupling + $fringe) * 1000}]
    dict set rules_rc M$level [list $res $cap]
}

set rc_table {}
dict for {layer values} $rules_rc {
    lassign $values res cap
    if {[dict exists $measured_rc layer $layer]} {
        lassign [dict get $measured_rc layer $layer] res cap
    }
    if {[dict exists $kit_rc $layer]} {
        lassign [dict get $kit_rc $layer] kit_res kit_cap
        set res [expr {max($res, $kit_res)}]
        set cap [expr {max($cap, $kit_cap)}]
    }
    set_layer_rc -layer $layer -resistance $res -capacitance $cap
    lappend rc_table [format "%s %.5g %.5g" $layer $res $cap]
}

# The kit's via resistances stand as they are.
foreach {command} [regexp -all -inline -line {^set_layer_rc -via .*$} $kit_rc_text] {
    eval $command
    lappend rc_table [lrange $command 2 end]
}

# Estimated wires
# Wires whose layers are not known yet take the larger of the kit's value and the routed run's
# extracted totals over the Steiner length of the same nets, for signal and clock nets apart.
foreach kind {signal clock} {
    lassign [dict get $measured_rc wire $kind] res cap
    if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $kit_rc_text -> kit_res kit_cap]} {
        utl::error FLW 91 "the kit's RC file sets no $kind wire RC"
    }
    set res [expr {max($res, double($kit_res))}]
    set cap [expr {max($cap, double($kit_cap))}]
    set_wire_rc -$kind -resistance $res -capacitance $cap
    lappend rc_table [format "wire %s %.5g %.5g" $kind $res $cap]
}
write_list rc_table.txt $rc_table

# Constraints
# The flow times the test pins instead of holding them (see constraints/func.sdc). Once the
# tree is built, the SDC takes as its port reference the register nearest the clock's mean
# arrival, as timed when it is read, so a stage reads it again after every new estimate or
# extraction. In run r14 the margins check read it before the estimate and chose a reference
# that put its clock-tree margin 6.8 ps under the tree stage's own. In a trial of the global
# route stage that read it only after its first route, the reference register's clock moved
# with the second route, and every tile_in_data input lost 30 ps of hold slack.
set ::free_test_pins 1
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set ::sdc_log [utl::teeStringEnd]
    uplevel #0 {source flow/checks/sdc.tcl}
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints

# Slew room
# The repairs aim at 300 ps, so that the kit's 320 ps limit, which sign-off reads on extracted
# parasitics, keeps 20 ps of room. Run r14 signed off with its worst pin at 317.4 ps.
set_max_transition 300 [current_design]
