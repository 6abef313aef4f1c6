# ============================================================================
# tree_route.tcl : clock, overflow and DRC reports after placement
# ============================================================================

source [file dirname [info script]]/common.tcl

# Buffers that repair puts on long nets over a partition are legalized beside
# it, up to half a partition away (um in x and y).
set legal_reach {160 130}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Late arrival of the rising clock edge at each sink, in ps, by corner. The
# partitions add their own insertion delay, the mean of their registers that
# the views stage writes beside each corner's view.

proc sink_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $arrivals $scene] || $time > [dict get $arrivals $scene]} {
                dict set arrivals $scene $time
            }
        }
    }
    $paths finish
    return $arrivals
}

proc view_insertion {library} {
    set file [file rootname $library].insertion
    if {![file exists $file]} {
        fail "no insertion delay beside $library"
    }
    set fh [open $file]
    set insertion [string trim [read $fh]]
    close $fh
    if {![string is double -strict $insertion]} {
        fail "$file holds no insertion delay"
    }
    return $insertion
}

# Copy of a view whose clock tree arcs hold the registers' mean. The tree
# builder balances a macro's clock pin to the mean of rise and fall of its
# max_clock_tree_path, the latest register: 362.5 ps at SS against a mean of
# 296.0 ps on run mapbank_route_5, which put every partition's registers
# about 90 ps before the top's.
proc tree_view {library out} {
    set insertion [view_insertion $library]
    set fh [open $library]
    set text [read $fh]
    close $fh
    set count [regsub -all {(timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")[0-9.]+} \
                   $text "\\1$insertion\\2$insertion" text]
    if {$count != 2} {
        fail "$library has $count clock tree arcs, 2 expected"
    }
    set fh [open $out w]
    puts -nonewline $fh $text
    close $fh
    return $out
}

proc clock_report {name} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set views [dict create slow [view_insertion $::env(TOP_MACRO_LIB_SLOW)] \
                           fast [view_insertion $::env(TOP_MACRO_LIB_FAST)]]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend sinks register $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sinks partition [get_pins [$inst getName]/clk]
        }
    }

    set times [dict create]
    foreach {group pin} $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name $clocks]
        dict for {scene time} [sink_arrivals $pin] {
            if {$group eq "partition"} {
                set time [expr {$time + [dict get $views $scene]}]
            }
            dict lappend times "$clock $group $scene" $time
        }
    }

    set file $::env(REPORTS_DIR)/$name.clock.txt
    set fh [open $file w]
    puts $fh [format "%-6s %-10s %-6s %6s %9s %9s %9s %9s" \
        clock sinks corner count min_ps mean_ps max_ps skew_ps]
    foreach key [lsort [dict keys $times]] {
        set values [dict get $times $key]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $fh [format "%-6s %-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key \
            [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    close $fh
    puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------------
# Overflow of each global route, from the router's congestion table and the
# gcells in its congestion report. A route that prints no table counts as
# overflow, so a run whose output could not be read never passes.
set ::route_overflow {}

proc route_with_overflow {name script} {
    tee -variable output [list uplevel 2 $script]
    set overflow ""
    foreach line [split $output \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                 -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow eq "" && [regexp -- {-congestion_report_file\s+(\S+)} $script -> file]} {
        set file [uplevel 1 [list subst $file]]
        set overflow 0
        if {[file exists $file]} {
            set overflow [regexp -all -line {^violation type} [exec cat $file]]
        }
    }
    if {$overflow eq ""} {
        set overflow unread
    }
    puts "overflow after $name: $overflow"
    lappend ::route_overflow $name $overflow
}

proc check_overflow {} {
    if {![llength $::route_overflow]} {
        fail "no global route was checked for overflow"
    }
    foreach {name overflow} $::route_overflow {
        if {$overflow ne "0"} {
            fail "global route $name left overflow $overflow"
        }
    }
}

# ----------------------------------------------------------------------------
# Router and antenna markers
# ----------------------------------------------------------------------------

proc drc_count {file} {
    if {![file exists $file]} {
        fail "the router wrote no DRC report ($file)"
    }
    return [regexp -all -line {^\s*violation type} [exec cat $file]]
}

proc check_drc {file} {
    set count [drc_count $file]
    puts "router DRC markers: $count"
    if {$count} {
        fail "$count DRC markers left by the router, see $file"
    }
}

proc check_antenna {file} {
    set count [check_antennas -report_file $file]
    puts "antenna violations: $count"
    if {$count eq "" || ![string is integer $count]} {
        fail "check_antennas returned no count"
    }
    if {$count} {
        fail "$count nets break the antenna rules, see $file"
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read once for each
# corner, since a single read leaves the fast corner on estimated wires.

# A stage that goes on routing reads the SPEF that the stage before it wrote:
# extraction drops the router's patches from the database, and run
# top_eco_1, which extracted before its repair, had its ECO route start from
# over 100,000 markers.
proc read_routed {name} {
    set spef $::env(TOP_BUILD)/$name.spef
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc extract_routed {name} {
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(TOP_BUILD)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
