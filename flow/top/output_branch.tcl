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
    set gates [output_stage_gates]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "u_output_skid.*" [$inst getName]] &&
            [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    # Registers below the gates, through the tree's buffers
    set gated {}
    foreach gate $gates {
        foreach iterm [lindex [gate_tree $gate] 1] {
            dict set gated [[$iterm getInst] getName] 1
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
    set best [expr {min(16, max(1, $stages + int(round(($mean_slow - $arrival) / $step))))}]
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

# ----------------------------------------------------------------------------
# Output stage clock gates
# ----------------------------------------------------------------------------
# llr_ready also enables the output stage's clock gate, whose clock arrives
# ahead of its registers by the gate and the tree below it. With three levels
# of tree buffers under an RVT gate, the enable missed setup by 27 ps at SS
# after the clock tree and by 50 ps after global route (run top_grt_3). The
# registers of each gate stand within about 10 x 25 um, so one level of
# strong buffers clocks them. The gates then move down the output branch to
# the stage whose arrival, with the shorter tree, brings their registers
# nearest the mean, which gives the enable that much more time.

set ::output_gate_master   ICGx8DC_ASAP7_75t_L
set ::output_gate_buffer   BUFx24_ASAP7_75t_L
set ::output_gate_fanout   40

proc output_stage_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_output_skid.*" [$inst getName]] &&
            [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {![llength $gates]} {
        fail "the output stage has no clock gate"
    }
    return $gates
}

# The buffers below a gate and the clock pins that they reach
proc gate_tree {gate} {
    set buffers {}
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

proc sink_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

# One level of buffers under the gate, each over a run of registers in
# order along the longer side of their box
proc flatten_gate_tree {gate name} {
    set block [ord::get_db_block]
    lassign [gate_tree $gate] buffers sinks
    set gclk [[$gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
    }
    foreach buffer $buffers {
        set net [[$buffer getFirstOutput] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne $gclk} {
            odb::dbNet_destroy $net
        }
    }
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
                    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
    set order {}
    foreach iterm $sinks x $xs y $ys {
        lappend order [list $iterm $x $y]
    }
    set order [lsort -integer -index $axis $order]
    set count [expr {([llength $order] + $::output_gate_fanout - 1) / $::output_gate_fanout}]
    set size [expr {([llength $order] + $count - 1) / $count}]
    set master [[ord::get_db] findMaster $::output_gate_buffer]
    for {set i 0} {$i < $count} {incr i} {
        set group [lrange $order [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block $master ${name}_buf_$i]
        set net [odb::dbNet_create $block ${name}_clk_$i]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gclk
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry iterm sink_x sink_y
            $iterm connect $net
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    # The gate stands at the middle of its buffers: where placement left
    # them, 20 to 25 fF of wire gave their inputs 170 to 196 ps edges at SS
    # (top_tree_7, checks_12).
    set x 0
    set y 0
    foreach iterm [net_loads $gclk] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    $gate swapMaster [[ord::get_db] findMaster $::output_gate_master]
    puts [format "gate %s: %d buffers replaced by %d over %d registers" \
              [$gate getName] [llength $buffers] $count [llength $sinks]]
}

# The clock nets of the output branch, from its tap to its last stage, with
# the pin that drives each
proc output_branch_nets {} {
    set block [ord::get_db_block]
    set first [$block findInst output_ctl_clkbuf_0]
    if {$first eq "NULL"} {
        fail "the output branch is missing"
    }
    set tap [[$first findITerm A] getNet]
    set nets [list [list $tap [[$tap getFirstOutput] getInst]]]
    for {set i 0} {[set buffer [$block findInst output_ctl_clkbuf_$i]] ne "NULL"} {incr i} {
        lappend nets [list [[$buffer findITerm Y] getNet] $buffer]
    }
    return $nets
}

# With estimate set, each pass estimates the parasitics from the placement;
# on a routed database the router's parasitics stand and new nets have none.
proc retap_output_gates {gates estimate} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set mean [register_mean slow]
        foreach gate $gates {
            set clock_pin [get_pins [$gate getName]/CLK]
            set sinks [sink_pins [lindex [gate_tree $gate] 1]]
            set delay [expr {[mean_of $sinks slow] - [get_property $clock_pin arrival_max_rise]}]
            set best ""
            foreach entry [output_branch_nets] {
                lassign $entry net driver
                set out [$driver getFirstOutput]
                set arrival [get_property [get_pins [$driver getName]/[[$out getMTerm] getName]] arrival_max_rise]
                set error [expr {abs($arrival + $delay - $mean)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $net $arrival]
                }
            }
            lassign $best error net arrival
            set clock [$gate findITerm CLK]
            if {[$clock getNet] ne $net} {
                $clock disconnect
                $clock connect $net
            }
            puts [format "pass %d gate %s on %s: tap %.1f ps, gate and tree %.1f ps, mean %.1f ps" \
                      $pass [$gate getName] [$net getName] $arrival $delay $mean]
        }
    }
}

# Clock pins of the registers at the end of the output branch
proc output_control_pins {} {
    set net [lindex [lindex [output_branch_nets] end] 0]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $pins]} {
        fail "the output branch ends on no register"
    }
    return $pins
}

proc report_output_stage {control} {
    foreach scene {slow fast} {
        set line [format "output stage at %s: mean %.1f ps, control registers %.1f ps" \
                      $scene [register_mean $scene] [mean_of $control $scene]]
        foreach gate [output_stage_gates] {
            append line [format ", %s %.1f ps" [$gate getName] \
                             [mean_of [sink_pins [lindex [gate_tree $gate] 1]] $scene]]
        }
        puts $line
    }
}

# Whether the gates' trees are already one level of buffers
proc output_gates_built {} {
    return [expr {[[ord::get_db_block] findInst output_gate_0_buf_0] ne "NULL"}]
}

proc build_output_gates {estimate} {
    set gates [output_stage_gates]
    set index 0
    foreach gate $gates {
        flatten_gate_tree $gate output_gate_$index
        incr index
    }
    retap_output_gates $gates $estimate
}

# On routed parasitics the register mean can move from where the clock tree
# stage measured it: after global route the control registers sat 36 ps
# before it at SS (run top_grt_3). The ECO adds stages at the end of the
# branch, each as slow as its last stage, to bring them back. A branch that
# arrives late is only reported, since its earlier stages carry the gates.
proc tune_output_branch {} {
    set block [ord::get_db_block]
    set control [output_control_pins]
    set mean [register_mean slow]
    set arrival [mean_of $control slow]
    set nets [output_branch_nets]
    set last [lindex [lindex $nets end] 1]
    set step [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] -
                    [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    if {$step < 5.0} {
        fail "output stage branch: a stage of [format %.1f $step] ps"
    }
    set add [expr {int(round(($mean - $arrival) / $step))}]
    puts [format "output branch: control registers %.1f ps, mean %.1f ps, %.1f ps a stage: %d stages to add" \
              $arrival $mean $step $add]
    if {$add <= 0} {
        return
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set first [expr {[llength $nets] - 1}]
    lassign [$last getLocation] x y
    set driver [lindex [lindex $nets end] 0]
    for {set i $first} {$i < $first + $add} {incr i} {
        set buffer [odb::dbInst_create $block $master output_ctl_clkbuf_$i]
        set net [odb::dbNet_create $block output_ctl_clk_$i]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver $net
    }
    foreach pin $control {
        set clock [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        $clock disconnect
        $clock connect $driver
    }
}
