# ==============================================================================
# equiv_release.mk: equivalence of the current RTL with a released one
# ==============================================================================

# The include may come before the first rule of the Makefile, so the default
# goal is saved here and put back at the end.
equiv_release_default_goal := $(.DEFAULT_GOAL)

EQUIV_RELEASE         ?= 9e38e85
EQUIV_RELEASE_UNITS   ?= window geometry accum_bank beam_lane emission beam_core
EQUIV_RELEASE_DIR     ?= $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/release
EQUIV_RELEASE_THREADS ?= 4
EQUIV_RELEASE_WALL_S  ?= 1800
EQUIV_RELEASE_TOP      = bayard_bf

equiv_release_empty   :=
equiv_release_space   := $(equiv_release_empty) $(equiv_release_empty)
equiv_release_comma   := ,
equiv_release_quoted   = $(subst $(equiv_release_space),$(equiv_release_comma)$(equiv_release_space),$(foreach word,$(1),'$(word)'))

equiv_release_json     = python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))'
EQUIV_RELEASE_RTL     ?= $(shell $(call equiv_release_json,design["files"]))
EQUIV_RELEASE_MACROS   = $(shell $(call equiv_release_json,design["macros"]))
EQUIV_RELEASE_CLOCKS   = $(call equiv_release_quoted,$(shell $(call equiv_release_json,clock["port"] for clock in design["clocks"])))

EQUIV_RELEASE_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_RELEASE_CORNER   = slow_1p08V_125C
EQUIV_RELEASE_LIBS     = $(EQUIV_RELEASE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(EQUIV_RELEASE_CORNER).lib \
                         $(foreach macro,$(EQUIV_RELEASE_MACROS),$(EQUIV_RELEASE_KIT)/sg13g2_sram/lib/$(macro)_$(EQUIV_RELEASE_CORNER).lib)
EQUIV_RELEASE_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Tools
EQUIV_RELEASE_REF_RUN   = gatesyn ref --threads $(EQUIV_RELEASE_THREADS) $(addprefix --lib ,$(EQUIV_RELEASE_LIBS))
EQUIV_RELEASE_SYNTH_RUN = gatesyn --threads $(EQUIV_RELEASE_THREADS) $(addprefix --lib ,$(EQUIV_RELEASE_LIBS)) \
                          $(addprefix --lef ,$(EQUIV_RELEASE_LEFS)) --same-polarity --registers keep
EQUIV_RELEASE_RUN       = eqcheck --config

.PHONY: equiv-release equiv-release-rest

# ------------------------------------------------------------------------------
# All units
# ------------------------------------------------------------------------------

# The whole top ends undecided within 1,800 s, as no relation is found for
# the gated registers behind the lanes, so the changed units are proved one
# by one.
equiv-release: equiv-release-rest $(addprefix equiv-release-,$(EQUIV_RELEASE_UNITS))

# The units' proofs carry to the top only if nothing else changed. Every RTL
# file that differs from the release must be a unit, a new file whose modules
# only the units instantiate, or a file whose changed lines all carry scan_en.
equiv-release-rest:
	@status=0; units=" $(EQUIV_RELEASE_UNITS) "; \
	for file in $$(git diff --name-only $(EQUIV_RELEASE) -- rtl; git ls-files --others --exclude-standard rtl); do \
	    name=$$(basename $$file .sv); \
	    if [ "$${units#* $$name }" != "$$units" ]; then \
	        echo "equiv-release: $$file is left to its proof as a unit"; \
	    elif ! git cat-file -e $(EQUIV_RELEASE):$$file 2>/dev/null; then \
	        users=$$(grep -lE "^ *$$name( |$$)" $(EQUIV_RELEASE_RTL) | grep -vx "$$file"); \
	        outside=$$(for user in $$users; do \
	            user_name=$$(basename $$user .sv); [ "$${units#* $$user_name }" != "$$units" ] || echo $$user; done); \
	        if [ -n "$$outside" ]; then \
	            echo "equiv-release: FAIL, $$file is new and used outside the units, in" $$outside; status=1; \
	        else \
	            echo "equiv-release: $$file is new and used by the units alone"; \
	        fi; \
	    else \
	        other=$$(git diff -U0 $(EQUIV_RELEASE) -- $$file | grep '^[-+]' | grep -v '^+++ \|^--- ' | grep -vc scan_en); \
	        if [ $$other -ne 0 ]; then \
	            echo "equiv-release: FAIL, $$file has $$other changed lines besides the scan_en wiring"; status=1; \
	        else \
	            echo "equiv-release: $$file changes only in the scan_en wiring"; \
	        fi; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# One unit
# ------------------------------------------------------------------------------

# Both RTL versions are proved against one netlist, synthesized from the
# current RTL with its clock gates: the released RTL, with the hold
# multiplexers, and the current RTL. scan_en is held at 0, the level of
# function. A released unit without a scan_en port gets an unused one in its
# copy, to match the ports of the netlist.
equiv-release-%:
	@unit=$*; mkdir -p $(EQUIV_RELEASE_DIR)/$$unit; run=$$(realpath $(EQUIV_RELEASE_DIR)/$$unit); \
	rm -rf $$run/in $$run/release $$run/*.out $$run/*.log $$run/*.json $$run/runtime.txt; \
	mkdir -p $$run/in $$run/release; \
	echo "equiv-release $$unit: RTL of $(EQUIV_RELEASE) and the current RTL against one netlist in $$run"; \
	start=$$(date +%s); \
	\
	git archive $(EQUIV_RELEASE) design.json rtl | tar -x -C $$run/release \
	    || { echo "equiv-release $$unit: FAIL, no sources of $(EQUIV_RELEASE)"; exit 1; }; \
	release_rtl=$$(cd $$run/release && $(call equiv_release_json,design["files"]) | tr ' ' '\n' | sed "s|^|$$run/release/|"); \
	unit_file=$$run/release/rtl/$$unit.sv; \
	if [ $$unit != $(EQUIV_RELEASE_TOP) ] && ! grep -q scan_en $$unit_file; then \
	    sed -i '/^  input  logic  *clk,$$/a\  input  logic         scan_en,' $$unit_file; \
	    grep -q '^  input  logic  *scan_en,$$' $$unit_file \
	        || { echo "equiv-release $$unit: FAIL, no scan_en port added to $$unit_file"; exit 1; }; \
	fi; \
	\
	$(EQUIV_RELEASE_REF_RUN) --top $$unit -o $$run/in/release.v --findings $$run/in/release.findings \
	    $$release_rtl > $$run/release_ref.log 2>&1 \
	    || { tail -5 $$run/release_ref.log; echo "equiv-release $$unit: FAIL, no reference of $(EQUIV_RELEASE)"; exit 1; }; \
	$(EQUIV_RELEASE_REF_RUN) --top $$unit -o $$run/in/current.v --findings $$run/in/current.findings \
	    $(EQUIV_RELEASE_RTL) > $$run/current_ref.log 2>&1 \
	    || { tail -5 $$run/current_ref.log; echo "equiv-release $$unit: FAIL, no reference of the current RTL"; exit 1; }; \
	$(EQUIV_RELEASE_SYNTH_RUN) --top $$unit --stages $$run/in/stages -o $$run/in/netlist.v \
	    $(EQUIV_RELEASE_RTL) > $$run/synth.log 2>&1 \
	    || { tail -5 $$run/synth.log; echo "equiv-release $$unit: FAIL, no netlist"; exit 1; }; \
	\
	if [ $$unit = $(EQUIV_RELEASE_TOP) ]; then \
	    clocks="$(EQUIV_RELEASE_CLOCKS)"; control_rule=off; \
	else \
	    clocks="'clk'"; control_rule=on; \
	fi; \
	status=0; \
	for golden in release current; do \
	    sed -e "s|@GOLDEN@|$$golden|g" -e "s|@TOP@|$$unit|g" \
	        -e "s|@LIBERTY@|$(call equiv_release_quoted,$(EQUIV_RELEASE_LIBS))|" \
	        -e "s|@CLOCKS@|$$clocks|" -e "s|@CONTROL_RULE@|$$control_rule|" -e "s|@THREADS@|$(EQUIV_RELEASE_THREADS)|" \
	        -e "s|@WALL_S@|$(EQUIV_RELEASE_WALL_S)|" \
	        tools/equiv_release_job.yaml > $$run/$$golden.yaml; \
	    begin=$$(date +%s); \
	    (cd $$run && timeout $$(( $(EQUIV_RELEASE_WALL_S) + 300 )) $(EQUIV_RELEASE_RUN) $$golden.yaml \
	        > $$golden.out 2>&1); result=$$?; \
	    echo "$$golden $$(( $$(date +%s) - begin )) s, eqcheck exit $$result" >> $$run/runtime.txt; \
	    verdict=$$(grep -m1 -o 'Verdict: [A-Z -]*([^)]*)' $$run/$$golden.out); \
	    if [ $$result -eq 0 ]; then \
	        echo "equiv-release $$unit: $$golden RTL against the netlist: PASS, $$verdict"; \
	    else \
	        echo "equiv-release $$unit: $$golden RTL against the netlist: FAIL, $${verdict:-no verdict}, log $$run/$$golden.out"; \
	        status=1; \
	    fi; \
	done; \
	echo "equiv-release $$unit: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

.DEFAULT_GOAL := $(equiv_release_default_goal)
