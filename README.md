# Heerlen-SDM

Heerlen-SDM is the soft QAM demapper of a DOCSIS 4.0 cable modem SoC, between
the frequency deinterleaver and the LDPC decoder. It takes two cells per cycle
at 1.06 GHz, equalizes each with the channel estimate of its subcarrier, and
returns twelve 6-bit max-log likelihoods per cell, while it tracks each
subcarrier's noise variance from the hard-decision error and averages its
channel estimate from interpolated pilots. It is built in ASAP7 as eight
hardened map-bank partitions (`sdm_mapbank`, each with one lane and one bank
of sixteen 256x64 SRAMs) around a central spine in the top level `sdm_top`.

![Routed sdm_top](runs/top_finish_4.png)

The routed top of run top_finish_4 (commit e8b5978), 658.26 um square. The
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
| Clock, top | 943 ps, setup at SS, hold at FF and SS | setup -1.7 ps at SS on 2 smoother paths, hold met at every corner (+1.6 ps at FF) | signoff_top_7 (3a13e84) |
| Clock uncertainty | setup 28 ps, hold 8 ps | 28 ps and 8 ps on both clocks in both modes, sign-off's sdc check passes at both levels | signoff_mapbank_3 (7a1ab8c), signoff_top_7 (3a13e84) |
| Lookup round trip | at most 8 cycles to the farthest bank | 8 cycles from every lane to every bank | `make bench-x` on the frozen RTL (c8776bd), passing in CI run ci_3a13e84 (3a13e84) |
| Throughput | at least 1.9 cells per cycle | 2 cells per cycle on the sustained workload | signoff_top_7, bench (3a13e84) |
| Partition utilization and layers | 53%, signals on M1 to M6 | 54.4% routed, signals on M2 to M6 | checks_8 (3a13e84), signoff_mapbank_3 (7a1ab8c) |
| Die and channels | square, channels at most 12 um, signals up to M7, power on M8 and M9 | 658.26 um square, channels 11.93 to 11.98 um, signals on M2 to M7, mesh on M8 and M9 | checks_8 (3a13e84), signoff_top_7 (3a13e84) |
| SLVT share | at most 32% of cells | 18.6% in the partition, 8.3% in the top, 17.6% over the die | checks_8 (3a13e84) |
| Static IR drop | 3% per rail, 0.5% in a partition and 2.5% on the top | partition 0.28% at worst, top 1.01% and 0.98% | signoff_mapbank_8 (85bfafe), signoff_top_7 (3a13e84) |
| Partition port budgets in every placement | 60% of the period outside, earliest delay at least 0, boundary clocks within 47 ps of their mean | fail at every copy, earliest delay down to -52.7 ps, latest 614.2 ps against 565.8 ps, boundary clocks 71.2 ps at SS and 52.9 ps at FF | checks_8 (3a13e84) |
| Flat timing | setup and hold met at SS and FF in both modes, extracted | setup -1.7 ps at SS on the 2 smoother paths, hold -3.2 ps at FF on 20 `lke_entry` inputs of `u_part0` | checks_9 (f262755) |
| Clock slew | 60 ps at every clock pin at SS (both SDCs) | 302 pins over, worst 142.7 ps at the top's leaf buffers, 70.6 ps at the SRAM clock gates, 104.2 ps at `u_part0`'s clock port buffer | checks_9 (f262755) |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, every register timed in both modes, on the layout of run mapbank_k2 | signoff_mapbank_8 (85bfafe) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass, slack and electrical fail | signoff_top_7 (3a13e84) |
| Sign-off scripts | every script passes | flat timing, project targets (8 of 42) and clock slew fail, both scan simulations pass | checks_9 (f262755) |

The design is not signed off.

## State

Closed:

* The specification, the interface, the review table and both protocol
  models of the bank (`make model`).
* The bit-exact reference model in `model/` and the testbench vectors it
  writes to `tests/cases/`.
* The RTL of both levels, frozen at commit 34ffc39 (specification, section
  13). Sign-off's bench, coverage and mutant checks pass at both levels
  (signoff_mapbank_3, signoff_top_7).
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
  (runs/shift_timing.rst).
* The top routed with no marker through its ECO, fix and finish stages to
  GDS (run top_finish_4), where sign-off passes DRC on the deck's sample,
  LVS, IR drop, equivalence, routing and gate-level simulation
  (signoff_top_7).
* Every scan chain of both final netlists shifts in simulation (checks_9).
* `make handoff` collects the hand-off views of both levels
  (doc/integration.rst).

Open:

* The top is not yet laid out to GDS on the shift constraints and their
  hold repair, so its sign-off has not run with them, and the top figures
  above were measured under the former constraints. A clean build of the
  top on mapbank_k2's views (runs top_grt_5 to top_eco_8, commits f9d23b8
  and 57146b2) has routed with no overflow and no marker and taken its ECO:
  setup -11.8 ps at SS over 42 endpoints and hold -14.5 ps at FF on
  `llr_ready` into `llr_valid` (top_eco_8). Its fix stage stopped twice on
  the parsing of a router error (top_fix_2, fixed in 3c1c1ef); run again,
  its route stuck at 673 markers (top_fix_4, 3c1c1ef), so finish and GDS have not
  run. Every spine
  register is clocked in `shift` at the clock tree and global route stages,
  and the scan SI pins meet hold there (shift_hold_4 and 5).
* The SDC picks the port budgets' reference register when it is read.
  Sign-off picks it one corner a session with the parasitics read first
  (ref_order_2, on the partition). The top's ECO, fix and finish stages
  now read the SPEF before the SDC (08a2547); its global route and route
  stages still read the SDC first, which moved `llr_ready`'s reference by
  12.5 ps at FF (ref_order_1). The flow loads both corners in one session
  and so picks one register for both, where sign-off picks one a corner.
* The partition's views are written in `func`, where `scan_en` and
  `test_mode` are held at 0, so they carry no check on those two pins
  (`scan_in` has setup and hold checks and `scan_out` a clock arc, read
  in the slow view of mapbank_k2). At the top only flat timing judges the
  paths from the test controls to the partition pins.
* The committed top layout is still that of run top_finish_4, and the
  figures above come from it.
* Top setup: -1.7 ps at SS on 2 smoother paths on the committed layout
  (signoff_top_7, 3a13e84), whose cause is the tree's skew
  (runs/smoother_path.rst). The input `llr_ready`, -123.0 ps at the clock
  tree stage on 96551f9 (clean_s13_top), meets setup there on 9ce1658
  (+3.7 ps worst at SS, clean_s14_top). Its hold at FF is not repaired:
  timed one corner a session as sign-off does, the routed top of
  top_route_6 reads -15.4 ps into `llr_valid` at FF with +16.7 ps of setup
  at SS (route_corner_1, 08a2547), and neither added delay nor a uniform shift of
  the output stage's clock trades that well enough (reasoned, not run;
  runs/shift_timing.rst, section 7).
* Top slew, 354.0 ps against 320 ps at the far ends of 4 long spine wires
  on the committed layout (signoff_top_7, 3a13e84). The SDC on main limits every
  pin, and placement repairs long wires (top_tree_3, 8c6d251: 544 slew and 156 wire
  repairs); not yet routed.
* Flat hold, -3.2 ps at FF on 20 `lke_entry` inputs of `u_part0` on the
  committed layout (checks_9, f262755), whose views drove `clk` with a step. The
  views on main carry the partition SDC's 30 ps edge; not yet read flat on
  a routed top.
* Boundary clocks and port budgets fail on the committed layout (71.2 ps
  at SS, checks_8, 3a13e84). On the clean placement of 9ce1658 with the
  tree of ac95530, 7 of 8 copies are within 47 ps at SS, `u_part1` at
  49.1 ps, and all 8 within 30 ps at FF (checks_19, placement estimate at
  the top; runs/clock_tree.rst, section 11). At global route the
  partitions' clock pins came 43 ps before the register mean at SS,
  against 21 ps after the clock tree stage (clean_s14_top), so the copies'
  balance moves from the estimate to the routed wires. The port budgets are not read.
* Clock slew, 302 pins over 60 ps on the committed layout (checks_9,
  f262755). The partition of mapbank_k2 passes sign-off's 60 ps clock-path
  limit (signoff_mapbank_8, 85bfafe), and no clock pin of either level is
  over 60 ps on the clean placement's trees at placement estimate (top
  worst 47.4 ps, checks_19, ac95530).
* The incremental ECO is not measured to its end. With only the changed
  nets and those of abutting cells (711 and 679 nets), the router's first
  pass on the committed layout's ECO database still took as much CPU as a
  full route's first pass (6 h 49 min against 7 h 04 min) and ended with
  7,935 markers against 22,397 (top_fix_test_2, 2274fa3): the pass works
  every region of the die, so the gain can come only from fewer passes.
* `make signoff` has not run end to end: the partition's half ran from a
  clean checkout (mapbank_k2 and signoff_mapbank_8, 85bfafe), the top's has
  not.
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

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level (`signoff help`), and the tools of the ASAP7 flow: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3.11 or later with
NumPy. `make model` also needs Debian's `rumur`.
