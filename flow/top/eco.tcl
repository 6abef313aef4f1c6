# ============================================================================
# eco.tcl : timing ECO of the routed top on extracted parasitics
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/output_branch.tcl

set ::clock_tree_built 1
open_stage 7_route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_routed 7_route
stage_report 8_eco_before

# ----------------------------------------------------------------------------
# Repair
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

# A clock gate is clocked ahead of its registers, so a late enable such as
# llr_ready's at the output stage meets its 57 ps setup time with little
# room. Gates whose enable check fails take the SLVT flavour of the same
# footprint (34 ps setup), which repair does not try, since the flow keeps
# clock gates out of its cell choice. The swap needs no new wiring.
set swapped 0
foreach pin [failing_endpoints slow max 1000] {
    if {[get_property $pin is_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx\w+_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}SL]
        incr swapped
    }
}
puts "eco: $swapped clock gates swapped to SLVT"

# Every cell as routed, so that the nets of new, resized or moved cells can
# be found afterwards.

set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

global_route -start_incremental

# A clock tree stage that did not yet give the output stage's gates one
# level of buffers (output_branch.tcl) is made up for here, on the routed
# parasitics; new nets have none until the stage's extraction. The gates'
# former clock nets lose a load, so they are routed again too.
set moved_nets {}
if {![output_gates_built]} {
    foreach gate [output_stage_gates] {
        lappend moved_nets [[$gate findITerm CLK] getNet]
    }
    build_output_gates 0
}
tune_output_branch
report_output_stage [output_control_pins]

# Some routed wires carry far more load than the global route's estimate:
# after run top_route_1, a 100 fF wire reached its register with 1,368 ps of
# slew. Slew and load are repaired first, as in the partition's ECO. The
# route below lays every net again, so the slew margin is 20%: with 10%,
# six long spine wires ended at 328 to 337 ps against 320 ps after it (run
# signoff_top_4).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Repair can leave a few hold endpoints (RSZ-0064) where the buffer it would
# put at the driver costs another endpoint its setup. Those get a buffer at
# their own pin, as long as the pin's setup slack can pay for it. The pins
# are read from the registers, with no path objects held across the edits.
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] >= 0.0 || [get_property $pin slack_max] < 30.0} {
            continue
        }
        lappend pins $pin
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name hold_pin -net_name hold_net
    }
    puts "eco: [llength $pins] hold buffers at endpoint pins"
}

# Only new and resized cells may move, so the rest of the routing stands.
# They keep the one-site padding of the earlier stages. Run top_eco_4
# legalized them without it and stopped in its third route pass on a scan
# flop's SE pin that had no access point (DRT-1231); run top_eco_5 had the
# padding and stopped the same way on another SE pin, so the padding is not
# the cure.
set_placement_padding -global -left 1 -right 1
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement -max_displacement $legal_reach
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] &&
        [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $moved_nets {
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
route_with_overflow eco {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/8_eco_congestion.rpt
}
# The repaired database before its route, so that a route that stops can be
# read and run again without the repair: runs top_eco_4 and top_eco_5
# stopped in their third route pass on a scan flop's SE pin with no access
# point (DRT-1231).
write_db $::env(TOP_BUILD)/8_eco_repaired.odb

# The detailed router is given every signal net from its guide, as in the
# route stage, and no wire of the route stage. With the untouched nets'
# wires kept, runs top_eco_4 and top_eco_5 stopped in their third pass on a
# scan flop's SE pin with no access point (DRT-1231), while the route stage
# on the same placement, from guides alone, ended with no marker. The
# router took every net again in those runs as well (33 minutes for the
# first pass, against 34 in the route stage), so this costs no extra time.
# The guides of the untouched nets are the route stage's; the touched nets
# have new ones from the incremental global route above.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed signal nets destroyed before detailed route"
if {[dict size $touched]} {
    detailed_route -output_drc $reports/8_eco_drc.rpt -output_maze $reports/8_eco_maze.log \
        -verbose 1
} else {
    file copy -force $reports/7_route_drc.rpt $reports/8_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name $reports/8_check_placement.rpt
save_stage 8_eco
check_supplies
check_overflow
check_drc $reports/8_eco_drc.rpt

extract_routed 8_eco
stage_report 8_eco
clock_report 8_eco
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/8_eco_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/8_eco_hold.rpt
check_constraints
exit
