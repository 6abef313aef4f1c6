# ============================================================================
# grt.tcl : sdm_mapbank global route and repair on its parasitics
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/report.tcl
source $flow_dir/mapbank/tree.tcl

load_stage [stage_file 5_cts.odb] {slow fast} placement
step_time loaded
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_report_file [stage_file reports/6_grt_congestion.rpt] \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_figures grt_first
step_time global_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each repair moves cells, so the nets that legalization touched are routed
# again before the next one times them.

repair_design -slew_margin 5 -cap_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step_time repair_design

repair_timing -setup -setup_margin $tree(setup_margin) -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $tree(hold_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
estimate_parasitics -global_routing
step_time repair_timing

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Detailed route starts only from a database without overflow whose timing
# an ECO can close: setup within 20 ps and hold met at both corners.

global_connect
write_db [stage_file 6_grt.odb]
write_guides [stage_file 6_grt.guide]

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_electrical_violations
set overflow [global_route_overflow $route_log]
set figures [report_stage_figures grt [dict create overflow $overflow]]
step_time reports

check_overflow $overflow
check_slack "setup WNS at SS" [dict get $figures setup_wns_ss] -20.0
check_slack "hold WNS at FF" [dict get $figures hold_wns_ff] 0.0
check_slack "hold WNS at SS" [dict get $figures hold_wns_ss] 0.0
check_legal_placement
check_slvt_share $figures 32
check_clock_slew $tree(clock_slew)
check_supplies
check_constraints
step_time checks
finish_stage grt
