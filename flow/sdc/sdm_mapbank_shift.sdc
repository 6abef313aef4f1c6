# ============================================================================
# sdm_mapbank_shift.sdc : test port budgets of the partition in shift
# ============================================================================
# Read after sdm_mapbank.sdc in mode shift only. The top's test ports take
# 30% of the period and its route from the partition pins to the south edge
# up to 0.8 ns, so the partition leaves 60% outside on its test ports there,
# as on its data ports. In mode func the top gates every scan output with
# scan_en, and the test ports keep the 30% of sdm_mapbank.sdc.

set shift_outside    [at_mean_arrival clk]
set shift_test_delay [expr {0.60 * 10000.0}]

set_input_delay  {*}$shift_outside -max $shift_test_delay [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$shift_outside -min 0.0               [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$shift_outside -max $shift_test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0               [get_ports {scan_out[*]}]
