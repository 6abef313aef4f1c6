# ============================================================================
# fix.tcl : hold and slew repair on the ECO's own wires
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
open_stage 8_eco
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_routed 8_eco
stage_report 9_fix_before

set places [cell_places $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
# The Liberty files limit slew only at the drivers' outputs, while sign-off
# holds every pin to 320 ps. A long wire's far end was therefore never seen:
# feed_pwdata_2023123/A read 354.0 ps at SS behind a BUFx16f after this
# repair as well as before it (runs signoff_top_6 and signoff_top_7). The
# limit is set on the design so that repair sees every pin.

set_max_transition [expr {320e-12 / [sta::unit_scale time]}] [current_design]
repair_design -slew_margin 20 -cap_margin 10

# The route below costs setup again (from -8.3 to -11.0 ps in run
# top_fix_1), and the finish stage's swaps left two smoother paths whose
# cells were all SLVT already at -1.7 ps, so setup is repaired with a margin.

repair_timing -setup -setup_margin 10 -repair_tns 100

# ----------------------------------------------------------------------------
# Hold at endpoint pins
# ----------------------------------------------------------------------------
# Two kinds of endpoint missed hold at FF after the ECO:
#   - scan inputs fed straight from a flop's QN in another lane station, with
#     about 41 ps of clock skew between the stations (-12.8 ps);
#   - partition inputs, once the views carry the derates in their hold
#     checks (-6.9 ps in flat timing on the dsp_cell inputs).
# Each gets a buffer at its own pin, so that no other load of its net is
# delayed, as long as its setup slack can pay for it. On the layout of run
# top_finish_4, flat timing read lke_entry[7] into u_part0 at -3.2 ps at FF
# where the flow read at least +1.6 ps (run checks_8). The views drive the
# partition's clk port with a step: with 15 to 30 ps of slew there, these
# inputs' hold checks rise by 3.7 to 6.1 ps at FF (probe clk_slew_1). The
# partition inputs keep 8 ps of margin, the registers 2 ps.

set partition_inputs [get_pins -quiet -of_objects [get_cells -filter "ref_name == sdm_mapbank"] \
                          -filter "direction == input"]
buffer_hold_pins [all_registers -data_pins] 2.0 fix
buffer_hold_pins $partition_inputs 8.0 fix

legalize_new_cells $block $places
set touched [changed_nets $block $places]
puts "fix: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

destroy_wires [dict values $touched]
route_with_overflow fix {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/9_fix_congestion.rpt
}
write_db $::env(TOP_BUILD)/9_fix_repaired.odb

destroy_signal_wires $block
detailed_route -output_drc $reports/9_fix_drc.rpt -output_maze $reports/9_fix_maze.log -verbose 1

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name $reports/9_fix_check_placement.rpt
save_stage 9_fix
check_supplies
check_overflow
check_drc $reports/9_fix_drc.rpt

extract_routed 9_fix
stage_report 9_fix
clock_report 9_fix
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/9_fix_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/9_fix_hold.rpt
check_constraints
exit
