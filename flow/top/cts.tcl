# ============================================================================
# cts.tcl : top clock tree and timing repair at both corners
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/output_branch.tcl
source [file dirname [info script]]/clock_tree.tcl

# The tree builder reads the partitions' slow view with the registers' mean
# as its clock tree arcs.
set tree_lib [tree_view $::env(TOP_MACRO_LIB_SLOW) $::env(OBJECTS_DIR)/sdm_mapbank_slow_tree.lib]
set ::env(SLOW_LIB_FILES) [lmap file $::env(SLOW_LIB_FILES) {
    expr {$file eq $::env(TOP_MACRO_LIB_SLOW) ? $tree_lib : $file}
}]

open_stage 4_place
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The partitions' clk pins are off the net while the register tree is built.
# As macro sinks the tree builder started them 296 ps ahead of the registers
# and padded the register tree to match, which put the top's registers at
# 688 ps at SS and the copies 50 ps apart (run top_finish_4). They get a
# branch of their own below (clock_tree.tcl), and the clock gates are plain
# sinks of the register tree until they are moved up it.

set partition_iterms [partition_clock_iterms]
foreach iterm $partition_iterms {
    $iterm disconnect
}
build_trunk clk
build_trunk pclk

# Synthesis maps every gate to ICGx1 in RVT, 79 ps from clock to gated clock
# at SS on its subtree (probe_tree_1). Each gate drives one level of BUFx24
# below (flatten_gate_tree), on which an ICGx5 gave 195 to 218 ps edges
# (top_tree_6), so the gates are ICGx8DC.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::output_gate_master]
    }
}

set tree_buffer $::clock_buffer
clock_tree_synthesis -buf_list [list $tree_buffer] -root_buf $tree_buffer \
    -sink_clustering_enable -no_insertion_delay \
    -repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legal_reach

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_output_skid.* [$inst getName]]} {
        lappend gates $inst
    }
}
# Each gate's own subtree becomes one level of BUFx24, as at the output
# stage, so that a gate and its registers take about two levels of the tree
# and its registers lie together.
set index 0
foreach gate $gates {
    flatten_gate_tree $gate gate_$index
    incr index
}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
retap_gates $gates
guard_clock_slew {} register

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

set trunk [trunk_end]
lassign [$trunk getLocation] trunk_x trunk_y
puts [format "trunk ends at %s, %.1f %.1f um" [$trunk getName] [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]]
set partition_root [build_partition_branch $partition_iterms $trunk]
detailed_placement -max_displacement $legal_reach

set insertions [dict create slow [view_insertion $::env(TOP_MACRO_LIB_SLOW)] \
                            fast [view_insertion $::env(TOP_MACRO_LIB_FAST)]]
balance_partitions $partition_iterms $trunk $partition_root $insertions
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_partition_clocks $partition_iterms $insertions

# ----------------------------------------------------------------------------
# Output stage
# ----------------------------------------------------------------------------

set output_first [build_output_run $trunk [output_stage_gates]]
build_output_branch
# The gates take their taps again after the guard has sized and split their
# trees. With the taps taken only before the guard, one gate's registers
# ended 41 ps after the mean (top_tree_14). The partition branch and the
# trunk, up to its end buffer, are balanced already and stay as built. With
# the gates still on the output run, the guard split the run up to the
# trunk's end and left that buffer at 86.7 ps (top_tree_15).
build_output_gates 1
set output_skip {clk_port_buffer clk_trunk_* clkbuf_0_clk_trunk_* pclk_port_buffer pclk_trunk_*
                 partition_clock_* u_part*_clock_*}
guard_clock_slew $output_skip output
retap_output_gates [output_stage_gates] 1
guard_clock_slew $output_skip output_taps
set output_sinks [output_control_pins]
foreach gate [output_stage_gates] {
    lappend output_sinks {*}[sink_pins [lindex [gate_tree $gate] 1]]
}
pad_run $output_first $output_sinks output_clock
# The guard's sizes and the run's pads move the control registers, which
# take stages at the branch's end again to come back to the mean.
estimate_parasitics -placement
tune_output_branch
estimate_parasitics -placement
report_output_stage [output_control_pins]
detailed_placement -max_displacement $legal_reach

# The port budgets count from the register nearest the mean arrival, so the
# constraints are read again once the tree is final, and only then, since
# OpenSTA can't move an input delay to another reference pin.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
clock_report 5_cts_tree
write_db $::env(TOP_BUILD)/5_cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# the fast one in the same pass. Hold keeps 10 ps of margin for the move from
# estimated to extracted wires.

repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::max_wire_length
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold_free { repair_timing -hold -hold_margin 10 -max_buffer_percent 20 }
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
