# ============================================================================
# reroute.tcl : placement and wires around a routed ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Opening a routed stage
# ----------------------------------------------------------------------------
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which it picks when it is read, and OpenSTA can't move an input
# delay to another register after that. Read before the parasitics, the SDC
# picks by the pins' loads alone: on the global route stage of run
# clean_s15_top that register clocked llr_ready 12.5 ps earlier at FF and
# 17.3 ps earlier at SS than the one picked on the global-route parasitics,
# and the output gate's enable read -2.6 ps of setup at SS instead of
# -19.9 ps (probe ref_order_1). A routed stage therefore reads its SPEF
# first, then the SDC, then the SPEF again, since a load that the SDC sets
# after the SPEF is timed wrongly until it is read again (as the flat
# timing check does).
proc open_routed_stage {name} {
    load_libraries
    read_db $::env(TOP_BUILD)/$name.odb
    read_routed $name
    load_constraints
    read_routed $name
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Path objects from find_timing_paths are only valid until the netlist
# changes or timing is updated, so the endpoints are collected first. Run
# eco_test_1 stopped with a segmentation fault in get_property on a path
# after slack had been read inside the loop over the paths.
proc failing_endpoints {scene delay count} {
    set pins {}
    foreach path [find_timing_paths -scenes $scene -path_delay $delay \
                      -group_path_count $count -slack_max 0.0] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

# Repair can leave a few hold endpoints (RSZ-0064) where the buffer it would
# put at the driver costs another endpoint its setup. Those get a buffer at
# their own pin, as long as the pin's setup slack can pay for it, in up to
# three rounds. No path object is held across the edits.
proc buffer_hold_pins {pins margin stage} {
    for {set round 0} {$round < 3} {incr round} {
        set failing {}
        foreach pin $pins {
            if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 30.0} {
                continue
            }
            lappend failing $pin
        }
        if {![llength $failing]} {
            break
        }
        foreach pin $failing {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
                -buffer_name hold_pin -net_name hold_net
        }
        puts "$stage: [llength $failing] hold buffers at endpoint pins"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every cell as routed, so that new, resized or moved cells can be found.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $places
}

# Only new and resized cells may move, so the rest of the routing stands.
# They keep the one-site padding of the earlier stages. Run top_eco_4
# legalized them without it and stopped in its third route pass on a scan
# flop's SE pin that had no access point (DRT-1231); run top_eco_5 had the
# padding and stopped the same way on another SE pin, so the padding is not
# the cure.
proc legalize_new_cells {block places} {
    set_placement_padding -global -left 1 -right 1
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement -max_displacement $::legal_reach
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
}

# Nets of every cell that is new, resized or moved.
proc changed_nets {block places} {
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] &&
            [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------
# Nets of the unchanged cells that stand within a reach (um) of a new,
# resized or moved cell. Their pins' access can change beside the new cell,
# so their wires go with the changed nets'.
proc neighbour_nets {block places reach} {
    set grid [ord::microns_to_dbu 10.0]
    set margin [ord::microns_to_dbu $reach]
    set buckets [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[dict exists $places $name] &&
            [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
            dict lappend buckets "[expr {[$box xMin] / $grid}] [expr {[$box yMin] / $grid}]" $inst
        } else {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set i [expr {$x0 / $grid - 1}]} {$i <= $x1 / $grid} {incr i} {
            for {set j [expr {$y0 / $grid - 1}]} {$j <= $y1 / $grid} {incr j} {
                if {![dict exists $buckets "$i $j"]} continue
                foreach other [dict get $buckets "$i $j"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
                        [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# The router keeps the wires of every net it is not given. It can still stop
# with DRT-1231 on a pin that has no access point, on a net that was not
# touched (runs top_eco_4 and top_eco_5, a scan flop's SE pin). That pin's
# cell then loses its nets' wires, and the database is written as
# <stage>_retry.odb for route_retry.tcl to route in a new session, which
# top.mk starts. A second route in the same session started from the
# stopped pass's markers and ended at 673 of them (run top_fix_4), where the
# same wires routed in a new session ended at none (run top_fix_5).
proc route_incremental {block stage} {
    set retry $::env(TOP_BUILD)/${stage}_retry.odb
    set log $::env(REPORTS_DIR)/${stage}_route.log
    set failed [catch {
        tee -file $log [list detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
                            -output_maze $::env(REPORTS_DIR)/${stage}_maze.log -verbose 1]
    } message]
    if {!$failed} {
        puts "$stage: detailed route done"
        return
    }
    # The router gives the database's name, whose bus bits keep their
    # escaped brackets. A lazy quantifier would make the whole expression
    # lazy in Tcl, and the name would stop at its first character (run
    # top_fix_2).
    set pins [regexp -all -inline {DRT-1231\] [^\n]*[Pp]in (\S+) does not have access point} \
                  [exec cat $log]]
    if {![llength $pins]} {
        fail "$stage: detailed route stopped without DRT-1231: $message"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "$stage: no cell for pin $pin of DRT-1231"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        puts "$stage: DRT-1231 on $pin, wires of [destroy_wires $nets] nets destroyed"
    }
    write_db $retry
    fail "$stage: detailed route stopped with DRT-1231; ${stage}_retry.odb is to be routed in a new session"
}

# ----------------------------------------------------------------------------
# Route in a new session
# ----------------------------------------------------------------------------
# The database that route_incremental wrote, with the constraints read as in
# open_routed_stage on the parasitics of the stage it started from. The
# global route ran in the first session, whose log gives its overflow; a log
# without that figure fails the stage in check_overflow.
proc open_retry_stage {stage from} {
    load_libraries
    read_db $::env(TOP_BUILD)/${stage}_retry.odb
    read_routed $from
    load_constraints
    read_routed $from
    set log $::env(LOG_DIR)/${stage}.log
    if {![file exists $log]} {
        fail "$stage: no log of the first session at $log"
    }
    foreach {match name overflow} [regexp -all -line -inline {^overflow after (\S+): (\S+)$} \
                                       [exec cat $log]] {
        puts "overflow after $name in the first session: $overflow"
        lappend ::route_overflow $name $overflow
    }
}

# ----------------------------------------------------------------------------
# Checks and report of a routed stage
# ----------------------------------------------------------------------------

proc finish_routed_stage {stage} {
    set reports $::env(REPORTS_DIR)
    global_connect
    check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt
    save_stage $stage
    check_supplies
    check_overflow
    check_drc $reports/${stage}_drc.rpt

    extract_routed $stage
    stage_report $stage
    clock_report $stage
    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $reports/${stage}_paths.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/${stage}_hold.rpt
    check_constraints
}
