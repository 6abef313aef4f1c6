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
| Partition utilization | 53% | 53.0% placed, 54.3% after the clock tree | mapbank_place_6 (34ffc39), mapbank_route_1 (0056531) |
| SLVT share | at most 32% | 19.6% partition, 7.5% top | mapbank_place_6 (34ffc39), top_place_5 (d14382f) |
| Partition size | 24,000 cells planned, 48,000 ceiling | 59,179 synthesized | llr_units (94af7a0) |
| Top size | 16,000 cells planned, 32,000 ceiling | 41,125 synthesized | top_place_5 (d14382f) |
| Square die, channels 12 um | square, 12 um | 658.26 um square, channels 11.93 to 11.98 um | top_place_5 (d14382f) |
| Testbench | every run passes against the model | 11 of 11 runs pass | sign-off `bench` (848389d) |
| Coverage | 90% of lines and branches | top 99.7% and 99.6%, partition 100% and 100% | sign-off `coverage` (848389d) |
| Mutants | 26 of 30 and 14 of 20 | top 30 and 19, partition 30 and 18 | sign-off `mutants` (848389d) |
| Partition detailed route | no violation | setup -2.7 ps, hold -0.9 ps at SS and +2.2 ps at FF, 12 M4 spacing markers at the SRAM joints | mapbank_route_2 (route stage committed in d4461d3) |
| Partition sign-off, full run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (LVS, DRC on the deck's sample, gatesim, equiv, rtl, power among them); routing (12 markers), ir, electrical (21 slew pins, 9 unbuffered inputs) and slack (-2.7 ps setup, -0.5 ps hold) fail, each listed in tb/pending | signoff_mapbank_1 (0349db8, before the ECO) |
| Partition scan shift | every chain shifts | 2 of 2 chains, 4,214 flops each, on the routed netlist | `make scan-sim-mapbank` on mapbank_route_2 |
| Static IR drop | 0.5% partition, 2.5% top | partition 2.79% VDD and 2.83% VSS at TT, 30.1 mW; top not run | signoff_mapbank_1 (0349db8) |
| Top routing, GDS and sign-off | clean | not run | |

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
* The partition routed, with its first full sign-off run
  (runs/signoff_mapbank_1.rst); every miss is listed in tb/pending.

Open:

* The partition's ECO and finishing stages, and a floorplan with a gap
  between stacked SRAMs for the router's 12 markers (run mapbank_route_2).
* The top's clock tree, routing, GDS and full sign-off run, flat timing
  across both levels, and the top's scan shift on routed netlists.
* At the top, signoff equiv and rtl compare each partition's scan inputs,
  which the scan stitch feeds from the top's chains, against the RTL's
  direct connection to the scan_in ports; [[inserted]] names ports only.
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
