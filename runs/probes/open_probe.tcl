# ============================================================================
# open_probe.tcl : a routed top database for a probe, one corner a session
# ============================================================================
# Sourced by the probes here. PROBE_CORNER (slow or fast), PROBE_ODB and
# PROBE_SPEF name the corner, a routed stage's database and its parasitics.
# The SPEF is read before and after the SDC, as sign-off reads them, so that
# the port budgets' reference register is picked on the wires. The mode is
# func, as PROBE_MODE gives it, or shift.

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/top/common.tcl
set corner $::env(PROBE_CORNER)
set ::env(CORNERS) $corner
load_libraries
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE [expr {[info exists ::env(PROBE_MODE)] ? $::env(PROBE_MODE) : "func"}]
read_spef $::env(PROBE_SPEF)
load_constraints
read_spef $::env(PROBE_SPEF)
set_propagated_clock [all_clocks]
