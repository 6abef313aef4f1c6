# ============================================================================
# test_top_stage_checks.tcl : top stage checks against a doctored database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow top tree_route.tcl]

# A check that fails raises an error here instead of ending the session.
proc fail {message} {
    error $message
}

set passed 0
set failed 0

proc expect {name pattern script} {
    global passed failed
    if {[catch {uplevel 1 $script} message] && [string match $pattern $message]} {
        puts "ok    $name: $message"
        incr passed
    } else {
        puts "FAIL  $name was not caught ($message)"
        incr failed
    }
}

open_stage 4_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placed database as built
# ----------------------------------------------------------------------------

if {[catch {check_macros; check_supplies; check_constraints} message]} {
    puts "FAIL  placed database does not pass: $message"
    incr failed
} else {
    puts "ok    placed database passes"
    incr passed
}

# ----------------------------------------------------------------------------
# Doctored copies
# ----------------------------------------------------------------------------

set part   [$block findInst u_part1]
set origin [$part getOrigin]
$part setPlacementStatus PLACED
$part setOrigin {*}[[$block findInst u_part0] getOrigin]
expect "partition not fixed" "*is not fixed" {check_macros}
$part setPlacementStatus FIRM
expect "overlapping partitions" "*overlaps*" {check_macros}
$part setPlacementStatus PLACED
$part setOrigin {*}$origin
$part setPlacementStatus FIRM

set cell [lindex [get_cells -filter "ref_name =~ SDFHx*"] 0]
set supply [[sta::sta_to_db_inst $cell] findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect "unconnected supply" "*supply pins are not on a supply net" {check_supplies}
$supply connect $supply_net

set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
$clock_pin disconnect
expect "unclocked register" "check_setup found untimed logic*" {check_constraints}

# ----------------------------------------------------------------------------
# Routing reports
# ----------------------------------------------------------------------------
# The global router's congestion table and the detailed router's DRC report,
# written here with and without faults.

proc congestion_table {overflow} {
    puts "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow"
    puts "Total         20685161       1609105            7.78%             0 /  0 /  $overflow"
}

proc passes {name script} {
    global passed failed
    if {[catch {uplevel 1 $script} message]} {
        puts "FAIL  $name does not pass: $message"
        incr failed
    } else {
        puts "ok    $name passes"
        incr passed
    }
}

set ::route_overflow {}
route_with_overflow clean {congestion_table 0}
passes "route without overflow" {check_overflow}
route_with_overflow spine {congestion_table 3}
expect "overflow after a route" "*spine left overflow 3" {check_overflow}
set ::route_overflow {}
route_with_overflow silent {puts "no table"}
expect "route without a congestion table" "*silent left overflow unread" {check_overflow}
set ::route_overflow {}
expect "no route checked" "no global route was checked*" {check_overflow}

set clean_drc $reports/test_clean_drc.rpt
set bad_drc   $reports/test_bad_drc.rpt
close [open $clean_drc w]
set fh [open $bad_drc w]
puts $fh "violation type: Short"
puts $fh "\tsrcs: net:VDD net:u_spine/n1"
puts $fh "\tbbox = (100.0, 300.0) - (100.1, 300.1) on Layer M2"
close $fh
passes "empty DRC report" {check_drc $clean_drc}
expect "DRC marker" "1 DRC markers left*" {check_drc $bad_drc}
expect "missing DRC report" "the router wrote no DRC report*" {check_drc $reports/test_missing_drc.rpt}

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

proc write_text {file text} {
    set fh [open $file w]
    puts -nonewline $fh $text
    close $fh
}

set view_text [read [set fh [open $::env(TOP_MACRO_LIB_SLOW)]]][close $fh]
set view $reports/test_view.lib
write_text $view $view_text
file delete $reports/test_view.insertion
expect "view without insertion delay" "no insertion delay beside*" {view_insertion $view}
write_text $reports/test_view.insertion "296,0\n"
expect "unreadable insertion delay" "*holds no insertion delay" {view_insertion $view}
write_text $reports/test_view.insertion "296.0\n"
passes "tree view" {
    set copy [read [set fh [open [tree_view $view $reports/test_tree.lib]]]][close $fh]
    if {[regexp -all {values\("296.0"\)} $copy] != 4} {
        error "the copy does not hold the insertion delay in all four tables"
    }
}
write_text $view [regsub -all {max_clock_tree_path} $view_text {max_clock_tree_pth}]
expect "view without its clock tree arc" "*has 1 clock tree arcs, 2 expected" {
    tree_view $view $reports/test_tree.lib
}

# ----------------------------------------------------------------------------
# Early views
# ----------------------------------------------------------------------------

set early $::env(TOP_MACRO_LIB_SLOW_EARLY)
set ::env(TOP_MACRO_LIB_SLOW_EARLY) $reports/test_missing_early.lib
expect "missing early view" "no early view*test_missing_early.lib" {load_libraries}
set ::env(TOP_MACRO_LIB_SLOW_EARLY) $early

# The early copy is read for min delays only: report_edges gives each arc as
# min:max of the slow corner, then of the fast one, and a partition output's
# min arc is earlier than its max arc at both.
passes "early view for min delays" {
    sta::redirect_string_begin
    report_edges -from [get_pins u_part0/clk] -to [get_pins {u_part0/lkr_entry[0]}]
    set text [sta::redirect_string_end]
    if {![regexp {\^ -> v ([-0-9.]+):([-0-9.]+):([-0-9.]+):([-0-9.]+)} $text -> \
              slow_min slow_max fast_min fast_max]} {
        error "no falling arc in: $text"
    }
    if {$slow_max - $slow_min < 10.0 || $fast_max - $fast_min < 5.0} {
        error "lkr_entry\[0\] min:max is $slow_min:$slow_max at SS, $fast_min:$fast_max at FF"
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
