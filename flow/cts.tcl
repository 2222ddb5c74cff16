# Clock tree synthesis, scan order by leaf, then setup and hold repair against the built tree

set stage_input $::env(BUILD_DIR)/3_3_repair.odb
source flow/setup.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock wires
# The tree's trunks are estimated on M5 (19 ohm/um) rather than the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# Clock leaves
# Gate copies are the LVT ICGx5, whose clock pin loads the tree no more than the RTL's RVT
# ICGx1. A leaf takes at most 12 registers spanning 20 um (width plus height). With 16 within
# 40 um the leaves met the 60 ps clock slew limit at SS on the placement estimate but reached
# 79 ps at global route (run r8c). With 32 um, the routed leaves of run r14 read under 36 ps at
# TT up to 25 um and 38 to 58 ps beyond it, and a BUFx3 leaf spanning 30 um reached 65.6 ps in
# a clean build of the same flow. The estimate, which puts every clock wire on M5, does not see
# this, since the leaves are routed on M2 and M3.
set leaf_gate [$db findMaster ICGx5_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
foreach clock {core_clk apb_clk} {
    set root_net [[$block findBTerm $clock] getNet]
    set leaves [make_clock_leaves $root_net 12 20 $leaf_gate $leaf_buffer]
    utl::info FLW 27 "$clock: $leaves clock leaves"
}
detailed_placement
estimate_parasitics -placement
repair_design

# Macro clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops, so their clock pins are taken off the clock nets here and hung on the tree once it
# is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 20 "[llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Tree
# Only the root nets are built, so every leaf driver is a sink at the same depth and no
# buffer goes below a leaf. The design's fanout limit of 6 holds each trunk buffer to six
# loads, which is how the H-tree is made to branch down to its clusters. Buffers may land on
# the banks and are legalized into the channels next to them, because the tree builder's own
# obstruction handling pushed whole branches to the banks' north edge, with unbuffered
# detours of up to 150 um (tree trials of run r8c). The SDC sets no fanout limit and OpenSTA
# cannot remove one, so the limit is lifted to 1000 once the tree is built.
set_max_fanout 6 [current_design]
clock_tree_synthesis \
    -clk_nets {core_clk apb_clk} \
    -buf_list BUFx12_ASAP7_75t_L \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 6 \
    -sink_clustering_max_diameter 40 \
    -distance_between_buffers 60 \
    -balance_levels \
    -no_obstruction_aware \
    -apply_ndr none
set_max_fanout 1000 [current_design]
set_propagated_clock [all_clocks]

# Root buffer
# The clock pin's driver is a BUFx2 in the SDC, and 56 um of wire to the tree's first buffer
# gave that buffer a 105 ps input slew, so a BUFx16f is placed at the pin.
set pin_box [[$block findBTerm core_clk] getBBox]
insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name core_clk_root \
    -location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 1.0}]]

# Macro clock pins on the tree
# Each SRAM clock pin (25 fF) gets a BUFx12 of its own beside it, fed from the earliest tree
# net at SS among those that feed leaf drivers within 30 um of the pin. The SRAMs' 50 ps
# input hold wants them early, and so does their read path. Hung straight on a leaf net, as
# in run r8, a pin slowed every leaf beside it and its own slew reached 190 ps. Fed from
# higher tree levels, the long feed wires slowed whole branches by up to 40 ps.
estimate_parasitics -placement
set leaf_drivers {}
foreach driver [clock_leaf_drivers] {
    dict lappend leaf_drivers [root_port $driver] $driver
}
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm clock
    lassign [$iterm getAvgXY] found pin_x pin_y
    set feeds {}
    foreach inst [dict get $leaf_drivers $clock] {
        lassign [$inst getLocation] x y
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        lappend feeds [list $distance [get_property [pin_of $input] arrival_max_rise] [$input getNet]]
    }
    set feeds [lsort -real -index 0 $feeds]
    set near [lmap candidate $feeds {expr {[lindex $candidate 0] <= 30 ? $candidate : [continue]}}]
    set feed [lindex [expr {[llength $near] ? [lsort -real -index 1 $near] : $feeds}] 0 2]
    set index [llength $macro_pins]
    set buffer [odb::dbInst_create $block $macro_buffer "${clock}_macro_leaf$index"]
    [$buffer findITerm A] connect $feed
    clock_net "${clock}_macro_leaf_net$index" [$buffer findITerm Y] [list $iterm]
    place_at $buffer [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
    lappend macro_pins $iterm
}
detailed_placement

# Early SRAM clocks
# Fed so, the SRAM clock pins of release 1.1 arrived at SS 288 to 317 ps, about the leaves'
# median (295 ps), and bank 2's read path set the final setup slack (+8.7 ps), while every
# SRAM input kept 107 to 200 ps of setup (scratch timing of release 1.1's final database).
# Each SRAM clock buffer is therefore moved to the tree net whose arrival, at its load nearest
# the buffer, brings the pin nearest 30 ps before the median: among the tree's nets with a
# load within 30 um of the buffer, at most two SRAM clock buffers a net. From release 1.1's
# placed database the pins then arrived at 267.5 to 278.5 ps with the leaves unchanged, the
# tree stage added 3,400 hold buffers instead of 3,776 (250 on SRAM input paths instead of
# 851), and the global route stage ended at +56.3 ps setup and +8.0 ps hold (trial r16se1,
# runs/r16.rst).
estimate_parasitics -placement
set median [leaf_median core_clk]
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] || [root_port [$driver getInst]] ne "core_clk"} {
        continue
    }
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] - x y
            lappend loads [list $x $y [get_property [pin_of $load] arrival_max_rise]]
        }
    }
    lappend tree [list $net $loads]
}
set taken {}
foreach iterm $macro_pins {
    set buffer NULL
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set buffer [$candidate getInst]
        }
    }
    if {[root_port $buffer] ne "core_clk"} {
        continue
    }
    set input [$buffer findITerm A]
    set pin_arrival [get_property [pin_of $iterm] arrival_max_rise]
    set feed_arrival [get_property [pin_of $input] arrival_max_rise]
    set aim [expr {$feed_arrival - ($pin_arrival - ($median - 30))}]
    lassign [$buffer getLocation] bx by
    set best [$input getNet]
    set best_error [expr {abs($feed_arrival - $aim)}]
    foreach entry $tree {
        lassign $entry net loads
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} {
            continue
        }
        set nearest inf
        set arrival 0
        foreach load $loads {
            lassign $load x y a
            set distance [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]
            if {$distance < $nearest} {
                set nearest $distance
                set arrival $a
            }
        }
        if {$nearest <= 30 && abs($arrival - $aim) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $aim)}]
        }
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
        dict incr taken [$best getName]
    }
}
estimate_parasitics -placement

# Leaf buffer sizes
# A leaf buffer is quicker than a gate copy with the same load, so where a buffered core_clk
# leaf arrives more than 5 ps before the leaves' median at SS, it takes the next smaller
# buffer, as long as its slew stays under 55 ps.
estimate_parasitics -placement
set resized [match_leaf_drivers [leaf_median core_clk] 5 55 {{BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}}]
utl::info FLW 28 "$resized leaf buffer steps to a smaller size"
foreach iterm $macro_pins {
    set pin [pin_of $iterm]
    puts [format "%s at %.1f ps, slew %.1f ps (SS)" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin slew_max_rise]]
}

# Constraints against the tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
read_constraints

# Scan order by leaf
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [order_chain_by_leaf $chain] flops leaves
    puts "chain $chain: $flops flops over $leaves leaves"
}
utl::info FLW 29 "[remove_idle_buffers] buffers left without loads removed"
detailed_placement
source flow/checks/endpoints.tcl

estimate_parasitics -placement
puts "before repair: setup [sta::format_time [sta::worst_slack_cmd max] 2], hold [sta::format_time [sta::worst_slack_cmd min] 2]"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_leaves

# Timing repair
# Setup at SS and hold at FF in one pass, both corners loaded. The hold margin covers the gap
# between estimated and extracted parasitics at FF, which was 6 ps after global route in run
# r5. The setup margin is 10 ps over the specification's stage margin after the clock tree
# (60 ps, 6% of the period), since the margins check read 7.5 ps over it in run r14. SLVT is
# freed again for setup, under the same 32% cap as after placement.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_base
unset_dont_use [get_lib_cells $hold_repair_buffer]
if {[catch {repair_timing -setup -hold -setup_margin 70 -hold_margin 8 -repair_tns 50 -verbose} message]} {
    puts "repair stopped: $message"
}
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        incr slvt [string match *_SL [$master getName]]
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    utl::error FLW 23 [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

global_connect
write_db $build/4_cts.odb

# Reports
estimate_parasitics -placement
read_constraints
file mkdir $build/reports
utl::teeFileBegin $build/reports/4_cts.txt
foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts "worst slack $side [sta::format_time [sta::worst_slack_scene $scene $side] 2] ($corner)"
    puts "tns $side [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 2] ($corner)"
}
report_design_area
report_cell_usage
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_leaves
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
utl::redirectFileBegin $build/reports/4_cts_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1
utl::redirectFileEnd
