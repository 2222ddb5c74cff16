# Hold buffers and hold endpoints by class, on one stage's database (a report, not a check)
#
# A hold buffer is a cell that a hold repair inserted: repair_timing names them hold<N>, and
# the ECO's chains in front of the SRAM inputs are macro_hold<N>. Each buffer is followed
# forward through the buffers that follow it to the pins its chain ends on, and back to the
# pin that drives the chain. The class is the first that fits:
#   input port     the chain is driven by a block input, directly or through its port buffer
#   output port    the chain ends on a block output, directly or through its port buffer
#   SRAM input     the chain ends on a macro pin
#   shift path     the chain ends on a scan-in pin (SI)
#   register       anything else: register to register
# A hold endpoint is a pin that a chain ends on; it takes the class of its chain.
# Run as BUILD_DIR=<build> HOLD_STAGE=<database name> openroad -exit flow/hold_classes.tcl

read_db $::env(BUILD_DIR)/$::env(HOLD_STAGE).odb
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [regexp {(^|/)(hold|macro_hold)[0-9]+$} [$inst getName]]
}

proc is_port_buffer {inst} {
    return [regexp {(^|/)(input|output)[0-9]+$} [$inst getName]]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Sinks of a chain: every input pin reached forward through hold buffers
proc chain_sinks {inst} {
    set sinks {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set output [single_output $current]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend todo $load
            } elseif {[is_port_buffer $load] && [llength [[[single_output $load] getNet] getBTerms]]} {
                lappend sinks [list port [[lindex [[[single_output $load] getNet] getBTerms] 0] getName]]
            } else {
                lappend sinks [list pin $iterm]
            }
        }
    }
    return $sinks
}

# Driver of a chain: back through hold buffers to the first other driver
proc chain_source {inst} {
    set current $inst
    while {1} {
        set input [single_input $current]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        if {[is_port_buffer $driver]} {
            set driver_input [single_input $driver]
            if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL" && [llength [[$driver_input getNet] getBTerms]]} {
                return port
            }
        }
        if {![is_hold_buffer $driver]} {
            return cell
        }
        set current $driver
    }
}

set classes {{input port} {output port} {SRAM input} {shift path} register}
foreach class $classes {
    dict set buffers $class 0
    dict set endpoints $class {}
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set source [chain_source $inst]
    set sinks [chain_sinks $inst]
    set sink_class register
    foreach sink $sinks {
        lassign $sink kind item
        if {$kind eq "port"} {
            set sink_class {output port}
            break
        }
        if {[[[$item getInst] getMaster] isBlock]} {
            set sink_class {SRAM input}
        } elseif {$sink_class eq "register" && [[$item getMTerm] getName] eq "SI"} {
            set sink_class {shift path}
        }
    }
    set class [expr {$source eq "port" ? {input port} : $sink_class}]
    dict incr buffers $class
    foreach sink $sinks {
        lassign $sink kind item
        set name [expr {$kind eq "port" ? $item : "[[$item getInst] getName]/[[$item getMTerm] getName]"}]
        dict lappend endpoints $class $name
    }
}

puts "hold buffers by class on $::env(HOLD_STAGE) ($total hold buffers)"
puts [format "%-12s %8s %10s" class buffers endpoints]
foreach class $classes {
    puts [format "%-12s %8d %10d" $class [dict get $buffers $class] [llength [lsort -unique [dict get $endpoints $class]]]]
}
