# ============================================================================
# finish.tcl : sdm_mapbank final database, DEF, netlist and figures
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/report.tcl
source $flow_dir/mapbank/tree.tcl

load_stage [stage_file 8_eco.odb] {slow fast} [stage_file 8_eco.spef]
step_time loaded

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------
# Setup that the ECO's route leaves short is mended by giving combinational
# cells on the failing paths the SLVT flavour of the same footprint, which
# needs no new wiring. After the ECO of run mapbank_route_4, one input path
# (cfg_alpha[2] through its port buffer and hold buffers, both driving long
# wires) missed by 3.0 ps. A swap stays only if hold at FF and SS stays above
# the lower of 5 ps and what it was before.

source $flow_dir/common/vt_swap.tcl

swap_setup_paths 4
step_time swap

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# insert_buffer numbers a new cell and its new net alike, so the ECO's port
# buffers left nets named as cells (port_buf5239), which a Verilog reader
# takes for one object. Such nets get a suffix, and the parasitics are then
# extracted again under the new names.

set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set new ${name}_net
        if {[[ord::get_db_block] findNet $new] ne "NULL" || ![$net rename $new]} {
            stage_fail "net $name shares its name with a cell and cannot be renamed"
        }
        puts "rename: net $name to $new"
        incr renamed
    }
}
puts "rename: $renamed nets"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# The DEF feeds the GDS merge; the netlist leaves out taps and fillers, which
# have no logic.

global_connect
write_db  [stage_file final.odb]
write_def [stage_file final.def]
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] [stage_file final.v]
if {$renamed} {
    extract_stage [stage_file final.spef] {slow fast}
} else {
    file copy -force [stage_file 8_eco.spef] [stage_file final.spef]
}
step_time output

# ----------------------------------------------------------------------------
# Figures and checks
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
report_electrical_violations
set figures [report_stage_figures final]
step_time reports

check_legal_placement
check_slvt_share $figures 32
check_clock_slew $tree(clock_slew)
check_sram_clock_arrival $tree(sram_window)
check_macros
check_supplies
check_grid
check_constraints
step_time checks
finish_stage final
