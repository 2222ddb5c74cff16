# Step-by-step account of the correlation check's misses, for a run record (runs/*_correlation.txt)
#
# Runs flow/checks/correlation.tcl on BUILD_DIR's final database and keeps its paths, then times
# every step of each path over the limit with extraction and with the global-route estimate:
#   BUILD_DIR=<build> openroad -no_init -exit runs/correlation_steps.tcl
# It stops if the steps do not add up to the check's own path delays under either parasitics.

if {[catch {source flow/checks/correlation.tcl} message]} {
    puts "correlation check: $message"
}
if {![info exists results] || [llength $results] != $endpoint_count} {
    utl::error FLW 76 "the correlation check gave no result for $endpoint_count endpoints"
}

set start_of [dict create]
foreach entry $points_of {
    lassign $entry - endpoint points
    dict set start_of $endpoint [get_full_name [lindex $points 0 0]]
}
set path_of [dict create]
foreach path $paths {
    dict set path_of [lindex $path 0] $path
}
set misses [lmap result $results {
    if {[lindex $result 0] <= $limit} continue
    lindex $result 5
}]

proc step_delays {endpoint} {
    lmap step [lindex [dict get $::path_of $endpoint] 3] {
        lassign $step arcs factor
        expr {$factor * [arc_delay $arcs]}
    }
}

proc step_name {step} {
    set edge [lindex $step 0 0 0]
    set from [get_full_name [$edge from_pin]]
    set to [get_full_name [$edge to_pin]]
    if {[$edge role] eq "wire"} {
        set net [get_nets -quiet -of_objects [$edge to_pin]]
        return "net [expr {$net in {"" NULL} ? $to : [get_full_name $net]}] ($from -> $to)"
    }
    set cell [get_cells -of_objects [$edge to_pin]]
    return "cell [get_full_name $cell] [get_property $cell ref_name] ($from -> $to)"
}

# Step delays under each parasitics, each summed against the check's own path delay
proc record_steps {source} {
    global misses path_of results
    set delays [dict create]
    foreach endpoint $misses {
        set steps [step_delays $endpoint]
        set sum [tcl::mathop::+ {*}$steps]
        if {$source eq "extracted"} {
            set expected [lindex [dict get $path_of $endpoint] 2]
        } else {
            set expected [lindex [lsearch -inline -exact -index 5 $results $endpoint] 2]
        }
        if {abs($sum - $expected) > 0.05} {
            utl::error FLW 77 [format "%s steps add to %.2f ps, the check has %.2f ps ($source)" $endpoint $sum $expected]
        }
        dict set delays $endpoint $steps
    }
    return $delays
}

proc net_report {net} {
    utl::redirectStringBegin
    report_net -corner slow -digits 2 $net
    set text [utl::redirectStringEnd]
    if {![regexp {Wire capacitance:\s+(\S+)} $text - wire]} {
        utl::error FLW 78 "report_net gave no wire capacitance for $net"
    }
    return $wire
}

read_spef -corner slow $build/6_final.spef
set extracted_steps [record_steps extracted]
set port_nets [lsort -unique [lmap endpoint [dict keys $start_of] {
    set start [dict get $start_of $endpoint]
    if {[get_ports -quiet $start] eq ""} continue
    set start
}]]
set extracted_wire [dict create]
foreach net $port_nets {
    dict set extracted_wire $net [net_report $net]
}
estimate_parasitics -global_routing
set estimated_steps [record_steps estimated]

# Report
puts "\n== [llength $misses] of $endpoint_count endpoints over $limit%, by start point"
set count_of [dict create]
foreach endpoint $misses {
    dict incr count_of [dict get $start_of $endpoint]
}
foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $count_of] {
    puts [format "  %3d  %s%s" $count $start [expr {[get_ports -quiet $start] ne "" ? " (input port)" : ""}]]
}

puts "\n== Error by step, summed over the [llength $misses] paths: the 20 largest"
set sum_of [dict create]
foreach endpoint $misses {
    foreach step [lindex [dict get $path_of $endpoint] 3] ext [dict get $extracted_steps $endpoint] \
            est [dict get $estimated_steps $endpoint] {
        dict set sum_of [step_name $step] [expr {([dict exists $sum_of [step_name $step]] ? \
            [dict get $sum_of [step_name $step]] : 0.0) + $est - $ext}]
    }
}
set sums [lsort -real -decreasing -index 0 [lmap {name error} $sum_of {list [expr {abs($error)}] $error $name}]]
foreach entry [lrange $sums 0 19] {
    lassign $entry - error name
    puts [format "  %+8.1f ps  %s" $error $name]
}

puts "\n== Input ports that start any of the $endpoint_count paths"
puts [format "  %-16s %5s %5s %8s  %s" port paths over worst "wire capacitance at SS, estimated and extracted"]
foreach net $port_nets {
    set errors [lmap result $results {
        if {[dict get $start_of [lindex $result 5]] ne $net} continue
        lindex $result 1
    }]
    set over [llength [lmap error $errors {expr {abs($error) > $limit ? 1 : [continue]}}]]
    set worst [lindex [lsort -real -decreasing [lmap error $errors {expr {abs($error)}}]] 0]
    puts [format "  %-16s %5d %5d %7.2f%%  %s fF, %s fF" $net [llength $errors] $over $worst \
        [net_report $net] [dict get $extracted_wire $net]]
}

puts "\n== Worst path from each start point of the misses: steps over 0.5 ps apart"
puts "   (estimated, extracted, difference; derated as the paths take them)"
set shown {}
foreach result $results {
    lassign $result - error estimated extracted - endpoint
    set start [dict get $start_of $endpoint]
    if {$endpoint ni $misses || $start in $shown} {
        continue
    }
    lappend shown $start
    puts [format "%s: %+.2f%%, %.1f ps estimated, %.1f ps extracted, from %s" $endpoint $error \
        $estimated $extracted $start]
    foreach step [lindex [dict get $path_of $endpoint] 3] ext [dict get $extracted_steps $endpoint] \
            est [dict get $estimated_steps $endpoint] {
        if {abs($est - $ext) > 0.5} {
            puts [format "  %7.2f %7.2f %+6.2f ps  %s" $est $ext [expr {$est - $ext}] [step_name $step]]
        }
    }
}
