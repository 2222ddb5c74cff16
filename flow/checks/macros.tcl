# Macro gate: inside the core, fixed, on the manufacturing grid, pins on track, no overlap

set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 20 "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 21 "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        utl::error FLW 22 "$name at ($x, $y) is off the manufacturing grid"
    }

    # every signal pin centred on a track of its layer
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [[ord::get_db_block] findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set on [lsearch -exact -integer -sorted [$tracks getGridY] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        } else {
            set on [lsearch -exact -integer -sorted [$tracks getGridX] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
        if {$on < 0} {
            utl::error FLW 23 "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
    }
}

# Abutting edges are no overlap.
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$first getId] < [$second getId] &&
            [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            utl::error FLW 24 "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "macros: [llength $macros] inside the core, on grid and on track, without overlap"
