# Flat gate-level netlist of a database, without its physical-only cells

read_db $::env(SCAN_DATABASE)

# Fillers, decaps and taps have only supply pins and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
