# ============================================================================
# route_retry.tcl : detailed route of an ECO stage in a new session
# ============================================================================
# Routes <ROUTE_STAGE>_retry.odb, which route_incremental wrote when the
# stage's route stopped with DRT-1231, then checks and reports the stage as
# its own script would. ROUTE_FROM names the stage whose parasitics the
# constraints are read on. top.mk runs this script while the retry database
# is there. It is deleted once the route is done, so that a stage that fails
# a later check is not routed again.

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
open_retry_stage $stage $::env(ROUTE_FROM)
set block [ord::get_db_block]

route_incremental $block $stage
file delete $::env(TOP_BUILD)/${stage}_retry.odb
finish_routed_stage $stage
exit
