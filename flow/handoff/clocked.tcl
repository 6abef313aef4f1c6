# ============================================================================
# clocked.tcl : every register clocked under a delivered SDC
# ============================================================================

set database $::env(HANDOFF_ODB)
set sdc      $::env(HANDOFF_SDC)
set out      $::env(HANDOFF_OUT)

proc fail {message} {
    puts "Error: clocked: $message"
    exit 1
}

# Libraries and database
set libs $::env(SLOW_LIB_FILES)
foreach view $::env(HANDOFF_BLOCK_LIBS) {
    lappend libs [string map {CORNER slow} $view]
}
foreach lib $libs { read_liberty $lib }
read_db $database

# Delivered constraints
if {![file isfile $sdc]} {
    fail "no SDC $sdc"
}
read_sdc $sdc
if {![llength [all_clocks]]} {
    fail "$sdc creates no clock"
}

# Clock arrivals
# A clock gate whose SE or ENA is held at 1 by case analysis passes no rising
# edge in OpenSTA, so the registers behind it are never timed.
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
    fail "$database has no register"
}
set unclocked {}
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
        lappend unclocked [get_full_name $pin]
    }
}

# Report
set fh [open $out.part w]
puts $fh "# Register clock pins without a rising clock arrival under [file tail $sdc]"
puts $fh "# registers [llength $clock_pins]"
puts $fh "# unclocked [llength $unclocked]"
foreach pin $unclocked {
    puts $fh $pin
}
close $fh
if {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $clock_pins] registers have no rising clock arrival under $sdc, such as [lindex $unclocked 0]"
}
file rename -force $out.part $out
puts "clocked: [llength $clock_pins] registers clocked under [file tail $sdc]"
