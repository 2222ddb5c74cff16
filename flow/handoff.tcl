# Hand-off views of the final database, one view a session (HANDOFF_VIEW)

set build $::env(BUILD_DIR)
set handoff $build/handoff
set view $::env(HANDOFF_VIEW)
file mkdir $handoff/check
source $build/kit.tcl
set_thread_count 4

# A warning while the constraints are read stops the view, since a constraint that matches
# nothing would be missing from the view.
proc stop_on_warnings {text what} {
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text]
    if {[llength $warnings]} {
        utl::error FLW 80 "$what gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Liberty of one corner, or of SS and FF as in the flow
# The macros have one typical view, which serves every corner.
source $handoff/kit_typical.tcl
set corner_libs [dict create ss $kit(WC_NLDM_LIB_FILES) tt $kit(TC_NLDM_LIB_FILES) ff $kit(BC_NLDM_LIB_FILES)]

proc read_corner {corner {scene ""}} {
    foreach lib [concat [dict get $::corner_libs $corner] $::kit(ADDITIONAL_LIBS)] {
        if {$scene eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $scene $lib
        }
    }
}

source $kit(PLATFORM_TCL)
switch -glob $view {
    model-* - sdc-* {
        lassign [split $view -] - mode corner
        if {$corner ne ""} {
            read_corner $corner
        } else {
            define_corners slow fast
            read_corner ss slow
            read_corner ff fast
        }
    }
    default {
        read_corner ss
    }
}
read_db $build/6_final.odb
set block [ord::get_db_block]

switch -glob $view {
    lef {
        # Abstract
        # write_abstract_lef gives the outline, every pin and an obstruction on each layer. We keep
        # its pins, mark the clock pins, and write our own obstructions: the whole outline on every
        # routing layer below the supply pins, and on the supply pins' layer only the metal that
        # is not a pin, so that the chip can reach the straps.
        set raw $handoff/hiz_unit_raw.lef
        write_abstract_lef $raw
        set file [open $raw]
        set text [read $file]
        close $file
        file delete $raw

        set clock_ports {core_clk apb_clk}
        foreach port $clock_ports {
            set pattern "(PIN $port\\n\\s+DIRECTION INPUT ;\\n\\s+USE) SIGNAL"
            if {![regsub $pattern $text {\1 CLOCK} text]} {
                utl::error FLW 81 "no input pin $port in the abstract"
            }
        }

        proc box_shape {box} {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set pin_boxes {}
        set wire_boxes {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach bpin [concat {*}[lmap bterm [$net getBTerms] {$bterm getBPins}]] {
                lappend pin_boxes {*}[lmap box [$bpin getBoxes] {box_shape $box}]
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        lappend wire_boxes [box_shape $box]
                    }
                }
            }
        }
        set supply_layers [lsort -unique [lmap shape $pin_boxes {lindex $shape 0}]]
        if {[llength $supply_layers] != 1} {
            utl::error FLW 82 "supply pins on [llength $supply_layers] layers ($supply_layers), one expected"
        }
        set supply_layer [lindex $supply_layers 0]
        set top_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]

        set micron [$block getDbUnitsPerMicron]
        proc microns {values} {
            return [lmap value $values {format %.3f [expr {double($value) / $::micron}]}]
        }
        set die [$block getDieArea]
        set outline [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        set obstructions {}
        foreach layer [[ord::get_db_tech] getLayers] {
            set level [$layer getRoutingLevel]
            if {$level >= 1 && $level < $top_level} {
                lappend obstructions "    LAYER [$layer getName] ;" "      RECT $outline ;"
            }
        }

        set strays {}
        foreach shape $wire_boxes {
            if {[lindex $shape 0] eq $supply_layer && $shape ni $pin_boxes} {
                lappend strays "      RECT [microns [lrange $shape 1 end]] ;"
            }
        }
        if {[llength $strays]} {
            lappend obstructions "    LAYER $supply_layer ;" {*}$strays
        }

        set start [string first "  OBS\n" $text]
        set end [string first "  END\nEND hiz_unit" $text]
        if {$start < 0 || $end < $start} {
            utl::error FLW 83 "the abstract has no obstruction section to replace"
        }
        set text [string replace $text $start [expr {$end + 5}] [join [list "  OBS" {*}$obstructions "  END\n"] \n]]
        set file [open $handoff/hiz_unit.lef w]
        puts -nonewline $file $text
        close $file
        puts "abstract: [llength [$block getBTerms]] pins, supply pins on $supply_layer, obstructions to level [expr {$top_level - 1}], [llength $strays] supply shapes outside the pins"
    }

    netlist {
        # Netlists
        # The logical netlist leaves out cells without a Liberty view (taps and fillers). The
        # physical one keeps every cell and its supply pins, for LVS at the chip.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $handoff/hiz_unit.v
        write_verilog -include_pwr_gnd $handoff/hiz_unit_physical.v
        puts "netlists: [llength $physical] physical-only masters left out of hiz_unit.v: [lsort $physical]"

        # Port list, and a wrapper that instantiates the block by its timing model, for the checks
        set buses {}
        set port_lines {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
                continue
            }
            lappend port_lines "$name $direction"
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
                dict set buses $base [list $direction $width]
            } else {
                dict set buses $name [list $direction 0]
            }
        }
        set declarations {}
        set connections {}
        dict for {name entry} $buses {
            lassign $entry direction width
            set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
            lappend declarations "    $direction $range$name"
            lappend connections "        .$name\($name\)"
        }
        set file [open $handoff/check/ports.txt w]
        puts $file [join $port_lines \n]
        close $file
        set file [open $handoff/check/wrapper.v w]
        puts $file "module hiz_unit_wrapper (\n[join $declarations ,\n]\n);"
        puts $file "    hiz_unit u_block (\n[join $connections ,\n]\n    );\nendmodule"
        close $file
    }

    sdc-* {
        # Constraints as signed off
        # Read in the way of sign-off: the committed SDC from the worktree, the tree built, with
        # the extracted parasitics at both corners.
        read_spef -corner slow $handoff/hiz_unit_ss.spef
        read_spef -corner fast $handoff/hiz_unit_ff.spef
        set ::clock_tree_built 1
        utl::teeStringBegin
        read_sdc constraints/$mode.sdc
        stop_on_warnings [utl::teeStringEnd] "constraints/$mode.sdc"

        # Insertion delay
        # The port budgets count from the mean clock arrival at the block's registers, so the
        # chip's own registers must be clocked at that time for the budgets to add up. The model
        # sessions measure it from the clock pin, with no driving cell in front.
        set lines {}
        foreach corner {ss tt ff} {
            set file [open $handoff/check/hiz_unit_${mode}_$corner.latency]
            foreach {clock latency} [read $file] {
                lappend lines [format "# %-8s %s %6.1f ps" $clock [string toupper $corner] $latency]
            }
            close $file
        }
        set body $handoff/hiz_unit_${mode}_body.sdc
        write_sdc -no_timestamp -digits 4 $body
        set file [open $body]
        set text [read $file]
        close $file
        file delete $body
        set file [open $handoff/hiz_unit_$mode.sdc w]
        puts $file "# hiz_unit $mode mode, in ps and fF, written by flow/handoff.tcl from constraints/$mode.sdc"
        puts $file "# Mean clock arrival at the registers from the clock pin, to be matched by the chip's tree:"
        puts $file [join $lines \n]
        puts -nonewline $file $text
        close $file
        puts [join $lines \n]
    }

    model-* {
        # Timing model of one mode at one corner
        # Only this corner's Liberty is loaded, since with several corners the model takes
        # another corner's clock-to-output. Inputs get no driving cell here, because the model
        # would count its delay into every arc and the chip's timer adds its own driver again.
        read_spef $handoff/hiz_unit_$corner.spef
        set ::clock_tree_built 1
        rename set_driving_cell handoff_set_driving_cell
        proc set_driving_cell {args} {}
        utl::teeStringBegin
        read_sdc constraints/$mode.sdc
        stop_on_warnings [utl::teeStringEnd] "constraints/$mode.sdc"
        rename set_driving_cell {}
        rename handoff_set_driving_cell set_driving_cell

        set name hiz_unit_${mode}_$corner
        set file [open $handoff/check/$name.latency w]
        foreach clock [all_clocks] {
            puts $file [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
        }
        close $file
        write_timing_model -library_name $name -cell_name hiz_unit $handoff/$name.lib
    }

    default {
        utl::error FLW 84 "unknown hand-off view $view"
    }
}
