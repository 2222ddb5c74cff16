# Setup margins after placement, clock tree and global route

# Floors in percent of the core_clk period
set stages {
    placement    {3_3_repair.odb 10}
    clock_tree   {4_cts.odb 6}
    global_route {5_1_grt.odb 3}
}

# Stages in turn
# A session can read only one database, so without MARGIN_STAGE this script runs itself once
# per stage and collects the verdicts.
if {![info exists ::env(MARGIN_STAGE)]} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set failures 0
    dict for {stage entry} $stages {
        lassign $entry database share
        set label [string map {_ " "} $stage]
        if {![file readable $::env(BUILD_DIR)/$database]} {
            puts "FAIL: margin after $label not measured, $database can't be read"
            incr failures
            continue
        }
        set ::env(MARGIN_STAGE) $stage
        set status [catch {exec $openroad -no_init -exit [info script] 2>@1} output]
        set verdicts [regexp -all -inline -line {^(?:target met|FAIL): .*$} $output]
        if {[llength $verdicts] == 1 && $status == [string match FAIL* [lindex $verdicts 0]]} {
            puts [lindex $verdicts 0]
            incr failures $status
        } else {
            set errors [regexp -all -inline -line {^\[ERROR.*$|^Error.*$} $output]
            puts "FAIL: margin after $label not measured, the session on $database gave no verdict ([lindex $errors 0])"
            incr failures
        }
    }
    unset ::env(MARGIN_STAGE)
    if {$failures} {
        utl::error FLW 60 "$failures of [dict size $stages] stage margins missed or not measured"
    }
    puts "all stage margins met"
    exit
}

# One stage
set stage $::env(MARGIN_STAGE)
lassign [dict get $stages $stage] database share
set label [string map {_ " "} $stage]
if {$stage ne "placement"} {
    set ::clock_tree_built 1
}
set stage_input $::env(BUILD_DIR)/$database
source flow/setup.tcl
set_thread_count 4

# Parasitics as the stage estimated them
switch $stage {
    placement {
        estimate_parasitics -placement
        set parasitics "placement estimate, ideal clocks"
    }
    clock_tree {
        # flow/cts.tcl estimates the clock wires on a layer of its own, so its setting is
        # taken from there.
        set cts_file [open flow/cts.tcl]
        foreach command [regexp -all -inline -line {^set_wire_rc -clock .*$} [read $cts_file]] {
            eval $command
        }
        close $cts_file
        estimate_parasitics -placement
        read_constraints
        set parasitics "placement estimate, propagated clocks"
    }
    global_route {
        # The router's guides are kept in the database and read back here. A database
        # without them is not routed again, since the route would no longer be the stage's own.
        if {![grt::have_routes]} {
            utl::error FLW 61 "$database holds no global route guides"
        }
        estimate_parasitics -global_routing
        read_constraints
        set parasitics "global route guides from the database, propagated clocks"
    }
}

# Verdict
set period [get_property [get_clocks core_clk] period]
set floor [expr {$share / 100.0 * $period}]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set text [format "setup slack after %s %.1f ps at SS, floor %.0f ps (%d%% of %.0f ps), hold slack %.1f ps at FF (%s)" \
    $label $setup $floor $share $period $hold $parasitics]
if {$setup < $floor} {
    puts "FAIL: $text"
    utl::error FLW 62 "$label setup margin missed"
}
puts "target met: $text"
