# Scan capture set-up: chain data and RTL register names for capture_tb.v
# tclsh capture.tcl chains.txt netlist.v folder, which gets capture_sizes.vh and capture_chains.vh

lassign $argv chains_file netlist_file folder

proc fail {message} {
    puts stderr "capture: $message"
    exit 1
}

# Loaded state
# Most flops get a random bit. These registers get a fixed value, so that every counter wraps
# in the capture cycle (QUADS, CULLED, STORED and RELOADED to 0, PASSED to 15, ERRORS to 2)
# and the result buffer is empty, which keeps its pointer copies out of the capture.
set fixed {
    u_apb_registers/quads          0xFFFFFFFF
    u_apb_registers/culled         0xFFFFFFFF
    u_apb_registers/passed         0xFFFFFFFF
    u_apb_registers/stored         0xFFFFFFFF
    u_apb_registers/reloaded       0xFFFFFFFF
    u_apb_registers/errors         0xFFFFFFFF
    u_apb_registers/event_quad     1
    u_apb_registers/event_culled   1
    u_apb_registers/event_passed   16
    u_apb_registers/event_stored   1
    u_tile_streamer/reloaded_event 1
    u_apb_registers/event_errors   3
    u_apb_registers/counter_clear  0
    u_result_output/count          0
}

# State registers that synthesis may recode, with their RTL width and a code that no state
# uses. When the netlist holds more flops than the RTL width, the register was recoded (one-hot
# for the streamer's phase). Its flops are then loaded with 0, which matches no state, the RTL
# copy gets the unused code, and neither is compared, so every decode of the state is false on
# both sides.
set recoded {
    u_tile_streamer/phase {4 12}
}

# Macro models, by master: words and the read register
set macro_models {
    fakeram_256x128   {256 128 memory rd_out}
    fakeregfile_64x64 {64 64 memory rdata_out}
}

if {![file readable $chains_file] || ![file readable $netlist_file]} {
    fail "cannot read $chains_file or $netlist_file"
}

# Chains
# A flop named by synthesis after its register (u_block/name[bit]$_DFF_P_) maps to that RTL
# register. Any other flop is loaded and shifted out, but not compared.
set channel [open $chains_file]
set chains 0
set current -1
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+): (\d+) flops, .* (\d+) inversions, clock} $line -> chain flops inversions]} {
        set current $chain
        set length($chain) $flops
        set total($chain) $inversions
        set chains [expr {max($chains, $chain + 1)}]
        continue
    }
    if {[regexp {^chain (\d+):} $line]} {
        fail "chain trace failed: $line"
    }
    if {$current >= 0 && [regexp {^\s*(\d+)\s+(\d+)\s+(\S+)$} $line -> position so_far inst]} {
        set flop($current,$position) [list $inst $so_far]
        continue
    }
    if {[regexp {^\d+ scan flops on no chain} $line]} {
        set current -1
    }
}
close $channel
if {$chains == 0} {
    fail "no chain in $chains_file"
}

proc rtl_name {inst} {
    if {![regexp {^\\?([^$]*)\$_[A-Z0-9_]+$} $inst -> name]} {
        return ""
    }
    return $name
}

proc split_bit {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}

# Netlist widths of the recoded registers
set recoded_width {}
foreach key [array names flop] {
    lassign [split_bit [rtl_name [lindex $flop($key) 0]]] base bit
    if {[dict exists $recoded $base]} {
        if {![dict exists $recoded_width $base] || [dict get $recoded_width $base] <= $bit} {
            dict set recoded_width $base [expr {$bit + 1}]
        }
    }
}
set recoded_now {}
set recoded_deposit {}
dict for {base width} $recoded_width {
    lassign [dict get $recoded $base] rtl_width unused
    if {$width > $rtl_width} {
        dict set recoded_now $base 1
        set path [string map {/ .} $base]
        lappend recoded_deposit "    rtl.$path = $rtl_width'd$unused;"
        puts "capture: $base has $width flops against $rtl_width RTL bits, so it is loaded with 0 and not compared"
    }
}

set longest 0
set unmapped {}
set fixed_seen {}
set deposit {}
set expect {}
set actual {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set longest [expr {max($longest, $length($chain))}]
    set load_parity ""
    set out_parity ""
    set mapped ""
    set fixed_mask ""
    set fixed_value ""
    for {set position $length($chain)} {$position >= 1} {incr position -1} {
        if {![info exists flop($chain,$position)]} {
            fail "chain $chain has no flop at position $position"
        }
        lassign $flop($chain,$position) inst so_far
        append load_parity [expr {($so_far - 1) & 1}]
        append out_parity [expr {($total($chain) - $so_far + 1) & 1}]
        set name [rtl_name $inst]
        lassign [split_bit $name] base bit
        set index "\[$chain\]\[$position\]"
        if {[dict exists $recoded_now $base]} {
            append mapped 0
            append fixed_mask 1
            append fixed_value 0
            lappend actual "    captured$index = ~gates.$inst .QN;"
            continue
        }
        if {$name eq ""} {
            lappend unmapped $inst
            append mapped 0
        } else {
            append mapped 1
            set path [string map {/ .} $name]
            lappend deposit "    rtl.$path = load_state$index;"
            lappend expect "    expected$index = rtl.$path;"
        }
        lappend actual "    captured$index = ~gates.$inst .QN;"
        if {$name ne "" && [dict exists $fixed $base]} {
            dict set fixed_seen $base 1
            append fixed_mask 1
            append fixed_value [expr {([dict get $fixed $base] >> $bit) & 1}]
        } else {
            append fixed_mask 0
            append fixed_value 0
        }
    }
    set width $length($chain)
    lappend chain_data "    chain_length\[$chain\] = $width;"
    foreach {array bits} [list load_parity $load_parity out_parity $out_parity mapped $mapped \
                              fixed_mask $fixed_mask fixed_value $fixed_value] {
        lappend chain_data "    ${array}\[$chain\] = $width'b$bits;"
    }
}
foreach base [dict keys $fixed] {
    if {![dict exists $fixed_seen $base]} {
        fail "$base, which the loaded state fixes, is on no chain"
    }
}

# Macros
# Their words and read registers are not on a chain, so both copies get the same contents
# after the load.
set channel [open $netlist_file]
set macro_init {}
set macro_count 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s+\(} $line -> master inst]} {
        continue
    }
    if {![dict exists $macro_models $master]} {
        continue
    }
    lassign [dict get $macro_models $master] words width memory output
    set path [string map {/ .} [string trimleft $inst "\\"]]
    lappend macro_init "    for (word = 0; word < $words; word = word + 1) begin"
    lappend macro_init "        fill = {\$random(seed), \$random(seed), \$random(seed), \$random(seed)};"
    lappend macro_init "        gates.$inst .$memory\[word\] = fill\[$width-1:0\];"
    lappend macro_init "        rtl.$path.$memory\[word\] = fill\[$width-1:0\];"
    lappend macro_init "    end"
    lappend macro_init "    fill = {\$random(seed), \$random(seed), \$random(seed), \$random(seed)};"
    lappend macro_init "    gates.$inst .$output = fill\[$width-1:0\];"
    lappend macro_init "    rtl.$path.$output = fill\[$width-1:0\];"
    incr macro_count
}
close $channel
if {$macro_count == 0} {
    fail "no macro found in $netlist_file"
}

set channel [open [file join $folder capture_sizes.vh] w]
puts $channel "// Generated by tests/scan/capture.tcl from $chains_file"
puts $channel "localparam CHAINS = $chains;"
puts $channel "localparam LONGEST = $longest;"
puts $channel "localparam UNMAPPED = [llength $unmapped];"
close $channel

set channel [open [file join $folder capture_chains.vh] w]
puts $channel "// Generated by tests/scan/capture.tcl from $chains_file and $netlist_file"
puts $channel "task chain_setup;"
puts $channel "begin"
puts $channel [join $chain_data \n]
puts $channel "end"
puts $channel "endtask"
puts $channel ""
puts $channel "task macro_setup;"
puts $channel "begin"
puts $channel [join $macro_init \n]
puts $channel "end"
puts $channel "endtask"
puts $channel ""
puts $channel "task rtl_deposit;"
puts $channel "begin"
puts $channel [join [concat $deposit $recoded_deposit] \n]
puts $channel "end"
puts $channel "endtask"
puts $channel ""
puts $channel "task rtl_expected;"
puts $channel "begin"
puts $channel [join $expect \n]
puts $channel "end"
puts $channel "endtask"
puts $channel ""
puts $channel "task gates_state;"
puts $channel "begin"
puts $channel [join $actual \n]
puts $channel "end"
puts $channel "endtask"
close $channel

puts "capture: $chains chains, longest $longest, [llength $deposit] flops mapped to RTL registers,\
      [llength $unmapped] not mapped, $macro_count macros"
foreach inst $unmapped {
    puts "capture: not compared: $inst"
}
