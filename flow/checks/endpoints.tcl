# Endpoint gate: check_setup must be clean once the chains are stitched (no unconstrained
# endpoint, unclocked register, clockless path or unbroken loop)

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    utl::error FLW 11 "check_setup is not clean: [lindex [split $setup_log \n] 0]"
}
