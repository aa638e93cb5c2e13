ECO_BUILD ?= build/eco1
ECO_REPORTS ?= build/eco1-reports
ECO_GATES ?= eco/drop_summary.gates
ECO_REPORTS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

.PHONY: eco-reports eco-reports-bad eco-mask-compare eco-mask-compare-bad spare-use-release eco-spare-use \
    eco-spare-use-bad eco-leaf-flop-hold eco-leaf-flop-hold-bad

# the three reports one after the other, each run even when an earlier one fails
eco-reports:
	@status=0; for report in eco-mask-compare eco-spare-use eco-leaf-flop-hold; do \
	    echo "== $$report"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$report || status=1; \
	done; \
	[ $$status = 0 ] && echo "ECO reports: PASS" || echo "ECO reports: FAIL"; exit $$status

eco-reports-bad:
	@status=0; for report in eco-mask-compare-bad eco-spare-use-bad eco-leaf-flop-hold-bad; do \
	    echo "== $$report"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$report || status=1; \
	done; exit $$status

# masks changed against release 1.2, layer by layer
MASK_COMPARE = $(PYTHON) scripts/mask_compare.py $(FLU_BUILD)/final.gds $(1) --layer-properties $(KIT_LAYER_PROPERTIES)
MASK_COMPARE_LINES := ^(PASS|FAIL|changed|run time|mask comparison)|Traceback|Error

eco-mask-compare:
	@mkdir -p $(ECO_REPORTS)
	@$(call MASK_COMPARE,$(ECO_BUILD)/final.gds) > $(ECO_REPORTS)/mask_compare.log 2>&1; status=$$?; \
	grep -E '$(MASK_COMPARE_LINES)' $(ECO_REPORTS)/mask_compare.log; \
	grep -q '^mask comparison: PASS$$' $(ECO_REPORTS)/mask_compare.log || status=1; exit $$status

# The bad GDS adds a square on li1 and on met1 and removes an inverter's poly gate. The target
# succeeds only when the comparison fails on li1 and poly and leaves met1 out of the failure.
eco-mask-compare-bad:
	@mkdir -p $(ECO_REPORTS)
	@$(PYTHON) tests/cases/mask_compare_bad.py $(FLU_BUILD)/final.gds $(ECO_REPORTS)/mask_compare_bad.gds
	@if $(call MASK_COMPARE,$(ECO_REPORTS)/mask_compare_bad.gds) > $(ECO_REPORTS)/mask_compare_bad.log 2>&1; then \
	    echo "the mask comparison passed the bad GDS"; exit 1; \
	fi
	@rm -f $(ECO_REPORTS)/mask_compare_bad.gds
	@for item in 'li1\.drawing (67/20)' 'poly\.drawing (66/20)'; do \
	    grep -q "^FAIL layers outside .*$$item" $(ECO_REPORTS)/mask_compare_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@if grep -q '^FAIL layers outside [^:]*: .*met1' $(ECO_REPORTS)/mask_compare_bad.log; then echo "met1 failed the comparison"; exit 1; fi
	@grep -q '^changed masks: li1 met1 poly$$' $(ECO_REPORTS)/mask_compare_bad.log || { echo "changed masks not listed"; exit 1; }
	@grep -E '^(changed|FAIL|run time)' $(ECO_REPORTS)/mask_compare_bad.log
	@echo "the mask comparison failed on the bad GDS, as it must"

# spare use of the ECO against the release listing and the gate-level patch
SPARE_USE = SPARE_USE_ODB=$(1) SPARE_USE_OUT=$(2) SPARE_USE_REFERENCE=$(3) SPARE_USE_PATCH=$(4) \
    $(ECO_REPORTS_OPENROAD) scripts/spare_use.tcl > $(2).log 2>&1
SPARE_USE_LINES := ^(PASS|FAIL|spare use|  )|Error

spare-use-release:
	@mkdir -p $(ECO_REPORTS)
	@$(call SPARE_USE,$(FLU_BUILD)/final.odb,$(ECO_REPORTS)/spare_use_release,,) \
	    || { tail -20 $(ECO_REPORTS)/spare_use_release.log; exit 1; }

eco-spare-use: spare-use-release
	@$(call SPARE_USE,$(ECO_BUILD)/final.odb,$(ECO_REPORTS)/spare_use_eco,$(ECO_REPORTS)/spare_use_release,$(ECO_GATES)); \
	status=$$?; grep -E '$(SPARE_USE_LINES)' $(ECO_REPORTS)/spare_use_eco.log; \
	grep -q '^spare use: PASS$$' $(ECO_REPORTS)/spare_use_eco.log || status=1; exit $$status

# The trial database connects a flop on a gated FIFO leaf as the bad patch names it, leaves a
# named inverter tied, connects an XOR that the patch does not name and moves one input of a
# FIFO cell. The target succeeds only when the listing fails on each.
SPARE_USE_BAD_ITEMS := '^FAIL spares: .*differ unnamed: spare_clk_pat_15_xor' \
    '^FAIL spares: .*named but unchanged: spare_clk_pat_15_inverter_b' \
    '^FAIL nets: .*spare_clk_pat_15_inverter_b/A' \
    '^FAIL clocks: .*spare_clk_pat_15_flop_a (gated by' \
    '^FAIL others: .* 1 differ otherwise'

eco-spare-use-bad: spare-use-release
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(ECO_REPORTS)/spare_use_bad.odb \
	    $(ECO_REPORTS_OPENROAD) tests/cases/spare_use_bad.tcl > $(ECO_REPORTS)/spare_use_bad_case.log 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/spare_use_bad_case.log; exit 1; }
	@if $(call SPARE_USE,$(ECO_REPORTS)/spare_use_bad.odb,$(ECO_REPORTS)/spare_use_bad,$(ECO_REPORTS)/spare_use_release,tests/cases/spare_use_bad.gates); then \
	    echo "the spare use listing passed the trial database"; exit 1; \
	fi
	@for item in $(SPARE_USE_BAD_ITEMS); do \
	    grep -q -- "$$item" $(ECO_REPORTS)/spare_use_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep '^FAIL' $(ECO_REPORTS)/spare_use_bad.log
	@echo "the spare use listing failed on the trial database, as it must"

# hold at ff of registers made from the tile leaf flops (finding P)
LEAF_FLOP_HOLD = LEAF_FLOP_HOLD_ODB=$(1) LEAF_FLOP_HOLD_WORK=$(2) $(ECO_REPORTS_OPENROAD) scripts/leaf_flop_hold.tcl > $(2).log 2>&1
LEAF_FLOP_HOLD_LINES := ^(PASS|FAIL|leaf flop hold|clock-to-Q|derate|every|flop|spare_tile)|Error

eco-leaf-flop-hold:
	@mkdir -p $(ECO_REPORTS)
	@$(call LEAF_FLOP_HOLD,$(ECO_BUILD)/final.odb,$(ECO_REPORTS)/leaf_flop_hold); status=$$?; \
	grep -E '$(LEAF_FLOP_HOLD_LINES)' $(ECO_REPORTS)/leaf_flop_hold.log; \
	grep -q '^leaf flop hold: PASS$$' $(ECO_REPORTS)/leaf_flop_hold.log || status=1; exit $$status

# The trial database clocks tile 0's port-0 leaf flop from the leaf inverter of tile 7's port 1.
# The target succeeds only when the report fails that flop on its leaf and on its slack.
eco-leaf-flop-hold-bad:
	@mkdir -p $(ECO_REPORTS)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(ECO_REPORTS)/leaf_flop_hold_bad.odb \
	    $(ECO_REPORTS_OPENROAD) tests/cases/leaf_flop_hold_bad.tcl > $(ECO_REPORTS)/leaf_flop_hold_bad_case.log 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/leaf_flop_hold_bad_case.log; exit 1; }
	@if $(call LEAF_FLOP_HOLD,$(ECO_REPORTS)/leaf_flop_hold_bad.odb,$(ECO_REPORTS)/leaf_flop_hold_bad); then \
	    echo "the leaf flop hold report passed the trial database"; exit 1; \
	fi
	@for item in '^FAIL leaves: 1 of 16 .*spare_tile0_port0_flop' '^FAIL slack: .*negative.*spare_tile0_port0_flop'; do \
	    grep -q -- "$$item" $(ECO_REPORTS)/leaf_flop_hold_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep -E '^(FAIL|spare_tile0_port0_flop)' $(ECO_REPORTS)/leaf_flop_hold_bad.log
	@echo "the leaf flop hold report failed on the trial database, as it must"
