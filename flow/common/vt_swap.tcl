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
