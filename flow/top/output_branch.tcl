# ============================================================================
# output_branch.tcl : clock branch of the output stage's control registers
# ============================================================================
# Sourced by cts.tcl after the tree is built, with parasitics estimated.

# The output stage's valid and ready registers take llr_ready straight from
# its port, so their clock must arrive near the registers' mean at every
# corner. The tree builder hung them on leaves of the register tree about
# 100 um of wire from their branch, 58 to 73 ps after the mean at SS and 46
# to 61 ps at FF (run probe_llr_1 and the arrivals of top_grt_2): the hold
# repair then put 80 ps of buffers on llr_ready, and the input's setup at SS
# and hold at FF could not both be met. Here they get a branch of their own
# from the clock pin of the output stage's clock gates, made of tree buffers
# beside the registers, as many as bring them nearest the mean at SS. The
# gated registers of the output stage sit within 16 ps of the mean at both
# corners behind the same point, so a branch of cells follows the mean at
# FF as well.

proc late_arrival {pin scene} {
    set arrivals [sink_arrivals $pin]
    if {![dict exists $arrivals $scene]} {
        fail "no $scene clock arrival at [get_full_name $pin]"
    }
    return [dict get $arrivals $scene]
}

# Mean late arrival of clk at the registers, partitions left out, in ps
proc register_mean {scene} {
    # Arrivals are read from the timing graph, which an edit leaves stale.
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
        set total [expr {$total + [late_arrival $pin $scene]}]
        incr count
    }
    if {!$count} {
        fail "no register of clk has a clock arrival"
    }
    return [expr {$total / $count}]
}

proc output_stage_branch {stages} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match "u_output_skid.*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend flops $inst
        }
    }
    if {![llength $gates]} {
        fail "the output stage has no clock gate"
    }
    # Registers below the gates, through the tree's buffers
    set gated {}
    set nets {}
    foreach gate $gates {
        lappend nets [[$gate findITerm GCLK] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                dict set gated [$inst getName] 1
            }
        }
    }
    set control {}
    foreach flop $flops {
        if {![dict exists $gated [$flop getName]]} {
            lappend control $flop
        }
    }
    if {![llength $control]} {
        fail "the output stage has no register outside its clock gates"
    }

    # The chain: the first buffer beside the gates, the others beside the
    # registers, legalized later.
    set tap [[[lindex $gates 0] findITerm CLK] getNet]
    lassign [[lindex $gates 0] getLocation] gate_x gate_y
    set x 0
    set y 0
    foreach flop $control {
        lassign [$flop getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / [llength $control]}]
    set y [expr {$y / [llength $control]}]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set driver $tap
    for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create $block $master output_ctl_clkbuf_$i]
        set net [odb::dbNet_create $block output_ctl_clk_$i]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $net
        if {$i == 0} {
            $buffer setLocation [expr {$gate_x + 2 * $dbu}] $gate_y
        } else {
            $buffer setLocation [expr {$x - 4 * $dbu}] $y
        }
        $buffer setPlacementStatus PLACED
        set driver $net
    }
    foreach flop $control {
        set clock [$flop findITerm CLK]
        set old [$clock getNet]
        $clock disconnect
        $clock connect $driver
        # A leaf left with no load goes, with any buffer above it that is
        # left with none.
        while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set source [[lindex [$old getITerms] 0] getInst]
            if {![string match BUF* [[$source getMaster] getName]]} break
            set above [[$source findITerm A] getNet]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $old
            set old $above
        }
    }
    estimate_parasitics -placement
    set pins {}
    foreach flop $control {
        lappend pins [get_pins [$flop getName]/CLK]
    }
    return $pins
}

proc remove_output_stage_branch {stages pins} {
    set block [ord::get_db_block]
    set tap [[[$block findInst output_ctl_clkbuf_0] findITerm A] getNet]
    foreach pin $pins {
        set clock [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        $clock disconnect
        $clock connect $tap
    }
    for {set i 0} {$i < $stages} {incr i} {
        odb::dbInst_destroy [$block findInst output_ctl_clkbuf_$i]
        odb::dbNet_destroy [$block findNet output_ctl_clk_$i]
    }
}

proc mean_of {pins scene} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Builds the branch with two stages, then with the count that its stage delay
# says comes nearest the mean at SS, and prints both corners.
proc build_output_branch {} {
    set mean_slow [register_mean slow]
    set stages 2
    set control [output_stage_branch $stages]
    set arrival [mean_of $control slow]
    # Both corners are loaded, so the pin's max arrival is the slow one.
    set step [expr {[get_property [get_pins output_ctl_clkbuf_1/Y] arrival_max_rise] - \
                    [get_property [get_pins output_ctl_clkbuf_0/Y] arrival_max_rise]}]
    if {$step < 5.0} {
        fail "output stage branch: a stage of [format %.1f $step] ps"
    }
    set best [expr {min(12, max(1, $stages + int(round(($mean_slow - $arrival) / $step))))}]
    puts [format "output stage: %d registers, %d stages arrive %.1f ps, mean %.1f ps, %.1f ps a stage: %d stages" \
              [llength $control] $stages $arrival $mean_slow $step $best]
    if {$best != $stages} {
        remove_output_stage_branch $stages $control
        set stages $best
        set control [output_stage_branch $stages]
    }
    foreach scene {slow fast} {
        puts [format "output stage at %s: registers %.1f ps, mean %.1f ps" $scene \
                  [mean_of $control $scene] [register_mean $scene]]
    }
}
