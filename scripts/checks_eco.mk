# ==============================================================================
# checks_eco.mk: own scan and floorplan checks of release 2.1
# ==============================================================================

# The checks run on the metal-only ECO's layout as it stands in $(ECO_OUT):
# no stage is rebuilt here. The floorplan check keeps release 2.0's
# synthesized netlist and placed DEF, from which the outline was derived.
ECO_CHECK_DIR     ?= $(BUILD)/checks_eco
ECO_CHECK_FILE     = eco/settings.tcl
ECO_CHAIN_REPORT   = $(ECO_CHECK_DIR)/scan_chains.rpt
ECO_SCAN_MUX       = $(shell sed -n 's/^ *{mux \([^ ]*\) flop [^ ]*}.*/\1/p' $(ECO_CHECK_FILE) | head -1)
ECO_CHECK_SETTINGS = CHECK_DIR=$(ECO_CHECK_DIR) DEF=$(ECO_OUT)/bayard_bf.def PLACE_DEF=$(BUILD)/place/bayard_bf.def \
                     CHAIN_REPORT=$(ECO_CHAIN_REPORT) CAPTURE_NETLIST=$(ECO_OUT)/bayard_bf.v ECO_SETTINGS=$(ECO_CHECK_FILE)

.PHONY: eco-chain-report checks-eco eco-scan-negative eco-spare-negative

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

# Traced from the ECO's DEF, with the listed scan cells learned. The report
# stops on a chain that does not end at its own scan_out bit on its planned
# clock, or on a scan cell that fails its role check.
eco-chain-report:
	@for file in $(ECO_OUT)/bayard_bf.def $(ECO_CHECK_FILE); do \
	    test -s $$file || { echo "eco-chain-report: $$file is missing"; exit 2; }; \
	done
	@mkdir -p $(ECO_CHECK_DIR); rm -f $(ECO_CHAIN_REPORT)
	@DEF=$(ECO_OUT)/bayard_bf.def REPORT=$(ECO_CHAIN_REPORT) ECO_SETTINGS=$(ECO_CHECK_FILE) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(ECO_CHECK_DIR)/scan_chains.log 2>&1; \
	status=$$?; grep '^scan_chains: ' $(ECO_CHECK_DIR)/scan_chains.log; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_CHECK_DIR)/scan_chains.log; exit $$status; fi; \
	cat $(ECO_CHAIN_REPORT)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each check reports before the verdict, as in make checks. The clock and
# scan_en checks read SPEF_DIR= (the ECO sign-off run's extraction), and the
# reset check the patched RTL.
checks-eco: eco-chain-report
	@status=0; for check in check-floorplan scan-shift scan-capture clock-skew scan-enable reset-x; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) RTL='$(ECO_RTL)' || { status=1; failed="$$failed $$check"; }; \
	    echo "$$check $$(( $$(date +%s) - start )) s" | tee -a $(ECO_CHECK_DIR)/runtime.txt; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks-eco: FAIL in$$failed"; exit 1; fi; echo "checks-eco: PASS"

# ------------------------------------------------------------------------------
# Miswired scan cell
# ------------------------------------------------------------------------------

# Two bad copies of the ECO's layout and netlist, each of which every check
# must fail with the miss that names its cause:
#   select  the mux's select on the scan_mode net, not on the scan_en tree
#   swap    the mux's A0 and A1 exchanged, the chain's bit on A0
ECO_NEGATIVE_CASES = select swap
ECO_MISS_select    = scan cell $(ECO_SCAN_MUX): select S on .*, not on the scan_en tree
ECO_MISS_swap      = reaches $(ECO_SCAN_MUX) at A0, its functional input

eco-scan-negative: eco-chain-report
	@test -n "$(ECO_SCAN_MUX)" || { echo "eco-scan-negative: no scan cell in $(ECO_CHECK_FILE)"; exit 2; }
	@failed=""; for case in $(ECO_NEGATIVE_CASES); do \
	    dir=$(ECO_CHECK_DIR)/negative/$$case; rm -rf $$dir; mkdir -p $$dir; \
	    DEF=$(ECO_OUT)/bayard_bf.def CHANGE=$$case MUX=$(ECO_SCAN_MUX) COPY_DEF=$$dir/bayard_bf.def \
	        COPY_NETLIST=$$dir/bayard_bf.v timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/eco_scan_variant.tcl \
	        > $$dir/copy.log 2>&1 || { tail -5 $$dir/copy.log; echo "eco-scan-negative: FAIL, no $$case copy written"; exit 2; }; \
	    grep '^eco_scan_variant: ' $$dir/copy.log; \
	    case $$case in select) miss='$(ECO_MISS_select)';; swap) miss='$(ECO_MISS_swap)';; esac; \
	    for check in floorplan shift capture netlist; do \
	        case $$check in \
	        floorplan) DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(BUILD)/place/bayard_bf.def \
	                       ECO_SETTINGS=$(ECO_CHECK_FILE) timeout $(CHECK_TIMEOUT) \
	                       $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/$$check.log 2>&1;; \
	        shift)     $(PYTHON) scripts/scan_shift.py --netlist $$dir/bayard_bf.v --liberty $(CELL_LIBERTY) \
	                       --chain-report $(ECO_CHAIN_REPORT) --work $$dir/scan --timeout $(CHECK_TIMEOUT) \
	                       --simulator "$(SIM_NETLIST)" --macro-models "$(SIM_SRAM_MODELS)" \
	                       --eco-settings $(ECO_CHECK_FILE) > $$dir/$$check.log 2>&1;; \
	        capture)   $(PYTHON) scripts/scan_capture.py --netlist $$dir/bayard_bf.v --liberty $(CELL_LIBERTY) \
	                       --chain-report $(ECO_CHAIN_REPORT) --work $$dir/capture --timeout $(CHECK_TIMEOUT) \
	                       --simulator "$(SIM_NETLIST)" --macro-models "$(SIM_SRAM_MODELS)" \
	                       --eco-settings $(ECO_CHECK_FILE) > $$dir/$$check.log 2>&1;; \
	        netlist)   DESIGN=$$dir/bayard_bf.def NETLIST=$$dir/netlist.v DROP_CELLS='^spare_[0-9]+_' \
	                       ECO_SETTINGS=$(ECO_CHECK_FILE) REGISTER_NETLIST=$(ECO_SYNTH)/bayard_bf.v timeout $(CHECK_TIMEOUT) \
	                       $(CHECK_LAYOUT) scripts/write_netlist.tcl > $$dir/$$check.log 2>&1;; \
	        esac; status=$$?; \
	        line=$$(grep -E -m1 -- "$$miss" $$dir/$$check.log); \
	        if [ $$status -eq 1 ] && [ -n "$$line" ]; then \
	            echo "  $$case, $$check: failed as it must, $$line"; \
	        else \
	            echo "  $$case, $$check: exit $$status without the miss, log $$dir/$$check.log"; failed="$$failed $$case/$$check"; \
	        fi; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-scan-negative: FAIL in$$failed"; exit 1; fi; \
	echo "eco-scan-negative: PASS, every check failed on each miswired copy with its cause"

# ------------------------------------------------------------------------------
# Unlisted spares
# ------------------------------------------------------------------------------

# The ECO's settings must not hide a spare that they do not list: a copy of
# the ECO's layout with spare_0_nand2_0 joined to logic must fail the
# floorplan check on that spare and stop the netlist writer (equiv-spares-
# negative), and the capture check must fail on a spare flop put on a live
# clock (scan-capture-negative-live-spare-clock).
ECO_SPARE_CELL = spare_0_nand2_0

eco-spare-negative:
	@dir=$(ECO_CHECK_DIR)/negative/spare; rm -rf $$dir; mkdir -p $$dir; failed=""; \
	DESIGN=$(ECO_OUT)/bayard_bf.def COPY=$$dir/bayard_bf.def SPARE=$(ECO_SPARE_CELL) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/spare_in_use.tcl > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "eco-spare-negative: FAIL, no copy written"; exit 2; }; \
	grep '^spare_in_use: ' $$dir/copy.log; \
	DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(BUILD)/place/bayard_bf.def ECO_SETTINGS=$(ECO_CHECK_FILE) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/floorplan.log 2>&1; status=$$?; \
	grep -E '^(spares_in_use_unlisted|  spare|check_floorplan: )' $$dir/floorplan.log; \
	if [ $$status -eq 1 ] && grep -qE '^  spare +$(ECO_SPARE_CELL): output .* MISS$$' $$dir/floorplan.log; then \
	    echo "  floorplan: failed as it must, on $(ECO_SPARE_CELL)"; \
	else echo "  floorplan: exit $$status without a miss on $(ECO_SPARE_CELL)"; failed="$$failed floorplan"; fi; \
	$(MAKE) --no-print-directory equiv-spares-negative EQUIV_SPARE_DESIGN=$(ECO_OUT)/bayard_bf.odb \
	    EQUIV_SPARE_DIR=$(abspath $(ECO_CHECK_DIR))/negative/spare_netlist EQUIV_SPARE_CELL=$(ECO_SPARE_CELL) \
	    ECO_SETTINGS=$(ECO_CHECK_FILE) || failed="$$failed netlist"; \
	$(MAKE) --no-print-directory scan-capture-negative-live-spare-clock $(ECO_CHECK_SETTINGS); \
	status=$$(cat $(ECO_CHECK_DIR)/capture/negative/live-spare-clock/status 2>/dev/null || echo 2); \
	[ "$$status" = 0 ] || failed="$$failed capture"; \
	if [ -n "$$failed" ]; then echo "eco-spare-negative: FAIL in$$failed"; exit 1; fi; \
	echo "eco-spare-negative: PASS, the checks still fail on spares that the ECO does not list"
