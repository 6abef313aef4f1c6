# ============================================================================
# global_route.tcl : global route of the top and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/tree_route.tcl

set ::clock_tree_built 1
open_stage 5_cts
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stage keeps going on overflow, so that the congestion map and database
# are written, and then fails in check_overflow.

# With 0.25 on every layer the global route put the spine's long horizontal
# wires on M2 (349,000 um of it, against 294,000 on M4 and 70,000 on M6), and
# the detailed router's first pass left 32,757 markers, most of them M2 end
# of line and short markers at the cells' pins; it then needed 15 passes and
# 4 h 19 min (run top_route_1). M2 and M3 are therefore kept for pin access
# and short hops, and the long wires go to M4 to M7, which held 14% or less.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_placement_padding -global -left 1 -right 1

route_with_overflow grt {
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $reports/6_grt_congestion.rpt
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::max_wire_length
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
route_with_overflow grt_design {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/6_grt_congestion_design.rpt
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold_free { repair_timing -hold -hold_margin 10 -max_buffer_percent 10 }
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
route_with_overflow grt_timing {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/6_grt_congestion_timing.rpt
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name $reports/6_check_placement.rpt
check_macros
check_supplies
estimate_parasitics -global_routing
stage_report 6_grt
clock_report 6_grt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/6_grt_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/6_grt_hold.rpt
check_constraints
check_overflow
save_stage 6_grt
exit
