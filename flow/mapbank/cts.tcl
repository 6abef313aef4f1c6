# ============================================================================
# cts.tcl : sdm_mapbank clock tree and timing repair at both corners
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/report.tcl
source $flow_dir/mapbank/tree.tcl

load_stage [stage_file 4_place.odb] {slow fast}
step_time loaded
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock root and SRAM gates
# ----------------------------------------------------------------------------
# The clk pin sits at the north-east end of the pin row, far from the middle
# of the flops, so a buffer at the pin drives the trunk instead of the port.

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_box [$clk_pin getBBox]
insert_buffer -buffer_cell $tree(port_buffer) -net [get_nets clk] \
    -buffer_name clk_port_buffer \
    -location [list [expr {[$clk_box xCenter] / 1000.0}] [expr {[$clk_box yMin] / 1000.0 - 2.0}]]

# The gates of the netlist are ICGx1, which gave 290 ps edges on the 25 fF
# clk pin of an SRAM and 100 ps on the wire to the root of a gated tree.
foreach gate [clock_gates] {
    $gate swapMaster [[ord::get_db] findMaster $tree(gate)]
}

# The sixteen SRAM gates hang on a branch of their own, so that the tree
# builder gives them one balanced tree, placed at their middle. Each drives
# its SRAM's 25 fF clk pin, on which an ICGx5 gave 68.5 to 70.6 ps edges at
# its own output at SS (run checks_9), so they are the strongest gate.
set sram_gates [sram_clock_gates]
foreach gate $sram_gates {
    $gate swapMaster [[ord::get_db] findMaster $tree(sram_gate)]
}
place_sram_gates $sram_gates
set sram_root  [odb::dbInst_create $block [[ord::get_db] findMaster $tree(branch_buffer)] sram_clock_root]
set sram_net   [odb::dbNet_create $block sram_clock]
[$sram_root findITerm A] connect [[[lindex $sram_gates 0] findITerm CLK] getNet]
[$sram_root findITerm Y] connect $sram_net
set x 0
set y 0
foreach gate $sram_gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $sram_net
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
}
$sram_root setLocation [expr {$x / 16}] [expr {$y / 16}]
$sram_root setPlacementStatus PLACED
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# By default the tree builder counts clock gates among the macro sinks and
# builds them a tree of their own, which clocked the SRAMs 40 ps apart.
# Without insertion delay every gate, and the SRAM branch, is a sink of the
# register tree, and each is then moved up that tree by its own delay.
# The fanout limit holds for the tree alone: it stops the H-tree at ten leaf
# buffers a branch, where twenty gave 130 ps edges on the M5 wires.

set_wire_rc -clock -layer M5
set_max_fanout $tree(max_fanout) [current_design]
clock_tree_synthesis -buf_list $tree(buffer) -root_buf $tree(root_buffer) \
    -sink_clustering_enable -no_insertion_delay
# No command removes a fanout limit, so it is raised out of reach.
set_max_fanout 100000 [current_design]
repair_clock_nets -max_wire_length $tree(max_wire_length)
step_time clock_tree

estimate_parasitics -placement
set branches [list $sram_root]
foreach gate [clock_gates] {
    if {$gate ni $sram_gates} { lappend branches $gate }
}
retap_branches $branches
trim_branch $sram_root $tree(trim_buffers)
# Global route read the moved gates' edges 6 ps over the placement estimate
# (61.1 ps with a 50 ps guard), so the guard runs twice at 45 ps.
guard_clock_slew $tree(slew_guard)
guard_clock_slew $tree(slew_guard)
detailed_placement
step_time clock_branches

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that each port's budget
# counts from the registers' mean clock arrival.

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(MAPBANK_SDC)
set_propagated_clock [all_clocks]
report_stage_figures cts_tree
step_time budgets

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at SS, hold at FF and SS. Hold keeps a margin for flat
# timing, which read hold inside a block 4 to 6 ps worse than alone.
# Hold is repaired with scan_en and test_mode free, so that the shift paths
# from QN to SI and from scan_en to SE get their buffers too; the mode's
# values are set back after.

repair_timing -setup -setup_margin $tree(setup_margin) -repair_tns 100
step_time repair_setup

unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $tree(hold_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]
step_time repair_hold

detailed_placement
estimate_parasitics -placement
step_time legalization

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

global_connect
write_db [stage_file 5_cts.odb]

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
report_electrical_violations
set mix [report_stage_figures cts]
step_time reports

check_legal_placement
check_slvt_share $mix 32
check_clock_slew $tree(clock_slew)
check_sram_clock_arrival $tree(sram_window)
check_macros
check_supplies
check_constraints
step_time checks
finish_stage cts
