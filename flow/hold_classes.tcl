# Hold buffers and hold endpoints by class, on one stage's database, and the check of their aim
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
#
# These classes follow the netlist only. A chain that the repair put after a gate is filed
# under register even where the gate lies on a path from an input port or to an SRAM pin, and
# on release 1.1's tree database most of that class was such chains. A second table therefore
# files each chain, by its first buffer, under the worst hold path at FF through that buffer,
# on the stage's own parasitics (the placement estimate with the tree's clock wires after the
# tree, the database's guides after global route, the extracted SPEF after routing): input
# port for a path from a block input, else output port, SRAM input or shift path by the
# path's endpoint, else register; none where no constrained hold path passes.
#
# The check: the aim is hundreds of hold buffers outside the port and SRAM classes, so the
# script fails (FLW-86) when the second table files 1,000 or more under shift path, register
# and none together.
# Run as BUILD_DIR=<build> HOLD_STAGE=<database name> openroad -exit flow/hold_classes.tcl

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/$::env(HOLD_STAGE).odb
source flow/setup.tcl
set_thread_count 4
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

# The first buffer of a chain: one whose input is not driven by another hold buffer
proc is_chain_head {inst} {
    set input [single_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 1
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# Every hold buffer from a chain's first buffer forward
proc chain_members {inst} {
    set members {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        lappend members $current
        set output [single_output $current]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
                lappend todo [$iterm getInst]
            }
        }
    }
    return $members
}

set classes {{input port} {output port} {SRAM input} {shift path} register}
foreach class $classes {
    dict set buffers $class 0
    dict set endpoints $class {}
}
set total 0
set heads {}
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
    if {[is_chain_head $inst]} {
        lappend heads [list $inst $class [llength [chain_members $inst]]]
    }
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

# Parasitics as the stage had them
switch -glob $::env(HOLD_STAGE) {
    4_cts {
        set cts_file [open flow/cts.tcl]
        foreach command [regexp -all -inline -line {^set_wire_rc -clock .*$} [read $cts_file]] {
            eval $command
        }
        close $cts_file
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    5_1_grt {
        if {![grt::have_routes]} {
            utl::error FLW 81 "$::env(HOLD_STAGE).odb holds no global route guides"
        }
        estimate_parasitics -global_routing
        set parasitics "global route guides"
    }
    default {
        set spef $::env(BUILD_DIR)/$::env(HOLD_STAGE).spef
        if {![file readable $spef]} {
            utl::error FLW 82 "$spef can't be read"
        }
        read_spef -corner slow $spef
        read_spef -corner fast $spef
        set parasitics "extracted"
    }
}
read_constraints

# Class of the worst hold path at FF through each chain's first buffer, by its ends: a path
# from an input port is an input port path; else one to an output port, an SRAM pin or a
# scan-in pin is of that class; else it is register to register.
proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0} {
        return {input port}
    }
    set slash [string last / $end]
    if {$slash < 0} {
        return {output port}
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $end 0 [expr {$slash - 1}]]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return {SRAM input}
    }
    if {[string range $end [expr {$slash + 1}] end] eq "SI"} {
        return {shift path}
    }
    return register
}

# The worst hold path of every endpoint under 100 ps of slack is read once, and each chain
# takes the class of the worst of those paths that pass through its first buffer. A chain on
# none of them is timed on its own.
set head_names {}
foreach entry $heads {
    dict set head_names [[lindex $entry 0] getName] [list {} inf]
}
set path_ends [find_timing_paths -path_delay min -corner fast -slack_max 100 \
    -group_path_count 1000000 -endpoint_path_count 1]
set found {}
foreach path_end $path_ends {
    lappend found [list [path_class $path_end] [get_property $path_end slack] \
        [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]]
}
foreach entry $found {
    lassign $entry class slack pins
    foreach pin $pins {
        set inst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {[dict exists $head_names $inst] && $slack < [lindex [dict get $head_names $inst] 1]} {
            dict set head_names $inst [list $class $slack]
        }
    }
}
set timed {}
set alone 0
foreach entry $heads {
    lassign $entry inst class count
    set by_path [lindex [dict get $head_names [$inst getName]] 0]
    if {$by_path eq ""} {
        incr alone
        # Database names keep the netlist's escapes (gen_lane\[5\]), and a pattern needs each bracket escaped once.
        set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$inst getName]]]] -filter "direction == output"]
        if {[llength $pin] != 1} {
            utl::error FLW 85 "no single output pin found on [$inst getName]"
        }
        set paths [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
        set by_path [expr {[llength $paths] ? [path_class [lindex $paths 0]] : "none"}]
    }
    dict incr timed $by_path $count
}
puts ""
puts "hold buffers by the worst hold path at FF through each chain ($parasitics; [llength $heads] chains, $alone timed alone)"
puts [format "%-12s %8s" class buffers]
foreach class [concat $classes none] {
    puts [format "%-12s %8d" $class [expr {[dict exists $timed $class] ? [dict get $timed $class] : 0}]]
}

# Aim: hundreds outside the port and SRAM classes
set outside 0
foreach class {{shift path} register none} {
    if {[dict exists $timed $class]} {
        incr outside [dict get $timed $class]
    }
}
set outside_limit 1000
puts "outside the port and SRAM classes: $outside hold buffers (fails at $outside_limit)"
if {$outside >= $outside_limit} {
    utl::error FLW 86 "$outside hold buffers outside the port and SRAM classes on $::env(HOLD_STAGE), against the aim of hundreds"
}
