# Adamite-FLD ECO revision: patched copies of the frozen sources (make eco-src), and their bench and mutants

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/interface.patch
ECO_CONFIG := signoff/adamite_fld_eco.toml
ECO_THREADS ?= 8

# eco/design.json is design.json with every source path moved to the patched copies, and the ECO tests run
# behind the configuration test, so that every base run stays as it is. make eco-design rewrites it.
ECO_DESIGN_FILTER := \
  (.files |= map("$(ECO_SRC)/" + .)) \
  | (.bench.files |= map("$(ECO_SRC)/" + .)) \
  | (.bench.inc = ["$(ECO_SRC)/tb"]) \
  | (.bench.plusargs |= map(if . == "+test=config" then . + " +direction" else . end)) \
  | (.spec = "$(ECO_SRC)/" + .spec) \
  | (.model = "$(ECO_SRC)/" + .model)

.PHONY: eco-src eco-design eco-check-function

# Fresh copies of the RTL, the testbench, the reference model and the interface specification, then the patches.
# --fuzz=0 refuses a hunk whose context has changed, so a patch never lands on moved code.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/doc
	cp -r rtl tb $(ECO_SRC)/
	cp -r model/ref $(ECO_SRC)/model/
	cp doc/interface.rst $(ECO_SRC)/doc/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch_file"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "eco-src: $$patch_file does not apply to the current sources"; exit 1; }; \
	done
	@jq -e -n --slurpfile base design.json --slurpfile eco eco/design.json \
	  '($$base[0] | $(ECO_DESIGN_FILTER)) == $$eco[0]' > /dev/null \
	  || { echo "eco-src: eco/design.json no longer follows design.json, run make eco-design"; exit 1; }
	@jq -e '[.bench.plusargs[] | select(endswith(" +direction"))] | length == 1' eco/design.json > /dev/null \
	  || { echo "eco-src: no bench run of eco/design.json carries +direction"; exit 1; }

eco-design:
	jq '$(ECO_DESIGN_FILTER)' design.json > eco/design.json

# Bench on the patched sources, then mutants, each in its own output folder
eco-check-function: eco-src
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only lock,design,bench --out build/signoff/eco_function
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only mutants --out build/signoff/eco_mutants

# ECO layout
# The ECO starts from the base revision's final database and writes the database that the base's finishing
# stage reads (ECO_ROUTED), so its folder has no earlier stages. The finishing stage, GDS and views then run on
# that folder, with make told that ECO_ROUTED is given.
ECO_BASE ?= build/adamite_fld
ECO_DIR ?= build/adamite_fld_eco
ECO_ROUTED := $(ECO_DIR)/$(notdir $(firstword $(INPUTS_8_final)))
ECO_NETLIST := $(ECO_DIR)/7_eco_patch.v
ECO_RTL_FILES = $(shell jq -r '.files | join(" ")' eco/design.json)
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_DIR=$(ECO_DIR) -o $(ECO_ROUTED)
INPUTS_1_synth_eco := $(ECO_PATCHES) eco/design.json $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON)
INPUTS_7_eco := $(ECO_BASE)/6_final.odb $(ECO_DIR)/1_synth.v flow/eco.tcl flow/reroute.tcl flow/eco_timing.tcl flow/sizing.tcl $(FLOW_SDC) \
  $(FLOW_OPENROAD) $(FLOW_LATE)

.PHONY: eco-synth eco-route eco-final eco-views eco-checks eco-signoff

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_DIR)))
# Patched RTL through the base synthesis script, which gives the ECO script the names of the new flops
$(ECO_DIR)/1_synth.v: FLOW_LOGS := $(ECO_DIR)/logs
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth_eco.inputs
	$(FLOW_MAKE) eco-src
	$(call run_stage,1_synth,SYNTH_OUT=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES= yosys -c flow/synth.tcl)

# The patch, placed and routed, then the setup repair of the touched paths on its extracted parasitics. The
# netlist of the patch, before placement, is the one that sign-off proves the final netlist against.
ECO_ROUTED_STAGE := $(basename $(notdir $(ECO_ROUTED)))
$(ECO_ROUTED) $(ECO_NETLIST): FLOW_LOGS := $(ECO_DIR)/logs
$(ECO_ROUTED) $(ECO_NETLIST) &: $(ECO_DIR)/7_eco.inputs
	$(call run_routed_stage,7_eco,FLOW_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_STAGE=$(ECO_ROUTED_STAGE) \
	  $(OPENROAD_RUN) flow/eco.tcl,$(ECO_DIR)/7_eco_blocked.txt)
	$(call run_routed_stage,7_eco_timing,FLOW_DIR=$(ECO_DIR) ECO_STAGE=$(ECO_ROUTED_STAGE) \
	  $(OPENROAD_RUN) flow/eco_timing.tcl,$(ECO_DIR)/7_eco_timing_blocked.txt)
else
$(ECO_DIR)/5_2_place.odb:
	@echo "$(ECO_DIR) starts from the ECO's routed database: use make eco-final or eco-views"; exit 1
endif

eco-synth: $(ECO_DIR)/1_synth.v
eco-route: $(ECO_ROUTED)

eco-final: eco-route
	$(ECO_FLOW_MAKE) flow-final

eco-views: eco-final
	$(ECO_FLOW_MAKE) flow-views

# The project's own checks on the ECO layout and netlist, every one even when an earlier one fails
eco-checks:
	$(FLOW_MAKE) -k final-checks CHECK_FINAL=$(ECO_DIR)/6_final

eco-signoff: eco-views eco-checks
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) -D build=$(ECO_DIR) -D base=$(ECO_BASE) --out build/signoff/adamite_fld_eco

# The ECO draw's surviving mutant of the bank sequencer, cancel's 'state_q == STATE_WRITE' term stuck at 1, proved
# equivalent to the sequencer in Yosys. CANCEL_STUCK=0 sticks the term at 0 instead, which changes the sequencer,
# so that run must fail.
CANCEL_STUCK ?= 1
CANCEL_OUT := build/eco/cancel_equiv

.PHONY: eco-cancel-equiv
eco-cancel-equiv: eco-src
	@mkdir -p $(CANCEL_OUT)
	ECO_SRC=$(ECO_SRC) PROOF_OUT=$(CANCEL_OUT) CANCEL_STUCK=$(CANCEL_STUCK) \
	  timeout 600 yosys -q -l $(CANCEL_OUT)/stuck_$(CANCEL_STUCK).log -c eco/cancel_equiv.tcl
