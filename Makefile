SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/pd.mk
include formal/formal.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include flow/hold_analysis.mk

SIGNOFF_CONFIG := signoff/flu.toml
SIGNOFF_JOBS ?= 6

.PHONY: all function ci ci-function ci-formal ci-checks

all: views

# testbench, design rules and mutants through the sign-off command
# The goals wait for the whole run, since the die area goal needs the layout.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/flu.function

ci-function: function

ci-formal: formal formal-bad

# each own check also runs on its bad input, where it must fail
ci-checks: fourstate fourstate-bad
	$(MAKE) --no-print-directory check-constraints-bad
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-scan-bad

# the three parts share the machine: 8 flow threads, 6 for the benches, 2 for the proof
ci:
	$(MAKE) --no-print-directory -k -j3 -O ci-function ci-formal ci-flow
	$(MAKE) --no-print-directory ci-checks

# the stitched database and its chain listing come from the stitch stage
$(FLU_BUILD)/4_stitch.odb $(FLU_BUILD)/reports/scan_chains.txt: $(FLU_BUILD)/4_stitch.stamp ;
