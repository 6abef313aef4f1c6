# ============================================================================
# sdm_mapbank.sdc : map-bank partition constraints, modes func and shift
# ============================================================================
# Units are ps and fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sdm_mapbank.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set period [dict get {func 943.0 shift 10000.0} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# Every pin of the tree is held to 60 ps at SS (specification, section
# 12.4). The top drives clk from a buffer beside the pin, within 30 ps at
# SS, and the larger figure stands at every corner, since a slower edge only
# raises the hold checks of the views.
set_max_transition -clock_path 60.0 [get_clocks clk]
set_input_transition 30.0 [get_ports clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en and test_mode are held at 0 in func, so only the data paths of the
# scan flops are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# In shift both are timed as inputs at their port budgets and are not held
# at 1, because a clock gate whose SE is held at 1 passes no rising edge in
# OpenSTA and would leave its registers unclocked. The shift and the data
# paths of the scan flops are then both timed.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAM has only a typical view, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Abstract views are written without a driver or a load, which would
# otherwise be counted into every arc of the timing model. A load once read
# stays in the parasitics that OpenSTA reduces for each driver: set_load 0
# afterwards changed nothing, and the views of run mapbank_route_5 timed each
# output with 5 fF beyond its own wire (40.3 ps for lkr_entry[62]'s INVx1 at
# SS, where flat timing gives 28.7).
if {![info exists ::sdc_no_port_environment]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5.0 [all_outputs]
}

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the port registers. The
# partition keeps 40% of the period between a pin and its register, so the
# outside takes 60%. Scan ports take 30% in both modes.

source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set data_delay [expr {0.60 * $period}]
set scan_delay [expr {0.30 * $period}]

proc port_budget {outside delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay [get_ports $inputs]
        set_input_delay  {*}$outside -min 0.0    [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0    [get_ports $outputs]
    }
}

# dispatched cell
port_budget $outside $data_delay {dsp_valid dsp_cell[*]} {dsp_credit}

# lookup request from the lane
port_budget $outside $data_delay {lkq_credit} {lkq_valid lkq_index[*]}

# lookup to the bank
port_budget $outside $data_delay {lks_valid lks_addr[*] lks_tag[*]} {}

# entry from the bank
port_budget $outside $data_delay {} {lkr_valid lkr_entry[*] lkr_tag[*]}

# entry to the lane
port_budget $outside $data_delay {lke_valid lke_entry[*]} {}

# write-back from the lane
port_budget $outside $data_delay {wbq_credit} {wbq_valid wbq_index[*] wbq_error[*]}

# write-back to the bank
port_budget $outside $data_delay {wbs_valid wbs_addr[*] wbs_error[*]} {wbs_credit}

# map update to the bank
port_budget $outside $data_delay {upd_valid upd_op upd_addr[*] upd_data[*]} {upd_credit upd_done}

# finished cell
port_budget $outside $data_delay {res_credit} {res_valid res_llr[*]}

# settings and status
port_budget $outside $data_delay {cfg_alpha[*] cfg_beta[*] cfg_noise_floor[*] cfg_h2_floor[*]} {sts_illegal sts_ready}

# reset, registered at the boundary like data
port_budget $outside $data_delay {rst_n} {}

# scan
port_budget $outside $scan_delay {scan_en test_mode scan_in[*]} {scan_out[*]}
