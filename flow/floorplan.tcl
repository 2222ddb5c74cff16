# Floorplan: scan flops, outline, macros, keep-outs and pins

set stage_input $::env(BUILD_DIR)/1_synth.v
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Synthesis maps every flop to DFFHQN, and SDFH of the same drive has the same QN function
# while SE is low, so the swap keeps the logic. swapMaster refuses masters with other pins,
# so each flop is rebuilt under its own name. SE and SI are joined when the chains are
# stitched after placement. The reset synchronizers (DFFASRHQN) have no scan twin.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan flops: $swapped"

# Outline
# The core is 223.02 x 111.51 um (4130 sites by 413 rows), 2:1. The trial synthesis gave
# 5,832 um2 of cells, 6,528 with scan flops, and with 6,418 um2 of macros that fills 52% of
# it. The 2.16 um margin puts the core's corner on the grid of both the rows (0.27 um) and
# the M4 tracks (0.048 um), so that macros flush with the core edge have their pins on track.
set margin 2.16
initialize_floorplan -site $kit(PLACE_SITE) \
    -die_area {0 0 227.34 115.83} \
    -core_area [list $margin $margin 225.18 113.67]
source $kit(MAKE_TRACKS)

# Macros
# Positions are in um from the core's lower left corner. x is snapped to the site and y to
# 2.16 um, the least common multiple of the row height and the M4 pitch, so every macro pin
# lands on an M4 track. The fakeram pins are all on its left edge: MY turns them east.
proc place_memory {master name x y orientation} {
    global block margin
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $name [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "$master $name matches [llength $found] instances"
    }
    set x [expr {$margin + round($x / 0.054) * 0.054}]
    set y [expr {$margin + round($y / 2.16) * 2.16}]
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation
}

# Regions from west to east: input 0 to 49 um, summary and queue 49 to 87, banks 87 to 211 and
# output 211 to 223, with the north strip above the banks for the streamer and the link registers.

# summary region: range files face west to the range tree, mask files east, pair 0 below
place_memory fakeregfile_64x64 u_summary_store/u_summary_range0/* 50.0  30.24 R0
place_memory fakeregfile_64x64 u_summary_store/u_summary_mask0/*  58.37 30.24 MY
place_memory fakeregfile_64x64 u_summary_store/u_summary_range1/* 50.0  58.32 R0
place_memory fakeregfile_64x64 u_summary_store/u_summary_mask1/*  58.37 58.32 MY

# bank region, flush with the south edge: channel A between bank0 and bank1, channel B
# between bank2 and bank3, each 27 um wide
place_memory fakeram_256x128 u_depth_banks/u_bank0/* 87.0   0 MY
place_memory fakeram_256x128 u_depth_banks/u_bank1/* 130.72 0 R0
place_memory fakeram_256x128 u_depth_banks/u_bank2/* 150.44 0 MY
place_memory fakeram_256x128 u_depth_banks/u_bank3/* 194.16 0 R0

source flow/checks/macros.tcl

# Keep-outs
# Rows stop 1.08 um from every macro (tapcell cuts them there), so the north strip starts
# 1.08 um above the banks, at 87.24 um. The 3 um gap between the backs of bank1 and bank2 is
# blocked, since its rows would be too short for a tap.
set bank1 [$block findInst u_depth_banks/u_bank1/u_macro]
set bank2 [$block findInst u_depth_banks/u_bank2/u_macro]
set gap_left [expr {[[$bank1 getBBox] xMax] / 1000.0}]
set gap_right [expr {[[$bank2 getBBox] xMin] / 1000.0}]
create_blockage -region [list $gap_left $margin $gap_right [expr {$margin + 84.0}]]

# Pins
# Each interface sits on its edge in bus order, alternating between the edge's two layers,
# with each layer's pins on track and 0.192 um apart (4 M4 or M5 tracks, 3 M6 or M7 tracks).
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

proc on_track {layer_name value} {
    global block
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set units [expr {round($value * 1000)}]
    return [expr {($origin + round(double($units - $origin) / $step) * $step) / 1000.0}]
}

proc place_edge_pins {names edge centre} {
    global block
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] / 1000.0}]
    set die_height [expr {[$die yMax] / 1000.0}]
    if {$edge in {west east}} {
        set layers {M4 M6}
        set size {0.192 0.032}
    } else {
        set layers {M5 M7}
        set size {0.032 0.192}
    }
    set start [expr {$centre - 0.096 * ([llength $names] - 1) / 2.0}]
    set first [list [on_track [lindex $layers 0] $start] [on_track [lindex $layers 1] [expr {$start + 0.096}]]]
    set index 0
    foreach name $names {
        set parity [expr {$index % 2}]
        set along [expr {[lindex $first $parity] + 0.192 * ($index / 2)}]
        switch $edge {
            west  { set location [list 0.096 $along] }
            east  { set location [list [expr {$die_width - 0.096}] $along] }
            south { set location [list $along 0.096] }
            north { set location [list $along [expr {$die_height - 0.096}]] }
        }
        place_pin -pin_name $name -layer [lindex $layers $parity] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set core_middle_y [expr {$margin + 111.51 / 2}]

# quad input, west, centred
place_edge_pins [port_names {quad_in_valid quad_in_ready quad_in_op quad_in_x quad_in_y quad_in_coverage quad_in_depth}] west $core_middle_y

# result output, east, centred
place_edge_pins [port_names {res_out_valid res_out_ready res_out_culled res_out_x res_out_y res_out_mask}] east $core_middle_y

# tile store over channel A and tile reload over channel B, north
proc channel_middle {west_bank east_bank} {
    global block
    set west_edge [[[$block findInst u_depth_banks/$west_bank/u_macro] getBBox] xMax]
    set east_edge [[[$block findInst u_depth_banks/$east_bank/u_macro] getBBox] xMin]
    return [expr {($west_edge + $east_edge) / 2000.0}]
}
place_edge_pins [port_names {tile_out_valid tile_out_ready tile_out_last tile_out_data}] north [channel_middle u_bank0 u_bank1]
place_edge_pins [port_names {tile_in_valid tile_in_ready tile_in_last tile_in_data}] north [channel_middle u_bank2 u_bank3]

# registers, their clock and reset, under the output region, south
place_edge_pins [port_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr apb_pwdata apb_prdata}] south [expr {$margin + 216.5}]

# core clock and reset at the middle of the south edge
place_edge_pins [port_names {core_rst_n core_clk test_mode}] south [expr {$margin + 111.5}]

# scan ports, south: chains 0 to 6 under seven strips of the core, chain 7 beside the registers
for {set chain 0} {$chain < 7} {incr chain} {
    set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain == 3} {
        lappend names scan_en
    }
    place_edge_pins $names south [expr {$margin + 200.0 * ($chain + 0.5) / 7 + 2.0}]
}
place_edge_pins {scan_in[7] scan_out[7]} south [expr {$margin + 208.0}]

# Report
report_design_area
write_db $build/2_1_floorplan.odb
