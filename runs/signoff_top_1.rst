.. ===========================================================================
.. signoff_top_1.rst : first full sign-off run of the top, stopped in drc
.. ===========================================================================

==============================================================
Run signoff_top_1: the top's first sign-off run (stopped)
==============================================================

1. Run
======

``signoff run signoff/sdm_top.toml -j 8 --record`` ran on the top of run
top_route_1 (routed, no ECO; GDS merged with the partition's GDS of run
mapbank_route_4) at commit e4da616, after the partition's run
signoff_mapbank_2. It was stopped after 50 minutes, before its end, so
there is no verdict: the drc check cuts the top's GDS into 872 windows and
had finished 26 of them in its first nine minutes, which puts the whole
check at several hours. The routing, drc, levels, goals and record checks
gave no result. Both modes and all corners ran in the checks below.

2. Results
==========

==================  =======  ==================================================
Check               Result   Figure or first item
==================  =======  ==================================================
lock, size          pass
design, bench       pass     15 items
structure           pass
crossings           pass     7 of 7
coverage            pass     711 points; 4 left out in sdm_tracker with reasons
placement, grid     pass
parasitics          pass
corners             pass
gatesim             pass     22 of 22
power               pass     each partition counted at the 30.09 mW of its run
mutants             pass     one survivor in control logic, named in the log
constrained         pass     rst_n and presetn timed by set_max_delay alone
exceptions, sdc     pass
lvs                 pass     metal and vias traced to the cells' pins and the
                             partitions' pins
equiv               fail     16 of 2,312 macro inputs differ: every
                             partition's scan_in pins
rtl                 fail     the same 16 pins; 5 registers of u_apb undecided
                             because of them
macros              fail     the partition's LEF differs from the one the
                             top was laid out with, in 12 obstruction layers
                             (LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more)
electrical          fail     83 pins over 320 ps at SS (worst 1.368 ns at a
                             lane station's register); 17 scan_out ports
                             driven by their AND gates with no buffer
slack               fail     setup -117.7 ps at SS (371 endpoints); hold
                             -28.3 ps at FF (135), -15.2 ps at SS (9), worst
                             llr_ready to u_output_skid.llr_valid
clocks              fail     clock-pin slew 145.0 ps at TT against 60 at
                             u_core_reset.meta, 1 of 9,557 pins
ir                  fail     VDD 3.15% (22 mV) at u_part5, VSS 3.14% at
                             u_part0, against 2.5%
routing, drc        no result (stopped)
==================  =======  ==================================================

3. Reading
==========

* equiv and rtl: this top comes from the flow before commit 33ee855. On the
  committed flow's placed top (run top_place_7), equiv, rtl and structure
  pass.
* macros: the top was floorplanned with the partition's abstract of run
  mapbank_route_2 and not rebuilt from the floorplan on the final views.
* electrical and slack: the top's ECO stage has not run; the setup and
  slew misses are the long wires of run top_route_1.
* ir: the worst drop lies in the partitions, fed at about 150 points a rail
  by this top's grid. The committed grid feeds them at 705 (run
  signoff_mapbank_2 reads 0.72% inside the partition with those points).
* port_buffers at the top: drive_port_gated in ``flow/top/scan.tcl`` puts
  an AND gate at each scan_out port and no buffer after it.

The misses are listed in tb/pending under sdm_top, with this run's name.
