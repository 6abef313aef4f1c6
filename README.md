# Heerlen-SDM

Heerlen-SDM is the soft QAM demapper of a DOCSIS 4.0 cable modem SoC, between
the frequency deinterleaver and the LDPC decoder. It takes two cells per cycle
at 1.06 GHz, equalizes each with the channel estimate of its subcarrier, and
returns twelve 6-bit max-log likelihoods per cell, while it tracks each
subcarrier's noise variance from the hard-decision error and averages its
channel estimate from interpolated pilots. It is built in ASAP7 as eight
hardened map-bank partitions (`sdm_mapbank`, each with one lane and one bank
of sixteen 256x64 SRAMs) around a central spine in the top level `sdm_top`.

![Routed sdm_top](runs/top_finish_5.png)

The routed top of run top_finish_5 (commit 39326d3), 658.26 um square. The
picture is drawn from the top's own database, so the eight partitions appear
as green blocks, with the spine's registers in orange and its other cells in
blue. The partition's own routed layout is runs/mapbank_route.png (run
mapbank_k2).

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), the hand-off
views, corners, clocks, power and test for chip integration in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models of the
bank in [doc/protocol_model.rst](doc/protocol_model.rst) and the testbench in
[doc/test_plan.rst](doc/test_plan.rst).

## Targets and results

The following table compares each target of the specification with the
latest measured figure, the run that measured it and that run's commit. The
runs are listed in [runs/runs.csv](runs/runs.csv), and each run that decided
something has a record in [runs/](runs/). Figures that include an SRAM rest on its
typical-only model, and the top's sign-off figures on the partition's views,
so they are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock, partition | 943 ps, setup at SS, hold at FF and SS, in both modes | func setup +0.5 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS; shift setup +1,391.6 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS | signoff_mapbank_8 (85bfafe) |
| Clock, top | 943 ps, setup at SS, hold at FF and SS | setup -0.8 ps at SS on 1 endpoint and hold -6.4 ps at FF on 3, in both modes, all from `llr_ready` into the output stage; every other endpoint met | signoff_top_9 (39326d3) |
| Clock uncertainty | setup 28 ps, hold 8 ps | 28 ps and 8 ps on both clocks in both modes, sign-off's sdc check passes at both levels | signoff_mapbank_3 (7a1ab8c), signoff_top_9 (39326d3) |
| Lookup round trip | at most 8 cycles to the farthest bank | 8 cycles from every lane to every bank | `make bench-x` on the frozen RTL (c8776bd), passing in CI run ci_3a13e84 (3a13e84) |
| Throughput | at least 1.9 cells per cycle | 2 cells per cycle on the sustained workload | signoff_top_9, bench (39326d3) |
| Partition utilization and layers | 53%, signals on M1 to M6 | 54.4% routed, signals on M2 to M6 | checks_10 (2713747), signoff_mapbank_3 (7a1ab8c) |
| Die and channels | square, channels at most 12 um, signals up to M7, power on M8 and M9 | 658.26 um square, channels 11.93 to 11.98 um, signals on M2 to M7, mesh on M8 and M9 | checks_10 (2713747), signoff_top_9 (39326d3) |
| SLVT share | at most 32% of cells | 18.7% in the partition, 7.7% in the top, 17.6% over the die | checks_10 (2713747) |
| Static IR drop | 3% per rail, 0.5% in a partition and 2.5% on the top | partition 0.28% at worst, top 0.85% on VDD and 1.16% on VSS | signoff_mapbank_8 (85bfafe), signoff_top_9 (39326d3) |
| Partition port budgets in every placement | 60% of the period outside, earliest delay at least 0, boundary clocks within 47 ps of their mean | fail at every copy but `u_part5` at SS in `func`: earliest delay down to -29.3 ps in `func` and -266.0 ps on `test_mode` in `shift`, latest 581.3 ps against 565.8 ps; boundary clocks 60.0 ps at SS and 41.1 ps at FF | checks_10 (2713747) |
| Flat timing | setup and hold met at SS and FF in both modes, extracted | setup +0.2 ps at SS, hold -3.2 ps at FF on `llr_ready` into `llr_valid` (2 endpoints), in both modes | checks_10 (2713747) |
| Clock slew | 60 ps at every clock pin at SS (both SDCs) | 27 top pins over, worst 79.8 ps at FF at register clock pins; partition pins within 60 ps (49.3 ps) | checks_10 (2713747) |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, every register timed in both modes, on the layout of run mapbank_k2 | signoff_mapbank_8 (85bfafe) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass; slack, electrical (one SE pin's slew), clocks (slew at TT), drc (one V1 marker) and crossings fail; crossings pass with both modes listed (signoff_top_10), and the rest is on the pending list | signoff_top_9 (39326d3) |
| Sign-off scripts | every script passes | flat timing, project targets (10 of 42 met) and clock slew fail, both scan simulations pass | checks_10 (2713747) |

The design is not signed off.

## State

Closed:

* The specification, the interface, the review table and both protocol
  models of the bank (`make model`).
* The bit-exact reference model in `model/` and the testbench vectors it
  writes to `tests/cases/`.
* The RTL of both levels, frozen at commit 34ffc39 (specification, section
  13). Sign-off's bench, coverage and mutant checks pass at both levels
  (signoff_mapbank_3, 7a1ab8c; signoff_top_9, 39326d3).
* The partition, built from a fresh clone with an empty build folder,
  routed to GDS with no marker and signed off (runs mapbank_k2 and
  signoff_mapbank_8, 85bfafe). Its SRAM clocks meet the flow's 50 ps window.
* Shift timing. In `shift` both SDCs time `scan_en` and `test_mode` at
  their port budgets instead of holding them at 1, since OpenSTA passes no
  rising edge through a clock gate whose SE is held at 1; under the former
  constraints 726 of 8,444 partition registers and 4,960 of 9,565 spine
  registers had no clock in `shift` (shift_clocked_2 and 3, 32b0e71). Both flows
  repair hold with the two ports timed, and the partition's ECO buffers
  them at their pins. `make handoff` reads every written SDC back and
  stops on a register without a rising clock arrival, and
  `make test-handoff` shows that check failing on a held SE or enable
  (runs/shift_timing.rst). The top's sign-off on its layout built under
  these constraints clocks all 9,565 spine registers in both modes
  (signoff_top_9, 39326d3).
* The top, built from a fresh clone on the partition's views, routed
  with no overflow and no router marker through its ECO, fix and finish
  stages to GDS (runs top_grt_5 to top_finish_5, 39326d3), where sign-off
  passes LVS, IR drop, equivalence, routing, gate-level simulation, bench,
  coverage and mutants (signoff_top_9, 39326d3).
* Every scan chain of both final netlists shifts in simulation (checks_10,
  2713747).
* `make handoff` collects the hand-off views of both levels
  (doc/integration.rst).

Open (each sign-off miss of the top is a row of `tb/pending`; with those
rows, slack, electrical and clocks read OPEN and crossings and parasitics
pass in signoff_top_11 (39326d3 with the new rows), which did not run drc):

* `llr_ready` into the output stage: setup -0.8 ps at SS into `in_ready`
  and hold -6.4 ps at FF into `llr_valid` over 3 endpoints, in both modes
  (signoff_top_9, 39326d3); flat timing reads hold -3.2 ps (checks_10,
  2713747).
  Under the 5% derates the port budget's reference register launches
  about 34 ps before the register mean at FF and the output stage captures
  about 36 ps after it, and added delay costs about 2.4 times as much setup
  at SS as it gives hold at FF. Swapping the output control branch to SLVT
  or RVT meets neither check at both corners (llr_cone_1 and
  branch_flavour_1, 89cbd91); a shorter branch partly in RVT was not tried
  (runs/shift_timing.rst, section 7).
* Slew 328.3 ps against 320 ps at one clock gate SE pin, at the end of a
  test enable net of 27 gates behind one BUFx16f, at every corner
  (signoff_top_9, 39326d3); the same with the test controls held or free
  (se_slew_1, 39326d3).
* Clock slew at TT, 15 of 9,557 sinks over 60 ps, worst 77.7 ps
  (signoff_top_9, 39326d3); flat, 27 top clock pins over at SS and FF,
  worst 79.8 ps, and none in the partitions (checks_10, 2713747).
* One V1 corner-to-corner spacing marker (V1.S.2) at (332.27, 308.78) um,
  by a clock leaf net's via, on the 872 windows of the deck's sample
  (signoff_top_9 and drc_v1_1, 39326d3); the router reports none.
* Boundary clocks and port budgets: 10 of 42 project targets met
  (checks_10, 2713747). Boundary clocks are 60.0 ps from their mean at
  SS against 47 ps (`u_part7`); earliest delays at the partition pins go down to
  -29.3 ps in `func`, and `test_mode`, now timed in `shift`, to -266.0 ps.
* No ECO ran on top_finish_5, so the misses above stand on its layout. The
  ECO and fix stages route only changed nets, but the router's passes
  still work the whole die, so each takes 25 to 45 minutes at 14 threads
  (top_fix_5, 89cbd91 with uncommitted changes; top_fix_6, 39326d3).
* The fix stage of top_finish_5 was routed by the retry part of its make
  recipe, run once by hand on the database that top_fix_5's first session
  wrote (top_fix_6, 39326d3); a clean build runs that part through make.
* The SDC picks the port budgets' reference register when it is read.
  Sign-off picks it one corner a session with the parasitics read first
  (ref_order_2, on the partition). The top's ECO, fix and finish stages
  read the SPEF before the SDC (08a2547); its global route and route
  stages still read the SDC first (ref_order_1). The flow loads both
  corners in one session and so picks one register for both, where
  sign-off picks one a corner.
* The partition's views are written in `func`, where `scan_en` and
  `test_mode` are held at 0, so they carry no check on those two pins
  (`scan_in` has setup and hold checks and `scan_out` a clock arc, read
  in the slow view of mapbank_k2). At the top only flat timing judges the
  paths from the test controls to the partition pins.
* `make signoff` has not run end to end: the partition's half ran from a
  clean checkout (mapbank_k2 and signoff_mapbank_8, 85bfafe), and the
  top's sign-off and scripts ran on the top's stages as built here
  (signoff_top_9, 39326d3; checks_10, 2713747).
* The sign-off command times the top by the views as given, so its hold
  slack leaves out the early copies, and flat timing alone measures the
  partitions' earliest paths at the top.
* Both levels are about 2.5 times their planned cell counts, 59,179 and
  41,125 synthesized against the ceilings of 48,000 and 32,000, and inside
  the sign-off size bar of 1.5 times those (runs llr_units and
  top_place_5, reasons in runs/llr_units.rst).
* One mutant in control logic survives at the top and two in the
  partition, within the bars. doc/test_plan.rst gives the reason for each.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j5 ci

It runs the reference model's unit tests and checks that `tests/cases`
matches its generator, the four-state Icarus run with the lookup round trip,
the tests of the SPEF join, the early views and the hand-off on doctored
inputs, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through placement with its floorplan and stage
checks, and `signoff run --early` on the placed partition and the
synthesized top.

The main targets are listed in the following table, and `make help` lists
them all.

| Target | What it does |
|---|---|
| `make bench` | every testbench run with Verilator |
| `make bench-x` | the four-state Icarus run and the lookup round trip |
| `make model` | both Murphi models of the bank (outside CI) |
| `make mapbank` | the partition from synthesis to GDS, and its views for the top |
| `make top-final` | the top from synthesis to its final database and GDS, on the partition's views |
| `make signoff` | every level to GDS, `signoff run` at both levels, then the project's own scripts |
| `make signoff-scripts` | flat timing, project targets, clock slew and both scan shift simulations, each to a PASS or FAIL line, failing if one fails |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, listed in its `FILES.txt` |
| `make test-stage-stamps` | dry runs that show which stages a change redoes |
| `make power-sources` | IR feed points of both levels from the top's power grid |

`build/` holds every result and is not committed. A stage of either level is
redone when its previous stage's database is newer or when the content of its
own inputs changes (scripts, configuration, constraints, RTL, the partition's
views at the top, and the make settings that reach the tools). The hashes are
kept in a stamp per stage under `build/mapbank/stamps/` and
`build/top/stamps/`, so a new checkout of the same commit redoes nothing.
Each stage that completes appends its name, start and end time, seconds and
commit to `stage_times.txt` in its level's folder.

The top's ECO and fix stages route only the nets that their repair changed.
When the router stops on a pin without an access point (DRT-1231), the stage
writes its database as `<stage>_retry.odb` and fails, and make routes that
database with `flow/top/route_retry.tcl` in up to three new sessions, logged
as `<stage>_retry_<n>`.

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level (`signoff help`), and the tools of the ASAP7 flow: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3.11 or later with
NumPy. `make model` also needs Debian's `rumur`.
