# ============================================================================
# eco.tcl : timing ECO of the routed top on extracted parasitics
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/output_branch.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
open_routed_stage 7_route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

stage_report 8_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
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

set places [cell_places $block]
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
# slew. Slew and load are repaired first, as in the partition's ECO, with a
# slew margin of 20%: with 10%, six long spine wires ended at 328 to 337 ps
# against 320 ps after the route (run signoff_top_4).
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::max_wire_length
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold endpoints that repair left get a buffer at their pin.
repair_hold_free {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    buffer_hold_pins [all_registers -data_pins] 0.0 eco
}

legalize_new_cells $block $places
set touched [changed_nets $block $places]
foreach net $moved_nets {
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the cells that abut a changed one lose their wires. With a reach of
# 2 um, 711 changed nets took 12,319 others along (top_fix_test_1), and the
# first router pass went as slowly as a full route's.
set neighbours [neighbour_nets $block $places 0.0]
puts "eco: [dict size $neighbours] nets of cells beside them"
destroy_wires [dict values [dict merge $touched $neighbours]]
route_with_overflow eco {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/8_eco_congestion.rpt
}
# The repaired database before its route, so that a route that stops can be
# read and run again without the repair.
write_db $::env(TOP_BUILD)/8_eco_repaired.odb

# Only the nets without wires are routed; the rest keep the route stage's.
if {[dict size $touched]} {
    route_incremental $block 8_eco
} else {
    file copy -force $reports/7_route_drc.rpt $reports/8_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

finish_routed_stage 8_eco
exit
