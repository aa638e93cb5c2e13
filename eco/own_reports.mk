ECO_OWN_BUILD ?= build/eco1
ECO_OWN_RELEASE ?= $(FLU_BUILD)
ECO_OWN_REFERENCE = $(ECO_OWN_BUILD)/reports/release_1_2
ECO_OWN_COMPARE := $(PYTHON) scripts/release_compare.py

# No stage may run in the ECO folder, which has no stamps. Besides the finish stamp, the spares
# target depends on the spare stage and the chain listing on the stitch stage, so make is told
# never to remake any of the three.
ECO_OWN_HELD := 4_spares.stamp 9_finish.stamp reports/scan_chains.txt
ECO_OWN_FLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o $(ECO_OWN_BUILD)/,$(ECO_OWN_HELD)) \
    FLU_BUILD=$(ECO_OWN_BUILD) SCAN_THREADS=$(FLOW_THREADS)

ECO_OWN_REPORTS := clock-report hold-report hold-analysis utilization-report spares check-scan shift-proof scan-sim \
    fourstate views-readback
ECO_OWN_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_OWN_READBACK_LOGS := lef gds $(foreach corner,$(ECO_OWN_CORNERS),netlist_func_$(corner) netlist_shift_$(corner) \
    plain_$(corner) model_$(corner))
ECO_OWN_REFERENCE_FILES := $(addprefix logs/,clock_report_ss.log clock_report_tt.log hold_report_func.log \
    hold_report_shift.log utilization_report.log spares.log) reports/spares.txt \
    $(foreach mode,func shift,$(foreach corner,ff tt,logs/hold_analysis_$(mode)_$(corner).log)) \
    $(foreach corner,$(ECO_OWN_CORNERS),reports/views_shift_$(corner).txt) $(foreach log,$(ECO_OWN_READBACK_LOGS),readback/$(log).log)

ECO_OWN_CLOCK_LINES := ^(clk_pat|clk_drain|hclk| +latest|PASS|FAIL|NOTE|clock report)
ECO_OWN_HOLD_CELL_LINES := ^(hold cells:|(PASS|FAIL) hold cell area)
ECO_OWN_UTILIZATION_LINES := ^(global placement|final layout|PASS|FAIL|utilization report)
ECO_OWN_SPARE_LINES := ^(  |PASS|FAIL|spare)
ECO_OWN_RELEASE_LINES = grep -h -E '$(1)' $(2) | sed 's/^/release 1.2: /'

.PHONY: eco1-own-reports eco1-own-records eco1-own-reports-bad $(addprefix eco1-own-,$(ECO_OWN_REPORTS))

# every report runs, even after an earlier one failed
eco1-own-reports:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-own-records \
	    || { echo "eco1 own reports: FAIL, the release 1.2 records could not be copied"; exit 1; }; \
	failed=""; \
	for report in $(ECO_OWN_REPORTS); do \
	    echo "== $$report"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-own-$$report || failed="$$failed $$report"; \
	done; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "eco1 own reports: FAIL:$$failed"; exit 1; fi; \
	echo "eco1 own reports: PASS"

# Release records that the reports read, copied into the ECO folder
# The ECO adds no cell and keeps the chains, so its hold cells, chain listing and placed databases
# are the release's. A record that the ECO folder already holds must equal the release's.
eco1-own-records:
	@[ -f $(ECO_OWN_BUILD)/final.odb ] || { echo "$(ECO_OWN_BUILD) holds no ECO layout"; exit 1; }
	@mkdir -p $(ECO_OWN_BUILD)/logs $(ECO_OWN_BUILD)/reports
	@records="$(notdir $(wildcard $(ECO_OWN_RELEASE)/reports/hold_cells_*.txt))"; \
	[ -n "$$records" ] || { echo "$(ECO_OWN_RELEASE) has no hold-cell record"; exit 1; }; \
	status=0; \
	for name in $$records scan_chains.txt; do \
	    source=$(ECO_OWN_RELEASE)/reports/$$name; target=$(ECO_OWN_BUILD)/reports/$$name; \
	    if [ ! -f $$source ]; then echo "$$source is missing"; status=1; \
	    elif [ ! -f $$target ]; then cp $$source $$target; \
	    elif ! cmp -s $$source $$target; then echo "$$target differs from the release 1.2 record"; status=1; fi; \
	done; \
	for target in $(ECO_OWN_BUILD)/reports/hold_cells_*.txt; do \
	    [ -f $(ECO_OWN_RELEASE)/reports/$${target##*/} ] || { echo "$$target is not a record of release 1.2"; status=1; }; \
	done; \
	[ $$status = 0 ] || exit 1; \
	echo "release 1.2 records: $$records scan_chains.txt"
	@for stage in 4_global_place 4_spares; do \
	    released=$$(sed -n "s/^$$stage \([0-9a-f]*\) $$stage\.odb$$/\1/p" $(RELEASE_CHECKSUMS)); \
	    [ -n "$$released" ] || { echo "$(RELEASE_CHECKSUMS) has no $$stage.odb"; exit 1; }; \
	    [ -f $(ECO_OWN_BUILD)/$$stage.odb ] || cp $(ECO_OWN_RELEASE)/$$stage.odb $(ECO_OWN_BUILD)/$$stage.odb; \
	    copied=$$(sha256sum < $(ECO_OWN_BUILD)/$$stage.odb); \
	    [ "$${copied%% *}" = "$$released" ] || { echo "$(ECO_OWN_BUILD)/$$stage.odb is not the released $$stage.odb"; exit 1; }; \
	done; \
	echo "release 1.2 placed databases: 4_global_place.odb 4_spares.odb, equal to the released checksums"
	@for file in $(ECO_OWN_REFERENCE_FILES); do \
	    [ -f $(ECO_OWN_RELEASE)/$$file ] || { echo "$(ECO_OWN_RELEASE)/$$file is missing"; exit 1; }; \
	    mkdir -p $(ECO_OWN_REFERENCE)/$$(dirname $$file); \
	    cp $(ECO_OWN_RELEASE)/$$file $(ECO_OWN_REFERENCE)/$$file; \
	done; \
	echo "release 1.2 reports for comparison: $(ECO_OWN_REFERENCE)"

# no clock net changes, so every clock figure equals the release's
eco1-own-clock-report:
	@status=0; $(MAKE) $(ECO_OWN_FLAGS) clock-report || status=1; \
	for corner in ss tt; do \
	    $(ECO_OWN_COMPARE) lines "clock report at $$corner" '$(ECO_OWN_CLOCK_LINES)' \
	        $(ECO_OWN_REFERENCE)/logs/clock_report_$$corner.log $(ECO_OWN_BUILD)/logs/clock_report_$$corner.log || status=1; \
	done; exit $$status

# the hold cells are the release's, so their count, area and share are too
eco1-own-hold-report:
	@status=0; $(MAKE) $(ECO_OWN_FLAGS) hold-report || status=1; \
	$(call ECO_OWN_RELEASE_LINES,^(PASS|FAIL) (func|shift) hold slack,$(ECO_OWN_REFERENCE)/logs/hold_report_func.log \
	    $(ECO_OWN_REFERENCE)/logs/hold_report_shift.log); \
	for mode in func shift; do \
	    $(ECO_OWN_COMPARE) lines "hold cells in $$mode" '$(ECO_OWN_HOLD_CELL_LINES)' \
	        $(ECO_OWN_REFERENCE)/logs/hold_report_$$mode.log $(ECO_OWN_BUILD)/logs/hold_report_$$mode.log || status=1; \
	done; exit $$status

ECO_OWN_HOLD_ANALYSIS_LOGS = $(foreach mode,func shift,$(foreach corner,ff tt,\
    $(ECO_OWN_REFERENCE)/logs/hold_analysis_$(mode)_$(corner).log))

# The two sessions of a corner run side by side, so each gets half the threads.
eco1-own-hold-analysis:
	@status=0; \
	$(MAKE) $(ECO_OWN_FLAGS) hold-analysis \
	    "HOLD_ANALYSIS_OPENROAD=openroad -no_init -no_splash -exit -threads $$(( ($(FLOW_THREADS) + 1) / 2 ))" || status=1; \
	$(call ECO_OWN_RELEASE_LINES,^(PASS|FAIL),$(ECO_OWN_HOLD_ANALYSIS_LOGS)); \
	exit $$status

# placement is the release's, and the final figure counts cells, which the ECO leaves as they are
eco1-own-utilization-report:
	@status=0; $(MAKE) $(ECO_OWN_FLAGS) utilization-report || status=1; \
	$(ECO_OWN_COMPARE) lines "utilization" '$(ECO_OWN_UTILIZATION_LINES)' \
	    $(ECO_OWN_REFERENCE)/logs/utilization_report.log $(ECO_OWN_BUILD)/logs/utilization_report.log || status=1; \
	exit $$status

# only a spare that the patch names may differ from the release's listing
eco1-own-spares:
	@status=0; $(MAKE) $(ECO_OWN_FLAGS) spares || status=1; \
	$(ECO_OWN_COMPARE) listing "spare listing" $(ECO_OWN_REFERENCE)/reports/spares.txt \
	    $(ECO_OWN_BUILD)/reports/spares.txt $(ECO_GATES) || status=1; \
	$(ECO_OWN_COMPARE) lines "spare zones and checks" '$(ECO_OWN_SPARE_LINES)' \
	    $(ECO_OWN_REFERENCE)/logs/spares.log $(ECO_OWN_BUILD)/logs/spares.log || status=1; \
	exit $$status

eco1-own-check-scan:
	@$(MAKE) $(ECO_OWN_FLAGS) check-scan SCAN_ODB=$(ECO_OWN_BUILD)/final.odb

eco1-own-shift-proof:
	@$(MAKE) $(ECO_OWN_FLAGS) shift-proof SHIFT_PROOF_ODB=$(ECO_OWN_BUILD)/final.odb

eco1-own-scan-sim:
	@$(MAKE) $(ECO_OWN_FLAGS) scan-sim SCAN_ODB=$(ECO_OWN_BUILD)/final.odb

# The four-state run is an RTL simulation, as on release 1.2, here of the patched sources. Their
# design.json names the folder that make eco-source wrote, so the paths are taken from src/ on.
eco1-own-fourstate:
	@rtl=$$(jq -r '.files[] | sub("^.*/src/"; "")' $(ECO_OWN_BUILD)/src/design.json | sed 's|^|$(ECO_OWN_BUILD)/src/|'); \
	[ -n "$$rtl" ] || { echo "no RTL in $(ECO_OWN_BUILD)/src/design.json"; exit 1; }; \
	$(MAKE) $(ECO_OWN_FLAGS) fourstate FOURSTATE_DIR=$(ECO_OWN_BUILD)/fourstate \
	    "FOURSTATE_SOURCES=$(addprefix $(ECO_OWN_BUILD)/src/tb/models/,$(addsuffix .v,$(SRAM_MACROS))) \
	    $$(echo $$rtl) tests/fourstate/fourstate_tb.sv"

# The read-back ran in make eco1. Its logs are judged here, each against the count of checks that
# passed on release 1.2, so that a session that stopped early cannot pass.
eco1-own-views-readback:
	@status=0; \
	for log in $(ECO_OWN_READBACK_LOGS); do \
	    eco=$(ECO_OWN_BUILD)/readback/$$log.log; release=$(ECO_OWN_REFERENCE)/readback/$$log.log; \
	    if [ ! -f $$eco ]; then echo "FAIL $$log: no read-back log"; status=1; continue; fi; \
	    grep -E '^(PASS|FAIL|NOTE)' $$eco; \
	    ! grep -q '^FAIL' $$eco || status=1; \
	    passed=$$(grep -c '^PASS' $$eco); expected=$$(grep -c '^PASS' $$release); \
	    [ "$$passed" = "$$expected" ] \
	        || { echo "FAIL $$log: $$passed checks passed, $$expected on release 1.2"; status=1; }; \
	done; \
	grep -h '^skew' $(foreach corner,$(ECO_OWN_CORNERS),$(ECO_OWN_BUILD)/reports/views_shift_$(corner).txt) || status=1; \
	$(call ECO_OWN_RELEASE_LINES,^skew,$(foreach corner,$(ECO_OWN_CORNERS),$(ECO_OWN_REFERENCE)/reports/views_shift_$(corner).txt)); \
	echo "views read-back: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# Bad cases of the comparisons, made from the release's own reports: a clock figure 1 ps off, one
# hold cell more, an unused spare moved and a filler diode lost beside a changed used spare, a
# missing report, an ECO folder with a changed hold record and an extra one, another with a placed
# database that is not the released one, and read-back logs that lost a passed check or gained a
# failed one. The target succeeds only when every comparison fails on its items.
ECO_OWN_BAD := $(ECO_OWN_BUILD)/check_bad/own_reports
ECO_OWN_BAD_SPARE_MOVE := s/^(spare_clk_drain_01_aoi +[^ ]+ +)2767\.360/\12768.360/
ECO_OWN_BAD_SPARE_USED := s/^(spare_clk_pat_16_flop_a .*) clk_pat$$/\1 hclk/

eco1-own-reports-bad:
	@rm -rf $(ECO_OWN_BAD)
	@mkdir -p $(ECO_OWN_BAD)/readback/reports/release_1_2/readback $(ECO_OWN_BAD)/readback/readback \
	    $(ECO_OWN_BAD)/records/reports
	@sed -E 's/^(PASS clk_pat skew )[0-9.]+/\10.484/' $(ECO_OWN_REFERENCE)/logs/clock_report_ss.log \
	    > $(ECO_OWN_BAD)/clock_report_ss.log
	@! cmp -s $(ECO_OWN_REFERENCE)/logs/clock_report_ss.log $(ECO_OWN_BAD)/clock_report_ss.log \
	    || { echo "the bad clock report equals the release's"; exit 1; }
	@if $(ECO_OWN_COMPARE) lines "clock report at ss" '$(ECO_OWN_CLOCK_LINES)' $(ECO_OWN_REFERENCE)/logs/clock_report_ss.log \
	        $(ECO_OWN_BAD)/clock_report_ss.log > $(ECO_OWN_BAD)/clock.log; then \
	    echo "the clock comparison passed a changed skew"; exit 1; \
	fi
	@grep -q '^  ECO 1: *PASS clk_pat skew 0.484 ns' $(ECO_OWN_BAD)/clock.log || { echo "not caught: clk_pat skew"; exit 1; }
	@sed -E 's/^hold cells: ([0-9]+) of/hold cells: 1\1 of/' $(ECO_OWN_REFERENCE)/logs/hold_report_func.log \
	    > $(ECO_OWN_BAD)/hold_report_func.log
	@if $(ECO_OWN_COMPARE) lines "hold cells in func" '$(ECO_OWN_HOLD_CELL_LINES)' $(ECO_OWN_REFERENCE)/logs/hold_report_func.log \
	        $(ECO_OWN_BAD)/hold_report_func.log > $(ECO_OWN_BAD)/hold.log; then \
	    echo "the hold-cell comparison passed another hold-cell count"; exit 1; \
	fi
	@grep -q '^  ECO 1: *hold cells: 1' $(ECO_OWN_BAD)/hold.log || { echo "not caught: hold cells"; exit 1; }
	@sed -E -e '$(ECO_OWN_BAD_SPARE_MOVE)' -e '$(ECO_OWN_BAD_SPARE_USED)' -e '/^spare_fill_diode_0 /d' \
	    $(ECO_OWN_REFERENCE)/reports/spares.txt > $(ECO_OWN_BAD)/spares.txt
	@[ "$$(diff $(ECO_OWN_REFERENCE)/reports/spares.txt $(ECO_OWN_BAD)/spares.txt | grep -c '^<')" = 3 ] \
	    || { echo "the bad listing does not change exactly three spares"; exit 1; }
	@if $(ECO_OWN_COMPARE) listing "spare listing" $(ECO_OWN_REFERENCE)/reports/spares.txt $(ECO_OWN_BAD)/spares.txt \
	        $(ECO_GATES) > $(ECO_OWN_BAD)/spares.log; then \
	    echo "the spare comparison passed a moved spare"; exit 1; \
	fi
	@for item in '1 used and 1 unused differ from release 1.2, 1 missing' '^  ECO 1: *spare_clk_drain_01_aoi .* 2768.360' \
	        '^  spare_fill_diode_0: in release 1.2 only'; do \
	    grep -q -- "$$item" $(ECO_OWN_BAD)/spares.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@if grep -q 'spare_clk_pat_16_flop_a' $(ECO_OWN_BAD)/spares.log; then echo "a used spare failed the comparison"; exit 1; fi
	@if $(ECO_OWN_COMPARE) lines "utilization" '$(ECO_OWN_UTILIZATION_LINES)' $(ECO_OWN_REFERENCE)/logs/utilization_report.log \
	        $(ECO_OWN_BAD)/no_such_report.log > $(ECO_OWN_BAD)/missing.log; then \
	    echo "the comparison passed a missing report"; exit 1; \
	fi
	@grep -q '^FAIL utilization: cannot compare: .*no such file' $(ECO_OWN_BAD)/missing.log \
	    || { echo "not caught: missing report"; exit 1; }
	@touch $(ECO_OWN_BAD)/records/final.odb
	@{ cat $(ECO_OWN_RELEASE)/reports/hold_cells_cts.txt; echo "hold_bad sky130_fd_sc_hd__dlygate4sd3_1"; } \
	    > $(ECO_OWN_BAD)/records/reports/hold_cells_cts.txt
	@cp $(ECO_OWN_RELEASE)/reports/hold_cells_route.txt $(ECO_OWN_BAD)/records/reports/hold_cells_eco1.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-own-records ECO_OWN_BUILD=$(ECO_OWN_BAD)/records \
	        > $(ECO_OWN_BAD)/records.log 2>&1; then \
	    echo "the record copy passed a changed record"; exit 1; \
	fi
	@for item in 'hold_cells_cts.txt differs from the release 1.2 record' 'hold_cells_eco1.txt is not a record of release 1.2'; do \
	    grep -q "$$item" $(ECO_OWN_BAD)/records.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@if [ -e $(ECO_OWN_BAD)/records/4_spares.odb ]; then echo "the record copy went on after a changed record"; exit 1; fi
	@mkdir -p $(ECO_OWN_BAD)/placed
	@touch $(ECO_OWN_BAD)/placed/final.odb
	@echo "not a database" > $(ECO_OWN_BAD)/placed/4_global_place.odb
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-own-records ECO_OWN_BUILD=$(ECO_OWN_BAD)/placed \
	        > $(ECO_OWN_BAD)/placed.log 2>&1; then \
	    echo "the record copy passed a placed database that is not the released one"; exit 1; \
	fi
	@grep -q 'placed/4_global_place.odb is not the released 4_global_place.odb' $(ECO_OWN_BAD)/placed.log \
	    || { echo "not caught: placed database"; exit 1; }
	@cp $(ECO_OWN_REFERENCE)/readback/*.log $(ECO_OWN_BAD)/readback/reports/release_1_2/readback/
	@cp $(ECO_OWN_REFERENCE)/readback/*.log $(ECO_OWN_BAD)/readback/readback/
	@cp $(ECO_OWN_REFERENCE)/reports/views_shift_*.txt $(ECO_OWN_BAD)/readback/reports/
	@mkdir -p $(ECO_OWN_BAD)/readback/reports/release_1_2/reports
	@cp $(ECO_OWN_REFERENCE)/reports/views_shift_*.txt $(ECO_OWN_BAD)/readback/reports/release_1_2/reports/
	@sed -i '/^PASS netlist func ss_100C_1v60 hold /d' $(ECO_OWN_BAD)/readback/readback/netlist_func_ss_100C_1v60.log
	@sed -i 's/^PASS gds 502 cells/FAIL gds 502 cells/' $(ECO_OWN_BAD)/readback/readback/gds.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-own-views-readback \
	        ECO_OWN_BUILD=$(ECO_OWN_BAD)/readback > $(ECO_OWN_BAD)/readback.log 2>&1; then \
	    echo "the read-back judgement passed bad logs"; exit 1; \
	fi
	@for item in '^FAIL netlist_func_ss_100C_1v60: 3 checks passed, 4 on release 1.2' '^FAIL gds 502 cells' \
	        '^FAIL gds: [0-9]* checks passed' '^views read-back: FAIL'; do \
	    grep -q "$$item" $(ECO_OWN_BAD)/readback.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep -h '^FAIL' $(ECO_OWN_BAD)/clock.log $(ECO_OWN_BAD)/hold.log $(ECO_OWN_BAD)/spares.log $(ECO_OWN_BAD)/missing.log \
	    $(ECO_OWN_BAD)/readback.log
	@grep -h 'release 1.2 record$$\|not a record\|not the released' $(ECO_OWN_BAD)/records.log $(ECO_OWN_BAD)/placed.log
	@echo "the comparisons with release 1.2 failed on the bad cases, as they must"
