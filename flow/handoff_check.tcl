# Read-back of the hand-off views, each in the tool that consumes it (HANDOFF_CHECK)
# The LEF check runs in openroad, the others in sta.

set build $::env(BUILD_DIR)
set handoff $build/handoff
set check $::env(HANDOFF_CHECK)
source $build/kit.tcl
source $handoff/kit_typical.tcl
set corner_libs [dict create ss $kit(WC_NLDM_LIB_FILES) tt $kit(TC_NLDM_LIB_FILES) ff $kit(BC_NLDM_LIB_FILES)]

proc fail {message} {
    puts "FAIL: $::check $message"
    exit 1
}

# Warnings of the tool while a view is read fail the check. OpenROAD reports through its own
# logger, sta through its report stream.
proc read_quietly {what script} {
    set logger [expr {[info commands utl::teeStringBegin] ne ""}]
    if {$logger} {
        utl::teeStringBegin
    } else {
        sta::redirect_string_begin
    }
    set status [catch {uplevel 1 $script} message]
    set text [expr {$logger ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
    puts -nonewline $text
    if {$status} {
        fail "$what: $message"
    }
    set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING|\[ERROR).*$} $text]
    if {[llength $warnings]} {
        fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Ports of the block, as the netlist session listed them
set ports {}
set file [open $handoff/check/ports.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name direction
    dict set ports $name $direction
}
close $file

switch -glob $check {
    lef {
        # The abstract in a new database
        read_lef $kit(TECH_LEF)
        read_quietly hiz_unit.lef {read_lef $handoff/hiz_unit.lef}
        set master [[ord::get_db] findMaster hiz_unit]
        if {$master eq "NULL"} {
            fail "hiz_unit.lef holds no macro hiz_unit"
        }
        set lef_directions {INPUT input OUTPUT output INOUT inout}
        set found 0
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {[$box getTechLayer] getName}]]
                puts "supply pin $name on $layers"
                continue
            }
            if {![dict exists $ports $name]} {
                fail "pin $name is not a port of the netlist"
            }
            if {[dict get $lef_directions [$mterm getIoType]] ne [dict get $ports $name]} {
                fail "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
            }
            if {![llength [$mterm getMPins]]} {
                fail "pin $name has no shape"
            }
            incr found
        }
        if {$found != [dict size $ports]} {
            fail "[dict size $ports] ports in the netlist, $found signal pins in the abstract"
        }
        set layers {}
        foreach box [$master getObstructions] {
            lappend layers [[$box getTechLayer] getName]
        }
        puts "hiz_unit.lef: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $found signal pins, obstructions on [lsort -unique $layers]"
    }

    timing-* {
        # Netlist, parasitics of every corner and the mode's constraints in one STA session
        set mode [lindex [split $check -] 1]
        define_corners ss tt ff
        foreach corner {ss tt ff} {
            foreach lib [concat [dict get $corner_libs $corner] $kit(ADDITIONAL_LIBS)] {
                read_liberty -corner $corner $lib
            }
        }
        read_quietly hiz_unit.v {
            read_verilog $handoff/hiz_unit.v
            link_design hiz_unit
        }
        foreach corner {ss tt ff} {
            read_quietly hiz_unit_$corner.spef {read_spef -corner $corner $handoff/hiz_unit_$corner.spef}
        }
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        puts -nonewline $annotation
        # Drivers without parasitics are allowed only where nothing is loaded: the tree's dummy
        # loads, unused macro outputs and the unread byte offset of apb_paddr.
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            fail "no parasitic annotation report"
        }
        set loaded {}
        foreach line [split $annotation \n] {
            if {![regexp {^ (\S+)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
                set loads 1
            } else {
                set net [get_nets -quiet $name]
                set loads 0
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $loads} {
                lappend loaded $name
            }
        }
        if {[llength $loaded]} {
            fail "[llength $loaded] loaded nets without parasitics, first at [lindex $loaded 0]"
        }
        puts "$unannotated drivers without parasitics, none of them loaded"
        read_quietly hiz_unit_$mode.sdc {read_sdc $handoff/hiz_unit_$mode.sdc}
        foreach {corner side} {ss max tt max ff min ss min} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
            puts [format "$mode %s %s slack %.1f ps" $corner $side [sta::time_sta_ui $slack]]
        }
    }

    model-* {
        # The model as the chip reads it, by an instance in a wrapper of the netlist's ports
        lassign [split $check -] - mode corner
        read_quietly hiz_unit_${mode}_$corner.lib {read_liberty $handoff/hiz_unit_${mode}_$corner.lib}
        read_quietly wrapper.v {
            read_verilog $handoff/check/wrapper.v
            link_design hiz_unit_wrapper
        }
        dict for {name direction} $ports {
            set pin [get_lib_pins -quiet hiz_unit_${mode}_$corner/hiz_unit/$name]
            if {$pin eq "" || [get_property $pin direction] ne $direction} {
                fail "the model has no $direction pin $name"
            }
        }
        puts "hiz_unit_${mode}_$corner.lib: [dict size $ports] pins as in the netlist"
    }
}
puts "pass: $check"
