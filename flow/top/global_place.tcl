# ============================================================================
# global_place.tcl : scan swap, global placement and chain stitching
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

open_stage 3_pdn
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Swapped ahead of placement, so the placer sees the scan flops' size.

set kept [swap_scan_flops $block]
set fh [open $reports/4_synchronizers.txt w]
puts $fh [join $kept \n]
close $fh
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The spine holds under a tenth of its area in cells, so the target density
# only keeps clusters from piling up. At 0.60 the crossbar packs into one
# cluster about 70 um across at the die's centre, the spine's only hot spot
# in the global route's congestion map (run top_grt_1). A density of 0.35 in
# routability mode spread it, but left -387 ps at global placement against
# -168 ps, and the clock tree's repair started from -260 ps and did not get
# through its first pass in 40 minutes (run top_place_7). Cells are small
# against the die, so the placer's own grid of 1024 x 1024 bins is coarsened
# to bins of about 2.5 um.

set_dont_use $::env(DONT_USE_CELLS)
global_placement -timing_driven -density 0.60 -bin_grid_count 256 \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------

stitch_scan_chains $block $reports/4_scan_chains.txt
puts [exec cat $reports/4_scan_chains.txt]

estimate_parasitics -placement
report_worst_slack -max -digits 1
check_constraints
save_stage 4_1_global
exit
