# ============================================================================
# flat_timing.tcl : one flat timing session in OpenSTA
# ============================================================================

set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set clocking $::env(CHECK_CLOCKS)
set out      $::env(CHECK_OUT)
file mkdir $out

proc fail {message} {
    puts "Error: $message"
    exit 1
}

set ::session_start [clock milliseconds]
proc step {label} {
    puts [format "STEP %-24s %7.1f s" $label [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
    flush stdout
}

proc write_file {name text} {
    set fh [open [file join $::out $name] w]
    puts -nonewline $fh $text
    close $fh
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The partition's netlist takes the place of its abstract, so its Liberty
# view is never read here.

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PART_NETLIST)
# A module that is missing only warns and leaves nothing linked.
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes sdm_top} message]
set log [sta::redirect_string_end]
puts $log
if {$status || [regexp {not found|No network} $log] || [catch {get_cells *}]} {
    fail "link_design sdm_top: [expr {$status ? $message : [lindex [split [string trim $log] "\n"] 0]}]"
}
step linked

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "sdm_mapbank"} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
    fail "[llength $partitions] partition copies linked, 8 expected"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Only the top's SDC is read. Its port budgets count from the mean clock
# arrival, which the SDC measures once the tree flag is set, so with a built
# tree the parasitics are read before it. They are read again after it,
# because a load set later is timed wrongly until then.
#
# The SPEF is the top's joined with a copy of the partition's for each
# instance (merge_spef.py). OpenSTA keeps one network for each flat net, so
# the partition's SPEF read under each instance path would lose the inner
# half of every net that crosses a partition pin.

proc read_parasitics {} {
    read_spef $::env(CHECK_FLAT_SPEF)
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {$clocking eq "propagated"} {
    set ::clock_tree_built 1
    read_parasitics
}

sta::redirect_string_begin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
    fail "read_sdc $::env(CHECK_SDC): $message"
}
foreach line [split $log "\n"] {
    if {[regexp {(Warning|Error).*(not found|no valid objects|matches nothing)} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# The SRAMs have only a typical view, so their own delays get 10% each way,
# as in the partition's SDC, which the flat run does not read.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

if {$clocking eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_parasitics

# Drivers without parasitics count only where their net has a load: the
# tree's dummy loads (clkload) drive nothing and have no SPEF net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "report_parasitic_annotation gave no count"
}
# A pin that no net reaches reads as NULL.
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [net_of $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    } else {
        incr dangling
    }
}
if {$unannotated + $dangling != $listed} {
    fail "report_parasitic_annotation listed [expr {$unannotated + $dangling}] of $listed drivers"
}
write_file annotation.txt $annotation
step parasitics

# A register without a rising clock arrival is never timed, so the session
# stops on one.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers have no rising clock arrival, such as [lindex $unclocked 0]"
}
step clocked

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Every endpoint under zero slack counts once into the total. A path list
# lives only until the next search, so each is read out at once.

proc path_line {path} {
    set clock [get_property $path endpoint_clock]
    return [format "%.2f\t%s\t%s\t%s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] \
                [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]]
}

set summary "# section summary\n"
append summary "corner\t$corner\nmode\t$mode\nclocks\t$clocking\n"
append summary "period_ps\t[get_property [get_clocks clk] period]\n"
append summary "partitions\t[join $partitions ,]\n"
append summary "unannotated_drivers\t$unannotated\n"
append summary "drivers_without_loads\t$dangling\n"
set paths ""

foreach {check delay} {setup max hold min} {
    set lines {}
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 \
                      -endpoint_path_count 1] {
        lappend lines [path_line $path]
    }
    if {![llength $lines]} {
        fail "no $check path found"
    }
    set lines [lrange [lsort -real -index 0 [lmap line $lines {split $line "\t"}]] 0 9]
    step "${check}_worst"

    set total 0.0
    set endpoints {}
    foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $endpoints $endpoint]} continue
        dict set endpoints $endpoint 1
        set total [expr {$total + [get_property $path slack]}]
    }
    step "${check}_failing"

    append summary [format "%s_wns_ps\t%.2f\n" $check [lindex $lines 0 0]]
    append summary [format "%s_tns_ps\t%.2f\n" $check $total]
    append summary [format "%s_failing\t%d\n" $check [dict size $endpoints]]
    append paths "# section paths_$check\n"
    foreach line $lines {
        append paths "[join $line "\t"]\n"
    }
    append paths "# end paths_$check\n"

    report_checks -path_delay $delay -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 2 > [file join $out worst_$check.rpt]
}
write_file paths.txt $paths
step slack

# ----------------------------------------------------------------------------
# Boundary of each partition copy
# ----------------------------------------------------------------------------
# Registers are found by walking the netlist from each partition pin to the
# first register on either side, never through a clock pin and never across
# a level.

proc leaf_pins {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical]} { lappend pins $pin }
    }
    return $pins
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc registers_after {loads} {
    set found {}
    set seen {}
    set frontier $loads
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set clock [clock_pin $cell]
            if {$clock ne ""} {
                dict set found $name $clock
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set net [net_of $output]
                if {$net ne ""} { lappend next {*}[leaf_pins $net] }
            }
        }
        set frontier $next
    }
    return $found
}

proc registers_before {drivers} {
    set found {}
    set seen {}
    set frontier $drivers
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set clock [clock_pin $cell]
            if {$clock ne ""} {
                dict set found $name $clock
                continue
            }
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[sta::is_clock $input]} continue
                set net [net_of $input]
                if {$net ne ""} { lappend next {*}[leaf_pins $net] }
            }
        }
        set frontier $next
    }
    return $found
}

# Constant and unreached pins read as infinite.
proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Latest arrival over the pins, per transition
proc latest {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[number $value] && ($worst eq "" || $value > $worst)} { set worst $value }
    }
    return $worst
}

proc earliest {pins property} {
    set best ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[number $value] && ($best eq "" || $value < $best)} { set best $value }
    }
    return $best
}

proc format_time {value} {
    return [expr {$value eq "" ? "-" : [format "%.2f" $value]}]
}

set ports   "# section ports\n"
append ports "# copy\tpin\tdirection\tarrival_max\tarrival_min\trequired_max\trequired_min\n"
set clocks  "# section boundary_clocks\n"
append clocks "# copy\tside\tregister\tlate\tearly\n"

foreach partition $partitions {
    set top_registers {}
    set part_registers {}
    set prefix "$partition/"

    foreach hier [get_pins $prefix*] {
        set pin_name [string range [get_full_name $hier] [string length $prefix] end]
        if {$pin_name eq "clk"} continue
        set direction [get_property $hier direction]
        set outer [net_of $hier]
        set inner [get_nets -quiet $prefix$pin_name]
        set outer_pins [expr {$outer eq "" ? {} : [leaf_pins $outer]}]
        set inner_pins [expr {$inner eq "" ? {} : [leaf_pins $inner]}]
        set test_control [expr {$pin_name in {scan_en test_mode}}]

        if {$direction eq "input"} {
            # Arrival at the partition's own loads of the pin
            set loads [lmap pin $inner_pins {
                expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
            set arrival_max [latest $loads arrival_max_rise]
            set fall        [latest $loads arrival_max_fall]
            if {$fall ne "" && ($arrival_max eq "" || $fall > $arrival_max)} { set arrival_max $fall }
            set arrival_min [earliest $loads arrival_min_rise]
            set fall        [earliest $loads arrival_min_fall]
            if {$fall ne "" && ($arrival_min eq "" || $fall < $arrival_min)} { set arrival_min $fall }
            append ports [join [list $partition $pin_name in [format_time $arrival_max] \
                                    [format_time $arrival_min] - -] "\t"] "\n"
            if {!$test_control} {
                set drivers [lmap pin $outer_pins {
                    expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
                set part_registers [dict merge $part_registers [registers_after $loads]]
                set top_registers  [dict merge $top_registers [registers_before $drivers]]
            }
        } elseif {$direction eq "output"} {
            # Required time at the partition's driver of the pin, from the
            # loads on the far side alone: those of the top and of any other
            # copy that the net reaches.
            set driver [lmap pin $inner_pins {
                expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
            set far [lmap pin $outer_pins {
                expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
            foreach other [expr {$outer eq "" ? {} : [get_pins -of_objects $outer]}] {
                if {![get_property $other is_hierarchical] || $other eq $hier} continue
                set other_net [get_nets -quiet [get_full_name $other]]
                if {$other_net eq ""} continue
                foreach pin [leaf_pins $other_net] {
                    if {[get_property $pin direction] eq "input"} { lappend far $pin }
                }
            }
            set far_ports [expr {$outer eq "" ? {} : [get_ports -quiet -of_objects $outer]}]
            set required_max ""
            set required_min ""
            if {[llength $driver] == 1} {
                foreach edge {rise fall} {
                    set arrival_max [get_property $driver arrival_max_$edge]
                    set arrival_min [get_property $driver arrival_min_$edge]
                    set slack_max [earliest [concat $far $far_ports] slack_max_$edge]
                    set slack_min [earliest [concat $far $far_ports] slack_min_$edge]
                    if {[number $arrival_max] && $slack_max ne ""} {
                        set value [expr {$arrival_max + $slack_max}]
                        if {$required_max eq "" || $value < $required_max} { set required_max $value }
                    }
                    if {[number $arrival_min] && $slack_min ne ""} {
                        set value [expr {$arrival_min - $slack_min}]
                        if {$required_min eq "" || $value > $required_min} { set required_min $value }
                    }
                }
                if {!$test_control} {
                    set part_registers [dict merge $part_registers [registers_before $driver]]
                    set top_registers  [dict merge $top_registers [registers_after $far]]
                }
            }
            append ports [join [list $partition $pin_name out - - \
                                    [format_time $required_max] [format_time $required_min]] "\t"] "\n"
        } else {
            fail "$partition/$pin_name has direction $direction"
        }
    }

    foreach {side registers} [list partition $part_registers top $top_registers] {
        dict for {name pin} $registers {
            # Other copies' registers reached through a shared top net are
            # not this copy's boundary.
            if {$side eq "partition" && ![string match $prefix* $name]} continue
            if {$side eq "top" && [regexp {^u_part\d+/} $name]} continue
            if {$clocking eq "propagated"} {
                set late  [format_time [latest [list $pin] arrival_max_rise]]
                set early [format_time [earliest [list $pin] arrival_min_rise]]
            } else {
                set late  ideal
                set early ideal
            }
            append clocks [join [list $partition $side $name $late $early] "\t"] "\n"
        }
    }
}
append ports  "# end ports\n"
append clocks "# end boundary_clocks\n"
write_file ports.txt  $ports
write_file boundary_clocks.txt $clocks
step boundary

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------
# Every leaf pin in a clock network and every clock port, with the worst
# rise and fall slew and the pin's role in the tree.

proc cell_kind {cell} {
    set name [get_property $cell ref_name]
    if {[dict exists $::cell_kinds $name]} {
        return [dict get $::cell_kinds $name]
    }
    set lib [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[$lib is_buffer]} {
        set kind buffer
    } elseif {[$lib is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    dict set ::cell_kinds $name $kind
    return $kind
}

proc clock_role {pin} {
    set cell [get_cells -of_objects $pin]
    set kind [cell_kind $cell]
    if {$kind eq "macro"} {
        return [list macro [get_property $cell ref_name]]
    }
    if {[get_property $pin is_register_clock]} {
        return [list register [get_property $cell ref_name]]
    }
    set side [dict get {input in output out} [get_property $pin direction]]
    return [list ${kind}_$side [get_property $cell ref_name]]
}

proc slew_line {name pin role cell} {
    set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    return [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\n" $name $role $cell \
                [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [join $names ,]]
}

set cell_kinds {}
set slews "# section clock_slew\n# pin\trole\tcell\trise\tfall\tclocks\n"
set count 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
    lassign [clock_role $pin] role cell
    append slews [slew_line [get_full_name $pin] $pin $role $cell]
    incr count
}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock $pin]} continue
    append slews [slew_line [get_full_name $port] $pin port -]
    incr count
}
append slews "# end clock_slew\n"

# The register count tells a short pin list from a full one.
append slews "# section clock_slew_counts\n"
append slews "register_clock_pins\t[llength [all_registers -clock_pins]]\n"
append slews "# end clock_slew_counts\n"
write_file clock_slew.txt $slews
step clock_slew
append summary "clock_tree_pins\t$count\n"
append summary "# end summary\n"
write_file summary.txt $summary
puts "flat timing $mode $corner: done"
