# Second ECO round, on the database of the first

set ::env(ECO_ROUND) 2
source flow/eco.tcl
