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
EQUIV_RELEASE_SPLIT   ?= beam_lane beam_core bayard_bf
EQUIV_RELEASE_MODEL   ?= tools/equiv_model.sv

# Units inside a split unit that their own targets prove
equiv_release_boxes_beam_core = geometry window beam_lane accum_bank emission
equiv_release_boxes_bayard_bf = beam_core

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
EQUIV_RELEASE_YOSYS     = yosys -q
EQUIV_RELEASE_SPLIT_RUN = yosys -c $(abspath tools/equiv_split.tcl) --

.PHONY: equiv-release equiv-release-rest

# ------------------------------------------------------------------------------
# All units
# ------------------------------------------------------------------------------

# The whole top ends undecided within 1,800 s, as no relation is found for
# the gated registers behind the lanes, so the changed units are proved one
# by one. beam_lane ends undecided against its netlist too, so the lanes,
# beam_core and the top are proved in two parts instead.
equiv-release: equiv-release-rest \
               $(addprefix equiv-release-,$(filter-out $(EQUIV_RELEASE_SPLIT),$(EQUIV_RELEASE_UNITS))) \
               $(addprefix equiv-release-split-,$(EQUIV_RELEASE_SPLIT))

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

# ------------------------------------------------------------------------------
# One unit in two parts
# ------------------------------------------------------------------------------

# Widths of the gated registers of a unit outside its boxes. Each must have
# exactly one clock gate, as the model's proof has.
equiv_release_widths = python3 -c 'import json, sys; \
    modules = [module for name, module in json.load(open(sys.argv[1]))["modules"].items() if name.split("$$")[0] == "gated_register"]; \
    pairs = {(len(module["ports"]["q"]["bits"]), \
              sum(cell["type"].startswith("clock_gate") for cell in module["cells"].values())) for module in modules}; \
    odd = sorted(width for width, gates in pairs if gates != 1); \
    sys.exit(f"gates other than one at widths {odd}") if odd else print(*sorted({width for width, gates in pairs}))'

# The boxes were proved with scan_en held at 0, so their scan_en pins must
# take the unit's own scan_en, which is held at 0 here too. Yosys ties it
# to a constant, and constant pins of boxes are not compared.
equiv_release_box_scan = python3 -c 'import json, sys; \
    unit = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]; \
    boxes = {name: cell for name, cell in unit["cells"].items() if cell["type"] in sys.argv[3:]}; \
    wrong = sorted(name for name, cell in boxes.items() if cell["connections"].get("scan_en") != unit["ports"]["scan_en"]["bits"]); \
    sys.exit(f"boxes with scan_en wired otherwise: {wrong}") if wrong or not boxes else print(len(boxes))'

# First eqcheck proves gatesyn's netlist of gated_register, with its clock
# gates, equal to the enable register of the model, at each width in use and
# with test_enable free. Then Yosys proves the released RTL equal to the
# current RTL with the model in place of gated_register and scan_en held at 0.
# Yosys stands in for eqcheck here because eqcheck ended undecided on this
# step. Macros, kit cells and the unit's boxes are the same instances in both
# versions and are compared at their pins.
equiv-release-split-%:
	@unit=$*; mkdir -p $(EQUIV_RELEASE_DIR)/split/$$unit; run=$$(realpath $(EQUIV_RELEASE_DIR)/split/$$unit); \
	rm -rf $$run/release $$run/model $$run/*.f $$run/*.log $$run/*.json $$run/runtime.txt; \
	mkdir -p $$run/release $$run/model; \
	echo "equiv-release-split $$unit: RTL of $(EQUIV_RELEASE) against the current RTL, gated registers apart, in $$run"; \
	start=$$(date +%s); \
	\
	git archive $(EQUIV_RELEASE) design.json rtl | tar -x -C $$run/release \
	    || { echo "equiv-release-split $$unit: FAIL, no sources of $(EQUIV_RELEASE)"; exit 1; }; \
	model=$$(realpath $(EQUIV_RELEASE_MODEL)) \
	    || { echo "equiv-release-split $$unit: FAIL, no model $(EQUIV_RELEASE_MODEL)"; exit 1; }; \
	register_rtl=$$(realpath $(filter %/gated_register.sv %/clock_gate.sv,$(EQUIV_RELEASE_RTL))); \
	[ $$(echo $$register_rtl | wc -w) -eq 2 ] \
	    || { echo "equiv-release-split $$unit: FAIL, gated_register.sv or clock_gate.sv missing from the RTL"; exit 1; }; \
	options="--top $$unit --ignore-assertions --no-implicit-memories -D SYNTHESIS \
	    $(addprefix --blackboxed-module ,$(equiv_release_boxes_$*))"; \
	{ echo $$options; (cd $$run/release && $(call equiv_release_json,design["files"])) | tr ' ' '\n' | sed "s|^|$$run/release/|"; } \
	    > $$run/release.f; \
	{ echo $$options; realpath $(EQUIV_RELEASE_RTL); } > $$run/current.f; \
	{ echo $$options; realpath $(filter-out %/gated_register.sv,$(EQUIV_RELEASE_RTL)); echo $$model; } > $$run/modelled.f; \
	\
	$(EQUIV_RELEASE_YOSYS) -l $$run/widths.log \
	    -p "$(foreach lib,$(EQUIV_RELEASE_LIBS),read_liberty -lib $(lib);) read_slang --keep-hierarchy -f $$run/current.f" \
	    -p "write_json $$run/hierarchy.json" > /dev/null 2>&1 \
	    || { tail -5 $$run/widths.log; echo "equiv-release-split $$unit: FAIL, gated registers not listed"; exit 1; }; \
	widths=$$($(equiv_release_widths) $$run/hierarchy.json) \
	    || { echo "equiv-release-split $$unit: FAIL, widths of the gated registers not found"; exit 1; }; \
	echo "equiv-release-split $$unit: gated_register widths $${widths:-none} outside $(or $(equiv_release_boxes_$*),no boxes)"; \
	if [ -n "$(equiv_release_boxes_$*)" ]; then \
	    boxes=$$($(equiv_release_box_scan) $$run/hierarchy.json $$unit $(equiv_release_boxes_$*)) \
	        || { echo "equiv-release-split $$unit: FAIL, scan_en of the boxes not the unit's own"; exit 1; }; \
	    echo "equiv-release-split $$unit: $$boxes boxes take the unit's scan_en"; \
	fi; \
	\
	status=0; \
	for width in $$widths; do \
	    part=$$run/model/$$width; mkdir -p $$part/in; \
	    $(EQUIV_RELEASE_REF_RUN) --top gated_register -G WIDTH=$$width -o $$part/in/model.v \
	        --findings $$part/in/model.findings $$model > $$part/ref.log 2>&1 \
	        || { tail -5 $$part/ref.log; echo "equiv-release-split $$unit: FAIL, no reference of the model at width $$width"; exit 1; }; \
	    $(EQUIV_RELEASE_SYNTH_RUN) --top gated_register -G WIDTH=$$width --stages $$part/in/stages \
	        -o $$part/in/netlist.v $$register_rtl > $$part/synth.log 2>&1 \
	        || { tail -5 $$part/synth.log; echo "equiv-release-split $$unit: FAIL, no netlist of gated_register at width $$width"; exit 1; }; \
	    sed -e "s|@LIBERTY@|$(call equiv_release_quoted,$(EQUIV_RELEASE_LIBS))|" -e "s|@THREADS@|$(EQUIV_RELEASE_THREADS)|" \
	        -e "s|@WALL_S@|$(EQUIV_RELEASE_WALL_S)|" tools/equiv_model_job.yaml > $$part/model.yaml; \
	    begin=$$(date +%s); \
	    (cd $$part && timeout $$(( $(EQUIV_RELEASE_WALL_S) + 300 )) $(EQUIV_RELEASE_RUN) model.yaml > model.out 2>&1); result=$$?; \
	    echo "model $$width $$(( $$(date +%s) - begin )) s, eqcheck exit $$result" >> $$run/runtime.txt; \
	    verdict=$$(grep -m1 -o 'Verdict: [A-Z -]*([^)]*)' $$part/model.out); \
	    if [ $$result -eq 0 ]; then \
	        echo "equiv-release-split $$unit: gated_register against the model at width $$width: PASS, $$verdict"; \
	    else \
	        echo "equiv-release-split $$unit: gated_register against the model at width $$width: FAIL, $${verdict:-no verdict}, log $$part/model.out"; \
	        status=1; \
	    fi; \
	done; \
	\
	begin=$$(date +%s); \
	(cd $$run && timeout $(EQUIV_RELEASE_WALL_S) $(EQUIV_RELEASE_SPLIT_RUN) $$unit release.f modelled.f $(EQUIV_RELEASE_LIBS) \
	    > split.log 2>&1); result=$$?; \
	echo "split $$(( $$(date +%s) - begin )) s, yosys exit $$result" >> $$run/runtime.txt; \
	summary=$$(grep -m1 -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' $$run/split.log); \
	if [ $$result -eq 0 ] && grep -q '^ *Equivalence successfully proven' $$run/split.log; then \
	    echo "equiv-release-split $$unit: released RTL against the RTL with the model: PASS, $$summary"; \
	else \
	    echo "equiv-release-split $$unit: released RTL against the RTL with the model: FAIL, yosys exit $$result$${summary:+, $$summary}, log $$run/split.log"; \
	    status=1; \
	fi; \
	echo "equiv-release-split $$unit: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

.DEFAULT_GOAL := $(equiv_release_default_goal)
