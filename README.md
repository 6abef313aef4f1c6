# Heerlen-SDM

Heerlen-SDM is the soft QAM demapper of a DOCSIS 4.0 cable modem SoC, between
the frequency deinterleaver and the LDPC decoder. It takes two cells per cycle
at 1.06 GHz, equalizes each with the channel estimate of its subcarrier, and
returns twelve 6-bit max-log likelihoods per cell, while it tracks each
subcarrier's noise variance from the hard-decision error and averages its
channel estimate from interpolated pilots. It is built in ASAP7 as eight
hardened map-bank partitions (`sdm_mapbank`, each with one lane and one bank
of sixteen 256x64 SRAMs) around a central spine in the top level `sdm_top`.

![Routed sdm_mapbank partition](runs/mapbank_route.png)

The routed partition, 153 x 252 um (run mapbank_route_4): SRAMs in green,
registers in orange, other cells in blue, pins on the north edge. The placed
partition is in runs/mapbank_place.png.

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol model of the
bank in [doc/protocol_model.rst](doc/protocol_model.rst) and the testbench
runs in [doc/test_plan.rst](doc/test_plan.rst).

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that gave it and its commit; runs are
recorded in [runs/](runs/) and [runs/runs.csv](runs/runs.csv).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Partition placed timing | 943 ps at SS, worst slack within about -47 ps | +2.0 ps (ideal clock, 5% OCV, 28 ps uncertainty) | mapbank_place_6 (34ffc39) |
| Top placed timing | 943 ps at SS, worst slack within about -47 ps | +8.6 ps on the partition's placed views | top_place_5 (d14382f) |
| Partition after clock tree and global route | closed at SS and FF | setup +5.9 ps, hold +9.9 ps, no overflow | mapbank_route_1 (0056531) |
| Throughput | at least 1.9 cells per cycle | 2.0 cells per cycle (`FIGURE cells_per_cycle`) | bench `workload` (848389d) |
| Lookup round trip | 8 cycles to the farthest bank | 8 cycles, every lane to every bank | `make bench-x` (c8776bd) |
| Partition utilization | 53% | 53.0% placed, 54.4% routed | mapbank_place_6 (34ffc39), mapbank_route_5 (f682a28) |
| SLVT share | at most 32% | 18.6% partition, 8.2% top (after the setup swap of its finish stage), 17.6% over the die | checks_3 (f9e0499, on mapbank_route_5 and top_finish_1) |
| Partition size | 24,000 cells planned, 48,000 ceiling | 59,179 synthesized | llr_units (94af7a0) |
| Top size | 16,000 cells planned, 32,000 ceiling | 41,125 synthesized | top_place_5 (d14382f) |
| Square die, channels 12 um | square, 12 um | 658.26 um square, channels 11.93 to 11.98 um | top_place_5 (d14382f) |
| Testbench | every run passes against the model | 11 of 11 runs pass | sign-off `bench` (848389d) |
| Coverage | 90% of lines and branches | top 99.7% and 99.6%, partition 100% and 100% | sign-off `coverage` (848389d) |
| Mutants | 26 of 30 and 14 of 20 | top 30 and 19, partition 30 and 18 | sign-off `mutants` (848389d) |
| Partition detailed route | no violation | with M5 straps at 2.7 um: 0 markers; setup +5.9 ps, hold +5.7 ps at FF and +26.1 ps at SS after the ECO and finish; no electrical violation; two SRAM clocks 53 ps from the registers' mean against the flow's own 50 ps window | mapbank_route_5 (f682a28) |
| Partition sign-off, full run | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass (LVS, DRC on the deck's sample, gatesim, equiv, rtl, routing, slack, electrical, ir among them), 6 not applicable | signoff_mapbank_3 (7a1ab8c, on mapbank_route_5) |
| Scan shift | every chain shifts | partition 2 of 2 chains of 4,214 flops; top 17 of 17 chains (16 of 4,795 or 4,796 flops entering the partitions from the scan_in ports, 244 at pclk), on the final netlists | checks_3 (f9e0499, on mapbank_route_5 and top_finish_1) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.28% VDD and 0.26% VSS at TT, 30.1 mW, M5 straps at 2.7 um, fed by the top's M7 straps (commit 33ee855) | signoff_mapbank_3 (7a1ab8c, on mapbank_route_5) |
| Top detailed route and GDS | clean | top on mapbank_route_5's views: route 0 markers after 8 passes (setup -46.4 ps, hold -9.2 ps); ECO with every net routed again from its guide, 0 markers after 8 passes (setup -17.1 ps over 48 endpoints, hold +4.5 ps); finish with threshold swaps: setup +0.2 ps at SS, hold +3.3 ps at FF; GDS | top_route_4 (e6fc57c), top_eco_6 (010b3c6), top_finish_1 (ded81e5) |
| Top finish stage as committed | clean | setup, slew and hold swaps: setup +0.2 ps at SS, hold +4.5 ps at FF; sign-off slack 30 of 30 items (setup +0.2 ps, hold +3.0 ps); sign-off electrical still 6 slew items over (6 pins at SS, worst 336.8 ps against 320) | top_finish_2 (7254f8a), signoff_top_4 (7254f8a, slack and electrical only) |
| Top global route congestion (review R8) | no overflow in the spine | no overflow (0 of 1154 x 1154 gcells over capacity) with M2 and M3 derated to 0.60 and 0.45; the crossbar at the centre is still the fullest area (runs/top_congestion.png) | top_grt_3 (e6fc57c) |
| Top rebuilt on the final views, global route | closed at SS and FF | on mapbank_route_5's views: no overflow; hold met at FF (+9.3 ps); setup met at SS but for 3 paths from llr_ready: the output stage's clock gate enable -50.2 ps, llr_valid -15.7 ps, in_ready -1.6 ps | top_grt_3 (e6fc57c) |
| Top clock tree balanced to the partitions' register mean, global route | closed at SS and FF | on top_finish_2's placement: setup +2.1 ps at SS, hold +3.7 ps at FF, no overflow; partitions' registers 31 ps before the top's at SS and 4.5 ps after at FF, against 103 and 39 ps before with the view's latest register | top_grt_4 (e8a5c56) |
| Flat timing, routed levels | setup and hold met at SS and FF in both modes | with each partition's half of a boundary net joined to the top's: setup met (+0.2 ps at SS func); hold -36.3 ps at SS (297 endpoints) and -14.1 ps at FF (97) in func, at the pilot_data inputs and the partitions' outputs into the lane stations; project targets 9 of 42 met (port budgets, boundary clocks up to 99.7 ps from the mean) | checks_4 (9a7c27d, on top_finish_2 and mapbank_route_5) |
| Top rebuilt on the balanced tree: route, ECO, finish | clean, closed at SS and FF | route 0 markers (2 h 12 min); ECO on the views of views_early_2 with every net routed again, 0 markers, 67 hold buffers for the partitions' outputs; finish: setup +0.3 ps at SS, hold -12.8 ps at FF on 3 scan paths inside the top with no cell between the flops; GDS | top_route_5 (e8a5c56), top_eco_7 and top_finish_3 (9c6d619) |
| Flat timing on the rebuilt top | setup and hold met at SS and FF in both modes | on the ECO database: the partitions' outputs meet hold (+14.25 ps at SS, was -15.5); func SS setup -11.1 ps (52, top paths that the finish stage's swaps mend in the flow), hold -7.95 ps (3 scan paths); func FF hold -12.85 ps over 39 (the 3 scan paths and 36 partition inputs, worst -6.9 ps); shift met; project targets 10 of 42. On the finish stage: func SS setup -3.2 ps on 2 paths from the input llr_ready, hold as on the ECO database | checks_6 (7d9cc51, on top_eco_7 and mapbank_route_5), checks_7 (7d9cc51, on top_finish_3) |
| Top sign-off on the rebuilt top, slack and electrical only | SIGNOFF PASS | no sign-off (`--only parasitics,slack,electrical`): setup met at every corner in both modes (+0.25 ps at SS); hold fails on the 3 scan paths (-7.95 ps at SS, -12.8 ps at FF); slew 4 pins at SS, worst 354.0 ps; all on rows of tb/pending | signoff_top_6 (7d9cc51, on top_finish_3) |
| Top sign-off, full run | SIGNOFF PASS | SIGNOFF OPEN on the committed finish stage: 28 checks pass (slack, drc on the deck's sample, LVS, ir, equiv, rtl, macros, clocks, crossings, gatesim, routing among them); electrical is open on the 6 slew items of tb/pending (worst 336.8 ps at SS against 320) | signoff_top_5 (8bf781a, on top_finish_2) |
| Static IR drop, top | 2.5% | 1.02% VDD and 0.98% VSS, with the grid of commit 33ee855 (sources at 1,014 and 975 bump points) | signoff_top_5 (8bf781a, on top_finish_2) |

## State

The design is not signed off.

Closed:

* The specification, the interface, the review table and the protocol
  models of the bank (both pass; `make model`).
* A bit-exact reference model in `model/` and the testbench vectors it
  generates in `tests/cases/`.
* The complete RTL of both levels with `LLR_UNITS` = 3, which passes all
  eleven testbench runs, the coverage bar and the mutant bars at both levels.
* Both levels placed at 943 ps on their designed floorplans, the top on the
  partition's own views with its mirrored copies on track.

* The RTL is frozen at commit 34ffc39 (specification, section 13).
* The partition, with M5 straps at 2.7 um, routed to GDS with no marker,
  its ECO and views (runs/mapbank_route_5.rst), and its full sign-off run
  at SIGNOFF PASS (runs/signoff_mapbank_3.rst).
* Every scan chain of both final levels shifts in simulation (run
  checks_3).
* The top on the partition of run mapbank_route_5, routed with no marker
  (runs top_grt_3 and top_route_4), through its ECO with every net routed
  again from its guide, no marker (run top_eco_6), finish and GDS (runs
  top_finish_1 and top_finish_2; runs/top_eco_6.rst). Its clock tree
  stage clocks the output stage within 10 ps of the register mean, so the
  llr_ready paths close. The finish stage's threshold swaps, which change
  no wire, bring setup at SS from -17.1 to +0.2 ps and keep hold at FF at
  +4.5 ps.
* The top's full sign-off run on its committed finish stage (run
  top_finish_2; runs/signoff_top_5.rst) reads SIGNOFF OPEN: 28 checks
  pass, slack, drc, LVS, IR (1.02% and 0.98%), equiv, rtl, macros, clocks,
  crossings, routing and gatesim among them, and electrical is open on the
  6 slew items of tb/pending. The run before it, on run top_finish_1,
  failed slack by 0.9 ps (runs/signoff_top_3.rst).
* Flat timing joins each partition's half of every boundary net to the
  top's (commit 9a7c27d, runs/checks_4.rst).
* The partition's views no longer carry the SDC's 5 fF output load, which
  stayed in the reduced parasitics and made a small driver's arc up to
  26 ps late, and each view has an early copy that the top reads for min
  delays (commit 9c6d619, runs views_early_1 and views_early_2,
  runs/views_early.rst). On the path that flat timing failed by 15.5 ps,
  the top with the early copy alone still read +4.9 ps; with both fixes
  the top's view of it is about 6 ps earlier than flat timing.

Open:

* The committed layout is still that of run top_finish_2, on which flat
  timing misses hold by 36.3 ps at SS and 14.1 ps at FF (run checks_4).
  The rebuilt top (runs top_route_5, top_eco_7 and top_finish_3;
  runs/top_route_5.rst), with its tree balanced to the partitions'
  register mean (commit e8a5c56) and its ECO on the corrected and early
  views (commit 9c6d619), closes the partitions' outputs in flat timing
  (+14.25 ps at SS, run checks_6). It still misses:
  * hold at FF on 3 scan paths inside the top, QN straight to SI between
    stations with about 41 ps of clock skew (-12.85 ps flat, -12.8 ps in
    the flow); they need a delay cell, in a further ECO round;
  * flat hold at FF on 36 partition inputs from the top's `dsp_cell`
    registers (worst -6.9 ps), where the views read +5.0 ps. The views
    are written with derates set aside, and on `dsp_cell[41]` at FF the
    derates add 11.9 ps to the hold requirement (probe probe_in41,
    section 6 of runs/top_route_5.rst);
  * flat setup at SS on the finish stage: -3.2 ps on 2 paths from the
    input `llr_ready` into the output skid (run checks_7; -11.1 ps over 52
    on the ECO database, run checks_6). The full sign-off run has not been
    made on it.
* The sign-off command times the top by the views as given, so its hold
  slack leaves out the early copies; the flat check is the only measure of
  the partitions' earliest paths at the top. The views are written with a
  step on the partitions' `clk` port, where the top delivers about 23 ps
  of slew at SS, so their clk-to-output arcs are about 10 ps early at SS
  (runs/views_early.rst, section 3): safe for hold, not for setup, which
  flat timing judges.
* Slew items of the sign-off electrical check, on rows of tb/pending:
  long spine wires end over 320 ps. On the committed layout, 6 pins at SS,
  worst 336.8 ps (run signoff_top_4, confirmed by signoff_top_5); on the
  rebuilt top, 4 pins at SS, worst 354.0 ps at `feed_pwdata_2023123/A`
  (run signoff_top_6). The ECO's 20% slew margin (commit e8a5c56) did not
  hold them, since its route lays every wire again after the repair
  (below); they need a repair on the ECO's own wires.
* The ECO stage routes every signal net again from its guide (commit
  010b3c6, run top_eco_6, 1 h 58 min at 14 threads), since keeping the
  untouched nets' wires stopped its route with DRT-1231 on a scan flop's
  SE pin (runs top_eco_4 and top_eco_5). Its repair is therefore made on
  wires that the route replaces: setup went from +0.04 ps on the repair's
  estimate to -17.1 ps extracted, which the finish stage's swaps mend.
* The partition's finish stage fails its own check that each SRAM clock
  lies within 50 ps of the registers' mean at SS: two of sixteen arrive
  52.9 and 53.3 ps after it (run mapbank_route_5, commit f682a28). Their paths are timed
  with those arrivals and meet setup and hold.
* The partition's ECO repairs hold before the new port buffers' nets have
  parasitics, which put hold buffers on `cfg_alpha[2]` that drive long
  wires; the finish stage's SLVT swap brought that path from -35.7 ps to
  +5.9 ps (run mapbank_route_5, commit f682a28).
* Both levels are about 2.5 times their planned cell counts and above the
  ceilings that the limits files state (48,000 and 32,000). Synthesis passes
  the sign-off size bar of 1.5 times those figures. The reasons are in
  runs/llr_units.rst.
* One mutant in control logic survives at the top and two in the partition;
  doc/test_plan.rst gives the reason for each.

## Use

The project needs the installed sign-off command `signoff`, which judges every
level (`signoff help`), and the tools of the ASAP7 flow: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs
Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make -j5 ci

It runs the reference model's unit tests and checks that `tests/cases`
matches its generator, the four-state Icarus run with the lookup round trip,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through placement with its stage checks and floorplan
check, and `signoff run --early` on the placed partition and the synthesized
top.

Other targets (`make help` lists them all):

| Target | What it does |
|---|---|
| `make bench` | every testbench run with Verilator |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model` | both Murphi models of the bank (outside CI) |
| `make mapbank-place` | partition: synthesis, floorplan, power grid, placement |
| `make mapbank-gds` | partition: clock tree, routing, finishing and GDS |
| `make mapbank-views` | partition: LEF, Liberty per corner, netlist and SPEF for the top |
| `make top-place` | top: synthesis, floorplan, power grid, placement |
| `make top-final` | top: clock tree, routing, finishing and GDS |
| `make signoff` | every level to GDS, `signoff run` at both levels, then the project's own scripts |
| `make signoff-scripts` | flat timing, project figures, clock slew and scan shift simulation |
| `make power-sources` | IR feed points of both levels from the top's power grid |

`build/` holds every result and is not committed.
