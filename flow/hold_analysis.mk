# hold analysis
HOLD_ANALYSIS_CORNERS := ff tt
HOLD_ANALYSIS_WORK := $(FLU_BUILD)/hold_analysis
HOLD_ANALYSIS_CHAINS := $(FLU_BUILD)/reports/scan_chains.txt
# The two modes of a corner run side by side, so each session gets half the flow's threads.
HOLD_ANALYSIS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HOLD_ANALYSIS_LINES := ^(PASS|FAIL|SRAM|hop|    |tree|func|shift|hold analysis)|Error

.PHONY: hold-analysis hold-analysis-bad

hold-analysis: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(REPORT_LOGS)
	@status=0; for corner in $(HOLD_ANALYSIS_CORNERS); do \
	    sessions=""; \
	    for mode in func shift; do \
	        HOLD_ANALYSIS_ODB=$(FLU_BUILD)/final.odb HOLD_ANALYSIS_MODE=$$mode HOLD_ANALYSIS_CORNER=$$corner \
	        HOLD_ANALYSIS_RECORDS="$(HOLD_RECORDS)" HOLD_ANALYSIS_CHAINS=$(HOLD_ANALYSIS_CHAINS) \
	        HOLD_ANALYSIS_WORK=$(HOLD_ANALYSIS_WORK) $(HOLD_ANALYSIS_OPENROAD) scripts/hold_analysis.tcl \
	            > $(REPORT_LOGS)/hold_analysis_$${mode}_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || status=1; done; \
	    for mode in func shift; do \
	        grep -E '$(HOLD_ANALYSIS_LINES)' $(REPORT_LOGS)/hold_analysis_$${mode}_$$corner.log; \
	        grep -q '^hold analysis: PASS' $(REPORT_LOGS)/hold_analysis_$${mode}_$$corner.log || status=1; \
	    done; \
	done; exit $$status

# The bad layout delays the capture clock of one register behind four delay cells, which is a
# real violation at ff under any allowance, and the bad record has a line that cannot be read.
# The target succeeds only when the analysis fails on both.
hold-analysis-bad: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(BAD_DIR) $(REPORT_LOGS)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(BAD_DIR)/hold_analysis_bad.odb \
	    $(OPENROAD) tests/cases/hold_analysis_bad.tcl > $(REPORT_LOGS)/hold_analysis_bad_case.log 2>&1 \
	    || { tail -20 $(REPORT_LOGS)/hold_analysis_bad_case.log; exit 1; }
	@if HOLD_ANALYSIS_ODB=$(BAD_DIR)/hold_analysis_bad.odb HOLD_ANALYSIS_MODE=func HOLD_ANALYSIS_CORNER=ff \
	        HOLD_ANALYSIS_RECORDS="$(HOLD_RECORDS)" HOLD_ANALYSIS_WORK=$(BAD_DIR) \
	        $(OPENROAD) scripts/hold_analysis.tcl > $(REPORT_LOGS)/hold_analysis_bad.log 2>&1; then \
	    echo "the hold analysis passed the bad layout"; exit 1; \
	fi
	@grep -q '^FAIL func at ff: [1-9][0-9]* real hold violations' $(REPORT_LOGS)/hold_analysis_bad.log \
	    || { echo "not caught: real violation"; exit 1; }
	@if HOLD_ANALYSIS_ODB=$(FLU_BUILD)/final.odb HOLD_ANALYSIS_MODE=func HOLD_ANALYSIS_CORNER=ff \
	        HOLD_ANALYSIS_RECORDS=tests/cases/hold_analysis_bad_records.txt HOLD_ANALYSIS_WORK=$(BAD_DIR) \
	        $(OPENROAD) scripts/hold_analysis.tcl > $(REPORT_LOGS)/hold_analysis_bad_records.log 2>&1; then \
	    echo "the hold analysis read a bad record"; exit 1; \
	fi
	@grep -q 'unreadable line' $(REPORT_LOGS)/hold_analysis_bad_records.log || { echo "not caught: unreadable record"; exit 1; }
	@grep -h -E '^(FAIL|real) |Error' $(REPORT_LOGS)/hold_analysis_bad.log $(REPORT_LOGS)/hold_analysis_bad_records.log
	@echo "the hold analysis failed on the bad inputs, as it must"
