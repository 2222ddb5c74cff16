# Cell count, SLVT share and utilization of the final database

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source flow/checks/target.tcl

proc area {master} {
    global micron
    return [expr {double([$master getWidth]) / $micron * [$master getHeight] / $micron}]
}

# Kinds of cell
# The tools name what they add: the tree's buffers and loads (clkbuf, clkload, clock_balance,
# and the gate copies of the clock-tree stage), hold buffers (hold), and the buffers of placement,
# repair and port buffering. Every other cell comes from the netlist.
array set kinds {logic 0 flops 0 clock 0 hold 0 repair 0 tie 0}

proc cell_kind {inst master} {
    set name [lindex [split [$inst getName] /] end]
    set cell [$master getName]
    if {[$master isSequential] && ![string match ICG* $cell]} {
        return flops
    }
    if {[string match TIE* $cell]} {
        return tie
    }
    if {[regexp {^(clkbuf|clkload|clock_|cts|clone_gate)} $name] || [string match ICG* $cell]} {
        return clock
    }
    if {[regexp {^hold[0-9]} $name]} {
        return hold
    }
    if {[regexp {^(place|input|output|rebuffer|split|wire|load_slew|max_length|repair|gate_copy)[0-9]} $name]} {
        return repair
    }
    return logic
}

# Census
# Standard cells are the placed instances of every core class except spacers (the fillers and
# decaps) and well taps. The SRAMs are the block-class masters.
set cells 0
set slvt 0
set taps 0
set fillers 0
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    switch -glob [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + [area $master]}]
        }
        CORE_SPACER {
            incr fillers
        }
        CORE_WELLTAP {
            incr taps
            set tap_area [expr {$tap_area + [area $master]}]
        }
        default {
            incr cells
            incr slvt [string match *_ASAP7_75t_SL [$master getName]]
            set cell_area [expr {$cell_area + [area $master]}]
            incr kinds([cell_kind $inst $master])
        }
    }
}
puts [format "placed: %d standard cells, %d taps, %d fillers, %d not placed" $cells $taps $fillers $unplaced]
foreach kind {logic flops clock hold repair tie} {
    puts [format "  %-7s %6d" $kind $kinds($kind)]
}

# Cell count
# The specification plans about 50,000 cells, and 20% either way is accepted.
target [expr {$cells >= 40000 && $cells <= 60000}] \
    [format "standard cells %d (%d with taps), band 40000 to 60000" $cells [expr {$cells + $taps}]]

# SLVT share
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
target [expr {$cells && $share <= 32.0}] [format "SLVT share %.1f%% (%d of %d standard cells), limit 32%%" $share $slvt $cells]

# Utilization
# Taps count as cells, fillers do not. Without the macros, the cells are taken over the core
# that the macros leave free.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) / $micron * [$core dy] / $micron}]
set with_macros [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set without_macros [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
puts [format "utilization: %.1f%% of the %.1f um2 core with the macros, %.1f%% of the %.1f um2 left beside them" \
    $with_macros $core_area $without_macros [expr {$core_area - $macro_area}]]

if {$failures} {
    utl::error FLW 80 "$failures final targets missed"
}
puts "all final targets met"
