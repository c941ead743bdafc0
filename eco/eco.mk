# ==============================================================================
# eco.mk: release 2.1, a metal-only functional ECO on release 2.0
# ==============================================================================
#
# Release 2.0's RTL, bench, model and cases stay as they are, so that make
# still builds its routed database. The RTL and verification changes of 2.1
# are patches in eco/, applied here to a copy in $(ECO_SRC); the copy is
# synthesized on its own for the proofs, and the ECO stage changes 2.0's
# routed database in metal alone.

ECO_SRC      = $(BUILD)/eco_src
ECO_SYNTH    = $(BUILD)/eco_synth
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(RTL) $(wildcard tb/*.sv tb/*.f tb/*.rst) $(wildcard model/*.py model/*.rst) \
               $(shell find tests/cases tests/unit/model -type f | sort)
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-src eco-synth

$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) eco/eco.mk $(ECO_SOURCES),))

# The copy: rtl/, tb/, model/, tests/cases/ and the model's unit test as
# committed, then every patch of eco/ in name order. The cases are then
# written again by the patched model, into the copy.
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(STAMP)/eco_src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/unit
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@cp -r tests/unit/model $(ECO_SRC)/tests/unit/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-src: patch leftovers"; exit 1; } || true
	@python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_SRC)/cases.log 2>&1 || { cat $(ECO_SRC)/cases.log; exit 1; }
	@echo "$(ECO_PATCHES)" > $@

# The patched RTL synthesized on its own, with the same script and
# constraints as release 2.0's netlist.
$(eval $(call content_stamp,eco_synth,tools/synth.tcl tools/tools.mk $(SDC_FUNC),$(ECO_SRC)/applied))

eco-synth: $(ECO_SYNTH)/bayard_bf.v
$(ECO_SYNTH)/bayard_bf.v: $(STAMP)/eco_synth.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(@D) $(SDC_FUNC) $(ECO_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false); \
	echo "eco_synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@cat $(@D)/cells_by_unit.rpt

# ------------------------------------------------------------------------------
# Bench and model test of the copy
# ------------------------------------------------------------------------------

ECO_BENCH     = $(BUILD)/eco_bench
ECO_TB        = $(ECO_SRC)/tb/axis_check.sv $(ECO_SRC)/tb/bayard_tb.sv
ECO_CASES     = +cases=$(ECO_SRC)/tests/cases
ECO_PLUSARGS  = python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'

.PHONY: eco-bench eco-bench-lanes eco-bench-negative eco-unit

# The bench of the copy on an RTL folder: $(call eco_bench_build,FOLDER,RTL FOLDER)
define eco_bench_build
	@mkdir -p $(1)
	@verilator $(BENCH_FLAGS) -o bench --Mdir $(1) -I$(2) $(patsubst $(ECO_SRC)/rtl/%,$(2)/%,$(ECO_RTL)) \
	    $(MACRO_MODELS) $(KIT_MODELS) $(ECO_TB) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
endef

$(ECO_BENCH)/lanes4/bench: $(ECO_SRC)/applied
	$(call eco_bench_build,$(@D),$(ECO_SRC)/rtl)

eco-bench: $(ECO_BENCH)/lanes4/bench
	@$(ECO_PLUSARGS) | sed 's|$$| $(ECO_CASES)|' > $(ECO_BENCH)/lanes4/runs.txt
	$(call bench_runs,$<,$(ECO_BENCH)/lanes4,)

# Every run at eight lanes, from a copy of the patched top
$(ECO_BENCH)/lanes8/bayard_bf.sv: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@sed 's/parameter int LANES = 4/parameter int LANES = 8/' $(ECO_SRC)/rtl/bayard_bf.sv > $@
	@grep -q 'parameter int LANES = 8' $@

$(ECO_BENCH)/lanes8/bench: $(ECO_BENCH)/lanes8/bayard_bf.sv
	@verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -I$(ECO_SRC)/rtl $(filter-out $(ECO_SRC)/rtl/bayard_bf.sv,$(ECO_RTL)) $< \
	    $(MACRO_MODELS) $(KIT_MODELS) $(ECO_TB) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

eco-bench-lanes: $(ECO_BENCH)/lanes8/bench
	@$(ECO_PLUSARGS) | sed 's|$$| $(ECO_CASES)|' > $(ECO_BENCH)/lanes8/runs.txt
	$(call bench_runs,$<,$(ECO_BENCH)/lanes8, at LANES = 8)

eco-unit: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/tests/unit/model/test_model.py

# ------------------------------------------------------------------------------
# Negative runs
# ------------------------------------------------------------------------------

# Each run of eco/negative_runs.txt must end in BENCH FAIL with its message,
# on release 2.0's RTL, on the copy, or on the copy with one fault.
ECO_NEGATIVE = $(BUILD)/eco_negative
ECO_FAULTS   = $(basename $(notdir $(wildcard eco/faults/*.patch)))

$(ECO_NEGATIVE)/release_20/bench: $(ECO_SRC)/applied $(RTL)
	$(call eco_bench_build,$(@D),rtl)

$(ECO_NEGATIVE)/%/bench: eco/faults/%.patch $(ECO_SRC)/applied
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@cp -r $(ECO_SRC)/rtl $(@D)/src/
	@patch -s -p1 -d $(@D)/src < $< || { echo "eco-bench-negative: $< does not apply"; exit 1; }
	$(call eco_bench_build,$(@D),$(@D)/src/rtl)

eco-bench-negative: eco/negative_runs.txt $(ECO_BENCH)/lanes4/bench \
                    $(foreach variant,release_20 $(ECO_FAULTS),$(ECO_NEGATIVE)/$(variant)/bench)
	@status=0; runs=0; \
	while IFS='|' read -r variant args message; do \
	    variant=$$(echo $$variant); \
	    case "$$variant" in ''|'#'*) continue;; esac; \
	    args=$$(echo $$args); message=$$(echo "$$message" | sed 's/^ *//; s/ *$$//'); \
	    bench=$(ECO_NEGATIVE)/$$variant/bench; \
	    [ "$$variant" = copy ] && bench=$(ECO_BENCH)/lanes4/bench; \
	    log=$(ECO_NEGATIVE)/$$variant$$(echo " $$args" | sed 's/ +/_/g; s/[^A-Za-z0-9_=.-]/_/g').log; \
	    $$bench $$args $(ECO_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    result=$$(grep -m1 '^BENCH \|%Error' $$log); runs=$$((runs + 1)); \
	    if echo "$$result" | grep -q '^BENCH FAIL' && echo "$$result" | grep -qF -- "$$message"; then \
	        echo "pass: $$variant $$args fails as expected: $$result"; \
	    else \
	        echo "FAIL: $$variant $$args ended with: $${result:-no verdict, log $$log}"; status=1; \
	    fi; \
	done < eco/negative_runs.txt; \
	[ $$runs -gt 0 ] || { echo "FAIL: eco/negative_runs.txt lists no run"; status=1; }; \
	exit $$status
