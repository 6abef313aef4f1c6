# ============================================================================
# clock_tree.tcl : partition branch, gate taps and balance of the top's tree
# ============================================================================
# Sourced by cts.tcl, with output_branch.tcl for register_mean and
# net_loads, and tree_route.tcl for sink_arrivals.

set ::clock_buffer      BUFx12_ASAP7_75t_L
set ::branch_buffer     BUFx16f_ASAP7_75t_L

# The SDC's late derate of every cell and net on the clock paths
set ::late_derate       1.05

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

proc partition_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend iterms [$inst findITerm clk]
        }
    }
    if {[llength $iterms] != 8} {
        fail "[llength $iterms] partition clock pins found, 8 expected"
    }
    return $iterms
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The clk port stands on the south edge at the foot of the feed channel, 329
# um from the spine's centre. Left to the tree builder, that wire had no
# repeater, and the tree's root at the centre saw the clock about 300 ps
# late at SS (run top_j). The trunk is a run of tree buffers from a buffer
# at the port up the channel to the middle of the sinks, and every sink
# moves to its end. pclk gets one too: its root read 76 ps (top_tree_6).
proc build_trunk {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks [net_loads $net]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [$box xCenter]]
    set port_y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set end_x [ord::dbu_to_microns [expr {$x / [llength $sinks]}]]
    set end_y [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]
    set port_net [clock_stage $net $port_x $port_y ${port}_port_buffer]
    set root_net [clock_run $port_net [list $port_x $port_y] [list $end_x $end_y] ${port}_trunk]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root_net
    }
    puts [format "trunk of %s: %d sinks moved to %s at %.1f %.1f um" $port [llength $sinks] \
              [$root_net getName] $end_x $end_y]
}

# From the clk port the trunk's buffers and the tree builder's root follow
# one another with one load each. The first net with more than one load
# begins at the trunk's end, the root's output.
proc trunk_end {} {
    set net [[ord::get_db_block] findNet clk]
    for {set depth 0} {$depth < 40} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        fail "the clock trunk ends on no buffer"
    }
    return [$driver getInst]
}

# ----------------------------------------------------------------------------
# Gate taps
# ----------------------------------------------------------------------------

# Register clock pins below a clock gate, through the buffers under it
proc gate_sinks {gate} {
    set pins {}
    foreach iterm [lindex [gate_tree $gate] 1] {
        lappend pins [iterm_pin $iterm]
    }
    return $pins
}

# The buffers of clk's tree ahead of every gate, within a reach in um of a
# gate. With the gates' own subtrees a level deep, 80 um reaches far enough.
# At 150 um the moved gates' wires gave their inputs up to 190 ps edges
# (top_tree_6). A gate chooses among the buffers above its tap within the
# reach. Each gate now stands at the middle of its own buffers
# (flatten_gate_tree), and one whose tap is then out of reach chooses among
# all buffers of clk's ungated tree within the reach instead. Two dispatch
# gates far from their registers had found nothing above their taps, and
# their registers came 87 ps after the mean (top_tree_8,
# checks_13).
set ::gate_reach 80.0

proc ungated_clock_buffers {} {
    set buffers {}
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend buffers $inst
            lappend nets $output
        }
    }
    return $buffers
}

proc clock_ancestors {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set reach [ord::microns_to_dbu $::gate_reach]
    set ancestors {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        lassign [$buffer getLocation] buffer_x buffer_y
        if {abs($buffer_x - $x) + abs($buffer_y - $y) > $reach} break
        lappend ancestors $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $ancestors
}

proc nearby_taps {gate buffers} {
    lassign [$gate getLocation] x y
    set reach [ord::microns_to_dbu $::gate_reach]
    set taps {}
    foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $reach} {
            lappend taps $buffer
        }
    }
    return $taps
}

proc output_arrival {buffer scene} {
    return [dict get [sink_arrivals [get_pins [$buffer getName]/Y]] $scene]
}

# Late arrivals at SS. With both corners loaded a pin's latest arrival is the
# slow corner's, and reading it is far quicker than walking the path tags.
proc slow_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc slow_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [slow_arrival $pin]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Clock pins of the top's own registers on clk
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
            lappend pins $pin
        }
    }
    return $pins
}

# A gate's tap buffer, the tap's arrival, and the delay from the tap to the
# mean arrival of the gate's registers, in ps at SS
proc gate_timing {gate} {
    set tap [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set tap_arrival [slow_arrival [get_pins [$tap getName]/Y]]
    return [list $tap $tap_arrival [expr {[slow_mean [gate_sinks $gate]] - $tap_arrival}]]
}

# Moves a gate to the candidate buffer whose arrival plus the gate's delay
# comes nearest the mean, and returns whether it moved. A gate moves only for
# a gain of a few ps, since each move shifts the others' arrivals by about
# that much.
proc move_gate {gate candidates mean} {
    lassign [gate_timing $gate] tap tap_arrival delay
    set best [list [expr {abs($tap_arrival + $delay - $mean) - 3.0}] $tap]
    foreach buffer $candidates {
        set error [expr {abs([slow_arrival [get_pins [$buffer getName]/Y]] + $delay - $mean)}]
        if {$error < [lindex $best 0]} {
            set best [list $error $buffer]
        }
    }
    set input [$gate findITerm CLK]
    set net [[[lindex $best 1] findITerm Y] getNet]
    if {[$input getNet] eq $net} {
        return 0
    }
    $input disconnect
    $input connect $net
    return 1
}

# The tree builder hangs each clock gate on a leaf of the register tree, so
# its registers come one gate and one subtree late, and the gates of run
# top_finish_4 left their registers from 52 ps before to 40 ps after the
# register mean at SS. Each gate moves up to the buffer whose arrival plus
# the gate's own delay comes nearest the mean. A move shifts the mean, so the
# passes go on until no gate moves.
proc retap_gates {gates} {
    # A gate below another gate keeps its tap, so that it stays gated.
    set buffers [ungated_clock_buffers]
    set ungated [dict create]
    foreach buffer $buffers {
        dict set ungated [$buffer getName] 1
    }
    set ancestors {}
    set far 0
    foreach gate $gates {
        set tap [[[$gate findITerm CLK] getNet] getFirstOutput]
        set above [clock_ancestors [$gate findITerm CLK]]
        if {[llength $above]} {
            dict set ancestors [$gate getName] $above
        } elseif {$tap ne "NULL" && [dict exists $ungated [[$tap getInst] getName]]} {
            dict set ancestors [$gate getName] [nearby_taps $gate $buffers]
            incr far
        } else {
            puts "gate taps: [$gate getName] is not on clk's ungated tree and keeps its tap"
            dict set ancestors [$gate getName] {}
        }
    }
    puts "gate taps: $far of [llength $gates] gates out of reach of their tap take one nearby"
    # Each gate moves at most twice. With every buffer in reach to choose
    # from, 80 of 112 gates still moved in the eighth pass (top_tree_10).
    set moved [dict create]
    set registers [top_register_pins]
    for {set pass 1} {$pass <= 8} {incr pass} {
        sta::worst_slack_cmd max
        set mean [slow_mean $registers]
        set moves 0
        foreach gate $gates {
            set name [$gate getName]
            if {[dict exists $moved $name] && [dict get $moved $name] >= 2} continue
            if {[move_gate $gate [dict get $ancestors $name] $mean]} {
                dict incr moved $name
                incr moves
            }
        }
        estimate_parasitics -placement
        puts [format "gate taps, pass %d: %d of %d gates moved, register mean %.1f ps at SS" \
                  $pass $moves [llength $gates] $mean]
        if {!$moves} break
    }
    retap_far_gates $gates $buffers $ungated $registers
    feed_far_gates $gates $buffers $ungated $registers
}

# A gate whose registers still lie more than gate_window (ps, SS) from the
# mean may move once more, to any buffer of clk's ungated tree within the
# reach, in up to three passes. After the passes above, four result gates
# of one station kept their registers 43 to 62 ps after the mean, since no
# buffer above their taps within the reach was early enough (top_tree_11,
# checks_14). With a 15 ps window and no limit on moves, 54 gates were
# outside it and about 50 moved in each of three passes (top_tree_12).
set ::gate_window 30.0

proc retap_far_gates {gates buffers ungated registers} {
    set moved [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        sta::worst_slack_cmd max
        set mean [slow_mean $registers]
        set far 0
        set moves 0
        foreach gate $gates {
            if {[dict exists $moved [$gate getName]]} continue
            lassign [gate_timing $gate] tap tap_arrival delay
            if {![dict exists $ungated [$tap getName]]} continue
            if {abs($tap_arrival + $delay - $mean) <= $::gate_window} continue
            incr far
            if {[move_gate $gate [nearby_taps $gate $buffers] $mean]} {
                dict set moved [$gate getName] 1
                incr moves
            }
        }
        estimate_parasitics -placement
        puts [format "gate taps, far pass %d: %d gates over %.0f ps from the mean, %d moved" \
                  $pass $far $::gate_window $moves]
        if {!$moves} break
    }
}

# A gate still outside the window after the far passes has no buffer within
# the reach that is early enough, since the tree reaches it through several
# levels of long wires. Station 7's dispatch gate stood 160 um east of the
# tree's third level and 4 levels of about 43 ps below it, and its registers
# came 67 ps after the mean at SS (top_tree_15). Such a gate gets a run of
# its own (clock_run) from the ungated buffer whose arrival, with
# run_stage_delay (ps, SS) for each stage of the run, comes nearest the tap
# that it needs without passing it, and pad stages then bring it to the
# mean. Chosen on either side of the tap, 4 of 25 fed gates stayed 50 to
# 57 ps from the mean (top_tree_17), and runs built again on their measured
# stage delays left 7 outside (top_tree_18). A run that still comes late is
# built again once on its measured stage delay.
set ::run_stage_delay 30.0

proc run_stages {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    return [expr {max(1, int(ceil($length / $::branch_step)))}]
}

proc feed_gate {gate buffers target stage_delay name} {
    set best ""
    foreach buffer $buffers {
        set arrival [expr {[slow_arrival [get_pins [$buffer getName]/Y]] +
                           [run_stages $buffer $gate] * $stage_delay}]
        if {$arrival > $target} continue
        if {$best eq "" || $arrival > [lindex $best 0]} {
            set best [list $arrival $buffer]
        }
    }
    if {$best eq ""} {
        fail "gate feed: no buffer of clk's tree is early enough for [$gate getName]"
    }
    set source [lindex $best 1]
    set from [lmap value [$source getLocation] {ord::dbu_to_microns $value}]
    set to [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
    set net [clock_run [[$source findITerm Y] getNet] $from $to $name]
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
    return $source
}

proc fed_gate_offsets {runs registers} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [slow_mean $registers]
    set offsets [dict create]
    dict for {name run} $runs {
        set gate [lindex $run 0]
        dict set offsets $name [expr {[slow_mean [gate_sinks $gate]] - $mean}]
    }
    return $offsets
}

proc feed_far_gates {gates buffers ungated registers} {
    sta::worst_slack_cmd max
    set mean [slow_mean $registers]
    set runs [dict create]
    foreach gate $gates {
        lassign [gate_timing $gate] tap tap_arrival delay
        if {![dict exists $ungated [$tap getName]]} continue
        if {abs($tap_arrival + $delay - $mean) <= $::gate_window} continue
        set name gate_feed_[dict size $runs]
        dict set runs $name [list $gate $delay [feed_gate $gate $buffers [expr {$mean - $delay}] \
                                                    $::run_stage_delay $name]]
    }
    if {![dict size $runs]} {
        return
    }

    # Late runs again
    set offsets [fed_gate_offsets $runs $registers]
    set mean [slow_mean $registers]
    set block [ord::get_db_block]
    set rebuilt 0
    dict for {name run} $runs {
        lassign $run gate delay source
        if {[dict get $offsets $name] <= $::gate_window} continue
        set run_delay [expr {[slow_arrival [get_pins [$gate getName]/CLK]] -
                             [slow_arrival [get_pins [$source getName]/Y]]}]
        [$gate findITerm CLK] disconnect
        set count 0
        while {[set stage [$block findInst ${name}_[expr {$count + 1}]]] ne "NULL"} {
            set net [[$stage findITerm Y] getNet]
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $net
            incr count
        }
        feed_gate $gate $buffers [expr {$mean - $delay}] [expr {$run_delay / max(1, $count)}] ${name}_again
        incr rebuilt
    }

    # Pads
    set step 20.0
    for {set round 1} {$round <= 8} {incr round} {
        set offsets [fed_gate_offsets $runs $registers]
        set padded 0
        dict for {name run} $runs {
            set gate [lindex $run 0]
            if {[dict get $offsets $name] >= -$step / 2.0} continue
            pad_stage [list [$gate findITerm CLK]] ${name}_pad_$round
            incr padded
        }
        if {!$padded} break
    }
    set outside 0
    dict for {name offset} [fed_gate_offsets $runs $registers] {
        if {abs($offset) > $::gate_window} {
            incr outside
            puts [format "gate feed: %s still %+.1f ps from the mean" [[lindex [dict get $runs $name] 0] getName] $offset]
        }
    }
    puts "gate feed: [dict size $runs] gates fed, $rebuilt built again, $outside outside $::gate_window ps"
}

# Clock slew guard. The tree builder sizes its levels for the Liberty limit
# (320 ps), not the 60 ps clock-path limit. On top_tree_7, 234 inputs of its
# leaf buffers read up to 150.6 ps at SS, below BUFx12 drivers of 25 to
# 39 fF whose nets span 70 um or more (checks_12). Each buffer of the tree
# whose loads see an edge over the guard (ps, SS, placement estimate) is
# sized up, and one at the largest size is split. A copy of it on the same
# input drives the half of its loads along the longer side of their box, and
# each of the two stands a quarter of the way from the old place towards the
# middle of its half. A split keeps the number of stages on every path, so it
# moves the loads' arrivals by a few ps only. Placed at the middle of their
# halves, the copies lengthened their input nets so much that the splits
# went up the tree level by level. After ten rounds on top_tree_7's tree,
# nine buffers of its top levels were still over, up to 176.8 ps
# (guard_test_2).
set ::tap_sizes   {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::slew_guard  45.0
set ::split_step  0.25

# The buffers of the trees of clk and pclk, walked from the ports, with the
# names that the guard leaves alone
proc clock_tree_buffers {skip} {
    set block [ord::get_db_block]
    set buffers {}
    set nets [list [$block findNet clk] [$block findNet pclk]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]
            if {![string match BUF* $master]} continue
            set excluded 0
            foreach pattern $skip {
                if {[string match $pattern [$inst getName]]} { set excluded 1 }
            }
            if {!$excluded} { lappend buffers $inst }
        }
    }
    return $buffers
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
    }
    return $worst
}

proc split_clock_buffer {buffer name} {
    set block [ord::get_db_block]
    set output [[$buffer findITerm Y] getNet]
    set order [lindex [loads_along $output] 0]
    if {[llength $order] < 2} { return 0 }
    set half [expr {[llength $order] / 2}]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $net
    lassign [$buffer getLocation] driver_x driver_y
    foreach {inst part} [list $buffer [lrange $order 0 [expr {$half - 1}]] \
                              $copy [lrange $order $half end]] {
        set x 0
        set y 0
        foreach entry $part {
            lassign $entry iterm load_x load_y
            if {$inst eq $copy} {
                $iterm disconnect
                $iterm connect $net
            }
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $part]}]
        set y [expr {$y / [llength $part]}]
        $inst setLocation [expr {$driver_x + int($::split_step * ($x - $driver_x))}] \
                          [expr {$driver_y + int($::split_step * ($y - $driver_y))}]
        $inst setPlacementStatus PLACED
    }
    return 1
}

# A buffer with one load that no size serves drives it through a repeater
# halfway along the wire. Three such wires were left on top_tree_7's tree
# (guard_test_3), up to 82.0 ps.
proc repeat_clock_wire {buffer name} {
    set output [[$buffer findITerm Y] getNet]
    set loads [net_loads $output]
    if {[llength $loads] != 1} { return 0 }
    set block [ord::get_db_block]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_buffer] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set load [lindex $loads 0]
    $load disconnect
    $load connect $net
    [$repeater findITerm A] connect $output
    [$repeater findITerm Y] connect $net
    lassign [$buffer getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    return 1
}

proc guard_clock_slew {skip label} {
    set splits 0
    for {set round 1} {$round <= 10} {incr round} {
        sta::worst_slack_cmd max
        set resized 0
        set split 0
        set repeated 0
        set over 0
        foreach buffer [clock_tree_buffers $skip] {
            set net [[$buffer findITerm Y] getNet]
            if {[worst_load_slew $net] <= $::slew_guard} continue
            incr over
            set index [lsearch $::tap_sizes [[$buffer getMaster] getName]]
            if {$index >= 0 && $index < [llength $::tap_sizes] - 1} {
                $buffer swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes [expr {$index + 1}]]]
                incr resized
            } elseif {[split_clock_buffer $buffer ${label}_split_$splits]} {
                incr splits
                incr split
            } elseif {[repeat_clock_wire $buffer ${label}_repeater_$splits]} {
                incr splits
                incr repeated
            }
        }
        estimate_parasitics -placement
        puts "clock slew guard $label, round $round: $over buffers over $::slew_guard ps, $resized sized up, $split split, $repeated repeated"
        if {!$over} break
    }
    sta::worst_slack_cmd max
    foreach buffer [clock_tree_buffers $skip] {
        set net [[$buffer findITerm Y] getNet]
        set worst [worst_load_slew $net]
        if {$worst > $::slew_guard} {
            puts [format "clock slew guard %s: %s (%s) still %.1f ps at %d loads" $label \
                      [$buffer getName] [[$buffer getMaster] getName] $worst [llength [net_loads $net]]]
        }
    }
    # The guard neither sizes nor splits a gate's own net, and a split below
    # a gate loads it (flatten_gate_tree gives a wide gate stems for that).
    # A gate's net over the guard is listed.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set worst [worst_load_slew $net]
        if {$worst > $::slew_guard} {
            puts [format "clock slew guard %s: gate %s still %.1f ps at %d loads" $label \
                      [$inst getName] $worst [llength [net_loads $net]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------
# The eight clk pins stand on the two spine edges, two near the die's centre
# line and two 173 um out on each edge. Taken in pairs along an edge, the
# near pin with the far one beside it, they form an H-tree: from the root at
# the trunk's end to a point on each edge, from there to the middle of each
# pair, and from there to a buffer beside each pin. Every path has the same
# length and the same loads, and repeaters stand at most branch_step apart.

# At 100 um six inputs of the partition branch's stages read 63 to 66 ps
# at SS (top_tree_6).
set ::branch_step 80.0

# A buffer at x y (um) driven by net, and its output net
proc clock_stage {net x y name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_buffer] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Stages from one point to another, along x first, the last one at the end
proc clock_run {net from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::branch_step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= $run_x} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - $run_x}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set net [clock_stage $net $x $y ${name}_$i]
    }
    return $net
}

proc build_partition_branch {iterms trunk} {
    set core [[ord::get_db_block] getCoreArea]
    set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
    set rows [dict create]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        dict lappend rows [ord::dbu_to_microns $y] [list [ord::dbu_to_microns $x] $iterm]
    }
    if {[dict size $rows] != 2} {
        fail "partition clk pins lie on [dict size $rows] edges, 2 expected"
    }

    lassign [$trunk getLocation] trunk_x trunk_y
    set root_x [ord::dbu_to_microns $trunk_x]
    set root_y [ord::dbu_to_microns $trunk_y]
    set root_net [clock_stage [[$trunk findITerm Y] getNet] $root_x $root_y partition_clock_root]

    set edge 0
    dict for {pin_y pins} $rows {
        # Points of the edge lie a few rows inside the spine
        set row_y [expr {$pin_y + ($pin_y < $centre_y ? 6.0 : -6.0)}]
        set pins [lsort -real -index 0 $pins]
        set xs [lmap entry $pins {lindex $entry 0}]
        set row_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set row_net [clock_run $root_net [list $root_x $root_y] [list $row_x $row_y] partition_clock_edge${edge}]
        foreach {first second} {0 1 2 3} {
            set pair [list [lindex $pins $first] [lindex $pins $second]]
            set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
            set pair_net [clock_run $row_net [list $row_x $row_y] [list $pair_x $row_y] \
                              partition_clock_edge${edge}_pair$first]
            foreach entry $pair {
                lassign $entry pin_x iterm
                set name [[$iterm getInst] getName]
                set pin_net [clock_run $pair_net [list $pair_x $row_y] [list $pin_x $row_y] ${name}_clock]
                $iterm connect $pin_net
            }
        }
        incr edge
    }
    return [[ord::get_db_block] findInst partition_clock_root]
}

# Late arrival at SS or FF of the partitions' port registers, from the pins'
# arrivals and the views' insertion delay, which the views take without
# derates
proc partition_arrivals {iterms scene insertion} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach iterm $iterms {
        set arrival [dict get [sink_arrivals [iterm_pin $iterm]] $scene]
        lappend arrivals [expr {$arrival + $::late_derate * $insertion}]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The early side of the two, the register tree below the trunk's end or the
# partition branch, gets stages of tree buffers at its root until the
# partitions' port registers meet the top's register mean at SS. A stage's
# delay is measured on the first one.
proc pad_stage {loads name} {
    set pins [lmap iterm $loads {iterm_pin $iterm}]
    set first [lindex $loads 0]
    set driver [[[$first getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::clock_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
}


# The copies' offset from the register mean is taken as the mean of its SS
# and FF values, since the top's buffers and the partition's tree scale
# apart between the corners. Balanced at SS alone, the copies sat +11 ps
# at SS and +19 ps at FF (top_tree_8).
proc balance_partitions {iterms trunk root insertions} {
    set step 20.0
    set last ""
    for {set stage 0} {$stage < 16} {incr stage} {
        estimate_parasitics -placement
        set offsets {}
        foreach scene {slow fast} {
            set arrivals [partition_arrivals $iterms $scene [dict get $insertions $scene]]
            lappend offsets [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] -
                                   [register_mean $scene]}]
        }
        lassign $offsets slow_offset fast_offset
        set offset [expr {($slow_offset + $fast_offset) / 2.0}]
        puts [format "balance, stage %d: offset %+.1f ps at SS, %+.1f ps at FF, mean %+.1f ps" \
                  $stage $slow_offset $fast_offset $offset]
        if {$last ne ""} {
            set step [expr {abs($offset - $last)}]
            if {$step < 2.0} {
                fail "balance: a stage of [format %.1f $step] ps"
            }
            if {$offset * $last < 0} break
        }
        if {abs($offset) <= $step / 2.0} break
        set last $offset
        if {$offset < 0} {
            pad_stage [net_loads [[$root findITerm Y] getNet]] partition_clock_pad_$stage
        } else {
            set loads {}
            foreach iterm [net_loads [[$trunk findITerm Y] getNet]] {
                if {[$iterm getInst] ne $root} { lappend loads $iterm }
            }
            pad_stage $loads register_clock_pad_$stage
        }
    }
}

# ----------------------------------------------------------------------------
# Output stage run
# ----------------------------------------------------------------------------
# The output stage stands at the east edge, where llr_ready enters straight
# into its registers and clock gates, so its clock must sit on the register
# mean at both corners. Left on the register tree, its gates reached no tree
# buffer early enough within their reach, and its registers came 55 to 223
# ps after the mean at SS (runs top_j and top_k). They get a run of their
# own from the trunk's end, padded like the partition branch.
proc build_output_run {trunk gates} {
    set x 0
    set y 0
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set to [list [ord::dbu_to_microns [expr {$x / [llength $gates]}]] \
                 [ord::dbu_to_microns [expr {$y / [llength $gates]}]]]
    lassign [$trunk getLocation] trunk_x trunk_y
    set from [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]]
    set net [clock_run [[$trunk findITerm Y] getNet] $from $to output_clock]
    foreach gate $gates {
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $net
    }
    return [[ord::get_db_block] findInst output_clock_1]
}

# Stages at the root of a run until its sinks' mean meets the register mean
# at SS
proc pad_run {first sinks name} {
    set registers [top_register_pins]
    set step 20.0
    set last ""
    for {set stage 0} {$stage < 16} {incr stage} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set offset [expr {[slow_mean $sinks] - [slow_mean $registers]}]
        puts [format "%s, stage %d: %+.1f ps from the register mean at SS" $name $stage $offset]
        if {$last ne ""} {
            set step [expr {abs($offset - $last)}]
            if {$step < 2.0} {
                fail "$name: a stage of [format %.1f $step] ps"
            }
            if {$offset * $last < 0} break
        }
        if {abs($offset) <= $step / 2.0} break
        # A late run can only be reported: its taps below were already
        # chosen for the mean.
        if {$offset > 0} break
        set last $offset
        pad_stage [list [$first findITerm A]] ${name}_pad_$stage
    }
}

# The partition's SDC budgets a 30 ps edge at its clk pin, which its views
# are written with.
set ::clk_edge_budget 30.0

proc report_partition_clocks {iterms insertions} {
    foreach scene {slow fast} {
        set mean [register_mean $scene]
        set line [format "partition clocks at %s: register mean %.1f ps;" $scene $mean]
        foreach iterm $iterms arrival [partition_arrivals $iterms $scene [dict get $insertions $scene]] {
            append line [format " %s %+.1f" [[$iterm getInst] getName] [expr {$arrival - $mean}]]
        }
        puts $line
    }
    foreach iterm $iterms {
        set edge [get_property [iterm_pin $iterm] slew_max]
        puts [format "partition clock edge at %s: %.1f ps" [[$iterm getInst] getName] $edge]
        if {$edge > $::clk_edge_budget} {
            fail [format "%s gets a %.1f ps clock edge, over the partition's %.0f ps" \
                      [[$iterm getInst] getName] $edge $::clk_edge_budget]
        }
    }
}
