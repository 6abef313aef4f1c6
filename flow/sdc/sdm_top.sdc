# ============================================================================
# sdm_top.sdc : top-level constraints, modes func and shift
# ============================================================================
# Units are ps and fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sdm_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  [dict get {func 943.0  shift 10000.0} $mode]
set pclk_period [dict get {func 4000.0 shift 10000.0} $mode]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk pclk}]

# Every pin of both trees is held to 60 ps at SS (specification, section
# 12.4).
set_max_transition -clock_path 60.0 [get_clocks {clk pclk}]

# The cells' own limit of 320 ps holds only their outputs. The design's
# limit holds every pin, so that repair also sees the far end of a long
# spine wire (354 ps at feed_pwdata_2023123/A in run signoff_top_7).
set_max_transition 320.0 [current_design]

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

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the port registers.

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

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

# Functional budgets are fixed figures. In shift every port takes 30% of the
# 10 ns period, like the test ports.
set shift_delay [expr {0.30 * $clk_period}]
if {$mode eq "func"} {
    set cell_delay  424.0
    set pilot_delay 377.0
    set llr_delay   613.0
    set apb_delay   2000.0
} else {
    set cell_delay  $shift_delay
    set pilot_delay $shift_delay
    set llr_delay   $shift_delay
    set apb_delay   [expr {0.30 * $pclk_period}]
}

# cell input, west edge
port_budget $clk_outside $cell_delay {cell_valid cell_data[*]} {cell_ready}

# pilot input, west edge
port_budget $clk_outside $pilot_delay {pilot_valid pilot_data[*]} {}

# likelihood output, east edge
port_budget $clk_outside $llr_delay {llr_ready} {llr_valid llr_data[*]}

# APB, south edge
port_budget $pclk_outside $apb_delay \
    {psel penable pwrite paddr[*] pwdata[*]} \
    {prdata[*] pready pslverr}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Chains 0 to 15 run on clk and chain 16 on pclk. scan_en and test_mode
# reach registers of both clocks.

set clk_test_delay  [expr {0.30 * $clk_period}]
set pclk_test_delay [expr {0.30 * $pclk_period}]

set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

port_budget $clk_outside  $clk_test_delay  [concat scan_en test_mode $clk_scan_in] $clk_scan_out
port_budget $pclk_outside $pclk_test_delay {scan_in[16]} {scan_out[16]}

# In func, scan_en = 0 holds every scan flop on its D input. scan_in[0] to
# scan_in[15] reach only the partitions' scan_in pins, which the RTL of
# sdm_mapbank leaves unread, and sign-off's equivalence check proves each
# netlist equal to its RTL at scan_en = 0 and test_mode = 0; so in func no
# register captures them. Their setup, from the south edge to pins up to
# 450 um away, is timed in shift alone, at its 10 ns period; hold stays.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports $clk_scan_in]
}

set_input_delay {*}$pclk_outside -max $pclk_test_delay -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_outside -min 0.0              -add_delay [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and reach only the first stage of their
# reset synchronizer (sdm_reset_sync), which takes assertion and release into
# the domain.

# rst_n has no clock, so its path to the synchronizer is bounded to one core
# period, which keeps the reset's arrival within one sampling edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n is resynchronized, so its hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# presetn has no clock, so its path to the synchronizer is bounded to one APB
# period, which keeps the reset's arrival within one sampling edge.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]

# presetn is resynchronized, so its hold is not checked.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The APB block talks to the core by a four-phase request and acknowledge,
# each through a two-flop synchronizer (sdm_sync), and the data words stay
# held until the synchronized handshake samples them.

# The acknowledge and the read words reach pclk registers that sample them
# only after the synchronized acknowledge, two pclk cycles after launch. One
# core period keeps their skew well inside that window.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# clk and pclk have no phase relation, so hold into pclk is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The request and the held write words reach clk registers that sample them
# only after the synchronized request, two clk cycles after launch. One core
# period keeps the words settled before that.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# pclk and clk have no phase relation, so hold into clk is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
