# Adamite-FLD build: RTL checks, implementation flow, models and sign-off

SIGNOFF_CONFIG := signoff/adamite_fld.toml

.PHONY: all test check-function signoff
all: flow-place

include flow/flow.mk
include model/model.mk
include eco/eco.mk

# Bench, design and lock, then mutants and coverage, each in its own output folder
check-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG) -j 8 --only mutants,coverage --out build/signoff/mutants

# The test command of the README, run by CI
test: check-function ci-flow eco-check-function

# Full sign-off of both revisions: every stage to GDS and the hand-off views, the project's own checks on the final
# layout, then the signoff command; then the ECO on the base's final database, with the same checks. Every step, and
# every check within a step, runs even when an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_STEPS := flow-final flow-views final-checks final-flow-checks signoff-run \
  eco-views eco-checks eco-flow-checks eco-signoff-run
SIGNOFF_FLAGS ?=
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

.PHONY: final-flow-checks signoff-run eco-flow-checks eco-signoff-run
final-flow-checks:
	$(MAKE) flow-checks CHECK_DB=$(FLOW_FINAL).odb

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/adamite_fld

eco-flow-checks:
	$(MAKE) flow-checks CHECK_DB=$(ECO_DIR)/6_final.odb

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) -D build=$(ECO_DIR) -D base=$(ECO_BASE) \
	  --out build/signoff/adamite_fld_eco
