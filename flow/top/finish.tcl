# ============================================================================
# finish.tcl : filler, final database and IR estimate of the top
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
open_routed_stage 9_fix
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------
# The ECO stages' detailed routes take every net again, so their repair, made
# on the wires before, can leave setup short: run top_eco_6 missed by
# 17.1 ps at SS over 48 endpoints, the worst in the smoother. The cells on
# those paths take the SLVT flavour of their footprint on the ECO's
# extracted parasitics, as in the partition's finish stage (run
# top_finish_1: +0.2 ps). Then drivers of slews near the limit take SLVT,
# and cells on hold paths at FF near zero a slower flavour, for the misses
# that sign-off's own extraction found after that run (signoff_top_3).

source [file dirname [file dirname [file normalize [info script]]]]/common/vt_swap.tcl
swap_setup_paths 4
swap_slew_drivers 300 3
swap_hold_paths 8 3

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/9_check_placement.rpt
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------
# The GDS merge reads the DEF from the results folder, where its layer file
# looks for the LEFs.

save_stage final
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $top_build/final.v

# ----------------------------------------------------------------------------
# Parasitics and report
# ----------------------------------------------------------------------------

extract_routed final
stage_report final
clock_report final
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/final_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $reports/final_hold.rpt
check_constraints

# ----------------------------------------------------------------------------
# IR drop estimate
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they take the extraction rules' values. The bumps stand on a
# 50 um pitch with 16 um pads. The partitions' timing views carry no power, so
# this is the drop of the top's own cells at the slow corner only.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
set fh [open $reports/final_ir.txt w]
foreach {net voltage} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    tee -variable output [list analyze_power_grid -net $net -corner slow -source_type BUMPS \
        -error_file $reports/final_ir_$net.rpt]
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $output -> drop]} {
        fail "analyze_power_grid printed no worst IR drop for $net"
    }
    puts $fh [format "%-4s %8.2f mV %6.2f %%" $net [expr {$drop * 1e3}] [expr {100.0 * $drop / 0.63}]]
}
close $fh
puts [exec cat $reports/final_ir.txt]
exit
