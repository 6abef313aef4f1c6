# ============================================================================
# cts.tcl : top clock tree and timing repair at both corners
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/output_branch.tcl

# The tree builder reads the partitions' slow view with the registers' mean
# as its clock tree arcs.
set tree_lib [tree_view $::env(TOP_MACRO_LIB_SLOW) $::env(OBJECTS_DIR)/sdm_mapbank_slow_tree.lib]
set ::env(SLOW_LIB_FILES) [lmap file $::env(SLOW_LIB_FILES) {
    expr {$file eq $::env(TOP_MACRO_LIB_SLOW) ? $tree_lib : $file}
}]

open_stage 4_place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The partitions' clk pins are macro sinks. The tree builder reads each one's
# insertion delay from the clock tree arcs of the slow view and starts the
# macro branch that much earlier than the register branch, so the partitions
# are balanced by the tree itself and set_clock_latency is not used.

set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list [list $tree_buffer] -root_buf $tree_buffer \
    -sink_clustering_enable \
    -repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legal_reach

# The port budgets count from the mean register arrival, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

build_output_branch
build_output_gates 1
report_output_stage [output_control_pins]
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
clock_report 5_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# the fast one in the same pass. Hold keeps 10 ps of margin for the move from
# estimated to extracted wires.

repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose -report_file_name $reports/5_check_placement.rpt

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies
estimate_parasitics -placement
stage_report 5_cts
clock_report 5_cts
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/5_cts_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/5_cts_hold.rpt
check_constraints
save_stage 5_cts
exit
