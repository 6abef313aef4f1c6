# ============================================================================
# repair.tcl : port buffers, design and setup repair after placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

open_stage 4_1_global
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# In run top_route_1 the placer put the core reset's first stage beside the
# rst_n port at the die's south edge, 280 um from its second stage in the
# spine, on a clock stub that reached it at 145 ps of slew (signoff_top_1,
# clocks). Each first stage, and the inverters or buffers after it, move onto
# its second stage, for the settling time as much as for the clock. A reset
# synchronizer moves with its second stage to where the feed channel meets the
# spine: its port's wire comes through that channel, and its output fans out
# along the spine. Detailed placement legalizes them.

set feed_x [expr {([[[$block findInst u_part1] getBBox] xMax] + [[[$block findInst u_part2] getBBox] xMin]) / 2}]
set feed_y [expr {[[[$block findInst u_part1] getBBox] yMax] - [ord::microns_to_dbu 2.0]}]
set feed_location [list [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $feed_y]]

proc place_synchronizer {block name feed_x feed_y} {
    set first [$block findInst $name]
    set between {}
    set next ""
    set net [output_net $first]
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
                break
            }
        }
        if {$next eq "" || [is_flop $next]} {
            break
        }
        if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
            set next ""
            break
        }
        lappend between $next
        set net [[$next findITerm Y] getNet]
    }
    if {$next eq "" || ![is_flop $next]} {
        fail "synchronizer $name: no second stage found"
    }
    if {[source_domain [[$first findITerm D] getNet]] eq "async"} {
        $next setLocation $feed_x $feed_y
    }
    foreach inst [list $first {*}$between] {
        $inst setLocation {*}[$next getOrigin]
    }
    return "[$next getName] at [ord::dbu_to_microns [lindex [$next getOrigin] 0]]\
            [ord::dbu_to_microns [lindex [$next getOrigin] 1]]"
}

set fh [open $reports/4_synchronizers.txt]
set names [split [string trim [read $fh]] \n]
close $fh
if {![llength $names]} {
    fail "no synchronizer first stages in $reports/4_synchronizers.txt"
}
foreach name $names {
    puts "synchronizer $name placed on [place_synchronizer $block $name $feed_x $feed_y]"
}

# ----------------------------------------------------------------------------
# Output stage control
# ----------------------------------------------------------------------------
# llr_ready has 35% of the period to reach the output stage's valid and ready
# registers. The placer put them 140 to 170 um west of the port, towards the
# stations that feed them, and the port's path missed setup by 85 ps at SS
# after the clock tree (top_tree_15). The two registers and the logic between
# the port and them move 15 um inside the port. Their other paths, to and
# from the stations, have the whole period.

set llr_port [$block findBTerm llr_ready]
set pin_box [[lindex [$llr_port getBPins] 0] getBBox]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 15.0]
set llr_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
set llr_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]

set cone {}
set control {}
set seen [dict create]
set nets [list [$llr_port getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_flop $inst]} {
            lappend control $inst
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            lappend cone $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set control_names [lsort [lmap inst $control {$inst getName}]]
if {[llength $control] != 2 || [llength [lsearch -all -not $control_names u_output_skid.*]] ||
    [llength $cone] > 16} {
    fail "llr_ready reaches [llength $cone] cells and the registers $control_names"
}
foreach inst [concat $cone $control] {
    $inst setLocation $llr_x $llr_y
}
puts [format "output stage: %s and %d cells moved to %.1f %.1f um" [join $control_names ", "] \
          [llength $cone] [ord::dbu_to_microns $llr_x] [ord::dbu_to_microns $llr_y]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# theirs by hand.

buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name ${port}_port_buffer
}

# The scan outputs are driven by the AND gates that hold them low outside
# shift, which buffer_ports leaves alone since scan_en is under case analysis.
# Each gets its own port buffer (signoff_top_1 found 17 ports without one).
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name [string map {[ _ ] {}} $name]_port_buffer
}

# ----------------------------------------------------------------------------
# Feed-channel repeaters
# ----------------------------------------------------------------------------
# Only M7 crosses a partition, but repair places its buffers on the straight
# line from the foot of the feed channel to the far end of the spine, and the
# legalizer then drops them in the side channels, from where the net can't be
# routed. Every south-edge signal but the two clocks that reaches the spine
# therefore gets a repeater where the feed channel meets the spine.

set repeaters 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk pclk} || [$bterm getSigType] ne "SIGNAL" ||
        [[$bterm getBBox] yMax] > [[$block getCoreArea] yMin]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {![llength $iterms]} {
        continue
    }
    set port_buffer [[lindex $iterms 0] getInst]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set net [[$port_buffer findITerm $pin] getNet]
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $port_buffer && [lindex [$iterm getAvgXY] 2] > $feed_y} {
            set far 1
        }
    }
    if {$far} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
            -location $feed_location -buffer_name feed_[string map {[ _ ] {}} $name]
        incr repeaters
    }
}
puts "feed channel: $repeaters repeaters at $feed_location"

# ----------------------------------------------------------------------------
# Design and timing repair
# ----------------------------------------------------------------------------
# Long spine and feed-through nets get repeaters by length here, where their
# wire is planned, and not first in the fix stage after routing.
# scan_en and test_mode are held by case analysis in func, the flow's mode,
# so repair leaves their nets alone, and the scan enable would drive 9,500
# pins from one buffer. The case analysis is lifted for the design repair
# alone, so that both nets get trees within the cells' load limits.

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::max_wire_length
load_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

stage_report 4_2_repair
check_constraints
save_stage 4_2_repair
exit
