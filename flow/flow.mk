FLU_BUILD ?= build/flu
FLOW_THREADS := 8

export FLU_BUILD
export FLOW_THREADS
export PYTHONHASHSEED := 0

# kit
KIT := $(FLU_BUILD)/kit
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SS := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FF := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TT := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT)/$(m).lef)
export SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT)/$(m)_TT_1p8V_25C.lib)

# run-time copies of the SRAM views
# The Liberty copy drops the 0.04 ns slew limit on address and mask pins, which no cell meets; the
# SDC sets the limit instead. The LEF copy gives each input an antenna gate area, which the kit's
# abstract lacks.
LIB_EDIT := /max_transition *: *0.04 *;/d
LEF_EDIT := /DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;
LEF_VERSION := s/^VERSION 5.4 ;/VERSION 5.7 ;/

# synthesis
DESIGN_JSON ?= design.json
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
# empty keeps the RTL's own default
export RECORD_FIFO_DEPTH ?=
export SYNTH_DELAY_PS ?= 12500
export PYTHON := $(or $(PYTHON_EXE),python3)

# floorplan
# The column channel carries the port-1 pins of all eight tiles and the clk_pat trunk. At 120 um
# it held the release 1.0 layout's global-route overflow, and clock nets detoured round the
# tiles to avoid it, so it takes 120 um from the west band.
export TILE_ARRAY_X ?= 300
export TILE_ARRAY_Y ?= 250
export MACRO_CHANNEL ?= 120
export COLUMN_CHANNEL ?= 240
export RECORD_STRIP ?= 77
export MACRO_HALO ?= 10
export MOUTH_DEPTH ?= 60
export TAP_DISTANCE ?= 14

# scan
export SCAN_CHAINS ?= 16

# spare cells
# Groups are sited for a reach of 240 um, so that every register stays within the 300 um of the
# plan after legalization and repair move it.
export SPARE_REACH ?= 240
export SPARE_GRID ?= 150
export SPARE_LEAF_OFFSET ?= 15

# placement
export PLACE_DENSITY ?= 0.40
export GPL_TIMING_DRIVEN ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 0
# record path seeds: width, height and gap to the record macros in um
export RECORD_FENCE ?= 320 200 30
export SETUP_MARGIN ?= 0.2
export SRAM_BUFFER_DISTANCE ?= 100
export SRAM_BUFFER_CELL ?= sky130_fd_sc_hd__buf_4
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20

# routing
export MIN_ROUTING_LAYER ?= met1
export MAX_ROUTING_LAYER ?= met5

# constraints
export FUNC_SDC := constraints/flu_func.sdc
export SHIFT_SDC := constraints/flu_shift.sdc

# A stage runs again when the hash of its inputs differs from the one in its stamp. File dates
# are never compared, because a fresh checkout gives every file a new date.
stage_key = $(firstword $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum))

# stage checksums
# Each stage's own databases, netlists, GDS and parasitics, named below, are hashed into
# reports/stage_checksums.txt, one line a file, so that a rebuild can be compared with the release
# stage by stage. A named output that is missing fails the stage. OpenROAD writes the wall clock
# into the *DATE line of every SPEF, so a SPEF is hashed without that line.
ECO_ROUND_SPEF = $(foreach corner,ff ss tt,reports/eco_$(1)_round$(2)_$(corner).spef)
STAGE_OUTPUTS_0_kit :=
STAGE_OUTPUTS_1_synth := synth/flu.v
STAGE_OUTPUTS_2_floorplan := 2_floorplan.odb
STAGE_OUTPUTS_3_scan := 3_scan.odb
STAGE_OUTPUTS_4_global_place := 4_global_place.odb
STAGE_OUTPUTS_4_stitch := 4_stitch.odb
STAGE_OUTPUTS_4_spares := 4_spares.odb
STAGE_OUTPUTS_5_place := 5_place.odb
STAGE_OUTPUTS_6_cts := 6_1_cts.odb 6_cts.odb
STAGE_OUTPUTS_7_global_route := 7_global_route.odb
STAGE_OUTPUTS_7_1_route := 7_1_route.odb
STAGE_OUTPUTS_7_route := 7_route.odb
STAGE_OUTPUTS_8_eco := 7_route_named.odb 8_1_eco.odb 8_eco.odb reports/eco_func_ff.spef \
    $(call ECO_ROUND_SPEF,func,1) $(call ECO_ROUND_SPEF,func,2) $(call ECO_ROUND_SPEF,func,3) \
    reports/eco_func_ss.spef reports/eco_func_tt.spef reports/eco_shift_ff.spef $(call ECO_ROUND_SPEF,shift,1) \
    reports/eco_shift_ss.spef reports/eco_shift_tt.spef reports/open_nets_ss.spef
STAGE_OUTPUTS_8_antenna := 8_antenna.odb reports/open_nets_ss.spef
STAGE_OUTPUTS_9_finish := final.def final.gds final.odb final.v final_supplies.v
STAGE_OUTPUTS_10_views := readback/flu_top.v views/flu.gds views/flu.v views/flu_ff_n40C_1v95.spef \
    views/flu_ss_100C_1v60.spef views/flu_supplies.v views/flu_tt_025C_1v80.spef

record_checksums = { sed -i '/^$(1) /d' $(FLU_BUILD)/reports/stage_checksums.txt 2>/dev/null; \
    for name in $(sort $(STAGE_OUTPUTS_$(1))); do \
        file=$(FLU_BUILD)/$$name; \
        [ -f $$file ] || { echo "$(1): named output $$name is missing" >&2; exit 1; }; \
        case $$file in *.spef) digest=$$(sed '/^\*DATE /d' $$file | sha256sum) ;; *) digest=$$(sha256sum < $$file) ;; esac; \
        echo "$(1) $${digest%% *} $$name"; \
    done >> $(FLU_BUILD)/reports/stage_checksums.txt; }

# spare listing of a stage's database, compared with the one written where the spares were placed
# Filler diodes join at the finish and are left out of the comparison.
spare_listing = { SPARE_LIST_ODB=$(FLU_BUILD)/$(or $(2),$(1)).odb SPARE_LIST_OUT=$(FLU_BUILD)/reports/spares_$(1).txt \
    SPARE_LIST_LEAVES=$(if $(filter 4_% 5_%,$(1)),0,1) $(OPENROAD) flow/spare_list.tcl && \
    diff <(grep -v '^spare_fill_' $(FLU_BUILD)/reports/spares_4_spares.txt) \
        <(grep -v '^spare_fill_' $(FLU_BUILD)/reports/spares_$(1).txt) && echo "spare listing of $(1) unchanged"; }

define run_stage
	@mkdir -p $(FLU_BUILD)/logs $(FLU_BUILD)/reports
	@if [ "$$(cat $(1) 2>/dev/null)" = "$(2)" ]; then \
	    echo "$(notdir $(basename $(1))): up to date"; \
	else \
	    rm -f $(1); echo "$(notdir $(basename $(1))): running"; \
	    touch $(FLU_BUILD)/logs/$(notdir $(basename $(1))).start; \
	    if $(3) > $(FLU_BUILD)/logs/$(notdir $(basename $(1))).log 2>&1; then \
	        $(call record_checksums,$(notdir $(basename $(1)))); \
	        echo "$(2)" > $(1); \
	    else \
	        tail -40 $(FLU_BUILD)/logs/$(notdir $(basename $(1))).log; exit 1; \
	    fi; \
	fi
endef

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

KIT_KEY := $(call stage_key,$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib),$(LIB_EDIT) $(LEF_EDIT) $(LEF_VERSION))
SYNTH_KEY := $(call stage_key,flow/synth.tcl flow/unit_report.py $(RTL_FILES),$(KIT_KEY) $(YOSYS_VERSION) $(RECORD_FIFO_DEPTH) $(SYNTH_DELAY_PS) $(RTL_FILES))
FLOORPLAN_KEY := $(call stage_key,flow/floorplan.tcl,$(SYNTH_KEY) $(OPENROAD_VERSION) $(TILE_ARRAY_X) $(TILE_ARRAY_Y) $(MACRO_CHANNEL) $(COLUMN_CHANNEL) $(RECORD_STRIP) $(MACRO_HALO) $(MOUTH_DEPTH) $(TAP_DISTANCE))
SCAN_KEY := $(call stage_key,flow/scan.tcl flow/corners.tcl,$(FLOORPLAN_KEY) $(SCAN_CHAINS))
GPL_KEY := $(call stage_key,flow/global_place.tcl flow/corners.tcl $(FUNC_SDC),$(SCAN_KEY) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(RECORD_FENCE))
STITCH_KEY := $(call stage_key,flow/scan_stitch.tcl,$(GPL_KEY))
SPARES_KEY := $(call stage_key,flow/spares.tcl,$(STITCH_KEY) $(SPARE_REACH) $(SPARE_GRID) $(SPARE_LEAF_OFFSET))
PLACE_KEY := $(call stage_key,flow/place.tcl flow/sram_buffers.tcl flow/corners.tcl $(FUNC_SDC),$(SPARES_KEY) $(SETUP_MARGIN) \
    $(SRAM_BUFFER_DISTANCE) $(SRAM_BUFFER_CELL) $(SLEW_MARGIN) $(CAP_MARGIN))

.PHONY: FORCE synth floorplan scan global-place stitch spares place ci-flow flow-early check-constraints check-constraints-bad \
    check-floorplan check-floorplan-bad flow-image

synth: $(FLU_BUILD)/1_synth.stamp
floorplan: $(FLU_BUILD)/2_floorplan.stamp
scan: $(FLU_BUILD)/3_scan.stamp
global-place: $(FLU_BUILD)/4_global_place.stamp
stitch: $(FLU_BUILD)/4_stitch.stamp
spares: $(FLU_BUILD)/4_spares.stamp
place: $(FLU_BUILD)/5_place.stamp

$(FLU_BUILD)/0_kit.stamp: FORCE
	$(call run_stage,$@,$(KIT_KEY),$(MAKE) --no-print-directory -f flow/flow.mk FLU_BUILD=$(FLU_BUILD) kit-copies)

.PHONY: kit-copies
kit-copies:
	mkdir -p $(KIT)
	for m in $(SRAM_MACROS); do \
	    sed -e '$(LIB_EDIT)' $(SRAM_DIR)/lib/$${m}_TT_1p8V_25C.lib > $(KIT)/$${m}_TT_1p8V_25C.lib; \
	    sed -e '$(LEF_EDIT)' -e '$(LEF_VERSION)' -e '/^NAMESCASESENSITIVE/d' $(SRAM_DIR)/lef/$${m}.lef > $(KIT)/$${m}.lef; \
	    ! grep -q 'max_transition *: *0.04' $(KIT)/$${m}_TT_1p8V_25C.lib; \
	    grep -q ANTENNAGATEAREA $(KIT)/$${m}.lef; \
	done

$(FLU_BUILD)/1_synth.stamp: FORCE $(FLU_BUILD)/0_kit.stamp
	@mkdir -p $(FLU_BUILD)/synth
	$(call run_stage,$@,$(SYNTH_KEY),yosys -c flow/synth.tcl)

$(FLU_BUILD)/2_floorplan.stamp: FORCE $(FLU_BUILD)/1_synth.stamp
	$(call run_stage,$@,$(FLOORPLAN_KEY),$(OPENROAD) flow/floorplan.tcl)

$(FLU_BUILD)/3_scan.stamp: FORCE $(FLU_BUILD)/2_floorplan.stamp
	$(call run_stage,$@,$(SCAN_KEY),$(OPENROAD) flow/scan.tcl)

$(FLU_BUILD)/4_global_place.stamp: FORCE $(FLU_BUILD)/3_scan.stamp
	$(call run_stage,$@,$(GPL_KEY),$(OPENROAD) flow/global_place.tcl)

# scan chains by location, with lockup latches between domains
$(FLU_BUILD)/4_stitch.stamp: FORCE $(FLU_BUILD)/4_global_place.stamp
	$(call run_stage,$@,$(STITCH_KEY),$(OPENROAD) flow/scan_stitch.tcl)

# fixed spare groups beside the register clusters, outside the chains
$(FLU_BUILD)/4_spares.stamp: FORCE $(FLU_BUILD)/4_stitch.stamp
	$(call run_stage,$@,$(SPARES_KEY),{ $(OPENROAD) flow/spares.tcl && $(call spare_listing,4_spares); })

$(FLU_BUILD)/5_place.stamp: FORCE $(FLU_BUILD)/4_spares.stamp
	$(call run_stage,$@,$(PLACE_KEY),{ $(OPENROAD) flow/place.tcl && $(call spare_listing,5_place); })

# checks of the placed design
CHECK_ODB ?= $(FLU_BUILD)/4_spares.odb
UNMATCHED := not found\.$$|no valid objects

check-constraints: $(FLU_BUILD)/4_spares.stamp
	@for mode in func shift; do \
	    log=$(FLU_BUILD)/logs/check_constraints_$$mode.log; \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SDC=constraints/flu_$$mode.sdc $(OPENROAD) flow/check_constraints.tcl > $$log 2>&1 \
	        || { tail -30 $$log; exit 1; }; \
	    if grep -E '$(UNMATCHED)' $$log; then echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	    grep -E '^(unstitched|constraints clean)' $$log; \
	done

# The bad constraints name a port that does not exist and leave every output without a delay.
# The target succeeds only when the check fails on both.
check-constraints-bad: $(FLU_BUILD)/4_spares.stamp
	@log=$(FLU_BUILD)/logs/check_constraints_bad.log; \
	if CHECK_ODB=$(CHECK_ODB) CHECK_SDC=tests/cases/constraints_bad.sdc $(OPENROAD) flow/check_constraints.tcl \
	        > $$log 2>&1; then \
	    echo "the constraint check passed bad constraints"; exit 1; \
	fi; \
	grep -E '$(UNMATCHED)' $$log || { echo "not caught: a name that matches nothing"; exit 1; }; \
	grep 'unconstrained endpoints' $$log || { echo "not caught: unconstrained endpoints"; exit 1; }; \
	echo "the constraint check failed on the bad constraints, as it must"

flow-early: $(FLU_BUILD)/4_spares.stamp
	signoff run signoff/flu.toml --early $(CHECK_ODB) --out build/signoff/flu.early

check-floorplan: $(FLU_BUILD)/4_spares.stamp
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/check_floorplan.tcl > $(FLU_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|NOTE)|Error' $(FLU_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|NOTE|floorplan check)|utilization' $(FLU_BUILD)/logs/check_floorplan.log

# The bad floorplan turns a tile macro onto its neighbour, moves one record macro off the grid
# and the other out of the core, floats a supply pin, moves a compare pin to the wrong edge,
# drops a soft blockage and stitches chains that differ by six flops; the bad settings halve the
# chains and route on met6.
# The target succeeds only when the check fails on each of these.
BAD_FLOORPLAN := $(FLU_BUILD)/check_bad/floorplan_bad.odb
BAD_ITEMS := overlap/g_tile rotation/g_tile grid/u_record_buffer.u_ram_high core/u_record_buffer.u_ram_low \
    supply pins blockage/column/north scan_chains chain_balance signal_layers

check-floorplan-bad: $(FLU_BUILD)/4_stitch.stamp
	@mkdir -p $(dir $(BAD_FLOORPLAN))
	@CHECK_SOURCE_ODB=$(FLU_BUILD)/4_global_place.odb CHECK_ODB=$(BAD_FLOORPLAN) \
	    $(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLU_BUILD)/logs/floorplan_bad.log 2>&1 \
	    || { tail -20 $(FLU_BUILD)/logs/floorplan_bad.log; exit 1; }
	@if CHECK_ODB=$(BAD_FLOORPLAN) SCAN_CHAINS=8 MAX_ROUTING_LAYER=met6 $(OPENROAD) flow/check_floorplan.tcl \
	        > $(FLU_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	@for item in $(BAD_ITEMS); do \
	    grep -q "^FAIL $$item" $(FLU_BUILD)/logs/check_floorplan_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep '^FAIL' $(FLU_BUILD)/logs/check_floorplan_bad.log
	@echo "the floorplan check failed on the bad floorplan, as it must"

# picture of the placed layout for the README
flow-image: $(FLU_BUILD)/5_place.stamp
	IMAGE_ODB=$(FLU_BUILD)/5_place.odb IMAGE_PNG=runs/flu_placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/layout_image.tcl > $(FLU_BUILD)/logs/layout_image.log 2>&1 \
	    || { tail -20 $(FLU_BUILD)/logs/layout_image.log; exit 1; }
	@test -s runs/flu_placed.png

ci-flow: check-constraints
	$(MAKE) --no-print-directory flow-early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-scan
