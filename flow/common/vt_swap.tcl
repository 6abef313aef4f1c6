# ============================================================================
# vt_swap.tcl : threshold swaps on a routed database, shared by both levels
# ============================================================================
# A cell takes another threshold flavour of the same footprint, which needs
# no new wiring, so a routed database with its extracted parasitics stays
# routed. The scenes are named slow and fast at both levels.
#
# swap_setup_paths   cells on failing setup paths at SS to SLVT
# swap_slew_drivers  drivers of slews over a limit at SS to SLVT
# swap_hold_paths    cells on hold paths at FF under a margin one flavour slower
#
# Each swap stays only if the other side's worst slack stays above its floor.

proc hold_wns {} {
    return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene fast] min],
                             [sta::worst_slack_scene [sta::find_scene slow] min])}]
}

proc setup_wns {} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# The ASAP7 flavour one step slower than the given one, if any.
proc slower_flavour {flavour} {
    return [dict get {SL L L R R {}} $flavour]
}

# The cells that drive the points of the given paths. Path objects are only
# valid until the netlist changes or timing is updated, so a round reads its
# cells before its first swap: a first trial of the top's finish stage on
# run top_eco_6, which read each path after the swaps before it, stopped
# with signal 6 in get_property after six swaps.
proc path_cells {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            lappend cells [sta::sta_to_db_inst [$pin instance]]
        }
    }
    return $cells
}

# Swaps inst to the flavour that to_flavour gives for its own (a fixed
# flavour such as SL, or the name of a procedure), unless it was tried
# before, is sequential or physical, or has no such flavour. The swap is
# undone when the command check then reads below floor. Returns 1 for a
# swap that stays.
proc try_swap {inst to_flavour flavours check floor label} {
    upvar 1 tried tried
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $tried $name] ||
        [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} $master] ||
        ![regexp "^(.*_ASAP7_75t_)($flavours)\$" $master -> base flavour]} {
        return 0
    }
    dict set tried $name 1
    if {[info procs $to_flavour] ne ""} {
        set to_flavour [$to_flavour $flavour]
    }
    set db [ord::get_db]
    set other [$db findMaster $base$to_flavour]
    if {$other eq "NULL"} {
        return 0
    }
    $inst swapMaster $other
    if {[$check] < $floor} {
        $inst swapMaster [$db findMaster $master]
        puts "$label: $name $master kept, [dict get {hold_wns hold setup_wns setup} $check] would fall below [format %.1f $floor] ps"
        return 0
    }
    puts "$label: $name $master to [$other getName]"
    return 1
}

# Combinational cells on the worst failing setup paths at SS take SLVT, in
# up to the given number of rounds, while hold at FF and SS stays above the
# lower of 5 ps and its value before.
proc swap_setup_paths {rounds} {
    set floor [expr {min(5.0, [hold_wns])}]
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 20 \
                       -endpoint_path_count 1 -slack_max 0.0]
        if {![llength $paths]} {
            break
        }
        set swapped 0
        foreach inst [path_cells $paths] {
            incr swapped [try_swap $inst SL {R|L} hold_wns $floor swap]
        }
        incr kept $swapped
        if {!$swapped} {
            break
        }
    }
    puts "swap: $kept cells to SLVT"
    return $kept
}

# Drivers of pins whose slew at SS exceeds limit_ps take the SLVT flavour,
# which drives harder on the same footprint. The limit stands below the
# Liberty's 320 ps, since sign-off extracts the wires again: run
# signoff_top_3 read 342 ps at a scan_in feed buffer's input, driven by a
# BUFx16f across the spine. A swap stays only if hold stays above the
# lower of 5 ps and what it was before.
proc swap_slew_drivers {limit_ps rounds} {
    set unit [sta::unit_scale time]
    set_max_transition [expr {$limit_ps * 1e-12 / $unit}] [current_design]
    set floor [expr {min(5.0, [hold_wns])}]
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set drivers {}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                                -filter "direction == output"] {
                lappend drivers [sta::sta_to_db_inst [$driver instance]]
            }
        }
        set swapped 0
        foreach inst $drivers {
            if {[try_swap $inst SL {R|L} hold_wns $floor "slew swap"]} {
                dict set ::slew_swapped [$inst getName] 1
                incr swapped
            }
        }
        incr kept $swapped
        if {!$swapped} {
            break
        }
    }
    set_max_transition [expr {320e-12 / $unit}] [current_design]
    puts "slew swap: $kept drivers to SLVT"
    return $kept
}

# Cells on hold paths at FF with less than margin_ps of slack take the next
# slower flavour of their footprint (SLVT to LVT, LVT to RVT). Run
# signoff_top_3 read -0.9 ps of hold at FF from pilot_data[13], where the
# flow's own extraction read at least +3.3 ps. A swap stays only if setup
# at SS stays above the lower of 0 and what it was before. Drivers that the
# slew swap changed are left alone.
proc swap_hold_paths {margin_ps rounds} {
    set unit [sta::unit_scale time]
    set floor [expr {min(0.0, [setup_wns])}]
    set kept 0
    set tried [dict create]
    if {[info exists ::slew_swapped]} {
        dict for {name done} $::slew_swapped {
            dict set tried $name 1
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 50 \
                       -endpoint_path_count 1 -slack_max [expr {$margin_ps * 1e-12 / $unit}]]
        if {![llength $paths]} {
            break
        }
        set swapped 0
        foreach inst [path_cells $paths] {
            incr swapped [try_swap $inst slower_flavour {SL|L} setup_wns $floor "hold swap"]
        }
        incr kept $swapped
        if {!$swapped} {
            break
        }
    }
    puts "hold swap: $kept cells to a slower flavour"
    return $kept
}
