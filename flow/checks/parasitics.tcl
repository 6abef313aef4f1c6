# ============================================================================
# parasitics.tcl : netlist and one corner's SPEF of a database
# ============================================================================

set database $::env(CHECK_ODB)
set corner   $::env(CHECK_CORNER)
set out      $::env(CHECK_OUT)
set method   $::env(CHECK_PARASITICS)
file mkdir $out

define_corners $corner
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing state
# ----------------------------------------------------------------------------

set routed 0
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength $unrouted] < 10} {
        lappend unrouted [$net getName]
    }
}
puts [format "%-22s %d of %d" "routed signal nets" $routed $signal_nets]

if {$method eq "auto"} {
    set method [expr {$routed ? "extract" : "estimate"}]
}
if {$method eq "extract" && $routed < $signal_nets} {
    puts "Error: $database has [expr {$signal_nets - $routed}] unrouted signal nets, so it can't be\
          extracted (first: [join $unrouted {, }])"
    exit 1
}
if {$method ni {extract estimate}} {
    puts "Error: unknown parasitics method $method"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no signal pin and no Liberty cell. The slow
# session alone writes it, so that a flat run never reads a netlist that the
# other session is writing.

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
if {$corner eq "slow"} {
    write_verilog -remove_cells $physical [file join $out netlist.v]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform ships one OpenRCX model (rcx_patterns.rules), so both corners
# are extracted with it and differ only in their Liberty.

if {$method eq "extract"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $out $corner.spef]
} else {
    # The estimate needs the SDC's clocks to tell the tree's nets, which
    # both flows estimate on M5. Without them every net took the signal
    # wires' resistance, and a flat run on a placed top read hold 60 ps
    # worse than the top's own stage (run top_grt_4). Ideal clock nets get
    # no estimate at all, so the clocks propagate.
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file [file join $out $corner.spef]
}

set fh [open [file join $out $corner.method] w]
puts $fh "$method $routed $signal_nets"
close $fh
puts "parasitics $corner: $method"
