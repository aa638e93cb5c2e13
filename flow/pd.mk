# clock tree
export CTS_CLOCKS ?= clk_pat clk_drain hclk
export CTS_TRUNK_CLOCKS ?= clk_pat clk_drain
export CTS_TRUNK_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
export CTS_INVERTER ?= sky130_fd_sc_hd__clkinv_16
export CTS_GATE_GROUP_INVERTER ?= sky130_fd_sc_hd__clkinv_8
export CTS_CLOCK_GATE ?= sky130_fd_sc_hd__sdlclkp_4
export CTS_DELAY_BUFFER ?= sky130_fd_sc_hd__clkbuf_4
export CTS_CLUSTER_SIZE ?= 24
export CTS_CLUSTER_DIAMETER ?= 80
export CTS_FANOUT ?= 8
export CTS_GATE_GROUP ?= 12
export CTS_REPEAT_DISTANCE ?= 1500
export CTS_BALANCE_PASSES ?= 16
export CTS_BALANCE_STEP ?= 0.15
# Weaker cells drive a group inverter's input over the 0.75 ns slew limit at ss.
export CTS_TRIM_CELLS ?= sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__clkbuf_2
export CTS_TRIM_ROUNDS ?= 6
export CTS_TRIM_TOLERANCE ?= 0.04
# The balance is judged on global-route parasitics, and each tile leaf hangs on the tap of its
# own channel (runs record of the release 1.1 attempts).
export CTS_BALANCE_PARASITICS ?= global_route
export CTS_MACRO_PARENT ?= 0
export MAX_UTILIZATION ?= 70
export HOLD_MARGIN ?= 0.05
export SRAM_HOLD_MARGIN ?= 0.1
export HOLD_BUFFER_PERCENT ?= 20

# routing
export GRT_ADJUSTMENTS ?= met1 0.2 met2 0.1 met3 0.1 met4 0 met5 0
export GRT_ITERATIONS ?= 30
export GRT_ANTENNA_ITERATIONS ?= 5
export GRT_ANTENNA_MARGIN ?= 30
export DRT_END_ITERATION ?= 32

# ECO on the routed database: 1 repairs slew, setup and hold on extracted parasitics, 0 only
# renames the clock nets apart from their buffers. Each session repairs in up to ECO_ROUNDS
# rounds, each routed and extracted before the next. The functional session starts each round by
# resizing the drivers of pins that extraction finds over their slew limit, and repairs slew on
# estimates with ECO_SLEW_MARGIN and ECO_CAP_MARGIN (a 20% margin changed 336 cells in a trial
# round, whose new routes took 139 antenna diodes). A driver that is already strong, or was resized
# in an earlier round, or has no stronger cell gets an ECO_SLEW_BUFFER midway to the pins over the
# limit instead. It also resizes clock buffer leaves whose
# earliest register is more than ECO_SKEW_EARLY ns ahead of their domain's mean at ss (on the
# clocks in ECO_SKEW_CLOCKS), keeping the slew at their registers within ECO_SKEW_SLEW ns at ss
# (the first routed release 1.1 attempt read 0.190 ns at ss where it read 0.121 ns at tt, against
# the 0.15 ns limit at tt). The first routed layout missed the hclk port registers' skew bar; the
# first routed release 1.1 attempt missed clk_pat's skew limit by 5 ps with tile 0's read-data
# registers 0.35 ns ahead of the mean (arrivals with the SDC's late derate, as the ECO reads them).
# On that layout's routed database, before any route of the change, the choice at 0.30 ns resized
# 7 leaves of one parent (skew with the derate 0.631 -> 0.582 ns, clock slew at ss 0.206 ns), and
# at 0.25 ns 34 leaves (0.552 ns), with five times the clock nets to route again.
export ECO_REPAIR ?= 1
export ECO_SLEW_MARGIN ?= 0
export ECO_SLEW_BUFFER ?= sky130_fd_sc_hd__buf_8
export ECO_CAP_MARGIN ?= 0
export ECO_SKEW_CLOCKS ?= hclk clk_pat
export ECO_SKEW_EARLY ?= 0.30
export ECO_SKEW_SLEW ?= 0.21
export ECO_ROUNDS ?= 4

# finish and views
export SPARE_DIODE_PITCH ?= 200
export SPARE_DIODE_ROWS ?= 4
export FILL_CELLS ?= sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_1 $(FILL_CELLS)
export SC_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ROUTED_IMAGE ?= runs/flu_routed.png
VIEWS := $(FLU_BUILD)/views
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

CTS_KEY := $(call stage_key,flow/cts.tcl flow/cts_shift.tcl flow/corners.tcl flow/route_layers.tcl $(FUNC_SDC) $(SHIFT_SDC), \
    $(PLACE_KEY) $(CTS_CLOCKS) $(CTS_TRUNK_CLOCKS) $(CTS_TRUNK_BUFFER) $(CTS_CLUSTER_BUFFER) $(CTS_INVERTER) $(CTS_GATE_GROUP_INVERTER) $(CTS_CLOCK_GATE) \
    $(CTS_DELAY_BUFFER) $(CTS_CLUSTER_SIZE) \
    $(CTS_CLUSTER_DIAMETER) $(CTS_FANOUT) $(CTS_GATE_GROUP) $(CTS_REPEAT_DISTANCE) $(CTS_BALANCE_PASSES) $(CTS_BALANCE_STEP) \
    $(CTS_TRIM_CELLS) $(CTS_TRIM_ROUNDS) $(CTS_TRIM_TOLERANCE) $(CTS_BALANCE_PARASITICS) $(CTS_MACRO_PARENT) \
    $(MAX_UTILIZATION) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(GRT_ADJUSTMENTS) $(MIN_ROUTING_LAYER) \
    $(MAX_ROUTING_LAYER))
GRT_KEY := $(call stage_key,flow/global_route.tcl flow/route_layers.tcl flow/corners.tcl $(FUNC_SDC),$(CTS_KEY) \
    $(GRT_ADJUSTMENTS) $(GRT_ITERATIONS) $(GRT_ANTENNA_ITERATIONS) $(GRT_ANTENNA_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
DETAIL_ROUTE_KEY := $(call stage_key,flow/route.tcl flow/route_layers.tcl,$(GRT_KEY) $(DRT_END_ITERATION))
ROUTE_KEY := $(call stage_key,flow/route_antennas.tcl flow/clip_edge_ends.tcl flow/route_layers.tcl,$(DETAIL_ROUTE_KEY))
ECO_KEY := $(call stage_key,flow/eco.tcl flow/clip_edge_ends.tcl flow/net_names.tcl flow/open_nets.tcl flow/extract.tcl flow/cut_resistance.tcl flow/route_layers.tcl flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC),$(ROUTE_KEY) $(ECO_REPAIR) $(ECO_ROUNDS) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_SLEW_BUFFER) \
    $(ECO_SKEW_CLOCKS) $(ECO_SKEW_EARLY) $(ECO_SKEW_SLEW))
ANTENNA_KEY := $(call stage_key,flow/antenna.tcl flow/clip_edge_ends.tcl flow/antenna_route.sh flow/open_nets.tcl flow/extract.tcl flow/cut_resistance.tcl flow/corners.tcl flow/route_layers.tcl,$(ECO_KEY))
FINISH_KEY := $(call stage_key,flow/finish.tcl flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt,$(ANTENNA_KEY) $(FILL_CELLS) \
    $(SPARE_DIODE_PITCH) $(SPARE_DIODE_ROWS) \
    $(KLAYOUT_VERSION))
VIEWS_KEY := $(call stage_key,flow/views.sh flow/views.tcl flow/cut_resistance.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/abstract.tcl \
    scripts/views_readback.sh scripts/views_readback_lef.tcl scripts/views_readback_gds.py scripts/views_readback_sta.tcl \
    $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl,$(FINISH_KEY))

.PHONY: cts global-route route eco antenna finish views signoff clock-report clock-report-global-route clock-tree-image \
    hold-report utilization-report \
    clock-report-bad hold-report-bad utilization-report-bad spares spares-bad

cts: $(FLU_BUILD)/6_cts.stamp
global-route: $(FLU_BUILD)/7_global_route.stamp
route: $(FLU_BUILD)/7_route.stamp
eco: $(FLU_BUILD)/8_eco.stamp
antenna: $(FLU_BUILD)/8_antenna.stamp
finish: $(FLU_BUILD)/9_finish.stamp
views: $(FLU_BUILD)/10_views.stamp

# the tree with repair in the functional mode, then hold repair in the shift mode
$(FLU_BUILD)/6_cts.stamp: FORCE $(FLU_BUILD)/5_place.stamp
	$(call run_stage,$@,$(CTS_KEY),{ $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_shift.tcl && $(call spare_listing,6_cts); })

# global route with repair and antenna diodes, then the detailed route from the saved guides
$(FLU_BUILD)/7_global_route.stamp: FORCE $(FLU_BUILD)/6_cts.stamp
	$(call run_stage,$@,$(GRT_KEY),{ $(OPENROAD) flow/global_route.tcl && $(call spare_listing,7_global_route); })

$(FLU_BUILD)/7_1_route.stamp: FORCE $(FLU_BUILD)/7_global_route.stamp
	$(call run_stage,$@,$(DETAIL_ROUTE_KEY),{ $(OPENROAD) flow/route.tcl && $(call spare_listing,7_1_route); })

# antenna rounds on the detailed route, each with a diode repair and another detailed route
$(FLU_BUILD)/7_route.stamp: FORCE $(FLU_BUILD)/7_1_route.stamp
	$(call run_stage,$@,$(ROUTE_KEY),{ $(OPENROAD) flow/route_antennas.tcl && $(call spare_listing,7_route); })

# The functional mode first, with slew, skew, setup and hold, then hold in the shift mode. Each
# session routes the nets that it changed, so that the next one times routed wires.
$(FLU_BUILD)/8_eco.stamp: FORCE $(FLU_BUILD)/7_route.stamp
	$(call run_stage,$@,$(ECO_KEY),{ \
	    ECO_MODE=func ECO_FIRST=1 ECO_ROUTE=1 ECO_INPUT=7_route ECO_OUTPUT=8_1_eco $(OPENROAD) flow/eco.tcl && \
	    ECO_MODE=shift ECO_FIRST=1 ECO_ROUTE=1 ECO_INPUT=8_1_eco ECO_OUTPUT=8_eco $(OPENROAD) flow/eco.tcl && \
	    $(call spare_listing,8_eco); })

# a second diode at each pin that still breaks an antenna rule
$(FLU_BUILD)/8_antenna.stamp: FORCE $(FLU_BUILD)/8_eco.stamp
	$(call run_stage,$@,$(ANTENNA_KEY),{ FLU_BUILD=$(FLU_BUILD) flow/antenna_route.sh $(OPENROAD) && $(call spare_listing,8_antenna); })

$(FLU_BUILD)/9_finish.stamp: FORCE $(FLU_BUILD)/8_antenna.stamp
	$(call run_stage,$@,$(FINISH_KEY),{ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl && $(call spare_listing,9_finish,final); })

# Each corner's timing view is written in a session of its own, since a session with several
# corners gives every view the slow corner's clock-to-output. The views are then read back.
$(FLU_BUILD)/10_views.stamp: FORCE $(FLU_BUILD)/9_finish.stamp
	$(call run_stage,$@,$(VIEWS_KEY),$(MAKE) --no-print-directory -f flow/flow.mk -f flow/pd.mk view-files)

.PHONY: view-files views-readback views-readback-bad
# Two sessions run at a time and share the flow's threads.
view-files:
	rm -rf $(VIEWS)
	OPENROAD="openroad -no_init -no_splash -exit -threads $$(( $(FLOW_THREADS) / 2 ))" flow/views.sh
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/pd.mk views-readback
	ls -l $(VIEWS)

# the views in the tools of the top level, against the block's own timing from the views stage
READBACK = READBACK_VIEWS=$(1) READBACK_WORK=$(2) READBACK_ODB=$(FLU_BUILD)/final.odb \
    READBACK_REFERENCE=$(FLU_BUILD)/reports scripts/views_readback.sh

views-readback:
	@$(call READBACK,$(VIEWS),$(FLU_BUILD)/readback)

# The bad view set lacks a pin in the abstract, has the fast SPEF at the slow corner and the slow
# Liberty at the fast one, keeps the shift constraints that source the sign-off command's SDC
# procedures and has an empty record macro in the layout. The target succeeds only when the
# read-back fails on each.
VIEWS_BAD := $(FLU_BUILD)/check_bad/views
VIEWS_BAD_ITEMS := '^FAIL lef .*signal pins' '^FAIL netlist [0-9]* ports, abstract' '^FAIL gds .*without shapes' \
    '^FAIL netlist func ss_100C_1v60 setup' '^FAIL netlist shift .*standalone constraints' \
    '^FAIL model func ff_n40C_1v95 liberty setup slack'

views-readback-bad:
	@tests/cases/views_bad.sh $(VIEWS) $(VIEWS_BAD) $(SHIFT_SDC)
	@if $(call READBACK,$(VIEWS_BAD),$(VIEWS_BAD)_readback) > $(FLU_BUILD)/logs/views_readback_bad.log 2>&1; then \
	    echo "the read-back passed the bad views"; exit 1; \
	fi
	@for item in $(VIEWS_BAD_ITEMS); do \
	    grep -q "$$item" $(FLU_BUILD)/logs/views_readback_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep '^FAIL' $(FLU_BUILD)/logs/views_readback_bad.log
	@echo "the read-back failed on the bad views, as it must"

# own reports on the final layout
REPORT_LOGS := $(FLU_BUILD)/logs
HOLD_RECORDS = $(wildcard $(FLU_BUILD)/reports/hold_cells_*.txt)

clock-report: $(FLU_BUILD)/9_finish.stamp
	CLOCK_REPORT_ODB=$(FLU_BUILD)/final.odb CLOCK_REPORT_CORNER=ss $(OPENROAD) scripts/clock_report.tcl \
	    > $(REPORT_LOGS)/clock_report_ss.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|NOTE|clk|  |clock)|Error' $(REPORT_LOGS)/clock_report_ss.log; \
	CLOCK_REPORT_ODB=$(FLU_BUILD)/final.odb CLOCK_REPORT_CORNER=tt $(OPENROAD) scripts/clock_report.tcl \
	    > $(REPORT_LOGS)/clock_report_tt.log 2>&1 || status=1; grep -E '^(PASS|FAIL|NOTE|clock)|Error' $(REPORT_LOGS)/clock_report_tt.log; \
	exit $$status

# the clk_pat tree over the floorplan, each net drawn from its driver to the tree cells and macro
# clock pins that it feeds, coloured by depth
CLOCK_TREE_IMAGE ?= runs/flu_clk_pat_tree.png
CLOCK_TREE_ODB ?= $(FLU_BUILD)/final.odb
clock-tree-image: $(CLOCK_TREE_ODB)
	@mkdir -p $(REPORT_LOGS) $(FLU_BUILD)/reports
	IMAGE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_CLOCK=clk_pat CLOCK_TREE_DUMP=$(FLU_BUILD)/reports/clk_pat_tree.txt \
	    $(OPENROAD) flow/clock_tree_dump.tcl > $(REPORT_LOGS)/clock_tree_image.log 2>&1 \
	    || { tail -20 $(REPORT_LOGS)/clock_tree_image.log; exit 1; }
	$(PYTHON) flow/clock_tree_image.py $(FLU_BUILD)/reports/clk_pat_tree.txt $(CLOCK_TREE_IMAGE)

# the tree before the detailed route, on the global route's parasitics, against the plan targets
clock-report-global-route: $(FLU_BUILD)/7_global_route.stamp
	@mkdir -p $(REPORT_LOGS)
	CLOCK_REPORT_ODB=$(FLU_BUILD)/7_global_route.odb CLOCK_REPORT_CORNER=ss CLOCK_REPORT_PARASITICS=global_route \
	    $(OPENROAD) scripts/clock_report.tcl > $(REPORT_LOGS)/clock_report_global_route.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|clk|  |clock)|Error' $(REPORT_LOGS)/clock_report_global_route.log; exit $$status

hold-report: $(FLU_BUILD)/9_finish.stamp
	@status=0; for mode in func shift; do \
	    HOLD_REPORT_ODB=$(FLU_BUILD)/final.odb HOLD_REPORT_MODE=$$mode HOLD_REPORT_RECORDS="$(HOLD_RECORDS)" \
	        $(OPENROAD) scripts/hold_report.tcl > $(REPORT_LOGS)/hold_report_$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|hold|func|shift)|Error' $(REPORT_LOGS)/hold_report_$$mode.log; \
	done; exit $$status

utilization-report: $(FLU_BUILD)/9_finish.stamp
	UTILIZATION_PLACED_ODB=$(FLU_BUILD)/4_global_place.odb UTILIZATION_SPARES_ODB=$(FLU_BUILD)/4_spares.odb \
	    UTILIZATION_FINAL_ODB=$(FLU_BUILD)/final.odb $(OPENROAD) scripts/utilization_report.tcl > $(REPORT_LOGS)/utilization_report.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|global|final|utilization)|Error' $(REPORT_LOGS)/utilization_report.log; exit $$status

# every spare cell of the final layout with its place, zone and clock, by zone
spares: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(REPORT_LOGS)
	SPARE_LIST_ODB=$(FLU_BUILD)/final.odb SPARE_LIST_OUT=$(FLU_BUILD)/reports/spares.txt SPARE_LIST_LEAVES=1 \
	    $(OPENROAD) flow/spare_list.tcl > $(REPORT_LOGS)/spares.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|spare|  )|Error' $(REPORT_LOGS)/spares.log; exit $$status

# Each bad case is a layout that misses its report's limits. The targets succeed only when
# the report fails on every limit that the case breaks.
BAD_DIR := $(FLU_BUILD)/check_bad

# The clock case swaps cells on the routed layout, whose wires then miss the new pins and give
# the extractor nets without connections, so it is judged on placement parasitics.
clock-report-bad: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(BAD_DIR)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(BAD_DIR)/clock_bad.odb $(OPENROAD) tests/cases/clock_report_bad.tcl \
	    > $(REPORT_LOGS)/clock_report_bad_case.log 2>&1 || { tail -20 $(REPORT_LOGS)/clock_report_bad_case.log; exit 1; }
	@for corner in ss tt; do \
	    if CLOCK_REPORT_ODB=$(BAD_DIR)/clock_bad.odb CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_PARASITICS=placement \
	            $(OPENROAD) scripts/clock_report.tcl \
	            > $(REPORT_LOGS)/clock_report_bad_$$corner.log 2>&1; then \
	        echo "the clock report passed the bad layout at $$corner"; exit 1; \
	    fi; \
	done
	@grep -q '^FAIL clk_pat skew' $(REPORT_LOGS)/clock_report_bad_ss.log || { echo "not caught: skew"; exit 1; }
	@grep -q '^FAIL clk_pat insertion' $(REPORT_LOGS)/clock_report_bad_ss.log || { echo "not caught: insertion"; exit 1; }
	@grep -q '^FAIL clock slew at tt' $(REPORT_LOGS)/clock_report_bad_tt.log || { echo "not caught: slew"; exit 1; }
	@grep -h '^FAIL' $(REPORT_LOGS)/clock_report_bad_ss.log $(REPORT_LOGS)/clock_report_bad_tt.log
	@echo "the clock report failed on the bad layout, as it must"

hold-report-bad: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(BAD_DIR)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(BAD_DIR)/hold_bad.odb BAD_RECORD=$(BAD_DIR)/hold_bad_cells.txt \
	    $(OPENROAD) tests/cases/hold_report_bad.tcl > $(REPORT_LOGS)/hold_report_bad_case.log 2>&1 \
	    || { tail -20 $(REPORT_LOGS)/hold_report_bad_case.log; exit 1; }
	@if HOLD_REPORT_ODB=$(BAD_DIR)/hold_bad.odb HOLD_REPORT_MODE=func HOLD_REPORT_RECORDS=$(BAD_DIR)/hold_bad_cells.txt \
	        $(OPENROAD) scripts/hold_report.tcl > $(REPORT_LOGS)/hold_report_bad.log 2>&1; then \
	    echo "the hold report passed the bad layout"; exit 1; \
	fi
	@grep -q '^FAIL func hold slack' $(REPORT_LOGS)/hold_report_bad.log || { echo "not caught: hold slack"; exit 1; }
	@grep -q '^FAIL hold cell area' $(REPORT_LOGS)/hold_report_bad.log || { echo "not caught: hold cell area"; exit 1; }
	@grep '^FAIL' $(REPORT_LOGS)/hold_report_bad.log
	@echo "the hold report failed on the bad layout, as it must"

utilization-report-bad: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(BAD_DIR)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/4_global_place.odb BAD_ODB=$(BAD_DIR)/utilization_bad.odb \
	    $(OPENROAD) tests/cases/utilization_report_bad.tcl > $(REPORT_LOGS)/utilization_report_bad_case.log 2>&1 \
	    || { tail -20 $(REPORT_LOGS)/utilization_report_bad_case.log; exit 1; }
	@if UTILIZATION_PLACED_ODB=$(BAD_DIR)/utilization_bad.odb UTILIZATION_SPARES_ODB=$(FLU_BUILD)/4_spares.odb \
	        UTILIZATION_FINAL_ODB=$(FLU_BUILD)/final.odb \
	        $(OPENROAD) scripts/utilization_report.tcl > $(REPORT_LOGS)/utilization_report_bad.log 2>&1; then \
	    echo "the utilization report passed the bad layout"; exit 1; \
	fi
	@grep '^FAIL utilization at global placement' $(REPORT_LOGS)/utilization_report_bad.log \
	    || { echo "not caught: utilization"; exit 1; }
	@echo "the utilization report failed on the bad layout, as it must"

spares-bad: $(FLU_BUILD)/9_finish.stamp
	@mkdir -p $(BAD_DIR)
	@BAD_SOURCE_ODB=$(FLU_BUILD)/final.odb BAD_ODB=$(BAD_DIR)/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl \
	    > $(REPORT_LOGS)/spares_bad_case.log 2>&1 || { tail -20 $(REPORT_LOGS)/spares_bad_case.log; exit 1; }
	@if SPARE_LIST_ODB=$(BAD_DIR)/spares_bad.odb SPARE_LIST_OUT=$(BAD_DIR)/spares_bad.txt SPARE_LIST_LEAVES=1 \
	        $(OPENROAD) flow/spare_list.tcl > $(REPORT_LOGS)/spares_bad.log 2>&1; then \
	    echo "the spare listing passed the bad layout"; exit 1; \
	fi
	@for item in fixed reach leaves; do \
	    grep -q "^FAIL $$item:" $(REPORT_LOGS)/spares_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@if diff -q $(FLU_BUILD)/reports/spares.txt $(BAD_DIR)/spares_bad.txt > /dev/null; then \
	    echo "the bad listing equals the good one"; exit 1; \
	fi
	@grep '^FAIL' $(REPORT_LOGS)/spares_bad.log
	@echo "the spare listing failed on the bad layout, as it must"

# Everything is rebuilt first. Every check then runs, and the target fails at the end if any
# of them failed. SIGNOFF OPEN exits 0, so the items on the pending list do not fail it. The
# sign-off run reads the synthesis netlist, the final database and the GDS only, so it runs
# beside the views and the own reports; its log is printed when all have ended.
SIGNOFF_OUT := build/signoff/flu
SIGNOFF_LOG := $(FLU_BUILD)/logs/signoff_run.log

signoff-release: $(FLU_BUILD)/9_finish.stamp
	@failed=""; rm -f $(SIGNOFF_LOG).status; \
	{ signoff run signoff/flu.toml -j 8 --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).status; } & \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory hold-report || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory hold-analysis || failed="$$failed hold-analysis"; \
	$(MAKE) --no-print-directory utilization-report || failed="$$failed utilization-report"; \
	$(MAKE) --no-print-directory spares || failed="$$failed spares"; \
	$(MAKE) --no-print-directory fourstate || failed="$$failed fourstate"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FLU_BUILD)/final.odb || failed="$$failed scan-sim"; \
	wait; cat $(SIGNOFF_LOG); \
	[ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all sign-off checks and reports of release 1.2 passed or are pending"
