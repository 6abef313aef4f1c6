# ============================================================================
# llr_cone.tcl : the llr_ready input's paths, one corner a session
# ============================================================================
# Probe of runs llr_cone_1 (runs/runs.csv). Run in the top's ORFS
# environment, as flow/top.mk runs a stage, with PROBE_CORNER (slow or
# fast), PROBE_ODB and PROBE_SPEF set to a routed stage's database and
# parasitics. The SPEF is read before and after the SDC, as sign-off reads
# them, so that the port budgets' reference register is picked on the wires.

source [file dirname [file normalize [info script]]]/open_probe.tcl
puts "=== corner $corner"
puts "mean clk [mean_clock_arrival clk]"
foreach delay {min max} {
  report_checks -path_delay $delay -from [get_ports llr_ready] -group_path_count 12 -endpoint_path_count 1 -format end
}
foreach delay {min max} {
  report_checks -path_delay $delay -from [get_ports llr_ready] -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pin}
}
puts "fanout of llr_ready:"
foreach p [get_pins -of_objects [get_nets -of_objects [get_ports llr_ready]]] { puts "  [get_full_name $p] [get_property [get_cells -of_objects $p] ref_name]" }
exit
