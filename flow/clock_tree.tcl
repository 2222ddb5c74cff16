# Clock gate copies and leaf balancing, sourced by flow/cts.tcl

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

# Clock gate copies
# A gate whose registers cover more than one region of region_area um2 gets a copy for each
# region, on the same clock and enables and placed at the centre of its registers. Regions are
# found by k-means on the register positions, seeded along the longer side of their spread.
proc split_clock_gates {region_area min_registers} {
    set block [ord::get_db_block]
    set split 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            }
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set count [expr {min(int(round($width * $height / $region_area)), [llength $sinks] / $min_registers)}]
        if {$count < 2} {
            continue
        }

        set order [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
        set centres {}
        for {set k 0} {$k < $count} {incr k} {
            set seed [lindex $order [expr {int(([llength $order] - 1) * ($k + 0.5) / $count)}]]
            lappend centres [lrange $seed 1 2]
        }
        for {set pass 0} {$pass < 20} {incr pass} {
            set groups [lrepeat $count {}]
            foreach sink $sinks {
                lassign $sink iterm x y
                set best 0
                set best_distance inf
                for {set k 0} {$k < $count} {incr k} {
                    lassign [lindex $centres $k] centre_x centre_y
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                    if {$distance < $best_distance} {
                        set best $k
                        set best_distance $distance
                    }
                }
                lset groups $best [concat [lindex $groups $best] [list $sink]]
            }
            set groups [lsearch -all -inline -not -exact $groups {}]
            set count [llength $groups]
            set centres [lmap group $groups {centre $group}]
        }

        set clock [[$gate findITerm CLK] getNet]
        set enable [[$gate findITerm ENA] getNet]
        set test_enable [[$gate findITerm SE] getNet]
        for {set k 0} {$k < $count} {incr k} {
            if {$k == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master "[$gate getName]_region$k"]
                [$copy findITerm CLK] connect $clock
                [$copy findITerm ENA] connect $enable
                [$copy findITerm SE] connect $test_enable
                set net [odb::dbNet_create $block "[$gated getName]_region$k"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink [lindex $groups $k] {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [lindex $centres $k] centre_x centre_y
            $copy setLocation [expr {int($centre_x * 1000)}] [expr {int($centre_y * 1000)}]
            $copy setPlacementStatus PLACED
        }
        incr split
        utl::info FLW 24 [format "%s: %d registers over %.0f x %.0f um, %d copies" \
            [$gate getName] [llength $sinks] $width $height $count]
    }
    return $split
}

# Leaf balancing
# Leaves are the clock nets that reach register or macro clock pins, each with the mean of its
# pins' arrivals at SS. The target is taken once, before any change, from the latest leaf of
# one clock. A leaf that arrives more than tolerance ps early gets a chain of
# buffers in front of its driver, one for each step ps missing, and the rounds repeat until no
# leaf is early.
proc root_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc clock_leaves {clock} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock]
                || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
                lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            }
        }
        if {$driver ne "NULL" && [llength $pins] > 0 && [root_port $net] eq $clock} {
            lappend leaves [list [$driver getInst] $pins]
        }
    }
    return $leaves
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_clock_leaves {clock buffer_name step tolerance rounds} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $buffer_name]
    set added 0
    set target ""
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set leaves [clock_leaves $clock]
        set arrivals [lmap leaf $leaves {mean_arrival [lindex $leaf 1]}]
        set sorted [lsort -real $arrivals]
        if {$target eq ""} {
            set target [lindex $sorted end]
        }
        set padded 0
        foreach leaf $leaves arrival $arrivals {
            set missing [expr {$target - $arrival}]
            if {$missing <= $tolerance} {
                continue
            }
            set driver [lindex $leaf 0]
            set input [clock_input $driver]
            lassign [$driver getLocation] x y
            for {set i 0} {$i < max(1, int($missing / $step))} {incr i} {
                incr added
                set pad [odb::dbInst_create $block $buffer "clock_balance_$added"]
                set net [odb::dbNet_create $block "clock_balance_net_$added"]
                $net setSigType CLOCK
                set parent [$input getNet]
                $input disconnect
                [$pad findITerm A] connect $parent
                [$pad findITerm Y] connect $net
                $input connect $net
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
            }
            incr padded
        }
        utl::info FLW 25 [format "%s round %d: %d leaves from %.1f to %.1f ps, target %.1f ps, %d padded" \
            $clock $round [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $target $padded]
        if {$padded == 0} {
            break
        }
    }
    return $added
}
