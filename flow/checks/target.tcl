# One line for each target, and a count of the misses
set failures 0

proc target {ok text} {
    global failures
    if {$ok} {
        puts "target met: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}
