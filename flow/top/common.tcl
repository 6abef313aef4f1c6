# ============================================================================
# common.tcl : stage loading and stage checks of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set top_build $::env(TOP_BUILD)
set reports   $::env(REPORTS_DIR)

# Longest signal wire between repeaters, from placement on (um)
set max_wire_length 200

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# The partitions' views give each output the latest arrival of its registers
# and paths, which min delays would take too. Each corner's early copy, read
# for min delays only, gives the earliest.
proc load_libraries {} {
    set early {}
    foreach corner $::env(CORNERS) {
        set file $::env(TOP_MACRO_LIB_[string toupper $corner]_EARLY)
        if {![file readable $file]} {
            fail "no early view $file"
        }
        lappend early $corner $file
    }
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    foreach {corner file} $early {
        read_liberty -corner $corner -min $file
    }
}

# A stage after the tree sets ::clock_tree_built first, so that the SDC
# propagates the clocks and counts the port budgets from the registers.
proc load_constraints {} {
    read_sdc $::env(TOP_SDC)
    source $::env(SET_RC_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    # The platform's clock wire (51 ohm/um) is a blend of thin layers. The
    # tree runs on M4 to M7, so it is estimated as M5 (19 ohm/um) to keep the
    # tree builder from sizing for wires it never gets.
    set_wire_rc -clock -layer M5
}

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# (scan_en to SE, test enables of the clock gates) get their buffers too.
# The func values are set back after.
proc repair_hold_free {body} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc open_stage {name} {
    load_libraries
    read_db $::env(TOP_BUILD)/$name.odb
    load_constraints
}

proc save_stage {name} {
    write_db $::env(TOP_BUILD)/$name.odb
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Every partition is placed, fixed, inside the core, on the grid and clear of
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "$name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                fail "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 16} {
        fail "[expr {[llength $boxes] / 2}] partitions found, 8 expected"
    }
}

# Every supply pin sits on its own net.
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected} {
        fail "$unconnected supply pins are not on a supply net"
    }
}

# No endpoint, register or output may be left untimed. The resets have no
# input delay, since set_max_delay alone bounds them, and OpenSTA lists the
# endpoints that only such a bound reaches as unconstrained: those pass when
# a bounded path to them exists.
proc check_constraints {} {
    set file $::env(REPORTS_DIR)/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay \
        -multiple_clock -loops -generated_clocks > $file
    set fh [open $file]
    set lines [split [string trim [read $fh]] \n]
    close $fh
    set untimed {}
    set heading ""
    foreach line $lines {
        if {![string match "  *" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        if {[string match "*unconstrained endpoints*" $heading] &&
            [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
            continue
        }
        lappend untimed "$heading $name"
    }
    if {[llength $untimed]} {
        puts [join $untimed \n]
        fail "check_setup found untimed logic, see $file"
    }
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
# Worst and total slack of each path group at the slow corner, worst hold at
# the fast corner, then cells and area. Times in ps.

proc group_slack {group scene delay} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $delay \
                      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc stage_report {name} {
    set block [ord::get_db_block]
    set file  $::env(REPORTS_DIR)/$name.txt
    set fh    [open $file w]

    puts $fh [format "%-12s %-8s %10s %12s %8s" group corner worst_ps total_ps failing]
    foreach {group scene delay} {clk slow max pclk slow max {path delay} slow max clk fast min pclk fast min} {
        lassign [group_slack $group $scene $delay] worst total failing
        if {$worst eq ""} {
            fail "path group $group has no path at the $scene corner"
        }
        set label [expr {$delay eq "min" ? "$group hold" : $group}]
        puts $fh [format "%-12s %-8s %10.1f %12.1f %8d" $label $scene $worst $total $failing]
    }

    set cells 0
    set slvt  0
    set area  0.0
    set core  [$block getCoreArea]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $fh [format "%-20s %12d" cells $cells]
    puts $fh [format "%-20s %12.1f %%" slvt_share [expr {100.0 * $slvt / $cells}]]
    puts $fh [format "%-20s %12.1f um2" cell_area $area]
    puts $fh [format "%-20s %12.1f um2" macro_area $macro_area]
    puts $fh [format "%-20s %12.1f %%" spine_utilization \
        [expr {100.0 * $area / ($core_area - $macro_area)}]]
    close $fh
    puts [exec cat $file]
}
