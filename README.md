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
| SLVT share | at most 32% | 18.6% partition routed, 7.8% top routed (before its ECO) | mapbank_route_5 (f682a28), top_route_4 (e6fc57c) |
| Partition size | 24,000 cells planned, 48,000 ceiling | 59,179 synthesized | llr_units (94af7a0) |
| Top size | 16,000 cells planned, 32,000 ceiling | 41,125 synthesized | top_place_5 (d14382f) |
| Square die, channels 12 um | square, 12 um | 658.26 um square, channels 11.93 to 11.98 um | top_place_5 (d14382f) |
| Testbench | every run passes against the model | 11 of 11 runs pass | sign-off `bench` (848389d) |
| Coverage | 90% of lines and branches | top 99.7% and 99.6%, partition 100% and 100% | sign-off `coverage` (848389d) |
| Mutants | 26 of 30 and 14 of 20 | top 30 and 19, partition 30 and 18 | sign-off `mutants` (848389d) |
| Partition detailed route | no violation | with M5 straps at 2.7 um: 0 markers; setup +5.9 ps, hold +5.7 ps at FF and +26.1 ps at SS after the ECO and finish; no electrical violation; two SRAM clocks 53 ps from the registers' mean against the flow's own 50 ps window | mapbank_route_5 (f682a28) |
| Partition sign-off, full run | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass (LVS, DRC on the deck's sample, gatesim, equiv, rtl, routing, slack, electrical, ir among them), 6 not applicable | signoff_mapbank_3 (7a1ab8c, on mapbank_route_5) |
| Scan shift | every chain shifts | partition 2 of 2 chains of 4,214 flops; top 17 of 17 chains (16 of 4,795 or 4,796 flops through the partitions, 244 at pclk), on the routed netlists | checks_2 (5d45897, on mapbank_route_4), scan_2 (45e9815, on top_route_1) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.28% VDD and 0.26% VSS at TT, 30.1 mW, M5 straps at 2.7 um, fed by the top's M7 straps (commit 33ee855) | signoff_mapbank_3 (7a1ab8c, on mapbank_route_5) |
| Top detailed route and GDS | clean | top on mapbank_route_5's views: 0 markers after 8 passes, antenna 0; before the ECO, setup -46.4 ps at SS (220 endpoints) and hold -9.2 ps at FF (4); no ECO, GDS or sign-off run of it yet | top_route_4 (e6fc57c) |
| Top global route congestion (review R8) | no overflow in the spine | no overflow (0 of 1154 x 1154 gcells over capacity) with M2 and M3 derated to 0.60 and 0.45; the crossbar at the centre is still the fullest area (runs/top_congestion.png) | top_grt_3 (e6fc57c) |
| Top rebuilt on the final views, global route | closed at SS and FF | on mapbank_route_5's views: no overflow; hold met at FF (+9.3 ps); setup met at SS but for 3 paths from llr_ready: the output stage's clock gate enable -50.2 ps, llr_valid -15.7 ps, in_ready -1.6 ps | top_grt_3 (e6fc57c) |
| Flat timing, routed levels | setup and hold met at SS and FF in both modes | setup -117.7 ps at SS func; hold -68.5 ps at SS and -44.4 ps at FF func, -72.7 ps at SS shift; project targets 9 of 42 met (port budgets, boundary clocks at SS) | checks_2 (5d45897, on top_route_1 and mapbank_route_4) |
| Top sign-off, full run | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass (LVS, routing, gatesim, power, crossings, mutants among them); drc fails M7.W.2 at 346 via pads of the former grid; equiv, rtl, macros, electrical, slack, clocks and ir open; every miss now in tb/pending | signoff_top_2 (45e9815, on top_route_1) |
| Static IR drop, top | 2.5% | 3.15% VDD and 3.14% VSS, worst in the partitions, fed at about 150 points a rail by the grid of top_route_1 | signoff_top_1 (e4da616) |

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
* The top routed to GDS with no marker (runs/top_route_1.rst), and its
  full sign-off run to its verdict (runs/signoff_top_2.rst): SIGNOFF FAIL,
  with 20 checks passed and every miss on a row of tb/pending.
* Every scan chain of both routed levels shifts in simulation (runs
  checks_2 and scan_2).
* The top laid out again on the partition of run mapbank_route_5 and
  routed with no marker (runs top_grt_3 and top_route_4, commit e6fc57c;
  runs/top_grt_3.rst, runs/top_route_4.rst). Its
  clock tree stage, as of commit 28ff1b9, clocks the output stage within
  10 ps of the register mean at both corners and ends with no failing
  setup or hold endpoint (run top_cts_test_1, commit 28ff1b9).

Open:

* The routed top with a GDS is the one of run top_route_1, from the flow
  before commit 33ee855. Its sign-off misses come from that: the former
  scan stitch (equiv, rtl), an older partition LEF (macros), partition
  feeds at about 150 points a rail (ir) through via pads that break
  M7.W.2 (drc), no ECO (slack, electrical), no scan_out buffers and the
  core reset's first stage at the south edge (clocks).
* The top laid out again on the partition of run mapbank_route_5 routed
  with no marker (runs top_grt_3 and top_route_4, commit e6fc57c; records
  runs/top_grt_3.rst and runs/top_route_4.rst). Its ECO, finish, GDS and
  full sign-off run are still to come. The ECO stage has not yet finished
  a run: its repair met setup and hold on its own estimate, but its
  detailed route stopped in the third pass on a scan flop's SE pin with no
  access point (DRT-1231), on both tops (runs top_eco_4, commit 7a1ab8c,
  and top_eco_5, commit d552113; the
  placement padding of commit d552113 did not prevent it). Its router also
  takes every net again, at about the route stage's time a pass.
* Timing at the llr_ready port. The output stage's valid and ready
  registers were the latest registers of the tree, 58 to 73 ps after the
  mean at SS and 46 to 61 ps at FF (run probe_clk_1, commit 20d5110, which
  corrects the reading of probe_llr_1), so hold repair loaded llr_ready and neither
  setup at SS nor hold at FF closed. Since commit e6fc57c the clock tree
  stage clocks them through a branch of tree buffers that puts them within
  7 ps of the mean at both corners (run top_grt_3, commit e6fc57c). After global route the
  mean moved 18 ps later at SS while the branch did not, and the output
  stage's clock gate, clocked 114 ps ahead of its registers, missed its
  enable's setup by 50.2 ps. Commit 28ff1b9 gives each output gate one
  level of buffers and moves it down the branch (enable +46.3 ps on the
  same global route, run probe_gates_2, commit 28ff1b9), and the ECO stage adds branch
  stages on routed parasitics; llr_valid and in_ready then read -23.5 and
  -9.4 ps of setup before the ECO's repair. On the routed top the ECO put
  the control registers 0.5 ps before the mean at SS and 7.9 ps after it at
  FF and its repair met setup and hold on its own estimate (run
  top_eco_5, commit d552113), but its route stopped, so no extracted figure exists yet.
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
