# ==============================================================================
# handoff.mk: release 2.1 hand-off views held to release 2.0's
# ==============================================================================

# The views of the ECO's layout go to a folder of their own, next to release
# 2.0's views of the finished layout, which are the reference. The ECO's own
# sign-off run is the one that check-handoff-eco holds them to.
ECO_HANDOFF         ?= $(BUILD)/handoff_eco
ECO_REFERENCE       ?= $(BUILD)/handoff
ECO_SIGNOFF         ?= $(BUILD)/signoff-eco
ECO_ABSTRACT_DIR    ?= $(CHECK_DIR)/abstract_eco
ECO_EXPECTED         = eco/abstract_expected.txt
ECO_PORT             = $(shell sed -n 's/^set eco_port *{\(.*\)}/\1/p' eco/settings.tcl)

# Coupling to scan_out[15]'s new wire moves the model capacitance of its
# neighbours on the north side by up to 1.5 fF, while a port whose own wire
# changes moves by hundreds (scan_out[15] by 237 fF). A pin that is not
# listed may move by up to 10 fF.
ECO_CAPACITANCE_TOLERANCE = 0.01

ECO_SDC_NAMES        = $(foreach mode,$(HANDOFF_MODES),bayard_bf_$(mode).sdc)
ECO_SDC              = $(addprefix $(ECO_HANDOFF)/,$(ECO_SDC_NAMES))
ECO_MODELS           = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bayard_bf_$(mode)_$(corner).lib))
ECO_ABSTRACT_COMPARE = $(PYTHON) scripts/compare_abstract.py --reference-lef $(ECO_REFERENCE)/bayard_bf.lef \
                       --reference-sdc $(addprefix $(ECO_REFERENCE)/,$(ECO_SDC_NAMES)) \
                       --identical-sdc --expected $(ECO_EXPECTED)
ECO_LIBERTY_COMPARE  = $(PYTHON) scripts/compare_liberty.py --reference-dir $(ECO_REFERENCE) \
                       --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
                       --expected $(ECO_EXPECTED) --tolerance $(ECO_CAPACITANCE_TOLERANCE)

.PHONY: handoff-eco-views check-handoff-eco check-abstract-eco check-abstract-eco-negative

# ------------------------------------------------------------------------------
# Views and their check
# ------------------------------------------------------------------------------

# Views of the ECO's layout as it stands, so make metal-eco comes first.
handoff-eco-views:
	@$(MAKE) --no-print-directory handoff-views HANDOFF_STAGE=metal_eco HANDOFF=$(ECO_HANDOFF)

check-handoff-eco:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_STAGE=metal_eco HANDOFF=$(ECO_HANDOFF) \
	    HANDOFF_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_CHECK_DIR=$(CHECK_DIR)/handoff_eco

# ------------------------------------------------------------------------------
# Comparison with release 2.0
# ------------------------------------------------------------------------------

# A drop-in: outline, pins, supply pins, obstructions and the constraints of
# every mode equal release 2.0's, the models keep their arcs, and the
# antenna figures and model capacitances differ exactly as listed. The
# reference views must hold the netlist of release 2.0's finished layout.
check-abstract-eco:
	@test -n '$(ECO_PORT)' || { echo "check-abstract-eco: no eco_port in eco/settings.tcl"; exit 2; }
	@cmp -s $(ECO_REFERENCE)/bayard_bf.v $(BUILD)/finish/bayard_bf.v || { \
	    echo "check-abstract-eco: cannot run, $(ECO_REFERENCE) does not hold the views of $(BUILD)/finish"; exit 2; }
	@mkdir -p $(ECO_ABSTRACT_DIR)
	@status=0; \
	$(ECO_ABSTRACT_COMPARE) --lef $(ECO_HANDOFF)/bayard_bf.lef --sdc $(ECO_SDC) \
	    --report $(ECO_ABSTRACT_DIR)/report.txt || status=$$?; \
	$(ECO_LIBERTY_COMPARE) --dir $(ECO_HANDOFF) --pin '$(ECO_PORT)' --report $(ECO_ABSTRACT_DIR)/liberty.txt || { \
	    result=$$?; [ $$result -gt $$status ] && status=$$result; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------------------------

# Release 2.1's own views must pass first, or the faults would prove nothing.
# Each case plants one fault in a copy of release 2.1's abstract or models,
# or takes release 2.0's own as release 2.1's, and names the report line that
# it must fail with. Release 2.1's capture constraints, relaxed by false paths
# and a changed case value, must fail as well.
ECO_NEGATIVE       = $(ECO_ABSTRACT_DIR)/negative
ECO_ABSTRACT_CASES = eco/abstract_faults.txt
ECO_LIBERTY_CASES  = eco/liberty_faults.txt

check-abstract-eco-negative:
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)/sdc $(ECO_NEGATIVE)/models
	@$(ECO_ABSTRACT_COMPARE) --lef $(ECO_HANDOFF)/bayard_bf.lef --sdc $(ECO_SDC) > $(ECO_NEGATIVE)/unchanged.txt; \
	status=$$?; if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|^compare_abstract' $(ECO_NEGATIVE)/unchanged.txt; \
	    echo "check-abstract-eco-negative: FAIL, release 2.1's abstract does not pass (exit $$status)"; exit 2; fi; \
	grep '^expected differences' $(ECO_NEGATIVE)/unchanged.txt; echo "abstract: release 2.1's passes"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(ECO_ABSTRACT_CASES) | { status=0; \
	while IFS='|' read -r name source changes expected; do \
	    name=$$(echo $$name); source=$$(echo $$source); expected=$$(echo $$expected); \
	    case $$source in eco) lef=$(ECO_HANDOFF)/bayard_bf.lef;; reference) lef=$(ECO_REFERENCE)/bayard_bf.lef;; \
	        *) echo "$$name: no abstract $$source"; exit 2;; esac; \
	    $(PYTHON) scripts/abstract_variant.py $$lef $$changes -o $(ECO_NEGATIVE)/$$name.lef || exit 2; \
	    $(ECO_ABSTRACT_COMPARE) --lef $(ECO_NEGATIVE)/$$name.lef --sdc $(ECO_SDC) > $(ECO_NEGATIVE)/$$name.txt; \
	    result=$$?; \
	    if [ $$result -eq 1 ] && grep -qF -- "$$expected" $(ECO_NEGATIVE)/$$name.txt; then \
	        echo "$$name: fails with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-eco-negative: FAIL"; exit 1; }

	@cp $(ECO_SDC) $(ECO_NEGATIVE)/sdc/
	@cat tests/cases/abstract/relaxed_capture.sdc >> $(ECO_NEGATIVE)/sdc/bayard_bf_capture.sdc
	@$(ECO_ABSTRACT_COMPARE) --lef $(ECO_HANDOFF)/bayard_bf.lef --sdc $(addprefix $(ECO_NEGATIVE)/sdc/,$(ECO_SDC_NAMES)) \
	    > $(ECO_NEGATIVE)/relaxed_capture.txt; status=$$?; \
	expected='FAIL constraints bayard_bf_capture: not identical'; \
	if [ $$status -eq 1 ] && grep -qF "$$expected" $(ECO_NEGATIVE)/relaxed_capture.txt; then \
	    echo "relaxed_capture: fails with '$$expected'"; \
	else echo "relaxed_capture: exit $$status"; echo "check-abstract-eco-negative: FAIL"; exit 1; fi

	@$(ECO_LIBERTY_COMPARE) --dir $(ECO_HANDOFF) > $(ECO_NEGATIVE)/models/unchanged.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|cannot run' $(ECO_NEGATIVE)/models/unchanged.txt; \
	    echo "check-abstract-eco-negative: FAIL, release 2.1's timing models do not pass (exit $$status)"; exit 2; fi; \
	echo "models: release 2.1's pass"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(ECO_LIBERTY_CASES) | { status=0; \
	while IFS='|' read -r name source model changes code expected; do \
	    name=$$(echo $$name); source=$$(echo $$source); model=$$(echo $$model); code=$$(echo $$code); \
	    expected=$$(echo $$expected); \
	    case $$source in eco) models=$(ECO_HANDOFF);; reference) models=$(ECO_REFERENCE);; \
	        *) echo "$$name: no models $$source"; exit 2;; esac; \
	    mkdir -p $(ECO_NEGATIVE)/models/$$name; \
	    for view in $(ECO_MODELS); do cp $$models/$$view $(ECO_NEGATIVE)/models/$$name/ || exit 2; done; \
	    if [ -n "$$model" ]; then \
	        $(PYTHON) scripts/liberty_variant.py $$models/$$model.lib $$changes \
	            -o $(ECO_NEGATIVE)/models/$$name/$$model.lib || exit 2; fi; \
	    $(ECO_LIBERTY_COMPARE) --dir $(ECO_NEGATIVE)/models/$$name > $(ECO_NEGATIVE)/models/$$name.txt; result=$$?; \
	    if [ $$result -eq $$code ] && grep -qF -- "$$expected" $(ECO_NEGATIVE)/models/$$name.txt; then \
	        echo "$$name: exit $$result with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-eco-negative: FAIL"; exit 1; }
	@echo "check-abstract-eco-negative: PASS"
