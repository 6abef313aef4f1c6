# ============================================================================
# test_enable_slew.tcl : slew on the clock gates' test enable net, held and timed
# ============================================================================
# Probe of run se_slew_1 (runs/runs.csv). Run as llr_cone.tcl, with
# PROBE_CORNER, PROBE_ODB and PROBE_SPEF. It prints the worst slew and the
# slew limit check of the clock gates' SE pins, first with the SDC's func
# values (scan_en and test_mode held at 0), then with both ports free.

source [file dirname [file normalize [info script]]]/open_probe.tcl

set se_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_property $pin name] eq "SE"} {
        lappend se_pins $pin
    }
}
if {![llength $se_pins]} {
    puts "Error: no clock gate SE pin found"
    exit 1
}
proc show {tag pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: %d SE pins, worst slew %.1f ps at %s" $tag [llength $pins] $worst $worst_pin]
    report_check_types -max_slew -violators
}
show held $se_pins
unset_case_analysis [get_ports {scan_en test_mode}]
show free $se_pins
exit
