# ============================================================================
# check_common.tcl : verdict and settings of the own checks
# ============================================================================

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "PASS  $message"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is missing"
    }
    return $::env($name)
}

# Last line of the log, and the exit code
proc verdict {check} {
    global failures
    if {[llength $failures] > 0} {
        puts "$check: [llength $failures] failures"
        exit 1
    }
    puts "$check: pass"
    exit 0
}
