# ==============================================================================
# equiv.mk: equivalence check of the latest netlist against the RTL
# ==============================================================================

# The include may come before the first rule of the Makefile, so the default
# goal is saved here and put back at the end.
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_DIR     ?= $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/run
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800
EQUIV_TOP      = bayard_bf
EQUIV_LAYOUTS  = floorplan pdn place cts groute route eco finish
EQUIV_SYNTH   ?= $(BUILD)/synth/bayard_bf.v

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quoted = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach word,$(1),'$(word)'))

equiv_design_json = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
EQUIV_RTL     = $(shell $(call equiv_design_json," ".join(design["files"])))
EQUIV_CLOCKS  = $(call equiv_quoted,$(shell $(call equiv_design_json," ".join(clock["port"] for clock in design["clocks"]))))
EQUIV_MACROS  = $(shell $(call equiv_design_json," ".join(design["macros"])))

EQUIV_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_CORNER  = slow_1p08V_125C
EQUIV_LIBS    = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(EQUIV_CORNER).lib \
                $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_$(EQUIV_CORNER).lib)

# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is taken off the reference and off the copy of the netlist.
EQUIV_DROP_PORTS = scan_out

# The layout's spare cells have no partner in the RTL or the synthesized
# netlist. Every netlist under proof is written without them, so that no
# spare flop stands unpaired in a register-by-register proof. The netlist
# writer stops on a matching cell that is in use.
EQUIV_DROP_CELLS = ^spare_[0-9]+_

# Tools
EQUIV_REF_RUN     = gatesyn ref --top $(EQUIV_TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
                    $(addprefix --remove-port ,$(EQUIV_DROP_PORTS))
EQUIV_NETLIST_RUN = laypnr -exit -no_splash -threads $(EQUIV_THREADS) scripts/write_netlist.tcl
EQUIV_RUN         = eqcheck --config job.yaml

# The synthesis script writes no stages. It is run again here with -stages
# added to synthesize and its threads pinned, which leaves the netlist the
# same byte for byte, so the stages fit the flow's netlist.
EQUIV_STAGES_RUN  = gatesyn -e \
    'rename set_thread_count set_thread_count_flow; proc set_thread_count {count} { set_thread_count_flow $(EQUIV_THREADS) }' \
    'rename synthesize synthesize_flow; proc synthesize {args} { synthesize_flow {*}$$args -stages $$::stages_dir }'

.PHONY: equiv

# ------------------------------------------------------------------------------
# Netlist under check
# ------------------------------------------------------------------------------

# EQUIV_DESIGN= names a netlist, DEF or database. Otherwise the check takes
# the finished netlist, or else the stage database written last.
equiv_databases   = $(foreach stage,$(EQUIV_LAYOUTS),$(wildcard $(BUILD)/$(stage)/bayard_bf.odb))
equiv_pick_design = $(or $(EQUIV_DESIGN),$(wildcard $(BUILD)/finish/bayard_bf.v), \
    $(if $(equiv_databases),$(shell ls -t $(equiv_databases) | head -1)),$(BUILD)/synth/bayard_bf.v)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# eqcheck refuses links in its paths and inputs in its own folder: it runs in
# the resolved folder, with every input copied one folder below.
equiv:
	@design=$(strip $(equiv_pick_design)); \
	test -s "$$design" || { echo "equiv: FAIL, no netlist at $$design"; exit 1; }; \
	mkdir -p $(EQUIV_DIR); run=$$(realpath $(EQUIV_DIR)); \
	rm -rf $$run/in $$run/synth $$run/report.json $$run/eqcheck.log; mkdir -p $$run/in $$run/synth; \
	echo "equiv: $$design against the RTL in $$run"; \
	start=$$(date +%s); \
	\
	$(EQUIV_REF_RUN) -o $$run/in/reference.v --findings $$run/in/reference.findings $(EQUIV_RTL) \
	    > $$run/reference.log 2>&1 || { tail -5 $$run/reference.log; echo "equiv: FAIL, no reference"; exit 1; }; \
	\
	$(EQUIV_STAGES_RUN) \
	    "set stages_dir $$run/in/stages; set argv [list $$run/synth $(SDC_FUNC) $(EQUIV_RTL)]" \
	    'source tools/synth.tcl' > $$run/synth.log 2>&1 || { tail -5 $$run/synth.log; echo "equiv: FAIL, no stages"; exit 1; }; \
	cmp -s $$run/synth/bayard_bf.v $(EQUIV_SYNTH) || \
	    echo "equiv: note, $(EQUIV_SYNTH) is not the netlist of the current RTL, so the stages may not fit"; \
	if [ "$$design" -ot $(EQUIV_SYNTH) ]; then \
	    echo "equiv: note, $$design is older than $(EQUIV_SYNTH)"; fi; \
	\
	DESIGN=$$design NETLIST=$$run/in/netlist.v DROP_PORTS="$(EQUIV_DROP_PORTS)" DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) \
	    > $$run/netlist.log 2>&1 || { tail -5 $$run/netlist.log; echo "equiv: FAIL, no netlist written"; exit 1; }; \
	echo "equiv: $$(sed -n 's/^write_netlist: cells dropped //p' $$run/netlist.log) spare cells left out of $$design"; \
	\
	sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml > $$run/job.yaml; \
	\
	cd $$run && timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_RUN) > eqcheck.out 2>&1; status=$$?; \
	echo "equiv $$(( $$(date +%s) - start )) s, eqcheck exit $$status" > runtime.txt; cat runtime.txt; \
	grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, log $$run/eqcheck.out"; exit 1; fi; \
	echo "equiv: PASS"

# ------------------------------------------------------------------------------
# Placed netlist against the synthesized one
# ------------------------------------------------------------------------------

# The floorplan splits each register group gate into copies, which a proof
# against the RTL does not pair within 1,800 s. The synthesized netlist, which
# the check above proves equal to the RTL, is compared instead with the placed
# one, register by register, with the gates' copies taken as one gate, scan_en
# held low and scan_out taken off both.
EQUIV_SPLIT_DIR    ?= $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/split
EQUIV_SPLIT_GOLDEN ?= $(BUILD)/synth/bayard_bf.v
EQUIV_SPLIT_DESIGN ?= $(BUILD)/place/bayard_bf.odb
EQUIV_SPLIT_WALL_S ?= 600

# EQUIV_SPLIT_EDIT= holds a sed command for the placed netlist, to show the
# check failing on a changed copy.
export EQUIV_SPLIT_EDIT

.PHONY: equiv-split
equiv-split:
	@design=$(EQUIV_SPLIT_DESIGN); golden=$(EQUIV_SPLIT_GOLDEN); \
	test -s "$$design" || { echo "equiv-split: FAIL, no placed layout at $$design"; exit 1; }; \
	test -s "$$golden" || { echo "equiv-split: FAIL, no synthesized netlist at $$golden"; exit 1; }; \
	mkdir -p $(EQUIV_SPLIT_DIR); run=$$(realpath $(EQUIV_SPLIT_DIR)); \
	rm -rf $$run/in $$run/report.json $$run/eqcheck.log; mkdir -p $$run/in; \
	echo "equiv-split: $$design against $$golden in $$run"; \
	start=$$(date +%s); \
	\
	DESIGN=$$golden NETLIST=$$run/in/golden.v DROP_PORTS="$(EQUIV_DROP_PORTS)" DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) \
	    > $$run/golden.log 2>&1 || { tail -5 $$run/golden.log; echo "equiv-split: FAIL, no synthesized netlist written"; exit 1; }; \
	echo "equiv-split: $$(sed -n 's/^write_netlist: cells dropped //p' $$run/golden.log) spare cells left out of $$golden"; \
	DESIGN=$$design NETLIST=$$run/in/netlist.v DROP_PORTS="$(EQUIV_DROP_PORTS)" DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) \
	    > $$run/netlist.log 2>&1 || { tail -5 $$run/netlist.log; echo "equiv-split: FAIL, no placed netlist written"; exit 1; }; \
	echo "equiv-split: $$(sed -n 's/^write_netlist: cells dropped //p' $$run/netlist.log) spare cells left out of $$design"; \
	if [ -n "$$EQUIV_SPLIT_EDIT" ]; then sed -i -e "$$EQUIV_SPLIT_EDIT" $$run/in/netlist.v; fi; \
	\
	sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_SPLIT_WALL_S)|" \
	    tools/equiv_split_job.yaml > $$run/job.yaml; \
	\
	cd $$run && timeout $$(( $(EQUIV_SPLIT_WALL_S) + 300 )) $(EQUIV_RUN) > eqcheck.out 2>&1; status=$$?; \
	echo "equiv-split $$(( $$(date +%s) - start )) s, eqcheck exit $$status" > runtime.txt; cat runtime.txt; \
	grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv-split: FAIL, log $$run/eqcheck.out"; exit 1; fi; \
	echo "equiv-split: PASS"

# ------------------------------------------------------------------------------
# Layout netlist against the placed netlist
# ------------------------------------------------------------------------------

# Netlists after the tree stage end undecided against the RTL, on arithmetic
# that timing repair has rebuilt. They are compared instead with the placed
# netlist, register by register and with the scan ports kept, so the three
# proofs carry the RTL to the end.
EQUIV_LAYOUT_DIR    ?= $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/layout
EQUIV_LAYOUT_GOLDEN ?= $(BUILD)/place/bayard_bf.odb
EQUIV_LAYOUT_WALL_S ?= 900

.PHONY: equiv-layout

equiv-layout:
	@design=$(strip $(equiv_pick_design)); golden=$(EQUIV_LAYOUT_GOLDEN); \
	test -s "$$design" || { echo "equiv-layout: FAIL, no netlist at $$design"; exit 1; }; \
	test -s "$$golden" || { echo "equiv-layout: FAIL, no placed layout at $$golden"; exit 1; }; \
	mkdir -p $(EQUIV_LAYOUT_DIR); run=$$(realpath $(EQUIV_LAYOUT_DIR)); \
	rm -rf $$run/in $$run/report.json $$run/eqcheck.log; mkdir -p $$run/in; \
	echo "equiv-layout: $$design against $$golden in $$run"; \
	start=$$(date +%s); \
	\
	DESIGN=$$golden NETLIST=$$run/in/golden.v DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) > $$run/golden.log 2>&1 \
	    || { tail -5 $$run/golden.log; echo "equiv-layout: FAIL, no placed netlist written"; exit 1; }; \
	echo "equiv-layout: $$(sed -n 's/^write_netlist: cells dropped //p' $$run/golden.log) spare cells left out of $$golden"; \
	DESIGN=$$design NETLIST=$$run/in/netlist.v DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) > $$run/netlist.log 2>&1 \
	    || { tail -5 $$run/netlist.log; echo "equiv-layout: FAIL, no netlist written"; exit 1; }; \
	echo "equiv-layout: $$(sed -n 's/^write_netlist: cells dropped //p' $$run/netlist.log) spare cells left out of $$design"; \
	\
	sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_LAYOUT_WALL_S)|" \
	    tools/equiv_layout_job.yaml > $$run/job.yaml; \
	\
	cd $$run && timeout $$(( $(EQUIV_LAYOUT_WALL_S) + 300 )) $(EQUIV_RUN) > eqcheck.out 2>&1; status=$$?; \
	echo "equiv-layout $$(( $$(date +%s) - start )) s, eqcheck exit $$status" > runtime.txt; cat runtime.txt; \
	grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv-layout: FAIL, log $$run/eqcheck.out"; exit 1; fi; \
	echo "equiv-layout: PASS"

# ------------------------------------------------------------------------------
# Spare in use
# ------------------------------------------------------------------------------

# A copy of the finished layout has one spare's output joined to a live net
# (EQUIV_SPARE_CELL=, else spare_0_nand2_0). The target passes only when the
# netlist writer stops on the copy and names that cell.
EQUIV_SPARE_DIR    ?= $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/spares
EQUIV_SPARE_DESIGN ?= $(BUILD)/finish/bayard_bf.odb
EQUIV_SPARE_CELL   ?= spare_0_nand2_0
EQUIV_SPARE_EDIT    = laypnr -exit -no_splash -threads $(EQUIV_THREADS) scripts/spare_in_use.tcl

.PHONY: equiv-spares-negative
equiv-spares-negative:
	@design=$(EQUIV_SPARE_DESIGN); dir=$(EQUIV_SPARE_DIR); \
	test -s "$$design" || { echo "equiv-spares-negative: FAIL, no layout at $$design"; exit 2; }; \
	mkdir -p $$dir; rm -f $$dir/bayard_bf.odb $$dir/netlist.v; \
	DESIGN=$$design COPY=$$dir/bayard_bf.odb SPARE=$(EQUIV_SPARE_CELL) $(EQUIV_SPARE_EDIT) > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "equiv-spares-negative: FAIL, no copy written"; exit 2; }; \
	grep '^spare_in_use: ' $$dir/copy.log; \
	DESIGN=$$dir/bayard_bf.odb NETLIST=$$dir/netlist.v DROP_CELLS='$(EQUIV_DROP_CELLS)' $(EQUIV_NETLIST_RUN) \
	    > $$dir/netlist.log 2>&1; status=$$?; \
	grep '^write_netlist: ' $$dir/netlist.log; \
	if [ $$status -eq 1 ] && grep -q '^write_netlist: spare in use, $(EQUIV_SPARE_CELL): output' $$dir/netlist.log \
	    && [ ! -e $$dir/netlist.v ]; then \
	    echo "equiv-spares-negative: PASS, the netlist writer stopped on $(EQUIV_SPARE_CELL)"; \
	else echo "equiv-spares-negative: FAIL, the netlist writer exited $$status without naming $(EQUIV_SPARE_CELL)"; exit 1; fi

.DEFAULT_GOAL := $(equiv_default_goal)
