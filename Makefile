# Adamite-FLD build: RTL checks, implementation flow, models and sign-off

SIGNOFF_CONFIG := signoff/adamite_fld.toml

.PHONY: all test check-function
all: flow-place

include flow/flow.mk
include model/model.mk

# Bench, design and lock, then mutants and coverage, each in its own output folder
check-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG) -j 8 --only mutants,coverage --out build/signoff/mutants

# The test command of the README, run by CI
test: check-function ci-flow
