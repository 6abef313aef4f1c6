# ============================================================================
# handoff.mk : hand-off views of both levels from the final databases
# ============================================================================

FLOW_HOME            ?= /opt/orfs/flow
HANDOFF_DIR          ?= $(BUILD)/handoff
HANDOFF_WORK         ?= $(BUILD)/handoff_work
HANDOFF_THREADS      ?= 4

# Inputs
# Every input can be given on the command line. Nothing here rebuilds them:
# a missing one stops the hand-off.
HANDOFF_PART_ODB     ?= $(BUILD)/mapbank/final.odb
HANDOFF_PART_GDS     ?= $(BUILD)/mapbank/final.gds
HANDOFF_PART_SPEF    ?= $(BUILD)/mapbank/final.spef
HANDOFF_PART_VIEWS   ?= $(BUILD)/mapbank/views
HANDOFF_TOP_ODB      ?= $(BUILD)/top/final.odb
HANDOFF_TOP_GDS      ?= $(BUILD)/top/final.gds
HANDOFF_TOP_SPEF     ?= $(BUILD)/top/final.spef
HANDOFF_FLAT         ?= $(BUILD)/checks/flat/top_final.odb+mapbank_final.odb
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/sdm_mapbank
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/signoff/sdm_top
HANDOFF_PART_CONFIG  ?= signoff/sdm_mapbank.toml
HANDOFF_TOP_CONFIG   ?= signoff/sdm_top.toml
HANDOFF_PART_LIMITS  ?= signoff/sdm_mapbank.limits.toml
HANDOFF_PART_FEEDS   ?= signoff/sdm_mapbank_power.toml
HANDOFF_TOP_FEEDS    ?= signoff/sdm_top_power.toml
HANDOFF_RCX_RULES    ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The kit has no layout of the SRAM, so its cell stays undefined in both
# streams. Any other missing or empty cell fails the GDS check.
HANDOFF_GDS_BLACKBOX ?= fakeram_256x64

HANDOFF_CORNERS      := slow typical fast
HANDOFF_SESSIONS     := func_slow func_fast shift_slow shift_fast
HANDOFF_VIEW_FILES    = $(HANDOFF_PART_VIEWS)/sdm_mapbank.lef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/sdm_mapbank_$(corner).lib \
                          $(HANDOFF_PART_VIEWS)/sdm_mapbank_$(corner)_early.lib \
                          $(HANDOFF_PART_VIEWS)/sdm_mapbank_$(corner).insertion)
HANDOFF_FLAT_FILES    = $(HANDOFF_FLAT)/flat_timing.rpt \
                        $(foreach session,$(HANDOFF_SESSIONS),$(addprefix $(HANDOFF_FLAT)/$(session)/, \
                          summary.txt paths.txt ports.txt boundary_clocks.txt worst_setup.rpt worst_hold.rpt))
HANDOFF_INPUTS        = $(HANDOFF_PART_ODB) $(HANDOFF_PART_GDS) $(HANDOFF_PART_SPEF) $(HANDOFF_VIEW_FILES) \
                        $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SPEF) $(HANDOFF_FLAT_FILES) \
                        $(HANDOFF_PART_SIGNOFF)/report.json $(HANDOFF_PART_SIGNOFF)/ir/VDD.log \
                        $(HANDOFF_PART_SIGNOFF)/ir/VSS.log $(HANDOFF_TOP_SIGNOFF)/report.json \
                        $(HANDOFF_TOP_SIGNOFF)/ir/VDD.log $(HANDOFF_TOP_SIGNOFF)/ir/VSS.log \
                        $(HANDOFF_PART_CONFIG) $(HANDOFF_TOP_CONFIG) $(HANDOFF_PART_LIMITS) \
                        $(HANDOFF_PART_FEEDS) $(HANDOFF_TOP_FEEDS) $(HANDOFF_RCX_RULES)

HANDOFF_PART         := $(HANDOFF_DIR)/sdm_mapbank
HANDOFF_TOP          := $(HANDOFF_DIR)/sdm_top
HANDOFF_STAMP        := $(HANDOFF_WORK)/inputs

HANDOFF_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        FLOW_HOME=$(FLOW_HOME) \
                        DESIGN_CONFIG=$(abspath flow/handoff/config.mk) \
                        WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs \
                        RESULTS_DIR=$(abspath $(HANDOFF_WORK))/orfs/results \
                        LOG_DIR=$(abspath $(HANDOFF_WORK))/logs \
                        REPORTS_DIR=$(abspath $(HANDOFF_WORK))/orfs/reports \
                        OBJECTS_DIR=$(abspath $(HANDOFF_WORK))/orfs/objects \
                        NUM_CORES=$(HANDOFF_THREADS)

# The SDC files of a mode, as the level's sign-off configuration lists them
handoff_sdc           = $(abspath $(shell $(PYTHON) -c 'import sys, tomllib; \
                        modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
                        print(" ".join(next((m["sdc"] for m in modes if m["name"] == sys.argv[2]), [])))' $(1) $(2)))

.PHONY: handoff test-handoff handoff-force

handoff: $(HANDOFF_DIR)/FILES.txt  ## GDS, abstract, netlists, SPEF, SDC, budgets, timing, scan and IR of both levels into build/handoff

test-handoff:  ## the port budget table, the GDS check and the clock arrival check fail on doctored inputs
	$(PYTHON) tests/flow/test_port_budgets.py
	$(PYTHON) tests/flow/test_check_gds.py
	$(PYTHON) tests/flow/test_clocked.py

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The stamp changes only when an input does, and names the missing ones.

handoff-force:

$(HANDOFF_STAMP): handoff-force
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "ERROR: hand-off input $$file is missing"; missing=1; }; done; \
	    exit $$missing
	@mkdir -p $(@D)
	@ls -lL --time-style=full-iso $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Each level
# ----------------------------------------------------------------------------
# level, output folder, database, GDS, SPEF, sign-off configuration, feeds,
# sign-off run, GDS check options, scan trace options

define handoff_level
$(2)/$(1).v: $(HANDOFF_STAMP) flow/handoff/netlists.tcl
	@mkdir -p $(2) $(HANDOFF_WORK)/$(1)
	HANDOFF_ODB=$(abspath $(3)) HANDOFF_OUT=$(abspath $(2)) HANDOFF_MASTERS=$(HANDOFF_WORK)/$(1)/masters.txt \
	    openroad -no_init -no_splash -exit flow/handoff/netlists.tcl > $(HANDOFF_WORK)/$(1)/netlists.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/netlists.log; rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF_WORK)/$(1)/netlists.log

$(2)/$(1)_gds_check.txt: $(2)/$(1).v flow/handoff/check_gds.py
	$(PYTHON) flow/handoff/check_gds.py --gds $(4) --design $(1) --masters $(HANDOFF_WORK)/$(1)/masters.txt \
	    $(addprefix --blackbox ,$(HANDOFF_GDS_BLACKBOX)) $(9) --out $$@

$(2)/$(1).gds: $(2)/$(1)_gds_check.txt
	cp $(4) $$@

$(2)/$(1).spef: $(HANDOFF_STAMP)
	@mkdir -p $(2)
	grep -m1 '^\*DESIGN' $(5) | grep -q '"$(1)"' || { echo "ERROR: $(5) is no SPEF of $(1)"; exit 1; }
	cp $(5) $$@

$(2)/$(1)_%.sdc: $(HANDOFF_STAMP) flow/handoff/constraints.tcl flow/handoff/config.mk
	@mkdir -p $(2) $(HANDOFF_WORK)/$(1)
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/constraints.tcl) RUN_LOG_NAME_STEM=$(1)_$$* \
	    HANDOFF_MODE=$$* HANDOFF_ODB=$(abspath $(3)) HANDOFF_SPEF=$(abspath $(5)) HANDOFF_OUT=$(abspath $$@) \
	    HANDOFF_SDC="$$(call handoff_sdc,$(6),$$*)" HANDOFF_BLOCK_LIBS="$(11)" \
	    > $(HANDOFF_WORK)/$(1)/sdc_$$*.log 2>&1 \
	    || { grep -v 'STA-1111\|STA-1212' $(HANDOFF_WORK)/$(1)/sdc_$$*.log | tail -20; rm -f $$@; exit 1; }
	! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found|^Error|\[ERROR" $(HANDOFF_WORK)/$(1)/sdc_$$*.log \
	    || { rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF_WORK)/$(1)/sdc_$$*.log

# Each delivered SDC is read back on the database, and a register without a
# rising clock arrival stops the hand-off.
$(HANDOFF_WORK)/$(1)/clocked_%.txt: $(2)/$(1)_%.sdc flow/handoff/clocked.tcl
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/clocked.tcl) RUN_LOG_NAME_STEM=$(1)_$$*_clocked \
	    HANDOFF_ODB=$(abspath $(3)) HANDOFF_SDC=$(abspath $(2)/$(1)_$$*.sdc) HANDOFF_OUT=$(abspath $$@) \
	    HANDOFF_BLOCK_LIBS="$(11)" > $(HANDOFF_WORK)/$(1)/clocked_$$*.log 2>&1 \
	    || { grep -v 'STA-1111\|STA-1212' $(HANDOFF_WORK)/$(1)/clocked_$$*.log | tail -20; rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF_WORK)/$(1)/clocked_$$*.log

$(2)/$(1)_scan_chains.txt: $(2)/$(1).v $(10) flow/handoff/scan_chains.py tests/scan/trace_chains.py
	$(PYTHON) flow/handoff/scan_chains.py --netlist $(2)/$(1).v --top $(1) $(if $(10),--block sdm_mapbank=$(10)) \
	    --database $(3) --out $$@

$(2)/$(1)_ir.txt: $(HANDOFF_STAMP) flow/handoff/ir_report.py
	@mkdir -p $(2)
	$(PYTHON) flow/handoff/ir_report.py --design $(1) --feeds $(7) --signoff $(8) --database $(3) --out $$@

HANDOFF_FILES += $(2)/$(1).gds $(2)/$(1).spef $(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc \
                 $(2)/$(1)_scan_chains.txt $(2)/$(1)_ir.txt
HANDOFF_CHECKS += $(HANDOFF_WORK)/$(1)/clocked_func.txt $(HANDOFF_WORK)/$(1)/clocked_shift.txt
endef

$(eval $(call handoff_level,sdm_mapbank,$(HANDOFF_PART),$(HANDOFF_PART_ODB),$(HANDOFF_PART_GDS),$(HANDOFF_PART_SPEF),$(HANDOFF_PART_CONFIG),$(HANDOFF_PART_FEEDS),$(HANDOFF_PART_SIGNOFF),,,))
$(eval $(call handoff_level,sdm_top,$(HANDOFF_TOP),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_SPEF),$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP_FEEDS),$(HANDOFF_TOP_SIGNOFF),--block sdm_mapbank=$(HANDOFF_PART_GDS),$(HANDOFF_PART)/sdm_mapbank.v,$(abspath $(HANDOFF_PART_VIEWS))/sdm_mapbank_CORNER.lib))

# ----------------------------------------------------------------------------
# Partition abstract and budgets
# ----------------------------------------------------------------------------

HANDOFF_VIEW_COPIES  := $(HANDOFF_PART)/sdm_mapbank.lef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/sdm_mapbank_$(corner).lib \
                          $(HANDOFF_PART)/sdm_mapbank_$(corner)_early.lib)

$(HANDOFF_VIEW_COPIES): $(HANDOFF_PART)/%: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_PART_VIEWS)/$* $@

$(HANDOFF_PART)/sdm_mapbank_clock_insertion.txt: $(HANDOFF_STAMP) flow/handoff/clock_insertion.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/clock_insertion.py --views $(HANDOFF_PART_VIEWS) --out $@

$(HANDOFF_PART)/sdm_mapbank_port_budgets.txt: $(HANDOFF_STAMP) $(HANDOFF_PART)/sdm_mapbank_func.sdc \
                                              $(HANDOFF_PART)/sdm_mapbank_shift.sdc flow/handoff/port_budgets.py
	$(PYTHON) flow/handoff/port_budgets.py --config $(HANDOFF_PART_CONFIG) --limits $(HANDOFF_PART_LIMITS) \
	    --sdc func=$(HANDOFF_PART)/sdm_mapbank_func.sdc --sdc shift=$(HANDOFF_PART)/sdm_mapbank_shift.sdc \
	    --run $(HANDOFF_FLAT) --out $@

HANDOFF_FILES += $(HANDOFF_VIEW_COPIES) $(HANDOFF_PART)/sdm_mapbank_clock_insertion.txt \
                 $(HANDOFF_PART)/sdm_mapbank_port_budgets.txt

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

$(HANDOFF_TOP)/timing/flat_timing.rpt: $(HANDOFF_STAMP) flow/handoff/flat_reports.py
	$(PYTHON) flow/handoff/flat_reports.py --run $(HANDOFF_FLAT) --out $(@D)

HANDOFF_FILES += $(HANDOFF_TOP)/timing/flat_timing.rpt

# ----------------------------------------------------------------------------
# Index
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/FILES.txt: $(HANDOFF_FILES) $(HANDOFF_CHECKS) flow/handoff/file_list.py
	$(PYTHON) flow/handoff/file_list.py --root $(HANDOFF_DIR) --rcx-rules $(HANDOFF_RCX_RULES) \
	    --source sdm_mapbank/sdm_mapbank.gds=$(HANDOFF_PART_GDS) --source sdm_top/sdm_top.gds=$(HANDOFF_TOP_GDS) \
	    --source sdm_mapbank/sdm_mapbank.spef=$(HANDOFF_PART_SPEF) --source sdm_top/sdm_top.spef=$(HANDOFF_TOP_SPEF) \
	    $(foreach file,$(HANDOFF_VIEW_COPIES),--source $(patsubst $(HANDOFF_DIR)/%,%,$(file))=$(HANDOFF_PART_VIEWS)/$(notdir $(file))) \
	    --input "partition=$(HANDOFF_PART_ODB)" --input "top=$(HANDOFF_TOP_ODB)" \
	    --input "partition views=$(HANDOFF_PART_VIEWS)" --input "flat timing=$(HANDOFF_FLAT)" \
	    --input "partition sign-off=$(HANDOFF_PART_SIGNOFF)" --input "top sign-off=$(HANDOFF_TOP_SIGNOFF)" \
	    > $(HANDOFF_WORK)/files.log || { cat $(HANDOFF_WORK)/files.log; exit 1; }
	cat $@
