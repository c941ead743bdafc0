# ==============================================================================
# noise.mk: crosstalk noise on the clock and reset nets
# ==============================================================================

BUILD         ?= build
CHECK_DIR     ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

# The finished layout with the last routing stage's extraction, scaled to
# the corner. SPEF_DIR= takes the sign-off run's extraction of that corner
# instead. Both keep coupling capacitances, sign-off's from 0.1 fF up.
NOISE_DEF    ?= $(or $(DEF),$(BUILD)/finish/bayard_bf.def)
NOISE_CORNER ?= slow
NOISE_SPEF   ?= $(BUILD)/eco/bayard_bf.spef.$(NOISE_CORNER)
NOISE_DIR     = $(CHECK_DIR)/noise

.PHONY: noise noise-negative

# The table and the worst figures go to noise.rpt. The target fails when the
# run fails or a section of the report is missing.
noise:
	@mkdir -p $(NOISE_DIR)
	@start=$$(date +%s); \
	DEF=$(NOISE_DEF) CORNER=$(NOISE_CORNER) SPEF=$(if $(SPEF_DIR),,$(NOISE_SPEF)) SPEF_DIR=$(SPEF_DIR) \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/noise_report.tcl > $(NOISE_DIR)/noise.log 2>&1; \
	status=$$?; echo "noise $$(( $$(date +%s) - start )) s" > $(NOISE_DIR)/runtime.txt; \
	grep '^noise_report: ' $(NOISE_DIR)/noise.log; \
	sed -n '/^Noise table$$/,$$p' $(NOISE_DIR)/noise.log > $(NOISE_DIR)/noise.rpt; \
	if [ $$status -ne 0 ]; then tail -5 $(NOISE_DIR)/noise.log; echo "noise: FAIL, the report exited $$status"; exit 1; fi; \
	for section in '^Noise table$$' '^net +kind ' '^[^ ]+ +clock ' '^[^ ]+ +reset ' '^Worst figures$$' '^worst clock ' '^worst reset '; do \
	    grep -Eq "$$section" $(NOISE_DIR)/noise.rpt || { echo "noise: FAIL, no line like '$$section' in the report"; exit 1; }; \
	done; \
	sed -n '/^Worst figures$$/,$$p' $(NOISE_DIR)/noise.rpt; cat $(NOISE_DIR)/runtime.txt

# An extraction without couplings must fail the report.
noise-negative:
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory noise NOISE_SPEF=tests/cases/noise/grounded.spef CHECK_DIR=$(CHECK_DIR)/negative \
	    > $(CHECK_DIR)/noise_negative.log 2>&1; status=$$?; \
	grep -E '^noise(_report)?: ' $(CHECK_DIR)/noise_negative.log | awk '!seen[$$0]++'; \
	if [ $$status -ne 0 ] && grep -q 'no coupling capacitance' $(CHECK_DIR)/noise_negative.log; then \
	    echo "noise-negative: PASS, the report failed on an extraction without couplings"; \
	else echo "noise-negative: FAIL, make exited $$status"; exit 1; fi
