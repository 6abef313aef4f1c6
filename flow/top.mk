# ============================================================================
# top.mk : sdm_top flow from synthesis to GDS
# ============================================================================

FLOW_HOME          ?= /opt/orfs/flow
TOP_BUILD          ?= $(abspath $(BUILD)/top)
TOP_THREADS        ?= 4
TOP_RTL            ?= $(abspath $(wildcard rtl/*.sv))
TOP_SDC            := $(abspath flow/sdc/sdm_top.sdc)

# Placed partition views
MAPBANK_VIEWS      ?= $(abspath $(BUILD)/mapbank/views)
TOP_MACRO_LEF      ?= $(MAPBANK_VIEWS)/sdm_mapbank.lef
TOP_MACRO_LIB_SLOW ?= $(MAPBANK_VIEWS)/sdm_mapbank_slow.lib
TOP_MACRO_LIB_FAST ?= $(MAPBANK_VIEWS)/sdm_mapbank_fast.lib
TOP_MACRO_LIB_SLOW_EARLY ?= $(TOP_MACRO_LIB_SLOW:.lib=_early.lib)
TOP_MACRO_LIB_FAST_EARLY ?= $(TOP_MACRO_LIB_FAST:.lib=_early.lib)
TOP_MACRO_VIEWS     = $(TOP_MACRO_LEF) $(TOP_MACRO_LIB_SLOW) $(TOP_MACRO_LIB_FAST) \
                      $(TOP_MACRO_LIB_SLOW:.lib=.insertion) $(TOP_MACRO_LIB_FAST:.lib=.insertion) \
                      $(TOP_MACRO_LIB_SLOW_EARLY) $(TOP_MACRO_LIB_FAST_EARLY)

# Routed partition layout, merged into the top's GDS once it exists. Until
# then the partition stays an empty cell of its abstract's outline.
TOP_MACRO_GDS      ?= $(wildcard $(abspath $(BUILD)/mapbank/final.gds))
TOP_GDS_EMPTY       = fakeram.*$(if $(TOP_MACRO_GDS),,|sdm_mapbank)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      FLOW_HOME=$(FLOW_HOME) \
                      DESIGN_CONFIG=$(abspath flow/top/config.mk) \
                      TOP_RTL="$(TOP_RTL)" \
                      TOP_SDC=$(TOP_SDC) \
                      TOP_BUILD=$(TOP_BUILD) \
                      TOP_MACRO_LEF=$(TOP_MACRO_LEF) \
                      TOP_MACRO_LIB_SLOW=$(TOP_MACRO_LIB_SLOW) \
                      TOP_MACRO_LIB_FAST=$(TOP_MACRO_LIB_FAST) \
                      TOP_MACRO_LIB_SLOW_EARLY=$(TOP_MACRO_LIB_SLOW_EARLY) \
                      TOP_MACRO_LIB_FAST_EARLY=$(TOP_MACRO_LIB_FAST_EARLY) \
                      DONT_USE_CELLS="$(TOP_DONT_USE)" \
                      WORK_HOME=$(TOP_BUILD)/orfs \
                      RESULTS_DIR=$(TOP_BUILD)/results \
                      LOG_DIR=$(TOP_BUILD)/logs \
                      REPORTS_DIR=$(TOP_BUILD)/reports \
                      OBJECTS_DIR=$(TOP_BUILD)/objects \
                      NUM_CORES=$(TOP_THREADS)

# Run one of the top's own Tcl stages in the ORFS environment. A stage fails,
# and loses its database, on any error or any constraint that matched nothing.
top_run             = { $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) && \
                      ! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found|^Error|\[ERROR" \
                        $(TOP_BUILD)/logs/$(2).log ; }
top_stage           = $(call top_run,$(1),$(2)) || { rm -f $@ ; exit 1 ; }

# An ECO stage whose detailed route stops with DRT-1231 leaves
# <stem>_retry.odb (reroute.tcl), which route_retry.tcl routes in a new
# session, up to three times, with the constraints read on the parasitics of
# stage $(3). Each new session logs as <stem>_retry_<n>.
top_routed_stage    = rm -f $(TOP_BUILD)/$(2)_retry.odb && \
                      { $(call top_run,$(1),$(2)) || \
                        ( export ROUTE_STAGE=$(2) ROUTE_FROM=$(3) && for n in 1 2 3 ; do \
                            test -f $(TOP_BUILD)/$(2)_retry.odb || exit 1 ; \
                            echo "$(2): detailed route in new session $$n" ; \
                            ! $(call top_run,flow/top/route_retry.tcl,$(2)_retry_$$n) || exit 0 ; \
                          done ; exit 1 ) ; } || { rm -f $@ ; exit 1 ; }

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-fix top-final
.PHONY: top-pictures check-floorplan-top test-check-floorplan-top test-stage-checks-top clean-top

top-synth: $(TOP_BUILD)/results/1_synth.v  ## sdm_top: ORFS synthesis, partitions as a black box

top-floorplan: $(TOP_BUILD)/2_floorplan.odb  ## sdm_top: die, partitions, pins and taps

top-pdn: $(TOP_BUILD)/3_pdn.odb  ## sdm_top: M8 and M9 power mesh

top-place: $(TOP_BUILD)/4_place.odb  ## sdm_top: synthesis through detailed placement, with stage checks

top-cts: $(TOP_BUILD)/5_cts.odb  ## sdm_top: clock tree, setup and hold repair

top-grt: $(TOP_BUILD)/6_grt.odb  ## sdm_top: global route and repair on its parasitics

top-route: $(TOP_BUILD)/7_route.odb  ## sdm_top: detailed route and antenna check

top-eco: $(TOP_BUILD)/8_eco.odb  ## sdm_top: timing ECO on the routed database

top-fix: $(TOP_BUILD)/9_fix.odb  ## sdm_top: hold and slew repair on the ECO's wires

top-final: $(TOP_BUILD)/final.gds  ## sdm_top: filler, final database, IR drop estimate and GDS

top-pictures: $(TOP_BUILD)/final.odb  ## sdm_top: layout and congestion pictures into runs/
	openroad -python flow/common/layout_png.py $(TOP_BUILD)/final.odb runs/top_route.png 1.5
	openroad -python flow/top/congestion_png.py $(TOP_BUILD)/6_grt.odb runs/top_congestion.png 1.5

check-floorplan-top: $(TOP_BUILD)/4_place.odb  ## sdm_top: hold the placed top to its floorplan targets
	$(PYTHON) tests/flow/check_top_floorplan.py --def $(TOP_BUILD)/4_place.def \
	    --lef $(TOP_MACRO_LEF) --config flow/top/config.mk

test-check-floorplan-top: $(TOP_BUILD)/4_place.odb  ## sdm_top: the floorplan check fails on doctored copies
	$(PYTHON) tests/flow/test_check_top_floorplan.py --def $(TOP_BUILD)/4_place.def \
	    --lef $(TOP_MACRO_LEF) --config flow/top/config.mk

test-stage-checks-top: $(TOP_BUILD)/4_place.odb  ## sdm_top: the stage checks fail on doctored inputs
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tests/flow/test_top_stage_checks.tcl) RUN_LOG_NAME_STEM=test_stage_checks

clean-top:
	rm -rf $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage follows the previous stage's database by date, and its own
# files and settings by content through its stamp (flow/stages.mk). Every
# stage from the floorplan on reads the partition's views in common.tcl. The
# partition's files are followed through the stamps only, because as
# prerequisites they would let make rebuild the partition by its own rules
# from a top target.

TOP_STAMPS         := $(TOP_BUILD)/stamps
TOP_STAGES         := synth floorplan pdn global repair detail cts grt route eco fix final gds
TOP_COMMON          = flow/top/common.tcl $(TOP_SDC) $(TOP_MACRO_VIEWS)
TOP_ROUTE_COMMON    = flow/top/tree_route.tcl $(TOP_COMMON)

top_files_synth     = $(TOP_RTL) $(TOP_SDC) flow/top/synth_canonicalize.tcl flow/top/synth_report.tcl
top_files_floorplan = flow/top/floorplan.tcl $(TOP_COMMON)
top_files_pdn       = flow/top/pdn.tcl $(TOP_COMMON)
top_files_global    = flow/top/global_place.tcl flow/top/scan.tcl $(TOP_COMMON)
top_files_repair    = flow/top/repair.tcl flow/top/scan.tcl $(TOP_COMMON)
top_files_detail    = flow/top/detail_place.tcl $(TOP_COMMON)
top_files_cts       = flow/top/cts.tcl flow/top/output_branch.tcl flow/top/clock_tree.tcl $(TOP_ROUTE_COMMON)
top_files_grt       = flow/top/global_route.tcl $(TOP_ROUTE_COMMON)
top_files_route     = flow/top/detail_route.tcl $(TOP_ROUTE_COMMON)
top_files_eco       = flow/top/eco.tcl flow/top/output_branch.tcl flow/top/reroute.tcl \
                      flow/top/route_retry.tcl $(TOP_ROUTE_COMMON)
top_files_fix       = flow/top/fix.tcl flow/top/reroute.tcl flow/top/route_retry.tcl $(TOP_ROUTE_COMMON)
top_files_final     = flow/top/finish.tcl flow/top/reroute.tcl flow/common/vt_swap.tcl $(TOP_ROUTE_COMMON)
top_files_gds       = $(TOP_MACRO_LEF) $(TOP_MACRO_GDS)
top_settings_gds    = TOP_GDS_EMPTY

$(addprefix $(TOP_STAMPS)/,$(TOP_STAGES)): $(TOP_STAMPS)/%: stage-stamps
	@+$(call stage_stamp,flow/top/config.mk $(top_files_$*),FLOW_HOME TOP_DONT_USE $(top_settings_$*))

# The netlist that sign-off reads is the synthesized one, under its own name.
$(TOP_BUILD)/results/1_synth.v: $(TOP_STAMPS)/synth
	$(stage_start)
	rm -f $(TOP_BUILD)/results/1_1_yosys_canonicalize.rtlil $(TOP_BUILD)/results/1_2_yosys.v
	$(TOP_ORFS) $(TOP_BUILD)/results/1_2_yosys.v
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/synth_report.tcl) RUN_LOG_NAME_STEM=1_synth_report
	cp $(TOP_BUILD)/results/1_2_yosys.v $@
	$(stage_end)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_BUILD)/results/1_synth.v
	$(stage_start)
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)
	$(stage_end)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn $(TOP_BUILD)/2_floorplan.odb
	$(stage_start)
	$(call top_stage,flow/top/pdn.tcl,3_pdn)
	$(stage_end)

$(TOP_BUILD)/4_1_global.odb: $(TOP_STAMPS)/global $(TOP_BUILD)/3_pdn.odb
	$(stage_start)
	$(call top_stage,flow/top/global_place.tcl,4_1_global)
	$(stage_end)

$(TOP_BUILD)/4_2_repair.odb: $(TOP_STAMPS)/repair $(TOP_BUILD)/4_1_global.odb
	$(stage_start)
	$(call top_stage,flow/top/repair.tcl,4_2_repair)
	$(stage_end)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/detail $(TOP_BUILD)/4_2_repair.odb
	$(stage_start)
	$(call top_stage,flow/top/detail_place.tcl,4_3_detail)
	$(stage_end)

$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts $(TOP_BUILD)/4_place.odb
	$(stage_start)
	$(call top_stage,flow/top/cts.tcl,5_cts)
	$(stage_end)

$(TOP_BUILD)/6_grt.odb: $(TOP_STAMPS)/grt $(TOP_BUILD)/5_cts.odb
	$(stage_start)
	$(call top_stage,flow/top/global_route.tcl,6_grt)
	$(stage_end)

$(TOP_BUILD)/7_route.odb: $(TOP_STAMPS)/route $(TOP_BUILD)/6_grt.odb
	$(stage_start)
	$(call top_stage,flow/top/detail_route.tcl,7_route)
	$(stage_end)

$(TOP_BUILD)/8_eco.odb: $(TOP_STAMPS)/eco $(TOP_BUILD)/7_route.odb
	$(stage_start)
	$(call top_routed_stage,flow/top/eco.tcl,8_eco,7_route)
	$(stage_end)

$(TOP_BUILD)/9_fix.odb: $(TOP_STAMPS)/fix $(TOP_BUILD)/8_eco.odb
	$(stage_start)
	$(call top_routed_stage,flow/top/fix.tcl,9_fix,8_eco)
	$(stage_end)

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final $(TOP_BUILD)/9_fix.odb
	$(stage_start)
	$(call top_stage,flow/top/finish.tcl,10_finish)
	$(stage_end)

# The stock merge reads results/6_final.def, which the finish stage writes,
# with a layer file whose LEF paths count from that folder.
$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds $(TOP_BUILD)/final.odb
	$(stage_start)
	rm -f $(TOP_BUILD)/results/6_1_merged.gds
	$(TOP_ORFS) do-klayout_tech do-klayout
	$(TOP_ORFS) ADDITIONAL_GDS="$(TOP_MACRO_GDS)" GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" do-gds-merged
	! grep -E "^\[ERROR\]" $(TOP_BUILD)/logs/6_1_merge.log
	cp $(TOP_BUILD)/results/6_1_merged.gds $@
	$(stage_end)
