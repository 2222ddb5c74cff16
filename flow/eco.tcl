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

# Macro inputs on the estimate
# The hold of the SRAM inputs is sized below on the placement estimate, which can time the
# buffers that this round adds. Each input's extracted hold slack less its estimated one is
# kept here, before anything changes, and added to the estimate there.
proc fast_hold {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return INF
    }
    return [sta::format_time [[lindex $paths 0] slack] 3]
}

proc macro_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}
set macro_offsets {}
foreach pin [macro_inputs] {
    dict set macro_offsets [get_full_name $pin] [fast_hold $pin]
}
estimate_parasitics -placement
dict for {name slack} $macro_offsets {
    set estimate [fast_hold [get_pins $name]]
    set timed [expr {[string is double -strict $slack] && [string is double -strict $estimate]}]
    set timed [expr {$timed && abs($slack) < 1e6 && abs($estimate) < 1e6}]
    dict set macro_offsets $name [expr {$timed ? $slack - $estimate : 0.0}]
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_input.spef
}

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
unset_dont_use [get_lib_cells $hold_repair_buffer]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use $dont_use
unset_dont_touch $held_nets
foreach net $port_nets {
    $net setDoNotTouch 0
}

# Hold at macro inputs
# The repair above leaves the SRAM inputs alone. Their hold misses come from the macro clock
# pins, which hang on the tree up to 80 ps after the lane registers that launch the write
# data. Each input under 5 ps of hold slack at FF gets a chain of BUFx2 next to the cell that
# drives it, so that the last buffer, and no longer the driver, carries the wire to the macro
# pin. The chain is sized on the placement estimate plus the input's offset to extraction
# from before the round, buffer by buffer up to 20 ps, as long as setup at SS keeps 40 ps.
# Release 1.0 counted 12 ps a buffer from the slack after the electrical repair, whose new
# nets have no parasitics: in run r14 bank 2's wd_in[87] got three buffers and read -12.1 ps
# once routed, since a wire buffer and the chain had sped up its driver by 40 ps. Its path
# search was also given the 20 ps in seconds, so it took only inputs at or under 0 ps. The
# extracted parasitics are read back afterwards.
set macro_buffer_cell [lindex $hold_buffers 0]
set macro_hold_floor 5.0
set macro_hold_margin 20.0
set macro_setup_floor 40.0
set macro_chain_limit 8
estimate_parasitics -placement
set macro_pins {}
dict for {name offset} $macro_offsets {
    set slack [fast_hold [get_pins $name]]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack + $offset < $macro_hold_floor} {
        dict set macro_pins $name $offset
    }
}
set macro_hold_buffers 0
set macro_short {}
dict for {name offset} $macro_pins {
    set pin [get_pins $name]
    set start [expr {[fast_hold $pin] + $offset}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::warn FLW 73 [format "no single driver for %s (hold %.1f ps)" $name $start]
        lappend macro_short $name
        continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x y
    set chain 0
    while {[fast_hold $pin] + $offset < $macro_hold_margin} {
        if {$chain == $macro_chain_limit || [get_property $pin slack_max] < $macro_setup_floor} {
            utl::warn FLW 71 [format "%s short of the hold target after %d buffers (%.1f ps)" \
                $name $chain [expr {[fast_hold $pin] + $offset}]]
            lappend macro_short $name
            break
        }
        insert_buffer -buffer_cell $macro_buffer_cell -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name macro_hold$macro_hold_buffers -net_name macro_hold_net$macro_hold_buffers
        incr macro_hold_buffers
        incr chain
    }
    puts [format "macro hold: %s from %.1f ps (offset %+.1f), %d buffers, %.1f ps" $name $start $offset $chain \
        [expr {[fast_hold $pin] + $offset}]]
}
utl::info FLW 70 "$macro_hold_buffers hold buffers at [dict size $macro_pins] macro inputs, [llength $macro_short] short"
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_input.spef
}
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
set places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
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

# Cells that the legalization moved, new and resized ones apart from the rest
set moved_report [open $build/reports/${eco_output}_moved.txt w]
set moved {changed 0 untouched 0}
set changed_names {}
foreach inst $changed_cells {
    dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getLocation] ne [dict get $places $name]} {
        set kind [expr {[dict exists $changed_names $name] ? "changed" : "untouched"}]
        dict incr moved $kind
        puts $moved_report "$kind $name [[$inst getMaster] getName] [dict get $places $name] -> [$inst getLocation]"
    }
}
close $moved_report
utl::info FLW 75 "legalization moved [dict get $moved changed] new or resized cells and [dict get $moved untouched] others"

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

# Wires that end on a pin at a window edge
# The detailed router works in windows of 7 global-routing cells, which the iterations
# offset by 0 to 6 cells. Where a routed wire ends exactly on a window edge on top of one of
# its net's pins, the incremental route finds that pin in the window beside it, where the
# pin may have no access point, and stops with DRT-1231. The three pins that stopped run
# r13's ECO were all of this kind: SE and SI pins of scan flops, whose M2 crosses a window
# edge, reached by an M2 wire that the first route had cut at that edge. Such nets are
# routed again from their guides.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set window [expr {7 * $gcell}]
proc on_window_edge {value origin} {
    for {set offset 0} {$offset < 7} {incr offset} {
        if {($value - $origin + $offset * $::gcell) % $::window == 0} {
            return 1
        }
    }
    return 0
}
set edge_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set found 0
    while {!$found && [$paths getNextPath $path]} {
        while {!$found && [$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                set half [expr {($y1 - $y0) / 2}]
                set ends [list [list [expr {$x0 + $half}] [expr {$y0 + $half}] x] [list [expr {$x1 - $half}] [expr {$y0 + $half}] x]]
            } else {
                set half [expr {($x1 - $x0) / 2}]
                set ends [list [list [expr {$x0 + $half}] [expr {$y0 + $half}] y] [list [expr {$x0 + $half}] [expr {$y1 - $half}] y]]
            }
            foreach end $ends {
                lassign $end x y axis
                set edge [expr {$axis eq "x" ? [on_window_edge $x [lindex $grid_x 0]] : [on_window_edge $y [lindex $grid_y 0]]}]
                if {!$edge} {
                    continue
                }
                foreach pin $pins {
                    if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                        set found 1
                    }
                }
            }
        }
    }
    if {$found} {
        lappend edge_nets [$net getName]
        odb::dbWire_destroy $wire
    }
}
set edge_report [open $build/reports/${eco_output}_window_edge_nets.txt w]
puts $edge_report [join $edge_nets \n]
close $edge_report
utl::info FLW 74 "[llength $edge_nets] nets with a wire ending on a pin at a window edge routed again"

# Detailed route
# Should the router still stop with DRT-1231, the net on that pin loses its wires as well and
# the route is run again, at most three times, each retry reported.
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
        utl::warn FLW 65 "DRT-1231 on $pin, routing [$net getName] again"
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
read_constraints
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
