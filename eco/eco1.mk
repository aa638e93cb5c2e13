# ECO 1: the DROPPED status bit as a metal-only change on the release 1.2 layout

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source ci-eco1

# patched copy of the RTL, model, bench and interface specification
# design.json names its files from the project's root, so the copy's paths are rewritten to it.
eco-source:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/doc
	@cp -r rtl model tb $(ECO_SRC)/
	@cp doc/interface.rst $(ECO_SRC)/doc/
	@cp design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg root $(ECO_SRC)/ \
	    '.files |= map($$root + .) | .bench.files |= map($$root + .) | .spec = $$root + .spec | .model = $$root + .model' \
	    $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.tmp
	@mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json
	@echo "patched sources in $(ECO_SRC): $(notdir $(ECO_PATCHES))"

# the patched copy's design check and bench, as CI runs them
ci-eco1: eco-source
	signoff run signoff/flu_eco1.toml --only lock,design,bench -j 4 --out build/signoff/flu_eco1.ci

# patched RTL, synthesized as release 1.2's RTL is
# RTL_FILES comes from the calling make's environment, so it is given again here.
eco-synth: eco-source
	@$(MAKE) --no-print-directory -f flow/flow.mk FLU_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json \
	    RTL_FILES="$$(jq -r '.files[]' $(ECO_SRC)/design.json | tr '\n' ' ')" $(ECO_BUILD)/1_synth.stamp
	@grep -q 'dropped_q' $(ECO_BUILD)/synth/flu.v || { echo "$(ECO_BUILD)/synth/flu.v lacks the patched registers"; exit 1; }

# The change starts from a rebuild of release 1.2 only after every stage of it equals the released
# checksums. The patch is then connected on the routed database, its nets are routed in a session
# of their own with every other net held as special wiring, and the routed patch nets are spliced
# back. The stage fails while the patch routing leaves a violation.
ECO_OPENROAD_PY := openroad -python -no_splash -exit
ECO_OUTPUTS := 1_patched.odb 1_patched.def 2_patch_routed.def final.odb final.def final.v final_supplies.v final.gds \
    views/flu.gds views/flu.v views/flu_supplies.v views/flu_ff_n40C_1v95.spef views/flu_ss_100C_1v60.spef \
    views/flu_tt_025C_1v80.spef readback/flu_top.v

.PHONY: eco-synth eco1

eco1: $(FLU_BUILD)/10_views.stamp eco-synth
	@$(MAKE) --no-print-directory rebuild-check
	@rm -f $(addprefix $(ECO_BUILD)/,$(ECO_OUTPUTS) kept_vias.txt branch_nets.txt) $(ECO_BUILD)/reports/stage_checksums.txt
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) ECO_GATES=eco/drop_summary.gates $(ECO_OPENROAD_PY) eco/eco1_patch.py \
	    > $(ECO_BUILD)/logs/eco1_patch.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_patch.log; exit 1; }
	@grep '^patch:' $(ECO_BUILD)/logs/eco1_patch.log
	ECO_BUILD=$(ECO_BUILD) $(ECO_OPENROAD_PY) eco/eco1_route.py \
	    > $(ECO_BUILD)/logs/eco1_route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_route.log; exit 1; }
	@grep -E '^(held|kept|branches|routing report)' $(ECO_BUILD)/logs/eco1_route.log
	@[ ! -s $(ECO_BUILD)/reports/patch_drc.rpt ] || { echo "the patch routing left violations: $(ECO_BUILD)/reports/patch_drc.rpt"; exit 1; }
	ECO_BUILD=$(ECO_BUILD) $(ECO_OPENROAD_PY) eco/eco1_splice.py \
	    > $(ECO_BUILD)/logs/eco1_splice.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_splice.log; exit 1; }
	@grep -E '^(met1 stubs|second vias|spliced)' $(ECO_BUILD)/logs/eco1_splice.log
	klayout -zz -rd design=flu -rd def_file=$(ECO_BUILD)/final.def -rd tech_file=$(FLU_BUILD)/final.lyt \
	    -rd gds_files=$$(echo $(SC_GDS) $(SRAM_GDS) | tr ' ' ',') -rd out_file=$(ECO_BUILD)/final.gds \
	    -r flow/stream_gds.py > $(ECO_BUILD)/logs/eco1_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_gds.log; exit 1; }
	@$(MAKE) --no-print-directory -f flow/flow.mk -f flow/pd.mk FLU_BUILD=$(ECO_BUILD) view-files \
	    > $(ECO_BUILD)/logs/eco1_views.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/eco1_views.log; exit 1; }
	@grep -E '^(views|FAIL)' $(ECO_BUILD)/logs/eco1_views.log
	@for file in $(ECO_OUTPUTS); do \
	    case $$file in *.spef) digest=$$(sed '/^\*DATE /d' $(ECO_BUILD)/$$file | sha256sum) ;; *) digest=$$(sha256sum < $(ECO_BUILD)/$$file) ;; esac; \
	    echo "eco1 $${digest%% *} $$file"; \
	done > $(ECO_BUILD)/reports/stage_checksums.txt
	@echo "ECO 1 layout written: $(ECO_BUILD)/final.odb"

# sign-off of ECO 1
# The sign-off run reads the patched synthesis, the ECO database and its GDS, so it runs beside the
# own reports of the ECO layout; its log is printed when all have ended.
ECO_SIGNOFF_OUT := build/signoff/flu_eco1
ECO_SIGNOFF_LOG := $(ECO_BUILD)/logs/signoff_run.log

.PHONY: signoff-eco1

signoff-eco1:
	@$(MAKE) --no-print-directory eco1
	@failed=""; rm -f $(ECO_SIGNOFF_LOG).status; \
	{ signoff run signoff/flu_eco1.toml -j 8 --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_LOG) 2>&1; echo $$? > $(ECO_SIGNOFF_LOG).status; } & \
	$(MAKE) --no-print-directory eco1-own-reports || failed="$$failed eco1-own-reports"; \
	$(MAKE) --no-print-directory eco-reports || failed="$$failed eco-reports"; \
	wait; cat $(ECO_SIGNOFF_LOG); \
	[ "$$(cat $(ECO_SIGNOFF_LOG).status 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all sign-off checks and reports of ECO 1 passed or are pending"

# the ECO's stage checksums against the committed ones
ECO_RELEASED_CHECKSUMS := signoff/eco1_checksums.txt

.PHONY: eco1-rebuild-check

eco1-rebuild-check:
	@$(PYTHON) scripts/compare_checksums.py $(ECO_RELEASED_CHECKSUMS) $(ECO_BUILD)/reports/stage_checksums.txt
