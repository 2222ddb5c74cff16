# Cell count, SLVT share and utilization of the final database

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source flow/checks/target.tcl

proc area {master} {
    global micron
    return [expr {double([$master getWidth]) / $micron * [$master getHeight] / $micron}]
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
        }
    }
}
puts [format "placed: %d standard cells, %d taps, %d fillers, %d not placed" $cells $taps $fillers $unplaced]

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
