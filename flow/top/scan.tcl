# ============================================================================
# scan.tcl : scan flop swap and chain stitching of the top
# ============================================================================
# Chains 0 to 15 hold the clk registers, chain 16 the pclk registers. Chain k
# below 16 enters u_part(k/2) at scan_in[k%2] straight from the port
# scan_in[k], as the RTL connects them. The partition's own chain comes out
# on scan_out[k%2] and runs through the top's share of registers for chain k,
# ordered to end near the port, which the last of them drives through an AND
# gate with scan_en. The partitions' inputs thus keep the RTL's nets, and
# only the scan_out ports change. The first stages of the synchronizers stay
# off the chains. SDFH has only QN, so every chain inverts at each register.

# Instance that drives a net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port that a clock pin hangs on, through buffers, inverters and clock
# gates, before the tree is built. Clock nets are large, so each net's answer
# is kept.
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set walked {}
    set root ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_roots($name)]} {
            set root $clock_roots($name)
            break
        }
        lappend walked $name
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $walked {
        set clock_roots($name) $root
    }
    return $root
}

# Clock domain of a register or a partition: the port its clock pin hangs on.
proc clock_domain {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [clock_root $iterm]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc is_flop {inst} {
    return [regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A first stage takes its D from a register or partition of the other clock,
# or from an asynchronous reset port, through inverters and buffers at most
# (DFFHQN gives only QN). Later stages stay on the chains.

set async_ports {rst_n presetn}

proc source_domain {net} {
    global async_ports
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $async_ports} {
                return async
            }
            return ""
        }
        set inst [net_driver $net]
        if {$inst eq ""} {
            return ""
        }
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            return [clock_domain $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc synchronizer_stages {block} {
    set stages {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set source [source_domain [[$inst findITerm D] getNet]]
        if {$source ne "" && $source ne [clock_domain $inst]} {
            lappend stages [$inst getName]
        }
    }
    return [lsort $stages]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc swap_scan_flops {block} {
    set db         [ord::get_db]
    set scan_net   [[$block findBTerm scan_en] getNet]
    set skipped    [synchronizer_stages $block]
    set swapped    0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {$name in $skipped} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set scan [odb::dbInst_create $block $scan_master ${name}__scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped registers swapped, [llength $skipped] synchronizer first stages kept"
    return $skipped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order from a start point.
proc chain_order {insts start} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst {*}[centre $inst]]
    }
    set order {}
    lassign $start x y
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [lindex $left $i] inst ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Split a list sorted by one key into equal parts.
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

proc sort_by {insts axis} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list $inst [lindex [centre $inst] $axis]]
    }
    return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

# A driver whose outputs all lost their loads is removed with its net.
proc drop_dangling {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Drive a scan output port through an AND gate with scan_en, placed at the
# port. In mode func scan_en is held at 0, so the chain end, which may lie
# 600 um from the south edge, has no timed path to the port there.
proc drive_port_gated {block port source} {
    set net [$source getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]_scan]
        $source connect $net
    }
    set name   [string map {[ _ ] {}} [$port getName]]_gate
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set gate   [odb::dbInst_create $block $master $name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]

    set out [odb::dbNet_create $block ${name}_out]
    [$gate findITerm Y] connect $out
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_dangling $old
    }
    $port connect $out

    set bbox [$port getBBox]
    set core [$block getCoreArea]
    set x    [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$bbox xMin]))}]
    set y    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$bbox yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# Feed an input pin from a net, dropping what it had.
proc feed_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        drop_dangling $old
    }
    $iterm connect $net
}

proc stitch_chain {registers scan_in_net} {
    set previous $scan_in_net
    foreach inst $registers {
        feed_pin [$inst findITerm SI] $previous
        set previous [output_net $inst]
    }
    return $previous
}

proc stitch_scan_chains {block report} {
    set clk_regs  {}
    set pclk_regs {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        switch [clock_domain $inst] {
            clk     { lappend clk_regs $inst }
            pclk    { lappend pclk_regs $inst }
            default { error "scan register [$inst getName] has no clock domain" }
        }
    }

    # clk registers go to the partition column and row that they lie in,
    # then to the west or east half of it
    set groups [dict create]
    set column 0
    foreach column_regs [split_even [sort_by $clk_regs 0] 4] {
        lassign [split_even [sort_by $column_regs 1] 2] bottom top
        foreach {partition regs} [list $column $bottom [expr {$column + 4}] $top] {
            lassign [split_even [sort_by $regs 0] 2] west east
            dict set groups [expr {2 * $partition}] $west
            dict set groups [expr {2 * $partition + 1}] $east
        }
        incr column
    }

    set fh [open $report w]
    puts $fh [format "%-6s %-10s %9s  %s" chain clock registers "route"]
    for {set chain 0} {$chain < 16} {incr chain} {
        set partition [$block findInst u_part[expr {$chain / 2}]]
        set bit       [expr {$chain % 2}]
        set part_out  [$partition findITerm scan_out\[$bit\]]
        set port_out  [$block findBTerm scan_out\[$chain\]]
        set bbox      [$port_out getBBox]
        set end       [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [$bbox yMin]]
        set regs      [lreverse [chain_order [dict get $groups $chain] $end]]
        if {[llength $regs] == 0} {
            error "no clk register for chain $chain"
        }

        if {[$part_out getNet] eq "NULL"} {
            error "[$partition getName]/scan_out\[$bit\] has no net"
        }
        stitch_chain $regs [$part_out getNet]
        drive_port_gated $block $port_out [[lindex $regs end] findITerm QN]
        puts $fh [format "%-6d %-10s %9d  %s" $chain clk [llength $regs] "[$partition getName]/scan_out\[$bit\] to scan_out\[$chain\]"]
    }

    set port_in [$block findBTerm scan_in\[16\]]
    set bbox    [$port_in getBBox]
    set regs    [chain_order $pclk_regs [list [$bbox xMin] [$bbox yMin]]]
    if {[llength $regs] == 0} {
        error "no pclk register for chain 16"
    }
    stitch_chain $regs [$port_in getNet]
    drive_port_gated $block [$block findBTerm scan_out\[16\]] [[lindex $regs end] findITerm QN]
    puts $fh [format "%-6d %-10s %9d  %s" 16 pclk [llength $regs] "scan_out\[16\]"]
    close $fh
}
