# ==============================================================================
# abstract.mk: abstract and port budgets held to release 1.3
# ==============================================================================

RELEASE_REFERENCE ?= 63e8490
RELEASE_DIR        = $(abspath $(BUILD))/release-reference
RELEASE_LEF        = $(RELEASE_DIR)/bayard_bf.lef
RELEASE_MODEL_DIR  = $(RELEASE_DIR)/models
RELEASE_MODELS     = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bayard_bf_$(mode)_$(corner).lib))

ABSTRACT_LEF      ?= $(BUILD)/handoff/bayard_bf.lef
# The modes handed off. The scan enable constraints serve the flow and an own
# check only, and are no mode of the block.
ABSTRACT_SDC      ?= constraints/bayard_bf_func.sdc constraints/bayard_bf_shift.sdc constraints/bayard_bf_capture.sdc
ABSTRACT_DIR      ?= $(BUILD)/checks/abstract

# Release 2.0 puts the same netlist on a smaller outline, so each side's pins
# may shift along it together, keeping release 1.3's gaps to one routing
# track. ABSTRACT_OUTLINE= gives the drop-in comparison instead, in which
# outline and pins must equal the reference's.
ABSTRACT_OUTLINE  ?= --new-outline

ABSTRACT_COMPARE   = $(PYTHON) scripts/compare_abstract.py --reference-lef $(RELEASE_LEF) \
                     --reference-sdc $(addprefix $(RELEASE_DIR)/src/constraints/,$(notdir $(ABSTRACT_SDC)))

# The timing models of every mode and corner, held to release 1.3's arcs
ABSTRACT_MODEL_DIR ?= $(BUILD)/handoff
LIBERTY_COMPARE    = $(PYTHON) scripts/compare_liberty.py --reference-dir $(RELEASE_MODEL_DIR) \
                     --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

.PHONY: abstract-reference check-abstract

# ------------------------------------------------------------------------------
# Release abstract
# ------------------------------------------------------------------------------

# The release tree is taken from git and laid out by its own make, up to its
# hand-off views. The tree is unpacked and laid out again only when the
# commit changes, and its abstract and timing models are copied out only
# after its make succeeded. A tree laid out before the models were compared
# has its views written again from its finished layout, with no stage rebuilt.
abstract-reference:
	@git rev-parse -q --verify '$(RELEASE_REFERENCE)^{commit}' > /dev/null || { \
	    echo "abstract-reference: commit $(RELEASE_REFERENCE) is not in this clone"; \
	    echo "abstract-reference: a shallow clone gets it by git fetch --unshallow"; \
	    exit 2; }
	@commit=$$(git rev-parse '$(RELEASE_REFERENCE)^{commit}'); \
	if [ "$$(cat $(RELEASE_DIR)/commit 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $(RELEASE_DIR); \
	    mkdir -p $(RELEASE_DIR)/src; \
	    git archive -o $(RELEASE_DIR)/src.tar $$commit && tar -xf $(RELEASE_DIR)/src.tar -C $(RELEASE_DIR)/src || exit 2; \
	    rm $(RELEASE_DIR)/src.tar; \
	    echo $$commit > $(RELEASE_DIR)/commit; \
	fi
	@if [ ! -s $(RELEASE_LEF) ]; then \
	    start=$$(date +%s); \
	    rm -rf $(RELEASE_MODEL_DIR); \
	    $(MAKE) --no-print-directory -C $(RELEASE_DIR)/src BUILD=$(RELEASE_DIR)/build THREADS=$(THREADS) \
	        handoff > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 2; }; \
	    cp $(RELEASE_DIR)/build/handoff/bayard_bf.lef $(RELEASE_LEF) || exit 2; \
	    echo "abstract-reference: built in $$(( $$(date +%s) - start )) s"; \
	fi
	@missing=; for model in $(RELEASE_MODELS); do test -s $(RELEASE_MODEL_DIR)/$$model || missing=1; done; \
	if [ -n "$$missing" ]; then \
	    start=$$(date +%s); \
	    written=1; for model in $(RELEASE_MODELS); do test -s $(RELEASE_DIR)/build/handoff/$$model || written=; done; \
	    if [ -z "$$written" ]; then \
	        $(MAKE) --no-print-directory -C $(RELEASE_DIR)/src BUILD=$(RELEASE_DIR)/build THREADS=$(THREADS) \
	            handoff-views > $(RELEASE_DIR)/views.log 2>&1 || { tail -20 $(RELEASE_DIR)/views.log; exit 2; }; \
	        cmp -s $(RELEASE_DIR)/build/handoff/bayard_bf.lef $(RELEASE_LEF) || { \
	            echo "abstract-reference: the views written again hold another abstract than $(RELEASE_LEF)"; \
	            exit 2; }; \
	    fi; \
	    mkdir -p $(RELEASE_MODEL_DIR) && \
	    cp $(addprefix $(RELEASE_DIR)/build/handoff/,$(RELEASE_MODELS)) $(RELEASE_MODEL_DIR)/ || exit 2; \
	    echo "abstract-reference: timing models in $$(( $$(date +%s) - start )) s"; \
	fi
	@echo "abstract-reference: $(RELEASE_LEF) and $(words $(RELEASE_MODELS)) timing models from $(RELEASE_REFERENCE)"

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

check-abstract: abstract-reference
	@mkdir -p $(ABSTRACT_DIR)
	@status=0; \
	$(ABSTRACT_COMPARE) $(ABSTRACT_OUTLINE) --lef $(ABSTRACT_LEF) --sdc $(ABSTRACT_SDC) \
	    --report $(ABSTRACT_DIR)/report.txt || status=$$?; \
	$(LIBERTY_COMPARE) --dir $(ABSTRACT_MODEL_DIR) --report $(ABSTRACT_DIR)/liberty.txt || { \
	    result=$$?; [ $$result -gt $$status ] && status=$$result; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------------------------

# The faults are planted in a copy of the release abstract on a smaller
# outline, with each side's pins shifted together in proportion. That copy
# must pass, or the faults would prove nothing. Each case names its changes
# and the report line that it must fail with. The capture constraints,
# relaxed by false paths and a changed case value, must fail as well.
# Release 1.3's timing models must pass against themselves, and each copy of
# them with one fault planted must fail with its exit code and report line.
ABSTRACT_NEGATIVE     = $(ABSTRACT_DIR)/negative
ABSTRACT_CASES        = tests/cases/abstract/outline_faults.txt
LIBERTY_CASES         = tests/cases/abstract/liberty_faults.txt
LIBERTY_NEGATIVE      = $(ABSTRACT_NEGATIVE)/models
ABSTRACT_TEST_OUTLINE = 2944 2112

.PHONY: check-abstract-negative
check-abstract-negative: abstract-reference
	@rm -rf $(ABSTRACT_NEGATIVE) && mkdir -p $(ABSTRACT_NEGATIVE)/sdc
	@$(PYTHON) scripts/abstract_variant.py $(RELEASE_LEF) --outline $(ABSTRACT_TEST_OUTLINE) \
	    -o $(ABSTRACT_NEGATIVE)/outline.lef || exit 2
	@$(ABSTRACT_COMPARE) --new-outline --lef $(ABSTRACT_NEGATIVE)/outline.lef --sdc $(ABSTRACT_SDC) \
	    > $(ABSTRACT_NEGATIVE)/outline.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|^compare_abstract' $(ABSTRACT_NEGATIVE)/outline.txt; \
	    echo "check-abstract-negative: FAIL, the abstract on a new outline does not pass (exit $$status)"; exit 2; fi; \
	grep -E '^(die size|pins (north|east|south|west))' $(ABSTRACT_NEGATIVE)/outline.txt; echo "outline: passes"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(ABSTRACT_CASES) | { status=0; \
	while IFS='|' read -r name changes comparison expected; do \
	    name=$$(echo $$name); expected=$$(echo $$expected); \
	    $(PYTHON) scripts/abstract_variant.py $(ABSTRACT_NEGATIVE)/outline.lef $$changes \
	        -o $(ABSTRACT_NEGATIVE)/$$name.lef || exit 2; \
	    $(ABSTRACT_COMPARE) $$comparison --lef $(ABSTRACT_NEGATIVE)/$$name.lef --sdc $(ABSTRACT_SDC) \
	        > $(ABSTRACT_NEGATIVE)/$$name.txt; result=$$?; \
	    if [ $$result -eq 1 ] && grep -qF -- "$$expected" $(ABSTRACT_NEGATIVE)/$$name.txt; then \
	        echo "$$name: fails with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }

	@cp $(ABSTRACT_SDC) $(ABSTRACT_NEGATIVE)/sdc/
	@cat tests/cases/abstract/relaxed_capture.sdc >> $(ABSTRACT_NEGATIVE)/sdc/bayard_bf_capture.sdc
	@$(ABSTRACT_COMPARE) --new-outline --lef $(ABSTRACT_NEGATIVE)/outline.lef --sdc $(ABSTRACT_NEGATIVE)/sdc/*.sdc \
	    > $(ABSTRACT_NEGATIVE)/relaxed_capture.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL constraints bayard_bf_capture' $(ABSTRACT_NEGATIVE)/relaxed_capture.txt; then \
	    echo "relaxed_capture: fails with 'FAIL constraints bayard_bf_capture'"; \
	else echo "relaxed_capture: exit $$status"; echo "check-abstract-negative: FAIL"; exit 1; fi

	@mkdir -p $(LIBERTY_NEGATIVE)/unchanged
	@cp $(addprefix $(RELEASE_MODEL_DIR)/,$(RELEASE_MODELS)) $(LIBERTY_NEGATIVE)/unchanged/ || exit 2
	@$(LIBERTY_COMPARE) --dir $(LIBERTY_NEGATIVE)/unchanged > $(LIBERTY_NEGATIVE)/unchanged.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|cannot run' $(LIBERTY_NEGATIVE)/unchanged.txt; \
	    echo "check-abstract-negative: FAIL, release 1.3's timing models do not pass against themselves (exit $$status)"; \
	    exit 2; fi; \
	echo "models: release 1.3's pass against themselves"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(LIBERTY_CASES) | { status=0; \
	while IFS='|' read -r name model changes code expected; do \
	    name=$$(echo $$name); model=$$(echo $$model); code=$$(echo $$code); expected=$$(echo $$expected); \
	    cp -r $(LIBERTY_NEGATIVE)/unchanged $(LIBERTY_NEGATIVE)/$$name || exit 2; \
	    $(PYTHON) scripts/liberty_variant.py $(RELEASE_MODEL_DIR)/$$model.lib $$changes \
	        -o $(LIBERTY_NEGATIVE)/$$name/$$model.lib || exit 2; \
	    $(LIBERTY_COMPARE) --dir $(LIBERTY_NEGATIVE)/$$name > $(LIBERTY_NEGATIVE)/$$name.txt; result=$$?; \
	    if [ $$result -eq $$code ] && grep -qF -- "$$expected" $(LIBERTY_NEGATIVE)/$$name.txt; then \
	        echo "$$name: exit $$result with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }
	@echo "check-abstract-negative: PASS"
