# ============================================================================
# top.mk : sdm_top flow from synthesis to GDS
# ============================================================================

FLOW_HOME          ?= /opt/orfs/flow
TOP_BUILD          ?= $(abspath $(BUILD)/top)
TOP_THREADS        ?= 4
TOP_RTL            ?= $(abspath $(wildcard rtl/*.sv))
TOP_SDC            := $(abspath flow/sdc/sdm_top.sdc)
TOP_COMMON         := flow/top/common.tcl $(TOP_SDC)
TOP_ROUTE_COMMON   := flow/top/tree_route.tcl $(TOP_COMMON)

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

# The partition's files are followed through stamps that change only when the
# files do. Named as prerequisites, they would let make rebuild the partition
# by its own rules from a top target.
TOP_VIEWS_STAMP    := $(TOP_BUILD)/stamps/views
TOP_GDS_STAMP      := $(TOP_BUILD)/stamps/macro_gds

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
top_stage           = { $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) && \
                      ! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found|^Error|\[ERROR" \
                        $(TOP_BUILD)/logs/$(2).log ; } || { rm -f $@ ; exit 1 ; }

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-fix top-final
.PHONY: top-pictures check-floorplan-top test-check-floorplan-top test-stage-checks-top clean-top
.PHONY: top-stamps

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
# Partition files
# ----------------------------------------------------------------------------

top-stamps:

$(TOP_VIEWS_STAMP): top-stamps
	mkdir -p $(dir $@)
	ls -l --time-style=full-iso $(TOP_MACRO_VIEWS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_GDS_STAMP): top-stamps
	mkdir -p $(dir $@)
	echo "$(if $(TOP_MACRO_GDS),$(shell ls -l --time-style=full-iso $(TOP_MACRO_GDS)),abstract)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The netlist that sign-off reads is the synthesized one, under its own name.
$(TOP_BUILD)/results/1_synth.v: $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_canonicalize.tcl
	rm -f $(TOP_BUILD)/results/1_1_yosys_canonicalize.rtlil $(TOP_BUILD)/results/1_2_yosys.v
	$(TOP_ORFS) $(TOP_BUILD)/results/1_2_yosys.v
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/synth_report.tcl) RUN_LOG_NAME_STEM=1_synth_report
	cp $(TOP_BUILD)/results/1_2_yosys.v $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/results/1_synth.v $(TOP_VIEWS_STAMP) flow/top/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/3_pdn.odb flow/top/global_place.tcl flow/top/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/global_place.tcl,4_1_global)

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_1_global.odb flow/top/repair.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/repair.tcl,4_2_repair)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_2_repair.odb flow/top/detail_place.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/detail_place.tcl,4_3_detail)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/output_branch.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/cts.tcl,5_cts)

$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/5_cts.odb flow/top/global_route.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/global_route.tcl,6_grt)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_grt.odb flow/top/detail_route.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/detail_route.tcl,7_route)

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/7_route.odb flow/top/eco.tcl flow/top/output_branch.tcl \
                        flow/top/reroute.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/eco.tcl,8_eco)

$(TOP_BUILD)/9_fix.odb: $(TOP_BUILD)/8_eco.odb flow/top/fix.tcl flow/top/reroute.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/fix.tcl,9_fix)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_fix.odb flow/top/finish.tcl flow/common/vt_swap.tcl $(TOP_ROUTE_COMMON)
	$(call top_stage,flow/top/finish.tcl,10_finish)

# The stock merge reads results/6_final.def, which the finish stage writes,
# with a layer file whose LEF paths count from that folder.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_GDS_STAMP)
	rm -f $(TOP_BUILD)/results/6_1_merged.gds
	$(TOP_ORFS) do-klayout_tech do-klayout
	$(TOP_ORFS) ADDITIONAL_GDS="$(TOP_MACRO_GDS)" GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" do-gds-merged
	! grep -E "^\[ERROR\]" $(TOP_BUILD)/logs/6_1_merge.log
	cp $(TOP_BUILD)/results/6_1_merged.gds $@
