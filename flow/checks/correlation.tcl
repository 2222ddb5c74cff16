# Pre-route (global-route) estimate against extraction on the 500 worst setup endpoints at SS

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/6_final.odb
source flow/setup.tcl
set_thread_count 4

set scene [sta::find_scene slow]
set endpoint_count 500
set limit 5.0

proc picoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Timing arcs from one path point to the next. A cell can have several arcs between the same
# pins and edges (one per condition), and the path takes the slowest of them.
proc arcs_between {from from_edge to to_edge} {
    set found {}
    set edges [[lindex [$from vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge to_pin] ne $to} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            if {[$arc from_edge_name] eq $from_edge && [$arc to_edge_name] eq $to_edge} {
                lappend found [list $edge $arc]
            }
        }
    }
    $edges finish
    return $found
}

proc arc_delay {arcs} {
    global scene
    set delay 0.0
    foreach entry $arcs {
        lassign $entry edge arc
        set delay [expr {max($delay, [picoseconds [$edge arc_delay $arc $scene max]])}]
    }
    return $delay
}

# The clock-to-output arc into a register's or macro's output, with its clock pin and edge
proc launch_arcs {start start_edge} {
    set found {}
    set edges [[lindex [$start vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            if {[$arc to_edge_name] eq $start_edge} {
                lappend found [list $edge $arc [$edge from_pin] [$arc from_edge_name]]
            }
        }
    }
    $edges finish
    return $found
}

proc clock_arrival {pin edge} {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]]} {
            lappend latest [picoseconds [$path arrival]]
        }
    }
    $paths finish
    if {![llength $latest]} {
        utl::error FLW 74 "no clock arrives at [get_full_name $pin] at SS"
    }
    return [tcl::mathfunc::max {*}$latest]
}

# Extracted timing
read_spef -corner slow $build/6_final.spef
set extracted_wns [picoseconds [sta::worst_slack_scene $scene max]]
report_parasitic_annotation

# Endpoint set
# The endpoints are chosen once, here from the extracted timing, with the path that is worst at
# each. The path ends are read out at once, because the next search frees them. The search
# gives each path group its own worst paths, so an endpoint that two groups time (an output
# port under a clock and under a max delay, for one) can come twice: only its worst path is
# kept, and each group gives twice the count so that 500 distinct endpoints remain.
set worst_of [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow \
        -group_path_count [expr {2 * $endpoint_count}] -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst_of $endpoint] && [lindex [dict get $worst_of $endpoint] 0] <= $slack} {
        continue
    }
    set points {}
    foreach point [get_property $path_end points] {
        set transition [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        lappend points [list [get_property $point pin] $transition [get_property $point arrival]]
    }
    dict set worst_of $endpoint [list $slack $endpoint $points]
}
set points_of [lrange [lsort -real -index 0 [dict values $worst_of]] 0 [expr {$endpoint_count - 1}]]
set endpoints [lsort -unique [lmap entry $points_of {lindex $entry 1}]]
if {[llength $endpoints] != $endpoint_count || [llength $points_of] != $endpoint_count} {
    utl::error FLW 70 "[llength $endpoints] distinct endpoints found, $endpoint_count needed"
}

# Data paths
# A path is timed from its launch clock pin, so that the clock-to-output arc and its load are
# counted, or from its input port. Each arc keeps its extracted delay and the factor that the
# path applied to it, which is the OCV derate. A factor outside 1.0 to 1.15 means the arc found
# here is not the one that the path took.
set paths {}
set strays 0
foreach entry $points_of {
    lassign $entry slack endpoint points
    lassign [lindex $points 0] start start_edge start_arrival
    set steps {}
    set launch [launch_arcs $start $start_edge]
    if {[llength $launch]} {
        lassign [lindex $launch 0] edge arc clock_pin clock_edge
        set launch_arrival [clock_arrival $clock_pin $clock_edge]
        lappend steps [list [lmap entry $launch {lrange $entry 0 1}] [expr {$start_arrival - $launch_arrival}]]
    } else {
        set launch_arrival $start_arrival
    }
    foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
        lassign $previous from from_edge from_arrival
        lassign $point to to_edge to_arrival
        set arcs [arcs_between $from $from_edge $to $to_edge]
        if {![llength $arcs]} {
            utl::error FLW 71 "no timing arc from [get_full_name $from] to [get_full_name $to] on the path to $endpoint"
        }
        lappend steps [list $arcs [expr {$to_arrival - $from_arrival}]]
    }

    set derated_steps {}
    foreach step $steps {
        lassign $step arcs derated
        set delay [arc_delay $arcs]
        set factor [expr {$delay > 0 ? $derated / $delay : 1.0}]
        if {$delay > 1.0 && ($factor < 1.0 || $factor > 1.15)} {
            incr strays
        }
        lappend derated_steps [list $arcs $factor]
    }
    set extracted [expr {[lindex $points end 2] - $launch_arrival}]
    lappend paths [list $endpoint $slack $extracted $derated_steps]
}
if {$strays} {
    utl::error FLW 72 "$strays arcs do not reproduce the extracted path delays"
}

# The nets of these paths, which flow/rc_table.py fits the per-layer RC to
set path_nets {}
foreach path $paths {
    foreach step [lindex $path 3] {
        set edge [lindex $step 0 0 0]
        if {[$edge role] eq "wire"} {
            # A wire into an output port has no net inside the block in STA, and the port's
            # net carries the port's name.
            set pin [$edge to_pin]
            set net [get_nets -quiet -of_objects $pin]
            dict set path_nets [get_full_name [expr {$net in {"" NULL} ? $pin : $net}]] 1
        }
    }
}
file mkdir $build/reports
set nets_file [open $build/reports/correlation_nets.txt w]
puts $nets_file [join [lsort [dict keys $path_nets]] \n]
close $nets_file

# Estimated timing
# The pre-route estimate is the global-route estimate of the final netlist: the guides that the
# global router left in the database, with the set-up's per-layer RC, on every net. The
# placement estimate, which the stages before global route work on, is reported beside it and
# not judged.
proc estimate_errors {} {
    global paths
    set results {}
    foreach path $paths {
        lassign $path endpoint slack extracted derated_steps
        set estimated 0.0
        foreach step $derated_steps {
            lassign $step arcs factor
            set estimated [expr {$estimated + $factor * [arc_delay $arcs]}]
        }
        set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
        lappend results [list [expr {abs($error)}] $error $estimated $extracted $slack $endpoint]
    }
    return [lsort -real -decreasing -index 0 $results]
}

proc summary {results} {
    global limit endpoint_count
    set over 0
    set error_sum 0.0
    set signed_sum 0.0
    foreach result $results {
        lassign $result size error
        if {$size > $limit} {
            incr over
        }
        set error_sum [expr {$error_sum + $size}]
        set signed_sum [expr {$signed_sum + $error}]
    }
    lassign [lindex $results 0] - worst - - - worst_endpoint
    return [list $over [format "%d of %d endpoints over %.0f%%, mean error %.2f%% (signed %+.2f%%), worst %+.2f%% at %s" \
        $over $endpoint_count $limit [expr {$error_sum / $endpoint_count}] [expr {$signed_sum / $endpoint_count}] \
        $worst $worst_endpoint]]
}

if {![grt::have_routes]} {
    utl::error FLW 75 "6_final.odb holds no global route guides"
}
estimate_parasitics -global_routing
set estimated_wns [picoseconds [sta::worst_slack_scene $scene max]]
set results [estimate_errors]
lassign [summary $results] over text

estimate_parasitics -placement
set placement_wns [picoseconds [sta::worst_slack_scene $scene max]]
lassign [summary [estimate_errors]] - placement_text

# Report
puts [format "worst setup slack at SS: extracted %.1f ps, global-route estimate %.1f ps, placement estimate %.1f ps" \
    $extracted_wns $estimated_wns $placement_wns]
puts [format "endpoint slacks (extracted) from %.1f to %.1f ps" [lindex $points_of 0 0] [lindex $points_of end 0]]
puts "worst ten endpoints by data path delay error of the global-route estimate:"
puts [format "  %8s %10s %10s %9s  %s" error estimated extracted slack endpoint]
foreach result [lrange $results 0 9] {
    lassign $result size error estimated extracted slack endpoint
    puts [format "  %+7.2f%% %8.1f ps %7.1f ps %6.1f ps  %s" $error $estimated $extracted $slack $endpoint]
}
puts "placement estimate, not judged: $placement_text"

if {$over} {
    puts "FAIL: estimate against extraction: $text"
    utl::error FLW 73 "global-route estimate is off by more than $limit% on $over endpoints"
}
puts "target met: estimate against extraction: $text"
