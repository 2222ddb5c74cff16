# Scan stitching by location

set stage_input $::env(BUILD_DIR)/3_1_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Flops by domain
# Chains 0 to 6 take the core_clk flops and chain 7 the apb_clk ones. A synchronizer's two
# stages travel as one unit, first stage ahead, so that the first stage feeds only its second
# stage and no chain ends on it.
proc units_of {clock} {
    global block
    set flops {}
    foreach register [all_registers -clock $clock] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
    }
    set units {}
    foreach name $flops {
        if {[regexp {^(.*)first_stage(.*)$} $name -> prefix suffix]} {
            set second [lsearch -inline -glob $flops "${prefix}second_stage*"]
            if {$second eq ""} {
                utl::error FLW 3 "$name has no second stage on its clock"
            }
            lappend units [list $name $second]
        } elseif {![string match *second_stage* $name]} {
            lappend units [list $name]
        }
    }
    return $units
}

proc unit_location {unit} {
    global block
    set box [[$block findInst [lindex $unit 0]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Order
# A chain climbs the west half of its strip in 10 um bands, alternating direction, and comes
# back down the east half, so both ends lie near the south edge where its ports are.
proc serpentine {units direction} {
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {int($y / 10.0)}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc chain_order {units} {
    set by_x {}
    foreach unit $units {
        lappend by_x [list [lindex [unit_location $unit] 0] $unit]
    }
    set by_x [lsort -real -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set west {}
    set east {}
    foreach entry [lrange $by_x 0 [expr {$half - 1}]] {
        lappend west [lindex $entry 1]
    }
    foreach entry [lrange $by_x $half end] {
        lappend east [lindex $entry 1]
    }
    return [concat [serpentine $west up] [serpentine $east down]]
}

# Strips
# The core_clk units are split west to east into seven strips of equal count.
set core_units {}
foreach unit [units_of core_clk] {
    lappend core_units [list [lindex [unit_location $unit] 0] $unit]
}
set core_units [lsort -real -index 0 $core_units]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * [llength $core_units] / 7}]
    set last [expr {($chain + 1) * [llength $core_units] / 7 - 1}]
    set strip {}
    foreach entry [lrange $core_units $first $last] {
        lappend strip [lindex $entry 1]
    }
    lappend chains [chain_order $strip]
}
lappend chains [chain_order [units_of apb_clk]]

# Port buffers
# A rewired port gets its own buffer beside its pin, as every other port has.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {port_name inner_net} {
    global block buffer_master
    set bterm [$block findBTerm $port_name]
    set name [string map {[ _ ] {}} $port_name]_buffer
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$box xMin], 2160), [$die xMax] - 3000)}]
    set y [expr {min(max([$box yMin], 2160), [$die yMax] - 3000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set outer_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer_net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $outer_net
    }
}

# Scan enable
# Every SE joins the buffered net of scan_en, which already serves the clock gates' test enables.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L" && [[$iterm getMTerm] getName] eq "A"} {
        set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $enable_net
    }
}

# Chains
# The RTL drives scan_out with 0. Each scan_out port is cut from that driver and fed from its
# chain's last flop through an AND with scan_en, so that it still reads 0 in functional mode,
# and each scan_in reaches the first flop's SI.
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [concat {*}[lindex $chains $chain]]

    set in_net [odb::dbNet_create $block scan_in_${chain}_chain]
    port_buffer "scan_in\[$chain\]" $in_net
    set previous $in_net
    foreach name $flops {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan]
            [$flop findITerm QN] connect $previous
        }
    }

    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set dead_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect [odb::dbNet_create $block scan_out_${chain}_port]
    while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0} {
        set next_net NULL
        foreach iterm [$dead_net getITerms] {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next_net [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $dead_net
        set dead_net $next_net
        if {$dead_net ne "NULL" && [llength [$dead_net getITerms]] > 1} {
            break
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_${chain}_gate]
    set gated [odb::dbNet_create $block scan_out_${chain}_gated]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated
    set last_box [[$block findInst [lindex $flops end]] getBBox]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    port_buffer "scan_out\[$chain\]" $gated
    lappend report [format "chain %d: %d flops, first %s, last %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
puts [join $report \n]
write_list chains.txt $report

global_connect
source flow/checks/endpoints.tcl

report_design_area
write_db $build/3_2_scan.odb
