# ============================================================================
# pdn.tcl : top supply mesh on M8 and M9
# ============================================================================
# The top is fed from a bump array of 50 um pitch for each rail, the VSS bumps
# offset by 25 um in x and y from the VDD bumps (VDD at 25 + 50i, 25 + 50j).
# Each bump is a 16 um pad, and its feed points are the M9 straps of its rail
# under the pad, listed in reports/power_sources.toml.

source [file dirname [info script]]/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channels
# ----------------------------------------------------------------------------
# The M8 and M9 mesh is one strap pair per 10 um. The rails reach it through
# narrow M7 straps under the M9 straps, because pdngen cannot join rails to a
# parallel M8 layer. Each rail stack is two cuts wide, to leave the M4 and M6
# tracks beside it free for the spine's buses.

set mesh_pitch   10.0
set mesh_width   1.6
set mesh_offset  2.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m7_width     0.544
set m7_offset    [expr {$mesh_offset + ($mesh_width - $m7_width) / 2}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -spacing $mesh_spacing -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -spacing $mesh_spacing -offset $mesh_offset -extend_to_boundary

# V6 cuts closer than 78 nm break the V6 spacing rule and V8 cuts closer than
# 114 nm break the GDS check on wires. Neither shows before sign-off.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -max_rows 1 -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition exposes its supply on M6 straps over its whole area, on a
# pitch of 5.4 um against the mesh's 10 um. A stack from M6 straight to M9
# finds room only where no M8 strap of the other rail lies across the M6
# strap, which left the points in bands 65 um apart, and the partition's own
# drop at 2.8% (run signoff_mapbank_1). M7 straps of each rail across the
# partition cross every M6 strap of their rail, and each M8 strap above, so
# every crossing is a feed point. They take 11% of M7, which the top uses
# little over the partitions.
define_pdn_grid -name partitions -macro -cells sdm_mapbank -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid partitions -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -spacing $mesh_spacing -offset $mesh_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $reports/3_pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals \
        -error_file $reports/3_pdn_$net.rpt
}

# Every partition needs stacked vias on both rails.
set fh [open $reports/3_pdn.txt w]
puts $fh [format "%-10s %8s %8s" partition VDD VSS]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set box [[$block findInst $inst] getBBox]
    set counts {}
    foreach net {VDD VSS} {
        set stacks 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" ||
                    [[$via getTopLayer] getName] ne "M7"} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr stacks
                }
            }
        }
        if {$stacks == 0} {
            fail "$inst has no stacked via on $net"
        }
        lappend counts $stacks
    }
    puts $fh [format "%-10s %8d %8d" $inst {*}$counts]
}
close $fh
puts [exec cat $reports/3_pdn.txt]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Three points on each M9 strap of the bump's rail under its pad.

set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set fh [open $reports/power_sources.toml w]
foreach {net first} {VDD 25.0 VSS 50.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict set straps [expr {([$wire xMin] + [$wire xMax]) / 2}] 1
            }
        }
    }
    set points {}
    for {set bump_x $first} {$bump_x < $side} {set bump_x [expr {$bump_x + 50.0}]} {
        for {set bump_y $first} {$bump_y < $side} {set bump_y [expr {$bump_y + 50.0}]} {
            foreach strap [dict keys $straps] {
                set x [ord::dbu_to_microns $strap]
                if {abs($x - $bump_x) > 8.0} {
                    continue
                }
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
                }
            }
        }
    }
    puts $fh "sources.$net = \[[join $points {, }]\]"
}
close $fh

save_stage 3_pdn
exit
