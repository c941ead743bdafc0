# ==============================================================================
# abstract.mk: abstract and port budgets held to release 1.0
# ==============================================================================

RELEASE_REFERENCE ?= 9e38e85
RELEASE_DIR        = $(abspath $(BUILD))/release-1.0
RELEASE_LEF        = $(RELEASE_DIR)/bayard_bf.lef

ABSTRACT_LEF      ?= $(BUILD)/handoff/bayard_bf.lef
# The modes handed off. The scan enable constraints serve the flow and an own
# check only, and are no mode of the block.
ABSTRACT_SDC      ?= constraints/bayard_bf_func.sdc constraints/bayard_bf_shift.sdc constraints/bayard_bf_capture.sdc
ABSTRACT_DIR      ?= $(BUILD)/checks/abstract

# Capture is new since release 1.0. Every line of it must equal shift's but
# the case value of scan_en.
ABSTRACT_NEW_MODES = --new-mode bayard_bf_capture=bayard_bf_shift --may-differ "set_case_analysis port scan_en"

.PHONY: abstract-reference check-abstract

# ------------------------------------------------------------------------------
# Release 1.0 abstract
# ------------------------------------------------------------------------------

# The release tree is taken from git and laid out by its own make, up to its
# hand-off views. Its timing models are left out, since only the abstract is
# compared. The tree is unpacked and laid out again only when the commit
# changes, and its abstract is copied out only after its make succeeded.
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
	    $(MAKE) --no-print-directory -C $(RELEASE_DIR)/src BUILD=$(RELEASE_DIR)/build THREADS=$(THREADS) \
	        handoff HANDOFF_MODELS= > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 2; }; \
	    cp $(RELEASE_DIR)/build/handoff/bayard_bf.lef $(RELEASE_LEF) || exit 2; \
	    echo "abstract-reference: built in $$(( $$(date +%s) - start )) s"; \
	fi
	@echo "abstract-reference: $(RELEASE_LEF) from $(RELEASE_REFERENCE)"

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

check-abstract: abstract-reference
	@mkdir -p $(ABSTRACT_DIR)
	@$(PYTHON) scripts/compare_abstract.py --reference-lef $(RELEASE_LEF) --lef $(ABSTRACT_LEF) \
	    --reference-sdc $(RELEASE_DIR)/src/constraints/*.sdc --sdc $(ABSTRACT_SDC) $(ABSTRACT_NEW_MODES) \
	    --report $(ABSTRACT_DIR)/report.txt

# The comparison must fail on a copy of the constraints whose capture mode is
# relaxed by false paths and a changed case value.
.PHONY: check-abstract-negative
check-abstract-negative: abstract-reference
	@rm -rf $(ABSTRACT_DIR)/negative && mkdir -p $(ABSTRACT_DIR)/negative
	@cp $(ABSTRACT_SDC) $(ABSTRACT_DIR)/negative/
	@cat tests/cases/abstract/relaxed_capture.sdc >> $(ABSTRACT_DIR)/negative/bayard_bf_capture.sdc
	@$(PYTHON) scripts/compare_abstract.py --reference-lef $(RELEASE_LEF) --lef $(ABSTRACT_LEF) \
	    --reference-sdc $(RELEASE_DIR)/src/constraints/*.sdc --sdc $(ABSTRACT_DIR)/negative/*.sdc $(ABSTRACT_NEW_MODES) \
	    > $(ABSTRACT_DIR)/negative/report.txt; status=$$?; grep '^compare_abstract' $(ABSTRACT_DIR)/negative/report.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL constraints bayard_bf_capture' $(ABSTRACT_DIR)/negative/report.txt; then \
	    echo "check-abstract-negative: PASS"; else echo "check-abstract-negative: FAIL, exit $$status"; exit 1; fi
