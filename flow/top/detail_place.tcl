# ============================================================================
# detail_place.tcl : legal placement of the top and its report
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 4_2_repair

# A repair buffer can land inside a partition, and a wide one then finds no
# site within the default reach of 500 sites (27 um). A BUFx16f 27 um from
# the nearest channel stopped the stage with DPL-0036 (run clean_s15_top).
detailed_placement -max_displacement {100 100}
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/4_check_placement.rpt
check_macros
check_supplies

estimate_parasitics -placement
stage_report 4_place
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    > $reports/4_place_paths.rpt
check_constraints
save_stage 4_place
write_def $top_build/4_place.def
exit
