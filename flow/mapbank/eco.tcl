# ============================================================================
# eco.tcl : sdm_mapbank timing ECO on the routed database
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/report.tcl
source $flow_dir/mapbank/tree.tcl

load_stage [stage_file 7_route.odb] {slow fast} [stage_file 7_route.spef]
step_time loaded
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

set before [report_stage_figures eco_before]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Shift paths (QN to SI, scan_en to SE) are timed with the test controls free.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_hold_ff [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set test_hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "ECO: hold with scan_en and test_mode free %.1f ps at FF, %.1f ps at SS" \
    $test_hold_ff $test_hold_ss]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed database is repaired on its extracted parasitics. Hold keeps a
# smaller margin than before routing, since the parasitics are final.

# A buffer or inverter counts as a port's buffer.
proc is_port_buffer {master} {
    return [expr {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]}]
}

# Input ports that reach a cell other than a buffer or inverter. Hold repair
# buffers single loads of an input, which leaves the port driving logic
# beside its hold buffer; the test controls too, since their hold is
# repaired. Unread inputs have no load.
proc unbuffered_inputs {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_port_buffer [[$iterm getInst] getMaster]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Output ports driven by a cell other than a buffer or inverter: the last
# register of a scan chain drives its scan_out port straight from QN.
proc unbuffered_outputs {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![is_port_buffer [[$iterm getInst] getMaster]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Put a buffer between an output port and the net that drove it, at the pin.
proc buffer_output_port {block bterm} {
    set old    [$bterm getNet]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   port_buf_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set new    [odb::dbNet_create $block ${name}_out]
    $bterm disconnect
    $bterm connect $new
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $new
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set eco_hold_margin 6.0
set unbuffered [unbuffered_inputs $block]
set unbuffered_out [unbuffered_outputs $block]
puts "ECO: [llength $unbuffered] input and [llength $unbuffered_out] output ports without a buffer of their own"
set electrical_before [report_electrical_violations]
set misses [expr {[dict get $before setup_wns_ss] < 0.0 ||
                  [dict get $before hold_wns_ff] < $eco_hold_margin ||
                  [dict get $before hold_wns_ss] < $eco_hold_margin ||
                  $test_hold_ff < $eco_hold_margin || $test_hold_ss < $eco_hold_margin ||
                  [llength $unbuffered] > 0 || [llength $unbuffered_out] > 0 ||
                  $electrical_before > 0}]
set drc_count 0

if {$misses} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental

    # Each input port gets a buffer at its pin, ahead of its hold buffers.
    foreach bterm $unbuffered {
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
            -location [list $x $y] -buffer_name port_buf -net_name port_buf
    }
    foreach bterm $unbuffered_out {
        buffer_output_port $block $bterm
    }

    # Slew and load limits first, with 10% margin on slew: the routed final
    # report read 19 pins over 320 ps at SS where an SRAM's read data or a
    # small inverter drives a long wire.
    repair_design -slew_margin 10 -cap_margin 10
    step_time repair_design

    repair_timing -setup -setup_margin 0 -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    step_time repair_timing

    # Only new and resized cells move; the rest stay where they were routed.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "ECO: [llength $changed] new or resized cells"

    # Every net on a changed cell loses its wires and is routed again.
    set rerouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    puts "ECO: wires of $rerouted nets destroyed"
    global_route -end_incremental
    step_time global_route

    detailed_route -output_drc [stage_file reports/8_eco_drc.rpt] \
        -output_maze [stage_file reports/8_eco_maze.log] \
        -droute_end_iter 64 -verbose 1
    set drc_count [drt::detailed_route_num_drvs]
    step_time detailed_route

    filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
    global_connect
}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

write_db [stage_file 8_eco.odb]
if {$misses} {
    extract_stage [stage_file 8_eco.spef] {slow fast}
} else {
    file copy -force [stage_file 7_route.spef] [stage_file 8_eco.spef]
}
step_time extraction

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_electrical_violations
set antenna_nets [check_antennas -report_file [stage_file reports/8_eco_antennas.log]]
set figures [report_stage_figures eco [dict create drc $drc_count antenna_nets $antenna_nets]]
step_time reports

check_route_drc $drc_count
check_antenna_count $antenna_nets
check_legal_placement
check_slvt_share $figures 32
check_clock_slew $tree(clock_slew)
check_supplies
check_constraints
step_time checks
finish_stage eco
