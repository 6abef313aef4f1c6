# ============================================================================
# branch_flavour.tcl : the output stage's clock branch in other flavours
# ============================================================================
# Probe of run branch_flavour_1 (runs/runs.csv). Run as llr_cone.tcl, with
# PROBE_CORNER, PROBE_ODB and PROBE_SPEF. It swaps every cell of the output
# control branch (output_ctl_clkbuf_* and output_split_*) to SLVT and then to
# RVT, in the same session, and prints the slack of the llr_ready endpoints
# after each swap. The database is not written.

source [file dirname [file normalize [info script]]]/open_probe.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain {}
foreach inst [$block getInsts] {
  if {[string match output_ctl_clkbuf_* [$inst getName]] || [string match output_split_* [$inst getName]]} { lappend chain $inst }
}
puts "chain [llength $chain]: [lmap i $chain {list [$i getName] [[$i getMaster] getName]}]"
proc show {tag} {
  set ends [get_pins {u_output_skid.llr_valid$_SDFF_PN0_/D u_output_skid.in_ready$_SDFF_PN1_/D u_output_skid.u_out_gate.u_icg/ENA}]
  set out "$tag:"
  foreach p $ends { append out [format " %s min %.1f max %.1f |" [lindex [split [get_full_name $p] .] end] [get_property $p slack_min] [get_property $p slack_max]] }
  puts $out
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
show base
foreach flavour {SL R} {
  foreach inst $chain {
    set m [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $m "_ASAP7_75t_$flavour" n
    set master [$db findMaster $n]
    if {$master eq "NULL"} { puts "no $n"; continue }
    $inst swapMaster $master
  }
  show $flavour
}
exit
