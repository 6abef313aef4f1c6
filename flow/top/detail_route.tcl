# ============================================================================
# detail_route.tcl : detailed route and antenna check of the top
# ============================================================================

source [file dirname [info script]]/tree_route.tcl

set ::clock_tree_built 1
open_stage 6_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $reports/7_route_maze.log \
    -drc_report_iter_step 5 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF carries no antenna rules and the kit has no diode
# cell, so the check can only confirm that nothing is reported.

check_antenna $reports/7_route_antenna.rpt

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.

global_connect
save_stage 7_route
check_supplies
check_drc $reports/7_route_drc.rpt

extract_routed 7_route
stage_report 7_route
clock_report 7_route
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/7_route_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/7_route_hold.rpt
check_constraints
exit
