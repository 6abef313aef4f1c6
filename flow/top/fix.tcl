# ============================================================================
# fix.tcl : hold and slew repair on the ECO's own wires
# ============================================================================

source [file dirname [info script]]/tree_route.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
open_routed_stage 8_eco
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

stage_report 9_fix_before

set places [cell_places $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and setup
# ----------------------------------------------------------------------------
# The SDC's limit on the design holds every pin, so repair sees the far ends
# of long wires as well as the drivers. Setup keeps a margin for the route
# below, which cost 2.7 ps in run top_fix_1, after which the finish stage
# left two smoother paths whose cells were all SLVT at -1.7 ps.

repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::max_wire_length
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
# delayed, as long as its setup slack can pay for it. The margin covers part
# of the difference between the flow's and flat timing.

set partition_inputs [get_pins -quiet -of_objects [get_cells -filter "ref_name == sdm_mapbank"] \
                          -filter "direction == input"]
repair_hold_free { buffer_hold_pins [concat [all_registers -data_pins] $partition_inputs] 2.0 fix }

legalize_new_cells $block $places
set touched [changed_nets $block $places]
puts "fix: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the cells that abut a changed one lose their wires. With a reach of
# 2 um, 711 changed nets took 12,319 others along (top_fix_test_1), and the
# first router pass went as slowly as a full route's.
set neighbours [neighbour_nets $block $places 0.0]
puts "fix: [dict size $neighbours] nets of cells beside them"
destroy_wires [dict values [dict merge $touched $neighbours]]
route_with_overflow fix {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/9_fix_congestion.rpt
}
write_db $::env(TOP_BUILD)/9_fix_repaired.odb

# Only the nets without wires are routed; the rest keep the ECO's wires.
route_incremental $block 9_fix

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

finish_routed_stage 9_fix
exit
