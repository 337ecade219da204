# Adamite-FLD implementation flow, included by the top Makefile

FLOW_DESIGN := adamite_fld
FLOW_OUT := build/$(FLOW_DESIGN)
FLOW_LOGS := $(FLOW_OUT)/logs
OPENROAD_RUN := openroad -no_init -no_splash -threads 8 -exit
PYTHON_EXE ?= python3
FLOW_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# RTL from design.json, or every file in rtl/ until it lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)
export RTL_FILES RTL_INCLUDES

FLOW_COMMON := flow/settings.tcl flow/platform.tcl
FLOW_OPENROAD := $(FLOW_COMMON) flow/load.tcl
FLOW_SDC := constraints/adamite_fld_func.sdc constraints/adamite_fld_shift.sdc

# A stage reruns when the content of its inputs changes, not their dates: each stage's inputs are hashed
# into a stamp that is rewritten only when the hash differs.
INPUTS_1_synth := $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON)
INPUTS_2_floorplan := $(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_OPENROAD)
INPUTS_3_pdn := $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_OPENROAD)
INPUTS_4_scan := $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/1_synth_sync.txt flow/scan.tcl flow/scan_rules.tcl $(FLOW_OPENROAD)
INPUTS_5_1_global := $(FLOW_OUT)/4_scan.odb flow/place_global.tcl flow/scan_rules.tcl $(FLOW_SDC) $(FLOW_OPENROAD)
INPUTS_5_2_place := $(FLOW_OUT)/5_1_global.odb flow/place_detail.tcl $(FLOW_SDC) $(FLOW_OPENROAD)

.SECONDEXPANSION:
$(FLOW_OUT)/%.inputs: $$(INPUTS_$$*) flow-always
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1): $(FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time
endef

$(FLOW_OUT)/1_synth.v $(FLOW_OUT)/1_synth_sync.txt &: $(FLOW_OUT)/1_synth.inputs
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.inputs
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/3_pdn.inputs
	$(call run_stage,3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/4_scan.inputs
	$(call run_stage,4_scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW_OUT)/5_1_global.odb: $(FLOW_OUT)/5_1_global.inputs
	$(call run_stage,5_1_global,$(OPENROAD_RUN) flow/place_global.tcl)

$(FLOW_OUT)/5_2_place.odb: $(FLOW_OUT)/5_2_place.inputs
	$(call run_stage,5_2_place,$(OPENROAD_RUN) flow/place_detail.tcl)

.PHONY: flow-always flow-synth flow-floorplan flow-pdn flow-scan flow-global flow-place
flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-pdn: $(FLOW_OUT)/3_pdn.odb
flow-scan: $(FLOW_OUT)/4_scan.odb
flow-global: $(FLOW_OUT)/5_1_global.odb
flow-place: $(FLOW_OUT)/5_2_place.odb

# Own checks on a placed database (default the detailed placement)
CHECK_DB ?= $(FLOW_OUT)/5_2_place.odb
.PHONY: flow-checks check-slvt check-utilization check-floorplan-scan check-flow-database
flow-checks: check-slvt check-utilization check-floorplan-scan check-flow-database
check-slvt: $(CHECK_DB)
	CHECK_INPUT=$(FLOW_OUT)/1_synth.v $(OPENROAD_RUN) scripts/check_slvt.tcl
	CHECK_INPUT=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_slvt.tcl
check-utilization: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_utilization.tcl
check-floorplan-scan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_floorplan_scan.tcl
check-flow-database: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/adamite_fld_func.sdc $(OPENROAD_RUN) scripts/check_flow_database.tcl
	CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/adamite_fld_shift.sdc CHECK_ENDPOINTS=0 $(OPENROAD_RUN) scripts/check_flow_database.tcl

# Placement report, congestion and pictures
.PHONY: flow-report
flow-report: runs/adamite_fld_place.png
FLOW_PICTURE_DATA := $(FLOW_OUT)/5_3_boxes.txt $(FLOW_OUT)/5_3_route.guide $(FLOW_OUT)/5_3_gcells.txt
$(FLOW_PICTURE_DATA) &: $(FLOW_OUT)/5_2_place.odb flow/place_report.tcl $(FLOW_OPENROAD)
	$(call run_stage,5_3_report,$(OPENROAD_RUN) flow/place_report.tcl)
runs/adamite_fld_place.png runs/adamite_fld_congestion.png &: $(FLOW_PICTURE_DATA) flow/pictures.py
	@mkdir -p runs
	$(PYTHON_EXE) flow/pictures.py $(FLOW_PICTURE_DATA) runs/adamite_fld_place.png runs/adamite_fld_congestion.png

# CI: through global placement, then the flow's own checks and signoff's early run on that database
.PHONY: ci-flow
ci-flow:
	$(FLOW_MAKE) $(FLOW_OUT)/5_1_global.odb
	$(FLOW_MAKE) flow-checks CHECK_DB=$(FLOW_OUT)/5_1_global.odb
	signoff run signoff/adamite_fld.toml -j 8 --early $(FLOW_OUT)/5_1_global.odb --out build/signoff/early
