SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/pd.mk
include formal/formal.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include flow/hold_analysis.mk
include eco/eco1.mk
include eco/reports.mk
include eco/own_reports.mk

SIGNOFF_CONFIG := signoff/flu.toml
SIGNOFF_JOBS ?= 6

.PHONY: all function ci ci-function ci-formal ci-checks shift-proof shift-proof-bad signoff

# Release 1.2 is built and signed off first. ECO 1 then starts from it, once its every stage equals
# the released checksums, and is signed off in turn. Both parts run even when the first fails.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	[ $$status = 0 ] && echo "release 1.2 and ECO 1: all sign-off checks and reports passed or are pending"; exit $$status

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
	$(MAKE) --no-print-directory shift-proof SHIFT_PROOF_ODB=$(FLU_BUILD)/4_spares.odb
	$(MAKE) --no-print-directory shift-proof-bad SHIFT_PROOF_ODB=$(FLU_BUILD)/4_spares.odb
	$(MAKE) --no-print-directory rebuild-check-bad

# the three parts share the machine: 8 flow threads, 6 for the benches, 2 for the proof
ci:
	$(MAKE) --no-print-directory -k -j3 -O ci-function ci-formal ci-flow
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory ci-eco1

# the stitched database and its chain listing come from the stitch stage
$(FLU_BUILD)/4_stitch.odb $(FLU_BUILD)/reports/scan_chains.txt: $(FLU_BUILD)/4_stitch.stamp ;
$(FLU_BUILD)/4_spares.odb: $(FLU_BUILD)/4_spares.stamp ;

# proof that the scan flops' D pins need no hold check in shift
SHIFT_PROOF_ODB ?= $(FLU_BUILD)/final.odb
SHIFT_PROOF_DIR := $(FLU_BUILD)/shift_proof
SHIFT_PROOF_LIBS := $(LIB_SS) $(LIB_TT) $(LIB_FF)
SHIFT_PROOF_LAYOUT = SHIFT_PROOF_ODB=$(SHIFT_PROOF_ODB) SHIFT_PROOF_SDC=$(1) SHIFT_PROOF_WORK=$(2) \
    openroad -no_init -no_splash -exit -threads 2 flow/shift_proof.tcl > $(2).log 2>&1

shift-proof: $(SHIFT_PROOF_ODB)
	@rm -rf $(SHIFT_PROOF_DIR)/good
	@mkdir -p $(SHIFT_PROOF_DIR)
	@$(call SHIFT_PROOF_LAYOUT,$(SHIFT_SDC),$(SHIFT_PROOF_DIR)/good); status=$$?; \
	grep -E '^(PASS|FAIL|shift proof)|Error' $(SHIFT_PROOF_DIR)/good.log; \
	grep -q '^shift proof layout: 0 failed$$' $(SHIFT_PROOF_DIR)/good.log || status=1; \
	$(PYTHON) flow/shift_proof.py $(SHIFT_PROOF_DIR)/good/scan_masters.txt $(SHIFT_PROOF_LIBS) || status=1; \
	exit $$status

# The bad Liberty copy lets D through sdfrbp_1 at the slow corner while SCE is 1, and the bad
# constraints hold scan_en at 0. The target succeeds only when the proof fails on both.
SHIFT_PROOF_BAD := $(SHIFT_PROOF_DIR)/bad
SHIFT_PROOF_LEAK := s/next_state : "(D&!SCE) | (SCD&SCE)"/next_state : "(D\&!SCE) | (SCD\&SCE) | (D\&SCE)"/

shift-proof-bad: $(SHIFT_PROOF_ODB)
	@rm -rf $(SHIFT_PROOF_BAD)
	@mkdir -p $(SHIFT_PROOF_BAD)
	@sed -e '/cell ("sky130_fd_sc_hd__sdfrbp_1")/,/cell (/$(SHIFT_PROOF_LEAK)' $(LIB_SS) > $(SHIFT_PROOF_BAD)/$(notdir $(LIB_SS))
	@[ "$$(diff $(LIB_SS) $(SHIFT_PROOF_BAD)/$(notdir $(LIB_SS)) | grep -c '^>')" = 1 ] \
	    || { echo "the bad Liberty copy does not change exactly one next_state"; exit 1; }
	@sed -e 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' $(SHIFT_SDC) \
	    > $(SHIFT_PROOF_BAD)/flu_shift.sdc
	@grep -q '^set_case_analysis 0 \[get_ports scan_en\]' $(SHIFT_PROOF_BAD)/flu_shift.sdc \
	    || { echo "the bad constraints still hold scan_en at 1"; exit 1; }
	@if $(call SHIFT_PROOF_LAYOUT,$(SHIFT_PROOF_BAD)/flu_shift.sdc,$(SHIFT_PROOF_BAD)/layout); then \
	    echo "the shift proof passed constraints with scan_en at 0"; exit 1; \
	fi
	@for item in sce/flops sce/gates; do \
	    grep -q "^FAIL $$item: " $(SHIFT_PROOF_BAD)/layout.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep -qx 'sky130_fd_sc_hd__sdfrbp_1' $(SHIFT_PROOF_BAD)/layout/scan_masters.txt \
	    || { echo "$(SHIFT_PROOF_ODB) has no sdfrbp_1 for the bad Liberty copy"; exit 1; }
	@if $(PYTHON) flow/shift_proof.py $(SHIFT_PROOF_BAD)/layout/scan_masters.txt $(SHIFT_PROOF_BAD)/$(notdir $(LIB_SS)) \
	        $(LIB_TT) $(LIB_FF) > $(SHIFT_PROOF_BAD)/liberty.log 2>&1; then \
	    echo "the shift proof passed a scan flop that lets D through"; exit 1; \
	fi
	@grep -q '^FAIL ss_100C_1v60 sky130_fd_sc_hd__sdfrbp_1: .*differs from SCD' $(SHIFT_PROOF_BAD)/liberty.log \
	    || { echo "not caught: D through sdfrbp_1"; exit 1; }
	@grep -h '^FAIL' $(SHIFT_PROOF_BAD)/layout.log $(SHIFT_PROOF_BAD)/liberty.log
	@echo "the shift proof failed on the bad inputs, as it must"

# rebuild against the released checksums
# An ECO starts only from a rebuild whose every stage equals the release, so the build at hand is
# compared as it stands and nothing is rebuilt first.
RELEASE_CHECKSUMS ?= signoff/release_checksums.txt
REBUILD_CHECK_LOG := $(FLU_BUILD)/logs/rebuild_check_bad

.PHONY: rebuild-check rebuild-check-bad

rebuild-check:
	@$(PYTHON) scripts/compare_checksums.py $(RELEASE_CHECKSUMS) $(FLU_BUILD)/reports/stage_checksums.txt

# The bad rebuild has another stitched database, lacks the antenna stage's database and lists a
# GDS that the release lacks, and the unparsed copy has one hash cut short. The target succeeds
# only when the comparison fails on each.
REBUILD_CHECK_BAD_ITEMS := '^4_stitch differs$$' '^  4_stitch.odb: released d78778a94c16, rebuilt 3f5ef6a353d1$$' \
    '^  8_antenna.odb: released 74830250fa9c, missing in the rebuild$$' '^  final.gds: not in the release' \
    '^rebuild differs from the released checksums at 4_stitch (first)$$'

rebuild-check-bad:
	@mkdir -p $(FLU_BUILD)/logs
	@$(PYTHON) scripts/compare_checksums.py tests/cases/checksums_release_1_1.txt tests/cases/checksums_bad.txt \
	    > $(REBUILD_CHECK_LOG).log; status=$$?; \
	[ $$status = 1 ] || { cat $(REBUILD_CHECK_LOG).log; echo "the comparison ended with $$status on the bad rebuild"; exit 1; }; \
	for item in $(REBUILD_CHECK_BAD_ITEMS); do \
	    grep -q "$$item" $(REBUILD_CHECK_LOG).log || { echo "not caught: $$item"; exit 1; }; \
	done
	@$(PYTHON) scripts/compare_checksums.py tests/cases/checksums_release_1_1.txt tests/cases/checksums_unparsed.txt \
	    > $(REBUILD_CHECK_LOG)_unparsed.log; status=$$?; \
	[ $$status = 2 ] || { cat $(REBUILD_CHECK_LOG)_unparsed.log; echo "the comparison ended with $$status on an unparsed line"; exit 1; }; \
	grep -q 'checksums_unparsed.txt:6: unparsed line' $(REBUILD_CHECK_LOG)_unparsed.log || { echo "not caught: unparsed line"; exit 1; }
	@grep -h -v ' equal$$' $(REBUILD_CHECK_LOG).log $(REBUILD_CHECK_LOG)_unparsed.log
	@echo "the comparison failed on the bad checksums, as it must"
