# Floorplan and scan targets, held on the placed database and the flow's own settings

set stage_input $::env(BUILD_DIR)/3_3_repair.odb
source flow/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source flow/checks/target.tcl

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan
# Cells and macros over the core, on the floorplan stage's own database (scan flops, no taps)
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_1_floorplan.odb
set area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
target [expr {abs($utilization - 52.0) <= 2.0}] [format "utilization at the floorplan %.1f%% (52 +-2)" $utilization]
target [expr {abs([$core dx] - 2 * [$core dy]) <= 1000}] [format "core %.2f x %.2f um, 2:1" [um [$core dx]] [um [$core dy]]]

# Macros: orientation, region and edge
set expected {
    u_depth_banks/u_bank0/u_macro            MY  87  211
    u_depth_banks/u_bank1/u_macro            R0  87  211
    u_depth_banks/u_bank2/u_macro            MY  87  211
    u_depth_banks/u_bank3/u_macro            R0  87  211
    u_summary_store/u_summary_range0/u_macro R0  49  87
    u_summary_store/u_summary_range1/u_macro R0  49  87
    u_summary_store/u_summary_mask0/u_macro  MY  49  87
    u_summary_store/u_summary_mask1/u_macro  MY  49  87
}
set macros {}
foreach {name orientation west east} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        target 0 "$name exists"
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set x0 [um [expr {[$box xMin] - [$core xMin]}]]
    set x1 [um [expr {[$box xMax] - [$core xMin]}]]
    target [expr {[$inst getOrient] eq $orientation}] "$name is $orientation"
    # positions are snapped to the site, 0.054 um
    target [expr {$x0 >= $west - 0.054 && $x1 <= $east + 0.054}] [format "%s within x %d to %d um (%.2f to %.2f)" $name $west $east $x0 $x1]
    if {[string match *bank* $name]} {
        target [expr {[$box yMin] == [$core yMin]}] "$name flush with the south edge of the core"
    } else {
        set y0 [um [expr {[$box yMin] - [$core yMin]}]]
        set y1 [um [expr {[$box yMax] - [$core yMin]}]]
        target [expr {$y0 >= 29.9 && $y1 <= 86.5}] [format "%s within y 30 to 86 um (%.2f to %.2f)" $name $y0 $y1]
    }
}

# Keep-outs
# No row, and so no cell, comes within 1.08 um of a macro, and the gap between bank1 and bank2
# is blocked.
set halo 1080
set intrusions 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo + 1 && [$row_box xMin] < [$box xMax] + $halo - 1 &&
            [$row_box yMax] > [$box yMin] - $halo + 1 && [$row_box yMin] < [$box yMax] + $halo - 1} {
            incr intrusions
        }
    }
}
target [expr {$intrusions == 0}] "rows keep 1.08 um from every macro ($intrusions intrusions)"
set gap_left [[[$block findInst u_depth_banks/u_bank1/u_macro] getBBox] xMax]
set gap_right [[[$block findInst u_depth_banks/u_bank2/u_macro] getBBox] xMin]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $gap_left && [$box xMax] >= $gap_right} {
        set blocked 1
    }
}
target $blocked "the gap between bank1 and bank2 is blocked"

# Pin sides and layers
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set misplaced {}
set quad_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        quad_in_* { set edge west; set layers {M4 M6} }
        res_out_* { set edge east; set layers {M4 M6} }
        tile_*    { set edge north; set layers {M5 M7} }
        default   { set edge south; set layers {M5 M7} }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[pin_edge $bterm] ne $edge || $layer ni $layers} {
        lappend misplaced "$name ([pin_edge $bterm] $layer)"
    }
    if {$edge eq "west"} {
        set box [$bpin getBBox]
        lappend quad_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
target [expr {[llength $misplaced] == 0}] "every pin on its interface's edge and layers ([llength $misplaced] misplaced [lrange $misplaced 0 4])"
set quad_centre [um [expr {[tcl::mathop::+ {*}$quad_y] / [llength $quad_y]}]]
set core_centre [um [expr {([$core yMin] + [$core yMax]) / 2.0}]]
target [expr {abs($quad_centre - $core_centre) < 1.0}] [format "%d quad input pins centred on the west edge (%.2f against %.2f um)" [llength $quad_y] $quad_centre $core_centre]

# Scan chains
# Each chain is traced from scan_in[k] through its flops' QN and SI, across any buffer or
# inverter, to scan_out[k] through its scan_en gate.
proc loads_through {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_through $output]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set domain {}
foreach clock {core_clk apb_clk} {
    foreach register [all_registers -clock $clock] {
        dict set domain [[sta::sta_to_db_inst $register] getName] $clock
    }
}

set stitched {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set broken ""
    while {1} {
        set next [loads_through $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set broken "fans out to [llength $next] SI pins"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $stitched [$flop getName]]} {
            set broken "meets [$flop getName] twice"
            break
        }
        dict set stitched [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set clock [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    set foreign 0
    set split_synchronizers 0
    foreach flop $flops {
        set name [$flop getName]
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
            incr foreign
        }
    }
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set name [[lindex $flops $index] getName]
        if {[regexp {^(.*)first_stage} $name -> prefix]} {
            set following [lindex $flops [expr {$index + 1}]]
            if {$following eq "" || ![string match "${prefix}second_stage*" [$following getName]]} {
                incr split_synchronizers
            }
        }
    }
    set ends [expr {$broken eq "" && [reaches_port $net "scan_out\[$chain\]"]}]
    target $ends "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $flops] flops $broken"
    target [expr {$foreign == 0}] "chain $chain holds only $clock flops ($foreign others)"
    target [expr {$split_synchronizers == 0}] "chain $chain keeps each synchronizer's stages together and ends on no first stage"
}

set unchained {}
set enable_misses 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $stitched [$inst getName]]} {
        lappend unchained [$inst getName]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
        incr enable_misses
        continue
    }
    # walk back through the enable's buffers to the port
    set ok 0
    for {set depth 0} {$depth < 100 && $enable ne "NULL"} {incr depth} {
        if {[llength [$enable getBTerms]] && [[lindex [$enable getBTerms] 0] getName] eq "scan_en"} {
            set ok 1
            break
        }
        set driver [$enable getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set enable [[[$driver getInst] findITerm A] getNet]
    }
    if {!$ok} {
        incr enable_misses
    }
}
target [expr {[llength $unchained] == 0}] "every scan flop is on a chain ([llength $unchained] are not)"
target [expr {$enable_misses == 0}] "every SE is driven from scan_en ($enable_misses are not)"

# Routing layers
# Signals and clocks stay on M1 to M7, and only the supplies use M8 and M9.
set settings [split [string trim [read [open $lists/layers.txt]]] \n]
foreach line $settings {
    lassign $line kind range
    lassign [split $range -] bottom top
    set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    target [expr {$bottom_level >= 1 && $top_level <= 7}] "$kind routing on $range, within M1 to M7"
}
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    incr high_signal
                }
            }
        }
    }
}
target [expr {$high_signal == 0}] "no signal pin above M7 ($high_signal)"
set supply_pins {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
target [expr {[dict keys $supply_pins] eq "M9"}] "the supplies' block pins are on M9 ([lsort [dict keys $supply_pins]])"

if {$failures} {
    utl::error FLW 40 "$failures flow targets missed"
}
puts "all flow targets met"
