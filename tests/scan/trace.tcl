# Scan chain order, inversions and clocks, traced through a flat gate-level netlist
# tclsh trace.tcl netlist.v chains.txt scan_chains.vh model.v...

lassign $argv netlist_file chains_file include_file
set model_files [lrange $argv 3 end]

proc fail {message} {
    puts stderr "trace: $message"
    exit 1
}

proc read_text {name} {
    if {![file readable $name]} {
        fail "cannot read $name"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Cell models
# A cell is classed by its model: a clock gate has CLK, ENA, SE and GCLK, a scan flop has SI,
# SE and Q or QN, and a cell without state whose output reduces to its one input (possibly
# inverted) or to the AND of its two inputs is a buffer, an inverter or an AND.
proc cell_kind {inputs outputs assigns stateful} {
    if {[llength $outputs] != 1} {
        return [list other 0]
    }
    set output [lindex $outputs 0]
    if {[lsort $inputs] eq {CLK ENA SE} && $output eq "GCLK"} {
        return [list gate 0]
    }
    if {$stateful} {
        if {"SI" in $inputs && "SE" in $inputs && $output in {Q QN}} {
            return [list scan [expr {$output eq "QN"}]]
        }
        return [list other 0]
    }
    set signal $output
    set inversions 0
    set visited {}
    while {$signal ni $inputs} {
        if {![dict exists $assigns $signal] || $signal in $visited} {
            return [list other 0]
        }
        lappend visited $signal
        set expression [dict get $assigns $signal]
        if {[regexp {^~\s*(\w+)$} $expression -> signal]} {
            incr inversions
        } elseif {[regexp {^(\w+)$} $expression -> signal]} {
        } elseif {[regexp {^(\w+)\s*&\s*(\w+)$} $expression -> left right]} {
            if {$inversions == 0 && [lsort [list $left $right]] eq [lsort $inputs]} {
                return [list and 0]
            }
            return [list other 0]
        } else {
            return [list other 0]
        }
    }
    if {[llength $inputs] == 1} {
        return [list buffer [expr {$inversions % 2}]]
    }
    return [list other 0]
}

foreach file $model_files {
    set text [read_text $file]
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        if {![regexp {\mmodule\s+([A-Za-z_][\w$]*)} $chunk -> name]} {
            fail "no module name in a model of $file"
        }
        set inputs {}
        set outputs {}
        foreach {-> direction port} [regexp -all -inline {\m(input|output|inout)\M\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)} $chunk] {
            dict set direction_of $name $port $direction
            if {$direction eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        set assigns {}
        foreach {-> target expression} [regexp -all -inline {\massign\s+(\w+)\s*=\s*([^;]*?)\s*;} $chunk] {
            dict set assigns $target $expression
        }
        set stateful [regexp {\malways\M} $chunk]
        dict set kind_of $name [cell_kind $inputs $outputs $assigns $stateful]
        if {[lindex [dict get $kind_of $name] 0] eq "scan"} {
            dict set scan_output $name [lindex $outputs 0]
        }
    }
}

# Netlist
# Escaped names keep their backslash and lose the closing space, so that they read the same
# wherever they appear.
set text [read_text $netlist_file]
if {[regexp -all {\mmodule\M} $text] != 1} {
    fail "$netlist_file must hold exactly one flat module"
}
if {![regexp -indices {\)\s*;} $text header_end]} {
    fail "no port list in $netlist_file"
}
set body [string range $text [expr {[lindex $header_end 1] + 1}] end]
regsub {\mendmodule\M\s*$} [string trimright $body] "" body

proc name {token} {
    return [string trim $token]
}

set port_direction {}
set masters {}
set missing {}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "wire *" $statement]} {
        continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb port]} {
        if {$msb eq ""} {
            dict set port_direction $port $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set port_direction "$port\[$bit\]" $direction
            }
        }
        continue
    }
    if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$} "$statement " -> target source]} {
        set target [name $target]
        set source [name $source]
        lappend loads($source) [list "" $target]
        set driver($target) [list "" $source]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master inst pins]} {
        fail "unparsed statement: [string range $statement 0 120]"
    }
    set inst [name $inst]
    if {![dict exists $kind_of $master]} {
        dict set missing $master 1
        continue
    }
    set master_of($inst) $master
    dict incr masters $master
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(((?:\\\S+\s+|[^()\\])*)\)} $pins] {
        if {![dict exists $direction_of $master $pin]} {
            fail "$inst ($master) has no pin $pin in its model"
        }
        set direction [dict get $direction_of $master $pin]
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
            set nets [split [string trim $value "{} "] ","]
        } else {
            set nets [list $value]
        }
        foreach net $nets {
            set net [name $net]
            if {$net eq ""} {
                continue
            }
            if {$direction eq "input"} {
                lappend loads($net) [list $inst $pin]
            } else {
                set driver($net) [list $inst $pin]
            }
            set pin_net($inst,$pin) $net
        }
    }
}
if {[dict size $missing]} {
    fail "no model for [join [dict keys $missing] {, }]"
}

proc kind {inst} {
    return [lindex [dict get $::kind_of $::master_of($inst)] 0]
}

proc inverts {inst} {
    return [lindex [dict get $::kind_of $::master_of($inst)] 1]
}

proc output_net {inst} {
    set master $::master_of($inst)
    foreach {pin direction} [dict get $::direction_of $master] {
        if {$direction eq "output" && [info exists ::pin_net($inst,$pin)]} {
            return $::pin_net($inst,$pin)
        }
    }
    return ""
}

# Scan enable tree
# The scan_out gates are ANDs with scan_en, reached through buffers only.
set enable_nets [dict create scan_en 1]
set queue {scan_en}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
        lassign $load inst pin
        if {$inst eq ""} {
            set next $pin
        } elseif {[kind $inst] eq "buffer" && ![inverts $inst]} {
            set next [output_net $inst]
        } else {
            continue
        }
        if {$next ne "" && ![dict exists $enable_nets $next]} {
            dict set enable_nets $next 1
            lappend queue $next
        }
    }
}

# Forward search
# From one net, through buffers, inverters and scan_en gates, to every SI pin and scan_out
# port it reaches. Each result carries the cells and the inverters passed on the way.
proc reach {start} {
    set found {}
    set queue [list [list $start 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net cells inverters
        if {[string match {scan_out\[*\]} $net] && [dict exists $::port_direction $net]} {
            lappend found [list port $net $cells $inverters]
        }
        if {![info exists ::loads($net)]} {
            continue
        }
        foreach load $::loads($net) {
            lassign $load inst pin
            if {$inst eq ""} {
                lappend queue [list $pin $cells $inverters]
                continue
            }
            switch [kind $inst] {
                scan {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst $cells $inverters]
                    }
                }
                buffer {
                    lappend queue [list [output_net $inst] [expr {$cells + 1}] [expr {$inverters + [inverts $inst]}]]
                }
                and {
                    set other [expr {$pin eq "A" ? "B" : "A"}]
                    if {[info exists ::pin_net($inst,$other)] && [dict exists $::enable_nets $::pin_net($inst,$other)]} {
                        lappend queue [list [output_net $inst] [expr {$cells + 1}] $inverters]
                    }
                }
            }
        }
    }
    return $found
}

# Clock source
# Back from a CLK pin through buffers, inverters and clock gates to a port.
proc clock_of {net} {
    set inversions 0
    for {set step 0} {$step < 1000} {incr step} {
        if {![info exists ::driver($net)]} {
            if {[dict exists $::port_direction $net]} {
                return [expr {$inversions % 2 ? "~$net" : $net}]
            }
            return "undriven $net"
        }
        lassign $::driver($net) inst pin
        if {$inst eq ""} {
            set net $pin
        } elseif {[kind $inst] eq "buffer"} {
            incr inversions [inverts $inst]
            set net $::pin_net($inst,A)
        } elseif {[kind $inst] eq "gate"} {
            set net $::pin_net($inst,CLK)
        } else {
            return "logic $inst"
        }
    }
    return "loop at $net"
}

# Chains
set chains 0
while {[dict exists $port_direction "scan_in\[$chains\]"]} {
    if {![dict exists $port_direction "scan_out\[$chains\]"]} {
        fail "scan_in\[$chains\] has no scan_out"
    }
    incr chains
}
if {$chains == 0} {
    fail "no scan_in port"
}

set report [open $chains_file w]
set include [open $include_file w]
puts $include "// Generated by tests/scan/trace.tcl from $netlist_file"
puts $include "initial begin"
set checks {}
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set flops {}
    set inversions 0
    set cells 0
    set inverters 0
    set clocks {}
    set error ""
    while {$error eq ""} {
        set found [reach $net]
        set after [expr {[llength $flops] ? [lindex $flops end 0] : "scan_in\[$chain\]"}]
        if {[llength $found] == 0} {
            set error "broken after $after"
            break
        }
        if {[llength $found] > 1} {
            set error "forks after $after to [join [lmap item $found {lindex $item 1}] {, }]"
            break
        }
        lassign [lindex $found 0] type target path_cells path_inverters
        incr cells $path_cells
        incr inverters $path_inverters
        incr inversions $path_inverters
        if {$type eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set error "ends on $target"
            }
            break
        }
        if {[dict exists $chained $target]} {
            set error "reaches $target a second time"
            break
        }
        dict set chained $target $chain
        incr inversions [inverts $target]
        dict incr clocks [clock_of $pin_net($target,CLK)]
        lappend flops [list $target $inversions]
        set net [output_net $target]
        if {$net eq ""} {
            set error "$target has no output net"
        }
    }
    if {$error eq "" && [llength $flops] == 0} {
        set error "holds no flop"
    }
    if {$error eq "" && [dict size $clocks] != 1} {
        set error "mixed clocks: $clocks"
    }
    set clock -
    if {$error ne ""} {
        puts "chain $chain: $error"
        puts $report "chain $chain: [llength $flops] flops traced, $error"
    } else {
        set clock [lindex [dict keys $clocks] 0]
        puts $report "chain $chain: [llength $flops] flops, $cells cells on the path ($inverters inverters), $inversions inversions, clock $clock"
    }
    set position 0
    foreach flop $flops {
        lassign $flop inst so_far
        incr position
        puts $report [format "%5d %5d %s" $position $so_far $inst]
        if {$error eq ""} {
            lappend checks "    check_flop($chain, $position, [expr {$so_far % 2}], dut.$inst .[dict get $scan_output $master_of($inst)]);"
        }
    }
    puts $include "    chain_traced\[$chain\] = [expr {$error eq ""}];"
    puts $include "    chain_length\[$chain\] = [llength $flops];"
    puts $include "    chain_inversions\[$chain\] = $inversions;"
    puts $include "    chain_clock\[$chain\] = \"$clock\";"
}

# Unchained flops
set loose {}
foreach inst [array names master_of] {
    if {[kind $inst] eq "scan" && ![dict exists $chained $inst]} {
        lappend loose $inst
    }
}
if {[llength $loose]} {
    puts "[llength $loose] scan flops on no chain, such as [lindex [lsort $loose] 0]"
}
puts $report "[llength $loose] scan flops on no chain"
foreach inst [lsort $loose] {
    puts $report "      $inst"
}
puts $include "    loose_flops = [llength $loose];"
puts $include "end"
puts $include ""
puts $include "task check_flops;"
puts $include "begin"
puts $include [join $checks \n]
puts $include "end"
puts $include "endtask"
close $include
close $report
