# SDC gate: a command that matches nothing, or any other warning while reading, stops the stage

set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {[llength $warnings]} {
    utl::error FLW 10 "constraints/func.sdc read with [llength $warnings] warnings, first: [lindex $warnings 0]"
}
