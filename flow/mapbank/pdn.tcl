# ============================================================================
# pdn.tcl : sdm_mapbank power grid
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/report.tcl

load_stage [stage_file 2_floorplan.odb]
step_time loaded

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 straps on a 2.7 um pitch and M6 straps on
# a 5.4 um pitch over the whole core, SRAMs included. The M6 straps are the
# partition's supply pins, where the top lands its mesh. With M5 at 5.4 um the
# drop along the rails between straps read 0.72% against 0.5%, and 0.28% at
# 2.7 um (run mapbank_ir_1).

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 rails across the macro; the M5 straps above
# land on them.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
step_time pdngen

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

write_db [stage_file 3_pdn.odb]
check_macros
check_supplies
check_grid
check_constraints
step_time checks
finish_stage pdn
