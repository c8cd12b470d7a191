BUILD ?= build
FLOW := $(BUILD)/flow
THREADS ?= 8
SDC := constraints/basalt_rx.func.sdc

include flow/config.mk

DESIGN ?= design.json
TOP := $(shell jq -r .top $(DESIGN))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
RTL_INC := $(shell jq -r '.inc[]?' $(DESIGN))

export PIN_BUFFER PIN_BUFFER_REACH CLOCK_TRUNK_LAYERS CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING CLOCK_TRUNK_SPAN
export THREADS SDC TOP UNITS CELL_AREA UTILIZATION PORT_BAND MACRO_HALO PLACE_DENSITY TIE_FANOUT TIE_REACH CTS_SINK_BUF GPL_TIMING_DRIVEN REPAIR_SLEW SPARE_NEAR PATH_CHANNEL PATH_LANES ROUTING_LAYERS
export CLOCK_ROUTING_LAYERS RC_CORNER_SCALE CHANNEL_BUF SCAN_CHAINS SCAN_COLUMN SCAN_SYNC_FIRST REPAIR_CORNERS REPAIR_TNS REPAIR_PASSES REPAIR_MAX_UTIL HOLD_MARGIN HOLD_MAX_BUFFER_PCT
export CTS_SPLIT_BUF CTS_ROOT_BUF CTS_MACRO_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MACRO_LEAD_MIN CTS_MACRO_LEAD_MAX CTS_BALANCE_WINDOW CTS_BALANCE_STEP CTS_BALANCE_BUF CTS_BALANCE_GUARD CTS_BALANCE_ROUNDS CTS_BALANCE_ROUNDS_AFTER
export TAP_REPEAT_SPAN GRT_BALANCE_WINDOW GRT_BALANCE_ROUNDS ECO_SETUP_MARGIN ECO_LEAD_GUARD ECO_ANTENNA_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_CELL_SLACK GRT_ADJUSTMENT GRT_ITERATIONS GRT_CRITICAL_NETS_PCT ANTENNA_ITERATIONS ANTENNA_MARGIN DRT_END_ITER RCX_RULES CLOCK_INSERTION_MAX CLOCK_SKEW_MAX HOLD_CELLS_SETUP_SLACK SPARE_SHARE_MIN SPARE_SHARE_MAX SPARE_SHARE_PLAN SPARE_AREA_GROWTH SPARE_REACH RESPIN_GRT_ADJUSTMENT RESPIN_RELEASE_ROUNDS RESPIN_DRT_END_ITER RESPIN_CRITICAL_SLACK RESPIN_CRITICAL_WEIGHT RESPIN_MAX_FANOUT RESPIN_WIRE_FF_PER_UM RESPIN_LOAD_SHARE
export FLOW_DIR := flow
export OUT_DIR := $(FLOW)
export REPORT_DIR := $(FLOW)/reports

OPENROAD := openroad -no_init -threads $(THREADS) -exit
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# A stage runs again when the content of its inputs changes: each stamp holds their hash and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D) $(FLOW)/logs $(REPORT_DIR)
	@{ sha256sum $(1); echo "$(2)"; echo "$(COMMON_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# An SDC that names something missing only warns in OpenSTA, so its log is searched.
define run_openroad
	STAGE=$(1) $(OPENROAD) flow/$(2) 2>&1 | tee $(FLOW)/logs/$(1).log
	@if grep -E 'STA-[0-9]+.*not found' $(FLOW)/logs/$(1).log; then echo "ERROR: constraint names a missing object"; exit 1; fi
endef

# Each stage hashes its own scripts and settings, so an edit reruns only the stages after it.
COMMON := flow/setup.tcl $(SDC)
COMMON_SETTINGS := $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(RC_CORNER_SCALE)

.PHONY: synth floorplan pdn place_global spares scan place cts global_route route eco join final gds picture views \
    flow-ci check-floorplan power-breakdown check-clocks check-spares hold-cells exception-report scan-sim reset-sim power-sources early signoff signoff-base signoff-stepb stepb-rtl stepb-formal stepb-test stepb layer-compare layer-compare-selftest join-selftest respin-gates clean FORCE

synth: $(FLOW)/1_synth.odb
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place_global: $(FLOW)/4_place_global.odb
spares: $(FLOW)/4_spares.odb
scan: $(FLOW)/4_scan.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
global_route: $(FLOW)/5_grt.odb
route: $(FLOW)/5_route.odb
eco: $(FLOW)/5_eco.odb
join: $(FLOW)/5_join.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

# SYNTHESIS
# The stamp takes the design's top and files, not the whole of design.json, whose bench part synthesis never reads.
$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/synth_db.tcl $(COMMON),$(TOP) $(RTL_INC) $(UNITS) $(ABC_PERIOD_PS))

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
	$(call stamp,flow/global_place.tcl $(COMMON),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(ROUTING_LAYERS) $(TIE_FANOUT) $(TIE_REACH))

$(FLOW)/4_place_global.odb: $(FLOW)/place_global.stamp $(FLOW)/3_pdn.odb
	$(call run_openroad,4_place_global,global_place.tcl)

# SPARES AND SCAN
$(FLOW)/spares.stamp: FORCE
	$(call stamp,flow/spares.tcl $(COMMON),$(SPARE_NEAR) $(MACRO_HALO) $(SPARE_SHARE_PLAN) $(SPARE_AREA_GROWTH) $(SPARE_SHARE_MIN) $(SPARE_SHARE_MAX))

$(FLOW)/4_spares.odb: $(FLOW)/spares.stamp $(FLOW)/4_place_global.odb
	$(call run_openroad,4_spares,spares.tcl)

$(FLOW)/scan.stamp: FORCE
	$(call stamp,flow/scan.tcl $(COMMON),$(SCAN_CHAINS) $(SCAN_COLUMN) $(SCAN_SYNC_FIRST))

$(FLOW)/4_scan.odb: $(FLOW)/scan.stamp $(FLOW)/4_spares.odb
	$(call run_openroad,4_scan,scan.tcl)

# PLACEMENT REPAIR
$(FLOW)/place.stamp: FORCE
	$(call stamp,flow/place.tcl flow/macro_outputs.tcl flow/channels.tcl flow/report_timing.tcl $(COMMON),$(PIN_BUFFER) $(PIN_BUFFER_REACH) $(CHANNEL_BUF) $(MACRO_HALO) $(REPAIR_SLEW) $(REPAIR_CORNERS) $(REPAIR_TNS) $(REPAIR_PASSES) $(REPAIR_MAX_UTIL) $(PATH_CHANNEL) $(PATH_LANES))

$(FLOW)/4_place.odb: $(FLOW)/place.stamp $(FLOW)/4_scan.odb
	$(call run_openroad,4_place,place.tcl)

# CLOCK TREE
$(FLOW)/cts.stamp: FORCE
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/channels.tcl flow/report_timing.tcl $(COMMON),$(TAP_REPEAT_SPAN) $(CHANNEL_BUF) $(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_SINK_BUF) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_SPLIT_BUF) $(CTS_MACRO_BUF) $(CTS_MACRO_LEAD_MIN) $(CTS_MACRO_LEAD_MAX) $(CTS_BALANCE_WINDOW) $(CTS_BALANCE_STEP) $(CTS_BALANCE_BUF) $(CTS_BALANCE_GUARD) $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_ROUNDS_AFTER) $(HOLD_MARGIN) $(HOLD_MAX_BUFFER_PCT))

$(FLOW)/5_cts.odb: $(FLOW)/cts.stamp $(FLOW)/4_place.odb
	$(call run_openroad,5_cts,cts.tcl)

# ROUTING
$(FLOW)/grt.stamp: FORCE
	$(call stamp,flow/global_route.tcl flow/spare_clusters.tcl flow/clock_tree.tcl flow/clock_leads.tcl flow/channels.tcl flow/report_timing.tcl $(COMMON),$(TAP_REPEAT_SPAN) $(ROUTING_LAYERS) $(CLOCK_TRUNK_LAYERS) $(CLOCK_TRUNK_WIDTH) $(CLOCK_TRUNK_SPACING) $(CLOCK_TRUNK_SPAN) $(GRT_BALANCE_WINDOW) $(GRT_BALANCE_ROUNDS) $(CTS_MACRO_LEAD_MAX) $(ECO_LEAD_GUARD) $(CTS_BALANCE_STEP) $(CTS_BALANCE_BUF) $(CTS_BALANCE_GUARD) $(GRT_ADJUSTMENT) $(GRT_ITERATIONS) $(GRT_CRITICAL_NETS_PCT) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(SPARE_REACH) $(SPARE_SHARE_MIN) $(SPARE_SHARE_MAX))

$(FLOW)/5_grt.odb: $(FLOW)/grt.stamp $(FLOW)/5_cts.odb
	$(call run_openroad,5_grt,global_route.tcl)

# Detailed routing starts only from a global route without overflow.
$(FLOW)/route.stamp: FORCE
	$(call stamp,flow/detail_route.tcl $(COMMON),$(ROUTING_LAYERS) $(DRT_END_ITER))

$(FLOW)/5_route.odb: $(FLOW)/route.stamp $(FLOW)/5_grt.odb
	@overflow=$$(grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+%' $(FLOW)/logs/5_grt.log | tail -1 | awk '{print $$NF}'); \
	    if [ -z "$$overflow" ]; then echo "ERROR: no congestion table in the global route log"; exit 1; fi; \
	    if [ "$$overflow" != "0" ]; then echo "ERROR: global route overflow $$overflow"; exit 1; fi
	$(call run_openroad,5_route,detail_route.tcl)

# ECO ON THE ROUTED DATABASE
# Repairs what extracted timing still misses, moving only new and resized cells; passes the database on unchanged when nothing fails.
$(FLOW)/eco.stamp: FORCE
	$(call stamp,flow/eco.tcl flow/extract.tcl flow/pieces.tcl flow/spare_clusters.tcl flow/clock_tree.tcl flow/clock_leads.tcl $(COMMON),$(PIN_BUFFER) $(ROUTING_LAYERS) $(GRT_ADJUSTMENT) $(GRT_ITERATIONS) $(GRT_CRITICAL_NETS_PCT) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(REPAIR_CORNERS) $(REPAIR_PASSES) $(REPAIR_MAX_UTIL) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL_SLACK) $(ECO_LEAD_GUARD) $(ECO_ANTENNA_ROUNDS) $(CTS_MACRO_LEAD_MAX) $(CTS_BALANCE_STEP) $(CTS_BALANCE_BUF) $(CTS_BALANCE_GUARD) $(DRT_END_ITER) $(RCX_RULES) $(SPARE_REACH) $(SPARE_SHARE_MIN) $(SPARE_SHARE_MAX))

# The routed database is extracted in a session of its own, which leaves the ECO's router the wires as they were drawn.
$(FLOW)/5_eco.odb: $(FLOW)/eco.stamp $(FLOW)/5_route.odb
	EXTRACT_DB=$(FLOW)/5_route.odb EXTRACT_SPEF=$(FLOW)/5_eco_before.spef \
	$(call run_openroad,5_eco_extract,extract.tcl)
	$(call run_openroad,5_eco,eco.tcl)

# NETS IN PIECES
# Joins the nets that the ECO's extraction reads in pieces, in the extraction's own ordering of their wires.
$(FLOW)/join.stamp: FORCE
	$(call stamp,flow/join.tcl flow/split_nets.tcl flow/pieces.tcl flow/extract.tcl $(COMMON),$(RCX_RULES))

$(FLOW)/5_join.odb: $(FLOW)/join.stamp $(FLOW)/5_eco.odb
	$(MAKE) --no-print-directory join-selftest
	$(call run_openroad,5_join,join.tcl)

# The join stage's own checks and joining on small hand-written wires, each check seen to fail on a bad input.
join-selftest:
	@mkdir -p $(FLOW)/logs
	openroad -no_init -no_splash -exit scripts/join_selftest.tcl 2>&1 | tee $(FLOW)/logs/join_selftest.log
	grep -q '^SELFTEST PASS' $(FLOW)/logs/join_selftest.log

# FINAL VIEWS
$(FLOW)/final.stamp: FORCE
	$(call stamp,flow/final.tcl flow/report_timing.tcl $(COMMON),$(RCX_RULES))

$(FLOW)/6_final.odb: $(FLOW)/final.stamp $(FLOW)/5_join.odb
	$(call run_openroad,6_final,final.tcl)

$(FLOW)/6_final.v $(FLOW)/6_final.def $(FLOW)/6_final.spef: $(FLOW)/6_final.odb
	test -f $@

$(FLOW)/6_final.gds: $(FLOW)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW)/6_final.def $@ 2>&1 | tee $(FLOW)/logs/6_gds.log

# PICTURES
# The congestion picture is the global route with its overflowing tiles in red; the layout picture is the final GDS.
# The router writes its congestion report only where a tile overflows, so a clean route gives a picture without marks.
picture: $(FLOW)/5_grt.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/5_grt.def $(REPORT_DIR)/congestion.png $(wildcard $(REPORT_DIR)/5_grt_congestion.rpt)
	if [ -f $(FLOW)/6_final.gds ]; then $(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/6_final.gds $(REPORT_DIR)/layout.png; fi

# HAND-OFF VIEWS
# One rule set serves both revisions: the base from the flow and stepping B from its ECO, each into its own folder.
VIEWS := $(BUILD)/views
VIEW_REVISIONS := base stepb
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SOURCE_base := $(FLOW)
VIEW_SOURCE_stepb := $(BUILD)/stepb/flow
view_files = $(addprefix $(VIEWS)/$(1)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=.%.lib) $(VIEW_CORNERS:%=.%.spef) $(VIEW_MODES:%=.%.sdc))

views: $(VIEW_REVISIONS:%=views-%)

# A session that stops early can leave a file behind, so every view is checked for content at the end.
views-%: FORCE
	@missing=0; for file in $(call view_files,$*); do \
	    if [ ! -s $$file ]; then echo "ERROR: view $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing

# Each timing view comes from a session with one corner loaded, so the fast view keeps its own clock-to-output.
define view_corner
	@mkdir -p $(VIEWS)/$(1) $(VIEWS)/logs
	VIEW_CORNER=$(2) VIEW_SOURCE=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_OUT=$(VIEWS)/$(1) VIEW_SDC=constraints/basalt_rx.func.sdc \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/$(1)_$(2).log
endef

define view_rules
views-$(1): $(call view_files,$(1))

$(VIEWS)/$(1)/$(TOP).gds: $(VIEW_SOURCE_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP).v: $(VIEW_SOURCE_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP).%.lib $(VIEWS)/$(1)/$(TOP).%.spef: $(VIEW_SOURCE_$(1))/6_final.odb flow/views.tcl flow/setup.tcl constraints/basalt_rx.func.sdc
	$$(call view_corner,$(1),$$*)

# The slow session writes the abstract after the model, and runs again when the abstract alone is missing.
$(VIEWS)/$(1)/$(TOP).lef: $(VIEWS)/$(1)/$(TOP).slow.lib
	$$(call view_corner,$(1),slow)

$(VIEWS)/$(1)/$(TOP).%.sdc: constraints/basalt_rx.%.sdc $(VIEW_CORNERS:%=$(VIEWS)/$(1)/$(TOP).%.spef) flow/views_sdc.tcl flow/setup.tcl
	VIEW_MODE=$$* VIEW_SOURCE=$(VIEW_SOURCE_$(1))/6_final.odb VIEW_OUT=$$(@D) VIEW_SDC=$$< \
	    $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/logs/$(1)_$$*.log
	@if grep -E 'STA-[0-9]+.*not found' $(VIEWS)/logs/$(1)_$$*.log; then echo "ERROR: constraint names a missing object"; exit 1; fi
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

# CHECKS
flow-ci: $(FLOW)/4_scan.odb
	CHECK_DB=$(FLOW)/4_scan.odb \
	$(call run_openroad,ci_checks,ci_checks.tcl)

CHECK_DB ?= $(FLOW)/4_scan.odb
CHECK_LOG ?= $(FLOW)/logs/check_floorplan.log
check-floorplan: $(CHECK_DB)
	@mkdir -p $(dir $(CHECK_LOG))
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_LOG)

EARLY_DB ?= $(FLOW)/4_scan.odb
early: $(EARLY_DB)
	signoff run signoff/basalt_rx.toml --early $(EARLY_DB)

# OWN SIGN-OFF SCRIPTS
# Each runs on the final layout after the last buffer; a script that cannot run fails like a miss.
FINAL_DB := $(FLOW)/6_final.odb
SIM := $(FLOW)/sim
SIM_LOGS ?= $(FLOW)/logs
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check-clocks: $(FINAL_DB)
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	    CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW)/6_final.spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl > $(FLOW)/logs/clocks_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(CLOCK|MACRO)' $(FLOW)/logs/clocks_$${mode}_$${corner}.log || { echo "CLOCK FAIL $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

check-spares: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(FLOW)/logs/check_spares.log

# Delay cells and hold buffers with hold slack to spare on paths near their setup limit, on a routed layout and its
# extraction: by default the final layout, or another given as HOLD_CELLS_DB and HOLD_CELLS_SPEF.
HOLD_CELLS_DB ?= $(FINAL_DB)
HOLD_CELLS_SPEF ?= $(FLOW)/6_final.spef
HOLD_CELLS_LOG ?= $(FLOW)/logs/hold_cells.log

hold-cells:
	@mkdir -p $(dir $(HOLD_CELLS_LOG))
	HOLD_CELLS_DB=$(HOLD_CELLS_DB) HOLD_CELLS_SPEF=$(HOLD_CELLS_SPEF) HOLD_CELLS_WORK=$(dir $(HOLD_CELLS_LOG)) \
	    $(OPENROAD) scripts/hold_cells.tcl 2>&1 | tee $(HOLD_CELLS_LOG)
	grep -q '^HOLD_CELLS PASS' $(HOLD_CELLS_LOG)

# Endpoints that each exception and case analysis covers, by mode, for the specification's table.
exception-report: $(FINAL_DB)
	@status=0; for mode in func shift; do \
	    EXCEPTION_DB=$(FINAL_DB) EXCEPTION_SPEF=$(FLOW)/6_final.spef EXCEPTION_MODE=$$mode \
	        $(OPENROAD) scripts/exception_report.tcl > $(FLOW)/logs/exceptions_$$mode.log 2>&1 || status=1; \
	    grep '^EXCEPTION' $(FLOW)/logs/exceptions_$$mode.log || { echo "EXCEPTION FAIL $$mode: no result"; status=1; }; \
	done; exit $$status

$(SIM)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@ yosys -q -c scripts/cell_models.tcl

SIM_NETLIST ?= $(FLOW)/6_final.v
SCAN_LOG ?= $(FLOW)/logs/4_scan.log
scan-sim: $(SIM_NETLIST) $(SIM)/cells.v
	rm -rf $(SIM)/scan
	@mkdir -p $(SIM_LOGS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module scan_shift_tb \
	    -Mdir $(SIM)/scan scripts/scan_shift_tb.sv scripts/sim_cells.sv $(SIM)/cells.v $(SRAM_MODELS) $(SIM_NETLIST) > $(SIM_LOGS)/scan_build.log 2>&1
	lengths=$$(sed -n 's/^SCAN chains [0-9]* lengths \([0-9 ]*\) removed.*/\1/p' $(SCAN_LOG)); \
	    test -n "$$lengths" || { echo "SCAN FAIL no chain lengths in $(SCAN_LOG)"; exit 1; }; \
	    args=$$(echo $$lengths | awk '{for (i = 1; i <= NF; i++) printf "+length%d=%d ", i - 1, $$i}'); \
	    $(SIM)/scan/Vscan_shift_tb $$args | tee $(SIM_LOGS)/scan_sim.log
	grep -q '^SCAN PASS' $(SIM_LOGS)/scan_sim.log

reset-sim: $(SIM_NETLIST) $(SIM)/cells.v
	@mkdir -p $(SIM_LOGS)
	iverilog -g2012 -DFUNCTIONAL -s reset_tb -o $(SIM)/reset.vvp scripts/reset_tb.sv scripts/sim_cells.sv $(SIM)/cells.v $(SRAM_MODELS) $(SIM_NETLIST)
	vvp -n $(SIM)/reset.vvp | tee $(SIM_LOGS)/reset_sim.log
	grep -q '^RESET PASS' $(SIM_LOGS)/reset_sim.log

# The IR feed points follow the TopMetal1 straps of the grid, so they are written into the sign-off configuration from the database.
power-sources: $(FLOW)/3_pdn.odb scripts/power_sources.tcl
	CHECK_DB=$(FLOW)/3_pdn.odb SOURCES=signoff/basalt_rx.toml $(OPENROAD) scripts/power_sources.tcl

# Power by group, unit and clock cell role, and cell area by role, at the workload's activity. With a sign-off run's
# folder the figures are that run's own; POWER_SIGNOFF= POWER_DB=... estimates an earlier stage from the same activity.
POWER_SIGNOFF ?= $(BUILD)/signoff/full
POWER_DB ?= $(FINAL_DB)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
power-breakdown: $(POWER_DB)
	@mkdir -p $(FLOW)/logs
	POWER_DB=$(POWER_DB) POWER_SDC=$(SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_SPEF=$(if $(POWER_SIGNOFF),$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef) \
	    POWER_TABLE=$(if $(POWER_SIGNOFF),$(POWER_SIGNOFF)/power/instances.tsv) \
	    $(OPENROAD) scripts/power_breakdown.tcl 2>&1 | tee $(FLOW)/logs/power_breakdown.log
	grep -q '^AREA role' $(FLOW)/logs/power_breakdown.log

# SIGN-OFF
# The run writes its figures to runs/signoff.csv, which the record check of later runs compares against.
# Every own script runs even when an earlier one fails, and the target fails if any did. Only the sub-make lines run under make -n.
signoff:
	@rm -f $(FLOW)/signoff.failed $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory -j2 signoff-base signoff-stepb
	@if [ -f $(FLOW)/signoff.failed ] || [ -f $(STEPB)/signoff.failed ]; then echo "SIGN-OFF FAILED: see the checks above"; exit 1; fi

# The two revisions are signed off side by side, each on half the threads, since drc alone takes over an hour a revision.
# Each takes at most 4: at 6 each, with both DRC runs side by side, the machine's 47 GB ran out (R19, at THREADS=12),
# and at 4 each they fit (R20 at THREADS=8).
SIGNOFF_THREADS := $(shell t=$$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )); echo $$(( t > 4 ? 4 : t )))

signoff-base: $(FLOW)/6_final.gds power-sources
	signoff run signoff/basalt_rx.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/full || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB) || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory check-clocks || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory check-spares || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory hold-cells || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory scan-sim || touch $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory reset-sim || touch $(FLOW)/signoff.failed

signoff-stepb: $(FLOW)/6_final.gds
	@mkdir -p $(STEPB)
	$(MAKE) --no-print-directory stepb THREADS=$(SIGNOFF_THREADS) || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory stepb-formal stepb-test || touch $(STEPB)/signoff.failed
	signoff run signoff/basalt_rx_b.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/stepb || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory layer-compare-selftest layer-compare || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory respin-gates || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(STEPB_FLOW)/6_final.odb CHECK_LOG=$(STEPB)/logs/check_floorplan.log \
	    || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory scan-sim $(STEPB_SIM) || touch $(STEPB)/signoff.failed
	$(MAKE) --no-print-directory reset-sim $(STEPB_SIM) || touch $(STEPB)/signoff.failed

# The respin rewires spare flops in the chains and reconnects base pins, so stepping B's final files get the base's
# chain checks, scan shift and reset simulations, against the base's chain lengths.
STEPB_SIM = SIM_NETLIST=$(STEPB_FLOW)/6_final.v SIM=$(STEPB)/sim SIM_LOGS=$(STEPB)/logs

# STEPPING B
# The frozen RTL stays as it is. Stepping B is a patch applied to a copy of rtl/ and formal/, which
# eco/stepping_b.json describes for sign-off; that file names the copy under the default BUILD.
STEPB := $(BUILD)/stepb
STEPB_SOURCES := eco/stepping_b.patch $(wildcard rtl/*.sv) $(wildcard formal/*)

stepb-rtl: $(STEPB)/patched.stamp

$(STEPB)/patched.stamp: $(STEPB_SOURCES)
	rm -rf $(STEPB)/rtl $(STEPB)/formal
	mkdir -p $(STEPB)
	cp -r rtl formal $(STEPB)/
	patch -p1 --forward --batch -d $(STEPB) < eco/stepping_b.patch
	touch $@

stepb-formal: $(STEPB)/patched.stamp
	cd $(STEPB)/formal && sby -f bank_arbiter.sby prove cover streams streams_cover

# The directed run of the write-back priority takes the patched canceller and banks alone, the testbench being the
# detector, since no stimulus at the block's ports lets the priority decide.
STEPB_TEST := $(STEPB)/test

stepb-test: $(STEPB)/patched.stamp
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --top-module writeback_priority_tb --Mdir $(STEPB_TEST) -o writeback_priority -j $(THREADS) \
	    scripts/sim_cells.sv $(SRAM_MODELS) $(filter-out %/basalt_rx.sv,$(wildcard $(STEPB)/rtl/*.sv)) tb/writeback_priority_tb.sv > $(STEPB_TEST).log 2>&1
	$(STEPB_TEST)/writeback_priority | tee $(STEPB_TEST)/run.log
	grep -q '^BENCH PASS' $(STEPB_TEST)/run.log

# The patched copy is synthesized with the base's script and settings into its own flow folder, and the patch comes
# from comparing that netlist with the base layout's. STEPB_BASE names another base layout, for a run kept elsewhere.
STEPB_FLOW := $(STEPB)/flow
STEPB_BASE ?= $(FLOW)/6_final.odb
STEPB_UNITS := u_banks u_regs
# Spare gates a change may take
STEPB_MAX_GATES := 30

stepb: $(STEPB_FLOW)/6_final.gds $(STEPB_FLOW)/timing.stamp $(STEPB_FLOW)/1_synth_graft.v

$(STEPB_FLOW)/1_synth.odb: $(STEPB)/patched.stamp flow/synth.tcl flow/abc.script flow/synth_db.tcl
	$(MAKE) --no-print-directory synth DESIGN=eco/stepping_b.json BUILD=$(STEPB)

$(STEPB_FLOW)/1_synth_flat.v: $(STEPB_FLOW)/1_synth.odb
	echo 'read_db $<; write_verilog $@' > $(STEPB_FLOW)/flat.tcl
	$(OPENROAD) $(STEPB_FLOW)/flat.tcl > $(STEPB_FLOW)/logs/1_synth_flat.log 2>&1

# Sign-off's netlist for equivalence: the canceller gains only an output, so it keeps the base's own cells and takes
# that output's cone from the patched synthesis, whose new mapping of the products equiv cannot decide (R14B).
STEPB_GRAFT := canceller
STEPB_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(STEPB_FLOW)/1_synth_graft.v: $(STEPB_FLOW)/1_synth.odb $(dir $(STEPB_BASE))1_synth.v scripts/stepb_synth_graft.py
	$(PYTHON_EXE) scripts/stepb_synth_graft.py $(dir $(STEPB_BASE))1_synth.v $(STEPB_FLOW)/1_synth.v $(STEPB_LIBERTY) $@ $(STEPB_GRAFT) \
	    2>&1 | tee $(STEPB_FLOW)/logs/1_synth_graft.log

$(STEPB_FLOW)/patch.json: $(STEPB_FLOW)/1_synth_flat.v $(STEPB_BASE) scripts/respin_patch.py
	RESPIN_UNITS="$(STEPB_UNITS)" RESPIN_MAX_GATES=$(STEPB_MAX_GATES) $(PYTHON_EXE) scripts/respin_patch.py $(basename $(STEPB_BASE)).v $< \
	    $(STEPB_LIBERTY) $@ 2>&1 | tee $(STEPB_FLOW)/logs/patch.log

$(STEPB_FLOW)/6_final.odb: $(STEPB_FLOW)/patch.json $(STEPB_BASE) flow/respin.tcl flow/config.mk $(COMMON)
	STAGE=6_respin OUT_DIR=$(STEPB_FLOW) REPORT_DIR=$(STEPB_FLOW)/reports RESPIN_BASE=$(STEPB_BASE) RESPIN_PATCH=$< RESPIN_MAX_GATES=$(STEPB_MAX_GATES) \
	    $(OPENROAD) flow/respin.tcl 2>&1 | tee $(STEPB_FLOW)/logs/6_respin.log

$(STEPB_FLOW)/6_final.def $(STEPB_FLOW)/6_final.v $(STEPB_FLOW)/6_final.spef: $(STEPB_FLOW)/6_final.odb
	test -f $@

$(STEPB_FLOW)/6_final.gds: $(STEPB_FLOW)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ 2>&1 | tee $(STEPB_FLOW)/logs/6_gds.log

$(STEPB_FLOW)/timing.stamp: $(STEPB_FLOW)/6_final.odb flow/respin_timing.tcl flow/report_timing.tcl
	for mode in func shift; do \
	    STAGE=6_respin_$$mode MODE=$$mode OUT_DIR=$(STEPB_FLOW) REPORT_DIR=$(STEPB_FLOW)/reports \
	        $(OPENROAD) flow/respin_timing.tcl 2>&1 | tee $(STEPB_FLOW)/logs/6_respin_$$mode.log; \
	done
	touch $@

# The layer comparison of the two revisions' GDS files: nothing but metal and via layers may differ. Its self-test
# writes small layouts with a metal-only change, a moved active box and a missing base layer.
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

layer-compare-selftest:
	@mkdir -p $(STEPB)
	$(PYTHON_EXE) scripts/layer_compare_selftest.py $(LAYER_PROPERTIES) $(STEPB)/layer_selftest 2>&1 | tee $(STEPB)/layer_selftest.log
	grep -q '^SELFTEST PASS' $(STEPB)/layer_selftest.log

layer-compare: $(FLOW)/6_final.gds $(STEPB_FLOW)/6_final.gds
	$(PYTHON_EXE) scripts/layer_compare.py $^ $(LAYER_PROPERTIES) $(THREADS) 2>&1 | tee $(STEPB)/layer_compare.log
	grep -q '^LAYERS PASS' $(STEPB)/layer_compare.log

# Spare gates each change took, from the respin's own count, against the statement of work's 30.
respin-gates: $(STEPB_FLOW)/logs/6_respin.log
	@awk '/^RESPIN change /{ gates = $$(NF - 3); print; if (gates + 0 > $(STEPB_MAX_GATES)) bad = 1; n++ } \
	    END { if (n != 2) { print "GATES FAIL " n + 0 " changes reported"; exit 1 } \
	          if (bad) { print "GATES FAIL a change takes more than $(STEPB_MAX_GATES) gates"; exit 1 } \
	          print "GATES PASS" }' $<

clean:
	rm -rf $(FLOW)
