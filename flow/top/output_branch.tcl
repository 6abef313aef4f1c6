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

# Builds the branch with two stages, then adds stages at its end until the
# registers come nearest the mean at SS, and prints both corners. A count
# taken from the two-stage branch's last stage fell short: that stage drives
# the wire to the registers, 45.8 ps, and the stages added beside the
# registers take about 23 ps each, so nine stages left the registers 160 ps
# before the mean (clean_s13_top).
proc build_output_branch {} {
    set control [output_stage_branch 2]
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        if {![tune_output_branch]} break
    }
    estimate_parasitics -placement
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

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# A net's loads with their places, in order along the longer side of their
# box, and the length of that side in um
proc loads_along {net} {
    set order {}
    foreach iterm [net_loads $net] {
        lassign [[$iterm getInst] getLocation] x y
        lappend order [list $iterm $x $y]
    }
    if {![llength $order]} {
        return [list {} 0.0]
    }
    set xs [lmap entry $order {lindex $entry 1}]
    set ys [lmap entry $order {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$height >= $width ? 2 : 1}]
    return [list [lsort -integer -index $axis $order] [ord::dbu_to_microns [expr {max($width, $height)}]]]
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
    set stems [gate_stems $gate $name]
    # The gate stands at the middle of its loads. Where placement left them,
    # 20 to 25 fF of wire gave the buffers' inputs 170 to 196 ps edges at SS
    # (top_tree_7, checks_12).
    set loads [net_loads $gclk]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $gate setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $gate swapMaster [[ord::get_db] findMaster $::output_gate_master]
    puts [format "gate %s: %d buffers replaced by %d over %d registers, %d stems" \
              [$gate getName] [llength $buffers] $count [llength $sinks] $stems]
}

# A gate whose buffers spread over more than gate_stem_span (um) along the
# longer side of their box drives them through stems, one for each run of
# gate_stem_span or part of it, each a buffer of the same size a quarter of
# the way from the middle of all the buffers towards the middle of its run.
# The output stage's skid gate had its registers over 123 x 21 um. Its four
# buffers and the six copies that the slew guard added beside them loaded
# its own net, whose loads then read up to 92.8 ps at SS (clean_s13_top,
# checks_16). The gate's output drives 92 fF at most, a BUFx24's 1,475 fF,
# so the stems stand near the gate: at the middle of their runs, 60 um
# apart, two stems and a copy of one still read 54.0 ps (top_tree_14). A
# stem adds a stage under the gate, which the gate's tap takes into
# account. Returns the number of stems.
set ::gate_stem_span 60.0
set ::gate_stem_step 0.25

proc gate_stems {gate name} {
    set block [ord::get_db_block]
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [loads_along $gclk] order span
    if {[llength $order] < 2 || $span <= $::gate_stem_span} {
        return 0
    }
    set count [expr {min([llength $order], int(ceil($span / $::gate_stem_span)))}]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap entry $order {lindex $entry 1}]] / [llength $order]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap entry $order {lindex $entry 2}]] / [llength $order]}]
    set size [expr {([llength $order] + $count - 1) / $count}]
    set master [[ord::get_db] findMaster $::output_gate_buffer]
    set stems 0
    for {set i 0} {$i < $count} {incr i} {
        set group [lrange $order [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        if {![llength $group]} continue
        set stem [odb::dbInst_create $block $master ${name}_stem_$i]
        set net [odb::dbNet_create $block ${name}_stem_clk_$i]
        $net setSigType CLOCK
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        [$stem findITerm A] connect $gclk
        [$stem findITerm Y] connect $net
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $stem setLocation [expr {$middle_x + int($::gate_stem_step * ($x - $middle_x))}] \
                          [expr {$middle_y + int($::gate_stem_step * ($y - $middle_y))}]
        $stem setPlacementStatus PLACED
        incr stems
    }
    return $stems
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
# The clock tree stage uses it too, to build the branch and to bring it back
# after the slew guard. Returns the number of stages added.
set ::output_branch_limit 32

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
        return 0
    }
    if {[llength $nets] - 1 + $add > $::output_branch_limit} {
        fail "output stage branch: [expr {[llength $nets] - 1 + $add}] stages, over $::output_branch_limit"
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
    return $add
}
