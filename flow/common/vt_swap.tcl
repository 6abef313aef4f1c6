# ============================================================================
# vt_swap.tcl : threshold swap on failing setup paths, shared by both levels
# ============================================================================
# Combinational cells on the failing setup paths at SS take the SLVT flavour
# of the same footprint, which needs no new wiring, so a routed database with
# its extracted parasitics stays routed. A swap stays only if hold at FF and
# SS stays above the lower of 5 ps and what it was before. The scenes are
# named slow and fast at both levels.

proc hold_wns {} {
    return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene fast] min],
                             [sta::worst_slack_scene [sta::find_scene slow] min])}]
}

proc swap_setup_paths {rounds} {
    set db [ord::get_db]
    set floor [expr {min(5.0, [hold_wns])}]
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 20 \
                       -endpoint_path_count 1 -slack_max 0.0]
        if {![llength $paths]} {
            break
        }
        # Path objects are only valid until the netlist changes or timing
        # is updated, so each round reads its cells from the paths first.
        # A first trial of the top's finish stage on run top_eco_6 stopped
        # with signal 6 in get_property on a path after six swaps.
        set candidates {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                lappend candidates [sta::sta_to_db_inst [$pin instance]]
            }
        }
        set swapped 0
        foreach inst $candidates {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name] ||
                [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} $master] ||
                ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
                continue
            }
            dict set tried $name 1
            set faster [$db findMaster ${base}SL]
            if {$faster eq "NULL"} {
                continue
            }
            $inst swapMaster $faster
            if {[hold_wns] < $floor} {
                $inst swapMaster [$db findMaster $master]
                puts "swap: $name $master kept, hold would fall below [format %.1f $floor] ps"
            } else {
                puts "swap: $name $master to ${base}SL"
                incr kept
                incr swapped
            }
        }
        if {!$swapped} {
            break
        }
    }
    puts "swap: $kept cells to SLVT"
    return $kept
}

proc setup_wns {} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# The ASAP7 flavour one step slower than the given one, if any.
proc slower_flavour {flavour} {
    return [dict get {SL L L R R {}} $flavour]
}

# Drivers of pins whose slew at SS exceeds limit_ps take the SLVT flavour,
# which drives harder on the same footprint. The limit stands below the
# Liberty's 320 ps, since sign-off extracts the wires again: run
# signoff_top_3 read 342 ps at a scan_in feed buffer's input, driven by a
# BUFx16f across the spine. A swap stays only if hold stays above the
# lower of 5 ps and what it was before.
proc swap_slew_drivers {limit_ps rounds} {
    set db [ord::get_db]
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
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name] ||
                [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} $master] ||
                ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
                continue
            }
            dict set tried $name 1
            set faster [$db findMaster ${base}SL]
            if {$faster eq "NULL"} {
                continue
            }
            $inst swapMaster $faster
            if {[hold_wns] < $floor} {
                $inst swapMaster [$db findMaster $master]
                puts "slew swap: $name $master kept, hold would fall below [format %.1f $floor] ps"
            } else {
                puts "slew swap: $name $master to ${base}SL"
                dict set ::slew_swapped $name 1
                incr kept
                incr swapped
            }
        }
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
    set db [ord::get_db]
    set unit [sta::unit_scale time]
    set floor [expr {min(0.0, [setup_wns])}]
    set kept 0
    set tried [dict create]
    if {![info exists ::slew_swapped]} {
        set ::slew_swapped [dict create]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -scenes fast -path_delay min -group_path_count 50 \
                       -endpoint_path_count 1 -slack_max [expr {$margin_ps * 1e-12 / $unit}]]
        if {![llength $paths]} {
            break
        }
        set candidates {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                lappend candidates [sta::sta_to_db_inst [$pin instance]]
            }
        }
        set swapped 0
        foreach inst $candidates {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name] || [dict exists $::slew_swapped $name] ||
                [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} $master] ||
                ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
                continue
            }
            dict set tried $name 1
            set slower [$db findMaster ${base}[slower_flavour $flavour]]
            if {$slower eq "NULL"} {
                continue
            }
            $inst swapMaster $slower
            if {[setup_wns] < $floor} {
                $inst swapMaster [$db findMaster $master]
                puts "hold swap: $name $master kept, setup would fall below [format %.1f $floor] ps"
            } else {
                puts "hold swap: $name $master to [$slower getName]"
                incr kept
                incr swapped
            }
        }
        if {!$swapped} {
            break
        }
    }
    puts "hold swap: $kept cells to a slower flavour"
    return $kept
}
