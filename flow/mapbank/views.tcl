# ============================================================================
# views.tcl : abstract, Liberty, netlist and SPEF of the routed partition
# ============================================================================
# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output and hide hold misses at the top.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl

set corner $::env(VIEW_CORNER)
set views  [stage_file views]
file mkdir $views

define_corners $corner
set libs [dict get [list slow    $::env(SLOW_LIB_FILES) \
                         typical $::env(TYPICAL_LIB_FILES) \
                         fast    $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs { read_liberty -corner $corner $lib }
read_db [stage_file final.odb]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_stage [file join $views sdm_mapbank_$corner.spef] $corner

# The model is written without port drivers or loads, which write_timing_model
# would otherwise count into every arc. The tree is built, so the port budgets
# follow the registers' mean clock arrival.
set ::sdc_no_port_environment 1
set ::clock_tree_built 1
read_constraints $::env(MAPBANK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

write_timing_model -library_name sdm_mapbank_$corner -cell_name sdm_mapbank \
    [file join $views sdm_mapbank_${corner}_nominal.lib]

# The top balances its tree to this insertion delay at the clk pin, the
# registers' mean. The view's max_clock_tree_path is the latest register.
set insertion [mean_clock_arrival clk]
puts [format "%-24s %.1f ps" "insertion_$corner" $insertion]
set fh [open [file join $views sdm_mapbank_$corner.insertion] w]
puts $fh [format "%.1f" $insertion]
close $fh
report_clock_latency -clocks clk
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1

# ----------------------------------------------------------------------------
# Input checks with derates
# ----------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates out of the inputs' setup and
# hold checks too: on dsp_cell[41] at the fast corner they add 11.9 ps to the
# hold requirement. Each input's slacks are written with the derates and
# without, and derate_checks.py adds the difference to the view's checks.

# Inputs held by case analysis (scan_en, test_mode) have no check in the
# model, though OpenSTA still gives their ports a slack.
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend timed_inputs $port
    }
}

proc input_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        foreach edge {rise fall} {
            dict set slacks [list [get_full_name $port] $edge] \
                [list [get_property $port slack_max_$edge] [get_property $port slack_min_$edge]]
        }
    }
    return $slacks
}

# The port budgets count from a register's clock pin (-reference_pin), and
# its derated arrival would enter the difference as a launch that the top
# times itself. The inputs are measured from the ideal edge instead, so that
# only the derates inside the partition remain.
set_input_delay 0.0 -clock clk $timed_inputs
set derated [input_slacks $timed_inputs]
unset_timing_derate
set nominal [input_slacks $timed_inputs]
set fh [open [file join $views sdm_mapbank_$corner.checks] w]
puts $fh "# pin edge setup_derated hold_derated setup_nominal hold_nominal (ps), corner $corner"
dict for {key values} $derated {
    puts $fh [join [concat $key $values [dict get $nominal $key]]]
}
close $fh

# ----------------------------------------------------------------------------
# Earliest arrivals at the outputs
# ----------------------------------------------------------------------------
# write_timing_model builds each clk-to-output arc from the latest arrival
# at the pin, and the top would take it for the earliest too. The latest and
# earliest arrival of each edge are written beside the view, in the model's
# conditions (derates unset above, and the SDC set no port load), and
# early_view.py moves the arcs of an early copy by their difference. The view has no path from an
# input to an output (early_view.py stops on one), so every arrival here is a
# register's.

set fh [open [file join $views sdm_mapbank_$corner.early] w]
puts $fh "# pin edge latest earliest (ps), no derates, no port loads, corner $corner"
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
        puts $fh [format "%s %s %s %s" [get_full_name $port] $edge \
                      [get_property $pin arrival_max_$edge] \
                      [get_property $pin arrival_min_$edge]]
    }
}
close $fh

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views sdm_mapbank.lef]
    file copy -force [stage_file final.v] [file join $views sdm_mapbank.v]
}

finish_stage views_$corner
