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
eco-synth: eco-source
	@$(MAKE) --no-print-directory -f flow/flow.mk FLU_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json \
	    $(ECO_BUILD)/1_synth.stamp

# The change starts from a rebuild of release 1.2 only after every stage of it equals the released
# checksums. The patch is then connected on the routed database, its nets are routed in a session
# of their own with every other net held as special wiring, and the routed patch nets are spliced
# back. The stage fails while the patch routing leaves a violation.
ECO_OPENROAD_PY := openroad -python -no_splash -exit
ECO_OUTPUTS := 1_patched.odb 1_patched.def 2_patch_routed.def final.odb final.def final.v final_supplies.v final.gds

.PHONY: eco-synth eco1

eco1: $(FLU_BUILD)/10_views.stamp eco-synth
	@$(MAKE) --no-print-directory rebuild-check
	@rm -f $(addprefix $(ECO_BUILD)/,$(ECO_OUTPUTS)) $(ECO_BUILD)/reports/stage_checksums.txt
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) ECO_GATES=eco/drop_summary.gates $(ECO_OPENROAD_PY) eco/eco1_patch.py \
	    > $(ECO_BUILD)/logs/eco1_patch.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_patch.log; exit 1; }
	@grep '^patch:' $(ECO_BUILD)/logs/eco1_patch.log
	ECO_BUILD=$(ECO_BUILD) $(ECO_OPENROAD_PY) eco/eco1_route.py \
	    > $(ECO_BUILD)/logs/eco1_route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_route.log; exit 1; }
	@grep -E '^held|Number of violations|ANT-000[12]' $(ECO_BUILD)/logs/eco1_route.log | tail -4
	@[ ! -s $(ECO_BUILD)/reports/patch_drc.rpt ] || { echo "the patch routing left violations: $(ECO_BUILD)/reports/patch_drc.rpt"; exit 1; }
	ECO_BUILD=$(ECO_BUILD) $(ECO_OPENROAD_PY) eco/eco1_splice.py \
	    > $(ECO_BUILD)/logs/eco1_splice.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_splice.log; exit 1; }
	@grep '^spliced' $(ECO_BUILD)/logs/eco1_splice.log
	klayout -zz -rd design=flu -rd def_file=$(ECO_BUILD)/final.def -rd tech_file=$(FLU_BUILD)/final.lyt \
	    -rd gds_files=$$(echo $(SC_GDS) $(SRAM_GDS) | tr ' ' ',') -rd out_file=$(ECO_BUILD)/final.gds \
	    -r flow/stream_gds.py > $(ECO_BUILD)/logs/eco1_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco1_gds.log; exit 1; }
	@for file in $(ECO_OUTPUTS); do \
	    case $$file in *.spef) digest=$$(sed '/^\*DATE /d' $(ECO_BUILD)/$$file | sha256sum) ;; *) digest=$$(sha256sum < $(ECO_BUILD)/$$file) ;; esac; \
	    echo "eco1 $${digest%% *} $$file"; \
	done > $(ECO_BUILD)/reports/stage_checksums.txt
	@echo "ECO 1 layout written: $(ECO_BUILD)/final.odb"
