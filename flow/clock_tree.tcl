# Clock leaves, macro clock pins and scan order by leaf, sourced by flow/cts.tcl

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            lappend pins [pin_point $iterm]
        }
    }
    return $pins
}

proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Leaf groups
# A group with more than max_sinks pins, or wider than max_span um (width plus height), is
# cut in two halves of equal count across the longer side of its spread.
proc split_group {points max_sinks max_span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_sinks && $width + $height <= $max_span || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_group [lrange $sorted $half end] $max_sinks $max_span]]
}

# A new clock net from a driver's output to the given input pins
proc clock_net {name output inputs} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    $output connect $net
    foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

proc place_at {inst point} {
    lassign $point x y
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
}

# Clock leaves
# Every register clock pin gets a leaf driver next to its group: a copy of its clock gate,
# or a leaf buffer where the register is clocked straight from the root. Gate copies keep
# the original's enables, and the original serves the first group.
proc make_clock_leaves {root_net max_sinks max_span gate_master buffer_master} {
    set block [ord::get_db_block]
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    set leaves 0

    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set pins [register_pins $gated]
        set groups [split_group $pins $max_sinks $max_span]
        $gate swapMaster $gate_master
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                clock_net "[$gated getName]_leaf$index" [$copy findITerm GCLK] [lmap point $group {lindex $point 0}]
            }
            place_at $copy [centre $group]
            incr index
            incr leaves
        }
    }

    set pins [register_pins $root_net]
    if {[llength $pins] > 0} {
        set root_name [$root_net getName]
        set index 0
        foreach group [split_group $pins $max_sinks $max_span] {
            set buffer [odb::dbInst_create $block $buffer_master "${root_name}_leaf$index"]
            [$buffer findITerm A] connect $root_net
            clock_net "${root_name}_leaf_net$index" [$buffer findITerm Y] [lmap point $group {lindex $point 0}]
            place_at $buffer [centre $group]
            incr index
            incr leaves
        }
    }
    return $leaves
}

# Leaf arrivals
# Each leaf is a clock net that reaches register clock pins, with the mean arrival at its
# pins and their worst slew, both at SS.
proc pin_of {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc leaf_timing {net} {
    set total 0.0
    set slew 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            set pin [pin_of $iterm]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            incr count
        }
    }
    return [list [expr {$count ? $total / $count : 0.0}] $slew $count]
}

proc clock_leaf_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                lappend drivers [$driver getInst]
                break
            }
        }
    }
    return $drivers
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaf driver sizes
# Each early leaf steps down its driver's list of sizes, while its mean arrival stays within
# tolerance of the target and its slew under max_slew.
proc match_leaf_drivers {target tolerance max_slew sizes} {
    set db [ord::get_db]
    set resized 0
    foreach driver [clock_leaf_drivers] {
        set master [[$driver getMaster] getName]
        set order {}
        foreach candidate $sizes {
            if {$master in $candidate} {
                set order $candidate
            }
        }
        if {$order eq "" || [root_port $driver] ne "core_clk"} {
            continue
        }
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        set arrival [lindex [leaf_timing $net] 0]
        foreach name [lrange $order [expr {[lsearch $order $master] + 1}] end] {
            if {$arrival >= $target - $tolerance} {
                break
            }
            set previous [$driver getMaster]
            $driver swapMaster [$db findMaster $name]
            lassign [leaf_timing $net] new_arrival slew
            if {$slew > $max_slew || $new_arrival > $target + $tolerance} {
                $driver swapMaster $previous
                break
            }
            set arrival $new_arrival
            incr resized
        }
    }
    return $resized
}

proc leaf_median {clock} {
    set arrivals {}
    foreach driver [clock_leaf_drivers] {
        if {[root_port $driver] eq $clock} {
            set master [[$driver getMaster] getName]
            lappend arrivals [lindex [leaf_timing [[$driver findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]] 0]
        }
    }
    return [median $arrivals]
}

# Leaf report
proc root_port {inst} {
    while 1 {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
}

proc report_clock_leaves {} {
    set rows {}
    foreach driver [clock_leaf_drivers] {
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        dict lappend rows [root_port $driver] [concat [leaf_timing $net] $master]
    }
    dict for {clock leaves} $rows {
        set arrivals [lmap row $leaves {lindex $row 0}]
        set slews [lmap row $leaves {lindex $row 1}]
        puts [format "%s leaves: %d, mean arrival at SS %.1f to %.1f ps (median %.1f), worst clock pin slew %.1f ps" \
            $clock [llength $leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [median $arrivals] [tcl::mathfunc::max {*}$slews]]
        set by_master {}
        foreach row $leaves {
            dict lappend by_master [lindex $row 3] [lindex $row 0]
        }
        dict for {master values} $by_master {
            puts [format "  %s: %d leaves, %.1f to %.1f ps" $master [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# Scan order by leaf
# Each chain keeps its flops, and they are stitched again leaf by leaf, so that a shift path
# runs between registers of one leaf driver. The leaves climb the west half of the chain's
# strip and come back down the east half, so both ends stay near the south ports, and within
# a leaf each flop is followed by the nearest one left. A synchronizer's second stage stays
# right behind its first stage.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI" || [string match scan_out_*_gate [$inst getName]]} {
            lappend loads $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 40 "chain $chain forks or breaks after [llength $flops] flops"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[llength $flops] == 0} {
            set head [$load getNet]
        }
        if {[string match scan_out_*_gate [$inst getName]]} {
            return [list $head $flops $inst]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}

proc nearest_first {units start} {
    set ordered {}
    set point $start
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            lassign [[lindex $unit 0] getLocation] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend ordered $unit
        set point [[lindex $unit end] getLocation]
        set units [lreplace $units $best $best]
    }
    return $ordered
}

proc order_chain_by_leaf {chain} {
    lassign [chain_flops $chain] head flops gate
    set block [ord::get_db_block]

    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        if {[string match *first_stage* [$flop getName]]} {
            incr i
            lappend units [list $flop [lindex $flops $i]]
        } else {
            lappend units [list $flop]
        }
    }

    set leaf_units {}
    foreach unit $units {
        dict lappend leaf_units [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set leaves {}
    dict for {net members} $leaf_units {
        lassign [[[net_driver $net] getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
    set leaves [lsort -integer -index 1 $leaves]
    set half [expr {[llength $leaves] / 2}]
    set ordered_leaves {}
    foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] direction {1 -1} {
        set bands {}
        foreach leaf $part {
            lappend bands [list [expr {$direction * int([lindex $leaf 2] / 20000)}] [lindex $leaf 1] [lindex $leaf 0]]
        }
        set band_order [lsort -integer -index 0 [lsort -integer -index 1 $bands]]
        set previous_band ""
        set row {}
        set rows {}
        foreach entry $band_order {
            if {[lindex $entry 0] ne $previous_band && [llength $row]} {
                lappend rows $row
                set row {}
            }
            set previous_band [lindex $entry 0]
            lappend row [lindex $entry 2]
        }
        if {[llength $row]} {
            lappend rows $row
        }
        set flip 0
        foreach row $rows {
            lappend ordered_leaves {*}[expr {$flip ? [lreverse $row] : $row}]
            set flip [expr {!$flip}]
        }
    }

    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set point [list [$port_box xMin] [$port_box yMin]]
    set order {}
    foreach net $ordered_leaves {
        set members [nearest_first [dict get $leaf_units $net] $point]
        lappend order {*}$members
        set point [[lindex $members end end] getLocation]
    }

    set previous $head
    foreach flop [concat {*}$order] {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set input [$gate findITerm A]
    $input disconnect
    $input connect $previous
    return [list [llength $flops] [llength $ordered_leaves]]
}

# Buffers that an old scan order left without loads
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                odb::dbInst_destroy $inst
                incr removed
                set found 1
            }
        }
    }
    return $removed
}
