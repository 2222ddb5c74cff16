# Timing and electrical repair on the routed database

set ::clock_tree_built 1
# Rounds
# Round 1 starts from the detailed route and round 2 from round 1, for what the first round's
# estimate of its new nets missed.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [lindex {5_2_route 5_3_eco} [expr {$eco_round - 1}]]
set eco_output [lindex {5_3_eco 5_4_eco} [expr {$eco_round - 1}]]
set stage_input $::env(BUILD_DIR)/$eco_input.odb
source flow/setup.tcl
set_thread_count 4

set block [ord::get_db_block]
file mkdir $build/reports

proc report_margins {label} {
    set figures {}
    foreach {corner side} {slow max slow min fast min} {
        set scene [sta::find_scene $corner]
        lappend figures "$corner $side [sta::format_time [sta::worst_slack_scene $scene $side] 2]"
        lappend figures "tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2]"
    }
    puts "$label: [join $figures {, }]"
}

# Connections of every signal net, as sorted pairs of instance and pin
proc net_connections {block} {
    set connections {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
    return $name
}

# Extracted parasitics
# The kit has one set of extraction rules, so the detailed route's SPEF goes into each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_input.spef
}
read_constraints
report_margins "before repair"

# Cells and connections before the repair
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [footprint [$inst getMaster]]
}
set connections_before [net_connections $block]

remove_fillers
global_route -start_incremental

# Port nets
# Nets on the block's ports are held from every repair. In a first try, twelve quad_in_depth
# nets that had got a hold buffer at the port stopped the router with DRT-0206 (a pin that
# the route never reached).
set port_nets [lsort -unique [lmap bterm [$block getBTerms] {$bterm getNet}]]
foreach net $port_nets {
    $net setDoNotTouch 1
}

# Electrical repair
repair_design

# Slew left after the electrical repair
# On the release database repair_design reported the one pin over the limit, on a long net
# from a lane's select into the streamer (332 ps at SS against 320), as repaired and changed
# nothing. Each load pin still over the limit is moved onto a BUFx6f placed at its driver,
# which then drives the long wire.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_buffers 0
foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slew_buffer$slew_buffers -net_name slew_net$slew_buffers
    incr slew_buffers
}
utl::info FLW 72 "$slew_buffers load pins over the slew limit moved onto a buffer at their driver"

# Setup repair
# SLVT is freed under the same 32% cap as in the earlier stages. A Vt swap keeps the cell's
# pins, so it costs no routing.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_base
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200 -skip_buffer_removal -verbose
set_dont_use $dont_use

# Hold repair
# Hold misses at macro inputs are left to the clock tree, whose macro clock pins hang at the far
# end of long leaf wires, up to 120 ps after the launching registers. Every net on their worst
# paths is held, since the repair otherwise pads those paths further up.
set hold_margin 5
set held_nets {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin * 1e-12}]] {
    if {![[[sta::sta_to_db_inst [[$path_end pin] instance]] getMaster] isBlock]} {
        continue
    }
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            break
        }
        lappend held_nets [get_nets -of_objects $pin]
    }
}
set held_nets [lsort -unique $held_nets]
utl::info FLW 60 "[llength $held_nets] nets on hold paths into macro pins held from repair"
set_dont_touch $held_nets
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    puts "hold repair stopped: $message"
}
unset_dont_touch $held_nets
foreach net $port_nets {
    $net setDoNotTouch 0
}

# Hold at macro inputs
# The repair above leaves the SRAM inputs alone. Their hold misses come from the macro clock
# pins, which hang on the tree up to 80 ps after the lane registers that launch the write
# data. Each pin under 20 ps of hold slack gets a chain of BUFx2 right in front of it, sized
# from its extracted slack at 12 ps a buffer at FF to reach that 20 ps, while its setup slack
# at SS keeps 30 ps a buffer. The count is not taken from the timing of the new nets, which
# have no parasitics until they are routed: in run r10 that estimate put four pins at +1 ps
# that read -9 to -21 ps once routed, and the margin covers an error of that size.
set macro_buffer_cell [lindex $hold_buffers 0]
set buffer_delay 12.0
set macro_hold_margin 20.0
set macro_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$macro_hold_margin * 1e-12}]] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port] || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set name [get_full_name $pin]
    set slack [sta::format_time [$path_end slack] 3]
    if {![dict exists $macro_pins $name] || $slack < [dict get $macro_pins $name]} {
        dict set macro_pins $name $slack
    }
}
set macro_hold_buffers 0
dict for {name slack} $macro_pins {
    set count [expr {int(ceil(($macro_hold_margin - $slack) / $buffer_delay))}]
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 30.0 * $count} {
        utl::warn FLW 71 "no room for $count hold buffers at $name (hold $slack ps)"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $macro_buffer_cell -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name macro_hold$macro_hold_buffers -net_name macro_hold_net$macro_hold_buffers
        incr macro_hold_buffers
    }
}
utl::info FLW 70 "$macro_hold_buffers hold buffers at [dict size $macro_pins] macro inputs"
report_margins "after macro hold"

# Hold buffers on port nets
# The do-not-touch flag did not keep every hold buffer off the port nets in run r8's ECO, and
# the detailed router left such a buffer's pin unreached (DRT-0206 on tile_in_data[187] and
# quad_in_depth[356]). Any new buffer with a pin on a port net is taken out again, so that no
# port net changes; the port paths keep the hold repair of the earlier stages.
set port_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            lappend port_buffers [$inst getName]
            break
        }
    }
}
utl::info FLW 67 "[llength $port_buffers] new buffers on port nets taken out"
# remove_buffers with no argument removes every buffer, so it runs only with names.
if {[llength $port_buffers] > 0} {
    remove_buffers {*}$port_buffers
}
report_margins "after repair"

# SLVT share
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
set cells [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*"]]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    utl::error FLW 61 [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

# Changed cells
# New and resized cells are legalized around the others, which are locked in place meanwhile.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint [$inst getMaster]]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
utl::info FLW 62 "[llength $changed_cells] new or resized cells"

# Changed nets
# A net is routed again when its pins changed or one of its cells was added or resized.
set changed_nets {}
dict for {name pins} [net_connections $block] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}

foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 63 "[dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${eco_output}_congestion.rpt

# Detailed route
# The router can stop with DRT-1231 (a pin without an access point) on nets that no change
# touched. Their wires are removed as well and the route is run again, at most three times.
set_thread_count 8
set drc_report $build/reports/${eco_output}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log]
    if {$attempt == 3 || [llength $pins] == 0} {
        utl::error FLW 64 "detailed route failed: $message"
    }
    foreach {-> pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 68 "no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 65 "routing [$net getName] again for $pin"
    }
}
set_thread_count 4
check_antennas

puts "drc violations [drt::detailed_route_num_drvs]"

if {![design_is_routed]} {
    utl::error FLW 66 "the ECO left unrouted nets"
}
global_connect
write_db $build/$eco_output.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $build/$eco_output.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_output.spef
}
report_margins "after route"

utl::teeFileBegin $build/reports/$eco_output.txt
foreach {corner side} {slow max slow min fast min} {
    set scene [sta::find_scene $corner]
    puts "worst slack $side [sta::format_time [sta::worst_slack_scene $scene $side] 2] ($corner)"
    puts "tns $side [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2] ($corner)"
}
report_design_area
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
