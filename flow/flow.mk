# Adamite-FLD implementation flow, included by the top Makefile

FLOW_DESIGN := adamite_fld
FLOW_OUT := build/$(FLOW_DESIGN)
# The stages from the clock tree on read and write FLOW_DIR, so that they can run on a copy of the placement.
FLOW_DIR ?= $(FLOW_OUT)
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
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
# Settings of the stages after placement, which only those stages hash
FLOW_LATE := flow/route_settings.tcl

# A stage reruns when the content of its inputs changes, not their dates: each stage's inputs are hashed
# into a stamp that is rewritten only when the hash differs.
INPUTS_1_synth := $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON)
INPUTS_2_floorplan := $(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_OPENROAD)
INPUTS_3_pdn := $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_OPENROAD)
INPUTS_4_scan := $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/1_synth_sync.txt flow/scan.tcl flow/scan_rules.tcl $(FLOW_OPENROAD)
INPUTS_5_1_global := $(FLOW_OUT)/4_scan.odb flow/place_global.tcl flow/scan_rules.tcl $(FLOW_SDC) $(FLOW_OPENROAD)
INPUTS_5_2_place := $(FLOW_OUT)/5_1_global.odb flow/place_detail.tcl $(FLOW_SDC) $(FLOW_OPENROAD)
INPUTS_6_cts := $(FLOW_DIR)/5_2_place.odb flow/cts.tcl flow/clock_report.tcl flow/memory_clock.tcl flow/scan_order.tcl \
  $(FLOW_SDC) $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_7_1_groute := $(FLOW_DIR)/6_cts.odb flow/route_global.tcl $(FLOW_SDC) $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_7_2_route := $(FLOW_DIR)/7_1_groute.odb flow/route_detail.tcl $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_7_2_extract := $(FLOW_DIR)/7_2_route.odb flow/route_extract.tcl $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_7_3_repair := $(FLOW_DIR)/7_2_route.odb $(FLOW_DIR)/7_2_route.spef flow/route_repair.tcl flow/reroute.tcl \
  flow/sizing.tcl $(FLOW_SDC) $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_7_4_size := $(FLOW_DIR)/7_3_repair.odb $(FLOW_DIR)/7_3_repair.spef flow/route_size.tcl flow/sizing.tcl \
  flow/reroute.tcl $(FLOW_SDC) $(FLOW_OPENROAD) $(FLOW_LATE)
INPUTS_8_final := $(FLOW_DIR)/7_4_size.odb flow/final.tcl $(FLOW_SDC) $(FLOW_OPENROAD) $(FLOW_LATE)

.SECONDEXPANSION:
%.inputs: $$(INPUTS_$$(notdir $$*)) flow-always
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$(notdir $*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1): $(FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time
endef

# A stage that routes on a routed database and stops on a pin without access (DRT-1231) lists the pin's net in
# its blocked file, and runs again, at most twice, with the nets listed there routed anew. Each run's log is kept.
define run_routed_stage
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(3)
	@echo "$(1): $(FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); for attempt in 1 2 3; do \
	  if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then break; fi; \
	  cp $(FLOW_LOGS)/$(1).log $(FLOW_LOGS)/$(1)_run$$attempt.log; \
	  if [ $$attempt = 3 ] || ! grep -q "^Error: .*DRT-1231: the nets of" $(FLOW_LOGS)/$(1).log; then \
	    tail -40 $(FLOW_LOGS)/$(1).log; exit 1; \
	  fi; \
	  echo "$(1): run $$attempt stopped on pins without access, $$(wc -l < $(3)) nets listed"; \
	done; \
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

FLOW_DIR_RUN := FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN)

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.inputs
	$(call run_stage,6_cts,$(FLOW_DIR_RUN) flow/cts.tcl)

$(FLOW_DIR)/7_1_groute.odb: $(FLOW_DIR)/7_1_groute.inputs
	$(call run_stage,7_1_groute,$(FLOW_DIR_RUN) flow/route_global.tcl)

$(FLOW_DIR)/7_2_route.odb: $(FLOW_DIR)/7_2_route.inputs
	$(call run_stage,7_2_route,$(FLOW_DIR_RUN) flow/route_detail.tcl)

$(FLOW_DIR)/7_2_route.spef: $(FLOW_DIR)/7_2_extract.inputs
	$(call run_stage,7_2_extract,$(FLOW_DIR_RUN) flow/route_extract.tcl)

$(FLOW_DIR)/7_3_repair.odb $(FLOW_DIR)/7_3_repair.spef &: $(FLOW_DIR)/7_3_repair.inputs
	$(call run_routed_stage,7_3_repair,$(FLOW_DIR_RUN) flow/route_repair.tcl,$(FLOW_DIR)/7_3_repair_blocked.txt)

$(FLOW_DIR)/7_4_size.odb: $(FLOW_DIR)/7_4_size.inputs
	$(call run_routed_stage,7_4_size,$(FLOW_DIR_RUN) flow/route_size.tcl,$(FLOW_DIR)/7_4_size_blocked.txt)

FLOW_FINAL := $(FLOW_DIR)/6_final
FLOW_CORNERS := ss ff
$(FLOW_FINAL).odb $(FLOW_FINAL).def $(FLOW_FINAL).v $(foreach corner,$(FLOW_CORNERS),$(FLOW_FINAL)_$(corner).spef) &: \
    $(FLOW_DIR)/8_final.inputs
	$(call run_stage,8_final,$(FLOW_DIR_RUN) flow/final.tcl)

# GDS through KLayout with the platform's layer map. The generated technology file names its LEFs relative to
# the DEF's folder, and the fake memories have no layout, so they stay empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
FLOW_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_FINAL).gds: $(FLOW_FINAL).def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)
	$(call run_stage,8_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$< \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views, each timing model in a session with its corner alone
FLOW_VIEW_DIR := $(FLOW_DIR)/views
FLOW_VIEWS := $(FLOW_VIEW_DIR)/$(FLOW_DESIGN).lef $(FLOW_VIEW_DIR)/$(FLOW_DESIGN).sdc \
  $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEW_DIR)/$(FLOW_DESIGN)_$(corner).lib $(FLOW_VIEW_DIR)/$(FLOW_DESIGN)_$(corner).spef)
$(FLOW_VIEW_DIR)/$(FLOW_DESIGN).lef: $(FLOW_FINAL).odb flow/views.tcl
	$(call run_stage,9_lef,FLOW_VIEW=lef $(FLOW_DIR_RUN) flow/views.tcl)
$(FLOW_VIEW_DIR)/$(FLOW_DESIGN).sdc: $(FLOW_FINAL).odb $(FLOW_SDC) flow/views.tcl
	$(call run_stage,9_sdc,FLOW_VIEW=sdc $(FLOW_DIR_RUN) flow/views.tcl)
$(FLOW_VIEW_DIR)/$(FLOW_DESIGN)_%.lib: $(FLOW_FINAL).odb $(FLOW_FINAL)_%.spef $(FLOW_SDC) flow/views.tcl
	$(call run_stage,9_lib_$*,FLOW_VIEW=lib FLOW_CORNER=$* $(FLOW_DIR_RUN) flow/views.tcl)
$(FLOW_VIEW_DIR)/$(FLOW_DESIGN)_%.spef: $(FLOW_FINAL)_%.spef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: flow-always flow-synth flow-floorplan flow-pdn flow-scan flow-global flow-place
.PHONY: flow-cts flow-groute flow-route flow-repair flow-size flow-final flow-views
flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-pdn: $(FLOW_OUT)/3_pdn.odb
flow-scan: $(FLOW_OUT)/4_scan.odb
flow-global: $(FLOW_OUT)/5_1_global.odb
flow-place: $(FLOW_OUT)/5_2_place.odb
flow-cts: $(FLOW_DIR)/6_cts.odb
flow-groute: $(FLOW_DIR)/7_1_groute.odb
flow-route: $(FLOW_DIR)/7_2_route.odb
flow-repair: $(FLOW_DIR)/7_3_repair.odb
flow-size: $(FLOW_DIR)/7_4_size.odb
flow-final: $(FLOW_FINAL).odb $(FLOW_FINAL).gds
flow-views: $(FLOW_VIEWS)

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

# Own checks on the final layout and netlist (default FLOW_DIR's)
CHECK_FINAL ?= $(FLOW_FINAL)
.PHONY: final-checks check-clock-tree check-port-skew check-scan-flush check-reset-sim
final-checks: check-clock-tree check-port-skew check-scan-flush check-reset-sim
check-clock-tree:
	CHECK_FINAL=$(CHECK_FINAL) CHECK_SDC=constraints/adamite_fld_func.sdc $(OPENROAD_RUN) scripts/check_clock_tree.tcl
	CHECK_FINAL=$(CHECK_FINAL) CHECK_SDC=constraints/adamite_fld_shift.sdc $(OPENROAD_RUN) scripts/check_clock_tree.tcl
check-port-skew:
	CHECK_FINAL=$(CHECK_FINAL) $(OPENROAD_RUN) scripts/check_port_skew.tcl
check-scan-flush:
	$(PYTHON_EXE) scripts/gate_sim.py scan $(CHECK_FINAL).v --work $(dir $(CHECK_FINAL))sim
check-reset-sim:
	$(PYTHON_EXE) scripts/gate_sim.py reset $(CHECK_FINAL).v --work $(dir $(CHECK_FINAL))sim

# Placement report, congestion and pictures
.PHONY: flow-report
flow-report: runs/adamite_fld_place.png
FLOW_PICTURE_DATA := $(FLOW_OUT)/5_3_boxes.txt $(FLOW_OUT)/5_3_route.guide $(FLOW_OUT)/5_3_gcells.txt
$(FLOW_PICTURE_DATA) &: $(FLOW_OUT)/5_2_place.odb flow/place_report.tcl $(FLOW_OPENROAD)
	$(call run_stage,5_3_report,$(OPENROAD_RUN) flow/place_report.tcl)
runs/adamite_fld_place.png runs/adamite_fld_congestion.png &: $(FLOW_PICTURE_DATA) flow/pictures.py
	@mkdir -p runs
	$(PYTHON_EXE) flow/pictures.py $(FLOW_PICTURE_DATA) runs/adamite_fld_place.png runs/adamite_fld_congestion.png

# Picture of the final layout
.PHONY: flow-picture
flow-picture: runs/adamite_fld_layout.png
$(FLOW_FINAL)_layout.txt: $(FLOW_FINAL).odb flow/layout_dump.tcl
	$(call run_stage,9_layout_dump,LAYOUT_DB=$< LAYOUT_DATA=$@ $(OPENROAD_RUN) flow/layout_dump.tcl)
runs/adamite_fld_layout.png: $(FLOW_FINAL)_layout.txt flow/layout_picture.py
	@mkdir -p runs
	$(PYTHON_EXE) flow/layout_picture.py $< $@

# CI: through global placement, then the flow's own checks and signoff's early run on that database
.PHONY: ci-flow
ci-flow:
	$(FLOW_MAKE) $(FLOW_OUT)/5_1_global.odb
	$(FLOW_MAKE) flow-checks CHECK_DB=$(FLOW_OUT)/5_1_global.odb
	signoff run signoff/adamite_fld.toml -j 8 --early $(FLOW_OUT)/5_1_global.odb --out build/signoff/early

# Breakdown of the final layout: hold delay cells by endpoint class, the clock tree, data buffers, and power by group
# and unit at TT on the workload. As for sign-off's power check, the workload runs on the final netlist, here in
# Verilator, and its value change dump gives the activity. Verilator does not run the kit's flop and clock gate
# models, which are UDP tables, correctly, so those cells get plain models of their function here. With tracing on, Verilator 5.046
# stops with an internal error in its localize step on the bench's forked clock task unless gate optimization is off.
# The C++ is compiled without optimization, since the run takes about a minute and the compile is the long step.
BREAKDOWN_DIR ?= $(FLOW_DIR)/breakdown
BREAKDOWN_BENCH := model/ref/fld_ref_pkg.sv tb/fld_tb_pkg.sv tb/adamite_fld_tb.sv
BREAKDOWN_MACROS := tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
$(BREAKDOWN_DIR)/workload.vcd: $(FLOW_FINAL).v $(BREAKDOWN_BENCH) $(BREAKDOWN_MACROS)
	@mkdir -p $(@D)
	for vt in R L SL; do for group in AO INVBUF OA SIMPLE; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_201020.v; \
	done; done > $(@D)/cells.v
	{ echo '`timescale 1ns/1ps'; for vt in R L SL; do \
	  for size in 1 2 3; do printf 'module DFFHQNx%s_ASAP7_75t_%s (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' $$size $$vt; done; \
	  for size in 1 2 3 4; do printf 'module SDFHx%s_ASAP7_75t_%s (output reg QN, input D, SE, SI, CLK);\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $$size $$vt; done; \
	  printf 'module DFFASRHQNx1_ASAP7_75t_%s (output reg QN, input D, RESETN, SETN, CLK);\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n    if (!RESETN) QN <= 1'"'"'b1;\n    else if (!SETN) QN <= 1'"'"'b0;\n    else QN <= ~D;\nendmodule\n' $$vt; \
	  for size in 1 2 3 4 5; do printf 'module ICGx%s_ASAP7_75t_%s (output GCLK, input ENA, SE, CLK);\n  reg enable;\n  always @(negedge CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' $$size $$vt; done; \
	done; } > $(@D)/cell_state.v
	printf '`timescale 1ns/1ps\nmodule workload_trace;\n  initial begin\n    $$dumpfile("workload.vcd");\n    $$dumpvars(1, adamite_fld_tb.dut);\n  end\nendmodule\nbind adamite_fld_tb workload_trace u_workload_trace ();\n' > $(@D)/trace.sv
	verilator --binary --timing -j $(FLOW_THREADS) --trace --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --top-module adamite_fld_tb -Mdir $(@D)/obj -o bench $(abspath $(BREAKDOWN_BENCH) $(FLOW_FINAL).v) $(@D)/cells.v \
	  $(@D)/cell_state.v $(abspath $(BREAKDOWN_MACROS)) $(@D)/trace.sv -I$(CURDIR) > $(@D)/verilator.log 2>&1
	cd $(@D) && obj/bench +test=workload +period_ns=0.833 > workload.log
	grep -q "BENCH PASS" $(@D)/workload.log

.PHONY: flow-breakdown
flow-breakdown: $(BREAKDOWN_DIR)/workload.vcd
	CHECK_FINAL=$(CHECK_FINAL) CHECK_VCD=$< $(OPENROAD_RUN) flow/breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.rpt
	cat $(BREAKDOWN_DIR)/breakdown.rpt
