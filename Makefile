BUILD ?= build
FLOW := $(BUILD)/flow
THREADS ?= 8
SDC := constraints/basalt_rx.func.sdc

include flow/config.mk

DESIGN ?= design.json
TOP := $(shell jq -r .top $(DESIGN))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
RTL_INC := $(shell jq -r '.inc[]?' $(DESIGN))

export THREADS SDC TOP UNITS CELL_AREA UTILIZATION PORT_BAND MACRO_HALO PLACE_DENSITY GPL_TIMING_DRIVEN REPAIR_SLEW SPARE_NEAR PATH_CHANNEL PATH_LANES ROUTING_LAYERS SCAN_CHAINS
export FLOW_DIR := flow
export OUT_DIR := $(FLOW)
export REPORT_DIR := $(FLOW)/reports

OPENROAD := openroad -no_init -threads $(THREADS) -exit
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# A stage runs again when the content of its inputs changes: each stamp holds their hash and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D) $(FLOW)/logs $(REPORT_DIR)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# An SDC that names something missing only warns in OpenSTA, so its log is searched.
define run_openroad
	STAGE=$(1) $(OPENROAD) flow/$(2) 2>&1 | tee $(FLOW)/logs/$(1).log
	@if grep -E 'STA-[0-9]+.*not found' $(FLOW)/logs/$(1).log; then echo "ERROR: constraint names a missing object"; exit 1; fi
endef

COMMON := flow/setup.tcl $(SDC) flow/config.mk Makefile

.PHONY: synth floorplan pdn place_global place flow-ci check-floorplan early clean FORCE

synth: $(FLOW)/1_synth.odb
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place_global: $(FLOW)/4_place_global.odb
place: $(FLOW)/4_place.odb

# SYNTHESIS
$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(DESIGN) $(RTL_FILES) flow/synth.tcl flow/abc.script flow/synth_db.tcl $(COMMON),$(UNITS) $(ABC_PERIOD_PS))

$(FLOW)/1_synth.odb: $(FLOW)/synth.stamp
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
	    yosys -q -l $(FLOW)/logs/1_synth.log -c flow/synth.tcl
	$(call run_openroad,1_synth_db,synth_db.tcl)

# FLOORPLAN
$(FLOW)/floorplan.stamp: FORCE
	$(call stamp,flow/floorplan.tcl $(COMMON),$(UTILIZATION) $(CELL_AREA) $(PORT_BAND) $(MACRO_HALO))

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.stamp $(FLOW)/1_synth.odb
	$(call run_openroad,2_floorplan,floorplan.tcl)

# POWER GRID
$(FLOW)/pdn.stamp: FORCE
	$(call stamp,flow/pdn.tcl $(COMMON),)

$(FLOW)/3_pdn.odb: $(FLOW)/pdn.stamp $(FLOW)/2_floorplan.odb
	$(call run_openroad,3_pdn,pdn.tcl)

# PLACEMENT
$(FLOW)/place_global.stamp: FORCE
	$(call stamp,flow/global_place.tcl $(COMMON),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(ROUTING_LAYERS))

$(FLOW)/4_place_global.odb: $(FLOW)/place_global.stamp $(FLOW)/3_pdn.odb
	$(call run_openroad,4_place_global,global_place.tcl)

$(FLOW)/place.stamp: FORCE
	$(call stamp,flow/place.tcl flow/report_timing.tcl $(COMMON),$(REPAIR_SLEW) $(SPARE_NEAR) $(PATH_CHANNEL) $(PATH_LANES))

$(FLOW)/4_place.odb: $(FLOW)/place.stamp $(FLOW)/4_place_global.odb
	$(call run_openroad,4_place,place.tcl)

# CHECKS
flow-ci: $(FLOW)/4_place_global.odb
	$(call run_openroad,ci_checks,ci_checks.tcl)

CHECK_DB ?= $(FLOW)/4_place_global.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log

EARLY_DB ?= $(FLOW)/4_place_global.odb
early: $(EARLY_DB)
	signoff run signoff/basalt_rx.toml --early $(EARLY_DB)

clean:
	rm -rf $(FLOW)
