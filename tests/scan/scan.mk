FLU_BUILD ?= build/flu
SCAN_THREADS := 4
SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads $(SCAN_THREADS)

SCAN_ODB ?= $(FLU_BUILD)/4_spares.odb
SCAN_LISTING ?= $(FLU_BUILD)/reports/scan_chains.txt
SCAN_SIM_DIR := $(FLU_BUILD)/scan_sim
SCAN_SIM_GOOD := $(SCAN_SIM_DIR)/$(basename $(notdir $(SCAN_ODB)))
SCAN_BAD_ODB := $(FLU_BUILD)/check_bad/scan_bad.odb
SCAN_LOGS := $(FLU_BUILD)/logs

SCAN_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_MODELS := tests/scan/clock_gate_cells.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Lag of clk_pat, clk_drain and hclk behind the test clock in ns. Between the two skewed runs
# every hop between domains is once taken from an earlier clock into a later one.
SCAN_SKEWS := 0,0,0 0,5,10 10,5,0

.PHONY: scan-sim scan-sim-bad check-scan check-scan-bad scan-bad-database

# netlist of a database, cells from Liberty, the bench from the chain listing
# The C++ is compiled without optimization, which halves the build, and a shift run still
# takes under two seconds.
define scan_build
	@rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); \
	SCAN_ODB=$(1) SCAN_NETLIST=$(2)/flu.v $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(2)/netlist.log 2>&1 \
	    || { tail -20 $(2)/netlist.log; exit 1; }; \
	yosys -q -l $(2)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); write_verilog -noattr $(2)/cells.v" \
	    > /dev/null || { tail -20 $(2)/cells.log; exit 1; }; \
	$(or $(PYTHON_EXE),python3) tests/scan/scan_tb.py $(SCAN_LISTING) tests/scan/scan_tb.sv.in $(2)/scan_tb.sv || exit 1; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -j $(SCAN_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir $(2)/obj -o scan_sim \
	    $(2)/scan_tb.sv $(2)/flu.v $(2)/cells.v $(SCAN_MODELS) > $(2)/verilator.log 2>&1 \
	    || { grep -E '%Error' $(2)/verilator.log | head -20; tail -5 $(2)/verilator.log; exit 1; }; \
	echo "$(1): netlist and simulator built in $$(( $$(date +%s) - start )) s"
endef

# one shift run for each skew, logs in the simulator's folder
define scan_runs
	@for skew in $(SCAN_SKEWS); do \
	    set -- $$(echo $$skew | tr , ' '); \
	    start=$$(date +%s%N); \
	    $(2)/obj/scan_sim +skew_pat=$$1 +skew_drain=$$2 +skew_hclk=$$3 > $(2)/shift_$$1_$$2_$$3.log 2>&1; \
	    echo "$$?" > $(2)/shift_$$1_$$2_$$3.status; \
	    echo "skew $$skew ns: $$(grep -E '^SCAN (PASS|FAIL)' $(2)/shift_$$1_$$2_$$3.log || echo 'no verdict')," \
	        "$$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done
endef

scan-sim: $(SCAN_ODB) $(SCAN_LISTING)
	$(call scan_build,$(SCAN_ODB),$(SCAN_SIM_GOOD))
	$(call scan_runs,$(SCAN_ODB),$(SCAN_SIM_GOOD))
	@grep -E '^chain [0-9]+:' $(SCAN_SIM_GOOD)/shift_0_0_0.log || { echo "no chain reported"; exit 1; }
	@for log in $(SCAN_SIM_GOOD)/shift_*.log; do \
	    if [ "$$(cat $${log%.log}.status)" != 0 ] || [ "$$(grep -c '^SCAN PASS$$' $$log)" != 1 ] || grep -q FAIL $$log; then \
	        grep -E 'FAIL|Error' $$log; echo "$$log: the shift failed"; exit 1; \
	    fi; \
	done
	@echo "every chain shifts correctly"

# The bad database breaks chain 5, shortens chain 9 by one flop, removes one lockup latch, splits
# a synchronizer, leaves one flop of chain 12 without scan_en and adds a lockup latch inside a
# domain of chain 7 (tests/cases/scan_bad.tcl).
scan-bad-database: $(SCAN_ODB)
	@mkdir -p $(dir $(SCAN_BAD_ODB)) $(SCAN_LOGS)
	@CHECK_SOURCE_ODB=$(SCAN_ODB) CHECK_ODB=$(SCAN_BAD_ODB) $(SCAN_OPENROAD) tests/cases/scan_bad.tcl \
	    > $(SCAN_LOGS)/scan_bad.log 2>&1 || { tail -20 $(SCAN_LOGS)/scan_bad.log; exit 1; }

# The simulation must fail on chains 5, 9 and 12 in every run, and on the chain without its
# lockup latch in one of the skewed runs.
scan-sim-bad: scan-bad-database $(SCAN_LISTING)
	$(call scan_build,$(SCAN_BAD_ODB),$(SCAN_SIM_DIR)/bad)
	$(call scan_runs,$(SCAN_BAD_ODB),$(SCAN_SIM_DIR)/bad)
	@lockup=$$(sed -n 's/^lockup removed from chain //p' $(SCAN_LOGS)/scan_bad.log); \
	[ -n "$$lockup" ] || { echo "the bad database names no chain without its lockup latch"; exit 1; }; \
	for log in $(SCAN_SIM_DIR)/bad/shift_*.log; do \
	    if [ "$$(cat $${log%.log}.status)" = 0 ] || grep -q '^SCAN PASS$$' $$log; then \
	        echo "$$log: the shift passed a broken chain"; exit 1; \
	    fi; \
	    for chain in 5 9 12; do \
	        grep -q "^chain $$chain: .*FAIL$$" $$log || { echo "$$log: not caught: chain $$chain"; exit 1; }; \
	    done; \
	done; \
	grep -l "^chain $$lockup: .*FAIL$$" $(SCAN_SIM_DIR)/bad/shift_*.log \
	    || { echo "not caught: the missing lockup latch of chain $$lockup"; exit 1; }; \
	grep -h 'FAIL$$' $(SCAN_SIM_DIR)/bad/shift_*.log | sort | uniq -c
	@echo "the shift failed on the broken chains, as it must"

check-scan: $(SCAN_ODB)
	@mkdir -p $(SCAN_LOGS)
	@CHECK_ODB=$(SCAN_ODB) $(SCAN_OPENROAD) flow/check_scan.tcl > $(SCAN_LOGS)/check_scan.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(SCAN_LOGS)/check_scan.log; exit 1; }
	@grep -q '^scan check: 0 failed$$' $(SCAN_LOGS)/check_scan.log || { echo "the scan check gave no verdict"; exit 1; }
	@grep -E '^PASS (ports|membership|balance|synchronizers)|^scan check' $(SCAN_LOGS)/check_scan.log

SCAN_BAD_ITEMS := scan_enable chain/5 chain/9 membership balance synchronizers

check-scan-bad: scan-bad-database
	@if CHECK_ODB=$(SCAN_BAD_ODB) $(SCAN_OPENROAD) flow/check_scan.tcl > $(SCAN_LOGS)/check_scan_bad.log 2>&1; then \
	    echo "the scan check passed a bad database"; exit 1; \
	fi
	@for item in $(SCAN_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(SCAN_LOGS)/check_scan_bad.log || { echo "not caught: $$item"; exit 1; }; \
	done
	@grep -q '^FAIL lockups/[0-9]*: 0 lockup latches from' $(SCAN_LOGS)/check_scan_bad.log \
	    || { echo "not caught: a domain change without a lockup latch"; exit 1; }
	@grep -q '^FAIL lockups/7: lockup latch between' $(SCAN_LOGS)/check_scan_bad.log \
	    || { echo "not caught: a lockup latch inside one domain"; exit 1; }
	@grep '^FAIL' $(SCAN_LOGS)/check_scan_bad.log
	@echo "the scan check failed on the bad database, as it must"
