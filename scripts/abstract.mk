# ==============================================================================
# abstract.mk: hand-off views held to release 3.0's
# ==============================================================================

RELEASE_REFERENCE ?= c5f1329
RELEASE_DIR        = $(abspath $(BUILD))/release-reference
RELEASE_VIEWS      = $(RELEASE_DIR)/views
RELEASE_SDC        = $(foreach mode,$(HANDOFF_MODES),bayard_bf_$(mode).sdc)
RELEASE_MODELS     = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bayard_bf_$(mode)_$(corner).lib))
RELEASE_FILES      = bayard_bf.lef $(RELEASE_SDC) $(RELEASE_MODELS)
RELEASE_LEF        = $(RELEASE_VIEWS)/bayard_bf.lef

# Release 3.0's views are written by its own make after its layout flow, in
# make's default build folder inside its tree.
RELEASE_TARGETS    = handoff
RELEASE_BUILD      = $(RELEASE_DIR)/src/build
RELEASE_OUT        = $(RELEASE_BUILD)/handoff

# The views of this release, as the SoC receives them
ABSTRACT_VIEWS    ?= $(BUILD)/handoff
ABSTRACT_LEF      ?= $(ABSTRACT_VIEWS)/bayard_bf.lef
ABSTRACT_SDC      ?= $(addprefix $(ABSTRACT_VIEWS)/,$(RELEASE_SDC))
ABSTRACT_DIR      ?= $(BUILD)/checks/abstract

# Release 3.1 keeps release 3.0's outline, pins and supply pins, so the
# comparison is a drop-in one. ABSTRACT_OUTLINE=--new-outline lets each
# side's pins shift along a new outline together.
ABSTRACT_OUTLINE  ?=

# Every constraint of every mode is compared, and those that follow the
# layout must differ exactly as listed.
ABSTRACT_EXPECTED ?= tests/cases/abstract/constraints_expected.txt

ABSTRACT_COMPARE   = $(PYTHON) scripts/compare_abstract.py --reference-lef $(RELEASE_LEF) \
                     --reference-sdc $(addprefix $(RELEASE_VIEWS)/,$(RELEASE_SDC)) --every-command

# The timing models of every mode and corner, held to release 3.0's arcs,
# with each arc's move listed
ABSTRACT_MODEL_DIR ?= $(ABSTRACT_VIEWS)
LIBERTY_COMPARE    = $(PYTHON) scripts/compare_liberty.py --reference-dir $(RELEASE_VIEWS) \
                     --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

.PHONY: abstract-reference check-abstract

# ------------------------------------------------------------------------------
# Release views
# ------------------------------------------------------------------------------

# The release tree is taken from git and built by its own make, which gets
# none of this make's command-line variables. The tree is unpacked again only
# when the commit changes, and its views are copied out only after its make
# succeeded.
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
	@missing=; for view in $(RELEASE_FILES); do test -s $(RELEASE_VIEWS)/$$view || missing=1; done; \
	if [ -n "$$missing" ]; then \
	    start=$$(date +%s); \
	    rm -rf $(RELEASE_VIEWS); \
	    for target in $(RELEASE_TARGETS); do \
	        env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(RELEASE_DIR)/src BUILD=build \
	            THREADS=$(THREADS) $$target \
	            >> $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 2; }; \
	    done; \
	    mkdir -p $(RELEASE_VIEWS) && cp $(addprefix $(RELEASE_OUT)/,$(RELEASE_FILES)) $(RELEASE_VIEWS)/ || exit 2; \
	    echo "abstract-reference: built in $$(( $$(date +%s) - start )) s"; \
	fi
	@echo "abstract-reference: $(words $(RELEASE_FILES)) views of $(RELEASE_REFERENCE) in $(RELEASE_VIEWS)"

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

check-abstract: abstract-reference
	@mkdir -p $(ABSTRACT_DIR)
	@status=0; \
	$(ABSTRACT_COMPARE) $(ABSTRACT_OUTLINE) --lef $(ABSTRACT_LEF) --sdc $(ABSTRACT_SDC) \
	    --expected-constraints $(ABSTRACT_EXPECTED) --report $(ABSTRACT_DIR)/report.txt || status=$$?; \
	$(LIBERTY_COMPARE) --dir $(ABSTRACT_MODEL_DIR) --arc-changes --report $(ABSTRACT_DIR)/liberty.txt || { \
	    result=$$?; [ $$result -gt $$status ] && status=$$result; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------------------------

# This release's views must pass first, or the faults would prove nothing.
# Each case then plants one fault in a copy of them and names the report line
# that it must fail with. The abstract's cases keep release 3.0's constraints
# on both sides, so that only the abstract differs: the drop-in cases start
# from this release's abstract, the new-outline cases from release 3.0's on
# a test outline with each side's pins shifted together in proportion,
# which must pass on its own first. Each constraint case edits one mode's
# file with a sed command, and each model case one model, with the exit code
# that it must end with.
ABSTRACT_NEGATIVE     = $(ABSTRACT_DIR)/negative
ABSTRACT_CASES        = tests/cases/abstract/drop_in_faults.txt
OUTLINE_CASES         = tests/cases/abstract/outline_faults.txt
CONSTRAINT_CASES      = tests/cases/abstract/constraint_faults.txt
LIBERTY_CASES         = tests/cases/abstract/liberty_faults.txt
LIBERTY_NEGATIVE      = $(ABSTRACT_NEGATIVE)/models
ABSTRACT_TEST_OUTLINE = 2944 2112
RELEASE_COMPARE_SDC   = --sdc $(addprefix $(RELEASE_VIEWS)/,$(RELEASE_SDC))

.PHONY: check-abstract-negative
check-abstract-negative: abstract-reference
	@rm -rf $(ABSTRACT_NEGATIVE) && mkdir -p $(ABSTRACT_NEGATIVE)/drop_in $(ABSTRACT_NEGATIVE)/outline \
	    $(ABSTRACT_NEGATIVE)/sdc $(LIBERTY_NEGATIVE)
	@$(ABSTRACT_COMPARE) --lef $(ABSTRACT_LEF) --sdc $(ABSTRACT_SDC) --expected-constraints $(ABSTRACT_EXPECTED) \
	    > $(ABSTRACT_NEGATIVE)/views.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|^compare_abstract' $(ABSTRACT_NEGATIVE)/views.txt; \
	    echo "check-abstract-negative: FAIL, this release's abstract and constraints do not pass (exit $$status)"; \
	    exit 2; fi; \
	grep '^expected constraint changes' $(ABSTRACT_NEGATIVE)/views.txt; echo "views: this release's pass"
	@$(LIBERTY_COMPARE) --dir $(ABSTRACT_MODEL_DIR) > $(LIBERTY_NEGATIVE)/views.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|cannot run' $(LIBERTY_NEGATIVE)/views.txt; \
	    echo "check-abstract-negative: FAIL, this release's timing models do not pass (exit $$status)"; exit 2; fi; \
	echo "models: this release's pass"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(ABSTRACT_CASES) | { status=0; \
	while IFS='|' read -r name changes expected; do \
	    name=$$(echo $$name); expected=$$(echo $$expected); \
	    $(PYTHON) scripts/abstract_variant.py $(ABSTRACT_LEF) $$changes -o $(ABSTRACT_NEGATIVE)/drop_in/$$name.lef \
	        || exit 2; \
	    $(ABSTRACT_COMPARE) --lef $(ABSTRACT_NEGATIVE)/drop_in/$$name.lef $(RELEASE_COMPARE_SDC) \
	        > $(ABSTRACT_NEGATIVE)/drop_in/$$name.txt; result=$$?; \
	    if [ $$result -eq 1 ] && grep -qF -- "$$expected" $(ABSTRACT_NEGATIVE)/drop_in/$$name.txt; then \
	        echo "$$name: fails with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }

	@$(PYTHON) scripts/abstract_variant.py $(RELEASE_LEF) --outline $(ABSTRACT_TEST_OUTLINE) \
	    -o $(ABSTRACT_NEGATIVE)/outline.lef || exit 2
	@$(ABSTRACT_COMPARE) --new-outline --lef $(ABSTRACT_NEGATIVE)/outline.lef $(RELEASE_COMPARE_SDC) \
	    > $(ABSTRACT_NEGATIVE)/outline.txt; status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep '^FAIL\|^compare_abstract' $(ABSTRACT_NEGATIVE)/outline.txt; \
	    echo "check-abstract-negative: FAIL, the abstract on a new outline does not pass (exit $$status)"; exit 2; fi; \
	grep -E '^(die size|pins (north|east|south|west))' $(ABSTRACT_NEGATIVE)/outline.txt; echo "outline: passes"

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(OUTLINE_CASES) | { status=0; \
	while IFS='|' read -r name changes comparison expected; do \
	    name=$$(echo $$name); expected=$$(echo $$expected); \
	    $(PYTHON) scripts/abstract_variant.py $(ABSTRACT_NEGATIVE)/outline.lef $$changes \
	        -o $(ABSTRACT_NEGATIVE)/outline/$$name.lef || exit 2; \
	    $(ABSTRACT_COMPARE) $$comparison --lef $(ABSTRACT_NEGATIVE)/outline/$$name.lef $(RELEASE_COMPARE_SDC) \
	        > $(ABSTRACT_NEGATIVE)/outline/$$name.txt; result=$$?; \
	    if [ $$result -eq 1 ] && grep -qF -- "$$expected" $(ABSTRACT_NEGATIVE)/outline/$$name.txt; then \
	        echo "$$name: fails with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(CONSTRAINT_CASES) | { status=0; \
	while IFS='|' read -r name mode edit expected; do \
	    name=$$(echo $$name); mode=$$(echo $$mode); edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); \
	    expected=$$(echo $$expected); \
	    mkdir -p $(ABSTRACT_NEGATIVE)/sdc/$$name && cp $(ABSTRACT_SDC) $(ABSTRACT_NEGATIVE)/sdc/$$name/ || exit 2; \
	    file=$(ABSTRACT_NEGATIVE)/sdc/$$name/bayard_bf_$$mode.sdc; \
	    sed -e "$$edit" $(ABSTRACT_VIEWS)/bayard_bf_$$mode.sdc > $$file || exit 2; \
	    cmp -s $$file $(ABSTRACT_VIEWS)/bayard_bf_$$mode.sdc && { echo "$$name: the edit changes nothing"; exit 2; }; \
	    $(ABSTRACT_COMPARE) --lef $(ABSTRACT_LEF) --sdc $(addprefix $(ABSTRACT_NEGATIVE)/sdc/$$name/,$(RELEASE_SDC)) \
	        --expected-constraints $(ABSTRACT_EXPECTED) > $(ABSTRACT_NEGATIVE)/sdc/$$name.txt; result=$$?; \
	    if [ $$result -eq 1 ] && grep -qF -- "$$expected" $(ABSTRACT_NEGATIVE)/sdc/$$name.txt; then \
	        echo "$$name: fails with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }

	@set -f; sed -e '/^#/d' -e '/^ *$$/d' $(LIBERTY_CASES) | { status=0; \
	while IFS='|' read -r name model changes code expected; do \
	    name=$$(echo $$name); model=$$(echo $$model); code=$$(echo $$code); expected=$$(echo $$expected); \
	    mkdir -p $(LIBERTY_NEGATIVE)/$$name && \
	    cp $(addprefix $(ABSTRACT_MODEL_DIR)/,$(RELEASE_MODELS)) $(LIBERTY_NEGATIVE)/$$name/ || exit 2; \
	    $(PYTHON) scripts/liberty_variant.py $(ABSTRACT_MODEL_DIR)/$$model.lib $$changes \
	        -o $(LIBERTY_NEGATIVE)/$$name/$$model.lib || exit 2; \
	    $(LIBERTY_COMPARE) --dir $(LIBERTY_NEGATIVE)/$$name --arc-changes > $(LIBERTY_NEGATIVE)/$$name.txt; \
	    result=$$?; \
	    if [ $$result -eq $$code ] && grep -qF -- "$$expected" $(LIBERTY_NEGATIVE)/$$name.txt; then \
	        echo "$$name: exit $$result with '$$expected'"; \
	    else \
	        echo "$$name: exit $$result, no line '$$expected'"; status=1; fi; \
	done; exit $$status; } || { echo "check-abstract-negative: FAIL"; exit 1; }
	@echo "check-abstract-negative: PASS"
